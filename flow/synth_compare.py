#!/usr/bin/env python3
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")


def kit_values(folder):
    values = {}
    for line in (Path(folder) / "kit" / "kit.mk").read_text().splitlines():
        key, _, value = line.partition(" := ")
        values[key] = value.split()
    return values


def register_name(instance):
    """The RTL register behind a flop, without the cell suffix that synthesis appends."""
    return instance.lstrip("\\").split("$")[0]


def netlist_facts(folder):
    kit = kit_values(folder)
    flops, gates, macros = {}, {}, []
    text = (Path(folder) / "bicske_sync.v").read_text()
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        name = name.lstrip("\\").strip()
        if master in kit["KIT_FLOP_CELLS"]:
            flops[register_name(name)] = pins.get("CLK")
        elif master == kit["KIT_CLOCK_GATE"][0]:
            gates[name] = pins.get("GCLK")
        elif master in kit["KIT_MACROS"]:
            macros.append(name)
    if not flops or not macros:
        sys.exit(f"{folder}/bicske_sync.v: found {len(flops)} flops and {len(macros)} macros")
    return flops, gates, macros


def outside_wrappers(facts):
    """Flops by name and gate groups as sets of flop names, leaving out the memory wrappers around each macro."""
    flops, gates, macros = facts
    wrappers = tuple(name.rsplit(".", 1)[0] + "." for name in macros)
    kept = {name: net for name, net in flops.items() if not name.startswith(wrappers)}
    by_net = {}
    for name, net in kept.items():
        by_net.setdefault(net, set()).add(name)
    groups = {frozenset(by_net.get(net, ())) for name, net in gates.items() if not name.startswith(wrappers)}
    return set(kept), groups - {frozenset()}


def main(first, second):
    flops_a, groups_a = outside_wrappers(netlist_facts(first))
    flops_b, groups_b = outside_wrappers(netlist_facts(second))
    faults = []
    for name in sorted(flops_a - flops_b)[:20]:
        faults.append(f"flop {name} only in {first}")
    for name in sorted(flops_b - flops_a)[:20]:
        faults.append(f"flop {name} only in {second}")
    for group in sorted(groups_a - groups_b, key=sorted)[:20]:
        faults.append(f"clock gate over {len(group)} flops (such as {min(group)}) only in {first}")
    for group in sorted(groups_b - groups_a, key=sorted)[:20]:
        faults.append(f"clock gate over {len(group)} flops (such as {min(group)}) only in {second}")
    print(f"{first}: {len(flops_a)} flops and {len(groups_a)} clock gates outside the memory wrappers")
    print(f"{second}: {len(flops_b)} flops and {len(groups_b)} clock gates outside the memory wrappers")
    for fault in faults:
        print(fault)
    if faults:
        print("the two netlists differ outside the memory wrappers")
        return 1
    print("same flops and clock gates outside the memory wrappers")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: synth_compare.py SYNTH_DIR OTHER_SYNTH_DIR")
    sys.exit(main(sys.argv[1], sys.argv[2]))
