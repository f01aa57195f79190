#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import buffer_count  # noqa: E402
from buffer_count import ParseError  # noqa: E402

COLUMNS = ('instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w')

GROUPS = [
    ('clock_above', 'clock network above the clock gates'),
    ('clock_gates', 'clock gates'),
    ('clock_below', 'clock network below the clock gates'),
    ('flops', 'flops and other sequential cells'),
    ('logic', 'combinational logic'),
    ('data_buffers', 'buffers and inverters on data nets'),
    ('macros', 'SRAM macros'),
    ('physical', 'tie and fill cells'),
]

# Causes of the data-net buffers, as buffer_count.py names them, plus the cells of a layout ECO.
CAUSES = [(key, label) for key, label in buffer_count.CLASSES if key not in ('clock', 'unclassified')]
CAUSES.append(('eco', 'layout ECO'))
ECO_NAMES = re.compile(r'eco\d+_\w+')

UNITS = [
    ('lanes', 'correlator lanes', 'u_corr_bank.g_lane[*]', r'u_corr_bank\.g_lane\['),
    ('broadcast', 'sample and reference broadcast', 'u_corr_bank outside the lanes, u_ref_gen',
     r'u_corr_bank\.|u_ref_gen\.'),
    ('derotator', 'derotator, NCO and sine table', 'u_derotator, u_carrier_nco', r'u_derotator\.|u_carrier_nco\.'),
    ('capture', 'capture wrappers and controller', 'g_cap[*], u_capture_ctrl', r'g_cap\[|u_capture_ctrl\.'),
    ('profile', 'profile, peak search, sync FSM', 'u_prof, u_profile_unit, u_peak_search, u_sync_fsm',
     r'u_prof\.|u_profile_unit\.|u_peak_search\.|u_sync_fsm\.'),
    ('reestimator', 're-estimator', 'u_reestimator', r'u_reestimator\.'),
    ('loops', 'timing and carrier loops', 'u_timing_loop, u_carrier_loop', r'u_timing_loop\.|u_carrier_loop\.'),
    ('field_timer', 'field timer', 'u_field_timer', r'u_field_timer\.'),
    ('ring', 'ring interface and register file', 'u_ring_if, u_reg_file', r'u_ring_if\.|u_reg_file\.'),
    ('bist', 'BIST port', 'u_bist_port', r'u_bist_port\.'),
    ('clock_tree', 'clock tree above the unit gates', '', None),
    ('rest', 'rest', 'other scopes, tie and fill cells', None),
]
UNIT_NAMES = [(key, re.compile(pattern)) for key, _, _, pattern in UNITS if pattern]


# POWER TABLE
def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise ParseError(f'{path}: no column {", ".join(missing)}')
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header):
                raise ParseError(f'{path}:{number}: {len(fields)} fields where the header has {len(header)}')
            name, cell = fields[index[0]], fields[index[1]]
            try:
                values = tuple(float(fields[column]) for column in index[2:])
            except ValueError:
                raise ParseError(f'{path}:{number}: cannot read {line.strip()[:100]!r}') from None
            if not name or not cell or not all(math.isfinite(value) for value in values):
                raise ParseError(f'{path}:{number}: cannot read {line.strip()[:100]!r}')
            # The three parts must make up the total, or the table was cut or mixed.
            if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-15:
                raise ParseError(f'{path}:{number}: internal, switching and leakage do not add up to total_w')
            if name in rows:
                raise ParseError(f'{path}:{number}: {name} is listed twice')
            rows[name] = (cell, values)
    if not rows:
        raise ParseError(f'{path}: no rows')
    return rows


def read_report(path):
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise ParseError(f'{path}: {error}') from None
    figures = report.get('figures') if isinstance(report, dict) else None
    power = figures.get('power_mw') if isinstance(figures, dict) else None
    if not isinstance(power, (int, float)) or not math.isfinite(power) or power <= 0:
        raise ParseError(f'{path}: no positive figures.power_mw')
    return report.get('name', '?'), figures


