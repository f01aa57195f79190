#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TCL = Path(__file__).resolve().parent / 'em_signal.tcl'
CORNERS = ('slow', 'typical', 'fast')
LAYOUT_TIMEOUT = 1800
NET_COLUMNS = ['net', 'type', 'routed', 'drivers', 'cells', 'activity', 'clock_rate', 'c_total_f', 'c_pin_f', 'c_wire_f', 'loads']
SHAPE_COLUMNS = ['net', 'kind', 'layer', 'size', 'via', 'count']
ANNOTATED = ('saif', 'clock', 'clock network')
SUM_TOLERANCE = 0.001
LISTED = 20

# Named registers of the correlator bank, by the driving flop's instance name in the routed netlist. A group
# number in the pattern gives one row for each group.
FAMILIES = (
    ('broadcast root', r'u_corr_bank\.root_[iq]\[\d+\]'),
    ('broadcast group', r'u_corr_bank\.group_[iq]\[(\d+)\]\[\d+\]'),
    ('reference head', r'u_corr_bank\.head_ref\[\d+\]'),
    ('reference chain', r'u_corr_bank\.g_lane\[\d+\]\.u_lane\.taps\[4\]\[\d+\]'),
)


def fail(message):
    raise SystemExit(f'EM SIGNAL FAIL: {message}')


def plain(name):
    return name.replace('\\', '')


# LIMITS
# DCCURRENTDENSITY AVERAGE of the technology LEF, in mA per um of drawn width on a routing layer and in mA per cut
# on a cut layer. The kit states its cut figures per cut, as its process specification does, and not per um2.

def read_densities(path):
    densities = {}
    order = []
    layer = kind = None
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f'cannot read the technology LEF {path}: {error}')
    for line in text.splitlines():
        words = line.split('#', 1)[0].split()
        if len(words) >= 2 and words[0] == 'LAYER':
            layer, kind = words[1], None
            order.append(layer)
        elif len(words) >= 2 and words[0] == 'TYPE' and layer:
            kind = words[1].rstrip(';')
        elif len(words) >= 2 and words[0] == 'END' and words[1] == layer:
            layer = None
        elif layer and words[:1] == ['DCCURRENTDENSITY']:
            if words[1:2] != ['AVERAGE'] or len(words) < 3:
                fail(f'cannot read "{line.strip()}" of layer {layer} in {path}')
            try:
                densities[layer] = (kind, float(words[2].rstrip(';')))
            except ValueError:
                fail(f'cannot read "{line.strip()}" of layer {layer} in {path}')
    if not densities:
        fail(f'no DCCURRENTDENSITY in {path}')
    return densities, {name: index for index, name in enumerate(order)}


def nominal_voltage(paths):
    voltages = set()
    for path in paths:
        match = re.search(r'^\s*nom_voltage\s*:\s*([0-9.]+)\s*;', Path(path).read_text(), re.M)
        if not match:
            fail(f'no nom_voltage in {path}')
        voltages.add(float(match.group(1)))
    if len(voltages) != 1:
        fail(f'the Liberty files {" ".join(map(str, paths))} disagree on nom_voltage ({sorted(voltages)})')
    return voltages.pop()


# SESSIONS
# One layout session for each corner, because a session with several corners loaded mixes their parasitics.
# Only the first corner's session also walks the wires, which are the same at every corner.

