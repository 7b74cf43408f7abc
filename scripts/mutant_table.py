#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mutant_table.py  Tables of mutant draws from sign-off's mutant lists
# ---------------------------------------------------------------------------

import argparse
import csv
import pathlib
import re
import sys


def read_draw(folder):
    path = pathlib.Path(folder) / "mutants" / "mutants.csv"
    if not path.is_file():
        sys.exit(f"{path}: no mutant list")
    rows = list(csv.DictReader(path.open()))
    if not rows:
        sys.exit(f"{path}: empty mutant list")
    for row in rows:
        if row["verdict"] not in ("caught", "survived", "equivalent", "set aside"):
            sys.exit(f"{path}: mutant {row['number']}: unknown verdict '{row['verdict']}'")
    return rows


def count(rows, draw):
    part = [row for row in rows if row["draw"] == draw]
    caught = sum(row["verdict"] == "caught" for row in part)
    survived = sum(row["verdict"] == "survived" for row in part)
    return caught, caught + survived


def place(change):
    match = re.match(r"(rtl/[\w.]+):(\d+): (.*)", change)
    if not match:
        sys.exit(f"unparsed change: {change}")
    return pathlib.Path(match.group(1)).stem, int(match.group(2)), match.group(3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("draws", nargs="+", help="LABEL=FOLDER of each draw")
    parser.add_argument("--survivors", action="store_true")
    args = parser.parse_args()

    draws = []
    for item in args.draws:
        label, _, folder = item.partition("=")
        draws.append((label, read_draw(folder)))

    # Counts by draw
    if not args.survivors:
        print(f"{'Draw':10s}  {'All':>8s}  {'Control':>8s}")
        for label, rows in draws:
            all_caught, all_total = count(rows, "all")
            control_caught, control_total = count(rows, "control")
            print(f"{label:10s}  {all_caught:>3d} of {all_total:<2d}  {control_caught:>3d} of {control_total:<2d}")
        return

    # Survivors by draw
    for label, rows in draws:
        for row in rows:
            if row["verdict"] != "survived":
                continue
            module, line, change = place(row["change"])
            print(f"{label}\t{row['number']}\t{row['draw']}\t{module}\t{line}\t{change}")


if __name__ == "__main__":
    main()
