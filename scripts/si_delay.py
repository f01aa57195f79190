#!/usr/bin/env python3
import argparse
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import si_coupling
from si_coupling import (CORNERS, TCL, UNITS_FF, fail, parse_modes, plain, read_spef, read_totals, run_session,
                         session_environment)

SIDES = {'max': 'setup', 'min': 'hold'}
TOLERANCE_NS = 0.002
PROBE_TOLERANCE = 0.001
PATHS = 5
NETS_NAMED = 3
KINDS = ('clock', 'data')
# Arrival columns of each clock pin: late and early of the rising edge, then of the falling edge
EDGES = {'rise': (0, 1), 'fall': (2, 3)}


# SIGN-OFF FIGURES
# The sign-off run lists the worst slack of each side and the slack of every endpoint and check.

def read_signoff(path):
    if not path.is_file():
        fail(f'missing {path}, the sign-off timing of this mode and corner')
    figures = {side: {'endpoints': 0, 'failing': 0, 'tns': 0.0, 'worst': None} for side in SIDES}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            try:
                if fields[0] == 'worst':
                    if len(fields) != 3 or fields[1] not in SIDES:
                        raise ValueError
                    figures[fields[1]]['worst'] = float(fields[2])
                elif fields[0] == 'slack':
                    if len(fields) != 7 or fields[1] not in SIDES:
                        raise ValueError
                    slack = float(fields[4])
                    side = figures[fields[1]]
                    side['endpoints'] += 1
                    if slack < 0:
                        side['failing'] += 1
                        side['tns'] += slack
            except ValueError:
                fail(f'cannot read line {number} of {path}')
    for side, figure in figures.items():
        if figure['worst'] is None or figure['endpoints'] == 0:
            fail(f'no worst {side} slack or no {SIDES[side]} endpoint in {path}')
    return figures


# BROKEN COPIES
# A copy of the parasitics with one net changed. Couplings are changed on both sides of each pair so that the copy
# still reads as one extraction, and the *D_NET total of each net follows.

def find_net(source, net):
    names = {}
    unit = None
    found = None
    part = None
    with open(source) as reader:
        for line in reader:
            words = line.split()
            if found is None:
                if words[:1] == ['*C_UNIT'] and len(words) == 3 and words[2].upper() in UNITS_FF:
                    unit = float(words[1]) * UNITS_FF[words[2].upper()]
                elif len(words) == 2 and words[0].startswith('*') and words[0][1:].isdigit():
                    names[words[0]] = words[1]
                elif words[:1] == ['*D_NET'] and plain(names.get(words[1], words[1])) == net:
                    found = {'key': words[1], 'id': words[1] + ':', 'pins': set(), 'coupled': 0.0, 'ground': 0.0}
            elif words[:1] in (['*P'], ['*I']) and part == '*CONN':
                found['pins'].add(words[1])
            elif words[:1] in (['*CONN'], ['*CAP'], ['*RES']):
                part = words[0]
            elif part == '*CAP' and len(words) == 4:
                found['coupled'] += float(words[3])
            elif part == '*CAP' and len(words) == 3:
                found['ground'] += float(words[2])
            elif words[:1] == ['*END']:
                break
    if found is None:
        fail(f'no net {net} in {source}')
    if unit is None:
        fail(f'no *C_UNIT before net {net} in {source}')
    found['unit_ff'] = unit
    return found


def touches(words, found):
    return any(node.startswith(found['id']) or node in found['pins'] for node in words[1:3])


# Every coupling of the net is multiplied, and with ground its capacitance to ground too. A factor given as a
# value in fF sets the coupled capacitance of the net to that value.
def scale_net(source, target, net, factor, ground=False):
    found = find_net(source, net)
    if found['coupled'] <= 0 and not (ground and found['ground'] > 0):
        fail(f'net {net} has no coupling capacitance in {source} to scale')
    if str(factor).endswith('fF'):
        factor = float(factor[:-2]) / (found['coupled'] * found['unit_ff'])
    factor = float(factor)
    held = None
    part = None
    with open(source) as reader, open(target, 'w') as writer:
        for line in reader:
            words = line.split()
            if words[:1] == ['*D_NET']:
                held = [words]
                added = 0.0
                part = None
                continue
            if held is None:
                writer.write(line)
                continue
            if words[:1] in (['*CONN'], ['*CAP'], ['*RES']):
                part = words[0]
            elif part == '*CAP' and len(words) == 4 and touches(words, found):
                value = float(words[3])
                added += value * (factor - 1)
                line = f'{words[0]} {words[1]} {words[2]} {value * factor:.6g}\n'
            elif part == '*CAP' and len(words) == 3 and ground and held[0][1] == found['key']:
                value = float(words[2])
                added += value * (factor - 1)
                line = f'{words[0]} {words[1]} {value * factor:.6g}\n'
            elif words[:1] == ['*END']:
                writer.write(f'*D_NET {held[0][1]} {float(held[0][2]) + added:.6g}\n')
                writer.writelines(held[1:])
                writer.write(line)
                held = None
                continue
            held.append(line)
    unit = found['unit_ff']
    total = found['coupled'] + found['ground']
    return {'factor': factor, 'coupled': (found['coupled'] * unit, found['coupled'] * factor * unit),
            'total': (total * unit, (found['coupled'] * factor + found['ground'] * (factor if ground else 1)) * unit)}


# The net's *D_NET is left out, with every coupling to it under the other nets.
def drop_net(source, target, net):
    found = find_net(source, net)
    held = None
    part = None
    skip = False
    dropped = 0
    with open(source) as reader, open(target, 'w') as writer:
        for line in reader:
            words = line.split()
            if words[:1] == ['*D_NET']:
                if words[1] == found['key']:
                    skip = True
                    continue
                held = [words]
                removed = 0.0
                part = None
                continue
            if skip:
                skip = words[:1] != ['*END']
                continue
            if held is None:
                writer.write(line)
                continue
            if words[:1] in (['*CONN'], ['*CAP'], ['*RES']):
                part = words[0]
            elif part == '*CAP' and len(words) == 4 and touches(words, found):
                removed += float(words[3])
                dropped += 1
                continue
            elif words[:1] == ['*END']:
                writer.write(f'*D_NET {held[0][1]} {float(held[0][2]) - removed:.6g}\n')
                writer.writelines(held[1:])
                writer.write(line)
                held = None
                continue
            held.append(line)
    return {'total': (found['coupled'] + found['ground']) * found['unit_ff'], 'couplings': dropped}


# COPIES FOR THE BREAKDOWN
# Each net that keep() refuses has every coupling line of its own *D_NET grounded at its own node, so the timer
# sees that net's load at factor 1 whatever the factors are. The net on the other side of the pair keeps its line.

