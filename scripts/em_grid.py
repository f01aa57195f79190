#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import shlex
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SHAPES_TCL = Path(__file__).resolve().parent / 'em_grid.tcl'
POWER_TCL = Path(__file__).resolve().parent / 'em_power.tcl'
RAILS = ('VDD', 'VSS')
CORNERS = ('slow', 'typical', 'fast')
LAYOUT_TIMEOUT = 1800
EPSILON = 0.0015
BUCKET = 10.0
FEED_HALF = 2.0
VIA_REACH = 6.0
FEED_REACH = 10.0
SUM_TOLERANCE = 0.01


def fail(message):
    raise SystemExit(f'EM GRID FAIL: {message}')


# LIMITS
# DCCURRENTDENSITY AVERAGE of the technology LEF: mA per um of width on a routing layer, mA per cut on a cut layer.

def read_limits(path):
    limits = {}
    layer = kind = None
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f'cannot read the technology LEF {path}: {error}')
    for line in text.splitlines():
        words = line.split('#', 1)[0].split()
        if len(words) >= 2 and words[0] == 'LAYER':
            layer, kind = words[1], None
        elif len(words) >= 2 and words[0] == 'TYPE' and layer:
            kind = words[1].rstrip(';')
        elif len(words) >= 2 and words[0] == 'END' and words[1] == layer:
            layer = None
        elif layer and words[:2] == ['DCCURRENTDENSITY', 'AVERAGE']:
            try:
                limits[layer] = (kind, float(words[2].rstrip(';')))
            except (IndexError, ValueError):
                fail(f'cannot read "{line.strip()}" of layer {layer} in {path}')
    if not limits:
        fail(f'no DCCURRENTDENSITY in {path}')
    return limits


def nominal_voltage(path):
    match = re.search(r'^\s*nom_voltage\s*:\s*([0-9.]+)\s*;', Path(path).read_text(), re.M)
    if not match:
        fail(f'no nom_voltage in {path}')
    return float(match.group(1))


def read_figure(path, pattern):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    found = re.findall(rf'^FIGURE ({pattern}) (\S+)$', text, re.M)
    if len(found) != 1:
        fail(f'{len(found)} figures matching {pattern} in {path}, not one')
    try:
        return found[0][0], float(found[0][1])
    except ValueError:
        fail(f'cannot read figure {found[0][0]} in {path}')


def read_feeds(path):
    try:
        with open(path, 'rb') as handle:
            sources = tomllib.load(handle)['power']['sources']
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        fail(f'cannot read power.sources in {path}: {error}')
    feeds = {}
    for rail in RAILS:
        entries = sources.get(rail) or []
        if not entries:
            fail(f'no feed point for {rail} in {path}')
        feeds[rail] = [(str(layer), float(x), float(y)) for layer, x, y in entries]
    return feeds


# LAYOUT
# Supply wires, vias with their cut count, and the macros' supply pins, from the routed database.

class Shapes:
    def __init__(self):
        self.boxes = defaultdict(list)
        self.vias = defaultdict(list)
        self.buckets = defaultdict(list)
        self.via_buckets = defaultdict(list)
        self.counts = defaultdict(int)

    @staticmethod
    def cells(x0, y0, x1, y1):
        for i in range(math.floor(x0 / BUCKET), math.floor(x1 / BUCKET) + 1):
            for j in range(math.floor(y0 / BUCKET), math.floor(y1 / BUCKET) + 1):
                yield i, j

    def add_box(self, rail, layer, box, kind, name):
        entry = (box, kind, name)
        self.boxes[(rail, layer)].append(entry)
        for cell in self.cells(*box):
            self.buckets[(rail, layer, cell)].append(entry)
        self.counts[(rail, kind)] += 1

    def add_via(self, rail, bottom, top, cut, cuts, box, name):
        entry = (box, cut, cuts, name)
        self.vias[(rail, bottom, top)].append(entry)
        for cell in self.cells(*box):
            self.via_buckets[(rail, bottom, top, cell)].append(entry)
        self.counts[(rail, 'via')] += 1

    def containing(self, rail, layer, points):
        cell = (math.floor(points[0][0] / BUCKET), math.floor(points[0][1] / BUCKET))
        return [entry for entry in self.buckets.get((rail, layer, cell), ())
                if all(inside(entry[0], point) for point in points)]

    # A piece that joins two shapes, such as a rail and a cell's pin, takes the narrower of the shapes at its ends.
    def joining(self, rail, layer, points):
        ends = [self.containing(rail, layer, (point,)) for point in points]
        return ends[0] + ends[1] if all(ends) else []

    # The solver joins a via to the nearest node of each layer, which can lie off the via's own metal (up to 4.8 um
    # on this layout), so a via resistor belongs to the via of its layers that holds one of its ends and lies
    # nearest to the other, within VIA_REACH.
    def via_at(self, rail, bottom, top, points):
        candidates = set()
        for x, y in points:
            for cell in self.cells(x - VIA_REACH, y - VIA_REACH, x + VIA_REACH, y + VIA_REACH):
                candidates.update(self.via_buckets.get((rail, bottom, top, cell), ()))
        scored = []
        for entry in candidates:
            gaps = sorted(distance(entry[0], point) for point in points)
            if gaps[0] <= EPSILON and gaps[1] <= VIA_REACH:
                scored.append((gaps[1], entry))
        if not scored:
            return []
        nearest = min(gap for gap, _ in scored)
        return [entry for gap, entry in scored if gap <= nearest + EPSILON]