def run_session(args, corner, tables):
    log = tables / f'{corner}.log'
    nets = tables / f'nets_{corner}.tsv'
    shapes = tables / 'shapes.tsv' if corner == CORNERS[0] else None
    for path in (nets, shapes):
        if path and path.exists():
            path.unlink()
    environment = dict(os.environ, EM_LIBS=' '.join(map(str, args.libs[corner])), EM_DATABASE=str(args.database),
                       EM_SDC=str(args.sdc), EM_SPEF=str(args.spef[corner]), EM_SAIF=str(args.saif),
                       EM_SCOPE=args.scope, EM_NETS=str(nets), EM_SHAPES=str(shapes or ''))
    try:
        result = subprocess.run([*shlex.split(args.layout_tool), str(TCL)], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, cwd=ROOT, env=environment,
                                timeout=LAYOUT_TIMEOUT)
    except subprocess.TimeoutExpired:
        return corner, f'the {corner} session took over {LAYOUT_TIMEOUT} s', None
    except OSError as error:
        return corner, f'cannot start the {corner} session: {error}', None
    log.write_text(result.stdout)
    text = result.stdout
    errors = [line for line in text.splitlines() if line.startswith('[ERROR') or line.startswith('Error')]
    if result.returncode != 0 or errors:
        tail = '\n'.join(text.splitlines()[-15:])
        return corner, f'the {corner} session ended with {result.returncode} ({log})\n{tail}', None
    rows = re.findall(r'^EM NETS (\d+)$', text, re.M)
    shape_rows = re.findall(r'^EM SHAPES (\d+)$', text, re.M)
    if len(rows) != 1 or (shapes and len(shape_rows) != 1):
        return corner, f'the {corner} session did not finish its tables ({log})', None
    unannotated = re.findall(r'^unannotated\s+(\d+)$', text, re.M)
    record = {'log': str(log), 'nets': int(rows[0]), 'spef': str(args.spef[corner]),
              'libs': [str(path) for path in args.libs[corner]],
              'unannotated_pins': int(unannotated[0]) if len(unannotated) == 1 else None}
    if shapes:
        record['shapes'] = int(shape_rows[0])
    return corner, None, record


def run_sessions(args, tables):
    tables.mkdir(parents=True, exist_ok=True)
    manifest_path = tables / 'tables.json'
    if manifest_path.exists():
        manifest_path.unlink()
    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, len(CORNERS)))) as pool:
        results = list(pool.map(lambda corner: run_session(args, corner, tables), CORNERS))
    faults = [error for _, error, _ in results if error]
    for error in faults[1:]:
        print(f'EM SIGNAL FAIL: {error}')
    if faults:
        fail(faults[0])
    manifest = {'database': str(args.database), 'sdc': str(args.sdc), 'saif': str(args.saif), 'scope': args.scope,
                'corners': {corner: record for corner, _, record in results}}
    manifest_path.write_text(json.dumps(manifest, indent=1) + '\n')


# TABLES

def read_table(path, columns, rows):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f'missing or empty table {path}')
    lines = path.read_text().splitlines()
    if not lines or lines[0].split('\t') != columns:
        fail(f'unexpected header in {path}')
    table = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != len(columns):
            fail(f'cannot read line {number} of {path}')
        table.append(dict(zip(columns, fields)))
    if len(table) != rows:
        fail(f'{path} holds {len(table)} rows, its session wrote {rows}')
    return table


def read_nets(path, rows):
    nets = {}
    for row in read_table(path, NET_COLUMNS, rows):
        name = row['net']
        if name in nets:
            fail(f'net {plain(name)} twice in {path}')
        try:
            capacitance = [float(row[key]) for key in ('c_total_f', 'c_pin_f', 'c_wire_f')]
            clock_rate = None if row['clock_rate'] == '-' else float(row['clock_rate'])
            activity = []
            for entry in row['activity'].split():
                density, duty, origin = entry.split(',')
                activity.append((float(density), float(duty), origin))
        except ValueError:
            fail(f'cannot read the row of net {plain(name)} in {path}')
        drivers = row['drivers'].split()
        if len(activity) != len(drivers) or len(row['cells'].split()) != len(drivers):
            fail(f'the drivers, cells and activities of net {plain(name)} do not match in {path}')
        nets[name] = {'type': row['type'], 'routed': row['routed'] == '1', 'drivers': drivers,
                      'cells': row['cells'].split(), 'activity': activity, 'clock_rate': clock_rate,
                      'c_total': capacitance[0],
                      'c_pin': capacitance[1], 'c_wire': capacitance[2], 'loads': row['loads'].split()}
    return nets