def fold_couplings(source, target, keep):
    names = {}
    counts = {'kept': 0, 'folded': 0}
    net = None
    with open(source) as reader, open(target, 'w') as writer:
        for number, line in enumerate(reader, 1):
            if net is None:
                if line.startswith('*D_NET'):
                    words = line.split()
                    net = {'id': words[1] + ':', 'pins': set(), 'keep': keep(plain(names.get(words[1], words[1]))),
                           'cap': False}
                elif line[:1] == '*' and line[1:2].isdigit():
                    words = line.split()
                    if len(words) == 2:
                        names[words[0]] = words[1]
                writer.write(line)
                continue
            if line.startswith('*END'):
                net = None
            elif line.startswith(('*P', '*I')):
                net['pins'].add(line.split()[1])
            elif line.startswith('*CAP'):
                net['cap'] = True
            elif line.startswith('*RES'):
                net['cap'] = False
            elif net['cap']:
                words = line.split()
                if len(words) == 4:
                    if net['keep']:
                        counts['kept'] += 1
                    else:
                        own = [node.startswith(net['id']) or node in net['pins'] for node in words[1:3]]
                        if own.count(True) != 1:
                            fail(f'cannot tell the own node of line {number} of {source}')
                        line = f'{words[0]} {words[1 if own[0] else 2]} {words[3]}\n'
                        counts['folded'] += 1
            writer.write(line)
    if net is not None:
        fail(f'{source} ends inside a net')
    return counts


# Slack of one copy over the endpoints that fail at the factors, each given as (slack there, slack at factor 1)
def summarize(failing, slacks):
    values = [slacks[key] for key in failing]
    losses = [failing[key][1] - slacks[key] for key in failing if failing[key][1] is not None]
    return {'failing': sum(1 for value in values if value < 0), 'worst': min(values),
            'tns': sum(value for value in values if value < 0),
            'loss': sum(losses) / len(losses) if losses else None}


# SESSIONS

def read_session(path, task='timing'):
    results = {'setting': {}, 'ends': {}, 'probe': {}, 'paths': {side: [] for side in SIDES},
               'endpoints': {side: {} for side in SIDES}, 'listed': {side: 0 for side in SIDES},
               'arrivals': {'1': {}, '2': {}}, 'registers': set()}
    lines = path.read_text().splitlines() if path.is_file() else []
    for number, line in enumerate(lines, 1):
        fields = line.split('\t')
        try:
            if fields[0] == 'setting' and len(fields) == 3:
                results['setting'][fields[1]] = fields[2]
            elif fields[0] == 'ends' and len(fields) == 7 and fields[2] in SIDES:
                results['ends'][(fields[1], fields[2])] = {
                    'endpoints': int(fields[3]), 'failing': int(fields[4]), 'tns': float(fields[5]),
                    'worst': float(fields[6])}
            elif fields[0] == 'probe' and len(fields) == 6:
                results['probe'][fields[1]] = {'net': plain(fields[2]), 'max': float(fields[3]),
                                               'min': float(fields[4]), 'pin': float(fields[5])}
            elif fields[0] == 'path' and len(fields) == 13 and fields[1] in SIDES and fields[12] in EDGES:
                paths = results['paths'][fields[1]]
                if int(fields[2]) != len(paths) + 1:
                    raise ValueError
                paths.append({'slack': float(fields[3]), 'before': None if fields[4] == '-' else float(fields[4]),
                              'check': fields[5], 'start': plain(fields[6]), 'end': plain(fields[7]),
                              'launch': fields[8], 'capture': fields[9], 'launch_pin': plain(fields[10]),
                              'capture_pin': plain(fields[11]), 'edge': fields[12], 'nets': []})
            elif fields[0] == 'arrival' and len(fields) == 8 and fields[1] in ('1', '2') and fields[3] in ('0', '1'):
                results['arrivals'][fields[1]][plain(fields[2])] = tuple(
                    None if value == '-' else float(value) for value in fields[4:])
                if fields[3] == '1':
                    results['registers'].add(plain(fields[2]))
            elif fields[0] == 'path_net' and len(fields) == 5 and fields[1] in SIDES:
                paths = results['paths'][fields[1]]
                if int(fields[2]) != len(paths) or fields[3] not in ('launch', 'data', 'capture'):
                    raise ValueError
                paths[-1]['nets'].append((fields[3], plain(fields[4])))
            elif fields[0] == 'end' and len(fields) == 7 and fields[1] in SIDES:
                # An endpoint checked twice under one key keeps its worst slack
                key = (plain(fields[2]), fields[3], fields[4])
                slack = float(fields[5])
                before = None if fields[6] == '-' else float(fields[6])
                results['listed'][fields[1]] += 1
                known = results['endpoints'][fields[1]].get(key)
                if known is None or slack < known[0]:
                    results['endpoints'][fields[1]][key] = (slack, before)
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail(f'cannot read line {number} of {path}')
    if task == 'breakdown':
        missing = [side for side in SIDES if ('2', side) not in results['ends']]
        if missing:
            fail(f'{path} lacks the endpoints of {", ".join(missing)}')
        return results
    missing = [f'{factor} {side}' for factor in ('1', '2') for side in SIDES if (factor, side) not in results['ends']]
    if missing or sorted(results['probe']) != ['1', '2']:
        fail(f'{path} lacks the endpoints of {", ".join(missing) or "no factor"} or a probe line')
    for side in SIDES:
        if results['ends'][('2', side)]['endpoints'] and not results['paths'][side]:
            fail(f'{path} lists no {SIDES[side]} path')
    return results


def most_coupled(path, coupled):
    nets = sorted(((coupled.get(name, 0.0), part, name) for part, name in path['nets']), reverse=True)
    return ', '.join(f'{name} ({part}, {value:.1f} fF)' for value, part, name in nets[:NETS_NAMED] if value > 0) \
        or 'no coupled net'


# CLOCK ARRIVAL CHANGE
# Change of the arrival at a register's clock pin from factor 1 to the factors, late or early, in ns.

def arrival_change(result, pin, edge, late):
    column = EDGES[edge][0 if late else 1]
    before, after = (result['arrivals'][factor].get(pin, (None,) * 4)[column] for factor in ('1', '2'))
    return None if before is None or after is None else after - before


# Setup launches late and captures early, hold the other way round. The launch pin takes the edge of the capture
# pin, since every register of a clock network is clocked on the same edge.
def path_skew(result, path, side):
    launch = arrival_change(result, path['launch_pin'], path['edge'], side == 'max')
    capture = arrival_change(result, path['capture_pin'], path['edge'], side == 'min')
    if launch is None or capture is None:
        return launch, capture, None
    return launch, capture, launch - capture if side == 'max' else capture - launch


