#!/usr/bin/env python3
import argparse
import hashlib
import itertools
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from noise_margin import CORNERS, Kit, KitError, deck_header, read_vectors, run_simulator, spice_number

START = 100e-12
QUIET_TOLERANCE = 0.05
DECAYED = 0.5
LONGEST_RETRIES = 5
SETTLE_PROBE = 1e-9
RAMP_PIECES = 20
BREAK_GRID = 1e-13
# A victim with hundreds of aggressors can make the step collapse at a ramp corner with the tight tolerance, so
# such a run is repeated once at the simulator's default.
RELTOL = (1e-4, 1e-3)
MOST_STEPS = 20000
VICTIM_KEYS = {'net', 'quiet', 'driver', 'resistors', 'grounded', 'couplings', 'aggressors', 'receivers'}


class VictimError(KitError):
    pass


# VICTIM

def number(value, what, positive=False):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not numpy.isfinite(value):
        raise VictimError(f'{what} is not a number ({value!r})')
    if value < 0 or (positive and value == 0):
        raise VictimError(f'{what} must be {"positive" if positive else "zero or more"} ({value!r})')
    return float(value)


def check_victim(victim, kit, corner):
    if not isinstance(victim, dict):
        raise VictimError('the victim is not a JSON object')
    missing = VICTIM_KEYS - set(victim)
    if missing:
        raise VictimError(f'the victim lacks {" ".join(sorted(missing))}')
    net = victim['net']
    if victim['quiet'] not in (0, 1) or isinstance(victim['quiet'], bool):
        raise VictimError(f'{net}: quiet must be 0 or 1')
    vdd = CORNERS[corner]['vdd']
    if 'vdd' in victim and abs(number(victim['vdd'], f'{net}: vdd') - vdd) > 1e-3:
        raise VictimError(f'{net}: vdd {victim["vdd"]} differs from the {corner} corner supply {vdd}')
    driver = victim['driver']
    if not isinstance(driver, dict) or 'node' not in driver:
        raise VictimError(f'{net}: the driver has no node')
    if 'hold_ohms' in driver:
        number(driver['hold_ohms'], f'{net}: driver hold_ohms', positive=True)
    else:
        for key in ('cell', 'output', 'inputs'):
            if key not in driver:
                raise VictimError(f'{net}: the driver has no {key}')
        cell = kit.cell(driver['cell'])
        if driver['output'] not in cell.outputs:
            raise VictimError(f'{net}: {driver["output"]} is not an output of {cell.name}')
        given = driver['inputs']
        if not isinstance(given, dict) or sorted(given) != sorted(cell.inputs):
            raise VictimError(f'{net}: the driver inputs {sorted(given) if isinstance(given, dict) else given} '
                              f'are not those of {cell.name} ({" ".join(cell.inputs)})')
        for pin, level in given.items():
            if level not in (0, 1) or isinstance(level, bool):
                raise VictimError(f'{net}: driver input {pin} must be 0 or 1')

    # Every node hangs on the driver through the resistors
    links = defaultdict(set)
    for entry in victim['resistors']:
        if len(entry) != 3:
            raise VictimError(f'{net}: resistor {entry} is not [node_a, node_b, ohms]')
        first, second, ohms = entry
        number(ohms, f'{net}: resistor {first} {second}', positive=True)
        links[str(first)].add(str(second))
        links[str(second)].add(str(first))
    reached = {str(driver['node'])}
    frontier = [str(driver['node'])]
    while frontier:
        for neighbour in links[frontier.pop()]:
            if neighbour not in reached:
                reached.add(neighbour)
                frontier.append(neighbour)
    nodes = set(links) | reached
    for entry in victim['grounded']:
        if len(entry) != 2:
            raise VictimError(f'{net}: grounded capacitor {entry} is not [node, farads]')
        number(entry[1], f'{net}: capacitance at {entry[0]}')
        nodes.add(str(entry[0]))
    aggressors = victim['aggressors']
    if not isinstance(aggressors, dict):
        raise VictimError(f'{net}: aggressors is not an object')
    for name, aggressor in aggressors.items():
        if name == net:
            raise VictimError(f'{net}: the net is its own aggressor')
        if not isinstance(aggressor, dict) or 'slew_s' not in aggressor:
            raise VictimError(f'{net}: aggressor {name} has no slew_s')
        number(aggressor['slew_s'], f'{net}: slew of aggressor {name}', positive=True)
    if not victim['couplings']:
        raise VictimError(f'{net}: no coupling capacitors')
    for entry in victim['couplings']:
        if len(entry) != 3:
            raise VictimError(f'{net}: coupling {entry} is not [victim_node, aggressor_net, farads]')
        if entry[1] not in aggressors:
            raise VictimError(f'{net}: coupling at {entry[0]} names aggressor {entry[1]}, which has no slew')
        number(entry[2], f'{net}: coupling at {entry[0]} to {entry[1]}')
        nodes.add(str(entry[0]))
    if not victim['receivers']:
        raise VictimError(f'{net}: no receivers')
    for receiver in victim['receivers']:
        for key in ('node', 'instance', 'cell', 'pin', 'cap_f'):
            if key not in receiver:
                raise VictimError(f'{net}: a receiver has no {key}')
        number(receiver['cap_f'], f'{net}: pin capacitance of {receiver["instance"]}')
        nodes.add(str(receiver['node']))
    floating = sorted(nodes - reached)
    if floating:
        raise VictimError(f'{net}: node {floating[0]} is not connected to the driver node {driver["node"]} '
                          f'({len(floating)} such nodes)')
    return sorted(reached)


