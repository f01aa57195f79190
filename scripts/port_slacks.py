#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

GROUPS = [
    ("w_smp_*", re.compile(r"^w_smp_")),
    ("w_rate_*", re.compile(r"^w_rate_")),
    ("e_out_*", re.compile(r"^e_out_")),
    ("slot_active", re.compile(r"^slot_active$")),
    ("n_ring_*", re.compile(r"^n_ring_")),
    ("n_bist_*", re.compile(r"^n_bist_")),
    ("scan_in, scan_out", re.compile(r"^scan_(in|out)\[")),
]
CHECKS = {"max": ("setup", "output setup"), "min": ("hold", "output hold")}


def group_of(name):
    port = name.split("/")[0]
    for label, pattern in GROUPS:
        if pattern.match(port) and "/" not in name:
            return label
    return None


# WORST SLACK BY PORT GROUP
# Rows "slack DELAY CHECK ... SLACK END START" of the sign-off command's timing table; a path counts for the group
# of its input port (start) or output port (end).
def read_table(path):
    worst = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 7:
                sys.exit(f"port slacks: unparsed line in {path}: {line.strip()}")
            delay, check, value, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
            if check not in CHECKS.get(delay, ()):
                continue
            for side, name in (("in", start), ("out", end)):
                group = group_of(name)
                if group is None:
                    continue
                key = (group, side, delay)
                worst[key] = min(worst.get(key, value), value)
    return worst


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold slack of each port group from a sign-off run.")
    parser.add_argument("run", help="the sign-off command's output folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--setup-corner", default="slow_1p08V_125C")
    parser.add_argument("--hold-corners", nargs="+", default=["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"])
    arguments = parser.parse_args()
    timing = Path(arguments.run) / "timing" / arguments.mode
    tables = {corner: timing / corner / "sta.tsv" for corner in {arguments.setup_corner, *arguments.hold_corners}}
    for corner, path in tables.items():
        if not path.is_file():
            sys.exit(f"port slacks: missing {path}")
    setup = read_table(tables[arguments.setup_corner])
    hold = {}
    for corner in arguments.hold_corners:
        for key, value in read_table(tables[corner]).items():
            if key[2] == "min":
                hold[key] = min(hold.get(key, value), value)
    print(f"{'ports':<18} {'in setup':>9} {'in hold':>9} {'out setup':>9} {'out hold':>9}")
    rows = 0
    for label, _ in GROUPS:
        cells = []
        for side in ("in", "out"):
            for table, delay in ((setup, "max"), (hold, "min")):
                value = table.get((label, side, delay))
                cells.append("-" if value is None else f"{value:+.3f}")
        if set(cells) == {"-"}:
            sys.exit(f"port slacks: no path of {label} in {timing}")
        print(f"{label:<18} {cells[0]:>9} {cells[1]:>9} {cells[2]:>9} {cells[3]:>9}")
        rows += 1
    return 0 if rows else 1


if __name__ == "__main__":
    sys.exit(main())
