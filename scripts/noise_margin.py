#!/usr/bin/env python3
import argparse
import fcntl
import hashlib
import itertools
import os
import re
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy

CORNERS = {
    'slow': {'vdd': 1.08, 'temperature': 125.0, 'models': 'mos_ss'},
    'typical': {'vdd': 1.20, 'temperature': 25.0, 'models': 'mos_tt'},
    'fast': {'vdd': 1.32, 'temperature': -40.0, 'models': 'mos_ff'},
}
KIT = 'ihp-sg13g2'
SUPPLIES = ('VDD', 'VSS')
STEP = 0.001
RAMP_TIME = 200e-9
SETTLE_TIME = 2e-9
SIMULATION_TIMEOUT = 900
VECTORS_PER_FILE = 40
MOST_LOOPS = 3
COLUMNS = ['cell', 'pin', 'corner', 'vdd', 'vil', 'vih', 'margin_low', 'margin_high', 'margin', 'states', 'node']
CASE_COLUMNS = ['cell', 'pin', 'corner', 'sides', 'state', 'direction', 'level', 'node']

# Lines of the simulator's log that end a run. Gmin and source stepping notes are normal for latches.
SIMULATION_ERRORS = re.compile(r'error|abort|timestep too small|singular matrix|iteration limit|no convergence|'
                               r'cannot|could not|not found|unknown', re.I)


class KitError(RuntimeError):
    pass


# KIT FILES

def kit_paths(pdk_root=None):
    pdk_root = pdk_root or os.environ.get('PDK_ROOT')
    if not pdk_root:
        raise KitError('PDK_ROOT is not set')
    root = Path(pdk_root) / KIT
    paths = {
        'netlist': root / 'libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice',
        'liberty': root / 'libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib',
        'models': root / 'libs.tech/ngspice/models/cornerMOSlv.lib',
        'model_body': root / 'libs.tech/ngspice/models/sg13g2_moslv_mod.lib',
        'spiceinit': root / 'libs.tech/ngspice/.spiceinit',
        'osdi': root / 'libs.tech/ngspice/osdi/psp103.osdi',
    }
    for name, path in paths.items():
        if not path.is_file():
            raise KitError(f'missing kit file {path} ({name})')
    paths['root'] = Path(pdk_root)
    return paths


def read_liberty(path):
    text = re.sub(r'/\*.*?\*/', ' ', Path(path).read_text(), flags=re.S).replace('\\\n', ' ')
    cells = {}
    stack = []
    cell = pin = None
    pattern = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*([^;{}]*);')
    for match in pattern.finditer(text):
        if match.group(1):
            group, name = match.group(1), match.group(2).strip().strip('"')
            stack.append(group)
            if group == 'cell' and len(stack) == 2:
                cell = cells[name] = {'pins': {}, 'sequential': False, 'capacitance': {}}
            elif group == 'pin' and len(stack) == 3 and cell is not None:
                pin = name
            elif group in ('ff', 'latch', 'statetable') and len(stack) == 3 and cell is not None:
                cell['sequential'] = True
        elif match.group(0) == '}':
            if not stack:
                raise KitError(f'unbalanced braces in {path}')
            stack.pop()
            if len(stack) < 3:
                pin = None
            if len(stack) < 2:
                cell = None
        else:
            key, value = match.group(3), match.group(4).strip().strip('"').strip()
            if cell is None:
                continue
            if len(stack) == 3 and stack[-1] == 'pin' and pin and key == 'direction':
                cell['pins'][pin] = value
            elif len(stack) == 3 and stack[-1] == 'pin' and pin and key == 'capacitance':
                try:
                    cell['capacitance'][pin] = float(value)
                except ValueError:
                    raise KitError(f'cannot read the capacitance "{value}" of pin {pin} in {path}')
            elif len(stack) == 2 and key == 'clock_gating_integrated_cell':
                cell['sequential'] = True
    if stack:
        raise KitError(f'unbalanced braces in {path}')
    if not cells:
        raise KitError(f'no cells in {path}')
    return cells