# CELL KINDS
def cell_category(cell, macro):
    if macro:
        return 'macro'
    pins = cell['pins'].values()
    outputs = [pin for pin in pins if pin.get('direction') == 'output']
    if any(pin.get('gated_clock') for pin in outputs):
        return 'gate'
    if any(pin.get('clock') for pin in pins):
        return 'sequential'
    kind = buffer_count.cell_kind(cell)
    if kind in ('buffer', 'inverter'):
        return 'repeater'
    if kind == 'tie' or not outputs:
        return 'physical'
    return 'logic'


class Layout:
    def __init__(self, cells, macros, instances, design):
        self.cells = cells
        self.instances = instances
        self.design = design
        self.category = {name: cell_category(cells[master], master in macros)
                         for name, (master, _) in instances.items()}
        self.outputs = defaultdict(set)
        self.inputs = defaultdict(set)
        for name, (master, pins) in instances.items():
            for pin, bits in pins.items():
                direction = cells[master]['pins'].get(pin, {}).get('direction', 'input')
                for bit in bits:
                    if bit is None:
                        continue
                    net = design.find(bit)
                    (self.outputs if direction == 'output' else self.inputs)[name].add(net)

    def is_clock_pin(self, name, pin):
        master = self.instances[name][0]
        return bool(self.cells[master]['pins'].get(pin, {}).get('clock'))

    def sinks(self, name):
        for net in self.outputs[name]:
            yield from self.design.sinks.get(net, [])


# CLOCK NETWORK
# Each clock port is followed through buffers, inverters and clock gates to the clock pins of registers and
# macros. Every repeater on the way remembers the nearest gate above it.
def trace_clocks(layout, clock_ports):
    design = layout.design
    repeaters = {}
    gate_parent = {}
    clocked = {}
    stray = set()
    stack = []
    for port in clock_ports:
        net = design.find(port)
        if design.driver.get(net) != ('port', port):
            raise ParseError(f'no clock input port {port} in the netlist')
        stack.append((net, None))
    seen = set()
    while stack:
        net, gate = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in design.sinks.get(net, []):
            if name == 'port':
                continue
            category = layout.category[name]
            if category == 'repeater':
                repeaters[name] = gate
                stack.extend((out, gate) for out in layout.outputs[name])
            elif category == 'gate' and layout.is_clock_pin(name, pin):
                gate_parent[name] = gate
                stack.extend((out, name) for out in layout.outputs[name])
            elif category in ('sequential', 'macro') and layout.is_clock_pin(name, pin):
                clocked[name] = gate
            else:
                stray.add(name)
    return repeaters, gate_parent, clocked, stray


# UNITS
def unit_by_name(name):
    for key, pattern in UNIT_NAMES:
        if pattern.match(name):
            return key
    return None


def scope_of(name):
    return name.split('.')[0] if '.' in name else None


def majority(counter, allowed=None):
    if allowed is not None:
        counter = Counter({key: count for key, count in counter.items() if key in allowed})
    if not counter:
        return None, []
    best = max(counter.values())
    leaders = sorted(key for key, count in counter.items() if count == best)
    return (leaders[0] if len(leaders) == 1 else None), leaders