def inside(box, point):
    return (box[0] - EPSILON <= point[0] <= box[2] + EPSILON) and (box[1] - EPSILON <= point[1] <= box[3] + EPSILON)


def short_side(box):
    return min(box[2] - box[0], box[3] - box[1])


# A piece that runs along a shape's length, such as a rail under a cell's pin stub, is as wide as the widest such
# shape. Any other piece, one across a strap or one that joins two shapes, takes the narrowest shape at its ends.
def along(entries, points):
    (x0, y0), (x1, y1) = points
    if (x0 == x1) == (y0 == y1):
        return None
    horizontal = y0 == y1
    running = [entry for entry in entries
               if (entry[0][2] - entry[0][0] >= entry[0][3] - entry[0][1]) == horizontal]
    return max(running, key=lambda entry: short_side(entry[0])) if running else None


def distance(box, point):
    return max(box[0] - point[0], point[0] - box[2], box[1] - point[1], point[1] - box[3], 0.0)


def run_layout_tool(args, script, environment, log, what):
    try:
        result = subprocess.run([*shlex.split(args.layout_tool), str(script)], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, cwd=ROOT, env=dict(os.environ, **environment),
                                timeout=LAYOUT_TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(f'{what} took over {LAYOUT_TIMEOUT} s')
    log.write_text(result.stdout)
    if result.returncode != 0 or 'EM END' not in result.stdout:
        print(result.stdout[-3000:])
        fail(f'{what} ended with {result.returncode} ({log})')
    return result.stdout


def read_shapes(args, work):
    shapes_file = work / 'shapes.txt'
    text = run_layout_tool(args, SHAPES_TCL, {'EM_DATABASE': str(args.database), 'EM_SHAPES': str(shapes_file),
                                              'EM_NETS': ' '.join(RAILS)}, work / 'shapes.log', 'the layout dump')
    for rail in RAILS:
        if not re.search(rf'^EM NET {rail} wires [1-9]\d* vias [1-9]\d* macro_pins \d+ cell_pins [1-9]\d*$', text, re.M):
            fail(f'the layout dump found no wires or vias of {rail} ({work / "shapes.log"})')
    shapes = Shapes()
    for number, line in enumerate(shapes_file.read_text().splitlines(), 1):
        words = line.split()
        try:
            if words[0] == 'units':
                continue
            if words[0] == 'wire':
                rail, layer, box, kind = words[1], words[2], tuple(map(float, words[3:7])), words[7]
                shapes.add_box(rail, layer, box, {'FOLLOWPIN': 'rail', 'STRIPE': 'strap', 'DRCFILL': 'pad'}
                               .get(kind, kind.lower()), f'{layer} {kind.lower()}')
            elif words[0] in ('macro', 'cell'):
                rail, layer, box, name = words[1], words[2], tuple(map(float, words[3:7])), words[7]
                shapes.add_box(rail, layer, box, f'{words[0]} pin', name)
            elif words[0] == 'enclosure':
                rail, layer, box = words[1], words[2], tuple(map(float, words[3:7]))
                shapes.add_box(rail, layer, box, 'via enclosure', f'{layer} via enclosure')
            elif words[0] == 'via':
                rail, name, bottom, top, cut, cuts = words[1:7]
                box = tuple(map(float, words[7:11]))
                if int(cuts) < 1:
                    fail(f'via {name} of {rail} at {box} has no cut ({shapes_file}:{number})')
                shapes.add_via(rail, bottom, top, cut, int(cuts), box, name)
            else:
                raise ValueError(words[0])
        except (IndexError, ValueError):
            fail(f'cannot read line {number} of {shapes_file}: "{line}"')
    return shapes


# CURRENTS
# Each row is a resistor of the solved grid: its two nodes (layer, x, y in um) and its current in amperes.

def read_currents(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f'missing or empty current file {path}')
    rows = []
    with open(path, newline='') as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or len(header) != 7 or header[-1].strip().lower() != 'current':
            fail(f'cannot read the header of {path}')
        for row in reader:
            try:
                rows.append(((row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5])),
                             abs(float(row[6]))))
            except (IndexError, ValueError):
                fail(f'cannot read "{",".join(row)}" in {path}')
    if not rows:
        fail(f'no resistor in {path}')
    return rows