def read_netlist(path):
    lines = []
    for line in Path(path).read_text().splitlines():
        if line.startswith('+') and lines:
            lines[-1] += ' ' + line[1:]
        else:
            lines.append(line)
    cells = {}
    current = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith('*'):
            continue
        keyword = words[0].lower()
        if keyword == '.subckt':
            current = cells[words[1]] = {'ports': words[2:], 'devices': []}
        elif keyword == '.ends':
            current = None
        elif current is None:
            continue
        elif keyword.startswith('x'):
            positional = list(itertools.takewhile(lambda word: '=' not in word, words))
            if len(positional) == 6 and positional[5] in ('sg13_lv_nmos', 'sg13_lv_pmos'):
                current['devices'].append(dict(zip(('name', 'drain', 'gate', 'source', 'bulk', 'model'), positional)))
            elif len(positional) >= 3:
                current['devices'].append({'name': words[0], 'model': positional[-1], 'other': True})
            else:
                raise KitError(f'cannot read line {number} of {path}: {line.strip()}')
        else:
            raise KitError(f'cannot read line {number} of {path}: {line.strip()}')
    return cells


class Kit:
    def __init__(self, pdk_root=None, liberty=None, netlist=None):
        self.paths = kit_paths(pdk_root)
        for name, path in (('liberty', liberty), ('netlist', netlist)):
            if path:
                if not Path(path).is_file():
                    raise KitError(f'missing {name} file {path}')
                self.paths[name] = Path(path).resolve()
        self.liberty = read_liberty(self.paths['liberty'])
        unit = re.search(r'capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(ff|pf)\s*\)',
                         self.paths['liberty'].read_text(), re.I)
        if not unit:
            raise KitError(f'no capacitive_load_unit in {self.paths["liberty"]}')
        self.capacitance_unit = float(unit.group(1)) * (1e-15 if unit.group(2).lower() == 'ff' else 1e-12)
        self.netlist = read_netlist(self.paths['netlist'])
        self.cells = {}
        digest = hashlib.sha256()
        for name in ('netlist', 'models', 'model_body', 'spiceinit', 'osdi'):
            digest.update(self.paths[name].read_bytes())
        self.fingerprint = digest.hexdigest()

    def cell(self, name):
        if name not in self.cells:
            self.cells[name] = Cell(name, self)
        return self.cells[name]


class Cell:
    def __init__(self, name, kit):
        if name not in kit.netlist:
            raise KitError(f'cell {name} is not in the kit netlist {kit.paths["netlist"]}')
        if name not in kit.liberty:
            raise KitError(f'cell {name} is not in the Liberty file {kit.paths["liberty"]}')
        subckt, library = kit.netlist[name], kit.liberty[name]
        self.name = name
        self.ports = subckt['ports']
        others = [device['name'] for device in subckt['devices'] if device.get('other')]
        if others:
            raise KitError(f'cell {name} holds devices other than MOS transistors ({" ".join(others)})')
        self.devices = subckt['devices']
        directions = {pin: direction for pin, direction in library['pins'].items() if direction != 'internal'}
        signal_ports = [port for port in self.ports if port not in SUPPLIES]
        if sorted(port for port in self.ports if port in SUPPLIES) != sorted(SUPPLIES):
            raise KitError(f'cell {name} has ports {" ".join(self.ports)}, not both supplies {" ".join(SUPPLIES)}')
        if sorted(signal_ports) != sorted(directions):
            raise KitError(f'the ports of cell {name} ({" ".join(signal_ports)}) differ from its Liberty pins '
                           f'({" ".join(sorted(directions))})')
        self.inputs = [port for port in signal_ports if directions[port] == 'input']
        self.outputs = [port for port in signal_ports if directions[port] != 'input']
        self.capacitance = library['capacitance']
        self.sequential = library['sequential']
        self.gates = {device['gate'] for device in self.devices}
        self.nodes = sorted({device[terminal] for device in self.devices for terminal in ('drain', 'gate', 'source')}
                            - set(SUPPLIES))
        self.loops = storage_loops(self)
        if self.sequential and not self.loops:
            raise KitError(f'cell {name} is sequential in its Liberty file, but its netlist holds no storage loop')
        if not self.sequential and self.loops:
            raise KitError(f'cell {name} is combinational in its Liberty file, but its netlist holds a storage loop')
        if len(self.loops) > MOST_LOOPS:
            raise KitError(f'cell {name} holds {len(self.loops)} storage loops')

    def signal_nodes(self, pin, every_node=False):
        # Only nodes that drive a gate or leave the cell carry a logic level on. A node inside a series stack that
        # drives no gate can swing by more than the input and still change nothing.
        nodes = [node for node in self.nodes if node not in self.inputs]
        if not every_node:
            nodes = [node for node in nodes if node in self.gates or node in self.outputs]
        return nodes


