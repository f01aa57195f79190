#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

# The chip session may read a port's slack from the Liberty model up to 5 ps
# away from the routed block's own. The model interpolates its tables between
# load points on either side of the 15 fF that the block is timed at, and it
# prints delays to 10 fs. The two agreed within 0.7 ps on the r6 layout, while
# a driving cell counted into the model moved them by 60 to 190 ps.
TOLERANCE_NS = 0.005

# Cell LEFs give antenna areas to 4 decimals, the block's LEF to 6.
ANTENNA_TOLERANCE_UM2 = 1e-3

SCRIPT = Path(__file__).with_suffix(".tcl")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text, faults=None):
        """One verdict; faults, if any, are counted and the first is named."""
        if faults:
            text += f": {len(faults)} fail, first {faults[0]}"
        print(f"{'PASS' if passed and not faults else 'FAIL'} {text}", flush=True)
        if not passed or faults:
            self.failures += 1
        return passed and not faults

    def figure(self, text):
        print(f"     {text}", flush=True)

    def note(self, text):
        print(f"NOTE {text}", flush=True)


# ==========================================================================
# READERS
# ==========================================================================

def read_lef(path):
    """Macros of a LEF: size, pins with their shapes and antenna areas, and obstructions."""
    macros = {}
    macro = pin = None
    name = section = layer = None
    for raw in open(path):
        words = raw.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            name = words[1]
            macro = macros.setdefault(name, {"size": None, "pins": {}, "obs": defaultdict(list)})
            section = None
        elif macro is None:
            continue
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = macro["pins"].setdefault(words[1], {
                "direction": None, "use": "SIGNAL", "rects": [], "gate": 0.0, "diff": 0.0, "model": False})
            pin["name"] = words[1]
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "END" and section == "pin" and len(words) > 1 and words[1] == pin["name"]:
            section = None
        elif key == "END" and section == "obs" and len(words) == 1:
            section = None
        elif key == "END" and len(words) > 1 and words[1] == name:
            macro = None
        elif section == "pin" and key == "DIRECTION":
            pin["direction"] = words[1]
        elif section == "pin" and key == "USE":
            pin["use"] = words[1]
        elif section == "pin" and key == "ANTENNAGATEAREA":
            pin["gate"] += float(words[1])
        elif section == "pin" and key == "ANTENNADIFFAREA":
            pin["diff"] += float(words[1])
        elif section == "pin" and key == "ANTENNAMODEL":
            pin["model"] = True
        elif section in ("pin", "obs") and key == "LAYER":
            layer = words[1]
        elif section in ("pin", "obs") and key == "RECT":
            values = [float(word) for word in words[1:5]]
            if section == "pin":
                pin["rects"].append((layer, *values))
            else:
                macro["obs"][layer].append(tuple(values))
    return macros


def read_layers(path):
    """Routing and cut layers of a technology LEF, bottom up, with the direction of each routing layer."""
    layers = []
    name = kind = direction = None
    for raw in open(path):
        words = raw.replace(";", " ; ").split()
        if len(words) == 2 and words[0] == "LAYER" and name is None:
            name, kind, direction = words[1], None, None
        elif len(words) >= 2 and words[0] == "TYPE" and name is not None:
            kind = words[1]
        elif len(words) >= 2 and words[0] == "DIRECTION" and name is not None:
            direction = words[1]
        elif len(words) >= 2 and words[0] == "END" and words[1] == name:
            if kind in ("ROUTING", "CUT"):
                layers.append((name, kind, direction))
            name = None
    return layers


def layer_span(layers, bottom, top):
    names = [layer[0] for layer in layers]
    if bottom not in names or top not in names:
        raise ValueError(f"the technology LEF has no layer {bottom if bottom not in names else top}")
    return layers[names.index(bottom):names.index(top) + 1]


def read_layer_map(path):
    """GDS numbers of each layer: every number, the pin purpose and the pin labels."""
    layers = defaultdict(lambda: {"numbers": set(), "pin": None, "label": None})
    for raw in open(path):
        words = raw.split()
        if len(words) != 4 or words[0].startswith("#") or not words[2].isdigit():
            continue
        name, purposes, number, datatype = words[0], words[1], int(words[2]), int(words[3])
        if name == "NAME":
            layer, _, purpose = purposes.partition("/")
            if purpose == "PIN":
                layers[layer]["label"] = (number, datatype)
            continue
        layers[name]["numbers"].add(number)
        if purposes == "PIN,LEFPIN":
            layers[name]["pin"] = (number, datatype)
    return layers


