"""Spoiled copies of a good merged GDS, each of which scripts/stream_check.py must fail."""
import os
import struct
import subprocess
import sys

import klayout.db as kdb

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "stream_check.py")
BGNSTR, STRNAME, ENDSTR, ENDLIB = 0x0502, 0x0606, 0x0700, 0x0400
TAP = "TAPCELL_ASAP7_75t_R"
PARTITION = "ofdmrx_band"


def run_check(gds, options):
    result = subprocess.run([sys.executable, CHECK, gds] + options, capture_output=True, text=True)
    lines = (result.stdout + result.stderr).strip().splitlines() or ["(no output)"]
    return result.returncode, lines[-1]


def records(data):
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HH", data[position:position + 4])
        yield position, length, record
        position += length


def second_definition(good, bad, name):
    # A byte copy of one structure placed again before the end of the library.
    with open(good, "rb") as handle:
        data = handle.read()
    start = found = None
    for position, length, record in records(data):
        if record == BGNSTR:
            start = position
        elif record == STRNAME and data[position + 4:position + length].rstrip(b"\0").decode() == name:
            found = start
        elif record == ENDSTR and found is not None:
            structure = data[found:position + length]
            break
    else:
        raise RuntimeError(f"no structure {name} in {good}")
    end = next(position for position, _, record in records(data) if record == ENDLIB)
    with open(bad, "wb") as handle:
        handle.write(data[:end] + structure + data[end:])


def edited_copy(good, bad, edit):
    layout = kdb.Layout()
    layout.read(good)
    edit(layout)
    layout.write(bad)


def double_tap(layout):
    cell = layout.cell(TAP)
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if not shapes.is_empty():
            copy = kdb.Shapes()
            copy.insert(shapes)
            shapes.insert(copy)


def draw_in_top(layer, datatype):
    def edit(layout):
        top = layout.top_cell()
        top.shapes(layout.layer(layer, datatype)).insert(kdb.Box(4320, 4320, 1026432, 10800))
    return edit


def empty_partition(layout):
    cell = layout.cell(PARTITION)
    cell.clear_shapes()
    cell.clear_insts()
    layout.cleanup()


def main():
    if len(sys.argv) < 4:
        print("FAIL stream_check_bad  usage: stream_check_bad.py GOOD_GDS WORK_DIR CHECK_OPTIONS...")
        return 1
    good, work, options = sys.argv[1], sys.argv[2], sys.argv[3:]
    os.makedirs(work, exist_ok=True)

    status, line = run_check(good, options)
    print(f"good                 {line}")
    if status != 0:
        print("FAIL stream_check_bad  the good GDS does not pass")
        return 1

    cases = {"missing_gds": os.path.join(work, "no_such.gds")}

    truncated = os.path.join(work, "truncated.gds")
    with open(good, "rb") as source, open(truncated, "wb") as target:
        target.write(source.read(1 << 20))
    cases["truncated"] = truncated

    cases["second_definition"] = os.path.join(work, "second_definition.gds")
    second_definition(good, cases["second_definition"], TAP)

    edits = {
        "doubled_tap_cell": double_tap,
        "placement_layer_31": draw_in_top(31, 0),
        "nwell_in_top_cell": draw_in_top(1, 0),
        "empty_partition": empty_partition,
    }
    for name, edit in edits.items():
        cases[name] = os.path.join(work, f"{name}.gds")
        edited_copy(good, cases[name], edit)

    missed = 0
    for name, gds in cases.items():
        status, line = run_check(gds, options)
        caught = status != 0 and line.startswith("FAIL")
        missed += not caught
        print(f"{name:20} {'caught' if caught else 'MISSED'}: {line}")

    # A check that cannot read its layer list must fail too.
    without_layers = [option if not option.endswith(".lyp") else os.path.join(work, "no_such.lyp")
                      for option in options]
    status, line = run_check(good, without_layers)
    caught = status != 0 and line.startswith("FAIL")
    missed += not caught
    print(f"{'missing_layer_list':20} {'caught' if caught else 'MISSED'}: {line}")

    total = len(cases) + 1
    if missed:
        print(f"FAIL stream_check_bad  {missed} of {total} bad inputs pass the check")
        return 1
    print(f"PASS stream_check_bad  {total} of {total} bad inputs fail the check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
