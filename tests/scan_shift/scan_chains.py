#!/usr/bin/env python3
"""Scan chain tracing and results for the scan shift simulation"""

import argparse
import json
import re
import sys

CHAINS = 16
MAC_CHAINS = range(14, 16)
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<const>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<punct>[\[\]():;.,={}])
""", re.VERBOSE)


class TraceError(Exception):
    pass


def base_cell(cell):
    return CELL_SUFFIX.sub("", cell)


def read_models(paths):
    """Return the output pins and the class of every kit cell, keyed by base name."""
    models = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
            name, body = base_cell(match.group(1)), match.group(3)
            outputs = []
            for declaration in re.findall(r"^\s*output\s+([^;]*);", body, re.M):
                outputs += [pin.strip() for pin in declaration.split(",")]
            function = body.split("// Timing")[0]
            gates = re.findall(r"^\s*(\w+)\s*\(([^)]*)\);", function, re.M)
            kind = "logic"
            if "altos_dff" in function or "altos_latch" in function:
                kind = "sequential"
            elif len(gates) == 1 and gates[0][0] in ("buf", "not") and outputs == ["Y"]:
                ports = [pin.strip() for pin in gates[0][1].split(",")]
                if ports == ["Y", "A"]:
                    kind = "buffer" if gates[0][0] == "buf" else "inverter"
            models[name] = {"outputs": outputs, "kind": kind}
    return models


def read_macro_outputs(paths):
    """Return the output pins of the macro models, ANSI or plain port style."""
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            names = re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", match.group(2))
            outputs[match.group(1)] = names
    return outputs


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise TraceError(f"unparsed netlist text: {gap.strip()[:60]}")
        position = match.end()
        yield match.lastgroup, match.group()
    if text[position:].strip():
        raise TraceError(f"unparsed netlist text: {text[position:].strip()[:60]}")


def statements(text):
    statement = []
    for kind, value in tokens(text):
        if value == ";" and kind == "punct":
            yield statement
            statement = []
        elif kind == "name" and value == "endmodule" and not statement:
            continue
        else:
            statement.append((kind, value))
    if statement:
        raise TraceError("netlist ends inside a statement")


def net_name(items, start):
    """Read one net reference; return its name (None when open) and the next index."""
    kind, value = items[start]
    if kind == "escaped":
        return value, start + 1
    if kind == "const":
        return "const:" + value, start + 1
    if kind == "name":
        if start + 3 < len(items) and items[start + 1][1] == "[" and items[start + 3][1] == "]":
            return f"{value}[{items[start + 2][1]}]", start + 4
        return value, start + 1
    if value == ")":
        return None, start
    raise TraceError(f"unsupported net expression at '{value}'")


def read_netlist(path, models, macro_outputs):
    module_count = 0
    ports = {}
    bus_ports = {}
    cells = {}
    pins = {}
    driver = {}
    for items in statements(open(path).read()):
        keyword = items[0][1]

        # module header and declarations
        if keyword == "module":
            module_count += 1
            if module_count > 1:
                raise TraceError("netlist has more than one module, a flat netlist is expected")
            continue
        if keyword in ("input", "output", "inout"):
            width = None
            rest = items[1:]
            if rest and rest[0][1] == "[":
                width = (int(rest[1][1]), int(rest[3][1]))
                rest = rest[5:]
            for kind, value in rest:
                if value == ",":
                    continue
                if width:
                    bus_ports[value] = width
                    high, low = width
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{value}[{bit}]"] = keyword
                else:
                    ports[value] = keyword
            continue
        if keyword == "wire":
            continue

        # assign: the left net is driven by the right one
        if keyword == "assign":
            left, index = net_name(items, 1)
            if items[index][1] != "=":
                raise TraceError(f"unsupported assign to {left}")
            right, index = net_name(items, index + 1)
            if index != len(items):
                raise TraceError(f"unsupported assign to {left}")
            driver[left] = ("assign", right)
            continue

        # cell instance
        cell, instance = items[0][1], items[1][1]
        if items[2][1] != "(" or items[-1][1] != ")":
            raise TraceError(f"unparsed statement at {cell} {instance}")
        base = base_cell(cell)
        if base in models:
            outputs = models[base]["outputs"]
        elif cell in macro_outputs:
            outputs = macro_outputs[cell]
        else:
            raise TraceError(f"cell {cell} of {instance} has no model")
        connections = {}
        index = 3
        while items[index][1] != ")" or index != len(items) - 1:
            if items[index][1] == ",":
                index += 1
                continue
            if items[index][1] != "." or items[index + 2][1] != "(":
                raise TraceError(f"only named pin connections are supported, at {instance}")
            pin = items[index + 1][1]
            index += 3

            # a bus pin comes as a concatenation, most significant bit first
            if items[index][1] == "{":
                bits = []
                index += 1
                while items[index][1] != "}":
                    if items[index][1] == ",":
                        index += 1
                        continue
                    net, index = net_name(items, index)
                    bits.append(net)
                index += 1
                bit_connections = {f"{pin}[{len(bits) - 1 - bit}]": net for bit, net in enumerate(bits)}
            else:
                net, index = net_name(items, index)
                bit_connections = {pin: net}
            if items[index][1] != ")":
                raise TraceError(f"unsupported connection of {instance}/{pin}")
            index += 1
            for bit_pin, net in bit_connections.items():
                connections[bit_pin] = net
                if net is not None and pin in outputs and not net.startswith("const:"):
                    if net in driver:
                        raise TraceError(f"net {net} has two drivers")
                    driver[net] = (instance, bit_pin)
        cells[instance] = cell
        pins[instance] = connections
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = ("port", port)
    return {"ports": ports, "cells": cells, "pins": pins, "driver": driver}


class Tracer:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.models = models
        self.source_memo = {}

    def kind(self, instance):
        base = base_cell(self.netlist["cells"][instance])
        if re.match(r"SDFH", base):
            return "scan_flop"
        if re.match(r"ICG", base):
            return "clock_gate"
        model = self.models.get(base)
        return model["kind"] if model else "macro"

    def source(self, net, through_gates=False):
        """Follow a net back through buffers and inverters (and clock gates when asked) to a port."""
        key = (net, through_gates)
        if key in self.source_memo:
            return self.source_memo[key]
        steps = 0
        inversions = 0
        current = net
        while True:
            if current is None:
                result = (None, inversions, "open")
                break
            if current.startswith("const:"):
                result = (None, inversions, f"tied to {current[6:]}")
                break
            origin = self.netlist["driver"].get(current)
            if origin is None:
                result = (None, inversions, f"{current} has no driver")
                break
            instance, pin = origin
            if instance == "port":
                result = (pin, inversions, None)
                break
            if instance == "assign":
                current = pin
                continue
            kind = self.kind(instance)
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                current = self.netlist["pins"][instance].get("A")
            elif kind == "clock_gate" and through_gates and pin == "GCLK":
                current = self.netlist["pins"][instance].get("CLK")
            else:
                cell = self.netlist["cells"][instance]
                result = (None, inversions, f"reaches {cell} {instance} pin {pin}")
                break
            steps += 1
            if steps > 10000:
                result = (None, inversions, "runs into a loop")
                break
        self.source_memo[key] = result
        return result

    def chain(self, index):
        """Trace chain index back from scan_out through QN to SI; return flops in shift order."""
        flops = []
        seen = set()
        inversions = 0
        net = f"scan_out[{index}]"
        steps = 0
        while True:
            steps += 1
            if steps > 1000000:
                raise TraceError("the chain runs into a loop of buffers or inverters")
            if net is None or net.startswith("const:"):
                where = f"SI of {flops[-1]}" if flops else f"scan_out[{index}]"
                raise TraceError(f"{where} is {'open' if net is None else 'tied to ' + net[6:]}")
            origin = self.netlist["driver"].get(net)
            if origin is None:
                raise TraceError(f"net {net} has no driver")
            instance, pin = origin
            if instance == "port":
                if pin != f"scan_in[{index}]":
                    raise TraceError(f"the chain starts at port {pin}, not scan_in[{index}]")
                break
            if instance == "assign":
                net = pin
                continue
            kind = self.kind(instance)
            if kind == "scan_flop" and pin == "QN":
                if instance in seen:
                    raise TraceError(f"the chain loops at {instance}")
                seen.add(instance)
                flops.append(instance)
                inversions += 1
                net = self.netlist["pins"][instance].get("SI")
            elif kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                net = self.netlist["pins"][instance].get("A")
            else:
                cell = self.netlist["cells"][instance]
                raise TraceError(f"net {net} is driven by {cell} {instance} pin {pin}")
        flops.reverse()
        return flops, inversions


def trace(arguments):
    models = read_models(arguments.model)
    macro_outputs = read_macro_outputs(arguments.macro_model)
    netlist = read_netlist(arguments.netlist, models, macro_outputs)
    tracer = Tracer(netlist, models)
    print(f"scan_chains: read {len(netlist['cells'])} cells from {arguments.netlist}")
    for port in ["core_clk", "mac_clk", "scan_en"] + [f"scan_{side}[{i}]" for side in ("in", "out") for i in range(CHAINS)]:
        if port not in netlist["ports"]:
            raise TraceError(f"port {port} is missing")

    # sort the cells
    scan_flops = set()
    clock_gates = []
    other_sequential = []
    for instance in netlist["cells"]:
        kind = tracer.kind(instance)
        if kind == "scan_flop":
            scan_flops.add(instance)
        elif kind == "clock_gate":
            clock_gates.append(instance)
        elif kind == "sequential":
            other_sequential.append(instance)
    print(f"scan_chains: {len(scan_flops)} scan flops, {len(clock_gates)} clock gates")

    # check the test enable of every clock gate
    problems = []
    for gate in clock_gates:
        port, inversions, error = tracer.source(netlist["pins"][gate].get("SE"))
        if error or port != "scan_en" or inversions % 2:
            problems.append(f"clock gate {gate}: SE is not driven from scan_en ({error or port})")
    if not problems:
        print(f"scan_chains: SE of all {len(clock_gates)} clock gates is driven from scan_en")
    for instance in other_sequential:
        problems.append(f"{netlist['cells'][instance]} {instance} is a flop or latch outside the scan chains")

    # trace the chains
    chains = []
    on_chain = {}
    for index in range(CHAINS):
        expected_clock = "mac_clk" if index in MAC_CHAINS else "core_clk"
        record = {"index": index, "clock": expected_clock, "traced": False, "problems": []}
        chains.append(record)
        try:
            flops, inversions = tracer.chain(index)
        except TraceError as error:
            record["problems"].append(f"cannot be traced: {error}")
            continue
        record.update(traced=True, length=len(flops), inversions=inversions)

        # check the clock and scan enable of each stage
        for flop in flops:
            if flop in on_chain:
                record["problems"].append(f"{flop} is also on chain {on_chain[flop]}")
            on_chain[flop] = index
            connections = netlist["pins"][flop]
            port, clock_inversions, error = tracer.source(connections.get("CLK"), through_gates=True)
            if error or port != expected_clock or clock_inversions % 2:
                detail = error or f"{port}, {clock_inversions} inversions"
                record["problems"].append(f"{flop}: clock is not {expected_clock} ({detail})")
            port, enable_inversions, error = tracer.source(connections.get("SE"))
            if error or port != "scan_en" or enable_inversions % 2:
                detail = error or f"{port}, {enable_inversions} inversions"
                record["problems"].append(f"{flop}: SE is not driven from scan_en ({detail})")
        record["first"] = flops[0] if flops else None
        record["last"] = flops[-1] if flops else None
        record["flops"] = flops

    # every scan flop must be on a chain
    orphans = sorted(scan_flops - set(on_chain))
    if orphans:
        problems.append(f"{len(orphans)} scan flops are on no traced chain: {', '.join(orphans[:8])}")

    # write the chain table for the testbench and the trace for the report
    with open(arguments.table, "w") as table:
        for record in chains:
            if record["traced"]:
                mac = int(record["index"] in MAC_CHAINS)
                table.write(f"{record['index']} {record['length']} {record['inversions'] % 2} {mac}\n")
    with open(arguments.trace, "w") as output:
        json.dump({"netlist": arguments.netlist, "scan_flops": len(scan_flops),
                   "on_chain": len(on_chain), "clock_gates": len(clock_gates),
                   "problems": problems, "chains": chains}, output, indent=1)
    for record in chains:
        if record["traced"]:
            print(f"scan_chains: chain {record['index']} {record['clock']} traced, "
                  f"{record['length']} flops, {record['inversions']} inversions")
        for problem in record["problems"]:
            print(f"scan_chains: chain {record['index']}: {problem}")
    for problem in problems:
        print(f"scan_chains: {problem}")
    return 0


def report(arguments):
    trace_data = json.load(open(arguments.trace))
    results = {}
    finished = False
    for line in open(arguments.log):
        line = line.rstrip("\n")
        match = re.match(r"^SCAN_TB chain (\d+) compared (\d+) mismatches (\d+) unknown (\d+) early (\d+) late (\d+)$", line)
        if match:
            values = [int(value) for value in match.groups()]
            results[values[0]] = dict(zip(("compared", "mismatches", "unknown", "early", "late"), values[1:]))
        elif line == "SCAN_TB done":
            finished = True

    # one line per chain
    failed = 0
    for record in trace_data["chains"]:
        index = record["index"]
        reasons = list(record["problems"])
        if record["traced"]:
            result = results.get(index)
            if result is None:
                reasons.append("no simulation result")
            else:
                if result["compared"] < record["length"]:
                    reasons.append(f"only {result['compared']} bits compared")
                if result["mismatches"]:
                    reasons.append(f"{result['mismatches']} of {result['compared']} bits differ")
                if result["unknown"]:
                    reasons.append(f"{result['unknown']} unknown bits after loading")
                if result["early"]:
                    reasons.append("output known one cycle before the chain length")
                if result["late"]:
                    reasons.append("output not known at the chain length")
            length = record["length"]
            inversions = record["inversions"]
            compared = result["compared"] if result else 0
        else:
            length = inversions = "-"
            compared = 0
        status = "FAIL" if reasons else "PASS"
        failed += bool(reasons)
        print(f"SCAN chain {index:2d} {record['clock']:8s} length {length:>5} inversions {inversions:>5} "
              f"compared {compared:5d} {status}" + (": " + "; ".join(reasons) if reasons else ""))

    # summary
    for problem in trace_data["problems"]:
        print(f"SCAN FAIL: {problem}")
    if not finished:
        print("SCAN FAIL: the simulation did not finish")
    total = sum(record.get("length", 0) for record in trace_data["chains"])
    if failed or trace_data["problems"] or not finished:
        others = len(trace_data["problems"])
        print(f"SCAN FAIL: {failed} of {CHAINS} chains failed, {others} other {'problem' if others == 1 else 'problems'}")
        return 1
    print(f"SCAN PASS: {CHAINS} chains, {total} of {trace_data['scan_flops']} scan flops shifted, "
          f"{trace_data['clock_gates']} clock gates enabled by scan_en")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    trace_command = commands.add_parser("trace")
    trace_command.add_argument("--netlist", required=True)
    trace_command.add_argument("--model", action="append", required=True)
    trace_command.add_argument("--macro-model", action="append", default=[])
    trace_command.add_argument("--table", required=True)
    trace_command.add_argument("--trace", required=True)
    report_command = commands.add_parser("report")
    report_command.add_argument("--trace", required=True)
    report_command.add_argument("--log", required=True)
    arguments = parser.parse_args()
    try:
        return trace(arguments) if arguments.command == "trace" else report(arguments)
    except (TraceError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"scan_chains: error: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