def tree_change(result):
    late = early = None
    timed = 0
    for pin, after in result['arrivals']['2'].items():
        before = result['arrivals']['1'].get(pin)
        if pin not in result['registers'] or before is None or all(value is None for value in after):
            continue
        timed += 1
        for edge, (latest, earliest) in EDGES.items():
            if None not in (before[latest], after[latest]):
                change = after[latest] - before[latest]
                if late is None or change > late[0]:
                    late = (change, pin, edge)
            if None not in (before[earliest], after[earliest]):
                change = after[earliest] - before[earliest]
                if early is None or change < early[0]:
                    early = (change, pin, edge)
    return late, early, timed


def ps(value, sign=True):
    if value is None:
        return '-'
    return f'{value * 1e3:+.1f}' if sign else f'{value * 1e3:.1f}'


# REPORT SECTIONS

def source_lines(args, pairs, role_of, work):
    lines = []
    for mode, name in pairs:
        role = role_of[name]
        lines.append(f'# {mode} {name}: {args.spef[role]}, {" ".join(path.name for path in args.libs[role])}, '
                     f'log {work / f"timing_{mode}_{role}.log"}')
    return lines


def probe_lines(results, role_of, probes, coupled):
    lines = ['', '# COUPLING FACTORS ON THE NET OF MOST COUPLING',
             f'# {"mode":<6} {"corner":<16} {"net":<24} {"coupled":>8} {"max at 1":>9} {"max after":>9} '
             f'{"min at 1":>9} {"min after":>9}']
    for (mode, name), result in results.items():
        role = role_of[name]
        probe = result['probe']
        lines.append(f'{mode:<8} {name:<16} {probes[role]:<24} {coupled[role][probes[role]]:>8.2f} '
                     f'{probe["1"]["max"]:>9.2f} {probe["2"]["max"]:>9.2f} {probe["1"]["min"]:>9.2f} '
                     f'{probe["2"]["min"]:>9.2f}')
    return lines


def path_lines(args, pairs, results, role_of, coupled):
    # Setup paths where setup is judged, hold paths at the corner of each mode's worst hold.
    lines = ['', f'# WORST PATHS AT FACTOR {args.late_factor:g}/{args.early_factor:g} (slack at factor 1 in '
             'brackets; most coupled nets on the launch clock, data and capture clock paths)']
    for mode in dict.fromkeys(mode for mode, _ in pairs):
        mine = {name: result for (owner, name), result in results.items() if owner == mode}
        setup = [name for name in mine if role_of[name] in args.setup_corners]
        hold = min(mine, key=lambda name: mine[name]['ends'][('2', 'min')]['worst'])
        for side, names in (('max', setup), ('min', [hold])):
            for name in names:
                lines.append(f'# {mode} {name} {SIDES[side]}')
                for rank, path in enumerate(mine[name]['paths'][side], 1):
                    before = f'{path["before"]:.4f}' if path['before'] is not None else '-'
                    lines.append(f'{rank} {path["slack"]:.4f} ({before}) {path["check"]} {path["start"]} -> '
                                 f'{path["end"]} ({path["launch"]} to {path["capture"]})')
                    lines.append(f'    {most_coupled(path, coupled[role_of[name]])}')
                    if args.clock_arrivals:
                        launch, capture, lost = path_skew(mine[name], path, side)
                        lines.append(f'    clock arrival {ps(launch)} ps at launch {path["launch_pin"]}, '
                                     f'{ps(capture)} ps at capture {path["capture_pin"]}, slack lost to skew '
                                     f'{ps(lost)} ps')
    return lines


