# Shared steps of the GDS checks

import sys

import klayout.db as kdb


def failer(check):
    def fail(message):
        print(f"own: {check} FAIL {message}")
        sys.exit(1)
    return fail


def read_text(path, fail):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Read a GDS and return it with its top cell, which must be one of the file's top cells
def read_top(path, top_name, check, fail):
    print(f"{check}: reading {path}")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    print(f"{check}: top cells {', '.join(tops) if tops else 'none'}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {path}")
    if top_name not in tops:
        fail(f"{top_name} is not a top cell of {path}")
    return layout, top