def read_shapes(path, rows, densities):
    shapes = defaultdict(list)
    faults = []
    patches = Counter()
    smallest_patch = None
    unjudged = defaultdict(set)
    for row in read_table(path, SHAPE_COLUMNS, rows):
        name, kind, layer = row['net'], row['kind'], row['layer']
        try:
            size, count = float(row['size']), int(row['count'])
        except ValueError:
            fail(f'cannot read the {kind} row of net {plain(name)} in {path}')
        if kind == 'fault':
            faults.append(f'a shape of {plain(name)} cannot be read: {row["via"]}')
            continue
        if kind not in ('wire', 'via', 'patch') or size <= 0 or count <= 0:
            fail(f'cannot read the {kind} row of net {plain(name)} in {path}')
        if kind == 'patch':
            patches[layer] += count
            if smallest_patch is None or size < smallest_patch[0]:
                smallest_patch = (size, layer, plain(name))
            continue
        wanted = 'ROUTING' if kind == 'wire' else 'CUT'
        if layer not in densities or densities[layer][0] != wanted:
            unjudged[(kind, layer)].add(name)
            continue
        shapes[name].append({'kind': kind, 'layer': layer, 'size': size, 'via': row['via'], 'count': count})
    for (kind, layer), names in sorted(unjudged.items()):
        if layer in densities:
            faults.append(f'{kind}s of {len(names)} nets on layer {layer} of type {densities[layer][0]}')
        else:
            faults.append(f'{kind}s of {len(names)} nets on layer {layer}, which has no DCCURRENTDENSITY')
    return shapes, faults, patches, smallest_patch


def shape_limit(shape, densities):
    # A wire carries density x width, a via density x cuts; both in mA, returned in uA.
    return densities[shape['layer']][1] * shape['size'] * 1e3


def describe(shape):
    if shape['kind'] == 'wire':
        return f'{shape["layer"]} {shape["size"]:.3f} um'
    cuts = int(shape['size'])
    return f'{shape["layer"]} {cuts} cut{"s" if cuts > 1 else ""} ({shape["via"]})'


# JUDGING
# I = C V density / 2 at each corner. Every rising transition draws C V from the supply through the driver's
# first wire and via and every falling one returns it, so each direction carries half the transitions and its
# average current is held to the DC limit.

def judge_nets(tables, densities, order, voltages):
    nets = tables['nets']
    first = nets[CORNERS[0]]
    for corner in CORNERS[1:]:
        if set(nets[corner]) != set(first):
            fail(f'the {corner} table lists other nets than the {CORNERS[0]} table')
        for name, net in nets[corner].items():
            if (net['drivers'] != first[name]['drivers']
                    or [entry[2] for entry in net['activity']] != [entry[2] for entry in first[name]['activity']]):
                fail(f'the drivers or activity of net {plain(name)} differ between corners')

    problems = defaultdict(list)
    results = {}
    counts = {'types': Counter(), 'origins': Counter(), 'layers': Counter(), 'unrouted': 0}
    for name, net in first.items():
        # A net without a wire carries no current. One that has a driver and loads all the same is an open.
        if not net['routed']:
            counts['unrouted'] += 1
            if net['drivers'] and net['loads']:
                problems['unrouted'].append(plain(name))
            continue
        counts['types'][net['type']] += 1
        if len(net['drivers']) != 1:
            problems['drivers'].append(f'{plain(name)} ({len(net["drivers"])} drivers: '
                                       f'{" ".join(plain(driver) for driver in net["drivers"]) or "none"})')
            continue
        density, duty, origin = net['activity'][0]
        if net['clock_rate'] is not None:
            if net['clock_rate'] <= 0:
                problems['activity'].append(f'{plain(name)} (clock network without a clock)')
                continue
            if net['clock_rate'] > density:
                density, origin = net['clock_rate'], 'clock network'
        if origin == 'constant':
            if density != 0:
                problems['activity'].append(f'{plain(name)} (constant at {density:g} transitions/s)')
                continue
        elif origin not in ANNOTATED:
            problems['activity'].append(f'{plain(name)} (origin {origin}, driver {plain(net["drivers"][0])})')
            continue
        counts['origins'][origin] += 1

        shapes = tables['shapes'].get(name)
        if not shapes:
            problems['shapes'].append(plain(name))
            continue
        # On a tie the lowest layer is named, because the current leaves the driver's pin through it.
        limit, shape = min(((shape_limit(shape, densities), shape) for shape in shapes),
                           key=lambda item: (item[0], order[item[1]['layer']]))
        counts['layers'][shape['layer']] += 1

        currents = {}
        for corner in CORNERS:
            row = nets[corner][name]
            if row['c_wire'] <= 0:
                problems['parasitics'].append(f'{plain(name)} at {corner}')
                break
            if abs(row['c_pin'] + row['c_wire'] - row['c_total']) > SUM_TOLERANCE * row['c_total']:
                problems['capacitance'].append(f'{plain(name)} at {corner}')
                break
            currents[corner] = row['c_total'] * voltages[corner] * density / 2 * 1e6
        else:
            corner = max(CORNERS, key=lambda key: currents[key])
            results[name] = {'current': currents[corner], 'corner': corner, 'limit': limit, 'shape': shape,
                             'ratio': currents[corner] / limit, 'density': density, 'origin': origin,
                             'capacitance': nets[corner][name]['c_total'], 'driver': net['drivers'][0],
                             'cell': net['cells'][0], 'currents': currents}
    return results, problems, counts


