#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_count.py  Checks of the trace count on made-up traces
# ---------------------------------------------------------------------------

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))

GROUPS = "index\tgroup\tregisters\twidth\n0\tu_tags.stall\t1\t1\n1\tu_out.count\t4\t4\n"

# Cycle 2: bank 0 read by lane 0 at column 0, even rows only (y clamped);
# bank 3 is selected with no lane reading it. Cycle 3: bank 1 written.
LINE = "{cycle} {enable} 0 0 {read} {write} {valid} {lanes} 0 {x0} {x1} 0 {yclamp} :{changes}\n"


def trace_lines(settle):
    lines = []
    for cycle in range(settle + 4):
        fields = dict(cycle=cycle, enable=1, read="fff", write="fff", valid=0, lanes="0",
                      x0="000", x1="000", yclamp="0", changes="")
        if cycle == settle:
            fields.update(read="ff6", valid=1, lanes="1", yclamp="f", changes=" 0:1")
        if cycle == settle + 1:
            fields.update(write="ffd", changes=" 1:3 0:1")
        if cycle >= settle + 2:
            fields.update(enable=0)
        lines.append(LINE.format(**fields))
    return lines


def run(folder, lines):
    with open(os.path.join(folder, "groups.tsv"), "w") as handle:
        handle.write(GROUPS)
    with open(os.path.join(folder, "trace.txt"), "w") as handle:
        handle.writelines(lines)
    return subprocess.run([sys.executable, os.path.join(HERE, "count.py"), "--settle", "2",
                           os.path.join(folder, "groups.tsv"), os.path.join(folder, "trace.txt"), folder],
                          capture_output=True, text=True)


def table(path):
    with open(path) as handle:
        header = next(handle).rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle]


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        result = run(folder, trace_lines(2))
        if result.returncode != 0:
            print(f"FAIL count on a good trace: {result.stderr.strip()}")
            return 1
        registers = {row["group"]: row for row in table(os.path.join(folder, "registers.tsv"))}
        banks = {int(row["bank"]): row for row in table(os.path.join(folder, "banks.tsv"))}
        spans = {row["span"]: row for row in table(os.path.join(folder, "spans.tsv"))}
        checks = [
            ("stall changed in 2 of 4 cycles", registers["u_tags.stall"]["cycles_changed"] == "2"),
            ("count share 25%", registers["u_out.count"]["share_pct"] == "25.00"),
            ("count toggles 3 of 16 bit-cycles", registers["u_out.count"]["toggles_per_bit_cycle"] == "0.18750"),
            ("bank 0 read and used once", banks[0]["read_enabled"] == "1" and banks[0]["read_used"] == "1"),
            ("bank 3 read and unused once", banks[3]["read_unused"] == "1"),
            ("bank 6 not read", banks[6]["read_enabled"] == "0"),
            ("bank 1 written once", banks[1]["write_enabled"] == "1"),
            ("ENABLE clear for 2 cycles", spans["enable_clear"]["cycles"] == "2"),
        ]
        for text, passed in checks:
            print(f"{'PASS' if passed else 'FAIL'} {text}")
            failures += not passed

        broken = trace_lines(2)
        broken[3] = "3 1 0 0 fff fff 0 0 0 : 0:1\n"
        result = run(folder, broken)
        passed = result.returncode != 0
        print(f"{'PASS' if passed else 'FAIL'} a line with missing fields stops the count")
        failures += not passed
    print(f"{len(checks) + 1 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