def report_lines(args, pairs, role_of, signoff, results, probes, coupled, notes, breakdown, work):
    late, early = args.late_factor, args.early_factor
    factors = f'{late:g}/{early:g}'
    prefix = args.figure_prefix
    lines = [f'# crosstalk delay of {args.database} with {args.label or "the given parasitics"}: late paths with '
             f'every coupling capacitance times {late:g}, early paths times {early:g}']
    if args.report:
        lines.append('# a report, not a check: no slack is judged, and sign-off\'s figures from its own parasitics '
                     'stand beside for reference')
    else:
        lines += [f'# judged: every slack at factor {factors}, the annotation of every net of the layout with a driver '
                  'and a load, and the wire capacitance of each net against sign-off\'s; sign-off\'s slack from its '
                  'own parasitics and factor 1 stand beside for reference',
                  '# wire capacitance bound: ground and coupled, without pins, within '
                  f'{args.capacitance_tolerance:.0%} of sign-off\'s or {args.capacitance_floor_ff:g} fF, whichever is larger'
                  + (f' ({args.capacitance_basis})' if args.capacitance_basis else '')]
    lines.append(f'# sign-off run {args.signoff_dir.resolve()}; setup at {", ".join(args.setup_corners)}, hold at '
                 'every corner; slack and TNS in ns, loss in ps')
    lines += notes
    lines += source_lines(args, pairs, role_of, work)

    def cell(figures):
        return f'{figures["worst"]:>9.4f} {figures["tns"]:>9.3f} {figures["failing"]:>6}'

    lines += ['', f'# SLACK AT FACTOR 1 AND {factors} (worst, TNS and failing endpoints of each)',
              f'# {"mode":<6} {"corner":<16} {"check":<6} {"sign-off":>26} {"factor 1":>26} '
              f'{"factor " + factors:>26}']
    figures = []
    for mode, name in pairs:
        role = role_of[name]
        for side, check in SIDES.items():
            if side == 'max' and role not in args.setup_corners:
                continue
            after = results[(mode, name)]['ends'][('2', side)]
            lines.append(f'{mode:<8} {name:<16} {check:<6} {cell(signoff[(mode, name)][side])} '
                         f'{cell(results[(mode, name)]["ends"][("1", side)])} {cell(after)}')
            figures += [f'FIGURE {prefix}_{check}_{mode}_{role}_ns {after["worst"]:.4f}',
                        f'FIGURE {prefix}_{check}_{mode}_{role}_tns_ns {after["tns"]:.4f}',
                        f'FIGURE {prefix}_{check}_{mode}_{role}_failing {after["failing"]}']
    lines += probe_lines(results, role_of, probes, coupled)
    lines += path_lines(args, pairs, results, role_of, coupled)

    lines += ['', f'# FAILING ENDPOINTS AT FACTOR {factors} BY CAUSE',
              '# each endpoint that fails at the factors, timed again with the factors on the couplings of the '
              'clock networks only (clock), then on those of the other nets only (data); loss is the mean slack '
              'lost from factor 1, and the last columns count the endpoints that lose more to clock or to data '
              'coupling and those that fail only with both',
              f'# {"":<31} {"at " + factors:^22}   {"clock only":^31}   {"data only":^31}   {"more loss":^13} '
              f'{"fail only":>9}',
              f'# {"mode":<6} {"corner":<16} {"check":<6} {"failing":>7} {"TNS":>8} {"loss":>5}   '
              f'{"failing":>7} {"worst":>8} {"TNS":>8} {"loss":>5}   {"failing":>7} {"worst":>8} {"TNS":>8} '
              f'{"loss":>5}   {"clock":>6} {"data":>6} {"with both":>9}']
    if not breakdown:
        lines.append('# no endpoint fails at the factors' if not any(
            results[pair]['ends'][('2', side)]['failing'] for pair in pairs for side in SIDES)
            else '# not timed: no list of clock nets was given')

    def loss(figures):
        return f'{figures["loss"] * 1e3:>5.0f}' if figures['loss'] is not None else f'{"-":>5}'

    worst_lines = []
    for pair in pairs:
        for side, check in SIDES.items():
            if ('clock', pair, side) not in breakdown:
                continue
            clock, data = breakdown[('clock', pair, side)], breakdown[('data', pair, side)]
            ends = results[pair]['endpoints'][side]
            full = summarize(ends, {key: value[0] for key, value in ends.items()})
            role = role_of[pair[1]]
            losses = [(ends[key][1] - clock['slacks'][key], ends[key][1] - data['slacks'][key])
                      for key in ends if ends[key][1] is not None]
            from_clock = sum(1 for one, other in losses if one > other)
            both = sum(1 for key in ends if clock['slacks'][key] >= 0 and data['slacks'][key] >= 0)
            lines.append(f'{pair[0]:<8} {pair[1]:<16} {check:<6} {full["failing"]:>7} {full["tns"]:>8.3f} '
                         f'{loss(full)}   {clock["failing"]:>7} {clock["worst"]:>8.4f} {clock["tns"]:>8.3f} '
                         f'{loss(clock)}   {data["failing"]:>7} {data["worst"]:>8.4f} {data["tns"]:>8.3f} '
                         f'{loss(data)}   {from_clock:>6} {len(losses) - from_clock:>6} {both:>9}')
            figures += [f'FIGURE {prefix}_{check}_{pair[0]}_{role}_clock_only_failing {clock["failing"]}',
                        f'FIGURE {prefix}_{check}_{pair[0]}_{role}_data_only_failing {data["failing"]}',
                        f'FIGURE {prefix}_{check}_{pair[0]}_{role}_clock_only_loss_ps {clock["loss"] * 1e3:.0f}',
                        f'FIGURE {prefix}_{check}_{pair[0]}_{role}_data_only_loss_ps {data["loss"] * 1e3:.0f}']
            worst_lines += [f'# {pair[0]} {pair[1]} {check}',
                            f'# {"factor 1":>7} {"at " + factors:>9} {"clock":>9} {"data":>9}  endpoint (check, group)']
            for key in sorted(ends, key=lambda key: ends[key][0])[:PATHS]:
                before = f'{ends[key][1]:.4f}' if ends[key][1] is not None else '-'
                worst_lines.append(f'{before:>9} {ends[key][0]:>9.4f} {clock["slacks"][key]:>9.4f} '
                                   f'{data["slacks"][key]:>9.4f}  {key[0]} ({key[1]}, {key[2]})')
    if worst_lines:
        lines += ['', f'# WORST FAILING ENDPOINTS AT FACTOR {factors}, SLACK WITH EACH COPY', *worst_lines]

    if args.clock_arrivals:
        lines += ['', f'# CLOCK ARRIVAL CHANGE FROM FACTOR 1 TO {factors} AT THE REGISTERS (ps)',
                  '# largest change of the late arrival at the late factor and of the early arrival at the early '
                  'factor over the clock pins of every register and macro that the timer lists, and the slack '
                  'that the worst path of each check loses to the change of its launch and capture arrivals',
                  f'# {"mode":<6} {"corner":<16} {"pins":>6} {"late":>7} {"early":>7} {"setup":>7} {"hold":>7}  '
                  'pin of the late change; pin of the early change']
        for pair in pairs:
            result = results[pair]
            role = role_of[pair[1]]
            change_late, change_early, timed = tree_change(result)
            if change_late is None or change_early is None:
                fail(f'no clock arrival of a register at both factors in the {pair[0]} {pair[1]} session')
            lost = {}
            for side, check in SIDES.items():
                if result['paths'][side] and (side == 'min' or role in args.setup_corners):
                    lost[side] = path_skew(result, result['paths'][side][0], side)[2]
                    if lost[side] is not None:
                        figures.append(f'FIGURE {prefix}_{check}_{pair[0]}_{role}_worst_path_skew_loss_ps '
                                       f'{lost[side] * 1e3:.1f}')
            lines.append(f'{pair[0]:<8} {pair[1]:<16} {timed:>6} {ps(change_late[0]):>7} {ps(change_early[0]):>7} '
                         f'{ps(lost.get("max")):>7} {ps(lost.get("min")):>7}  {change_late[1]} ({change_late[2]}); '
                         f'{change_early[1]} ({change_early[2]})')
            figures += [f'FIGURE {prefix}_clock_late_change_{pair[0]}_{role}_ps {change_late[0] * 1e3:.1f}',
                        f'FIGURE {prefix}_clock_early_change_{pair[0]}_{role}_ps {change_early[0] * 1e3:.1f}']
    return lines + ['', *figures]


# RE-EXTRACTION AGAINST THE LAYOUT AND SIGN-OFF
# Every net of the layout with a driver and a load must be annotated at each corner, and each net's wire
# capacitance (ground and coupled, without pins) must stay within the bound of the same net's in the sign-off
# parasitics of that corner.

def read_layout_nets(path):
    lines = path.read_text().splitlines() if path.is_file() else []
    words = lines[-1].split() if lines else []
    if len(words) != 2 or words[0] != 'END' or not words[1].isdigit() or int(words[1]) != len(lines) - 1:
        fail(f'the list of layout nets {path} is missing or cut short')
    return {plain(line) for line in lines[:-1]}