# STORAGE LOOPS
# Nodes joined through transistor channels form a stage, and a stage drives each stage in which it gates a
# transistor. A strongly connected group of two or more stages stores state. Each group is forced through one
# node, the one that leads out of the group towards the outputs.

def storage_loops(cell):
    parent = {node: node for node in cell.nodes}

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for device in cell.devices:
        ends = [device[terminal] for terminal in ('drain', 'source') if device[terminal] not in SUPPLIES]
        if len(ends) == 2:
            parent[root(ends[0])] = root(ends[1])
    stages = {node: root(node) for node in cell.nodes if node not in cell.inputs}
    edges = {stage: set() for stage in stages.values()}
    for device in cell.devices:
        gate = device['gate']
        if gate not in stages:
            continue
        for terminal in ('drain', 'source'):
            if device[terminal] in stages:
                edges[stages[gate]].add(stages[device[terminal]])
    groups = strongly_connected(edges)
    loops = []
    for group in groups:
        # A single stage that gates itself is a diode-connected device (the tie cells), not storage.
        if len(group) == 1:
            continue
        members = sorted(node for node, stage in stages.items() if stage in group)
        leading = []
        for node in members:
            driven = {stages[device[terminal]] for device in cell.devices if device['gate'] == node
                      for terminal in ('drain', 'source') if device[terminal] in stages}
            if driven - group:
                leading.append(node)
        if not leading:
            leading = [node for node in members if node in cell.gates]
        loops.append(leading[0])
    return sorted(loops)


def strongly_connected(edges):
    index = {}
    low = {}
    stack = []
    on_stack = set()
    groups = []
    counter = itertools.count()

    def visit(start):
        work = [(start, iter(sorted(edges[start])))]
        index[start] = low[start] = next(counter)
        stack.append(start)
        on_stack.add(start)
        while work:
            node, successors = work[-1]
            for successor in successors:
                if successor not in index:
                    index[successor] = low[successor] = next(counter)
                    stack.append(successor)
                    on_stack.add(successor)
                    work.append((successor, iter(sorted(edges[successor]))))
                    break
                if successor in on_stack:
                    low[node] = min(low[node], index[successor])
            else:
                work.pop()
                if work:
                    low[work[-1][0]] = min(low[work[-1][0]], low[node])
                if low[node] == index[node]:
                    group = set()
                    while True:
                        member = stack.pop()
                        on_stack.discard(member)
                        group.add(member)
                        if member == node:
                            break
                    groups.append(group)

    for node in sorted(edges):
        if node not in index:
            visit(node)
    return groups


# SIMULATOR

def spice_number(value):
    return f'{value:.6g}'


def deck_header(title, kit, corner):
    setting = CORNERS[corner]
    return [f'* {title}',
            f'.lib {kit.paths["models"]} {setting["models"]}',
            f'.include {kit.paths["netlist"]}',
            f'.temp {spice_number(setting["temperature"])}',
            f'.options tnom=27',
            f'VDD vdd 0 {spice_number(setting["vdd"])}',
            'VSS vss 0 0']


