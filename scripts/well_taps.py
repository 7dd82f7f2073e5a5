"""Each n-well of a streamed GDS reaches a well tap, partitions included.

Reads the GDS flat on the n-well layer, merges the shapes of every cell, and counts the merged wells
that touch no tap cell's n-well. A tap cell is a cell whose name matches --tap (the kit's
TAPCELL_ASAP7_75t_*). Prints PASS or FAIL with the count and the first wells' lower left corners,
and exits nonzero on a failure or when the GDS, the layer or the tap cells cannot be found.

Usage: $PYTHON_EXE scripts/well_taps.py GDS [--top CELL] [--layer 1/0] [--tap REGEX]
"""
import argparse
import re
import sys

import klayout.db as kdb


def fail(message):
    print(f"FAIL well_taps  {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default=None)
    parser.add_argument("--layer", default="1/0", help="n-well layer/datatype of the kit's layer map")
    parser.add_argument("--tap", default=r"^TAPCELL_ASAP7_75t_")
    args = parser.parse_args()

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:  # a missing or broken file is a failure, not a pass
        fail(f"cannot read {args.gds}: {error}")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"no cell {args.top} in {args.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{len(tops)} top cells in {args.gds}: name one with --top")
        top = tops[0]

    number, datatype = (int(field) for field in args.layer.split("/"))
    well_layer = next((index for index in layout.layer_indexes()
                       if layout.get_info(index).layer == number
                       and layout.get_info(index).datatype == datatype), None)
    if well_layer is None:
        fail(f"no layer {args.layer} in {args.gds}")

    tap_cells = [cell.cell_index() for cell in layout.each_cell() if re.search(args.tap, cell.name)]
    if not tap_cells:
        fail(f"no tap cell matches {args.tap}")

    wells = kdb.Region(kdb.RecursiveShapeIterator(layout, top, well_layer))
    wells.merge()
    # The taps' own n-well: shapes of the tap cells only, wherever they are placed.
    tap_iterator = kdb.RecursiveShapeIterator(layout, top, well_layer)
    tap_iterator.unselect_all_cells()
    tap_iterator.select_cells(tap_cells)
    taps = kdb.Region(tap_iterator)
    tap_count = taps.count()
    if wells.is_empty():
        fail("no n-well shapes")
    if taps.is_empty():
        fail("tap cells are placed nowhere, or have no n-well")

    untapped = wells.not_interacting(taps)
    corners = [f"{box.left:.3f},{box.bottom:.3f}"
               for box in (polygon.bbox().to_dtype(layout.dbu) for polygon in untapped.each())]
    summary = (f"{untapped.count()} of {wells.count()} merged n-wells reach no tap "
               f"({tap_count} tap n-well shapes) in {top.name}")
    if corners:
        fail(summary + ": " + " ".join(corners[:10]) + (" ..." if len(corners) > 10 else ""))
    print(f"PASS well_taps  {summary}")


if __name__ == "__main__":
    main()
