#!/usr/bin/env python3
import argparse
import os
import math
import re
import shlex
import shutil
import statistics
import subprocess
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from em_signal import FAMILIES, connectivity

ROOT = Path(__file__).resolve().parent.parent
TCL = Path(__file__).resolve().parent / 'si_delay.tcl'
CORNERS = ('slow', 'typical', 'fast')
SESSION_TIMEOUT = 1800
NET_COLUMNS = ['net', 'type', 'pins', 'clock', 'drivers', 'cells', 'loads', 'pin_f', 'total_f']
CLASSES = ('clock', 'broadcast', 'other')
UNITS_FF = {'FF': 1.0, 'PF': 1e3, 'NF': 1e6}
HEADER_KEYS = {'*SPEF', '*DESIGN', '*DATE', '*VENDOR', '*PROGRAM', '*VERSION', '*DESIGN_FLOW', '*DIVIDER', '*DELIMITER',
               '*BUS_DELIMITER', '*T_UNIT', '*C_UNIT', '*R_UNIT', '*L_UNIT', '*POWER_NETS', '*GROUND_NETS'}
# The timer's total of a net against ground, coupling and pins read here
TOTAL_TOLERANCE = 0.001
TOTAL_FLOOR_FF = 0.001
LISTED = 20
# Nets below this total are left out of the per-net comparison with sign-off
COMPARED_FLOOR_FF = 10.0
# Prefix of failure messages, changed by the probe
CHECK = 'SI DELAY'


def fail(message):
    raise SystemExit(f'{CHECK} FAIL: {message}')


def plain(name):
    return name.replace('\\', '')


# PARASITICS
# Each *CAP line with two nodes is a coupling capacitance. The extraction writes every pair once under each of
# its nets, so a pair that turns up only once, or twice with two values, means the file is not what it seems.