def judge_rail(rail, rows, shapes, limits, scale):
    items = []
    unmatched = []
    for node0, node1, amperes in rows:
        current = amperes * scale * 1e3
        points = ((node0[1], node0[2]), (node1[1], node1[2]))
        if node0[0] == node1[0]:
            layer = node0[0]
            holding = shapes.containing(rail, layer, points)
            found = holding or shapes.joining(rail, layer, points)
            if not found:
                unmatched.append(f'{layer} ({points[0][0]}, {points[0][1]}) to ({points[1][0]}, {points[1][1]})')
                continue
            box, kind, name = along(holding, points) or min(found, key=lambda entry: short_side(entry[0]))
            width = short_side(box)
            if layer not in limits or limits[layer][0] != 'ROUTING':
                fail(f'no current density limit for layer {layer} of {rail}')
            limit = limits[layer][1] * width
            label = f'{layer} {KINDS.get(kind, kind)}'
            items.append((label, current, limit, f'{name} w {width:.2f} um, ({points[0][0]:.2f}, {points[0][1]:.2f})'
                          f' to ({points[1][0]:.2f}, {points[1][1]:.2f})'))
        else:
            bottom, top = sorted((node0[0], node1[0]), key=lambda name: LAYER_ORDER.index(name)
                                 if name in LAYER_ORDER else 99)
            found = shapes.via_at(rail, bottom, top, points)
            if not found:
                unmatched.append(f'via {bottom} to {top} at ({points[0][0]}, {points[0][1]})')
                continue
            box, cut, cuts, name = min(found, key=lambda entry: entry[2])
            if cut not in limits or limits[cut][0] != 'CUT':
                fail(f'no current density limit for cut layer {cut} of {rail}')
            limit = limits[cut][1] * cuts
            items.append((f'{cut} {via_kind(rail, bottom, box, shapes)}', current, limit,
                          f'{name} {cuts} cuts at ({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f})'))
    return items, unmatched


KINDS = {'macro pin': 'SRAM supply pin', 'cell pin': 'cell supply pin', 'pad': 'stack pad'}
LAYER_ORDER = ('Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2')


def via_kind(rail, bottom, box, shapes):
    if bottom == 'Metal4':
        pins = shapes.containing(rail, 'Metal4', (((box[0] + box[2]) / 2, (box[1] + box[3]) / 2),))
        if any(kind == 'macro pin' for _, kind, _ in pins):
            return 'SRAM pin to Metal5 strap'
    if bottom == 'Metal5':
        straps = shapes.containing(rail, 'Metal5', (((box[0] + box[2]) / 2, (box[1] + box[3]) / 2),))
        if any(kind == 'strap' for _, kind, _ in straps):
            return 'Metal5 strap to TopMetal1'
    return 'rail stack'


# FEED POINTS
# A feed point is a TopVia2 of the chip on a TopMetal1 strap. Its current is what leaves the solver's source nodes
# there: the strap nodes within the via's landing square, or the nearest node of that strap. The sum over every
# feed point must equal the rail's whole current, which proves the attribution.