# NAMED NETS
# The clock roots, every net from the clk port to each macro clock pin, and the correlator broadcast and reference
# chain, each register with the buffers that repair put below it.

def driver_origin(net):
    return net['activity'][0][2] if len(net['activity']) == 1 else None


def connectivity(nets):
    pin_net = {}
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    cells = {}
    for name, net in nets.items():
        for driver, cell in zip(net['drivers'], net['cells']):
            pin_net[driver] = name
            if not driver.startswith('port:'):
                instance = driver.rsplit('/', 1)[0]
                cells[instance] = cell
                outputs[instance].append(name)
        for load in net['loads']:
            pin_net[load] = name
            if not load.startswith('port:'):
                instance, pin = load.rsplit('/', 1)
                inputs[instance].append((pin, name))
    return pin_net, inputs, outputs, cells


def trace_to_port(start, nets, inputs, port):
    path = [start]
    for _ in range(64):
        net = nets[path[-1]]
        if len(net['drivers']) != 1:
            fail(f'cannot trace the clock of net {plain(path[-1])}: {len(net["drivers"])} drivers')
        driver = net['drivers'][0]
        if driver.startswith('port:'):
            if driver != f'port:{port}':
                fail(f'the clock of net {plain(start)} comes from port {driver[5:]}, not {port}')
            return path
        instance = driver.rsplit('/', 1)[0]
        pins = inputs.get(instance, [])
        # A buffer has one input. A clock gate passes the input that is on a clock net.
        if len(pins) != 1:
            pins = [(pin, name) for pin, name in pins if nets[name]['type'] == 'CLOCK' or driver_origin(nets[name]) == 'clock']
        if len(pins) != 1:
            fail(f'cannot trace the clock through {plain(instance)} ({len(pins)} clock inputs)')
        path.append(pins[0][1])
    fail(f'the clock of net {plain(start)} does not reach port {port} in 64 stages')