def read_liberty(path):
    """Liberty as nested groups: (name, arguments, attributes, subgroups)."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(name, arguments):
        nonlocal position
        attributes, groups = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (name, arguments, attributes, groups)
            key = token
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                attributes[key] = " ".join(value)
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    groups.append(group(key, values))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
                    attributes.setdefault(key, values)
            else:
                raise ValueError(f"{path}: cannot read Liberty near token {position} ({token})")
        raise ValueError(f"{path}: Liberty ends inside group {name}")

    while position < len(tokens) and tokens[position] != "library":
        position += 1
    if position + 3 >= len(tokens):
        raise ValueError(f"{path}: no library group")
    name = tokens[position + 2].strip('"')
    position += 5
    return group("library", [name])


def liberty_cell(library, name):
    for group in library[3]:
        if group[0] == "cell" and group[1] and group[1][0] == name:
            return group
    return None


def liberty_pins(library, cell):
    """Signal pins of a Liberty cell by bit: direction and timing groups."""
    widths = {}
    for group in library[3]:
        if group[0] == "type":
            widths[group[1][0]] = int(group[2].get("bit_width", "0"))
    pins = {}
    buses = {}

    def add(group, direction):
        pins[group[1][0]] = {
            "direction": group[2].get("direction", direction),
            "timing": [sub for sub in group[3] if sub[0] == "timing"],
        }

    for group in cell[3]:
        if group[0] == "pin":
            add(group, None)
        elif group[0] == "bus":
            name = group[1][0]
            buses[name] = widths.get(group[2].get("bus_type", ""), 0)
            for sub in group[3]:
                if sub[0] == "pin":
                    add(sub, group[2].get("direction"))
    return pins, buses


def read_netlist(path, top):
    """Port bits of the top module with directions, the cell pins on each port's net, and the instance names."""
    text = open(path).read()
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ValueError(f"{path}: no module {top}")
    body = match.group(1)
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if high:
                step = 1 if int(low) <= int(high) else -1
                for index in range(int(low), int(high) + step, step):
                    ports[f"{name}[{index}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    loads = defaultdict(list)
    instances = set()
    statement = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    for entry in body.split(";"):
        found = statement.match(entry)
        if not found or found.group(1) in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        cell = found.group(1)
        instances.add(found.group(2).lstrip("\\"))
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", found.group(3)):
            net = net.strip().lstrip("\\").strip()
            if net in ports:
                loads[net].append((cell, pin))
    return ports, loads, instances


def port_base(bit):
    return bit.split("[")[0]


def bus_widths(bits):
    widths = defaultdict(int)
    for bit in bits:
        widths[port_base(bit)] += 1
    return dict(widths)


# ==========================================================================
# FILE CHECKS
# ==========================================================================

def check_lef(report, block, signal_layers, supply_layer, block_layers, chip_layers):
    import klayout.db as kdb
    width, height = block["size"]
    signal = {name: pin for name, pin in block["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin for name, pin in block["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    report.figure(f"LEF size {width:.2f} x {height:.2f} um, {len(signal)} signal pins, "
                  f"{len(supply)} supply pins with {sum(len(pin['rects']) for pin in supply.values())} shapes")

    report.check(True, f"every signal pin lies on {signal_layers[0]} to {signal_layers[-1]}",
                 sorted(name for name, pin in signal.items()
                        if not pin["rects"] or any(rect[0] not in signal_layers for rect in pin["rects"])))

    def on_edge(rect):
        _, x0, y0, x1, y1 = rect
        return min(x0, y0) <= 0.0 or x1 >= width or y1 >= height

    report.check(True, "every signal pin touches the block edge",
                 sorted(name for name, pin in signal.items() if not any(on_edge(rect) for rect in pin["rects"])))

    uses = {pin["use"] for pin in supply.values()}
    report.check(uses == {"POWER", "GROUND"},
                 f"power and ground pins ({', '.join(sorted(supply))}) lie on {supply_layer} alone",
                 sorted(name for name, pin in supply.items() if any(rect[0] != supply_layer for rect in pin["rects"])))

    # Obstructions must close every layer that the block uses, from the first
    # routing layer up to its supply layer, over the whole block.
    area = width * height
    open_layers = []
    for name in block_layers:
        region = kdb.Region()
        for x0, y0, x1, y1 in block["obs"].get(name, []):
            region.insert(kdb.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000)))
        region.merge()
        if abs(region.area() / 1e6 - area) > 1e-3:
            open_layers.append(f"{name} closed over {100 * region.area() / 1e6 / area:.1f}%")
    report.check(True, f"obstructions close {block_layers[0]} to {block_layers[-1]} over the whole block", open_layers)

    on_chip = {rect[0] for pin in block["pins"].values() for rect in pin["rects"] if rect[0] in chip_layers}
    on_chip |= {name for name in block["obs"] if name in chip_layers}
    report.check(not on_chip, f"no LEF pin or obstruction on {', '.join(sorted(chip_layers))}"
                 + (f": found on {', '.join(sorted(on_chip))}" if on_chip else ""))
    return signal


def check_antennas(report, signal, loads, cell_lefs):
    cells = {}
    for path in cell_lefs:
        for name, macro in read_lef(path).items():
            cells[name] = macro["pins"]
    unknown = sorted({cell for name in signal for cell, _ in loads.get(name, []) if cell not in cells})
    report.check(True, "every cell on a port net has a LEF", unknown)

    wrong, gates, diffs = [], [], []
    for name, pin in sorted(signal.items()):
        entries = [cells[cell].get(cell_pin, {}) for cell, cell_pin in loads.get(name, []) if cell in cells]
        gate = sum(entry.get("gate", 0.0) for entry in entries)
        diff = sum(entry.get("diff", 0.0) for entry in entries)
        if pin["direction"] == "INPUT":
            gates.append(pin["gate"])
            if pin["gate"] <= 0.0 or not pin["model"]:
                wrong.append(f"{name} has no gate area or no antenna model")
        else:
            diffs.append(pin["diff"])
            if pin["diff"] <= 0.0:
                wrong.append(f"{name} has no diffusion area")
        if abs(pin["gate"] - gate) > ANTENNA_TOLERANCE_UM2 or abs(pin["diff"] - diff) > ANTENNA_TOLERANCE_UM2:
            wrong.append(f"{name} has gate {pin['gate']:.4f} and diffusion {pin['diff']:.4f} um2 in the LEF, "
                         f"{gate:.4f} and {diff:.4f} from the cells on its net")
    report.check(bool(gates) and bool(diffs),
                 "antenna areas of every pin equal the sums over the cells on its net in the netlist", wrong)
    if gates and diffs:
        report.figure(f"gate area {min(gates):.4f} to {max(gates):.4f} um2 on {len(gates)} inputs, "
                      f"diffusion area {min(diffs):.4f} to {max(diffs):.4f} um2 on {len(diffs)} outputs")


def check_gds(report, block, gds, top_name, layer_map, chip_layers):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(str(gds))
    tops = [cell.name for cell in layout.top_cells()]
    if not report.check(tops == [top_name], f"the GDS has the single top cell {top_name}",
                        [] if tops == [top_name] else [f"top cells {', '.join(tops)}"]):
        return
    top = layout.cell(top_name)
    unit = round(1 / layout.dbu)
    box = top.bbox()
    width, height = block["size"]
    size = (round(width * unit), round(height * unit))
    report.check(box.left == 0 and box.bottom == 0 and (box.width(), box.height()) == size,
                 f"the LEF size equals the GDS cell's box, ({box.left / unit:.2f}, {box.bottom / unit:.2f}) "
                 f"to ({box.right / unit:.2f}, {box.top / unit:.2f}) um")

    numbers = {number for name in chip_layers for number in layer_map[name]["numbers"]}
    found = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in numbers:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                found += 1
                shapes.next()
    report.check(found == 0, f"no GDS shape on {', '.join(sorted(chip_layers))} anywhere in the hierarchy"
                 + (f": {found} found" if found else ""))

    # PINS
    # Pin shapes and labels of the top cell, by layer, against the LEF's.
    shapes = defaultdict(set)
    labels = defaultdict(list)
    for name in sorted({rect[0] for pin in block["pins"].values() for rect in pin["rects"]}):
        pin_layer, label_layer = layer_map[name]["pin"], layer_map[name]["label"]
        if not report.check(pin_layer is not None and label_layer is not None,
                            f"the layer map gives {name} its pin and label numbers"):
            continue
        index = layout.find_layer(*pin_layer)
        for shape in (top.shapes(index).each() if index is not None else []):
            if shape.is_box() or shape.is_polygon():
                outline = shape.bbox()
                shapes[name].add((outline.left, outline.bottom, outline.right, outline.top))
        index = layout.find_layer(*label_layer)
        for shape in (top.shapes(index).each() if index is not None else []):
            if shape.is_text():
                labels[name].append((shape.text.string, shape.text.x, shape.text.y))

    moved, unlabelled, matched = [], [], set()
    for name, pin in sorted(block["pins"].items()):
        rects = [(layer, round(x0 * unit), round(y0 * unit), round(x1 * unit), round(y1 * unit))
                 for layer, x0, y0, x1, y1 in pin["rects"]]
        for layer, *corners in rects:
            if tuple(corners) in shapes[layer]:
                matched.add((layer, tuple(corners)))
            elif name not in moved:
                moved.append(name)
        inside = {text for layer, x0, y0, x1, y1 in rects for text, x, y in labels[layer]
                  if x0 <= x <= x1 and y0 <= y <= y1}
        if name not in inside or (pin["use"] not in ("POWER", "GROUND") and inside != {name}):
            unlabelled.append(name)
    extra = sum(len(found) for found in shapes.values()) - len(matched)
    report.check(True, "every LEF pin shape equals a pin shape of the GDS on its layer", moved)
    report.check(True, "every LEF pin carries its own label in the GDS", unlabelled)
    report.check(extra == 0, "the GDS has no pin shape that the LEF lacks" + (f": {extra} found" if extra else ""))


def check_liberty(report, corner, library, top_name):
    cell = liberty_cell(library, top_name)
    if not report.check(cell is not None, f"the {corner} Liberty holds the cell {top_name}"):
        return None
    pins, buses = liberty_pins(library, cell)
    kinds = defaultdict(int)
    clocks = set()
    for pin in pins.values():
        for timing in pin["timing"]:
            kinds[timing[2].get("timing_type", "combinational")] += 1
            if timing[2].get("timing_type") in ("setup_rising", "hold_rising", "rising_edge"):
                clocks.add(timing[2].get("related_pin", ""))
    report.figure(f"{corner} Liberty: {sum(kinds.values())} timing arcs against {', '.join(sorted(clocks))} ("
                  + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) + ")")
    return pins, buses


