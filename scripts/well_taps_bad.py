"""Bad inputs for scripts/well_taps.py: each must make it fail.

Derives faulty copies of a good GDS into a work folder and runs the check on each:
  missing_gds      a GDS path that does not exist
  top_rows_untapped the tap cells of three rows of the top cell taken out (two rows share a well)
  band_untapped    every tap cell inside the partition cell taken out
The good GDS must pass first. Exits nonzero if the good one fails or any bad one passes.

Usage: $PYTHON_EXE scripts/well_taps_bad.py GDS WORK_DIR
"""
import os
import re
import subprocess
import sys

import klayout.db as kdb

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "well_taps.py")
TAP = re.compile(r"^TAPCELL_ASAP7_75t_")


def run_check(gds, top=None):
    command = [sys.executable, CHECK, gds] + (["--top", top] if top else [])
    result = subprocess.run(command, capture_output=True, text=True)
    line = (result.stdout.strip().splitlines() or [result.stderr.strip()])[-1]
    return result.returncode, line


def tap_instances(cell, layout):
    return [inst for inst in cell.each_inst() if TAP.search(layout.cell(inst.cell_index).name)]


def main():
    good, work = sys.argv[1], sys.argv[2]
    os.makedirs(work, exist_ok=True)
    status, line = run_check(good)
    print(f"good               {line}")
    if status != 0:
        print("FAIL well_taps_bad  the good GDS does not pass")
        return 1

    cases = {"missing_gds": os.path.join(work, "no_such.gds")}

    layout = kdb.Layout()
    layout.read(good)
    top = layout.top_cell()
    top_name = top.name
    rows = sorted({inst.dcplx_trans.disp.y for inst in tap_instances(top, layout)})
    if not rows:
        print("FAIL well_taps_bad  the top cell has no tap cells to take out")
        return 1
    middle = len(rows) // 2
    taken_rows = set(rows[middle:middle + 3])
    for inst in tap_instances(top, layout):
        if inst.dcplx_trans.disp.y in taken_rows:
            inst.delete()
    cases["top_rows_untapped"] = os.path.join(work, "top_rows_untapped.gds")
    layout.write(cases["top_rows_untapped"])

    layout = kdb.Layout()
    layout.read(good)
    bands = [cell for cell in layout.each_cell() if cell.name == "ofdmrx_band"]
    if not bands:
        print("FAIL well_taps_bad  no partition cell ofdmrx_band in the GDS")
        return 1
    for inst in tap_instances(bands[0], layout):
        inst.delete()
    cases["band_untapped"] = os.path.join(work, "band_untapped.gds")
    layout.write(cases["band_untapped"])

    # Taking the partition's taps out leaves the tap cells unplaced, as top cells of their own, so
    # the bad copies name the top cell.
    missed = 0
    for name, gds in cases.items():
        status, line = run_check(gds, top_name)
        caught = status != 0 and line.startswith("FAIL")
        missed += not caught
        print(f"{name:18} {'caught' if caught else 'MISSED'}: {line}")
    if missed:
        print(f"FAIL well_taps_bad  {missed} of {len(cases)} bad inputs pass the check")
        return 1
    print(f"PASS well_taps_bad  {len(cases)} of {len(cases)} bad inputs fail the check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