def named_nets(nets, results, args):
    pin_net, inputs, outputs, cells = connectivity(nets)

    def with_buffers(name):
        found = [name]
        for current in found:
            for load in nets[current]['loads']:
                instance = load.rsplit('/', 1)[0]
                if (not load.startswith('port:') and len(inputs[instance]) == 1
                        and re.fullmatch(args.buffer_pattern, cells.get(instance, ''))):
                    found.extend(output for output in outputs[instance] if output not in found)
        return found

    # CLOCK ROOTS
    rows = []
    for port in args.clock_ports:
        roots = [name for name, net in nets.items() if net['drivers'] == [f'port:{port}']]
        if len(roots) != 1:
            fail(f'{len(roots)} nets driven by the clock port {port}')
        rows.append((f'{port} port', roots[0]))
        for load in nets[roots[0]]['loads']:
            if not load.startswith('port:'):
                rows.extend((f'{port} first buffer', name) for name in outputs[load.rsplit('/', 1)[0]])

    # SRAM BRANCHES
    instances = sorted(instance for instance, cell in cells.items() if cell in args.macros)
    if len(instances) != args.macro_count:
        fail(f'{len(instances)} macros of {" ".join(args.macros)} in the tables, not {args.macro_count}')
    served = defaultdict(list)
    for instance in instances:
        clock_pins = sorted(pin for pin, _ in inputs[instance] if pin.endswith('CLK'))
        if not clock_pins:
            fail(f'no clock pin on macro {plain(instance)}')
        for pin in clock_pins:
            for name in reversed(trace_to_port(pin_net[f'{instance}/{pin}'], nets, inputs, args.clock_ports[0])):
                if plain(instance) not in served[name]:
                    served[name].append(plain(instance))
    listed = {name for _, name in rows}
    for name, macros in served.items():
        if name not in listed:
            rows.append((f'clk to {len(macros)} macros' if len(macros) > 1 else f'clk to {macros[0]}', name))

    # BROADCAST AND REFERENCE CHAIN
    families = []
    for family, pattern in FAMILIES:
        groups = defaultdict(list)
        for name, net in nets.items():
            for driver in net['drivers']:
                match = re.fullmatch(rf'{pattern}(\$\S*)?/Q', plain(driver))
                if match:
                    key = match.group(1) if re.compile(pattern).groups else ''
                    groups[key].extend(with_buffers(name))
        if not groups:
            fail(f'no net of the {family} registers in the tables')
        for key in sorted(groups, key=lambda text: int(text) if text else -1):
            members = list(dict.fromkeys(groups[key]))
            missing = [name for name in members if name not in results]
            if missing:
                fail(f'net {plain(missing[0])} of the {family} registers was not judged')
            worst = max(members, key=lambda name: results[name]['ratio'])
            least = min(results[name]['ratio'] for name in members)
            families.append((f'{family} {key}'.strip(), worst, len(members), least))
    return rows, families, len(served)


# MAIN

def row_text(name, result):
    return (f'{plain(name):<44} {plain(result["driver"]) + " " + result["cell"]:<58} {result["corner"]:<7} '
            f'{result["capacitance"] * 1e15:8.2f} {result["density"]:10.3e} {result["current"]:9.3f} '
            f'{result["limit"]:8.1f} {describe(result["shape"]):<22} {result["ratio"]:8.5f}')