def read_spef(path):
    names = {}
    nets = {}
    open_pairs = {}
    counts = {'lines': 0, 'nonzero_lines': 0, 'pairs': 0, 'nonzero_pairs': 0}
    unit = None
    section = 'header'
    net = None

    def unparsed(number, line):
        fail(f'cannot read line {number} of {path}: "{line.strip()[:120]}"')

    try:
        handle = open(path)
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            try:
                if section == 'cap' and key[0] != '*':
                    if len(words) == 3:
                        net['ground'] += float(words[2])
                        continue
                    if len(words) != 4:
                        unparsed(number, line)
                    value = float(words[3])
                    own = [node.startswith(net['id'] + ':') or node in net['pins'] for node in words[1:3]]
                    if own == [False, False]:
                        fail(f'line {number} of {path} couples two nodes that are not on net {net["name"]}')
                    if own == [True, True]:
                        fail(f'line {number} of {path} couples two nodes of net {net["name"]}')
                    net['coupled'] += value
                    net['lines'] += 1
                    counts['lines'] += 1
                    if value:
                        net['nonzero'] += 1
                        counts['nonzero_lines'] += 1
                    # Some extractors write several capacitors between the same two nodes, so the lines of a pair
                    # are matched by value, as a balance of the lines under either net.
                    first = words[1] < words[2]
                    key = (words[1], words[2], words[3]) if first else (words[2], words[1], words[3])
                    step = 1 if own[0] == first else -1
                    balance = open_pairs.get(key, 0)
                    if balance * step < 0:
                        counts['pairs'] += 1
                        counts['nonzero_pairs'] += value != 0
                    if balance + step:
                        open_pairs[key] = balance + step
                    else:
                        del open_pairs[key]
                    continue
                if section in ('conn', 'res') and key[0] != '*':
                    if section == 'res' and len(words) == 4:
                        float(words[3])
                        continue
                    unparsed(number, line)
                if section == 'conn' and key in ('*P', '*I') and len(words) >= 3:
                    net['pins'].add(words[1])
                    continue
                if key == '*D_NET' and len(words) == 3 and section in ('header', 'map', 'ports', 'between'):
                    name = plain(names.get(words[1], words[1]))
                    if name in nets:
                        fail(f'net {name} twice in {path}')
                    net = {'name': name, 'id': words[1], 'total': float(words[2]), 'ground': 0.0, 'coupled': 0.0,
                           'lines': 0, 'nonzero': 0, 'pins': set()}
                    nets[name] = net
                    section = 'net'
                    continue
                if key == '*CONN' and section == 'net':
                    section = 'conn'
                    continue
                if key == '*CAP' and section in ('net', 'conn'):
                    section = 'cap'
                    continue
                if key == '*RES' and section == 'cap':
                    section = 'res'
                    continue
                if key == '*END' and section in ('cap', 'res'):
                    total = net['ground'] + net['coupled']
                    if abs(total - net['total']) > 1e-4 * net['total'] + 1e-6:
                        fail(f'net {net["name"]} totals {net["total"]} in its *D_NET line of {path}, and its '
                             f'capacitances add up to {total:.6g}')
                    del net['pins']
                    section = 'between'
                    continue
                if section == 'header' and key in HEADER_KEYS:
                    if key == '*C_UNIT':
                        if len(words) != 3 or words[2].upper() not in UNITS_FF:
                            unparsed(number, line)
                        unit = float(words[1]) * UNITS_FF[words[2].upper()]
                    continue
                if key == '*NAME_MAP' and section == 'header':
                    section = 'map'
                    continue
                if section == 'map' and key[0] == '*' and key[1:].isdigit() and len(words) == 2:
                    names[key] = words[1]
                    continue
                if key == '*PORTS' and section in ('header', 'map'):
                    section = 'ports'
                    continue
                if section == 'ports' and key[0] != '*' and len(words) >= 2:
                    continue
            except ValueError:
                unparsed(number, line)
            unparsed(number, line)
    if section not in ('between', 'header') or not nets:
        fail(f'{path} ends inside a net or holds no net')
    if unit is None:
        fail(f'no *C_UNIT in {path}')
    if open_pairs:
        first = next(iter(open_pairs))
        fail(f'{len(open_pairs)} couplings of {path} are written under one net only, or with another value under '
             f'the other net, the first {first[0]} and {first[1]} ({first[2]})')
    return {'unit_ff': unit, 'nets': nets, **counts}


# RE-EXTRACTION
# A re-extraction comes at the unit scale of the rules. OpenRCX writes the sign-off parasitics in PF, so the number
# of each corner's *C_UNIT is that corner's scale, and a copy of the re-extraction takes it.

def read_unit(path):
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith('*C_UNIT'):
                    words = line.split()
                    if len(words) == 3 and words[2].upper() in UNITS_FF:
                        return float(words[1]), words[2].upper()
                    break
                if line.startswith(('*NAME_MAP', '*PORTS', '*D_NET')):
                    break
    except (OSError, ValueError) as error:
        fail(f'cannot read the *C_UNIT of {path}: {error}')
    fail(f'no *C_UNIT in the header of {path}')


def read_totals(path):
    names = {}
    totals = {}
    unit = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    with handle:
        for line in handle:
            if line.startswith('*D_NET'):
                words = line.split()
                try:
                    totals[plain(names.get(words[1], words[1]))] = float(words[2])
                except (IndexError, ValueError):
                    fail(f'cannot read "{line.strip()}" in {path}')
            elif line.startswith('*C_UNIT'):
                words = line.split()
                try:
                    unit = (float(words[1]), words[2].upper())
                except (IndexError, ValueError):
                    fail(f'cannot read "{line.strip()}" in {path}')
            elif not totals and line[:1] == '*' and line[1:2].isdigit():
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
    if unit is None or unit[1] not in UNITS_FF or not totals:
        fail(f'no *C_UNIT or no net in {path}')
    return unit, totals