# DECK

def driver_state(cell, output, inputs, quiet, corner, kit, work, simulator):
    """Initial conditions of a sequential driver that make its output hold the quiet level."""
    if not cell.loops:
        return {}
    vdd = CORNERS[corner]['vdd']
    states = list(itertools.product((0, 1), repeat=len(cell.loops)))
    lines = deck_header(f'state of {cell.name}', kit, corner)
    conditions = []
    for index, state in enumerate(states):
        connections = []
        for port in cell.ports:
            if port in ('VDD', 'VSS'):
                connections.append(port.lower())
            elif port in inputs:
                connections.append('vdd' if inputs[port] else 'vss')
            else:
                connections.append(f'o{index}_{port}')
        lines.append(f'X{index} {" ".join(connections)} {cell.name}')
        conditions += [f'v(x{index}.{node})={spice_number(vdd * level)}'.lower()
                       for node, level in zip(cell.loops, state)]
    lines.append('.ic ' + ' '.join(conditions))
    lines.append('.options method=gear')
    vectors = [f'v(o{index}_{output})'.lower() for index in range(len(states))]
    lines += ['.control', 'set wr_singlescale', 'set wr_vecnames', 'set numdgt=9',
              f'tran {spice_number(SETTLE_PROBE / 100)} {spice_number(SETTLE_PROBE)}',
              f'wrdata state_0.txt {" ".join(vectors)}', 'quit', '.endc', '.end']
    name = f'state_{cell.name}_{output}_{corner}_' + \
        ''.join(str(inputs[pin]) for pin in cell.inputs)
    paths, _ = run_simulator('\n'.join(lines) + '\n', ['state_0.txt'], work, name, kit, simulator)
    _, columns = read_vectors(paths, vectors)

    # A state that holds the level from the start comes first. With an asynchronous reset asserted every state
    # settles to the same level, and one that starts at the other level leaves the driver off it at the glitch.
    deviations = [numpy.abs(columns[vector] - vdd * quiet) for vector in vectors]
    for index, state in enumerate(states):
        if deviations[index].max() < QUIET_TOLERANCE * vdd:
            return dict(zip(cell.loops, state))
    for index, state in enumerate(states):
        if deviations[index][-1] < QUIET_TOLERANCE * vdd:
            return dict(zip(cell.loops, state))
    raise VictimError(f'{cell.name} with inputs {inputs} holds {output} at '
                      f'{quiet} in no state of its storage nodes {" ".join(cell.loops)}')