class UnitMap:
    def __init__(self, layout, clock_repeaters, gate_parent, clocked, broadcast_buffers):
        self.layout = layout
        self.unit = {}
        self.how = {}
        self.rest_part = {}

        # Named registers, gates and macros
        endpoints_below = defaultdict(list)
        for name, gate in clocked.items():
            while gate is not None:
                endpoints_below[gate].append(name)
                gate = gate_parent.get(gate)
        for name, category in layout.category.items():
            if category == 'physical':
                self.assign(name, 'rest', 'physical', 'tie and fill cells')
                continue
            key = unit_by_name(name)
            if key:
                self.assign(name, key, 'name')
            elif category in ('sequential', 'macro') or (category == 'gate' and not endpoints_below[name]):
                self.assign(name, 'rest', 'name', scope_of(name) or 'top-level registers')

        # Gates named outside a unit take the unit of most registers they clock. The logic before a gate needs
        # the gate's unit, so a tie goes to the first unit by name rather than to the drivers.
        self.gate_ties = []
        for gate in layout.category:
            if layout.category[gate] == 'gate' and gate not in self.unit:
                votes = Counter(self.unit[name] for name in endpoints_below[gate] if name in self.unit)
                key, leaders = majority(votes)
                if len(leaders) > 1:
                    self.gate_ties.append(gate)
                self.assign(gate, key or leaders[0], 'clock')

        for name, gate in clock_repeaters.items():
            self.assign(name, self.unit[gate] if gate else 'clock_tree', 'clock')
        for name in broadcast_buffers:
            if name not in self.unit:
                self.assign(name, 'broadcast', 'broadcast')

        # Generic logic and buffers by connectivity
        generic = [name for name in layout.category if name not in self.unit]
        reach = self.forward_endpoints(generic)
        pending = {}
        for name in generic:
            votes = Counter(self.unit[endpoint] for endpoint in reach[name])
            key, leaders = majority(votes)
            if key:
                self.assign(name, key, 'endpoints', self.rest_part_of(reach[name]))
            else:
                pending[name] = leaders
        while pending:
            settled = {}
            for name, leaders in pending.items():
                drivers = list(self.drivers(name))
                votes = Counter(self.unit[driver] for driver in drivers)
                key, _ = majority(votes, set(leaders) & set(votes) or None)
                if key:
                    settled[name] = (key, self.rest_part_of(drivers))
            if not settled:
                break
            for name, (key, part) in settled.items():
                self.assign(name, key, 'drivers', part)
                del pending[name]
        # A cell whose endpoints and drivers still tie goes to the first of its leading units by name, so that
        # the table stays complete and repeatable. The count is printed with the method.
        self.tied = sorted(name for name, leaders in pending.items() if leaders)
        for name in self.tied:
            self.assign(name, pending[name][0], 'tie')
        self.unresolved = sorted(name for name, leaders in pending.items() if not leaders)

    def assign(self, name, key, how, part=None):
        self.unit[name] = key
        self.how[name] = how
        if key == 'rest':
            self.rest_part[name] = part or 'logic without registers in reach'

    def drivers(self, name):
        design = self.layout.design
        for net in self.layout.inputs[name]:
            driver = design.driver.get(net)
            if driver and driver[0] != 'port' and driver[0] in self.unit:
                yield driver[0]

    def rest_part_of(self, names):
        parts = Counter(self.rest_part[name] for name in names if self.unit[name] == 'rest')
        return parts.most_common(1)[0][0] if parts else None

    # The registers, gates, macros and unit-assigned cells first reached from each generic cell
    def forward_endpoints(self, names):
        layout = self.layout
        through = set(names)
        reach = {}
        state = {}
        for start in names:
            if start in reach:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    found = set()
                    for sink, _ in layout.sinks(name):
                        if sink == 'port':
                            continue
                        if sink in through:
                            found |= reach.get(sink, set())
                        else:
                            found.add(sink)
                    reach[name] = found
                    state[name] = 2
                    continue
                if state.get(name):
                    continue
                state[name] = 1
                stack.append((name, True))
                for sink, _ in layout.sinks(name):
                    if sink != 'port' and sink in through and not state.get(sink):
                        stack.append((sink, False))
        return reach


# REGISTER GROUPS
def register_group(name):
    base = name.split('$')[0]
    parts = base.split('.')
    parts[-1] = re.sub(r'(\[\d+\])+$', '', parts[-1])
    return '.'.join([re.sub(r'\[\d+\]', '[*]', part) for part in parts[:-1]] + [parts[-1]])


# REPORT
def milliwatt(value):
    return value * 1e3


def share(value, total):
    return 100.0 * value / total if total else 0.0