def check_ports(report, signal, netlist_ports, liberty):
    lef_ports = {name: pin["direction"] for name, pin in signal.items()}
    net_widths = bus_widths(netlist_ports)
    report.figure(f"{len(netlist_ports)} port bits in {len(net_widths)} ports")
    report.check(True, "LEF pins and netlist ports have the same names", sorted(set(netlist_ports) ^ set(lef_ports)))
    report.check(True, "LEF pins and netlist ports have the same directions",
                 sorted(name for name in set(netlist_ports) & set(lef_ports) if netlist_ports[name] != lef_ports[name]))
    lef_widths = bus_widths(lef_ports)
    report.check(True, "LEF and netlist buses have the same widths",
                 sorted(name for name in set(net_widths) | set(lef_widths)
                        if net_widths.get(name) != lef_widths.get(name)))
    for corner, (pins, buses) in liberty.items():
        lib_ports = {name: (pin["direction"] or "").upper() for name, pin in pins.items()}
        faults = [f"name {name}" for name in sorted(set(lib_ports) ^ set(netlist_ports))]
        faults += [f"direction of {name}" for name in sorted(set(lib_ports) & set(netlist_ports))
                   if lib_ports[name] != netlist_ports[name]]
        faults += [f"width of {name}" for name, bits in sorted(buses.items())
                   if bits != net_widths.get(name)]
        faults += [f"width of {name}" for name, bits in sorted(bus_widths(lib_ports).items())
                   if bits != net_widths.get(name)]
        report.check(True, f"{corner} Liberty pins equal the netlist ports in name, direction and width", faults)