def build_deck(victim, nodes, corner, kit, stop, maximum_step, state, reltol=RELTOL[0]):
    vdd = CORNERS[corner]['vdd']
    quiet = victim['quiet']
    names = {node: f'v{index}' for index, node in enumerate(nodes)}
    aggressor_names = {name: f'a{index}' for index, name in enumerate(sorted(victim['aggressors']))}
    driver = victim['driver']
    lines = deck_header(f'glitch on {victim["net"]}, {corner} corner, quiet {quiet}', kit, corner)

    # Driver
    if 'hold_ohms' in driver:
        lines.append(f'RHOLD {names[str(driver["node"])]} {"vdd" if quiet else "vss"} '
                     f'{spice_number(driver["hold_ohms"])}')
    else:
        connections = []
        for port in kit.cell(driver['cell']).ports:
            if port in ('VDD', 'VSS'):
                connections.append(port.lower())
            elif port == driver['output']:
                connections.append(names[str(driver['node'])])
            elif port in driver['inputs']:
                connections.append('vdd' if driver['inputs'][port] else 'vss')
            else:
                connections.append(f'open_{port}')
        lines.append(f'XDRIVER {" ".join(connections)} {driver["cell"]}')
        if state:
            lines.append('.ic ' + ' '.join(f'v(xdriver.{node})={spice_number(vdd * level)}'.lower()
                                           for node, level in state.items()))

    # Extracted network
    for index, (first, second, ohms) in enumerate(victim['resistors']):
        lines.append(f'R{index} {names[str(first)]} {names[str(second)]} {spice_number(ohms)}')
    for index, (node, farads) in enumerate(victim['grounded']):
        if farads > 0:
            lines.append(f'CG{index} {names[str(node)]} 0 {spice_number(farads)}')
    for index, (node, aggressor, farads) in enumerate(victim['couplings']):
        if farads > 0:
            lines.append(f'CC{index} {names[str(node)]} {aggressor_names[aggressor]} {spice_number(farads)}')
    for index, receiver in enumerate(victim['receivers']):
        if receiver['cap_f'] > 0:
            lines.append(f'CR{index} {names[str(receiver["node"])]} 0 {spice_number(receiver["cap_f"])}')

    # Aggressors, each a linear ramp whose 10 to 90 % time is its slew. The ramp is written in short pieces
    # because each corner is a break point of the simulator, which keeps its steps short on the edge. Corner
    # times are floored to BREAK_GRID, because corners of two aggressors a femtosecond apart made the step
    # collapse (timestep too small) on victims with hundreds of aggressors. Flooring only moves an edge earlier.
    low, high = (vdd, 0.0) if quiet else (0.0, vdd)
    for name, source in aggressor_names.items():
        ramp = victim['aggressors'][name]['slew_s'] / 0.8
        points = {0.0: low}
        for piece in range(RAMP_PIECES + 1):
            time = math.floor((START + ramp * piece / RAMP_PIECES) / BREAK_GRID + 1e-6) * BREAK_GRID
            points[time] = low + (high - low) * piece / RAMP_PIECES
        lines.append(f'V{source} {source} 0 PWL(' + ' '.join(f'{spice_number(time)} {spice_number(level)}'
                                                             for time, level in sorted(points.items())) + ')')

    lines.append(f'.options method=gear reltol={reltol:g}')
    # Only the driver's node and the receivers' nodes are written, since nothing else is read and a full set of a
    # long net's nodes takes megabytes a run.
    kept = [str(victim['driver']['node'])] + [str(receiver['node']) for receiver in victim['receivers']]
    vectors = [f'v({names[node]})' for node in dict.fromkeys(kept)]
    lines += ['.control', 'set wr_singlescale', 'set wr_vecnames', 'set numdgt=9',
              f'tran {spice_number(maximum_step)} {spice_number(stop)} 0 {spice_number(maximum_step)}']
    outputs = []
    for start in range(0, len(vectors), 40):
        outputs.append(f'glitch_{len(outputs)}.txt')
        lines.append(f'wrdata {outputs[-1]} {" ".join(vectors[start:start + 40])}')
    lines += ['quit', '.endc', '.end']
    return '\n'.join(lines) + '\n', names, vectors, outputs


# SIMULATION

def time_constants(victim):
    wire_ohms = sum(entry[2] for entry in victim['resistors'])
    total_farads = sum(entry[1] for entry in victim['grounded']) + sum(entry[2] for entry in victim['couplings']) \
        + sum(receiver['cap_f'] for receiver in victim['receivers'])
    hold_ohms = victim['driver'].get('hold_ohms', 0.0)
    return wire_ohms * total_farads, hold_ohms * total_farads, total_farads