def main():
    parser = argparse.ArgumentParser(description='Average current of every routed signal net of a layout against '
                                     'the DC current density limits of the technology LEF.')
    parser.add_argument('--database', required=True, type=Path, help='routed database')
    parser.add_argument('--sdc', required=True, type=Path)
    parser.add_argument('--saif', required=True, type=Path, help='activity of the workload run')
    parser.add_argument('--scope', default='power_replay/dut')
    parser.add_argument('--tech-lef', required=True, type=Path)
    for corner in CORNERS:
        parser.add_argument(f'--libs-{corner}', nargs='+', required=True, type=Path,
                            help=f'cell and macro Liberty of the {corner} corner; they give its supply')
        parser.add_argument(f'--spef-{corner}', required=True, type=Path)
    parser.add_argument('--macros', nargs='+', required=True, help='cell names of the SRAM macros')
    parser.add_argument('--macro-count', type=int, required=True)
    parser.add_argument('--buffer-pattern', default=r'sg13g2_(buf|inv)_\d+',
                        help='cells that repair puts into a net, followed below the named registers')
    parser.add_argument('--clock-ports', nargs='+', default=['clk', 'ring_clk'],
                        help='clock ports; the macros must be clocked from the first')
    parser.add_argument('--layout-tool', help='command that runs a script on the routed database')
    parser.add_argument('--jobs', type=int, default=1, help='corner sessions side by side')
    parser.add_argument('--work', type=Path, help='folder for the sessions\' tables and logs')
    parser.add_argument('--tables', type=Path, help='judge the saved tables of this folder, with no session')
    parser.add_argument('--out', required=True, type=Path)
    args = parser.parse_args()
    args.libs = {corner: getattr(args, f'libs_{corner}') for corner in CORNERS}
    args.spef = {corner: getattr(args, f'spef_{corner}') for corner in CORNERS}

    if args.out.exists():
        args.out.unlink()
    if bool(args.tables) == bool(args.work):
        fail('give either --work, to run the sessions, or --tables')
    needed = [args.tech_lef, *(path for corner in CORNERS for path in args.libs[corner])]
    if not args.tables:
        if not args.layout_tool:
            fail('--work needs --layout-tool')
        needed += [args.database, args.sdc, args.saif, TCL, *args.spef.values()]
    for path in needed:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            fail(f'missing or empty {path}')

    densities, order = read_densities(args.tech_lef)
    voltages = {corner: nominal_voltage(args.libs[corner]) for corner in CORNERS}
    if args.tables:
        tables_dir = args.tables.resolve()
    else:
        tables_dir = args.work.resolve()
        args.database, args.sdc, args.saif = args.database.resolve(), args.sdc.resolve(), args.saif.resolve()
        args.spef = {corner: path.resolve() for corner, path in args.spef.items()}
        args.libs = {corner: [path.resolve() for path in paths] for corner, paths in args.libs.items()}
        run_sessions(args, tables_dir)

    manifest_path = tables_dir / 'tables.json'
    try:
        manifest = json.loads(manifest_path.read_text())
        records = manifest['corners']
        if sorted(records) != sorted(CORNERS):
            raise KeyError('corners')
    except (OSError, ValueError, KeyError) as error:
        fail(f'cannot read the table record {manifest_path}: {error}')
    for corner in CORNERS:
        if records[corner]['libs'] != [str(Path(path).resolve()) for path in args.libs[corner]]:
            fail(f'the {corner} tables in {tables_dir} were made with other Liberty files')
    tables = {'nets': {corner: read_nets(tables_dir / f'nets_{corner}.tsv', records[corner]['nets'])
                       for corner in CORNERS}}
    tables['shapes'], shape_faults, patches, smallest_patch = read_shapes(
        tables_dir / 'shapes.tsv', records[CORNERS[0]]['shapes'], densities)
    for line in shape_faults[:LISTED]:
        print(f'EM SIGNAL FAIL: {line}')
    if shape_faults:
        fail(f'{len(shape_faults)} faults in the shape table ({tables_dir / "shapes.tsv"})')

    results, problems, counts = judge_nets(tables, densities, order, voltages)
    messages = {'unrouted': 'nets with a driver and loads but no wire', 'drivers': 'nets without exactly one driver',
                'activity': 'nets whose driver has no annotated activity',
                'shapes': 'routed nets with no wire or via in the shape table',
                'parasitics': 'routed nets without wire capacitance',
                'capacitance': 'nets whose pin and wire capacitance do not add up to the total'}
    for key, message in messages.items():
        for item in problems[key][:LISTED]:
            print(f'EM SIGNAL FAIL: {item}')
        if problems[key]:
            print(f'EM SIGNAL FAIL: {len(problems[key])} {message}')
    if any(problems.values()):
        return 1
    if not results:
        fail('no net judged')
    nets = tables['nets'][CORNERS[0]]
    named, families, branch_count = named_nets(nets, results, args)
    for role, name in named:
        if name not in results:
            fail(f'the {role} net {plain(name)} was not judged')

    ranked = sorted(results, key=lambda name: results[name]['ratio'], reverse=True)
    worst = results[ranked[0]]
    over = [name for name in ranked if results[name]['ratio'] > 1.0]
    header = (f'# {"net":<42} {"driver":<58} {"corner":<7} {"C (fF)":>8} {"density":>10} {"I (uA)":>9} '
              f'{"limit":>8} {"limiting shape":<22} {"ratio":>8}')
    lines = [f'# average current of the routed signal nets of {manifest["database"]}',
             f'# activity {manifest["saif"]} (scope {manifest["scope"]}), constraints {manifest["sdc"]}',
             f'# limits DCCURRENTDENSITY AVERAGE of {args.tech_lef}: '
             + ', '.join(f'{layer} {value:g}' for layer, (_, value) in densities.items()),
             '# I = C V density / 2, the largest of the corners; limit = the smallest of the net\'s wires and vias']
    for corner in CORNERS:
        record = records[corner]
        lines.append(f'# {corner}: {voltages[corner]:g} V, parasitics {record["spef"]}, '
                     f'unannotated pins {record["unannotated_pins"]}, log {record["log"]}')
    lines += ['', '# TEN WORST NETS', header]
    lines += [row_text(name, results[name]) for name in ranked[:10]]
    lines += ['', f'# CLOCK TREE (roots, then the {branch_count} nets from {args.clock_ports[0]} to the clock pins of '
              f'the {args.macro_count} macros)', f'# {"role":<26}' + header[1:]]
    lines += [f'{role:<28}{row_text(name, results[name])}' for role, name in named]
    lines += ['', '# BROADCAST AND REFERENCE CHAIN (worst net of each register group with its buffers)',
              f'# {"group":<20} {"nets":>5} {"least":>8} ' + header[2:]]
    lines += [f'{label:<22} {count:>5} {least:8.5f} {row_text(name, results[name])}'
              for label, name, count, least in families]
    lines += ['', '# COUNTS',
              f'# judged nets {len(results)} (' + ', '.join(f'{key} {value}' for key, value in
                                                       sorted(counts['types'].items())) + ')',
              '# driver activity origin: ' + ', '.join(f'{key} {value}' for key, value in
                                                      sorted(counts['origins'].items())),
              '# limiting layer: ' + ', '.join(f'{key} {value}' for key, value in
                                              sorted(counts['layers'].items(), key=lambda item: order[item[0]])),
              '# limiting corner: ' + ', '.join(f'{corner} {sum(1 for result in results.values() if result["corner"] == corner)}'
                                               for corner in CORNERS),
              f'# nets without a wire {counts["unrouted"]}',
              '# patches beside the current path, not judged: ' + (', '.join(
                  f'{layer} {value}' for layer, value in sorted(patches.items(), key=lambda item: order[item[0]]))
                  or 'none') + (f', the smallest {smallest_patch[0]:.3f} um on {smallest_patch[1]}'
                                if smallest_patch else '')]
    lines += ['', f'FIGURE em_signal_nets {len(results)}',
              f'FIGURE em_signal_nets_over {len(over)}',
              f'FIGURE em_signal_worst_ratio {worst["ratio"]:.5f}',
              f'FIGURE em_signal_worst_current_ua {worst["current"]:.3f}',
              f'FIGURE em_signal_worst_limit_ua {worst["limit"]:.1f}']
    for corner in CORNERS:
        value = max(result['currents'][corner] / result['limit'] for result in results.values())
        lines.append(f'FIGURE em_signal_worst_ratio_{corner} {value:.5f}')
    roots = {}
    for role, name in named:
        if role.endswith(('port', 'first buffer')):
            roots[role] = max(roots.get(role, 0.0), results[name]['ratio'])
    for role, ratio in roots.items():
        lines.append(f'FIGURE em_signal_{role.replace(" ", "_")}_ratio {ratio:.5f}')
    sram = [results[name]['ratio'] for role, name in named if role.startswith('clk to')]
    lines.append(f'FIGURE em_signal_sram_clock_worst_ratio {max(sram):.5f}')
    for label, name, _, _ in families:
        lines.append(f'FIGURE em_signal_{label.replace(" ", "_")}_worst_ratio {results[name]["ratio"]:.5f}')
    lines.append(f'# worst net {plain(ranked[0])} at the {worst["corner"]} corner')
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))

    for name in over[:LISTED]:
        result = results[name]
        print(f'EM SIGNAL FAIL: {plain(name)} over its limit: {result["current"]:.3f} uA at the {result["corner"]} '
              f'corner against {result["limit"]:.1f} uA of {describe(result["shape"])} (ratio {result["ratio"]:.3f})')
    if over:
        print(f'EM SIGNAL FAIL: {len(over)} nets over their limit')
        return 1
    print(f'EM SIGNAL PASS: {len(results)} nets, worst {plain(ranked[0])} at {worst["ratio"]:.4f} of its limit '
          f'({worst["current"]:.3f} of {worst["limit"]:.1f} uA, {worst["corner"]} corner) ({args.out})')
    return 0


if __name__ == '__main__':
    sys.exit(main())