def check_chains(report, path, ports, instances):
    chains = []
    for line in open(path):
        words = line.split()
        if words[:1] == ["chain"]:
            fields = dict(zip(words[2::2], words[3::2]))
            chains.append({"name": words[1], **fields, "flops": []})
        elif words and chains:
            chains[-1]["flops"].append(words[0])
    faults = []
    for chain in chains:
        for key in ("clock", "in", "out"):
            if chain.get(key) not in ports:
                faults.append(f"chain {chain['name']} names no port as its {key}")
        if chain.get("length") != str(len(chain["flops"])):
            faults.append(f"chain {chain['name']} gives length {chain.get('length')} for {len(chain['flops'])} flops")
        faults += [f"{flop} of chain {chain['name']} is not in the netlist" for flop in chain["flops"]
                   if flop not in instances]
    report.check(bool(chains), f"the scan chains file names {len(chains)} chains of "
                 f"{sum(len(chain['flops']) for chain in chains)} flops on the netlist's ports and instances", faults)


def check_chip(report, path, port_count):
    supply, routes, congested = [], {}, 0
    feeds = {}
    status = None
    for line in open(path):
        words = line.split()
        if words[0] == "supply" and len(words) == 6:
            supply.append((words[1], words[2], float(words[3]), float(words[4]), int(words[5])))
        elif words[0] == "feed" and len(words) == 5:
            feeds.setdefault(words[1], set()).add((words[2], round(float(words[3]), 2), round(float(words[4]), 2)))
        elif words[0] == "route":
            status = " ".join(words[1:])
        elif words[0] == "net" and len(words) == 4:
            routes[words[1]] = int(words[2])
            congested += int(words[3])
        else:
            raise ValueError(f"{path}: cannot read line '{line.strip()}'")
    joined = [entry for entry in supply if entry[4] > 0]
    report.check(bool(supply), f"{len(joined)} of {len(supply)} block supply shapes are joined to the chip's grid",
                 [f"{net} on {layer} at ({x:.2f}, {y:.2f}) um" for net, layer, x, y, vias in supply if vias == 0])
    if joined:
        report.figure(f"{min(entry[4] for entry in joined)} to {max(entry[4] for entry in joined)} "
                      "vias from the chip's grid on each supply shape")
    unrouted = sorted(name for name, guides in routes.items() if guides == 0)
    report.check(status == "done" and congested == 0 and len(routes) == port_count and not unrouted,
                 f"global routing takes {len(routes)} chip nets to the block's pins without overflow"
                 + ("" if status == "done" else f": the router stopped ({status})")
                 + (f": {congested} guides congested" if congested else "")
                 + (f": {port_count} nets expected" if len(routes) != port_count else "")
                 + (f": {len(unrouted)} nets without a route, first {unrouted[0]}" if unrouted else ""))
    return feeds