def simulate(victim, corner, work, kit=None, simulator='ngspice'):
    """Peak deviation from the quiet level at every receiver of one victim net."""
    if corner not in CORNERS:
        raise VictimError(f'unknown corner {corner} (known: {" ".join(CORNERS)})')
    kit = kit or Kit()
    work = Path(work)
    nodes = check_victim(victim, kit, corner)
    vdd = CORNERS[corner]['vdd']
    quiet = victim['quiet']
    state = {}
    driver = victim['driver']
    if 'hold_ohms' not in driver:
        state = driver_state(kit.cell(driver['cell']), driver['output'], driver['inputs'], quiet, corner, kit, work,
                             simulator)

    wire_tau, hold_tau, total_farads = time_constants(victim)
    ramps = [aggressor['slew_s'] / 0.8 for aggressor in victim['aggressors'].values()]
    coupling = sum(entry[2] for entry in victim['couplings'])
    settle = max(4 * max(ramps), 20 * wire_tau, 5 * hold_tau, 500e-12)
    safe = re.sub(r'[^A-Za-z0-9_]', '_', str(victim['net']))[:60]
    digest = hashlib.sha256(str(victim['net']).encode()).hexdigest()[:8]

    for _ in range(LONGEST_RETRIES):
        stop = START + max(ramps) + settle
        maximum_step = max(min(ramps) / RAMP_PIECES, stop / MOST_STEPS)
        for reltol in RELTOL:
            deck, names, vectors, outputs = build_deck(victim, nodes, corner, kit, stop, maximum_step, state, reltol)
            try:
                paths, cached = run_simulator(deck, outputs, work, f'{safe}_{digest}_{corner}', kit, simulator)
                break
            except KitError as error:
                if 'Timestep too small' not in str(error) or reltol == RELTOL[-1]:
                    raise
        times, columns = read_vectors(paths, vectors)
        if abs(times[-1] - stop) > 1e-3 * stop:
            raise VictimError(f'{victim["net"]}: the simulation stopped at {times[-1]:.4g} s, not {stop:.4g} s')
        quiet_level = vdd * quiet
        before = times <= START
        after = times >= START
        driver_level = columns[f'v({names[str(driver["node"])]})'][before][-1]
        if abs(driver_level - quiet_level) > QUIET_TOLERANCE * vdd:
            raise VictimError(f'{victim["net"]}: the driver holds its node at {driver_level:.3f} V, not at the '
                              f'quiet level {quiet_level:.3f} V')
        receivers = []
        settled = True
        for receiver in victim['receivers']:
            wave = columns[f'v({names[str(receiver["node"])]})']
            deviation = (wave - quiet_level) * (1 if quiet == 0 else -1)
            index = int(numpy.argmax(numpy.where(after, deviation, -numpy.inf)))
            peak = max(float(deviation[index]), 0.0)
            if deviation[-1] > DECAYED * peak and peak > 1e-3:
                settled = False
            receivers.append({'node': receiver['node'], 'instance': receiver['instance'], 'cell': receiver['cell'],
                              'pin': receiver['pin'], 'peak_v': peak, 'time_s': float(times[index] - START),
                              'level_v': float(wave[index])})
        if settled:
            break
        settle *= 4
    else:
        raise VictimError(f'{victim["net"]}: the glitch had not decayed to half its peak {stop:.3g} s after it began')

    worst = max(receivers, key=lambda receiver: receiver['peak_v'])
    deck_path = (paths[0].parent / f'{safe}_{digest}_{corner}.sp').resolve()
    return {'net': victim['net'], 'corner': corner, 'vdd': vdd, 'quiet': quiet, 'receivers': receivers,
            'worst': worst, 'bound_v': vdd * coupling / total_farads if total_farads else 0.0,
            'coupling_f': coupling, 'total_f': total_farads, 'driver_level_v': float(driver_level),
            'driver_state': state, 'stop_s': stop, 'maximum_step_s': maximum_step, 'reltol': reltol,
            'deck': str(deck_path),
            'cached': cached}


# SELF-TEST
# A line of 1 kohm and 50 fF in ten sections, coupled by 50 fF to one aggressor with a 50 ps slew and read by a
# sg13g2_buf_1 at its far end. The driven peak must stay below the charge-sharing bound, and with only a weak
# hold resistor left it must come within 2 % of it. The broken twin halves the bound, which the weak hold must
# then exceed.

