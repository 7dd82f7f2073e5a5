"""One definition per cell and only the kit's layers in a merged GDS, kit and partition cells as delivered."""
import argparse
import collections
import re
import struct
import sys

import klayout.db as kdb

STRNAME = 0x0606
ENDLIB = 0x0400


def fail(message):
    print(f"FAIL stream_check  {message}")
    sys.exit(1)


def structure_names(path):
    # KLayout merges structures of one name while it reads, so the records are counted here.
    try:
        with open(path, "rb") as handle:
            data = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    names = collections.Counter()
    position = 0
    ended = False
    while position + 4 <= len(data):
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            fail(f"{path}: broken record at byte {position}")
        if record == STRNAME:
            names[data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace")] += 1
        elif record == ENDLIB:
            ended = True
            break
        position += length
    if not ended:
        fail(f"{path}: no end of library record")
    return names


def read_layout(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    return layout


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def signature(layout, cell):
    items = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        items.extend(f"{info.layer}/{info.datatype} {shape}" for shape in cell.shapes(index).each())
    for instance in cell.each_inst():
        array = instance.cell_inst
        items.append(f"{layout.cell(instance.cell_index).name} {array.trans} {array.a} {array.b} {array.na} {array.nb}")
    return sorted(items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--layers", required=True, help="the platform's KLayout layer properties (.lyp)")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--kit-gds", nargs="+", required=True, help="the standard cell GDS files")
    parser.add_argument("--partition", action="append", default=[], help="a partition's own GDS")
    parser.add_argument("--allow-empty", default="^fakeregfile_", help="cells that may stay empty (no layout in the kit)")
    args = parser.parse_args()

    faults = []

    names = structure_names(args.gds)
    repeated = [f"{name} ({count} times)" for name, count in sorted(names.items()) if count > 1]
    if repeated:
        fail(f"cells defined more than once in {args.gds}: {' '.join(repeated[:10])}")

    kit_layers = {(int(number), int(datatype)) for number, datatype
                  in re.findall(r"<source>(\d+)/(\d+)@\d+</source>", read_text(args.layers))}
    if not kit_layers:
        fail(f"no layer in {args.layers}")
    # The top and partition cells come from DEF, which maps only routing, via, pin and outline layers.
    design_layers = {(int(number), int(datatype)) for number, datatype
                     in re.findall(r"'[^':]+ : (\d+)/(\d+)'", read_text(args.tech))}
    if not design_layers:
        fail(f"no LEF/DEF layer map in {args.tech}")

    layout = read_layout(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        faults.append(f"{len(tops)} top cells: {' '.join(cell.name for cell in tops[:5])}")
    design_cells = {cell.name for cell in tops}

    references = {}
    for path in args.kit_gds:
        library = read_layout(path)
        for cell in library.each_cell():
            references.setdefault(cell.name, (path, library, cell))
    for path in args.partition:
        library = read_layout(path)
        partition_tops = library.top_cells()
        if len(partition_tops) != 1:
            fail(f"{len(partition_tops)} top cells in {path}")
        design_cells.add(partition_tops[0].name)
        for cell in library.each_cell():
            references[cell.name] = (path, library, cell)

    compared = 0
    for cell in layout.each_cell():
        if cell.name in references:
            path, library, reference = references[cell.name]
            compared += 1
            if signature(layout, cell) != signature(library, reference):
                shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
                expected = sum(reference.shapes(index).size() for index in library.layer_indexes())
                faults.append(f"cell {cell.name} differs from {path} ({shapes} shapes against {expected})")
        if cell.is_empty() and cell.child_cells() == 0 and not re.search(args.allow_empty, cell.name):
            faults.append(f"cell {cell.name} is empty")

    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        holders = [cell.name for cell in layout.each_cell() if not cell.shapes(index).is_empty()]
        if holders and key not in kit_layers:
            faults.append(f"layer {info.layer}/{info.datatype} is not in the kit's layer list "
                          f"({', '.join(holders[:5])})")
        for name in design_cells:
            cell = layout.cell(name)
            if cell is not None and key not in design_layers and not cell.shapes(index).is_empty():
                faults.append(f"layer {info.layer}/{info.datatype} drawn in {name} itself "
                              f"({cell.shapes(index).size()} shapes)")
    missing = sorted(name for name in design_cells if layout.cell(name) is None)
    faults += [f"cell {name} is missing" for name in missing]

    # Layer and definition faults first, as they are few, then the cells that differ.
    faults.sort(key=lambda fault: "differs from" in fault)
    for fault in faults[:40]:
        print(f"  {fault}")
    if len(faults) > 40:
        print(f"  and {len(faults) - 40} more")
    summary = (f"{len(names)} cells, {compared} compared with the kit and partitions, "
               f"{len(layout.layer_indexes())} layers")
    if faults:
        fail(f"{len(faults)} faults in {args.gds} ({summary})")
    print(f"PASS stream_check  {args.gds}: {summary}")


if __name__ == "__main__":
    main()