def scaled_copy(source, target, unit):
    with open(source) as reader, open(target, 'w') as writer:
        for line in reader:
            if line.startswith('*C_UNIT'):
                writer.write(f'*C_UNIT {unit[0]:g} {unit[1]}\n')
                break
            if line.startswith(('*NAME_MAP', '*PORTS', '*D_NET')):
                fail(f'no *C_UNIT in the header of {source}')
            writer.write(line)
        else:
            fail(f'no *C_UNIT in {source}')
        shutil.copyfileobj(reader, writer, 1 << 24)


def corner_copies(extracted, reference, folder):
    value, word = read_unit(extracted)
    folder.mkdir(parents=True, exist_ok=True)
    copies = {}
    for role, path in reference.items():
        scale, signoff_word = read_unit(path)
        if signoff_word != 'PF':
            fail(f'*C_UNIT of {path} is in {signoff_word}, so it gives no scale of the rules')
        copies[role] = folder / path.name
        scaled_copy(extracted, copies[role], (value * scale, word))
    return copies


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def compare_totals(signoff, extracted):
    (signoff_value, signoff_word), signoff_nets = signoff
    signoff_unit = signoff_value * UNITS_FF[signoff_word]
    missing = sorted(name for name in signoff_nets if name not in extracted['nets'])
    extra = sorted(name for name in extracted['nets'] if name not in signoff_nets)
    unit = extracted['unit_ff']
    design = (sum(signoff_nets.values()) * signoff_unit,
              sum(net['total'] for net in extracted['nets'].values()) * unit)
    changes = []
    for name, total in signoff_nets.items():
        if total * signoff_unit > COMPARED_FLOOR_FF and name in extracted['nets']:
            before, after = total * signoff_unit, extracted['nets'][name]['total'] * unit
            changes.append(((after - before) / before, after - before, name, before, after))
    if not changes:
        fail(f'no net over {COMPARED_FLOOR_FF:g} fF to compare')
    worst = max(changes, key=lambda change: abs(change[0]))
    return {'missing': missing, 'extra': extra, 'design': design, 'nets': len(changes),
            'median': statistics.median(change[0] for change in changes),
            'p99': percentile([abs(change[0]) for change in changes], 0.99), 'worst': worst,
            'worst_ff': max(changes, key=lambda change: abs(change[1]))}


# SESSIONS
# The layout tool runs the timing script with its environment, in the repository root, with one thread.