def feed_currents(rail, rows, feeds, scale):
    incident = defaultdict(list)
    columns = defaultdict(set)
    for index, (node0, node1, _) in enumerate(rows):
        for node in (node0, node1):
            incident[node].append(index)
            if node[0] == 'TopMetal1':
                columns[node[1]].add(node[2])
    currents = []
    for layer, x, y in feeds:
        column = next((key for key in columns if abs(key - x) <= EPSILON), None)
        if column is None:
            fail(f'no {rail} strap node at x = {x} for the feed point ({x}, {y})')
        nodes = {(layer, column, value) for value in columns[column] if abs(value - y) <= FEED_HALF + EPSILON}
        if not nodes:
            nearest = min(columns[column], key=lambda value: abs(value - y))
            if abs(nearest - y) > FEED_REACH:
                fail(f'no {rail} strap node within {FEED_REACH} um of the feed point ({x}, {y})')
            nodes = {(layer, column, nearest)}
        total = 0.0
        for node in nodes:
            for index in incident[node]:
                node0, node1, amperes = rows[index]
                if node0 in nodes and node1 in nodes:
                    continue
                total += amperes
        currents.append((total * scale * 1e3, x, y))
    return currents


# CORNERS
# The layout tool's power of each corner with each activity, one session a corner: the supply current is the power
# over the corner's supply, and the grid is judged at the largest current of the three.

def corner_currents(args, work):
    results = {}
    for activity, saif, scope, sdc in (('workload', args.workload_saif, 'power_replay/dut', args.workload_sdc),
                                       ('shift', args.shift_saif, 'shift_bench/dut', args.shift_sdc)):
        if not Path(saif).is_file():
            fail(f'missing {activity} activity {saif}')
        for corner in CORNERS:
            libraries = getattr(args, f'{corner}_liberty')
            spef = Path(args.signoff_dir) / 'parasitics' / getattr(args, f'{corner}_spef')
            if not spef.is_file():
                fail(f'missing parasitics {spef}')
            log = work / f'power_{activity}_{corner}.log'
            text = run_layout_tool(args, POWER_TCL, {'EM_LIBS': ' '.join(libraries), 'EM_DATABASE': str(args.database),
                                                     'EM_SDC': str(ROOT / sdc), 'EM_SPEF': str(spef),
                                                     'EM_SAIF': str(saif), 'EM_SCOPE': scope},
                                   log, f'the {corner} power run with the {activity} activity')
            match = re.search(r'^Total\s+\S+\s+\S+\s+\S+\s+(\S+)\s+100\.0%', text, re.M)
            annotated = re.search(r'^\s*unannotated\s+(\d+)', text, re.M)
            if not match or not annotated:
                fail(f'cannot read the power or the annotation of {log}')
            if int(annotated.group(1)) > args.max_unannotated:
                fail(f'{annotated.group(1)} pins without activity in {log}')
            volts = nominal_voltage(libraries[0])
            results[(activity, corner)] = (float(match.group(1)), volts)
    return results


# MAIN

