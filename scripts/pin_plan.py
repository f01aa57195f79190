#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from lef_pins import LefError, edge_of, git_text, is_supply, read_block  # noqa: E402

REFERENCE_COMMIT = "55df067"
REFERENCE_LEF = "handoff/bicske_sync.lef"
COLUMNS = ("port", "side", "layer", "x", "y", "width", "height")


def plan_rows(block):
    rows = []
    for name, pin in block["pins"].items():
        if is_supply(pin):
            continue
        if len(pin["shapes"]) != 1:
            raise LefError(f"signal pin {name} has {len(pin['shapes'])} shapes, the plan takes one")
        layer, rect = pin["shapes"][0]
        side, _ = edge_of(rect, block["size"])
        left, bottom, right, top = rect
        rows.append({"port": name, "side": side, "layer": layer,
                     "x": (left + right) / 2, "y": (bottom + top) / 2,
                     "width": right - left, "height": top - bottom})
    return sorted(rows, key=lambda row: natural_key(row["port"]))


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def write_plan(rows, path, commit, source):
    with open(path, "w") as handle:
        handle.write(f"# Written by scripts/pin_plan.py from {source} of commit {commit} (release 1.2); "
                     "do not edit. Centres and sizes in um.\n")
        handle.write("# " + "\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write(f"{row['port']}\t{row['side']}\t{row['layer']}\t{row['x']:.3f}\t{row['y']:.3f}\t"
                         f"{row['width']:.3f}\t{row['height']:.3f}\n")


def read_plan(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise LefError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            for key in ("x", "y", "width", "height"):
                row[key] = float(row[key])
            rows.append(row)
    return rows


# BUS TABLE
# One row per bus or single port: side, layer, first and last centre along the edge, and the pitch when it is even.
def bus_table(rows):
    buses = defaultdict(list)
    for row in rows:
        match = re.match(r"^(.*)\[(\d+)\]$", row["port"])
        bus, bit = (match.group(1), int(match.group(2))) if match else (row["port"], None)
        buses[bus].append((bit, row))
    lines = []
    order = {"west": 0, "east": 1, "north": 2, "south": 3}
    for bus, bits in sorted(buses.items(), key=lambda item: (order[item[1][0][1]["side"]],
                                                             min(along(row) for _, row in item[1]))):
        bits.sort(key=lambda item: -1 if item[0] is None else item[0])
        sides = {row["side"] for _, row in bits}
        layers = sorted({row["layer"] for _, row in bits})
        if len(sides) != 1:
            raise LefError(f"{bus} lies on {len(sides)} sides")
        positions = [along(row) for _, row in bits]
        steps = {round(positions[index + 1] - positions[index], 3) for index in range(len(positions) - 1)}
        if len(bits) == 1:
            pitch = "-"
        elif len(steps) == 1:
            pitch = f"{steps.pop():.2f}"
        else:
            pitch = "uneven"
        name = bus if bits[0][0] is None else f"{bus}[{bits[-1][0]}:{bits[0][0]}]" \
            if len(bits) > 1 else f"{bus}[{bits[0][0]}]"
        first = f"{positions[0]:.2f}"
        last = f"{positions[-1]:.2f}" if len(bits) > 1 else "-"
        lines.append((name, sides.pop(), " ".join(layers), str(len(bits)), first, last, pitch))
    return lines


def along(row):
    return row["y"] if row["side"] in ("west", "east") else row["x"]


BEGIN = ".. BEGIN GENERATED PIN TABLE"
END = ".. END GENERATED PIN TABLE"


def write_table(lines, path, plan):
    """Put the bus table between the markers of a document."""
    header = ("Port or bus", "Side", "Layer", "Pins", "First (um)", "Last (um)", "Pitch (um)")
    widths = [max(len(header[column]), *(len(line[column]) for line in lines)) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    table = [f".. Written by scripts/pin_plan.py --table from {plan}; do not edit.", "", rule,
             " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    table += [" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in lines]
    table += [rule]
    with open(path) as handle:
        text = handle.read()
    if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
        raise LefError(f"{path} needs one '{BEGIN}' and one '{END}' line")
    head, rest = text.split(BEGIN, 1)
    _, tail = rest.split(END, 1)
    with open(path, "w") as handle:
        handle.write(head + BEGIN + "\n\n" + "\n".join(table) + "\n\n" + END + tail)


def main():
    parser = argparse.ArgumentParser(description="Write the block's pin plan from release 1.2's LEF.")
    parser.add_argument("--commit", default=REFERENCE_COMMIT)
    parser.add_argument("--lef", default=REFERENCE_LEF, help="LEF path in that commit")
    parser.add_argument("--out", default="flow/pin_plan.tsv")
    parser.add_argument("--table", help="also put the bus table into this document, between its markers")
    arguments = parser.parse_args()
    try:
        block = read_block(git_text(arguments.commit, arguments.lef))
        rows = plan_rows(block)
        write_plan(rows, arguments.out, arguments.commit, arguments.lef)
        if arguments.table:
            write_table(bus_table(read_plan(arguments.out)), arguments.table, arguments.out)
    except (OSError, LefError) as error:
        sys.exit(f"pin plan: {error}")
    print(f"pin plan: {len(rows)} signal pins from {arguments.lef} at {arguments.commit} to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