# ==========================================================================
# SUPPLY FEED POINTS
# ==========================================================================
# Sign-off feeds the block's static drop at the vias of the chip's grid on
# the block's supply straps, not along the whole straps. The points live in
# a configuration file that the sign-off command includes.

FEED_HEADER = ("# Generated by make ir-sources (scripts/intake_check.py) from the chip grid of the intake check; "
               "do not edit.\n")


def write_feeds(path, feeds):
    lines = [FEED_HEADER.rstrip("\n"),
             "# Static drop is fed at the vias of the chip's TopMetal2 grid on the block's supply straps.",
             "[power]"]
    for net in sorted(feeds):
        points = sorted(feeds[net], key=lambda point: (point[1], point[2]))
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{layer}", {x:.2f}, {y:.2f}],' for layer, x, y in points]
        lines.append("]")
    path.write_text("\n".join(lines) + "\n")


def read_feeds(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    sources = data.get("power", {}).get("sources")
    if not sources:
        raise ValueError(f"{path}: no [power] sources")
    return {net: {(layer, round(float(x), 2), round(float(y), 2)) for layer, x, y in points}
            for net, points in sources.items()}


def check_feeds(report, feeds, path):
    committed = read_feeds(path)
    faults = []
    for net in sorted(set(feeds) | set(committed)):
        missing = feeds.get(net, set()) - committed.get(net, set())
        extra = committed.get(net, set()) - feeds.get(net, set())
        faults += [f"{net}: via at ({x:.2f}, {y:.2f}) um on {layer} is not a feed point" for layer, x, y in sorted(missing)]
        faults += [f"{net}: feed point ({x:.2f}, {y:.2f}) um on {layer} has no via" for layer, x, y in sorted(extra)]
    count = sum(len(points) for points in feeds.values())
    report.check(bool(feeds) and not faults,
                 f"the {count} vias of the chip's grid on the supply straps are the sign-off feed points in {path}",
                 faults[:20])


# ==========================================================================
# ROUTER SESSIONS
# ==========================================================================

def run_router(report, args, stage, session="", **values):
    environment = dict(os.environ)
    environment.update({"INTAKE_STAGE": stage, "INTAKE_SESSION": session,
                        "INTAKE_WORK": str(args.work.resolve()), "INTAKE_THREADS": str(args.threads)})
    environment.update({f"INTAKE_{key.upper()}": str(value) for key, value in values.items()})
    log = args.work / f"{stage}{'_' + session if session else ''}.log"
    with open(log, "w") as output:
        status = subprocess.run(shlex.split(args.router) + [str(SCRIPT)], env=environment,
                                stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        tail = log.read_text().splitlines()[-3:]
        report.check(False, f"the {stage} session {session} ran (exit {status}, {log}): {' | '.join(tail)}")
    return status == 0


def read_slacks(path):
    slacks = {}
    for line in open(path):
        words = line.split()
        if len(words) != 4:
            raise ValueError(f"{path}: cannot read line '{line.strip()}'")
        name, kind, late, early = words
        slacks[name] = (kind if kind == "clock" else kind.upper(),
                        None if late == "INF" else float(late), None if early == "INF" else float(early))
    if not slacks:
        raise ValueError(f"{path}: no ports")
    return slacks


def compare_timing(report, corner, mode, block, model):
    missing = sorted(set(block) ^ set(model))
    report.check(True, f"{corner}: both sessions know the same ports", missing)
    measures = {"INPUT": (("input setup slack", 1), ("input hold slack", 2)),
                "OUTPUT": (("output slack, late", 1), ("output slack, early", 2))}
    worst, counts, wrong = {}, defaultdict(int), []
    for name in sorted(set(block) & set(model)):
        for measure, index in measures.get(block[name][0], ()):
            own, modelled = block[name][index], model[name][index]
            if own is None and modelled is None:
                continue
            if own is None or modelled is None:
                wrong.append(f"{name} {measure} is timed in one session only ({own} against {modelled})")
                continue
            counts[measure] += 1
            difference = modelled - own
            if measure not in worst or abs(difference) > abs(worst[measure][0]):
                worst[measure] = (difference, name, own, modelled)
            if abs(difference) > TOLERANCE_NS:
                wrong.append(f"{name} {measure} {own:.4f} ns in the block, {modelled:.4f} ns from the model")
    for measure, (difference, name, own, modelled) in sorted(worst.items()):
        report.figure(f"{corner} {measure}: {counts[measure]} ports, worst difference {difference * 1000:+.2f} ps "
                      f"at {name} ({own:.4f} ns in the block, {modelled:.4f} ns from the model)")
    untimed = sorted(name for name in set(block) & set(model) if block[name][0] != "clock"
                     and block[name][1:] == (None, None) and model[name][1:] == (None, None))
    if untimed:
        report.figure(f"{corner}: no timing in {mode} in either session for {', '.join(untimed)}")
    report.check(bool(counts), f"{corner}: the model's slack at every port is within "
                 f"{TOLERANCE_NS * 1000:.0f} ps of the block's own", wrong)


# ==========================================================================
# INPUTS OF THE SESSIONS
# ==========================================================================

def write_chip_netlist(path, top_name, block_name, ports):
    indices = defaultdict(list)
    directions = {}
    for bit, direction in ports.items():
        directions[port_base(bit)] = direction.lower()
        if "[" in bit:
            indices[port_base(bit)].append(int(bit.split("[")[1].rstrip("]")))
    lines = [f"module {top_name} ({', '.join(directions)});"]
    for base, direction in directions.items():
        bits = indices.get(base)
        lines.append(f"  {direction} {f'[{max(bits)}:{min(bits)}] ' if bits else ''}{base};")
    connections = ",\n    ".join(f".{base}({base})" for base in directions)
    lines += [f"  {block_name} u_block (\n    {connections});", "endmodule"]
    path.write_text("\n".join(lines) + "\n")


def write_constraints(folder, sdc):
    """Copies of the constraints without the driving cell, and the port bounds with their latency counted."""
    folder.mkdir(parents=True, exist_ok=True)
    sourced = {sdc.name} | set(re.findall(r"^\s*source\s.*?([\w.]+\.sdc)\]?\s*$", sdc.read_text(), re.M))
    latency = []
    for source in sorted(sdc.parent.glob("*.sdc")):
        kept = []
        for line in source.read_text().splitlines():
            if "set_driving_cell" in line:
                continue
            kept.append(line)
            # A port bounded by a maximum delay that leaves the clock latency
            # out cannot be modelled so, because the model's arcs count from
            # its clock pin. Both sessions count the latency for such ports.
            if (source.name in sourced and line.startswith("set_max_delay")
                    and "-ignore_clock_latency" in line and "get_ports" in line):
                latency.append(line.replace(" -ignore_clock_latency", ""))
        (folder / source.name).write_text("\n".join(kept) + "\n")
    (folder / "latency.sdc").write_text("\n".join(latency) + "\n")
    return folder / sdc.name, folder / "latency.sdc"


def break_pin(lef, name, path):
    """A copy of the LEF with one pin moved by 10.08 um along its edge."""
    lines = lef.read_text().splitlines()
    inside, width, moved = False, None, 0
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["SIZE"]:
            width = float(words[1])
        if words[:2] == ["PIN", name]:
            inside = True
        elif words[:2] == ["END", name]:
            inside = False
        elif inside and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            if x0 <= 0.0 or x1 >= width:
                y0, y1 = y0 + 10.08, y1 + 10.08
            else:
                x0, x1 = x0 + 10.08, x1 + 10.08
            lines[number] = f"        RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;"
            moved += 1
    if not moved:
        raise ValueError(f"{lef}: no pin {name} to move")
    path.write_text("\n".join(lines) + "\n")
    return path


# ==========================================================================
# MAIN
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(description="Takes the hand-off views in as the chip does and checks them.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--model", nargs=2, action="append", required=True, metavar=("CORNER", "LIBERTY"))
    parser.add_argument("--shift-model", nargs=2, action="append", default=[], metavar=("CORNER", "LIBERTY"))
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--spef", required=True, help="file name with {corner} in it")
    parser.add_argument("--block-db", type=Path, required=True)
    parser.add_argument("--kit-liberty", nargs="+", action="append", required=True, metavar="CORNER FILE")
    parser.add_argument("--sdc", type=Path, required=True, help="constraints of mode func")
    parser.add_argument("--shift-sdc", type=Path, required=True, help="constraints of mode shift")
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--cell-lef", type=Path, nargs="+", required=True)
    parser.add_argument("--layer-map", type=Path, required=True)
    parser.add_argument("--site", required=True)
    parser.add_argument("--signal-layers", nargs=2, required=True, metavar=("BOTTOM", "TOP"))
    parser.add_argument("--route-layers", nargs=2, required=True, metavar=("BOTTOM", "TOP"))
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--chip-layer", required=True)
    parser.add_argument("--router", required=True, help="command line of the router, without the script")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--feed-points", type=Path, required=True,
                        help="configuration file with the sign-off command's supply feed points")
    parser.add_argument("--write-feed-points", type=Path, help="writes the feed points of the chip grid here first")
    parser.add_argument("--break-pin", help="moves this pin in a copy of the LEF")
    parser.add_argument("--break-driver", help="counts this driving cell into the slow model")
    parser.add_argument("--break-shift-driver", help="counts this driving cell into the slow shift model")
    args = parser.parse_args()

    report = Report()
    args.work.mkdir(parents=True, exist_ok=True)
    for stale in [*args.work.glob("*.txt"), *args.work.glob("*.lib")]:
        stale.unlink()

    # Each model is known by its mode and corner. The func models keep the
    # corner alone as their name in the report.
    corners = [corner for corner, _ in args.model]
    models = {("func", corner): Path(path) for corner, path in args.model}
    models.update({("shift", corner): Path(path) for corner, path in args.shift_model})
    modes = {"func": args.sdc, "shift": args.shift_sdc}
    kit_liberty = {entry[0]: entry[1:] for entry in args.kit_liberty}
    spefs = {corner: Path(args.spef.format(corner=corner)) for corner in corners}
    needed = [args.lef, args.netlist, args.gds, args.chains, args.block_db, *modes.values(), args.tech_lef,
              args.layer_map, *args.cell_lef, *models.values(), *spefs.values(),
              *[Path(path) for paths in kit_liberty.values() for path in paths],
              *([] if args.write_feed_points else [args.feed_points])]
    if not report.check(True, "every input of the check is there",
                        [str(path) for path in needed if not path.is_file()]):
        return 1
    if not report.check(set(kit_liberty) == set(corners) and all(kit_liberty.values()),
                        f"kit libraries are given for each corner of the models ({', '.join(corners)})"):
        return 1
    # Views without shift models (release 1.1 handed off none) are compared
    # in func alone, and the report says so.
    shift_corners = [corner for corner, _ in args.shift_model]
    if args.break_shift_driver and not shift_corners:
        report.check(False, "the broken shift run is given shift models, one of which it replaces")
        return 1
    if not shift_corners:
        report.note("no shift models are given, so mode shift is not compared")
        del modes["shift"]
    elif not report.check(sorted(shift_corners) == sorted(corners) and len(set(shift_corners)) == len(shift_corners),
                          f"shift models are given for each corner of the func models ({', '.join(shift_corners)})"):
        return 1

    lef = args.lef
    if args.break_pin:
        lef = break_pin(args.lef, args.break_pin, args.work / "broken.lef")
        report.note(f"{args.break_pin} is moved by 10.08 um in {lef}, which the check must find")

    # LEF, NETLIST AND GDS
    try:
        macros = read_lef(lef)
        if not report.check(args.top in macros and macros[args.top]["size"] is not None,
                            f"the LEF holds the block {args.top}"):
            return 1
        block = macros[args.top]
        layers = read_layers(args.tech_lef)
        signal_layers = [name for name, kind, _ in layer_span(layers, *args.signal_layers) if kind == "ROUTING"]
        block_layers = [name for name, kind, _ in layer_span(layers, layers[0][0], args.supply_layer)
                        if kind == "ROUTING"]
        chip_layers = {name for name, _, _ in layer_span(layers, args.supply_layer, args.chip_layer)[1:]}
        route_layers = [layer for layer in layer_span(layers, *args.route_layers) if layer[1] == "ROUTING"]
        signal = check_lef(report, block, signal_layers, args.supply_layer, block_layers, chip_layers)
        netlist_ports, loads, instances = read_netlist(args.netlist, args.top)
        check_antennas(report, signal, loads, args.cell_lef)
        check_chains(report, args.chains, netlist_ports, instances)
        check_gds(report, block, args.gds, args.top, read_layer_map(args.layer_map), chip_layers)
    except ImportError as error:
        report.check(False, f"the klayout Python module loads ({error})")
        return 1
    except (OSError, ValueError, KeyError, IndexError) as error:
        report.check(False, f"the views can be read ({error})")
        return 1

    # CHIP SESSION
    chip_netlist = args.work / "chip_top.v"
    write_chip_netlist(chip_netlist, "chip_top", args.top, netlist_ports)
    constraints = {mode: write_constraints(args.work / ("sdc" if mode == "func" else f"sdc_{mode}"), sdc)
                   for mode, sdc in modes.items()}
    if run_router(report, args, "chip", tech_lef=args.tech_lef.resolve(),
                  cell_lefs=" ".join(str(path.resolve()) for path in args.cell_lef), lef=lef.resolve(),
                  netlist=chip_netlist.resolve(), top="chip_top", site=args.site,
                  supply_layer=args.supply_layer, chip_layer=args.chip_layer,
                  hor_layers=" ".join(name for name, _, way in route_layers if way == "HORIZONTAL"),
                  ver_layers=" ".join(name for name, _, way in route_layers if way == "VERTICAL"),
                  route_layers="-".join(args.route_layers)):
        try:
            feeds = check_chip(report, args.work / "chip.txt", len(netlist_ports))
            if args.write_feed_points:
                write_feeds(args.write_feed_points, feeds)
                report.note(f"feed points written to {args.write_feed_points}")
            check_feeds(report, feeds, args.feed_points)
        except (OSError, ValueError, IndexError, KeyError, tomllib.TOMLDecodeError) as error:
            report.check(False, f"the chip session's results and the feed points can be read ({error})")

    def label(mode, corner):
        return corner if mode == "func" else f"{mode} {corner}"

    def session(mode, corner):
        return corner if mode == "func" else f"{mode}_{corner}"

    # BLOCK SESSIONS
    # The block's own timing in each mode at each corner. With --break-driver
    # or --break-shift-driver the slow session of that mode also writes the
    # model that stands in for the hand-off's.
    breakers = {"func": args.break_driver, "shift": args.break_shift_driver}
    for (mode, corner), model in list(models.items()):
        sdc, latency_sdc = constraints[mode]
        driver = breakers[mode]
        broken = ""
        if driver and corner == "slow":
            broken = (args.work / f"broken_{session(mode, corner)}.lib").resolve()
        if run_router(report, args, "block", session(mode, corner), kit_libs=" ".join(kit_liberty[corner]),
                      block_db=args.block_db.resolve(), sdc=sdc.resolve(), latency_sdc=latency_sdc.resolve(),
                      spef=spefs[corner].resolve(), broken_model=broken, driver=driver or "",
                      library=model.stem) and broken:
            models[(mode, corner)] = broken
            report.note(f"the {label(mode, corner)} model is {broken}, written with {driver} in front of every "
                        "input, which the check must find")

    # LIBERTY
    liberty = {}
    for (mode, corner), model in models.items():
        try:
            pins = check_liberty(report, label(mode, corner), read_liberty(model), args.top)
        except (OSError, ValueError, IndexError) as error:
            report.check(False, f"the {label(mode, corner)} Liberty can be read ({error})")
            continue
        if pins is not None:
            liberty[(mode, corner)] = pins
    check_ports(report, signal, netlist_ports, {label(*key): pins for key, pins in liberty.items()})

    # MODEL SESSIONS
    report.note("slack below counts the port budgets from the clock edge at the block's clock pin, not from the "
                "mean register arrival that sign-off counts them from, so input hold reads negative here")
    compared = defaultdict(int)
    for (mode, corner), model in models.items():
        name = session(mode, corner)
        if (mode, corner) not in liberty or not (args.work / f"block_{name}.txt").is_file():
            continue
        sdc, latency_sdc = constraints[mode]
        if not run_router(report, args, "model", name, liberty=model.resolve(), netlist=chip_netlist.resolve(),
                          top="chip_top", sdc=sdc.resolve(), latency_sdc=latency_sdc.resolve()):
            continue
        try:
            compare_timing(report, label(mode, corner), mode, read_slacks(args.work / f"block_{name}.txt"),
                           read_slacks(args.work / f"model_{name}.txt"))
            compared[mode] += 1
        except (OSError, ValueError) as error:
            report.check(False, f"the {label(mode, corner)} slack lists can be read ({error})")
    for mode in modes:
        total = sum(1 for key in models if key[0] == mode)
        report.check(compared[mode] == total, f"{compared[mode]} of {total} corners were compared in {mode}")

    print(f"INTAKE CHECK {'PASS' if report.failures == 0 else f'FAIL ({report.failures})'}", flush=True)
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