def run_session(tool, environment, log, out, rows_key):
    for path in (log, out):
        if path.exists():
            path.unlink()
    try:
        result = subprocess.run([*shlex.split(tool), str(TCL)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, cwd=ROOT, env=dict(os.environ, **environment), timeout=SESSION_TIMEOUT)
    except subprocess.TimeoutExpired:
        return f'took over {SESSION_TIMEOUT} s ({log})'
    except OSError as error:
        return f'cannot start: {error}'
    log.write_text(result.stdout)
    errors = [line for line in result.stdout.splitlines() if line.startswith(('[ERROR', 'Error'))]
    if result.returncode != 0 or errors:
        tail = '\n'.join(result.stdout.splitlines()[-12:])
        return f'ended with {result.returncode} ({log})\n{tail}'
    if not re.search(rf'^{rows_key}\b', result.stdout, re.M) or not out.is_file():
        return f'did not finish ({log})'
    return None


def session_environment(args, mode, role, task, out):
    return {'SI_TASK': task, 'SI_LIBS': ' '.join(str(path) for path in args.libs[role]),
            'SI_DATABASE': str(args.database), 'SI_SPEF': str(args.spef[role]), 'SI_HELPER': str(args.helper),
            'SI_ROOT': str(ROOT), 'SI_SDC': ' '.join(str(path) for path in args.modes[mode]), 'SI_MODE': mode,
            'SI_CORNER': args.spef[role].stem, 'SI_ROLE': role, 'SI_OUT': str(out)}


def parse_modes(items):
    modes = {}
    for item in items:
        name, _, files = item.partition('=')
        if not name or not files:
            fail(f'--mode takes NAME=SDC[,SDC], not {item}')
        modes[name] = [Path(path).resolve() for path in files.split(',')]
    return modes


def read_nets(path):
    if not path.is_file():
        fail(f'missing net table {path}')
    lines = path.read_text().splitlines()
    if not lines or lines[0].split('\t') != NET_COLUMNS:
        fail(f'unexpected header in {path}')
    nets = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != len(NET_COLUMNS):
            fail(f'cannot read line {number} of {path}')
        row = dict(zip(NET_COLUMNS, fields))
        name = plain(row['net'])
        try:
            nets[name] = {'type': row['type'], 'pins': int(row['pins']), 'clock': row['clock'] == '1',
                          'drivers': [plain(item) for item in row['drivers'].split()],
                          'cells': row['cells'].split(), 'loads': [plain(item) for item in row['loads'].split()],
                          'pin_f': float(row['pin_f']), 'total_f': float(row['total_f'])}
        except ValueError:
            fail(f'cannot read line {number} of {path}')
        if row['clock'] not in ('0', '1') or len(nets[name]['cells']) != len(nets[name]['drivers']):
            fail(f'cannot read line {number} of {path}')
    if len(nets) != len(lines) - 1:
        fail(f'a net is listed twice in {path}')
    return nets


# NET CLASSES
# Clock networks as the timer traces them in each mode. The broadcast is every net that the named registers of
# the correlator bank drive, with the buffers that repair put below them.

def broadcast_nets(nets, buffer_pattern):
    _, inputs, outputs, cells = connectivity(nets)

    def with_buffers(name):
        found = [name]
        for current in found:
            for load in nets[current]['loads']:
                instance = load.rsplit('/', 1)[0]
                if (not load.startswith('port:') and len(inputs[instance]) == 1
                        and re.fullmatch(buffer_pattern, cells.get(instance, ''))):
                    found.extend(output for output in outputs[instance] if output not in found)
        return found

    members = {}
    for family, pattern in FAMILIES:
        found = []
        for name, net in nets.items():
            if any(re.fullmatch(rf'{pattern}(\$\S*)?/Q', driver) for driver in net['drivers']):
                found.extend(with_buffers(name))
        if not found:
            fail(f'no net of the {family} registers in the net table')
        for name in found:
            members.setdefault(name, family)
    return members


def named_clock_nets(nets, args):
    pin_net, inputs, outputs, _ = connectivity(nets)
    named = []
    for port in args.clock_ports:
        roots = [name for name, net in nets.items() if net['drivers'] == [f'port:{port}']]
        if len(roots) != 1:
            fail(f'{len(roots)} nets driven by the clock port {port}')
        named.append((f'{port} port', roots[0]))
        for load in nets[roots[0]]['loads']:
            if not load.startswith('port:'):
                named.extend((f'{port} first buffer', name) for name in outputs[load.rsplit('/', 1)[0]])
    macros = sorted({driver.rsplit('/', 1)[0] for net in nets.values()
                     for driver, cell in zip(net['drivers'], net['cells']) if cell in args.macros})
    if len(macros) != args.macro_count:
        fail(f'{len(macros)} macros of {" ".join(args.macros)} in the net table, not {args.macro_count}')
    for macro in macros:
        branches = sorted({name for pin, name in inputs[macro] if pin.endswith('CLK')})
        if not branches:
            fail(f'no clock pin on macro {macro}')
        named.extend((f'clock of {macro}', name) for name in branches)
    return named


# MAIN

def main():
    global CHECK
    parser = argparse.ArgumentParser(description='Coupling capacitance of the sign-off parasitics by net class, '
                                     'with the nets of most coupling.')
    parser.add_argument('--database', required=True, type=Path, help='routed database')
    for role in CORNERS:
        parser.add_argument(f'--libs-{role}', nargs='+', required=True, type=Path)
        parser.add_argument(f'--spef-{role}', required=True, type=Path,
                            help='parasitics of the sign-off run; the file name gives the corner')
    parser.add_argument('--mode', action='append', required=True, help='NAME=SDC[,SDC], the first is the main mode')
    parser.add_argument('--helper', required=True, type=Path, help='the sign-off command\'s SDC helper')
    parser.add_argument('--macros', nargs='+', required=True, help='cell names of the SRAM macros')
    parser.add_argument('--macro-count', type=int, required=True)
    parser.add_argument('--buffer-pattern', default=r'sg13g2_(buf|inv)_\d+')
    parser.add_argument('--clock-ports', nargs='+', default=['clk', 'ring_clk'])
    parser.add_argument('--layout-tool', required=True, help='command that runs a script on the routed database')
    parser.add_argument('--extracted', type=Path,
                        help='a re-extraction at the unit scale of the rules, which is tabled in place of the '
                        'sign-off parasitics; these give each corner\'s scale and are compared with it')
    parser.add_argument('--copies', type=Path, help='folder for the copy of the re-extraction at each corner')
    parser.add_argument('--clock-list', type=Path, help='file for the names of the clock nets of every mode')
    parser.add_argument('--label', help='name of the re-extraction in the report')
    parser.add_argument('--check-name', default=CHECK, help='prefix of the failure messages')
    parser.add_argument('--figure-prefix', default='si_coupling')
    parser.add_argument('--jobs', type=int, default=1)
    parser.add_argument('--work', required=True, type=Path)
    parser.add_argument('--out', required=True, type=Path)
    args = parser.parse_args()
    CHECK = args.check_name
    args.libs = {role: [path.resolve() for path in getattr(args, f'libs_{role}')] for role in CORNERS}
    args.spef = {role: getattr(args, f'spef_{role}').resolve() for role in CORNERS}
    args.modes = parse_modes(args.mode)
    args.database, args.helper = args.database.resolve(), args.helper.resolve()
    if args.extracted and not args.copies:
        fail('--extracted needs --copies')

    if args.out.exists():
        args.out.unlink()
    needed = [args.database, args.helper, TCL, *args.spef.values(),
              *(path for paths in args.libs.values() for path in paths),
              *(path for paths in args.modes.values() for path in paths)]
    if args.extracted:
        needed.append(args.extracted)
    for path in needed:
        if not path.is_file() or path.stat().st_size == 0:
            fail(f'missing or empty {path}')

    reference = {}
    if args.extracted:
        reference = dict(args.spef)
        args.spef = corner_copies(args.extracted.resolve(), reference, args.copies.resolve())

    # Net tables: each corner in the main mode, for its pin capacitance, and each other mode once, for its clocks.
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    main_mode = next(iter(args.modes))
    jobs = [(main_mode, role) for role in CORNERS] + [(mode, CORNERS[0]) for mode in list(args.modes)[1:]]
    tables = {job: work / f'nets_{job[0]}_{job[1]}.tsv' for job in jobs}
    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, len(jobs)))) as pool:
        futures = {job: pool.submit(run_session, args.layout_tool,
                                    session_environment(args, job[0], job[1], 'nets', tables[job]),
                                    work / f'nets_{job[0]}_{job[1]}.log', tables[job], 'SI NETS')
                   for job in jobs}
        spefs = {role: read_spef(args.spef[role]) for role in CORNERS}
        signoff_totals = {role: read_totals(path) for role, path in reference.items()}
        faults = [f'the {job[0]} {job[1]} net session {future.result()}' for job, future in futures.items()
                  if future.result()]
    for fault in faults[1:]:
        print(f'{CHECK} FAIL: {fault}')
    if faults:
        fail(faults[0])
    nets = {job: read_nets(path) for job, path in tables.items()}
    first = nets[jobs[0]]
    for job, table in nets.items():
        if set(table) != set(first):
            fail(f'the {job[0]} {job[1]} net table lists other nets than the {jobs[0][0]} {jobs[0][1]} table')

    # Every net of the database with more than one pin is annotated, and the file holds no other net.
    problems = []
    for role in CORNERS:
        spef = spefs[role]
        if spef['nonzero_pairs'] == 0:
            problems.append(f'no non-zero coupling capacitance in {args.spef[role]}')
        missing = sorted(name for name, net in first.items() if net['pins'] > 1 and name not in spef['nets'])
        unknown = sorted(name for name in spef['nets'] if name not in first)
        problems += [f'net {name} is not annotated in {args.spef[role]}' for name in missing[:LISTED]]
        if missing:
            problems.append(f'{len(missing)} nets of the database are not annotated in {args.spef[role]}')
        problems += [f'net {name} of {args.spef[role]} is not in the database' for name in unknown[:LISTED]]
        if unknown:
            problems.append(f'{len(unknown)} nets of {args.spef[role]} are not in the database')
        # The timer's total at factor 1 must be the ground, coupling and pin capacitance read here.
        table = nets[(main_mode, role)]
        unequal = []
        for name, annotated in spef['nets'].items():
            if name not in table:
                continue
            expected = table[name]['pin_f'] + (annotated['ground'] + annotated['coupled']) * spef['unit_ff']
            if abs(table[name]['total_f'] - expected) > TOTAL_TOLERANCE * expected + TOTAL_FLOOR_FF:
                unequal.append(f'{name} ({table[name]["total_f"]:.3f} fF in the timer, {expected:.3f} fF here)')
        problems += [f'the {role} total of net {item}' for item in unequal[:LISTED]]
        if unequal:
            problems.append(f'{len(unequal)} nets whose {role} total differs between the timer and the file')
    comparisons = {role: compare_totals(signoff_totals[role], spefs[role]) for role in reference}
    for role, comparison in comparisons.items():
        problems += [f'net {name} of {reference[role]} is not in the re-extraction'
                     for name in comparison['missing'][:LISTED]]
        if comparison['missing']:
            problems.append(f'{len(comparison["missing"])} nets of {reference[role]} are not in the re-extraction')
    for problem in problems:
        print(f'{CHECK} FAIL: {problem}')
    if problems:
        return 1

    clock = {name for table in nets.values() for name, net in table.items() if net['clock']}
    if args.clock_list:
        args.clock_list.parent.mkdir(parents=True, exist_ok=True)
        args.clock_list.write_text(''.join(f'{name}\n' for name in sorted(clock)))
    broadcast = broadcast_nets(first, args.buffer_pattern)
    named = named_clock_nets(first, args)
    for role, name in named:
        if name not in clock:
            fail(f'the {role} net {name} is not in the clock networks of the timer')
    classes = {name: 'clock' if name in clock else 'broadcast' if name in broadcast else 'other' for name in first}
    overlap = sorted(name for name in broadcast if name in clock)

    # TABLES BY CORNER
    source = f'the re-extraction {args.label or args.extracted}' if args.extracted else 'the sign-off parasitics'
    lines = [f'# coupling capacitance of {source} of {args.database}',
             f'# clock networks of the modes {", ".join(args.modes)} ({len(clock)} nets), broadcast nets of the '
             f'correlator bank\'s registers with their buffers ({len(broadcast) - len(overlap)} nets)',
             '# share = coupled / (ground + coupled + pin); pin capacitance of each corner\'s Liberty from the timer']
    figures = []
    prefix = args.figure_prefix
    if args.extracted:
        lines += ['', f'# RE-EXTRACTION AGAINST SIGN-OFF ({args.extracted.resolve()}, copies in '
                  f'{args.copies.resolve()})',
                  '# wire capacitance (ground and coupling, without pins) in fF, the share of it that is coupled in '
                  f'the re-extraction, and the change of each net over {COMPARED_FLOOR_FF:g} fF at sign-off: its '
                  'median, the 99th percentile of its size and the largest',
                  f'# {"corner":<8} {"C_UNIT":>7} {"sign-off":>10} {"re-extr.":>10} {"change":>7} {"coupled":>7} '
                  f'{"nets":>6} {"median":>7} {"99th":>6} {"largest":>7}  on net (sign-off, re-extraction fF)']
        for role, comparison in comparisons.items():
            before, after = comparison['design']
            change, _, name, old, new = comparison['worst']
            share = sum(net['coupled'] for net in spefs[role]['nets'].values()) * spefs[role]['unit_ff'] / after
            lines.append(f'{role:<10} {spefs[role]["unit_ff"] / 1e3:>7g} {before:>10.1f} {after:>10.1f} '
                         f'{(after - before) / before:>+7.2%} {share:>7.1%} {comparison["nets"]:>6} '
                         f'{comparison["median"]:>+7.2%} {comparison["p99"]:>6.1%} {change:>+7.1%}  {name} '
                         f'({old:.2f}, {new:.2f})')
            figures += [f'FIGURE {prefix}_total_change_{role} {(after - before) / before:.4f}',
                        f'FIGURE {prefix}_net_change_median_{role} {comparison["median"]:.4f}',
                        f'FIGURE {prefix}_net_change_p99_{role} {comparison["p99"]:.4f}']
        change, difference, name, old, new = comparisons[CORNERS[0]]['worst_ff']
        lines.append(f'# largest change in fF at the {CORNERS[0]} corner: {name} {old:.2f} to {new:.2f} '
                     f'({difference:+.2f} fF, {change:+.1%}); every net of sign-off is in the re-extraction, which '
                     f'holds {len(comparisons[CORNERS[0]]["extra"])} other nets')
    rows = {}
    for role in CORNERS:
        spef = spefs[role]
        unit = spef['unit_ff']
        table = nets[(main_mode, role)]
        rows[role] = {}
        for name, annotated in spef['nets'].items():
            ground, coupled = annotated['ground'] * unit, annotated['coupled'] * unit
            total = ground + coupled + table[name]['pin_f']
            rows[role][name] = {'ground': ground, 'coupled': coupled, 'pin': table[name]['pin_f'], 'total': total,
                                'share': coupled / total if total > 0 else 0.0, 'nonzero': annotated['nonzero']}
        lines += ['', f'# {role.upper()} CORNER ({args.spef[role].name}, C_UNIT {unit / 1e3:g} pF)',
                  f'# coupling lines {spef["lines"]}, pairs {spef["pairs"]}: {spef["nonzero_pairs"]} non-zero, '
                  f'{spef["pairs"] - spef["nonzero_pairs"]} at zero (grounded by the extraction)',
                  f'# {"class":<10} {"nets":>6} {"coupled":>7} {"ground fF":>11} {"coupled fF":>11} {"pin fF":>10} '
                  f'{"total fF":>11} {"share":>7}']
        for group in (*CLASSES, 'all'):
            members = [row for name, row in rows[role].items() if group in ('all', classes.get(name))]
            sums = {key: sum(row[key] for row in members) for key in ('ground', 'coupled', 'pin', 'total')}
            share = sums['coupled'] / sums['total'] if sums['total'] else 0.0
            lines.append(f'{group:<12} {len(members):>6} {sum(1 for row in members if row["nonzero"]):>7} '
                         f'{sums["ground"]:>11.1f} {sums["coupled"]:>11.1f} {sums["pin"]:>10.1f} '
                         f'{sums["total"]:>11.1f} {share:>7.3f}')
            figures.append(f'FIGURE {prefix}_share_{group}_{role} {share:.4f}')
        coupled = sum(row['coupled'] for row in rows[role].values())
        figures.append(f'FIGURE {prefix}_coupled_pf_{role} {coupled / 1e3:.3f}')

    # NETS OF MOST COUPLING
    # Every corner scales one extraction, so the order is taken at the first and checked at the others.
    role = CORNERS[0]
    ranked = sorted(rows[role], key=lambda name: (-rows[role][name]['coupled'], name))
    rank = {name: index for index, name in enumerate(ranked, 1)}
    for other in CORNERS[1:]:
        order = sorted(rows[other], key=lambda name: (-rows[other][name]['coupled'], name))
        if order[:LISTED] != ranked[:LISTED]:
            print(f'# note: the nets of most coupling are ordered otherwise at the {other} corner')
    cell = {name: ' '.join(net['cells']) or '-' for name, net in first.items()}

    def row_text(name):
        row = rows[role][name]
        return (f'{rank[name]:>6} {name:<44} {classes[name]:<10} {cell[name]:<20} {row["coupled"]:>9.2f} '
                f'{row["total"]:>9.2f} {row["share"]:>6.3f}')

    header = f'# {"rank":>4} {"net":<44} {"class":<10} {"driver":<20} {"coupled":>9} {"total":>9} {"share":>6}'
    lines += ['', f'# {LISTED} NETS OF MOST COUPLED CAPACITANCE ({role} corner, fF)', header]
    lines += [row_text(name) for name in ranked[:LISTED]]
    lines += ['', f'# CLOCK ROOTS AND SRAM CLOCK BRANCHES ({role} corner, fF, rank among {len(ranked)} nets)',
              f'# {"role":<36}' + header[1:]]
    lines += [f'{label:<38}{row_text(name)}' for label, name in named]

    lines += ['', f'# BROADCAST ({role} corner, fF)',
              f'# {"registers":<18} {"nets":>5} {"best":>6} {"worst":>6} {"median share":>12} {"top share":>9} '
              f'{"coupled":>9}']
    for family in [family for family, _ in FAMILIES] + ['all']:
        members = [name for name, label in broadcast.items()
                   if classes[name] == 'broadcast' and family in ('all', label)]
        if not members:
            fail(f'no broadcast net of the {family} registers')
        ranks = [rank[name] for name in members]
        shares = [rows[role][name]['share'] for name in members]
        coupled = sum(rows[role][name]['coupled'] for name in members)
        lines.append(f'{family:<20} {len(members):>5} {min(ranks):>6} {max(ranks):>6} '
                     f'{statistics.median(shares):>12.3f} {max(shares):>9.3f} {coupled:>9.1f}')
        if family == 'all':
            figures += [f'FIGURE {prefix}_broadcast_best_rank {min(ranks)}',
                        f'FIGURE {prefix}_broadcast_median_share {statistics.median(shares):.4f}']
    if overlap:
        lines.append(f'# {len(overlap)} nets of the broadcast registers are clock nets and count as clock')

    worst = ranked[0]
    sram = [name for label, name in named if label.startswith('clock of')]
    figures += [f'FIGURE {prefix}_pairs {spefs[role]["pairs"]}',
                f'FIGURE {prefix}_pairs_nonzero {spefs[role]["nonzero_pairs"]}',
                f'FIGURE {prefix}_most_coupled_ff {rows[role][worst]["coupled"]:.2f}',
                f'FIGURE {prefix}_sram_clock_best_rank {min(rank[name] for name in sram)}']
    lines += ['', *figures]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    print(f'{f"{CHECK} COUPLING DONE" if args.extracted else "SI COUPLING PASS"}: '
          f'{spefs[role]["nonzero_pairs"]} non-zero coupling pairs, most on {worst} '
          f'({rows[role][worst]["coupled"]:.1f} fF at the {role} corner) ({args.out})')
    return 0


if __name__ == '__main__':
    sys.exit(main())