def main():
    parser = argparse.ArgumentParser(description='Current density of every segment and via of the supply grid, and '
                                     'the current at each feed point, with the workload and scan shift activities.')
    parser.add_argument('--signoff-dir', required=True, type=Path, help='run folder of the sign-off command')
    parser.add_argument('--workload-currents', type=Path, help='folder of the workload current files; default '
                        'SIGNOFF_DIR/ir')
    parser.add_argument('--shift-currents', required=True, type=Path,
                        help='folder of the layout tool\'s current files of the shift drop run')
    parser.add_argument('--shift-drop-report', required=True, type=Path, help='report of the shift drop check')
    parser.add_argument('--shift-power-report', required=True, type=Path, help='report of the shift power check')
    parser.add_argument('--database', required=True, type=Path, help='routed database')
    parser.add_argument('--tech-lef', required=True, type=Path)
    parser.add_argument('--feeds', required=True, type=Path)
    parser.add_argument('--workload-saif', required=True, type=Path)
    parser.add_argument('--shift-saif', required=True, type=Path)
    parser.add_argument('--workload-sdc', default='constraints/func.sdc')
    parser.add_argument('--shift-sdc', default='constraints/shift.sdc')
    for corner, spef in zip(CORNERS, ('slow_1p08V_125C.spef', 'typ_1p20V_25C.spef', 'fast_1p32V_m40C.spef')):
        parser.add_argument(f'--{corner}-liberty', nargs='+', required=True)
        parser.add_argument(f'--{corner}-spef', default=spef)
    parser.add_argument('--max-unannotated', type=int, default=0)
    parser.add_argument('--layout-tool', required=True)
    parser.add_argument('--work', required=True, type=Path)
    parser.add_argument('--out', required=True, type=Path)
    parser.add_argument('--worst', type=int, default=10)
    args = parser.parse_args()

    workload_folder = args.workload_currents or args.signoff_dir / 'ir'
    needed = [args.signoff_dir / 'report.json', args.shift_drop_report, args.shift_power_report, args.database,
              args.tech_lef, args.feeds, SHAPES_TCL, POWER_TCL, *args.slow_liberty, *args.typical_liberty,
              *args.fast_liberty]
    for path in needed:
        if not Path(path).is_file():
            print(f'EM GRID FAIL: missing {path}')
            return 1
    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)

    limits = read_limits(args.tech_lef)
    feeds = read_feeds(args.feeds)
    supply = nominal_voltage(args.typical_liberty[0])
    try:
        report = json.loads((args.signoff_dir / 'report.json').read_text())
        signoff_mw = float(report['figures']['power_mw'])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f'no power_mw in {args.signoff_dir / "report.json"}: {error}')
    shift_tool_name, shift_tool_mw = read_figure(args.shift_drop_report, r'shift_ir_power_mw')
    shift_name, shift_mw = read_figure(args.shift_power_report, r'\w+_shift_power_mw')
    shapes = read_shapes(args, args.work)
    corners = corner_currents(args, args.work)

    # Each activity's currents are scaled to the sign-off power engine and then to the corner of most current.
    activities = {}
    for activity in ('workload', 'shift'):
        typical_current = corners[(activity, 'typical')][0] / corners[(activity, 'typical')][1]
        ratios = {corner: (power / volts) / typical_current for corner, (power, volts) in
                  ((corner, corners[(activity, corner)]) for corner in CORNERS)}
        worst_corner = max(ratios, key=ratios.get)
        engine = 1.0 if activity == 'workload' else shift_mw / shift_tool_mw
        activities[activity] = {'engine': engine, 'corner': worst_corner,
                                'corner_factor': max(1.0, ratios[worst_corner]), 'ratios': ratios}

    lines = [f'# supply grid current density of {args.database}, limits DCCURRENTDENSITY AVERAGE of {args.tech_lef}',
             '# ' + ', '.join(f'{layer} {value:g} mA/{"cut" if kind == "CUT" else "um"}'
                              for layer, (kind, value) in limits.items())]
    lines.append(f'# {"activity":<9} {"corner":<8} {"power (mW)":>10} {"supply (V)":>10} {"current/typ":>11}')
    for (activity, corner), (power, volts) in corners.items():
        lines.append(f'# {activity:<9} {corner:<8} {power * 1e3:10.3f} {volts:10.2f} '
                     f'{activities[activity]["ratios"][corner]:11.4f}')

    failures = []
    summary = {}
    for activity in ('workload', 'shift'):
        setting = activities[activity]
        folder = workload_folder if activity == 'workload' else args.shift_currents
        scale = setting['engine'] * setting['corner_factor']
        if activity == 'workload':
            lines.append(f'# workload: sign-off currents of {folder} ({signoff_mw:.3f} mW at {supply:g} V, typical '
                         f'corner), times {setting["corner_factor"]:.4f} for the {setting["corner"]} corner')
            rail_current = signoff_mw / supply
        else:
            lines.append(f'# shift: layout tool currents of {folder} ({shift_tool_mw:.3f} mW), times '
                         f'{setting["engine"]:.4f} = {shift_mw:.3f} / {shift_tool_mw:.3f} mW ({shift_name} against '
                         f'{shift_tool_name}, the sign-off engine over the layout tool\'s) and '
                         f'{setting["corner_factor"]:.4f} for the {setting["corner"]} corner')
            rail_current = shift_tool_mw / supply
        for rail in RAILS:
            rows = read_currents(folder / f'{rail}.current.csv')
            items, unmatched = judge_rail(rail, rows, shapes, limits, scale)
            for text in unmatched[:10]:
                print(f'# {activity} {rail} unmatched: {text}')
            if unmatched:
                failures.append(f'{len(unmatched)} {activity} {rail} resistors match no wire or via of the layout')
            feed = feed_currents(rail, rows, feeds[rail], scale)
            feed_sum = sum(current for current, _, _ in feed)
            expected = rail_current * scale
            if abs(feed_sum - expected) > SUM_TOLERANCE * expected:
                failures.append(f'the {activity} {rail} feed points carry {feed_sum:.3f} mA in all, not the rail\'s '
                                f'{expected:.3f} mA')
            classes = defaultdict(list)
            for item in items:
                classes[item[0]].append(item)
            lines.append(f'# {activity} {rail}: {len(rows)} resistors, {len(items)} matched, feed points '
                         f'{len(feed)} carrying {feed_sum:.3f} mA (rail {expected:.3f} mA)')
            lines.append(f'#   {"class":<38} {"items":>7} {"worst (mA)":>11} {"limit (mA)":>11} {"ratio":>8}')
            for label in sorted(classes):
                worst = max(classes[label], key=lambda item: item[1] / item[2])
                lines.append(f'#   {label:<38} {len(classes[label]):>7} {worst[1]:11.5f} {worst[2]:11.3f} '
                             f'{worst[1] / worst[2]:8.5f}')
                over = [item for item in classes[label] if item[1] > item[2]]
                if over:
                    failures.append(f'{len(over)} {activity} {rail} items of class {label} over their limit, worst '
                                    f'{max(item[1] / item[2] for item in over):.3f} times ({worst[3]})')
                summary[(activity, rail, label)] = (worst, len(classes[label]))
            for label in sorted(classes):
                lines.append(f'# {activity} {rail} {label}: the {args.worst} worst')
                for item in sorted(classes[label], key=lambda item: item[1] / item[2], reverse=True)[:args.worst]:
                    lines.append(f'#     {item[1]:10.5f} mA of {item[2]:8.3f} mA, ratio {item[1] / item[2]:.5f}, '
                                 f'{item[3]}')
            top = sorted(feed, reverse=True)
            lines.append(f'# {activity} {rail} feed points (TopVia2 of the chip, {limits["TopVia2"][1]:g} mA a cut): '
                         f'the {args.worst} largest')
            for current, x, y in top[:args.worst]:
                lines.append(f'#     {current:10.5f} mA at ({x:.2f}, {y:.2f}), '
                             f'{math.ceil(current / limits["TopVia2"][1]) if current > 0 else 0} cut needed')
            summary[(activity, rail, 'feed')] = (top[0], len(feed), feed_sum)
            (args.work / f'feeds_{activity}_{rail}.tsv').write_text(
                'x_um\ty_um\tcurrent_ma\n' + ''.join(f'{x:.2f}\t{y:.2f}\t{current:.6f}\n' for current, x, y in feed))

    worst_item = max(((key, value) for key, value in summary.items() if key[2] != 'feed'),
                     key=lambda pair: pair[1][0][1] / pair[1][0][2])
    worst_feed = max(((key, value) for key, value in summary.items() if key[2] == 'feed'),
                     key=lambda pair: pair[1][0][0])
    (worst_activity, worst_rail, label), ((_, current, limit, where), _) = worst_item
    lines.append(f'FIGURE em_grid_worst_ratio {current / limit:.6f}')
    lines.append(f'# worst item: {worst_activity} {worst_rail} {label}, {current:.5f} of {limit:.3f} mA, {where}')
    for activity in ('workload', 'shift'):
        for rail in RAILS:
            feed_top, count, feed_sum = summary[(activity, rail, 'feed')]
            lines.append(f'FIGURE em_grid_{activity}_{rail.lower()}_feed_max_ma {feed_top[0]:.5f}')
            lines.append(f'FIGURE em_grid_{activity}_{rail.lower()}_feed_sum_ma {feed_sum:.4f}')
    (feed_activity, feed_rail, _), ((feed_current, x, y), _, _) = worst_feed
    lines.append(f'FIGURE em_grid_feed_max_ma {feed_current:.5f}')
    lines.append(f'# largest feed point current: {feed_activity} {feed_rail}, {feed_current:.5f} mA at '
                 f'({x:.2f}, {y:.2f})')
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))

    for message in failures:
        print(f'EM GRID FAIL: {message}')
    if failures:
        return 1
    print(f'EM GRID PASS: worst ratio {current / limit:.5f} ({worst_activity} {worst_rail} {label}), largest feed point '
          f'{feed_current:.4f} mA ({args.out})')
    return 0


if __name__ == '__main__':
    sys.exit(main())
