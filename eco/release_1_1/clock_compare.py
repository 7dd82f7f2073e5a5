#!/usr/bin/env python3
"""Compare two clock-arrival tables sink by sink: every sink in both, each within the tolerance."""
import csv
import sys


def read(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            rows[(row["clock"], row["pin"])] = float(row["arrival_ps"])
    if not rows:
        raise SystemExit(f"FAIL  clock arrivals  {path} holds no sinks")
    return rows


def main():
    before_path, after_path, tolerance = sys.argv[1], sys.argv[2], float(sys.argv[3])
    before = read(before_path)
    after = read(after_path)
    missing = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    shifts = sorted(((after[key] - before[key], key) for key in set(before) & set(after)),
                    key=lambda item: abs(item[0]), reverse=True)
    worst, worst_key = shifts[0] if shifts else (0.0, ("", ""))
    moved = sum(1 for shift, _ in shifts if abs(shift) > tolerance)
    changed = sum(1 for shift, _ in shifts if shift != 0.0)
    status = 0
    if missing or added:
        print(f"FAIL  clock sinks      {len(missing)} sinks lost, {len(added)} added "
              f"(first {(missing or added)[0][1]})")
        status = 1
    else:
        print(f"PASS  clock sinks      the same {len(before)} sinks before and after")
    verdict = "FAIL" if moved else "PASS"
    print(f"{verdict}  clock arrivals   {changed} of {len(shifts)} sinks moved, worst {worst:+.2f} ps at "
          f"{worst_key[1]} ({worst_key[0]}), {moved} beyond {tolerance} ps")
    return status or (1 if moved else 0)


if __name__ == "__main__":
    sys.exit(main())
