#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from lef_pins import LefError, git_text, is_supply, read_block  # noqa: E402

TOLERANCE = 0.0005  # um, under one database unit


def same_rects(first, second):
    if len(first) != len(second):
        return False
    return all(a_layer == b_layer and all(abs(a - b) <= TOLERANCE for a, b in zip(a_rect, b_rect))
               for (a_layer, a_rect), (b_layer, b_rect) in zip(sorted(first), sorted(second)))


def compare(built, reference):
    faults = []
    if built["name"] != reference["name"]:
        faults.append(f"macro {built['name']}, release 1.2 {reference['name']}")
    if any(abs(a - b) > TOLERANCE for a, b in zip(built["size"], reference["size"])):
        faults.append(f"outline {built['size'][0]} x {built['size'][1]}, release 1.2 "
                      f"{reference['size'][0]} x {reference['size'][1]}")
    if built["foreign"] != reference["foreign"]:
        faults.append(f"origin {built['foreign']}, release 1.2 {reference['foreign']}")
    names = set(built["pins"]) | set(reference["pins"])
    counts = {"signal": 0, "supply": 0}
    for name in sorted(names):
        if name not in built["pins"]:
            faults.append(f"{name}: missing, present in release 1.2")
            continue
        if name not in reference["pins"]:
            faults.append(f"{name}: not in release 1.2")
            continue
        pin, old = built["pins"][name], reference["pins"][name]
        counts["supply" if is_supply(old) else "signal"] += 1
        for key in ("direction", "use"):
            if pin[key] != old[key]:
                faults.append(f"{name}: {key} {pin[key]}, release 1.2 {old[key]}")
        if not pin["shapes"]:
            faults.append(f"{name}: no shapes")
        elif not same_rects(pin["shapes"], old["shapes"]):
            shown = "; ".join(f"{layer} {' '.join(f'{v:g}' for v in rect)}" for layer, rect in pin["shapes"][:2])
            was = "; ".join(f"{layer} {' '.join(f'{v:g}' for v in rect)}" for layer, rect in old["shapes"][:2])
            faults.append(f"{name}: {len(pin['shapes'])} shapes ({shown}), release 1.2 {len(old['shapes'])} ({was})")
    if not same_rects(built["obstructions"], reference["obstructions"]):
        faults.append(f"obstructions: {len(built['obstructions'])} shapes differ from release 1.2's "
                      f"{len(reference['obstructions'])}")
    return faults, counts


def main():
    parser = argparse.ArgumentParser(description="Hold a built LEF's pins and outline to release 1.2's LEF.")
    parser.add_argument("--lef", required=True, help="LEF built from the layout")
    parser.add_argument("--commit", default="55df067", help="release 1.2's commit")
    parser.add_argument("--reference", default="handoff/bicske_sync.lef", help="LEF path in that commit")
    arguments = parser.parse_args()
    try:
        with open(arguments.lef) as handle:
            built = read_block(handle.read())
        reference = read_block(git_text(arguments.commit, arguments.reference))
    except (OSError, LefError) as error:
        print(f"LEF PIN CHECK FAIL: {error}")
        return 1
    faults, counts = compare(built, reference)
    for fault in faults[:40]:
        print("     " + fault)
    if len(faults) > 40:
        print(f"     ... {len(faults) - 40} more")
    if faults or counts["signal"] == 0 or counts["supply"] == 0:
        print(f"LEF PIN CHECK FAIL: {len(faults)} differences from release 1.2 ({arguments.reference} at "
              f"{arguments.commit}); {counts['signal']} signal and {counts['supply']} supply pins compared")
        return 1
    print(f"LEF PIN CHECK PASS: {arguments.lef} equals release 1.2 ({arguments.reference} at {arguments.commit}) "
          f"in outline, obstructions and {counts['signal']} signal and {counts['supply']} supply pins (name, "
          f"direction, use, layer, rectangle)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
