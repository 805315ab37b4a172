#!/usr/bin/env python3
"""Broken netlist copies for the scan shift simulation"""

import argparse
import json
import re
import sys


def instance_span(text, name):
    """Return the start and end of the instance statement named name."""
    match = re.search(r"\s" + re.escape(name) + r"\s+\(", text)
    if not match:
        sys.exit(f"break_chain: instance {name} not found")
    end = text.index(");", match.end())
    return match.start(), end + 2


def pin_connection(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"break_chain: pin {pin} of {name} not found")
    return match.group(1)


def connect(text, name, pin, net):
    start, end = instance_span(text, name)
    statement = re.sub(r"\." + pin + r"\(([^()]*)\)", lambda match: f".{pin}({net})", text[start:end], count=1)
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--trace", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--fault", choices=["si-tied", "se-tied", "si-swapped", "gate-se-tied"], required=True)
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--other-chain", type=int)
    arguments = parser.parse_args()

    chains = json.load(open(arguments.trace))["chains"]
    flops = chains[arguments.chain]["flops"]
    stage = len(flops) // 2
    flop = flops[stage]
    text = open(arguments.netlist).read()

    # tie the test enable of the first clock gate low
    if arguments.fault == "gate-se-tied":
        match = re.search(r"^\s*ICG\w+\s+(\S+)\s+\(", text, re.M)
        if not match:
            sys.exit("break_chain: no clock gate in the netlist")
        gate = match.group(1)
        old = pin_connection(text, gate, "SE")
        text = connect(text, gate, "SE", "1'b0")
        print(f"break_chain: clock gate {gate}: SE tied to 1'b0 in place of {old.strip()}")

    # tie one stage's scan input or scan enable low
    elif arguments.fault in ("si-tied", "se-tied"):
        pin = "SI" if arguments.fault == "si-tied" else "SE"
        old = pin_connection(text, flop, pin)
        text = connect(text, flop, pin, "1'b0")
        print(f"break_chain: chain {arguments.chain} stage {stage} ({flop}): {pin} tied to 1'b0 in place of {old.strip()}")

    # swap the scan inputs of the same stage in two chains
    else:
        other = chains[arguments.other_chain]["flops"][stage]
        net = pin_connection(text, flop, "SI")
        other_net = pin_connection(text, other, "SI")
        text = connect(text, flop, "SI", other_net)
        text = connect(text, other, "SI", net)
        print(f"break_chain: stage {stage} of chains {arguments.chain} ({flop}) and "
              f"{arguments.other_chain} ({other}): SI nets swapped")

    open(arguments.output, "w").write(text)


if __name__ == "__main__":
    main()
