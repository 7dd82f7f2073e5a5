"""Merge a partition's GDS into the top's stream with one definition of every cell."""
import argparse
import re
import sys

import klayout.db as kdb


def fail(message):
    print(f"FAIL stream_merge  {message}")
    sys.exit(1)


def kit_layers(properties_file):
    try:
        with open(properties_file) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read the layer list {properties_file}: {error}")
    layers = {(int(number), int(datatype))
              for number, datatype in re.findall(r"<source>(\d+)/(\d+)@\d+</source>", text)}
    if not layers:
        fail(f"no layer in {properties_file}")
    return layers


def read_layout(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    return layout


def is_empty(cell):
    return cell.is_empty() and cell.child_cells() == 0


def signature(layout, cell, child_name):
    items = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        items.extend(f"{info.layer}/{info.datatype} {shape}" for shape in cell.shapes(index).each())
    for instance in cell.each_inst():
        array = instance.cell_inst
        items.append(f"{child_name(instance.cell_index)} {array.trans} {array.a} {array.b} {array.na} {array.nb}")
    return sorted(items)


def copy_content(source, source_cell, target, target_cell, cell_map):
    for index in source.layer_indexes():
        shapes = source_cell.shapes(index)
        if not shapes.is_empty():
            target_cell.shapes(target.layer(source.get_info(index))).insert(shapes)
    for instance in source_cell.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = cell_map[instance.cell_index]
        target_cell.insert(array)


def shape_count(layout):
    return sum(cell.shapes(index).size() for cell in layout.each_cell() for index in layout.layer_indexes())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_gds", help="the top's stream, with the partition cell left empty")
    parser.add_argument("partition_gds")
    parser.add_argument("output_gds")
    parser.add_argument("--layers", required=True, help="the platform's KLayout layer properties (.lyp)")
    parser.add_argument("--rename-prefix", default=None,
                        help="prefix for a partition via cell that clashes with the top's (default: partition name)")
    args = parser.parse_args()

    allowed = kit_layers(args.layers)
    top = read_layout(args.top_gds)
    partition = read_layout(args.partition_gds)
    if abs(top.dbu - partition.dbu) > 1e-12:
        fail(f"database units differ: {top.dbu} and {partition.dbu}")

    top_cells = top.top_cells()
    if len(top_cells) != 1:
        fail(f"{len(top_cells)} top cells in {args.top_gds}")
    partition_tops = partition.top_cells()
    if len(partition_tops) != 1:
        fail(f"{len(partition_tops)} top cells in {args.partition_gds}")
    partition_name = partition_tops[0].name
    stub = top.cell(partition_name)
    if stub is None:
        fail(f"{args.top_gds} does not place {partition_name}")
    if not is_empty(stub):
        fail(f"{partition_name} in {args.top_gds} already has content; stream the top with that cell left empty")
    prefix = args.rename_prefix or f"{partition_name}_"

    cells_before = top.cells() + partition.cells()
    shapes_before = shape_count(top) + shape_count(partition)

    # Children come first, so every instance can be compared and copied by its mapped cell.
    cell_map = {}
    reused, added, renamed = [], [], []
    for source_index in partition.each_cell_bottom_up():
        source_cell = partition.cell(source_index)
        name = source_cell.name
        existing = top.cell(name)
        if existing is not None and existing.cell_index() == stub.cell_index():
            target_cell = existing
        elif existing is not None:
            same = (signature(partition, source_cell, lambda index: top.cell(cell_map[index]).name)
                    == signature(top, existing, lambda index: top.cell(index).name))
            if same:
                cell_map[source_index] = existing.cell_index()
                reused.append(name)
                continue
            # Generated vias are named after their parameters only, so a clash is a different via.
            if not name.startswith("VIA_"):
                fail(f"cell {name} differs between {args.top_gds} and {args.partition_gds}")
            if top.cell(prefix + name) is not None:
                fail(f"cannot rename {name}: {prefix + name} exists")
            target_cell = top.create_cell(prefix + name)
            renamed.append(name)
        else:
            target_cell = top.create_cell(name)
            added.append(name)
        cell_map[source_index] = target_cell.cell_index()
        copy_content(partition, source_cell, top, target_cell, cell_map)

    # Layers outside the kit's list carry no mask data.
    for index in list(top.layer_indexes()):
        info = top.get_info(index)
        if (info.layer, info.datatype) in allowed:
            continue
        holders = [f"{cell.name} {cell.shapes(index).size()}" for cell in top.each_cell()
                   if not cell.shapes(index).is_empty()]
        print(f"dropped layer {info.layer}/{info.datatype}: {', '.join(holders) or 'no shapes'}")
        top.delete_layer(index)

    orphans = [cell.name for cell in top.top_cells() if cell.cell_index() != top_cells[0].cell_index()]
    if orphans:
        fail(f"cells placed nowhere: {' '.join(orphans[:10])}")

    try:
        top.write(args.output_gds)
    except Exception as error:
        fail(f"cannot write {args.output_gds}: {error}")

    for name in renamed:
        print(f"renamed {name} of the partition to {prefix + name}")
    print(f"cells     {cells_before} read, {top.cells()} written ({len(reused)} shared with the top, "
          f"{len(added)} added, {len(renamed)} renamed)")
    print(f"shapes    {shapes_before} read, {shape_count(top)} written")
    print(f"PASS stream_merge  {partition_name} merged into {top_cells[0].name}: {args.output_gds}")


if __name__ == "__main__":
    main()