def kept_checks(args, pairs, role_of, spefs, work):
    problems = []
    lines = ['', '# RE-EXTRACTION AGAINST THE LAYOUT AND SIGN-OFF',
             f'# wire capacitance in fF; bound {args.capacitance_tolerance:.0%} of sign-off\'s or '
             f'{args.capacitance_floor_ff:g} fF; use is the largest change over its bound',
             f'# {"corner":<8} {"layout":>7} {"unannotated":>11} {"compared":>8} {"over":>5} {"median":>7} '
             f'{"largest":>8} {"largest fF":>10} {"use":>6}  net nearest its bound (sign-off, re-extraction fF)']
    figures = []
    crossover = args.capacitance_floor_ff / args.capacitance_tolerance
    for role in dict.fromkeys(role_of[name] for _, name in pairs):
        mode = next(mode for mode, name in pairs if role_of[name] == role)
        layout = read_layout_nets(work / f'layout_nets_{mode}_{role}.txt')
        spef = spefs[role]
        missing = sorted(name for name in layout if name not in spef['nets'])
        problems += [f'net {name} of the layout, with a driver and a load, is not annotated in {args.spef[role]}'
                     for name in missing[:si_coupling.LISTED]]
        if len(missing) > si_coupling.LISTED:
            problems.append(f'{len(missing)} nets of the layout are not annotated in {args.spef[role]}')

        (value, word), reference = read_totals(args.reference[role])
        unit = value * UNITS_FF[word]
        changes = []
        for name, net in spef['nets'].items():
            if name in reference:
                before, after = reference[name] * unit, net['total'] * spef['unit_ff']
                bound = max(args.capacitance_tolerance * before, args.capacitance_floor_ff)
                changes.append((abs(after - before) / bound, name, before, after))
        if not changes:
            fail(f'no net of {args.spef[role]} is in {args.reference[role]}')
        over = sorted((change for change in changes if change[0] > 1), reverse=True)
        for _, name, before, after in over[:si_coupling.LISTED]:
            problems.append(f'net {name} has {after:.3f} fF of wire capacitance in {args.spef[role]} and {before:.3f} '
                            f'fF in {args.reference[role]} ({(after - before) / before if before else 0:+.1%}), '
                            f'beyond {args.capacitance_tolerance:.0%} or {args.capacitance_floor_ff:g} fF')
        if len(over) > si_coupling.LISTED:
            problems.append(f'{len(over)} nets of {args.spef[role]} differ from sign-off beyond the bound')
        relative = sorted((after - before) / before for _, _, before, after in changes if before > crossover)
        nearest = max(changes)
        largest = max(changes, key=lambda change: abs(change[3] - change[2]))
        lines.append(f'{role:<10} {len(layout):>7} {len(missing):>11} {len(changes):>8} {len(over):>5} '
                     f'{relative[len(relative) // 2] if relative else 0:>+7.2%} '
                     f'{max(relative, key=abs) if relative else 0:>+8.1%} {largest[3] - largest[2]:>+10.2f} '
                     f'{nearest[0]:>6.2f}  {nearest[1]} ({nearest[2]:.2f}, {nearest[3]:.2f})')
        figures += [f'FIGURE {args.figure_prefix}_unannotated_{role} {len(missing)}',
                    f'FIGURE {args.figure_prefix}_capacitance_over_{role} {len(over)}',
                    f'FIGURE {args.figure_prefix}_capacitance_bound_use_{role} {nearest[0]:.3f}']
    lines.append(f'# median and largest relative change over the nets above {crossover:.3g} fF, where the relative '
                 'bound applies; largest fF over every net')
    return problems, lines + ['', *figures]


# MAIN