def line_victim(kit, quiet, driver):
    sections = 10
    nodes = [f'line:{index}' for index in range(sections + 1)]
    receiver_cap = kit.cell('sg13g2_buf_1').capacitance['A']
    if driver == 'buf_1':
        holder = {'cell': 'sg13g2_buf_1', 'output': 'X', 'node': nodes[0], 'inputs': {'A': quiet}}
    elif driver == 'reset':
        # A reset synchronizer's last stage held in reset: both storage states settle to 0, but only one starts there.
        holder = {'cell': 'sg13g2_sdfrbpq_1', 'output': 'Q', 'node': nodes[0],
                  'inputs': {'CLK': 0, 'D': 0, 'RESET_B': 0, 'SCD': 0, 'SCE': 0}}
    else:
        holder = {'hold_ohms': 1e6, 'node': nodes[0]}
    return {'net': f'line_{driver}_{quiet}', 'quiet': quiet,
            'driver': holder,
            'resistors': [[nodes[index], nodes[index + 1], 1000.0 / sections] for index in range(sections)],
            'grounded': [[node, 50e-15 / sections] for node in nodes[1:]],
            'couplings': [[node, 'aggressor', 50e-15 / sections] for node in nodes[1:]],
            'aggressors': {'aggressor': {'slew_s': 50e-12}},
            'receivers': [{'node': nodes[-1], 'instance': 'receiver', 'cell': 'sg13g2_buf_1', 'pin': 'A',
                           'cap_f': receiver_cap * kit.capacitance_unit}]}


def self_test(corners, work, kit, simulator, broken=False):
    faults = []
    print(f'{"corner":8} {"driver":8} {"quiet":5} {"peak V":>8} {"time ps":>8} {"bound V":>8} {"ratio":>6}')
    for corner in corners:
        for driver, quiet in list(itertools.product(('buf_1', 'hold'), (0, 1))) + [('reset', 0)]:
            victim = line_victim(kit, quiet, driver)
            (work / 'victims').mkdir(parents=True, exist_ok=True)
            (work / 'victims' / f'{victim["net"]}.json').write_text(json.dumps(victim, indent=1) + '\n')
            result = simulate(victim, corner, work, kit, simulator)
            peak, bound = result['worst']['peak_v'], result['bound_v']
            if broken:
                bound /= 2
            ratio = peak / bound
            print(f'{corner:8} {driver:8} {quiet:5} {peak:8.4f} {result["worst"]["time_s"] * 1e12:8.1f} '
                  f'{bound:8.4f} {ratio:6.3f}')
            if ratio >= 1.0:
                faults.append(f'{victim["net"]} at {corner}: peak {peak:.4f} V over the bound {bound:.4f} V')
            if driver == 'hold' and ratio < 0.98:
                faults.append(f'{victim["net"]} at {corner}: peak {peak:.4f} V with a weak hold, under 0.98 of '
                              f'the bound {bound:.4f} V')
    if faults:
        raise VictimError('\n'.join(faults))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--victim')
    parser.add_argument('--corner', choices=sorted(CORNERS))
    parser.add_argument('--work', required=True)
    parser.add_argument('--out')
    parser.add_argument('--pdk-root')
    parser.add_argument('--simulator', default='ngspice')
    parser.add_argument('--self-test', nargs='*', metavar='CORNER')
    parser.add_argument('--break-bound', action='store_true')
    args = parser.parse_args()
    try:
        kit = Kit(args.pdk_root)
        if args.self_test is not None:
            self_test(args.self_test or ['slow', 'fast'], Path(args.work), kit, args.simulator, args.break_bound)
            print('GLITCH SIM: self-test passes')
            return 0
        if not (args.victim and args.corner and args.out):
            raise VictimError('--victim, --corner and --out are needed')
        try:
            victim = json.loads(Path(args.victim).read_text())
        except (OSError, ValueError) as error:
            raise VictimError(f'cannot read {args.victim}: {error}')
        result = simulate(victim, args.corner, args.work, kit, args.simulator)
    except KitError as error:
        for line in str(error).splitlines():
            print(f'GLITCH SIM FAIL: {line}')
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(result, indent=1) + '\n')
    worst = result['worst']
    print(f'GLITCH SIM: {result["net"]} at {args.corner}: {worst["peak_v"]:.4f} V at {worst["instance"]} '
          f'{worst["pin"]} ({worst["time_s"] * 1e12:.1f} ps after the aggressors start), bound '
          f'{result["bound_v"]:.4f} V')
    return 0


if __name__ == '__main__':
    sys.exit(main())