def power_line(label, cells, sums, total, width=44):
    internal, switching, leakage, power = (milliwatt(value) for value in sums)
    return (f'{label:{width}s} {cells:7d} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {power:9.3f} '
            f'{share(sums[3], total):7.2f}')


def add(target, values):
    for index, value in enumerate(values):
        target[index] += value


def main():
    parser = argparse.ArgumentParser(description='Group the sign-off power table of a layout by kind and by unit.')
    parser.add_argument('--report', required=True, help='report.json of the sign-off run')
    parser.add_argument('--table', required=True, help='per-instance power table of the same run')
    parser.add_argument('--netlist', required=True, help='routed netlist of the layout judged')
    parser.add_argument('--def', dest='def_file', help='routed DEF; SOURCE TIMING marks the cells of layout')
    parser.add_argument('--liberty', nargs='+', required=True, help='standard-cell Liberty')
    parser.add_argument('--macro-liberty', nargs='+', required=True, help='Liberty of the SRAM macros')
    parser.add_argument('--top', help='top module, else the last one in the netlist')
    parser.add_argument('--clock-ports', nargs='+', default=['clk', 'ring_clk'])
    parser.add_argument('--scan-enable', default='scan_en')
    parser.add_argument('--broadcast', nargs='+',
                        default=[r'u_corr_bank\.(root|group)_[iq](\[\d+\])+\$.*',
                                 r'u_corr_bank\.root_(valid|flush)\$.*'],
                        help='registers that drive the sample broadcast, as regular expressions')
    parser.add_argument('--synthesis-names', default=r'_\d+_')
    parser.add_argument('--tolerance', type=float, default=0.1, help='largest gap to power_mw in percent')
    parser.add_argument('--register-groups', type=int, default=25)
    parser.add_argument('--out', required=True)
    parser.add_argument('--json', required=True)
    args = parser.parse_args()

    for path in (args.out, args.json):
        Path(path).unlink(missing_ok=True)
    inputs = [args.report, args.table, args.netlist, *args.liberty, *args.macro_liberty]
    if args.def_file:
        inputs.append(args.def_file)
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing:
        print(f'POWER BREAKDOWN FAIL: missing {" ".join(missing)}')
        return 1

    try:
        run_name, figures = read_report(args.report)
        table = read_table(args.table)
        cells = {}
        for path in args.liberty:
            buffer_count.read_liberty(path, cells)
        macro_cells = {}
        for path in args.macro_liberty:
            buffer_count.read_liberty(path, macro_cells)
        if not cells or not macro_cells:
            raise ParseError('no cells in the Liberty files')
        cells.update(macro_cells)
        instances, port_bits, aliases, widths = buffer_count.read_netlist(args.netlist, cells, args.top)
        if not instances:
            raise ParseError(f'{args.netlist}: no instances')
        design = buffer_count.Design(cells, instances, port_bits, aliases, widths)
        sources = buffer_count.read_def_sources(args.def_file) if args.def_file else None
        if sources is not None:
            absent = [name for name in instances if name not in sources]
            if absent:
                raise ParseError(f'{len(absent)} cells of the netlist are not in the DEF, such as {absent[0]}')
    except (OSError, ParseError) as error:
        print(f'POWER BREAKDOWN FAIL: {error}')
        return 1

    layout = Layout(cells, set(macro_cells), instances, design)
    try:
        clock_repeaters, gate_parent, clocked, stray = trace_clocks(layout, args.clock_ports)
    except ParseError as error:
        print(f'POWER BREAKDOWN FAIL: {error}')
        return 1

    # GROUPS
    classifier = buffer_count.Classifier(design, args, None, sources)
    group_of = {}
    cause_of = {}
    problems = []
    for name, category in layout.category.items():
        if category == 'repeater':
            if name in clock_repeaters:
                group_of[name] = 'clock_below' if clock_repeaters[name] else 'clock_above'
                continue
            cause = classifier.classify(name)
            if cause == 'unclassified' and ECO_NAMES.fullmatch(name):
                cause = 'eco'
            if cause in ('clock', 'unclassified'):
                problems.append(f'{name}: buffer or inverter of cause {cause} off the traced clock network')
                continue
            group_of[name] = 'data_buffers'
            cause_of[name] = cause
        else:
            group_of[name] = {'gate': 'clock_gates', 'sequential': 'flops', 'logic': 'logic',
                              'macro': 'macros', 'physical': 'physical'}[category]
    broadcast_buffers = [name for name, cause in cause_of.items() if cause == 'broadcast']
    units = UnitMap(layout, clock_repeaters, gate_parent, clocked, broadcast_buffers)
    problems.extend(f'{name}: no unit, its endpoints and drivers tie' for name in units.unresolved)

    # CHECKS
    not_in_netlist = [name for name in table if name not in instances]
    not_in_table = [name for name in instances if name not in table]
    other_cell = [name for name in table if name in instances and instances[name][0] != table[name][0]]
    unclassified = [name for name in table if name not in group_of or name not in units.unit]
    total = math.fsum(values[3] for _, values in table.values())
    target = figures['power_mw'] * 1e-3
    gap = share(total - target, target)

    # SUMS
    group_sums = defaultdict(lambda: [0.0] * 4)
    group_cells = Counter()
    cause_sums = defaultdict(lambda: [0.0] * 4)
    cause_cells = Counter()
    unit_sums = defaultdict(float)
    unit_cells = Counter()
    unit_flops = Counter()
    unit_flop_power = defaultdict(float)
    rest_sums = defaultdict(float)
    rest_cells = Counter()
    registers = defaultdict(lambda: [0, 0.0, None])
    leakage = 0.0
    for name, (_, values) in table.items():
        leakage += values[2]
        group = group_of.get(name)
        if group:
            add(group_sums[group], values)
            group_cells[group] += 1
        if name in cause_of:
            add(cause_sums[cause_of[name]], values)
            cause_cells[cause_of[name]] += 1
        unit = units.unit.get(name)
        if unit:
            unit_sums[unit] += values[3]
            unit_cells[unit] += 1
            if unit == 'rest':
                rest_sums[units.rest_part[name]] += values[3]
                rest_cells[units.rest_part[name]] += 1
        if group == 'flops':
            unit_flops[unit] += 1
            unit_flop_power[unit] += values[3]
            entry = registers[register_group(name)]
            entry[0] += 1
            entry[1] += values[3]
            entry[2] = unit
    group_total = math.fsum(sums[3] for sums in group_sums.values())
    unit_total = math.fsum(unit_sums.values())

    failures = []
    if abs(group_total - total) > 1e-9 * total or abs(unit_total - total) > 1e-9 * total:
        failures.append('the groups or units do not add up to the table total')
    if abs(gap) > args.tolerance:
        failures.append(f'table sum {milliwatt(total):.3f} mW misses power_mw {figures["power_mw"]:.3f} mW '
                        f'by {gap:+.3f}%')
    if unclassified or problems:
        example = problems[0] if problems else unclassified[0]
        failures.append(f'{len(unclassified)} instances unclassified ({example})')
    if not_in_netlist:
        failures.append(f'{len(not_in_netlist)} instances of the table not in the netlist ({not_in_netlist[0]})')
    if not_in_table:
        failures.append(f'{len(not_in_table)} cells of the netlist not in the table ({not_in_table[0]})')
    if other_cell:
        failures.append(f'{len(other_cell)} instances with another cell in the netlist ({other_cell[0]})')

    # TEXT
    how = Counter(units.how.values())
    lines = [
        f'Power breakdown of sign-off run {run_name}',
        f'power table: {args.table}',
        f'sign-off report: {args.report}',
        f'netlist: {args.netlist}' + (f', DEF {args.def_file}' if args.def_file else ''),
        'Power per instance is taken from the sign-off table (typical corner, extracted parasitics, workload',
        'activity) and only grouped here. Leakage is included in every group and unit.',
        'The clock network is every buffer and inverter reached from ' + ' and '.join(args.clock_ports) +
        ' through buffers, inverters and clock gates,',
        'above or below the first clock gate. Data-net buffers are sorted by cause as scripts/buffer_count.py does.',
        'Units follow the instance name where it holds the unit scope. Another cell takes the unit of most of the',
        'registers, clock gates and macros that its output reaches through logic and buffers, and on a tie the',
        'unit of the drivers of its inputs, and where those tie too the first of the leading units by name.',
        'Clock buffers take the unit of the nearest clock gate above them,',
        'and a clock gate outside every unit scope takes the unit of most registers it clocks. Broadcast-net',
        'buffers go to the broadcast.',
        f'units by name {how["name"]}, by endpoints {how["endpoints"]}, by input drivers {how["drivers"]}, '
        f'by name order on a tie {how["tie"]}, by clock gate {how["clock"]}, broadcast buffers {how["broadcast"]}, '
        f'fill and tie cells {how["physical"]}',
    ]
    outside = sorted(name for name, how in units.how.items()
                     if how == 'clock' and layout.category[name] == 'gate')
    if outside:
        lines.append('clock gates outside the unit scopes: ' +
                     ', '.join(f'{name} {units.unit[name]}' + (' (tie)' if name in units.gate_ties else '')
                               for name in outside))
    if stray:
        lines.append(f'clock nets also reach {len(stray)} data pins of cells (such as {sorted(stray)[0]})')
    lines.append('')

    heading = f'{"":44s} {"cells":>7s} {"internal":>9s} {"switching":>9s} {"leakage":>9s} {"total":>9s} {"share":>7s}'
    units_row = f'{"group":44s} {"":7s} {"mW":>9s} {"mW":>9s} {"mW":>9s} {"mW":>9s} {"%":>7s}'
    lines += ['BY GROUP', heading, units_row]
    for key, label in GROUPS:
        lines.append(power_line(label, group_cells[key], group_sums[key], total))
        if key == 'data_buffers':
            for cause, cause_label in CAUSES:
                lines.append(power_line('  ' + cause_label, cause_cells[cause], cause_sums[cause], total))
    sums = [math.fsum(group_sums[key][index] for key, _ in GROUPS) for index in range(4)]
    lines.append(power_line('total', sum(group_cells.values()), sums, total))
    lines.append(f'{"leakage, within the groups above":44s} {"":7s} {"":9s} {"":9s} {milliwatt(leakage):9.3f} '
                 f'{"":9s} {share(leakage, total):7.2f}')
    reference = ', '.join(f'{label} {figures[key]:.3f}' for key, label in
                          (('clock_power_mw', 'clock'), ('sequential_power_mw', 'sequential'),
                           ('combinational_power_mw', 'combinational'), ('macro_power_mw', 'macro'))
                          if isinstance(figures.get(key), (int, float)))
    lines.append(f'sign-off power_mw {figures["power_mw"]:.3f} mW' +
                 (f' (its own grouping: {reference} mW)' if reference else ''))
    lines.append('')

    width = 34
    lines += ['BY UNIT',
              f'{"unit":{width}s} {"cells":>7s} {"power":>9s} {"share":>7s} {"flops":>6s} {"flops":>9s}  scopes',
              f'{"":{width}s} {"":7s} {"mW":>9s} {"%":>7s} {"":6s} {"mW":>9s}']
    for key, label, scopes, _ in UNITS:
        lines.append(f'{label:{width}s} {unit_cells[key]:7d} {milliwatt(unit_sums[key]):9.3f} '
                     f'{share(unit_sums[key], total):7.2f} {unit_flops[key]:6d} '
                     f'{milliwatt(unit_flop_power[key]):9.3f}  {scopes}'.rstrip())
        if key == 'rest':
            for part in sorted(rest_cells, key=lambda part: (-rest_sums[part], part)):
                lines.append(f'{"  " + part:{width}s} {rest_cells[part]:7d} {milliwatt(rest_sums[part]):9.3f} '
                             f'{share(rest_sums[part], total):7.2f}')
    lines.append(f'{"total":{width}s} {sum(unit_cells.values()):7d} {milliwatt(unit_total):9.3f} '
                 f'{share(unit_total, total):7.2f} {sum(unit_flops.values()):6d} '
                 f'{milliwatt(math.fsum(unit_flop_power.values())):9.3f}')
    lines.append('')

    ranked = sorted(registers.items(), key=lambda item: -item[1][1])[:args.register_groups]
    lines += [f'TOP {len(ranked)} REGISTER GROUPS',
              f'{"register group":56s} {"unit":12s} {"flops":>6s} {"power mW":>9s} {"uW/flop":>8s}']
    for group, (count, power, unit) in ranked:
        lines.append(f'{group:56s} {unit:12s} {count:6d} {milliwatt(power):9.3f} {power * 1e6 / count:8.3f}')
    lines.append('')

    status = 'FAIL' if failures else 'PASS'
    lines.append(f'CHECK {status}: sum {milliwatt(total):.3f} mW against power_mw {figures["power_mw"]:.3f} mW '
                 f'({gap:+.4f}%, limit {args.tolerance}%), {len(table) - len(unclassified)} of {len(table)} '
                 f'instances classified, {len(table) - len(not_in_netlist)} in the netlist, '
                 f'{len(instances) - len(not_in_table)} of {len(instances)} netlist cells in the table')
    Path(args.out).write_text('\n'.join(lines) + '\n')

    record = {
        'run': run_name, 'table': args.table, 'report': args.report, 'netlist': args.netlist,
        'total_mw': milliwatt(total), 'power_mw': figures['power_mw'], 'gap_pct': gap,
        'leakage_mw': milliwatt(leakage), 'leakage_within_groups': True,
        'groups': [{'group': key, 'label': label, 'cells': group_cells[key],
                    'internal_mw': milliwatt(group_sums[key][0]), 'switching_mw': milliwatt(group_sums[key][1]),
                    'leakage_mw': milliwatt(group_sums[key][2]), 'total_mw': milliwatt(group_sums[key][3]),
                    'share_pct': share(group_sums[key][3], total)} for key, label in GROUPS],
        'data_buffer_causes': [{'cause': key, 'label': label, 'cells': cause_cells[key],
                                'total_mw': milliwatt(cause_sums[key][3])} for key, label in CAUSES],
        'units': [{'unit': key, 'label': label, 'cells': unit_cells[key], 'total_mw': milliwatt(unit_sums[key]),
                   'share_pct': share(unit_sums[key], total), 'flops': unit_flops[key],
                   'flop_mw': milliwatt(unit_flop_power[key]), 'scopes': scopes}
                  for key, label, scopes, _ in UNITS],
        'rest': [{'part': part, 'cells': rest_cells[part], 'total_mw': milliwatt(rest_sums[part])}
                 for part in sorted(rest_cells)],
        'register_groups': [{'group': group, 'unit': unit, 'flops': count, 'total_mw': milliwatt(power),
                             'uw_per_flop': power * 1e6 / count} for group, (count, power, unit) in ranked],
        'checks': {'passed': not failures, 'failures': failures,
                   'unclassified': len(unclassified), 'not_in_netlist': len(not_in_netlist),
                   'not_in_table': len(not_in_table), 'other_cell': len(other_cell)},
    }
    Path(args.json).write_text(json.dumps(record, indent=1) + '\n')

    print('\n'.join(lines))
    for problem in problems[:20]:
        print(f'unclassified: {problem}')
    if failures:
        print(f'POWER BREAKDOWN FAIL: {"; ".join(failures)}')
        return 1
    print('POWER BREAKDOWN: written')
    return 0


if __name__ == '__main__':
    sys.exit(main())