def main():
    parser = argparse.ArgumentParser(description='Crosstalk delay of the routed layout: each mode and corner of the '
                                     'sign-off run timed with its parasitics as read by sign-off, then with the '
                                     'coupling capacitances multiplied on late and early paths.')
    parser.add_argument('--database', required=True, type=Path, help='routed database')
    for role in CORNERS:
        parser.add_argument(f'--libs-{role}', nargs='+', required=True, type=Path)
        parser.add_argument(f'--spef-{role}', required=True, type=Path,
                            help='parasitics of the sign-off run; the file name gives the corner')
    parser.add_argument('--mode', action='append', required=True, help='NAME=SDC[,SDC]')
    parser.add_argument('--helper', required=True, type=Path, help='the sign-off command\'s SDC helper')
    parser.add_argument('--signoff-dir', required=True, type=Path, help='run folder of the sign-off command')
    parser.add_argument('--only', nargs='+', metavar='MODE/ROLE',
                        help='time only these, such as func/fast; by default every pair that sign-off timed')
    parser.add_argument('--setup-corners', nargs='+', default=['slow'], choices=CORNERS,
                        help='corners whose setup slack is judged; the others are listed')
    parser.add_argument('--late-factor', type=float, default=2.0)
    parser.add_argument('--early-factor', type=float, default=0.0)
    parser.add_argument('--tolerance-ns', type=float, default=TOLERANCE_NS,
                        help='largest difference from sign-off at factor 1')
    parser.add_argument('--scale-coupling', nargs=2, metavar=('NET', 'FACTOR'),
                        help='time a copy of the parasitics in which this net\'s couplings are multiplied; a '
                        'factor such as 300fF sets the net\'s coupled capacitance to that value instead')
    parser.add_argument('--scale-capacitance', nargs=2, metavar=('NET', 'FACTOR'),
                        help='time a copy in which every capacitance of this net, to ground and coupled, is multiplied')
    parser.add_argument('--drop-net', metavar='NET', help='time a copy in which this net is not annotated')
    parser.add_argument('--reference-parasitics', type=Path,
                        help='folder of the sign-off parasitics: the given parasitics are then a re-extraction, '
                        'held to the layout and, net by net, to these, and their factor 1 is not held to sign-off')
    parser.add_argument('--capacitance-tolerance', type=float, default=0.3,
                        help='largest relative change of a net\'s wire capacitance from the reference')
    parser.add_argument('--capacitance-floor-ff', type=float, default=2.0,
                        help='change of a net\'s wire capacitance that is always allowed, in fF')
    parser.add_argument('--capacitance-basis', help='where the bound comes from, for the report')
    parser.add_argument('--extraction-log', type=Path, help='log of the re-extraction, which must have ended')
    parser.add_argument('--clock-arrivals', action='store_true',
                        help='time the clock arrival at every register at both factors and report its change')
    parser.add_argument('--layout-tool', required=True, help='command that runs a script on the routed database')
    parser.add_argument('--report', action='store_true',
                        help='list the slack at both factors beside sign-off\'s and judge none of it; only a '
                        'session or a file that cannot be read fails')
    parser.add_argument('--clock-nets', type=Path,
                        help='with --report: file of the clock nets, one a line, for timing the failing endpoints '
                        'again with the coupling factors on the clock networks only and on the other nets only')
    parser.add_argument('--label', help='name of the parasitics in the report')
    parser.add_argument('--check-name', default=si_coupling.CHECK, help='prefix of the failure messages')
    parser.add_argument('--figure-prefix', default='si_delay')
    parser.add_argument('--jobs', type=int, default=1)
    parser.add_argument('--work', required=True, type=Path)
    parser.add_argument('--out', required=True, type=Path)
    args = parser.parse_args()
    si_coupling.CHECK = args.check_name
    args.kept = args.reference_parasitics is not None
    if args.clock_nets and not (args.report or args.kept):
        fail('--clock-nets needs --report or --reference-parasitics')
    if args.kept and (args.report or not args.extraction_log):
        fail('--reference-parasitics takes --extraction-log and no --report')
    args.libs = {role: [path.resolve() for path in getattr(args, f'libs_{role}')] for role in CORNERS}
    args.spef = {role: getattr(args, f'spef_{role}').resolve() for role in CORNERS}
    args.modes = parse_modes(args.mode)
    args.database, args.helper = args.database.resolve(), args.helper.resolve()
    late, early = args.late_factor, args.early_factor
    corner = {role: args.spef[role].stem for role in CORNERS}

    if args.out.exists():
        args.out.unlink()
    needed = [args.database, args.helper, TCL, *args.spef.values(),
              *(path for paths in args.libs.values() for path in paths),
              *(path for paths in args.modes.values() for path in paths)]
    if args.clock_nets:
        needed.append(args.clock_nets)
    if args.kept:
        args.reference = {role: args.reference_parasitics.resolve() / args.spef[role].name for role in CORNERS}
        needed += [*args.reference.values(), args.extraction_log]
    for path in needed:
        if not path.is_file() or path.stat().st_size == 0:
            fail(f'missing or empty {path}')
    if args.kept:
        log = args.extraction_log.read_text(errors='replace').splitlines()
        errors = [line for line in log if line.startswith(('[ERROR', 'Error'))]
        if errors or not any(line.startswith('SI EXTRACT DONE') for line in log):
            fail(f'the re-extraction did not end cleanly ({args.extraction_log}: '
                 f'{errors[0] if errors else "no SI EXTRACT DONE"})')

    # Every mode and corner that sign-off timed is timed here, unless a few are asked for by name.
    timing = args.signoff_dir.resolve() / 'timing'
    timed = sorted((folder.parent.name, folder.name) for folder in timing.glob('*/*') if folder.is_dir())
    given = [(mode, corner[role]) for mode in args.modes for role in CORNERS]
    if not timed:
        fail(f'no timing of any mode and corner in {timing}')
    for pair in timed:
        if pair not in given:
            fail(f'sign-off timed {pair[0]} at {pair[1]}, for which no constraints or parasitics were given')
    pairs = [pair for pair in given if pair in timed]
    if args.only:
        wanted = set()
        for item in args.only:
            mode, _, role = item.partition('/')
            if role not in CORNERS or (mode, corner[role]) not in pairs:
                fail(f'--only {item} names no mode and corner that sign-off timed')
            wanted.add((mode, corner[role]))
        pairs = [pair for pair in pairs if pair in wanted]
    role_of = {name: role for role, name in corner.items()}
    signoff = {pair: read_signoff(timing / pair[0] / pair[1] / 'sta.tsv') for pair in pairs}

    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    roles = [role for role in CORNERS if any(role_of[name] == role for _, name in pairs)]
    notes = []
    for role in roles:
        if args.scale_coupling:
            net, factor = args.scale_coupling
            copy = work / f'coupling_{args.spef[role].name}'
            change = scale_net(args.spef[role], copy, net, factor)
            notes.append(f'# broken copy {copy}: the couplings under {net} are multiplied by {change["factor"]:.4g}, '
                         f'{change["coupled"][0]:.3f} to {change["coupled"][1]:.3f} fF')
            args.spef[role] = copy
        if args.scale_capacitance:
            net, factor = args.scale_capacitance
            copy = work / f'capacitance_{args.spef[role].name}'
            change = scale_net(args.spef[role], copy, net, float(factor), ground=True)
            notes.append(f'# broken copy {copy}: every capacitance of {net} is multiplied by {change["factor"]:.4g}, '
                         f'its wire capacitance {change["total"][0]:.3f} to {change["total"][1]:.3f} fF')
            args.spef[role] = copy
        if args.drop_net:
            copy = work / f'dropped_{args.spef[role].name}'
            change = drop_net(args.spef[role], copy, args.drop_net)
            notes.append(f'# broken copy {copy}: net {args.drop_net} ({change["total"]:.3f} fF) is left out, with '
                         f'{change["couplings"]} couplings to it under other nets')
            args.spef[role] = copy

    # The net of most coupled capacitance at each corner shows that the factors act.
    spefs = {role: read_spef(args.spef[role]) for role in roles}
    coupled = {role: {name: net['coupled'] * spefs[role]['unit_ff'] for name, net in spefs[role]['nets'].items()}
               for role in roles}
    probes = {role: max(coupled[role], key=lambda name: (coupled[role][name], name)) for role in roles}

    def session(pair):
        mode, name = pair
        role = role_of[name]
        out = work / f'timing_{mode}_{role}.tsv'
        environment = session_environment(args, mode, role, 'timing', out)
        environment.update(SI_PROBE=probes[role], SI_LATE_FACTOR=f'{late:g}', SI_EARLY_FACTOR=f'{early:g}',
                           SI_PATHS=str(PATHS))
        if args.report or args.kept:
            environment['SI_LIST'] = 'failing'
        if args.kept:
            environment['SI_NET_LIST'] = str(work / f'layout_nets_{mode}_{role}.txt')
        if args.clock_arrivals:
            environment['SI_ARRIVALS'] = '1'
        return run_session(args.layout_tool, environment, work / f'timing_{mode}_{role}.log', out,
                           'SI TIMING DONE')

    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, len(pairs)))) as pool:
        errors = dict(zip(pairs, pool.map(session, pairs)))
    faults = [f'the {mode} {name} session {error}' for (mode, name), error in errors.items() if error]
    for fault in faults[1:]:
        print(f'{si_coupling.CHECK} FAIL: {fault}')
    if faults:
        fail(faults[0])
    results = {pair: read_session(work / f'timing_{pair[0]}_{role_of[pair[1]]}.tsv') for pair in pairs}

    # BREAKDOWN
    # The endpoints that fail at the factors are timed again on two copies of the parasitics, one that keeps only
    # the couplings of the clock networks and one that keeps only those of the other nets, so that a failure can
    # be put down to a late or early clock or to slow or fast data.
    reported = {(pair, side) for pair in pairs for side in SIDES
                if side == 'min' or role_of[pair[1]] in args.setup_corners}
    failing = {(pair, side): results[pair]['endpoints'][side] for pair, side in sorted(reported)
               if results[pair]['endpoints'][side]}
    for pair, side in reported:
        counted = results[pair]['ends'][('2', side)]['failing']
        if (args.report or args.kept) and results[pair]['listed'][side] != counted:
            fail(f'{results[pair]["listed"][side]} failing {SIDES[side]} endpoints listed for {pair[0]} {pair[1]}, '
                 f'{results[pair]["ends"][("2", side)]["failing"]} counted')
    for (pair, side), ends in failing.items():
        untimed = [key for key, (_, before) in ends.items() if before is None]
        if untimed:
            fail(f'{len(untimed)} failing {SIDES[side]} endpoints of {pair[0]} {pair[1]} have no slack at factor 1, '
                 f'the first {" ".join(untimed[0])}')
    breakdown = {}
    if args.clock_nets and failing:
        clock_nets = set(plain(line.strip()) for line in args.clock_nets.read_text().splitlines() if line.strip())
        folder = work / 'breakdown'
        folder.mkdir(exist_ok=True)
        copies = {}
        for role in sorted({role_of[pair[1]] for pair, _ in failing}, key=CORNERS.index):
            counts = {}
            for kind in KINDS:
                copies[(kind, role)] = folder / kind / args.spef[role].name
                copies[(kind, role)].parent.mkdir(exist_ok=True)
                counts[kind] = fold_couplings(args.spef[role], copies[(kind, role)],
                                              lambda net, kind=kind: (net in clock_nets) == (kind == 'clock'))
            if counts['clock']['kept'] + counts['data']['kept'] != spefs[role]['lines'] or \
                    counts['clock']['kept'] != counts['data']['folded']:
                fail(f'the copies of {args.spef[role]} keep {counts["clock"]["kept"]} and '
                     f'{counts["data"]["kept"]} of its {spefs[role]["lines"]} coupling lines')
            notes.append(f'# {role}: {counts["clock"]["kept"]} coupling lines under the {len(clock_nets)} clock '
                         f'nets and {counts["data"]["kept"]} under the other nets, each set grounded in the copy of '
                         f'the other (sessions in {folder})')
        jobs = []
        for pair in dict.fromkeys(pair for pair, _ in failing):
            mode, role = pair[0], role_of[pair[1]]
            listing = folder / f'endpoints_{mode}_{role}.tsv'
            listing.write_text(''.join(f'{side}\t{key[0]}\t{key[1]}\t{key[2]}\n'
                                       for (owner, side), ends in failing.items() if owner == pair
                                       for key in ends))
            jobs += [(kind, pair, listing) for kind in KINDS]

        def breakdown_session(job):
            kind, (mode, name), listing = job
            role = role_of[name]
            out = folder / f'{kind}_{mode}_{role}.tsv'
            environment = session_environment(args, mode, role, 'breakdown', out)
            environment.update(SI_SPEF=str(copies[(kind, role)]), SI_ENDPOINTS=str(listing),
                               SI_LATE_FACTOR=f'{late:g}', SI_EARLY_FACTOR=f'{early:g}')
            return run_session(args.layout_tool, environment, folder / f'{kind}_{mode}_{role}.log', out,
                               'SI TIMING DONE')

        with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, len(jobs)))) as pool:
            errors = dict(zip(jobs, pool.map(breakdown_session, jobs)))
        faults = [f'the {kind} {pair[0]} {pair[1]} session {error}' for (kind, pair, _), error in errors.items()
                  if error]
        for fault in faults[1:]:
            print(f'{si_coupling.CHECK} FAIL: {fault}')
        if faults:
            fail(faults[0])
        # The copies are only for these sessions, and each is as large as the parasitics.
        for copy in copies.values():
            copy.unlink()
        for kind, pair, _ in jobs:
            path = folder / f'{kind}_{pair[0]}_{role_of[pair[1]]}.tsv'
            timed = read_session(path, 'breakdown')
            for (owner, side), ends in failing.items():
                if owner != pair:
                    continue
                slacks = {key: value[0] for key, value in timed['endpoints'][side].items()}
                lost = [key for key in ends if key not in slacks]
                if lost:
                    fail(f'{len(lost)} failing {SIDES[side]} endpoints are not timed in {path}, the first '
                         f'{" ".join(lost[0])}')
                breakdown[(kind, pair, side)] = {**summarize(ends, slacks), 'slacks': slacks}

    # JUDGING
    problems = []
    tolerance = args.tolerance_ns
    for (mode, name), result in results.items():
        role = role_of[name]
        where = f'{mode} {name}'
        settings = result['setting']
        if settings.get('crpr') != '1':
            problems.append(f'{where}: clock reconvergence pessimism removal is off ({settings.get("crpr")})')
        if settings.get('analysis') != 'on_chip_variation':
            problems.append(f'{where}: analysis {settings.get("analysis")}, not on-chip variation')
        for side, check in SIDES.items():
            if args.report or args.kept:
                continue
            own, theirs = result['ends'][('1', side)], signoff[(mode, name)][side]
            if abs(own['worst'] - theirs['worst']) > tolerance:
                problems.append(f'{where}: worst {check} slack {own["worst"]:.4f} ns at factor 1, sign-off '
                                f'{theirs["worst"]:.4f} ns')
            if own['endpoints'] != theirs['endpoints'] or own['failing'] != theirs['failing']:
                problems.append(f'{where}: {own["endpoints"]} {check} endpoints with {own["failing"]} failing at '
                                f'factor 1, sign-off {theirs["endpoints"]} with {theirs["failing"]}')
            if abs(own['tns'] - theirs['tns']) > tolerance * max(1, theirs['failing']):
                problems.append(f'{where}: {check} TNS {own["tns"]:.4f} ns at factor 1, sign-off '
                                f'{theirs["tns"]:.4f} ns')
            if own['worst'] < 0:
                problems.append(f'{where}: {check} fails at factor 1 by {-own["worst"]:.4f} ns')

        probe = result['probe']
        expected = coupled[role][probes[role]]
        if probe['1']['net'] != probes[role] or probe['2']['net'] != probes[role]:
            problems.append(f'{where}: the session probed {probe["1"]["net"]}, not {probes[role]}')
        for side, change in (('max', (late - 1) * expected), ('min', (1 - early) * expected)):
            measured = probe['2'][side] - probe['1'][side] if side == 'max' else probe['1'][side] - probe['2'][side]
            if expected <= 0 or abs(measured - change) > PROBE_TOLERANCE * abs(change):
                problems.append(f'{where}: the {side} capacitance of {probes[role]} moves by {measured:.3f} fF with '
                                f'the factors, its coupling gives {change:.3f} fF')

    for (mode, name), result in results.items():
        role = role_of[name]
        for side, check in SIDES.items():
            if args.report or (side == 'max' and role not in args.setup_corners):
                continue
            ends = result['ends'][('2', side)]
            if ends['worst'] < 0:
                path = result['paths'][side][0]
                label = f' on {args.label}' if args.kept and args.label else ''
                problems.append(f'{mode} {name} {check} at factor {late:g}/{early:g}{label}: worst slack '
                                f'{ends["worst"]:.4f} ns, {ends["failing"]} endpoints failing, TNS {ends["tns"]:.4f} ns; worst path '
                                f'{path["start"]} -> {path["end"]} ({path["launch"]} to {path["capture"]}), most '
                                f'coupled nets {most_coupled(path, coupled[role])}')

    if args.report or args.kept:
        if args.only:
            notes.insert(0, f'# only {", ".join(f"{mode} {name}" for mode, name in pairs)} timed, of the '
                            f'{len(timed)} modes and corners of sign-off')
        lines = report_lines(args, pairs, role_of, signoff, results, probes, coupled, notes, breakdown, work)
        if args.kept:
            found, section = kept_checks(args, pairs, role_of, spefs, work)
            problems += found
            lines += section
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text('\n'.join(lines) + '\n')
        print('\n'.join(lines))
        for problem in problems:
            print(f'{si_coupling.CHECK} FAIL: {problem}')
        if problems:
            return 1
        if args.kept:
            print(f'SI DELAY PASS: {len(results)} modes and corners of {args.label or "the re-extraction"} with no '
                  f'negative slack at factor {late:g}/{early:g}, every layout net annotated and within the '
                  f'capacitance bound ({args.out})')
            return 0
        print(f'{si_coupling.CHECK} TIMING DONE: {len(results)} modes and corners at factor 1 and {late:g}/{early:g}, '
              f'{sum(len(ends) for ends in failing.values())} failing endpoints, '
              f'{len(breakdown)} breakdown tables ({args.out})')
        return 0

    # REPORT
    lines = [f'# crosstalk delay of {args.database}: late paths with every coupling capacitance times {late:g}, '
             f'early paths times {early:g}',
             f'# sign-off run {args.signoff_dir.resolve()}, factor 1 held to it within {tolerance * 1e3:g} ps',
             f'# setup judged at {", ".join(args.setup_corners)}, hold at every corner; slack in ns, capacitance in fF']
    if args.only:
        lines.append(f'# only {", ".join(f"{mode} {name}" for mode, name in pairs)} timed, of the {len(timed)} '
                     f'modes and corners of sign-off')
    lines += notes
    lines += source_lines(args, pairs, role_of, work)

    lines += ['', '# FACTOR 1 AGAINST SIGN-OFF (own / sign-off)',
              f'# {"mode":<6} {"corner":<16} {"setup":>19} {"hold":>19} {"TNS setup":>17} {"TNS hold":>17} '
              f'{"failing":>9} {"endpoints":>13}']
    for (mode, name), result in results.items():
        own = {side: result['ends'][('1', side)] for side in SIDES}
        theirs = signoff[(mode, name)]
        lines.append(f'{mode:<8} {name:<16} {own["max"]["worst"]:>9.4f}/{theirs["max"]["worst"]:<9.4f} '
                     f'{own["min"]["worst"]:>9.4f}/{theirs["min"]["worst"]:<9.4f} '
                     f'{own["max"]["tns"]:>8.3f}/{theirs["max"]["tns"]:<8.3f} '
                     f'{own["min"]["tns"]:>8.3f}/{theirs["min"]["tns"]:<8.3f} '
                     f'{own["max"]["failing"] + own["min"]["failing"]:>4}/'
                     f'{theirs["max"]["failing"] + theirs["min"]["failing"]:<4} '
                     f'{own["max"]["endpoints"] + own["min"]["endpoints"]:>6}/'
                     f'{theirs["max"]["endpoints"] + theirs["min"]["endpoints"]:<6}')

    lines += probe_lines(results, role_of, probes, coupled)

    lines += ['', f'# FACTOR {late:g} LATE, {early:g} EARLY (change from factor 1 in ps)',
              f'# {"mode":<6} {"corner":<16} {"setup":>9} {"change":>7} {"hold":>9} {"change":>7} {"TNS setup":>10} '
              f'{"TNS hold":>9} {"failing":>8}  setup']
    for (mode, name), result in results.items():
        role = role_of[name]
        before = {side: result['ends'][('1', side)] for side in SIDES}
        after = {side: result['ends'][('2', side)] for side in SIDES}
        lines.append(f'{mode:<8} {name:<16} {after["max"]["worst"]:>9.4f} '
                     f'{(after["max"]["worst"] - before["max"]["worst"]) * 1e3:>7.1f} {after["min"]["worst"]:>9.4f} '
                     f'{(after["min"]["worst"] - before["min"]["worst"]) * 1e3:>7.1f} {after["max"]["tns"]:>10.4f} '
                     f'{after["min"]["tns"]:>9.4f} {after["max"]["failing"] + after["min"]["failing"]:>8}  '
                     f'{"judged" if role in args.setup_corners else "listed"}')

    lines += path_lines(args, pairs, results, role_of, coupled)

    setup = [result['ends'][('2', 'max')] for (_, name), result in results.items()
             if role_of[name] in args.setup_corners]
    hold = [result['ends'][('2', 'min')] for result in results.values()]
    figures = [f'FIGURE si_delay_hold_ns {min(ends["worst"] for ends in hold):.4f}',
               f'FIGURE si_delay_failing_endpoints {sum(ends["failing"] for ends in setup + hold)}']
    if setup:
        figures.insert(0, f'FIGURE si_delay_setup_ns {min(ends["worst"] for ends in setup):.4f}')
    for (mode, name), result in results.items():
        role = role_of[name]
        for side, check in SIDES.items():
            figures.append(f'FIGURE si_delay_{check}_{mode}_{role}_ns {result["ends"][("2", side)]["worst"]:.4f}')
    lines += ['', *figures]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))

    for problem in problems:
        print(f'{si_coupling.CHECK} FAIL: {problem}')
    if problems:
        return 1
    print(f'SI DELAY PASS: {len(results)} modes and corners, factor 1 within {tolerance * 1e3:g} ps of sign-off, '
          f'no negative slack at factor {late:g}/{early:g} ({args.out})')
    return 0


if __name__ == '__main__':
    sys.exit(main())