def write_commands(analysis, vectors, prefix):
    # Long vector lists are split over several files because the simulator's command lines are limited.
    lines = ['set wr_singlescale', 'set wr_vecnames', 'set numdgt=9', analysis]
    files = []
    for start in range(0, len(vectors), VECTORS_PER_FILE):
        chunk = vectors[start:start + VECTORS_PER_FILE]
        name = f'{prefix}_{len(files)}.txt'
        lines.append(f'wrdata {name} {" ".join(chunk)}')
        files.append(name)
    return lines, files


def run_simulator(deck_text, outputs, work, name, kit, simulator='ngspice'):
    """Run a deck in work, or take its outputs from the cache, and return the output paths."""
    work = Path(work)
    key = hashlib.sha256((kit.fingerprint + simulator + deck_text).encode()).hexdigest()[:24]
    cache = work / 'cache' / key
    cache.parent.mkdir(parents=True, exist_ok=True)

    # Callers may run the same deck from several threads or processes, so each deck is run under a lock.
    with open(work / 'cache' / f'{key}.lock', 'w') as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if (cache / 'done').is_file() and all((cache / output).is_file() for output in outputs):
            return [cache / output for output in outputs], True
        runs = work / 'runs' / f'{name}_{key[:8]}'
        if runs.exists():
            shutil.rmtree(runs)
        runs.mkdir(parents=True)
        deck = runs / f'{name}.sp'
        deck.write_text(deck_text)
        # The simulator evaluates devices on two threads unless told otherwise, and the runs go side by side.
        (runs / '.spiceinit').write_text(kit.paths['spiceinit'].read_text() + '\nset num_threads=1\n')
        environment = dict(os.environ, PDK=KIT, PDK_ROOT=str(kit.paths['root']), OMP_NUM_THREADS='1')
        log = runs / f'{name}.log'
        try:
            result = subprocess.run([*shlex.split(simulator), '-b', deck.name], cwd=runs, env=environment,
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=SIMULATION_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise KitError(f'the simulation of {name} took over {SIMULATION_TIMEOUT} s ({deck})')
        except OSError as error:
            raise KitError(f'cannot start the simulator for {name}: {error}')
        log.write_text(result.stdout)
        errors = [line.strip() for line in result.stdout.splitlines() if SIMULATION_ERRORS.search(line)]
        if result.returncode != 0 or errors:
            detail = errors[0] if errors else '\n'.join(result.stdout.splitlines()[-10:])
            raise KitError(f'the simulation of {name} ended with {result.returncode}: {detail} ({log})')
        missing = [output for output in outputs if not (runs / output).is_file()]
        if missing:
            raise KitError(f'the simulation of {name} wrote no {" ".join(missing)} ({log})')
        if cache.exists():
            shutil.rmtree(cache)
        cache.mkdir()
        for output in outputs:
            shutil.move(runs / output, cache / output)
        shutil.copy(deck, cache / deck.name)
        (cache / 'done').write_text(name + '\n')
        return [cache / output for output in outputs], False


def read_vectors(paths, names):
    """Read wrdata files into one table, checking the names and the common scale."""
    columns = {}
    scale = None
    expected = iter(names)
    for path in paths:
        lines = Path(path).read_text().splitlines()
        if len(lines) < 3:
            raise KitError(f'{path} holds no data')
        header = lines[0].split()
        try:
            data = numpy.array([[float(field) for field in line.split()] for line in lines[1:]])
        except ValueError:
            raise KitError(f'cannot read the data of {path}')
        if data.ndim != 2 or data.shape[1] != len(header):
            raise KitError(f'{path} has rows of different lengths')
        if scale is None:
            scale = data[:, 0]
        elif len(data) != len(scale) or not numpy.allclose(data[:, 0], scale, rtol=0, atol=1e-15):
            raise KitError(f'the scale of {path} differs from the first file')
        for column, vector in enumerate(header[1:], 1):
            name = next(expected, None)
            if name is None or vector.lower() != name.lower():
                raise KitError(f'unexpected vector {vector} in {path} (expected {name})')
            columns[name] = data[:, column]
    if next(expected, None) is not None:
        raise KitError(f'{" ".join(str(path) for path in paths)} miss vectors')
    return scale, columns


# SWEEPS
# Every case is one instance of the cell in the same deck: one side-input combination and, for a sequential
# cell, one forced state. All instances share the swept source.

def side_combinations(cell, pin):
    sides = [port for port in cell.inputs if port != pin]
    return sides, list(itertools.product((0, 1), repeat=len(sides)))


def state_assignments(cell):
    if not cell.loops:
        return [None]
    return list(itertools.product((0, 1), repeat=len(cell.loops)))


def sweep_cases(cell, pin):
    sides, combinations = side_combinations(cell, pin)
    cases = []
    for levels in combinations:
        for state in state_assignments(cell):
            label = ','.join(f'{side}={level}' for side, level in zip(sides, levels)) or '-'
            state_label = '-' if state is None else \
                ','.join(f'{node}={level}' for node, level in zip(cell.loops, state))
            cases.append({'sides': dict(zip(sides, levels)), 'state': state, 'label': label,
                          'state_label': state_label})
    return cases


def instance_lines(cell, pin, case, number, source):
    connections = []
    for port in cell.ports:
        if port == pin:
            connections.append(source)
        elif port in SUPPLIES:
            connections.append(port.lower())
        elif port in case['sides']:
            connections.append('vdd' if case['sides'][port] else 'vss')
        else:
            connections.append(f'o{number}_{port}')
    return [f'X{number} {" ".join(connections)} {cell.name}']


def node_vector(cell, node, number):
    if node in cell.outputs:
        return f'v(o{number}_{node})'.lower()
    return f'v(x{number}.{node})'.lower()


def build_deck(cell, pin, corner, kit, every_node=False, ramp=False):
    vdd = CORNERS[corner]['vdd']
    cases = sweep_cases(cell, pin)
    nodes = cell.signal_nodes(pin, every_node)
    title = f'noise margin of {cell.name} pin {pin}, {corner} corner'
    lines = deck_header(title, kit, corner)
    instances = []
    if cell.loops or ramp:
        # The storage nodes are held by the initial conditions at the operating point and then released, so
        # that each case starts from its forced state. The swept input ramps slowly enough to be quasi-static.
        stop = SETTLE_TIME + RAMP_TIME
        lines.append(f'VUP up 0 PWL(0 0 {spice_number(SETTLE_TIME)} 0 {spice_number(stop)} {spice_number(vdd)})')
        lines.append(f'VDOWN down 0 PWL(0 {spice_number(vdd)} {spice_number(SETTLE_TIME)} {spice_number(vdd)} '
                     f'{spice_number(stop)} 0)')
        conditions = []
        for direction in ('up', 'down'):
            for case in cases:
                number = len(instances)
                instances.append((direction, case, number))
                lines += instance_lines(cell, pin, case, number, direction)
                for node, level in zip(cell.loops, case['state'] or ()):
                    conditions.append(f'{node_vector(cell, node, number)}={spice_number(vdd * level)}')
        for start in range(0, len(conditions), 8):
            lines.append('.ic ' + ' '.join(conditions[start:start + 8]))
        # Gear integration, because the trapezoidal rule rings on the small internal nodes after the release. A
        # weak shunt on every node and a tighter tolerance, because the flops at mid-level clock otherwise stop on
        # a time step too small (sg13g2_dfrbpq_2 at the slow corner).
        lines.append('.options method=gear rshunt=1e12 reltol=1e-4')
        maximum_step = RAMP_TIME * STEP / vdd
        analysis = f'tran {spice_number(maximum_step)} {spice_number(stop)} 0 {spice_number(maximum_step)}'
        vectors = ['v(up)', 'v(down)'] + [node_vector(cell, node, number) for _, _, number in instances
                                          for node in nodes]
        commands, outputs = write_commands(analysis, vectors, 'ramp')
        lines += ['.control'] + commands + ['quit', '.endc', '.end']
        return '\n'.join(lines) + '\n', {'kind': 'ramp', 'instances': instances, 'nodes': nodes, 'vectors': vectors,
                                         'outputs': outputs, 'vdd': vdd}
    lines.append('VIN in 0 0')
    for case in cases:
        number = len(instances)
        instances.append((None, case, number))
        lines += instance_lines(cell, pin, case, number, 'in')
    vectors = [node_vector(cell, node, number) for _, _, number in instances for node in nodes]
    up, up_outputs = write_commands(f'dc VIN 0 {spice_number(vdd)} {spice_number(STEP)}', vectors, 'up')
    down, down_outputs = write_commands(f'dc VIN {spice_number(vdd)} 0 {spice_number(-STEP)}', vectors, 'down')
    lines += ['.control'] + up + down[3:] + ['quit', '.endc', '.end']
    return '\n'.join(lines) + '\n', {'kind': 'dc', 'instances': instances, 'nodes': nodes, 'vectors': vectors,
                                     'outputs': up_outputs + down_outputs, 'up': up_outputs, 'down': down_outputs,
                                     'vdd': vdd}


def unity_level(levels, voltages):
    """The first input level along the sweep at which the node's gain reaches 1, or None."""
    gain = numpy.abs(numpy.diff(voltages) / numpy.diff(levels))
    crossing = numpy.flatnonzero(gain >= 1.0)
    if len(crossing) == 0:
        return None
    index = crossing[0]
    middle = (levels[:-1] + levels[1:]) / 2
    if index == 0:
        return float(middle[0])
    before, after = gain[index - 1], gain[index]
    return float(middle[index - 1] + (1.0 - before) / (after - before) * (middle[index] - middle[index - 1]))


def resample(levels, voltages, vdd, rising):
    # Ramp samples come at the simulator's own time points. Gains are taken on a fixed grid of input levels so
    # that two close time points cannot make a large gain out of noise.
    grid = numpy.arange(0.0, vdd + STEP / 2, STEP)
    if not rising:
        levels, voltages, grid = levels[::-1], voltages[::-1], grid[::-1]
    if numpy.any(numpy.diff(levels) < -1e-9):
        raise KitError('the ramp input is not monotonic')
    order = numpy.argsort(levels, kind='stable')
    return grid, numpy.interp(grid, levels[order], voltages[order])


def case_levels(cell, pin, corner, kit, work, simulator, every_node=False, ramp=False):
    deck, plan = build_deck(cell, pin, corner, kit, every_node, ramp)
    name = f'{cell.name}__{pin}__{corner}'
    paths, cached = run_simulator(deck, plan['outputs'], work, name, kit, simulator)
    vdd = plan['vdd']
    results = []
    if plan['kind'] == 'dc':
        sweeps = {}
        for direction, outputs in (('up', plan['up']), ('down', plan['down'])):
            chosen = [path for path in paths if path.name in outputs]
            scale, columns = read_vectors(chosen, plan['vectors'])
            expected = int(round(vdd / STEP)) + 1
            if len(scale) != expected or abs(scale[0] - (0 if direction == 'up' else vdd)) > 1e-9:
                raise KitError(f'the {direction} sweep of {name} holds {len(scale)} points, expected {expected}')
            sweeps[direction] = (scale, columns)
        for _, case, number in plan['instances']:
            for direction in ('up', 'down'):
                scale, columns = sweeps[direction]
                results.append(case_result(cell, plan, case, number, direction, scale, columns, vdd))
    else:
        scale, columns = read_vectors(paths, plan['vectors'])
        if abs(scale[-1] - SETTLE_TIME - RAMP_TIME) > 1e-12:
            raise KitError(f'the ramp of {name} stopped at {scale[-1]:.4g} s')
        ramp = scale >= SETTLE_TIME
        for direction, case, number in plan['instances']:
            levels = columns[f'v({direction})'][ramp]
            grid_columns = {}
            for node in plan['nodes']:
                vector = node_vector(cell, node, number)
                grid, grid_columns[vector] = resample(levels, columns[vector][ramp], vdd, direction == 'up')
            results.append(case_result(cell, plan, case, number, direction, grid, grid_columns, vdd))
    return results, cached, deck


def case_result(cell, plan, case, number, direction, scale, columns, vdd):
    best = None
    for node in plan['nodes']:
        level = unity_level(scale, columns[node_vector(cell, node, number)])
        if level is None:
            continue
        margin = level if direction == 'up' else vdd - level
        if best is None or margin < best[0]:
            best = (margin, level, node)
    return {'case': case, 'direction': direction, 'margin': None if best is None else best[0],
            'level': None if best is None else best[1], 'node': None if best is None else best[2]}


def pin_margin(cell, pin, corner, kit, work, simulator, every_node=False, ramp=False):
    if pin not in cell.inputs:
        raise KitError(f'{pin} is not an input pin of {cell.name} (inputs {" ".join(cell.inputs)})')
    if pin not in cell.gates:
        raise KitError(f'pin {pin} of {cell.name} reaches no transistor gate in the kit netlist')
    results, cached, _ = case_levels(cell, pin, corner, kit, work, simulator, every_node, ramp)
    vdd = CORNERS[corner]['vdd']
    sides = {}
    for direction in ('up', 'down'):
        moved = [result for result in results if result['direction'] == direction and result['margin'] is not None]
        if not moved:
            raise KitError(f'{cell.name} pin {pin} at {corner}: no node reaches unity gain in any {direction} sweep')
        sides[direction] = min(moved, key=lambda result: result['margin'])
    low, high = sides['up'], sides['down']
    worst = low if low['margin'] <= high['margin'] else high
    states = worst['case']['label'] if worst['case']['state'] is None else \
        f"{worst['case']['label']};{worst['case']['state_label']}"
    row = {'cell': cell.name, 'pin': pin, 'corner': corner, 'vdd': vdd, 'vil': low['level'], 'vih': high['level'],
           'margin_low': low['margin'], 'margin_high': high['margin'], 'margin': worst['margin'],
           'states': states, 'node': worst['node']}
    return row, results, cached


# PINS

def read_pins(path, pairs, verilog, kit):
    wanted = []
    if path:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise KitError(f'cannot read {path}: {error}')
        for number, line in enumerate(lines, 1):
            if not line.strip() or line.startswith('#'):
                continue
            fields = line.split('\t')
            if len(fields) != 2 or not all(field.strip() for field in fields):
                raise KitError(f'cannot read line {number} of {path}: "{line}"')
            wanted.append((fields[0].strip(), fields[1].strip()))
    for pair in pairs or []:
        if pair.count(':') != 1:
            raise KitError(f'--pin {pair} is not CELL:PIN')
        wanted.append(tuple(pair.split(':')))
    if verilog:
        try:
            text = Path(verilog).read_text()
        except OSError as error:
            raise KitError(f'cannot read {verilog}: {error}')
        used = sorted(set(re.findall(r'^\s*(\w+)\s+\S+\s*\(', text, re.M)) & set(kit.netlist))
        if not used:
            raise KitError(f'no kit cell is instantiated in {verilog}')
        for name in used:
            wanted += [(name, pin) for pin in kit.cell(name).inputs]
    if not wanted:
        raise KitError('no pins given (--pins FILE, --pin CELL:PIN or --cells-from NETLIST)')
    return list(dict.fromkeys(wanted))


def broken_netlist(kit, pair, work):
    """A copy of the cell netlist in which the pin gates one dummy transistor and nothing else."""
    cell_name, pin = pair.split(':')
    cell = kit.cell(cell_name)
    if pin not in cell.inputs:
        raise KitError(f'{pin} is not an input pin of {cell_name}')
    lines = []
    inside = False
    for line in kit.paths['netlist'].read_text().splitlines():
        words = line.split()
        if words[:1] == ['.subckt']:
            inside = words[1] == cell_name
        elif inside and words[:1] == ['.ends']:
            lines.append(f'XBROKEN VSS {pin} VSS VSS sg13_lv_nmos w=420n l=130n ng=1 m=1')
            inside = False
        elif inside and len(words) > 2 and words[0].startswith('X') and words[2] == pin:
            words[2] = 'VSS'
            line = ' '.join(words)
        lines.append(line)
    path = Path(work) / 'broken_cells.spice'
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text('\n'.join(lines) + '\n')
    return path


def format_value(value):
    if isinstance(value, float):
        return f'{value:.4f}'
    return str(value)


def margins(pairs, corners, work, jobs=1, kit=None, simulator='ngspice', every_node=False, ramp=False):
    """Noise margins of (cell, pin) pairs at the given corners: rows, the cases behind them and cache hits."""
    kit = kit or Kit()
    for corner in corners:
        if corner not in CORNERS:
            raise KitError(f'unknown corner {corner} (known: {" ".join(CORNERS)})')
    for cell_name, pin in pairs:
        cell = kit.cell(cell_name)
        if pin not in cell.inputs:
            raise KitError(f'{pin} is not an input pin of {cell_name} (inputs {" ".join(cell.inputs)})')
    tasks = [(kit.cell(cell_name), pin, corner) for cell_name, pin in pairs for corner in corners]

    # Longest decks first, so that the scan flops' ramps do not finish last on their own
    def cost(task):
        cell = task[0]
        return -(2 ** len(cell.inputs)) * len(state_assignments(cell)) * (10 if cell.loops or ramp else 1)

    futures = {}
    with ThreadPoolExecutor(max_workers=max(1, jobs)) as pool:
        for task in sorted(tasks, key=cost):
            futures[task] = pool.submit(pin_margin, *task, kit, work, simulator, every_node, ramp)
        outcomes = []
        faults = []
        for task in tasks:
            try:
                outcomes.append(futures[task].result())
            except KitError as error:
                faults.append(str(error))
    if faults:
        raise KitError('\n'.join(faults))
    return outcomes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--pins')
    parser.add_argument('--pin', action='append')
    parser.add_argument('--cells-from')
    parser.add_argument('--corners', nargs='+', default=['slow', 'fast'])
    parser.add_argument('--work', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--jobs', type=int, default=1)
    parser.add_argument('--pdk-root')
    parser.add_argument('--liberty')
    parser.add_argument('--simulator', default='ngspice')
    parser.add_argument('--every-node', action='store_true')
    parser.add_argument('--ramp', action='store_true')
    parser.add_argument('--break-pin')
    args = parser.parse_args()
    work = Path(args.work)
    try:
        kit = Kit(args.pdk_root, args.liberty)
        if args.break_pin:
            kit = Kit(args.pdk_root, args.liberty, broken_netlist(kit, args.break_pin, work))
        pairs = read_pins(args.pins, args.pin, args.cells_from, kit)
        outcomes = margins(pairs, args.corners, work, args.jobs, kit, args.simulator, args.every_node, args.ramp)
    except KitError as error:
        for line in str(error).splitlines():
            print(f'NOISE MARGIN FAIL: {line}')
        return 1
    rows = [row for row, _, _ in outcomes]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, 'w') as table:
        table.write('\t'.join(COLUMNS) + '\n')
        for row in rows:
            table.write('\t'.join(format_value(row[column]) for column in COLUMNS) + '\n')
    with open(work / 'cases.tsv', 'w') as table:
        table.write('\t'.join(CASE_COLUMNS) + '\n')
        for row, results, _ in outcomes:
            for result in results:
                level = '-' if result['level'] is None else f'{result["level"]:.4f}'
                table.write('\t'.join([row['cell'], row['pin'], row['corner'], result['case']['label'],
                                       result['case']['state_label'], result['direction'], level,
                                       result['node'] or '-']) + '\n')
    cached = sum(1 for _, _, hit in outcomes if hit)
    print(f'FIGURE noise_margin_pins {len(rows)} ({cached} from the cache)')
    for corner in args.corners:
        worst = min((row for row in rows if row['corner'] == corner), key=lambda row: row['margin'])
        print(f'FIGURE noise_margin_worst_{corner} {worst["margin"]:.4f} V ({worst["margin"] / worst["vdd"]:.3f} of '
              f'VDD, {worst["cell"]} {worst["pin"]}, {worst["states"]}, node {worst["node"]})')
    print(f'NOISE MARGIN: {len(rows)} margins in {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
