#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TCL = Path(__file__).resolve().parent / 'si_causes.tcl'
CORNERS = ('slow', 'typical', 'fast')
CHECK = 'SI CAUSES'
SESSION_TIMEOUT = 1800
NAMED = 3            # nets named for each endpoint
AGGRESSORS = 3       # aggressors named for each net
SMALL_DRIVE = 2      # drive strengths up to this count as small
LONG_NET_UM = 150.0  # routed length from which a net with a small driver counts as long
LISTED_NETS = 40


def fail(message):
    raise SystemExit(f'{CHECK} FAIL: {message}')


def plain(name):
    return name.replace('\\', '')


# TIMER SESSIONS

def run_session(args, mode, role, task, out, extra):
    environment = dict(os.environ)
    environment.update(SI_LIBS=' '.join(str(path) for path in args.libs[role]), SI_DATABASE=str(args.database),
                       SI_SPEF=str(args.spef[role]), SI_HELPER=str(args.helper), SI_MODE=mode,
                       SI_CORNER=args.spef[role].stem, SI_ROLE=role, SI_ROOT=str(ROOT),
                       SI_SDC=' '.join(str(path) for path in args.modes[mode]), SI_TASK=task, SI_OUT=str(out),
                       SI_LATE_FACTOR=f'{args.late_factor:g}', SI_EARLY_FACTOR=f'{args.early_factor:g}', **extra)
    log = out.with_suffix('.log')
    try:
        with open(log, 'w') as handle:
            status = subprocess.run([*shlex.split(args.layout_tool), str(TCL)], env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        return f'timed out after {SESSION_TIMEOUT} s ({log})'
    text = log.read_text(errors='replace')
    if status != 0 or 'SI CAUSES DONE' not in text or re.search(r'^\[ERROR', text, re.M):
        return f'ended with {status} ({log})'
    return None


# PATH REPORTS
# A stage line holds the numbers of the fields, an edge and a pin with its cell, and the net follows on a line of
# its own. The launch clock and data run to the data arrival time, the capture clock to the library check.

STAGE = re.compile(r'^\s*((?:-?[0-9.]+\s+)+)([v^])\s+(\S+)\s+\((\S+)\)\s*$')
NET = re.compile(r'^\s+(\S+) \(net\)\s*$')


def read_paths(path):
    paths = []
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith('WORST\t'):
            continue
        if line.startswith('PATH\t'):
            words = line.split('\t')
            current = {'side': words[1], 'end': words[2], 'slack': float(words[3]) if len(words) > 3 else None,
                       'lines': []}
        elif line == 'END PATH':
            paths.append(parse_path(current, path, number))
            current = None
        elif current is not None:
            current['lines'].append(line)
    if current is not None:
        fail(f'{path} ends inside a path')
    return paths


def parse_path(raw, path, number):
    start = None
    part = 'launch'
    stages = []
    figures = {}
    for index, line in enumerate(raw['lines']):
        found = re.match(r'^Startpoint: (\S+)(.*)$', line)
        if found:
            described = found.group(2) + ' ' + (raw['lines'][index + 1] if index + 1 < len(raw['lines']) else '')
            start = (found.group(1), 'input port' in described)
            continue
        if 'data arrival time' in line and part != 'required':
            part = 'capture'
            continue
        match = STAGE.match(line)
        if match:
            numbers = [float(value) for value in match.group(1).split()]
            stages.append({'part': part, 'edge': match.group(2), 'pin': match.group(3), 'cell': match.group(4),
                           'delay': numbers[-2], 'time': numbers[-1], 'net': None})
            continue
        match = NET.match(line)
        if match and stages:
            stages[-1]['net'] = plain(match.group(1))
            stages[-1]['driver'] = True
            continue
        for label, key in (('clock reconvergence pessimism', 'crpr'), ('library setup time', 'check'),
                           ('library hold time', 'check'), ('clock uncertainty', 'uncertainty'),
                           ('clock gating setup time', 'check'), ('clock gating hold time', 'check'),
                           ('output external delay', 'check')):
            if label in line:
                figures[key] = float(line.split()[0])
        found = re.match(r'^\s*(-?[0-9.]+)\s+slack', line)
        if found:
            figures['slack'] = float(found.group(1))
    if start is None or 'slack' not in figures or not stages:
        fail(f'cannot read the path to {raw["end"]} before line {number} of {path}')

    # The data part begins behind the startpoint's clock pin, or behind the input port.
    name, port = start
    first = None
    for index, stage in enumerate(stages):
        if stage['part'] != 'launch':
            break
        if port and plain(stage['pin']) == plain(name):
            first = index + 1
            break
        if not port and plain(stage['pin']).startswith(plain(name) + '/'):
            first = index + 1
            break
    if first is None:
        fail(f'no startpoint {name} on the path to {raw["end"]} in {path}')
    for stage in stages[first:]:
        if stage['part'] == 'launch':
            stage['part'] = 'data'
    # An input pin's delay is the wire of the net that the stage before drives.
    current = None
    for stage in stages:
        if stage.get('driver'):
            current = stage['net']
        else:
            stage['net'] = current
    raw.update(start=name, stages=stages, figures=figures)
    return raw


def through(path):
    pins = [(stage['edge'], stage['pin']) for stage in path['stages'] if stage['part'] == 'data']
    if pins and plain(pins[-1][1]) == plain(path['end']):
        pins = pins[:-1]
    return [path['side'], path['end']] + [item for pair in pins for item in pair]


# NET LOSS
# A net's loss is the change of its driver's output delay and of its wire delay to the next pin of the path, signed
# by what the change does to the slack. The common clock path is credited back by reconvergence pessimism, which is
# listed on its own.

def losses(factored, unit):
    if [(s['part'], s['pin'], s['edge']) for s in factored['stages']] != \
            [(s['part'], s['pin'], s['edge']) for s in unit['stages']]:
        return None
    setup = factored['side'] == 'max'
    by_net = defaultdict(float)
    parts = {}
    for before, after in zip(unit['stages'], factored['stages']):
        change = after['delay'] - before['delay']
        # An output pin's delay belongs to the net that it drives, an input pin's to the net it ends
        net = after['net']
        if net is None:
            continue
        sign = 1.0 if (after['part'] in ('launch', 'data')) == setup else -1.0
        by_net[net] += sign * change
        parts.setdefault(net, after['part'])
    extra = {}
    for key in ('crpr', 'check', 'uncertainty'):
        change = factored['figures'].get(key, 0.0) - unit['figures'].get(key, 0.0)
        extra[key] = change if setup else -change
    return by_net, parts, extra


# WIRES
# Routed length of each net by layer, from the DEF's regular wiring.

def wire_lengths(def_path, wanted):
    lengths = {}
    section = False
    name = None
    layer = None
    last = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith('NETS '):
                section = True
                continue
            if not section:
                continue
            if line.startswith('END NETS'):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == '-':
                name = plain(words[1])
                layer = None
                last = None
                continue
            if name not in wanted:
                continue
            tokens = line.replace('(', ' ( ').replace(')', ' ) ').split()
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token in ('ROUTED', 'NEW', '+ROUTED') and index + 1 < len(tokens):
                    layer = tokens[index + 1]
                    last = None
                    index += 2
                    continue
                if token == 'RECT' and index + 1 < len(tokens) and tokens[index + 1] == '(':
                    index = tokens.index(')', index + 1) + 1
                    continue
                if token == '(':
                    closing = tokens.index(')', index)
                    values = tokens[index + 1:closing]
                    if layer is not None and len(values) >= 2 and all(re.fullmatch(r'-?\d+|\*', value)
                                                                     for value in values[:2]):
                        x = last[0] if values[0] == '*' else float(values[0])
                        y = last[1] if values[1] == '*' else float(values[1])
                        if last is not None:
                            lengths.setdefault(name, defaultdict(float))[layer] += abs(x - last[0]) + abs(y - last[1])
                        last = (x, y)
                    index = closing + 1
                    continue
                if token == ';':
                    layer = None
                    last = None
                index += 1
    return lengths


def def_units(def_path):
    with open(def_path) as handle:
        for line in handle:
            found = re.match(r'^UNITS DISTANCE MICRONS (\d+)', line)
            if found:
                return int(found.group(1))
    fail(f'no UNITS in {def_path}')


# COUPLINGS
# Ground and coupling capacitance of the wanted nets, and their partners, from one corner's parasitics.

def couplings(spef_path, wanted):
    names = {}
    unit = None
    ground = defaultdict(float)
    partners = defaultdict(lambda: defaultdict(float))
    net = None
    capacitances = False
    with open(spef_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == '*C_UNIT':
                unit = float(words[1]) * {'FF': 1.0, 'PF': 1e3}[words[2].upper()]
            elif key.startswith('*') and key[1:].isdigit() and len(words) == 2 and net is None:
                names[key] = plain(words[1])
            elif key == '*D_NET':
                net = names.get(words[1], plain(words[1]))
                capacitances = False
            elif key == '*CAP':
                capacitances = True
            elif key in ('*RES', '*CONN', '*END', '*INDUC'):
                capacitances = False
                if key == '*END':
                    net = None
            elif capacitances and net in wanted:
                if len(words) == 3:
                    ground[net] += float(words[2])
                elif len(words) == 4:
                    other = words[2] if words[1].split(':')[0] == '*' + net or names.get(words[1].split(':')[0]) == net \
                        else words[1]
                    other = other.split(':')[0]
                    partners[net][names.get(other, plain(other))] += float(words[3])
    if unit is None:
        fail(f'no C_UNIT in {spef_path}')
    return ({name: value * unit for name, value in ground.items()},
            {name: {other: value * unit for other, value in found.items()} for name, found in partners.items()})


# CLASSES

def drive(cell):
    found = re.search(r'_(\d+)$', cell or '')
    return int(found.group(1)) if found else 99


def classify(net, info, clock_nets, macro_clock_nets, broadcast):
    if net in clock_nets:
        return 'clock branch to the macros' if net in macro_clock_nets else 'clock tree to registers'
    if net in broadcast:
        return 'broadcast to the lanes'
    length = sum(info.get('lengths', {}).values())
    if drive(info.get('cell')) <= SMALL_DRIVE and length >= LONG_NET_UM:
        return 'small driver on a long net'
    return 'other'


def main():
    parser = argparse.ArgumentParser(description='Causes of the crosstalk delay misses: the nets that take the '
                                     'loss on every failing endpoint, with their drivers, wires and aggressors.')
    parser.add_argument('--database', required=True, type=Path)
    for role in CORNERS:
        parser.add_argument(f'--libs-{role}', required=True, nargs='+', type=Path)
        parser.add_argument(f'--spef-{role}', required=True, type=Path)
    parser.add_argument('--mode', required=True, action='append', help='NAME=SDC[,SDC]')
    parser.add_argument('--helper', required=True, type=Path)
    parser.add_argument('--def', dest='def_path', required=True, type=Path)
    parser.add_argument('--clock-nets', required=True, type=Path)
    parser.add_argument('--nets-table', type=Path, help='net table of the coupling report, for the broadcast class')
    parser.add_argument('--layout-tool', required=True)
    parser.add_argument('--late-factor', type=float, default=2.0)
    parser.add_argument('--early-factor', type=float, default=0.0)
    parser.add_argument('--jobs', type=int, default=1)
    parser.add_argument('--label', default='the coupling-kept re-extraction')
    parser.add_argument('--work', required=True, type=Path)
    parser.add_argument('--out', required=True, type=Path)
    args = parser.parse_args()
    args.libs = {role: [path.resolve() for path in getattr(args, f'libs_{role}')] for role in CORNERS}
    args.spef = {role: getattr(args, f'spef_{role}').resolve() for role in CORNERS}
    args.modes = {}
    for item in args.mode:
        name, _, files = item.partition('=')
        args.modes[name] = [(ROOT / path).resolve() for path in files.split(',')]
    args.database, args.helper = args.database.resolve(), args.helper.resolve()
    for path in [args.database, args.helper, args.def_path, args.clock_nets, TCL, *args.spef.values(),
                 *(path for paths in args.libs.values() for path in paths),
                 *(path for paths in args.modes.values() for path in paths)]:
        if not path.is_file() or path.stat().st_size == 0:
            fail(f'missing or empty {path}')
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Setup at the slow corner, hold at every corner, as sign-off times them
    pairs = [(mode, role, ['max', 'min'] if role == 'slow' else ['min']) for mode in args.modes for role in CORNERS]

    def factored(pair):
        mode, role, sides = pair
        return run_session(args, mode, role, 'factored', work / f'factored_{mode}_{role}.txt',
                           {'SI_SIDES': ' '.join(sides)})

    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, len(pairs)))) as pool:
        errors = list(pool.map(factored, pairs))
    for error in errors:
        if error:
            fail(f'a timer session {error}')
    paths = {}
    for mode, role, _ in pairs:
        paths[(mode, role)] = read_paths(work / f'factored_{mode}_{role}.txt')
        with open(work / f'through_{mode}_{role}.tsv', 'w') as handle:
            for path in paths[(mode, role)]:
                handle.write('\t'.join(through(path)) + '\n')

    def unit(pair):
        mode, role, _ = pair
        if not paths[(mode, role)]:
            (work / f'unit_{mode}_{role}.txt').write_text('')
            return None
        return run_session(args, mode, role, 'unit', work / f'unit_{mode}_{role}.txt',
                           {'SI_THROUGH': str(work / f'through_{mode}_{role}.tsv')})

    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, len(pairs)))) as pool:
        errors = list(pool.map(unit, pairs))
    for error in errors:
        if error:
            fail(f'a timer session {error}')

    # Loss by net on every failing endpoint
    clock_nets = {plain(line.strip()) for line in args.clock_nets.read_text().splitlines() if line.strip()}
    rows = []
    macro_clock_nets = set()
    for mode, role, _ in pairs:
        units = read_paths(work / f'unit_{mode}_{role}.txt') if paths[(mode, role)] else []
        if len(units) != len(paths[(mode, role)]):
            fail(f'{len(units)} paths at factor 1 for {len(paths[(mode, role)])} failing endpoints, {mode} {role}')
        for path, before in zip(paths[(mode, role)], units):
            result = losses(path, before)
            if result is None:
                fail(f'the path to {path["end"]} ({mode} {role}) is not the same at factor 1')
            by_net, parts, extra = result
            ends_at_macro = any(stage['part'] == 'capture' for stage in path['stages']) and \
                re.search(r'RM_IHPSG13', ' '.join(stage['cell'] for stage in path['stages']
                                                  if stage['part'] == 'capture'))
            if ends_at_macro:
                macro_clock_nets.update(net for net, part in parts.items() if part == 'capture' and net in clock_nets)
            rows.append({'mode': mode, 'role': role, 'side': path['side'], 'end': plain(path['end']),
                         'start': plain(path['start']), 'slack': path['figures']['slack'],
                         'unit': before['figures']['slack'], 'nets': by_net, 'parts': parts, 'extra': extra,
                         'cells': {stage['net']: stage['cell'] for stage in path['stages'] if stage.get('driver')}})
    # Clock nets that reach a macro clock pin through buffers only, taken from the capture paths to the macros
    named = set()
    for row in rows:
        ranked = sorted(row['nets'].items(), key=lambda item: -item[1])
        row['named'] = [(net, loss) for net, loss in ranked[:NAMED] if loss > 0]
        named.update(net for net, _ in row['named'])

    units = def_units(args.def_path)
    lengths = wire_lengths(args.def_path, named)
    capacitance = {}
    for role in CORNERS:
        capacitance[role] = couplings(args.spef[role], named)

    broadcast = set()
    if args.nets_table:
        sys.path.insert(0, str(Path(__file__).resolve().parent))
        import si_coupling
        table = si_coupling.read_nets(args.nets_table)
        broadcast = {plain(name) for name in si_coupling.broadcast_nets(table, r'sg13g2_(buf|inv)_\d+')}
        drivers = {plain(name): net['cells'][0] if net['cells'] else '-' for name, net in table.items()}
    else:
        drivers = {}

    info = {}
    for net in named:
        by_layer = {layer: length / units for layer, length in lengths.get(net, {}).items()}
        cell = drivers.get(net) or next((row['cells'].get(net) for row in rows if row['cells'].get(net)), '-')
        info[net] = {'lengths': by_layer, 'cell': cell}
        info[net]['class'] = classify(net, info[net], clock_nets, macro_clock_nets, broadcast)

    # REPORT
    lines = [f'# causes of the crosstalk delay misses on {args.label}: late factor {args.late_factor:g}, early '
             f'factor {args.early_factor:g}; setup at slow, hold at every corner',
             f'# loss of a net: change of its driver\'s delay and its wire delay on the path, from factor 1 to the '
             f'factors, in ps of slack; the common clock path comes back as reconvergence pessimism (crpr)',
             f'# classes: clock branch to the macros (clock nets on a capture path to an SRAM), clock tree to '
             f'registers, broadcast to the lanes, small driver on a long net (drive {SMALL_DRIVE} or less, '
             f'{LONG_NET_UM:g} um or more routed), other', '']
    lines.append('# WORST SLACK AT THE FACTORS (ns) AND FAILING ENDPOINTS')
    for mode, role, sides in pairs:
        text = (work / f'factored_{mode}_{role}.txt').read_text().splitlines()
        worst = {line.split('\t')[1]: float(line.split('\t')[2]) * 1e9 for line in text if line.startswith('WORST\t')}
        for side in sides:
            if side not in worst:
                fail(f'no worst {side} slack in the {mode} {role} session')
            count = sum(1 for path in paths[(mode, role)] if path['side'] == side)
            lines.append(f'worst {mode:6} {role:8} {"setup" if side == "max" else "hold":5} {worst[side]:9.4f} {count:5d}')
            print(f'FIGURE si_causes_{"setup" if side == "max" else "hold"}_{mode}_{role}_ns {worst[side]:.4f}')
            print(f'FIGURE si_causes_{"setup" if side == "max" else "hold"}_{mode}_{role}_failing {count}')
    lines.append('')
    lines.append('# FAILING ENDPOINTS')
    lines.append(f'# {"mode":5} {"corner":7} {"check":5} {"factor 1":>9} {"at 2/0":>9} {"crpr":>6} {"lib":>6}  '
                 f'endpoint <- startpoint; nets of most loss (ps, class)')
    class_loss = defaultdict(lambda: [0, 0.0])
    for row in sorted(rows, key=lambda item: (item['mode'], CORNERS.index(item['role']), item['side'],
                                              item['slack'])):
        check = 'setup' if row['side'] == 'max' else 'hold'
        named_text = ', '.join(f'{net} {loss * 1000:.0f} ({info[net]["class"]})' for net, loss in row['named'])
        lines.append(f'{row["mode"]:7} {row["role"]:7} {check:5} {row["unit"]:9.4f} {row["slack"]:9.4f} '
                     f'{row["extra"]["crpr"] * 1000:6.0f} {row["extra"]["check"] * 1000:6.0f}  '
                     f'{row["end"]} <- {row["start"]}; {named_text}')
        for net, loss in row['nets'].items():
            if loss > 0 and net in info:
                class_loss[(row['mode'], row['role'], check, info[net]['class'])][0] += 1
                class_loss[(row['mode'], row['role'], check, info[net]['class'])][1] += loss
    lines += ['', '# LOSS BY CLASS (named nets only: count of endpoint-net entries, summed loss in ps)']
    for key in sorted(class_loss):
        count, total = class_loss[key]
        lines.append(f'{key[0]:7} {key[1]:7} {key[2]:5} {key[3]:28} {count:5d} {total * 1000:9.0f}')

    lines += ['', f'# NETS NAMED ABOVE (up to {LISTED_NETS}, most endpoints first): driver, routed length by layer, '
              f'ground and coupled capacitance at slow, coupled share of the wire, main aggressors (coupled fF, class)']
    uses = defaultdict(list)
    for row in rows:
        for net, loss in row['named']:
            uses[net].append(loss)
    for net in sorted(uses, key=lambda name: (-len(uses[name]), -max(uses[name])))[:LISTED_NETS]:
        ground, partners = capacitance['slow']
        coupled = sum(partners.get(net, {}).values())
        wire = ground.get(net, 0.0) + coupled
        layers = ' '.join(f'{layer}:{length:.0f}' for layer, length in sorted(info[net]['lengths'].items()))
        top = sorted(partners.get(net, {}).items(), key=lambda item: -item[1])[:AGGRESSORS]
        aggressors = ', '.join(f'{other} {value:.1f}' +
                               (' (clock)' if other in clock_nets else ' (broadcast)' if other in broadcast else '')
                               for other, value in top)
        lines.append(f'{net} | {info[net]["class"]} | {info[net]["cell"]} | '
                     f'{sum(info[net]["lengths"].values()):.0f} um {layers} | ground {ground.get(net, 0.0):.1f} fF, '
                     f'coupled {coupled:.1f} fF, share {coupled / wire if wire else 0:.2f} | '
                     f'{len(uses[net])} ends, worst {max(uses[net]) * 1000:.0f} ps | {aggressors}')
    args.out.write_text('\n'.join(lines) + '\n')
    print(f'SI CAUSES DONE: {len(rows)} failing endpoints, {len(named)} nets named, report in {args.out}')


if __name__ == '__main__':
    main()
