#!/usr/bin/env python3
import argparse
import hashlib
import itertools
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import threading
import time
from collections import Counter, defaultdict, deque
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TCL = Path(__file__).resolve().parent / 'si_glitch.tcl'
CORNERS = ('slow', 'fast')
CLASSES = ('clock', 'reset', 'scan enable', 'test mode', 'sram enable')
SESSION_TIMEOUT = 1800
MARGIN_TIMEOUT = 7200
SIMULATION_TIMEOUT = 1800
NET_COLUMNS = ['net', 'type', 'clock', 'value', 'drivers', 'slew_s']
PIN_COLUMNS = ['net', 'pin', 'cell', 'side', 'cap_f', 'asynchronous']
MARGIN_COLUMNS = ['cell', 'pin', 'corner', 'vdd', 'vil', 'vih', 'margin_low', 'margin_high', 'margin', 'states', 'node']
VOLTAGE_TOLERANCE = 0.001
LISTED = 20
WORST = 10


# The failure lines name the parasitics set where the check judges more than one.
FAIL_PREFIX = 'SI GLITCH FAIL: '


def complain(message):
    print(f'{FAIL_PREFIX}{message}')


def fail(message):
    raise SystemExit(f'{FAIL_PREFIX}{message}')


def plain(name):
    return name.replace('\\', '')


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
# One timer session for each mode and corner, each with one corner loaded as the sign-off timer has it.

def run_session(args, mode, corner, tables):
    key = f'{mode}_{corner}'
    log = tables / f'{key}.log'
    nets = tables / f'nets_{key}.tsv'
    pins = tables / f'pins_{key}.tsv'
    for path in (nets, pins):
        if path.exists():
            path.unlink()
    environment = dict(os.environ, GLITCH_LIBS=' '.join(map(str, args.libs[corner])),
                       GLITCH_DATABASE=str(args.database), GLITCH_SPEF=str(args.spef[corner]),
                       GLITCH_SDC_HELPER=str(args.sdc_helper), GLITCH_SDC=str(args.modes[mode]),
                       GLITCH_MODE=mode, GLITCH_CORNER=args.spef[corner].stem, GLITCH_ROLE=corner,
                       GLITCH_NETS=str(nets), GLITCH_PINS=str(pins))
    try:
        result = subprocess.run([*shlex.split(args.layout_tool), str(TCL)], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, cwd=ROOT, env=environment,
                                timeout=SESSION_TIMEOUT)
    except subprocess.TimeoutExpired:
        return key, f'the {mode} session at the {corner} corner took over {SESSION_TIMEOUT} s', None
    except OSError as error:
        return key, f'cannot start the {mode} session at the {corner} corner: {error}', None
    log.write_text(result.stdout)
    text = result.stdout
    errors = [line for line in text.splitlines() if line.startswith('[ERROR') or line.startswith('Error')]
    if result.returncode != 0 or errors:
        tail = '\n'.join(text.splitlines()[-15:])
        return key, f'the {mode} session at the {corner} corner ended with {result.returncode} ({log})\n{tail}', None
    counts = {}
    for label in ('NETS', 'PINS', 'CLOCK NETS'):
        found = re.findall(rf'^GLITCH {label} (\d+)$', text, re.M)
        if len(found) != 1:
            return key, f'the {mode} session at the {corner} corner did not finish its tables ({log})', None
        counts[label.lower().replace(' ', '_')] = int(found[0])
    slack = re.findall(r'^GLITCH SLACK setup (\S+) hold (\S+)$', text, re.M)
    record = {'log': str(log), 'spef': str(args.spef[corner]), 'sdc': str(args.modes[mode]),
              'libs': [str(path) for path in args.libs[corner]], **counts,
              'setup_s': float(slack[0][0]) if slack else None, 'hold_s': float(slack[0][1]) if slack else None}
    return key, None, record


def run_sessions(args, tables):
    tables.mkdir(parents=True, exist_ok=True)
    manifest_path = tables / 'tables.json'
    if manifest_path.exists():
        manifest_path.unlink()
    jobs = [(mode, corner) for mode in args.modes for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, len(jobs)))) as pool:
        results = list(pool.map(lambda job: run_session(args, *job, tables), jobs))
    faults = [error for _, error, _ in results if error]
    for error in faults[1:]:
        complain(error)
    if faults:
        fail(faults[0])
    manifest = {'database': str(args.database), 'modes': {mode: str(path) for mode, path in args.modes.items()},
                'sessions': {key: record for key, _, record in results}}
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
    if rows is not None and len(table) != rows:
        fail(f'{path} holds {len(table)} rows, its session wrote {rows}')
    return table


def read_session(tables, key, record):
    nets = {}
    for row in read_table(tables / f'nets_{key}.tsv', NET_COLUMNS, record['nets']):
        name = plain(row['net'])
        if name in nets:
            fail(f'net {name} twice in the {key} table')
        try:
            slew = None if row['slew_s'] == '-' else float(row['slew_s'])
            drivers = int(row['drivers'])
        except ValueError:
            fail(f'cannot read the row of net {name} in the {key} table')
        if row['value'] not in ('0', '1', 'X'):
            fail(f'net {name} has the logic value "{row["value"]}" in the {key} table')
        nets[name] = {'type': row['type'], 'clock': row['clock'] == '1', 'value': row['value'],
                      'drivers': drivers, 'slew': slew}
    pins = []
    for row in read_table(tables / f'pins_{key}.tsv', PIN_COLUMNS, record['pins']):
        try:
            cap = None if row['cap_f'] == '-' else float(row['cap_f'])
        except ValueError:
            fail(f'cannot read the row of pin {row["pin"]} in the {key} table')
        if row['side'] not in ('driver', 'load') or plain(row['net']) not in nets:
            fail(f'cannot read the row of pin {row["pin"]} in the {key} table')
        pins.append((plain(row['net']), row['pin'], row['cell'], row['side'], cap, row['asynchronous'] == '1'))
    flagged = sum(1 for net in nets.values() if net['clock'])
    if flagged != record['clock_nets']:
        fail(f'the {key} table marks {flagged} clock network nets, its session found {record["clock_nets"]}')
    return nets, pins


def read_tables(tables, args):
    manifest_path = tables / 'tables.json'
    try:
        manifest = json.loads(manifest_path.read_text())
        records = manifest['sessions']
    except (OSError, ValueError, KeyError) as error:
        fail(f'cannot read the table record {manifest_path}: {error}')
    sessions = {}
    for mode in args.modes:
        for corner in CORNERS:
            key = f'{mode}_{corner}'
            if key not in records:
                fail(f'no {mode} session at the {corner} corner in {manifest_path}')
            if records[key]['libs'] != [str(Path(path).resolve()) for path in args.libs[corner]]:
                fail(f'the {key} tables in {tables} were made with other Liberty files')
            sessions[(mode, corner)] = read_session(tables, key, records[key])
    first_nets, first_pins = sessions[(next(iter(args.modes)), CORNERS[0])]
    shape = [row[:4] for row in first_pins]
    for (mode, corner), (nets, pins) in sessions.items():
        if set(nets) != set(first_nets) or [row[:4] for row in pins] != shape:
            fail(f'the {mode} tables at the {corner} corner hold other nets or pins than the first session\'s')
    return manifest, sessions


# DESIGN GRAPH

class Design:
    def __init__(self, sessions, modes):
        self.sessions = sessions
        self.modes = modes
        nets, pins = sessions[(modes[0], CORNERS[0])]
        self.nets = nets
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.cells = {}
        self.asynchronous = set()
        self.net_of = {}
        for net, pin, cell, side, _, asynchronous in pins:
            self.net_of[pin] = net
            instance = None if pin.startswith('port:') else pin.rsplit('/', 1)[0]
            if instance:
                self.cells[instance] = cell
            if side == 'driver':
                if net in self.driver:
                    fail(f'net {net} has more than one driver ({self.driver[net]} and {pin})')
                self.driver[net] = pin
                if instance:
                    self.outputs[instance].append(net)
            else:
                self.loads[net].append(pin)
                if instance:
                    self.inputs[instance].append((pin.rsplit('/', 1)[1], net))
            if asynchronous:
                self.asynchronous.add(pin)
        self.capacitance = {}
        for corner in CORNERS:
            self.capacitance[corner] = {pin: cap for _, pin, _, _, cap, _ in sessions[(modes[0], corner)][1]}

    def port_net(self, port):
        found = [net for net, pin in self.driver.items() if pin == f'port:{port}']
        if len(found) != 1:
            fail(f'{len(found)} nets driven by port {port}')
        return found[0]

    def instance(self, pin):
        return None if pin.startswith('port:') else pin.rsplit('/', 1)[0]

    def tree(self, start, passes):
        # Every net reached from start through the instances that passes() lets through.
        found = [start]
        seen = {start}
        for net in found:
            for pin in self.loads[net]:
                instance = self.instance(pin)
                if instance and passes(instance, net):
                    for output in self.outputs[instance]:
                        if output not in seen:
                            seen.add(output)
                            found.append(output)
        return found


# VICTIMS

def select_victims(design, args, liberty_pins):
    buffer = re.compile(args.buffer_pattern)
    classes = {name: [] for name in CLASSES}
    notes = []

    # CLOCK NETWORK
    # The union of both modes, since case analysis can stop a clock in one of them.
    for (mode, corner), (nets, _) in design.sessions.items():
        in_mode = sorted(name for name, net in nets.items() if net['clock'])
        if not in_mode:
            fail(f'no clock network net in the {mode} session at the {corner} corner')
        notes.append(f'clock network nets in {mode} at {corner}: {len(in_mode)}')
    clock_nets = sorted({name for nets, _ in design.sessions.values() for name, net in nets.items() if net['clock']})
    for port in args.clock_ports:
        if design.port_net(port) not in clock_nets:
            fail(f'the net of clock port {port} is not in the clock network')
    classes['clock'] = clock_nets

    # SRAM PINS
    macros = sorted(instance for instance, cell in design.cells.items() if cell in args.macros)
    if len(macros) != args.macro_count:
        fail(f'{len(macros)} macros of {" ".join(args.macros)} in the tables, not {args.macro_count}')
    clock_set = set(clock_nets)
    sram_nets = []
    for instance in macros:
        pins = dict(design.inputs[instance])
        for pin in liberty_pins['clock'][design.cells[instance]]:
            if pin not in pins:
                fail(f'clock pin {pin} of macro {instance} is not connected')
            if pins[pin] not in clock_set:
                fail(f'the net {pins[pin]} on {instance}/{pin} is not in the clock network')
        for pin in liberty_pins['enable'][design.cells[instance]]:
            if pin not in pins:
                fail(f'enable pin {pin} of macro {instance} is not connected')
            sram_nets.append(pins[pin])
    classes['sram enable'] = list(dict.fromkeys(sram_nets))

    # TEST MODE AND SCAN ENABLE
    def through_buffers(instance, net):
        return bool(buffer.fullmatch(design.cells[instance]))

    test_mode = design.tree(design.port_net(args.test_mode_port), through_buffers)
    classes['test mode'] = test_mode
    classes['scan enable'] = design.tree(design.port_net(args.scan_enable_port), through_buffers)

    # RESETS
    # From each synchronizer's last register through buffers, inverters and any gate that test mode also feeds
    # (the reset bypass), keeping only the nets on a path to a set or clear pin.
    test_set = set(test_mode)

    def reset_passes(instance, net):
        if through_buffers(instance, net):
            return True
        return any(other in test_set for pin, other in design.inputs[instance] if other != net)

    reset_pins = {}
    reset_nets = []
    reached_pins = set()
    for register in args.reset_synchronizers:
        pattern = re.compile(re.escape(register) + r'(\$\S*)?')
        found = [instance for instance in design.cells if pattern.fullmatch(instance)]
        if len(found) != 1:
            fail(f'{len(found)} registers named {register} in the tables, not one')
        outputs = design.outputs[found[0]]
        if len(outputs) != 1:
            fail(f'the synchronizer register {found[0]} drives {len(outputs)} nets, not one')
        reached = design.tree(outputs[0], reset_passes)
        feeds = defaultdict(set)
        for net in reached:
            for pin in design.loads[net]:
                instance = design.instance(pin)
                if instance:
                    for output in design.outputs[instance]:
                        if output in reached:
                            feeds[net].add(output)
        ending = {net: [pin for pin in design.loads[net] if pin in design.asynchronous] for net in reached}
        useful = {net for net in reached if ending[net]}
        changed = True
        while changed:
            changed = False
            for net in reached:
                if net not in useful and feeds[net] & useful:
                    useful.add(net)
                    changed = True
        pins = sorted({pin for net in useful for pin in ending[net]})
        if not pins:
            fail(f'no set or clear pin behind the synchronizer register {found[0]}')
        reset_pins[register] = (found[0], len(pins), len(useful), len(reached) - len(useful))
        reset_nets.extend(net for net in reached if net in useful)
        reached_pins.update(pins)
    classes['reset'] = list(dict.fromkeys(reset_nets))

    # Set and clear pins that no synchronizer reaches, by whether their net ever switches
    outside = defaultdict(list)
    for pin in sorted(design.asynchronous - reached_pins):
        net = design.net_of[pin]
        held = all(nets[net]['value'] != 'X' for nets, _ in design.sessions.values())
        outside['held' if held else 'switching'].append(pin)
    notes.append(f'set and clear pins outside the reset trees: {len(outside["held"])} on nets held at one level in '
                 f'every mode (tied), {len(outside["switching"])} on other nets: '
                 + ' '.join(outside['switching'][:WORST]) + (' ...' if len(outside['switching']) > WORST else ''))

    # One class for each net, in the order of CLASSES
    victims = {}
    overlaps = Counter()
    for name in CLASSES:
        for net in classes[name]:
            if net in victims:
                overlaps[(victims[net], name)] += 1
            else:
                victims[net] = name
    return victims, reset_pins, overlaps, notes


# LIBERTY
# Pin directions, functions and storage of the cells that drive victims, and the macro pins.

def liberty_groups(text, kind):
    groups = {}
    for match in re.finditer(rf'^\s*{kind}\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{{', text, re.M):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
                if depth == 0:
                    groups[match.group(1)] = text[match.end():index]
                    break
    return groups


def top_level(body):
    # The body of a group without its inner groups, and the inner groups as (kind, name, body).
    flat = []
    inner = []
    index = 0
    while index < len(body):
        match = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{').search(body, index)
        if not match:
            flat.append(body[index:])
            break
        flat.append(body[index:match.start()])
        depth = 0
        for end in range(match.end() - 1, len(body)):
            if body[end] == '{':
                depth += 1
            elif body[end] == '}':
                depth -= 1
                if depth == 0:
                    break
        inner.append((match.group(1), match.group(2).strip().strip('"'), body[match.end():end]))
        index = end + 1
    return ''.join(flat), inner


def attribute(text, name):
    match = re.search(rf'\b{name}\s*:\s*("(?:[^"\\]|\\.)*"|[^;]+);', text, re.S)
    if not match:
        return None
    return match.group(1).strip().strip('"').replace('\\\n', ' ').replace('\\', '')


class LibertyCells:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            text = Path(path).read_text()
            for name, body in liberty_groups(text, 'cell').items():
                self.cells.setdefault(name, body)

    def cell(self, name):
        if name not in self.cells:
            fail(f'no Liberty for cell {name}')
        _, inner = top_level(self.cells[name])
        pins = {}
        storage = []
        for kind, label, body in inner:
            if kind == 'pin':
                flat, _ = top_level(body)
                pins[label] = {'direction': attribute(flat, 'direction'), 'function': attribute(flat, 'function'),
                               'state_function': attribute(flat, 'state_function'),
                               'internal_node': attribute(flat, 'internal_node')}
            elif kind in ('ff', 'latch'):
                flat, _ = top_level(body)
                names = [part.strip().strip('"') for part in label.split(',')]
                storage.append({'kind': kind, 'state': names[0], 'inverse': names[1] if len(names) > 1 else None,
                                **{key: attribute(flat, key) for key in
                                   ('clocked_on', 'next_state', 'clear', 'preset', 'enable', 'data_in')}})
            elif kind == 'statetable':
                columns = [part.strip().strip('"').split() for part in label.split(',')]
                table = attribute(body, 'table')
                if table is None or len(columns) != 2:
                    fail(f'cannot read the state table of cell {name}')
                rows = [[part.split() for part in row.split(':')] for row in table.split(',')]
                storage.append({'kind': 'statetable', 'inputs': columns[0], 'state': columns[1][0], 'rows': rows})
        return pins, storage

    def pins_matching(self, name, pattern, direction='input'):
        pins, _ = self.cell(name)
        return sorted(pin for pin, info in pins.items()
                      if info['direction'] == direction and re.fullmatch(pattern, pin))


# Boolean functions of Liberty: ! and ' for not, * & and juxtaposition for and, + | for or, ^ for xor.
def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_][\w\[\]\.]*|[01]|[()!'*&+|^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return not primary()
        if token == '(':
            value = disjunction()
            if take() != ')':
                raise ValueError(expression)
        elif token in ('0', '1'):
            value = token == '1'
        elif token in values:
            value = bool(values[token])
        else:
            raise KeyError(token)
        while peek() == "'":
            take()
            value = not value
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            value = primary() and value
        return value

    def exclusive():
        value = conjunction()
        while peek() == '^':
            take()
            value = value != conjunction()
        return value

    def disjunction():
        value = exclusive()
        while peek() in ('+', '|'):
            take()
            value = exclusive() or value
        return value

    result = disjunction()
    if position != len(tokens):
        raise ValueError(expression)
    return result


def holding_inputs(liberty, cell, output, quiet):
    # Input levels that hold output at quiet in a steady state. Where the cell stores a state, the stored value
    # must agree with what its inputs would load, and a choice that forces the state (a clear, a preset, an open
    # latch or a defined table row) is taken first, so that the simulator finds one DC solution.
    pins, storage = liberty.cell(cell)
    if output not in pins or pins[output]['direction'] != 'output':
        fail(f'{cell} has no output {output}')
    expression = pins[output]['function'] or pins[output]['state_function']
    if expression is None:
        fail(f'{cell}/{output} has no function in the Liberty')
    inputs = sorted(pin for pin, info in pins.items() if info['direction'] == 'input')
    states = [item['state'] for item in storage]
    best = None
    for levels in itertools.product((0, 1), repeat=len(inputs) + len(states)):
        values = dict(zip(inputs + states, levels))
        forced_all = True
        consistent = True
        for item in storage:
            state = values[item['state']]
            if item.get('inverse'):
                values[item['inverse']] = 1 - state
            forced, next_value = storage_next(item, values)
            if next_value == 'conflict' or next_value is not None and next_value != state:
                consistent = False
            forced_all = forced_all and forced
        if not consistent:
            continue
        try:
            level = evaluate(expression, values)
        except (KeyError, ValueError, IndexError):
            fail(f'cannot evaluate the function "{expression}" of {cell}/{output}')
        if int(level) != quiet:
            continue
        rank = (0 if forced_all else 1, levels)
        if best is None or rank < best[0]:
            best = (rank, {pin: values[pin] for pin in inputs})
    if best is None:
        if not inputs:
            return None
        fail(f'no input levels hold {cell}/{output} at {quiet}')
    return best[1]


def storage_next(item, values):
    # (forced, value) that the stored bit takes with these inputs; value None where it holds.
    if item['kind'] in ('ff', 'latch'):
        clear = item['clear'] and evaluate(item['clear'], values)
        preset = item['preset'] and evaluate(item['preset'], values)
        if clear and preset:
            return True, 'conflict'
        if clear:
            return True, 0
        if preset:
            return True, 1
        if item['kind'] == 'latch':
            if item['enable'] and evaluate(item['enable'], values):
                return True, int(evaluate(item['data_in'], values))
            return False, None
        # A register holds between edges, so its state must be the one that the next edge loads.
        return False, int(evaluate(item['next_state'], values)) if item['next_state'] else None
    row = table_row(item, values)
    if row is None:
        return False, None
    level = row[2][0] if row[2] else '-'
    if level in ('L', 'H'):
        return True, int(level == 'H')
    # A holding row must hold what the table loads once its controlling inputs turn over.
    turned = dict(values)
    for pin, entry in zip(item['inputs'], row[0]):
        if entry in ('L', 'H'):
            turned[pin] = int(entry == 'L')
    other = table_row(item, turned)
    level = other[2][0] if other and other[2] else '-'
    return False, int(level == 'H') if level in ('L', 'H') else None


def table_row(item, values):
    for row in item['rows']:
        if len(row) != 3 or len(row[0]) != len(item['inputs']):
            fail(f'cannot read a state table row {row}')
        match = all(level not in ('L', 'H') or values[pin] == (level == 'H')
                    for pin, level in zip(item['inputs'], row[0]))
        current = row[1][0] if row[1] else '-'
        if current in ('L', 'H') and values[item['state']] != (current == 'H'):
            match = False
        if match:
            return row
    return None


# PARASITICS

class Parasitics:
    def __init__(self, path, wanted):
        self.path = path
        self.names = {}
        self.net_index = {}
        self.pin_net = {}
        self.details = {}
        self.coupling_lines = 0
        self.coupling_nonzero = 0
        c_unit = r_unit = None
        section = net = detail = None
        try:
            handle = open(path)
        except OSError as error:
            fail(f'cannot read {path}: {error}')
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                try:
                    section, net, detail, units = self.read_line(words, section, net, detail, wanted)
                except (ValueError, IndexError, KeyError):
                    fail(f'cannot read line {number} of {path}')
                c_unit = units.get('c', c_unit)
                r_unit = units.get('r', r_unit)
        if c_unit is None or r_unit is None:
            fail(f'no *C_UNIT or *R_UNIT in {path}')
        if not self.net_index:
            fail(f'no *D_NET in {path}')
        self.c_unit = c_unit
        self.r_unit = r_unit

    def read_line(self, words, section, net, detail, wanted):
        head = words[0]
        units = {}
        if head.startswith('*') and not head[1:2].isdigit():
            if head == '*C_UNIT':
                units['c'] = float(words[1]) * {'PF': 1e-12, 'FF': 1e-15}[words[2].upper()]
            elif head == '*R_UNIT':
                units['r'] = float(words[1]) * {'OHM': 1.0, 'KOHM': 1e3}[words[2].upper()]
            elif head in ('*NAME_MAP', '*PORTS'):
                section = head
            elif head == '*D_NET':
                net = self.name(words[1])
                if net in self.net_index:
                    fail(f'net {net} twice in {self.path}')
                self.net_index[net] = words[1]
                section = '*D_NET'
                detail = None
                if net in wanted:
                    detail = {'pins': [], 'grounded': [], 'couplings': [], 'resistors': []}
                    self.details[net] = detail
            elif head in ('*CONN', '*CAP', '*RES'):
                if net is None:
                    raise ValueError(head)
                section = head
            elif head == '*END':
                section = net = detail = None
            elif head in ('*P', '*I'):
                if section != '*CONN':
                    raise ValueError(head)
                pin = self.name(words[1])
                self.pin_net[pin] = net
                if detail is not None:
                    detail['pins'].append((pin, words[2]))
            elif section not in (None, '*NAME_MAP', '*PORTS'):
                raise ValueError(head)
            else:
                section = None
            return section, net, detail, units
        if section == '*NAME_MAP':
            self.names[head] = plain(words[1])
        elif section == '*PORTS':
            pass
        elif section == '*CAP' and len(words) == 4:
            self.coupling_lines += 1
            value = float(words[3])
            if value > 0:
                self.coupling_nonzero += 1
            if detail is not None:
                detail['couplings'].append((self.name(words[1]), self.name(words[2]), value))
        elif section == '*CAP' and len(words) == 3:
            value = float(words[2])
            if detail is not None:
                detail['grounded'].append((self.name(words[1]), value))
        elif section == '*RES' and len(words) == 4:
            value = float(words[3])
            if detail is not None:
                detail['resistors'].append((self.name(words[1]), self.name(words[2]), value))
        else:
            raise ValueError(head)
        return section, net, detail, units

    def name(self, word):
        # *12:A is pin A of instance 12 or node A of net 12; a bare word is a port or a node name.
        head, _, tail = word.partition(':')
        if head.startswith('*'):
            if head not in self.names:
                fail(f'{word} is not in the name map of {self.path}')
            head = self.names[head]
        else:
            head = plain(head)
        return f'{head}:{tail}' if tail else head

    def node_net(self, node):
        if node in self.pin_net:
            return self.pin_net[node]
        head, separator, tail = node.rpartition(':')
        if separator and tail.isdigit() and head in self.net_index:
            return head
        return None


# CAPACITANCE AND BOUND

def victim_parasitics(net, parasitics, design, corner):
    detail = parasitics.details.get(net)
    if detail is None:
        return None, f'{net} is not annotated in {parasitics.path}'
    unit = parasitics.c_unit
    grounded = defaultdict(float)
    couplings = []
    for node, value in detail['grounded']:
        grounded[node] += value * unit
    for a, b, value in detail['couplings']:
        a_net, b_net = parasitics.node_net(a), parasitics.node_net(b)
        if a_net == net and b_net != net:
            own, other, other_net = a, b, b_net
        elif b_net == net and a_net != net:
            own, other, other_net = b, a, a_net
        else:
            return None, f'cannot tell the nodes of the coupling {a} {b} of {net} apart in {parasitics.path}'
        if other_net is None:
            return None, f'the node {other} coupled to {net} belongs to no net of {parasitics.path}'
        if value > 0:
            couplings.append((own, other_net, value * unit))
    annotated = {pin for pin, _ in detail['pins']}
    loads = design.loads[net]
    missing = [pin for pin in [design.driver[net], *loads] if spef_pin(pin) not in annotated]
    if missing:
        return None, f'pin {missing[0]} of {net} is not annotated in {parasitics.path}'
    receivers = []
    for pin in loads:
        cap = design.capacitance[corner][pin]
        receivers.append({'pin': pin, 'node': spef_pin(pin), 'cap_f': cap})
    return {'grounded': dict(grounded), 'couplings': couplings, 'resistors': detail['resistors'],
            'receivers': receivers, 'driver_node': spef_pin(design.driver[net]), 'r_unit': parasitics.r_unit}, None


def spef_pin(pin):
    if pin.startswith('port:'):
        return pin[5:]
    instance, name = pin.rsplit('/', 1)
    return f'{instance}:{name}'


def bound(victim, vdd):
    ground = sum(victim['grounded'].values())
    coupled = sum(value for _, _, value in victim['couplings'])
    pins = sum(receiver['cap_f'] or 0.0 for receiver in victim['receivers'])
    total = ground + coupled + pins
    return {'ground_f': ground, 'coupled_f': coupled, 'pin_f': pins, 'total_f': total,
            'peak_v': vdd * coupled / total if total > 0 else 0.0}


# NOISE MARGINS

def run_margins(args, pairs, work):
    work.mkdir(parents=True, exist_ok=True)
    pin_file = work / 'pins.tsv'
    pin_file.write_text(''.join(f'{cell}\t{pin}\n' for cell, pin in sorted(pairs)))
    out = work / 'margins.tsv'
    if out.exists():
        out.unlink()
    command = [sys.executable, str(args.noise_margin), '--pins', str(pin_file), '--corners', *CORNERS,
               '--work', str(work / 'runs'), '--out', str(out), '--jobs', str(args.jobs)]
    started = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=MARGIN_TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(f'the noise margin runs took over {MARGIN_TIMEOUT} s')
    (work / 'margins.log').write_text(result.stdout)
    if result.returncode != 0:
        tail = '\n'.join(result.stdout.splitlines()[-15:])
        fail(f'the noise margin runs ended with {result.returncode} ({work / "margins.log"})\n{tail}')
    return out, time.time() - started


def read_margins(path, voltages):
    margins = {}
    for row in read_table(path, MARGIN_COLUMNS, None):
        try:
            vdd = float(row['vdd'])
            low, high = float(row['margin_low']), float(row['margin_high'])
        except ValueError:
            fail(f'cannot read the margin of {row["cell"]}/{row["pin"]} at {row["corner"]} in {path}')
        corner = row['corner']
        if corner not in CORNERS:
            continue
        if abs(vdd - voltages[corner]) > VOLTAGE_TOLERANCE:
            fail(f'the margin of {row["cell"]}/{row["pin"]} was found at {vdd} V, the {corner} corner is at '
                 f'{voltages[corner]} V')
        if low <= 0 or high <= 0:
            fail(f'the margin of {row["cell"]}/{row["pin"]} at {corner} is not positive ({low} V, {high} V)')
        margins[(row['cell'], row['pin'], corner)] = min(low, high)
    return margins


# SIMULATION

def victim_json(net, victim, quiet, design, liberty, aggressors, vdd, args):
    driver = design.driver[net]
    if driver.startswith('port:'):
        cell, output = args.port_driver.split(':')
    else:
        cell, output = design.cells[design.instance(driver)], driver.rsplit('/', 1)[1]
    inputs = holding_inputs(liberty, cell, output, quiet)
    if inputs is None:
        return None, set()
    nodes = {}

    def node(name):
        return nodes.setdefault(name, f'n{len(nodes)}')

    node(victim['driver_node'])
    resistors = [[node(a), node(b), ohms * victim['r_unit']] for a, b, ohms in victim['resistors']]
    grounded = [[node(name), farads] for name, farads in sorted(victim['grounded'].items()) if farads > 0]
    couplings = []
    quiet_neighbours = set()
    for own, other, farads in victim['couplings']:
        if aggressors[other] is None:
            # Held at one level in every mode, so the neighbour is a grounded plate.
            grounded.append([node(own), farads])
            quiet_neighbours.add(other)
        else:
            couplings.append([node(own), other, farads])
    receivers = []
    for receiver in victim['receivers']:
        pin = receiver['pin']
        instance = design.instance(pin)
        receivers.append({'node': node(receiver['node']), 'instance': instance or pin,
                          'cell': design.cells.get(instance, 'port'), 'pin': pin.rsplit('/', 1)[1] if instance
                          else pin[5:], 'cap_f': receiver['cap_f'] or 0.0})
    used = sorted({aggressor for _, aggressor, _ in couplings})
    return {'net': net, 'quiet': quiet,
            'driver': {'cell': cell, 'output': output, 'node': 'n0', 'inputs': inputs},
            'resistors': resistors, 'grounded': grounded, 'couplings': couplings,
            'aggressors': {name: {'slew_s': aggressors[name]} for name in used},
            'receivers': receivers, 'vdd': vdd, 'node_names': {value: key for key, value in nodes.items()}}, \
        quiet_neighbours


def connected(victim):
    links = defaultdict(set)
    for a, b, _ in victim['resistors']:
        links[a].add(b)
        links[b].add(a)
    reached = {victim['driver_node']}
    queue = deque(reached)
    while queue:
        for other in links[queue.popleft()]:
            if other not in reached:
                reached.add(other)
                queue.append(other)
    wanted = {receiver['node'] for receiver in victim['receivers']}
    wanted.update(name for name, farads in victim['grounded'].items() if farads > 0)
    wanted.update(own for own, _, _ in victim['couplings'])
    return sorted(wanted - reached)


class Budget:
    # Wall time and disk that the simulations may take. Once either is spent no further run starts, and a run
    # still going at the end of the wall time is stopped.
    def __init__(self, seconds, disk_mb):
        self.started = time.time()
        self.seconds = seconds
        self.disk_bytes = disk_mb * 1e6 if disk_mb else None
        self.used = 0
        self.hit = None
        self.lock = threading.Lock()

    def remaining(self):
        return None if self.seconds is None else self.seconds - (time.time() - self.started)

    def spent(self):
        with self.lock:
            if self.hit is None and self.seconds is not None and self.remaining() <= 0:
                self.hit = f'the wall-time budget of {self.seconds:.0f} s was spent'
            if self.hit is None and self.disk_bytes is not None and self.used >= self.disk_bytes:
                self.hit = f'the simulations wrote {self.used / 1e6:.0f} MB, the limit is {self.disk_bytes / 1e6:.0f} MB'
            return self.hit

    def add(self, folder):
        size = sum(path.stat().st_size for path in folder.rglob('*') if path.is_file())
        with self.lock:
            self.used += size


def simulate(args, job, work, reuse, budget):
    # (job, result, error, reused, reason not simulated)
    net, corner, quiet, victim = job
    text = json.dumps(victim, sort_keys=True)
    key = hashlib.sha256((args.simulator_hash + corner + text).encode()).hexdigest()[:24]
    folder = work / corner / key
    result_path = folder / 'result.json'
    saved = reuse / corner / key / 'result.json' if reuse else None
    if saved and saved.is_file():
        try:
            return job, json.loads(saved.read_text()), None, True, None
        except ValueError:
            return job, None, f'cannot read {saved}', True, None
    reason = budget.spent()
    if reason:
        return job, None, None, False, reason
    folder.mkdir(parents=True, exist_ok=True)
    victim_path = folder / 'victim.json'
    victim_path.write_text(text + '\n')
    if result_path.exists():
        result_path.unlink()
    command = [sys.executable, str(args.glitch_sim), '--victim', str(victim_path), '--corner', corner,
               '--work', str(folder / 'run'), '--out', str(result_path)]
    remaining = budget.remaining()
    timeout = SIMULATION_TIMEOUT if remaining is None else max(1.0, min(SIMULATION_TIMEOUT, remaining))
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
    except OSError as error:
        return job, None, f'cannot start the simulation of {net} (quiet {quiet}, {corner}): {error}', False, None
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        # The simulator runs below the script, so the whole process group is stopped.
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        budget.add(folder)
        if timeout < SIMULATION_TIMEOUT:
            return job, None, None, False, f'stopped at the end of the wall-time budget of {budget.seconds:.0f} s'
        return job, None, f'the simulation of {net} (quiet {quiet}, {corner}) took over {SIMULATION_TIMEOUT} s', \
            False, None
    (folder / 'simulation.log').write_text(output)
    budget.add(folder)
    if process.returncode != 0 or not result_path.is_file():
        tail = ' | '.join(output.strip().splitlines()[-3:])
        return job, None, (f'the simulation of {net} (quiet {quiet}, {corner}) ended with {process.returncode} '
                           f'({folder / "simulation.log"}): {tail}'), False, None
    try:
        return job, json.loads(result_path.read_text()), None, False, None
    except ValueError:
        return job, None, f'cannot read {result_path}', False, None


def receiver_peaks(result, victim):
    # The peak deviation at each receiver node, as the simulator reports it.
    rows = result.get('receivers')
    if not isinstance(rows, list) or len(rows) != len(victim['receivers']):
        raise ValueError('receivers')
    peaks = []
    for row, receiver in zip(rows, victim['receivers']):
        if row.get('node') != receiver['node']:
            raise ValueError('receiver order')
        peak = float(row['peak_v'])
        if peak != peak or peak < 0:
            raise ValueError('peak')
        peaks.append(peak)
    return peaks


# MAIN

def main():
    parser = argparse.ArgumentParser(description='Glitch on the nets where a glitch is a functional fault: clock '
                                     'networks, synchronized resets, scan enable, test mode and SRAM enables.')
    parser.add_argument('--database', required=True, type=Path, help='routed database')
    for corner in CORNERS:
        parser.add_argument(f'--libs-{corner}', nargs='+', required=True, type=Path,
                            help=f'cell and macro Liberty of the {corner} corner; they give its supply')
        parser.add_argument(f'--spef-{corner}', required=True, type=Path)
    parser.add_argument('--modes', nargs='+', required=True, metavar='MODE=SDC')
    parser.add_argument('--sdc-helper', required=True, type=Path, help='file that the constraints need sourced')
    parser.add_argument('--clock-ports', nargs='+', default=['clk', 'ring_clk'])
    parser.add_argument('--test-mode-port', default='test_mode')
    parser.add_argument('--scan-enable-port', default='scan_en')
    parser.add_argument('--reset-synchronizers', nargs='+', required=True,
                        help='last register of each reset synchronizer, by its RTL name')
    parser.add_argument('--macros', nargs='+', required=True, help='cell names of the SRAM macros')
    parser.add_argument('--macro-count', type=int, required=True)
    parser.add_argument('--macro-enables', default=r'[AB]_(BIST_)?(EN|MEN|WEN|REN)',
                        help='macro input pins that enable, write or read, by name')
    parser.add_argument('--macro-clocks', default=r'[AB]_(BIST_)?CLK')
    parser.add_argument('--buffer-pattern', default=r'sg13g2_(buf|inv)_\d+')
    parser.add_argument('--port-driver', default='sg13g2_buf_2:X', help='CELL:PIN that drives every input port')
    parser.add_argument('--noise-margin', type=Path, default=Path(__file__).resolve().parent / 'noise_margin.py')
    parser.add_argument('--glitch-sim', type=Path, default=Path(__file__).resolve().parent / 'glitch_sim.py')
    parser.add_argument('--layout-tool', help='command that runs a script on the routed database')
    parser.add_argument('--jobs', type=int, default=1, help='sessions and simulations side by side')
    parser.add_argument('--work', required=True, type=Path)
    parser.add_argument('--tables', type=Path, help='take the saved session tables of this folder')
    parser.add_argument('--margins', type=Path, help='take this saved margin table instead of running the cells')
    parser.add_argument('--reuse-simulations', type=Path,
                        help='take the result of a victim simulated before with exactly the same input')
    parser.add_argument('--name', help='name of this parasitics set in the report and the failure lines')
    parser.add_argument('--figure-prefix', default='si_glitch')
    parser.add_argument('--report-only', action='store_true',
                        help='report victims over their margin or not simulated, and fail only when a step cannot run')
    parser.add_argument('--simulation-budget', type=float, metavar='SECONDS',
                        help='wall time for the simulations, after which the remaining victims are not simulated')
    parser.add_argument('--simulation-disk-mb', type=float, metavar='MB',
                        help='disk that the simulations may write, after which the remaining victims are not simulated')
    parser.add_argument('--out', required=True, type=Path)
    args = parser.parse_args()
    started = time.time()
    global FAIL_PREFIX
    if args.name:
        FAIL_PREFIX = f'SI GLITCH FAIL: {args.name}: '
    args.libs = {corner: getattr(args, f'libs_{corner}') for corner in CORNERS}
    args.spef = {corner: getattr(args, f'spef_{corner}') for corner in CORNERS}
    try:
        args.modes = dict(entry.split('=', 1) for entry in args.modes)
    except ValueError:
        fail('give each mode as MODE=SDC')
    args.modes = {mode: Path(path) for mode, path in args.modes.items()}

    if args.out.exists():
        args.out.unlink()
    needed = [*(path for corner in CORNERS for path in args.libs[corner]), *args.spef.values(), args.glitch_sim]
    if not args.margins:
        needed.append(args.noise_margin)
    if not args.tables:
        if not args.layout_tool:
            fail('the sessions need --layout-tool')
        needed += [args.database, args.sdc_helper, TCL, *args.modes.values()]
    else:
        needed.append(args.tables / 'tables.json')
    if args.margins:
        needed.append(args.margins)
    for path in needed:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            fail(f'missing or empty {path}')
    args.simulator_hash = hashlib.sha256(args.glitch_sim.read_bytes()).hexdigest()

    voltages = {corner: nominal_voltage(args.libs[corner]) for corner in CORNERS}
    args.work.mkdir(parents=True, exist_ok=True)
    if args.tables:
        tables = args.tables.resolve()
    else:
        tables = (args.work / 'tables').resolve()
        args.database, args.sdc_helper = args.database.resolve(), args.sdc_helper.resolve()
        args.modes = {mode: path.resolve() for mode, path in args.modes.items()}
        args.libs = {corner: [path.resolve() for path in paths] for corner, paths in args.libs.items()}
        run_sessions(args, tables)
    manifest, sessions = read_tables(tables, args)
    design = Design(sessions, list(args.modes))
    session_time = time.time() - started

    # VICTIMS
    liberty = {corner: LibertyCells(args.libs[corner]) for corner in CORNERS}
    macro_pins = {'clock': {}, 'enable': {}}
    for macro in args.macros:
        macro_pins['clock'][macro] = liberty[CORNERS[0]].pins_matching(macro, args.macro_clocks)
        macro_pins['enable'][macro] = liberty[CORNERS[0]].pins_matching(macro, args.macro_enables)
        if not macro_pins['clock'][macro] or not macro_pins['enable'][macro]:
            fail(f'no clock or enable pin of macro {macro} in its Liberty')
    victims, reset_pins, overlaps, notes = select_victims(design, args, macro_pins)

    # PARASITICS
    parasitics_started = time.time()
    parasitics = {}
    victim_data = {}
    faults = []
    for corner in CORNERS:
        parasitics[corner] = Parasitics(args.spef[corner], set(victims))
        spef = parasitics[corner]
        if spef.coupling_nonzero == 0:
            fail(f'{args.spef[corner]} holds no coupling capacitance')
        for net in victims:
            victim, error = victim_parasitics(net, spef, design, corner)
            if error:
                faults.append(error)
                continue
            victim['bound'] = bound(victim, voltages[corner])
            victim_data[(net, corner)] = victim
    # A victim missing from the parasitics leaves its neighbours' couplings without a net, so it is named first.
    unannotated = [line for line in faults if ' is not annotated in ' in line and not line.startswith('pin ')]
    for line in (unannotated + [line for line in faults if line not in unannotated])[:LISTED]:
        complain(line)
    if faults:
        fail(f'{len(faults)} victim nets or pins without parasitics ({len(unannotated)} nets not annotated)')
    parasitics_time = time.time() - parasitics_started

    # MARGINS
    # Every standard-cell pin that receives a victim. An SRAM pin takes the smallest of their margins, and a
    # port has none.
    pairs = set()
    sram_receivers = 0
    for (net, corner), victim in victim_data.items():
        for receiver in victim['receivers']:
            pin = receiver['pin']
            instance = design.instance(pin)
            if instance is None:
                continue
            if design.cells[instance] in args.macros:
                sram_receivers += 1
            else:
                pairs.add((design.cells[instance], pin.rsplit('/', 1)[1]))
    margin_time = 0.0
    if args.margins:
        margin_path = args.margins
    else:
        margin_path, margin_time = run_margins(args, pairs, args.work / 'margins')
    margins = read_margins(margin_path, voltages)
    estimates = {}
    for corner in CORNERS:
        found = [value for (cell, pin, at), value in margins.items() if at == corner and (cell, pin) in pairs]
        if not found:
            fail(f'no standard-cell margin at the {corner} corner in {margin_path}')
        estimates[corner] = min(found)

    def receiver_margin(pin, corner):
        instance = design.instance(pin)
        if instance is None:
            return None, False
        cell = design.cells[instance]
        if cell in args.macros:
            return estimates[corner], True
        return margins.get((cell, pin.rsplit('/', 1)[1], corner)), False

    missing = set()
    for (net, corner), victim in victim_data.items():
        for receiver in victim['receivers']:
            receiver['margin'], receiver['estimate'] = receiver_margin(receiver['pin'], corner)
            if receiver['margin'] is None:
                missing.add((receiver['pin'], corner))
        victim['margin'] = min((receiver['margin'] for receiver in victim['receivers']
                                if receiver['margin'] is not None), default=None)
    for pin, corner in sorted(missing)[:LISTED]:
        complain(f'receiver {pin} has no margin at the {corner} corner')
    if missing:
        fail(f'{len(missing)} receivers without a margin')

    # BOUND
    over_bound = sorted(key for key, victim in victim_data.items() if victim['bound']['peak_v'] >= victim['margin'])

    # AGGRESSORS
    # Each neighbour switches with its fastest edge at the corner, from the mode in which it switches fastest. A
    # neighbour that the constraints hold at one level in every mode does not switch.
    aggressors = {}
    for corner in CORNERS:
        table = {}
        for net in design.nets:
            slews = []
            for mode in args.modes:
                row = sessions[(mode, corner)][0][net]
                if row['value'] == 'X':
                    slews.append(row['slew'])
            if not slews:
                table[net] = None
            elif None in slews:
                table[net] = 'missing'
            else:
                table[net] = min(slews)
        aggressors[corner] = table

    # SIMULATION
    jobs = []
    faults = []
    quiet_neighbours = defaultdict(set)
    simulation_notes = []
    simulated = {}
    for net, corner in over_bound:
        victim = victim_data[(net, corner)]
        opens = connected(victim)
        if opens:
            faults.append(f'{net} at the {corner} corner: node {opens[0]} is not joined to the driver by the '
                          'parasitics')
            continue
        absent = sorted({other for _, other, _ in victim['couplings']
                         if aggressors[corner].get(other, 'missing') == 'missing'})
        if absent:
            faults.append(f'{net} at the {corner} corner: aggressor {absent[0]} has no slew in the timer')
            continue
        for quiet in (0, 1):
            data, neighbours = victim_json(net, victim, quiet, design, liberty[corner], aggressors[corner],
                                           voltages[corner], args)
            if data is None:
                # A tie cell never drives the other level.
                simulation_notes.append(f'{net} is driven by a tie cell and never takes level {quiet}, which is '
                                        f'not simulated ({corner})')
                continue
            quiet_neighbours[(net, corner)] |= neighbours
            if not data['couplings']:
                # Every neighbour is held at one level, so nothing couples in.
                simulated.setdefault((net, corner), {})[quiet] = [0.0] * len(data['receivers'])
                simulation_notes.append(f'{net} couples only to nets held at one level in every mode, so its '
                                        f'peak at quiet {quiet} is zero without a simulation ({corner})')
                continue
            jobs.append((net, corner, quiet, data))
    for line in faults[:LISTED]:
        complain(line)
    if faults:
        fail(f'{len(faults)} victims over their bound cannot be simulated')

    # Worst bound against margin first, so that a budget leaves out the mildest victims
    def bound_ratio(job):
        victim = victim_data[(job[0], job[1])]
        return victim['bound']['peak_v'] / victim['margin']

    jobs.sort(key=lambda job: (-bound_ratio(job), job[0], job[1], job[2]))
    if args.simulation_disk_mb and jobs:
        free = shutil.disk_usage(args.work).free
        if free < args.simulation_disk_mb * 1e6:
            fail(f'{free / 1e6:.0f} MB free on the disk of {args.work}, the simulations may take '
                 f'{args.simulation_disk_mb:.0f} MB')
    budget = Budget(args.simulation_budget, args.simulation_disk_mb)
    reused = 0
    skipped = {}
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        outcomes = list(pool.map(lambda job: simulate(args, job, args.work / 'simulations',
                                                      args.reuse_simulations, budget), jobs))
    crashed = []
    collapsed = []
    for (net, corner, quiet, data), result, error, was_reused, reason in outcomes:
        reused += was_reused
        if error and args.report_only and 'Timestep too small' in error:
            # A run whose time step collapsed at both tolerances is listed as not simulated, with its reason.
            collapsed.append(error)
            skipped[(net, corner)] = (f'the simulator\'s time step collapsed at every tolerance (quiet {quiet}), '
                                      f'so its peak is unknown')
            continue
        if error and args.report_only:
            # The report is still written with the victim listed, and then fails.
            crashed.append(error)
            skipped[(net, corner)] = f'the simulation failed (quiet {quiet}), see the failure lines'
            continue
        if error:
            faults.append(error)
            continue
        if reason:
            skipped.setdefault((net, corner), reason)
            continue
        try:
            peaks = receiver_peaks(result, data)
        except (ValueError, KeyError, TypeError) as error:
            faults.append(f'cannot read the simulated peaks of {net} (quiet {quiet}, {corner}): {error}')
            continue
        simulated.setdefault((net, corner), {})[quiet] = peaks
        if result.get('reltol', 0) > 1e-4:
            simulation_notes.append(f'{net} (quiet {quiet}, {corner}) was simulated again at reltol '
                                    f'{result["reltol"]:g}, since the step collapsed at 1e-4')
    simulation_time = time.time() - budget.started
    for line in faults[:LISTED]:
        complain(line)
    if faults:
        fail(f'{len(faults)} simulations failed')
    # A victim counts as simulated only with both quiet levels done.
    for key in skipped:
        simulated.pop(key, None)
    not_simulated = sorted(skipped, key=lambda key: (-victim_data[key]['bound']['peak_v'] / victim_data[key]['margin'],
                                                     key))
    if not_simulated and not args.report_only:
        for key in not_simulated[:LISTED]:
            complain(f'{key[0]} at the {key[1]} corner is over its bound and was not simulated: {skipped[key]}')
        fail(f'{len(not_simulated)} victims over their bound not simulated')

    # JUDGING
    over_set = set(over_bound)
    results = {}
    for key, victim in victim_data.items():
        net, corner = key
        entry = {'net': net, 'corner': corner, 'class': victims[net], 'bound': victim['bound'],
                 'receivers': victim['receivers'],
                 'margin': victim['margin'], 'ratio': victim['bound']['peak_v'] / victim['margin'],
                 'simulated': key in simulated}
        if key in over_set and key not in simulated and key not in skipped:
            fail(f'{net} at the {corner} corner is over its bound and was not simulated')
        if key in simulated:
            worst = None
            for quiet, peaks in simulated[key].items():
                for peak, receiver in zip(peaks, victim['receivers']):
                    ratio = peak / receiver['margin']
                    if worst is None or ratio > worst['ratio']:
                        worst = {'ratio': ratio, 'peak_v': peak, 'quiet': quiet, 'pin': receiver['pin'],
                                 'margin': receiver['margin'], 'estimate': receiver['estimate']}
            entry['worst'] = worst
            entry['passed'] = worst['ratio'] < 1.0
        elif key in skipped:
            entry['passed'] = None
        else:
            entry['passed'] = True
        results[key] = entry
    failed = sorted((key for key, entry in results.items() if entry['passed'] is False),
                    key=lambda key: -results[key]['worst']['ratio'])

    # REPORT
    lines = report(args, manifest, voltages, parasitics, results,
                   selection=(victims, reset_pins, overlaps, notes, macro_pins),
                   margin_table=(margins, estimates, pairs, sram_receivers, margin_path),
                   simulation=(quiet_neighbours, simulation_notes))
    lines += budget_lines(args, budget, jobs, over_bound, not_simulated, skipped, results)
    total = time.time() - started
    taken = f', {reused} taken from {args.reuse_simulations}' if args.reuse_simulations else ''
    lines += ['', '# RUN TIME',
              f'# sessions and tables {session_time:.0f} s, parasitics {parasitics_time:.0f} s, noise margins '
              f'{margin_time:.0f} s, simulations {simulation_time:.0f} s ({len(jobs)} runs{taken}), total '
              f'{total:.0f} s']
    lines += figures(args.figure_prefix, results, victims, over_bound, failed, total)
    lines += [f'FIGURE {args.figure_prefix}_not_simulated {len(not_simulated)}',
              f'FIGURE {args.figure_prefix}_failed_runs {len(crashed)}',
              f'FIGURE {args.figure_prefix}_budget_spent {int(budget.hit is not None)}',
              f'FIGURE {args.figure_prefix}_simulation_mb {budget.used / 1e6:.0f}']
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))

    kind = 'SI GLITCH REPORT: ' if args.report_only else FAIL_PREFIX
    for key in failed[:LISTED]:
        entry = results[key]
        worst = entry['worst']
        print(f'{kind}{entry["net"]} over its margin at the {entry["corner"]} corner after simulation: '
              f'{worst["peak_v"]:.4f} V at {worst["pin"]} (quiet {worst["quiet"]}) against '
              f'{worst["margin"]:.4f} V{" (estimate)" if worst["estimate"] else ""}, bound '
              f'{entry["bound"]["peak_v"]:.4f} V')
    if args.report_only:
        run = [entry for entry in results.values() if entry['simulated']]
        worst = max(run, key=lambda entry: entry['worst']['ratio']) if run else None
        worst_text = (f'worst {worst["worst"]["ratio"]:.3f} of its margin ({worst["net"]}, {worst["corner"]})'
                      if worst else 'none simulated')
        budget_text = f'budget {args.simulation_budget:.0f} s' if args.simulation_budget else 'no budget'
        print(f'SI GLITCH REPORT: {len(victims)} nets at {len(CORNERS)} corners, {len(over_bound)} over the bound, '
              f'{len(over_bound) - len(not_simulated)} simulated and {len(not_simulated)} not ({budget_text}'
              f'{", spent" if budget.hit else ""}), {len(failed)} over their margin after simulation, '
              f'{worst_text} ({args.out})')
        for line in collapsed[:LISTED]:
            print(f'SI GLITCH REPORT: not simulated, time step collapsed: {line}')
        for line in crashed[:LISTED]:
            complain(line)
        if crashed:
            print(f'{FAIL_PREFIX}{len(crashed)} simulations failed, so the report is incomplete')
            return 1
        return 0
    if failed:
        print(f'{FAIL_PREFIX}{len(failed)} victims over their margin after simulation')
        return 1
    print(f'SI GLITCH PASS: {args.name + ": " if args.name else ""}{len(victims)} nets at {len(CORNERS)} corners, '
          f'{len(over_bound)} over the bound simulated, none over its margin ({args.out})')
    return 0


def budget_lines(args, budget, jobs, over_bound, not_simulated, skipped, results):
    budget_text = f'{args.simulation_budget:.0f} s' if args.simulation_budget else 'none'
    disk_text = f'{args.simulation_disk_mb:.0f} MB' if args.simulation_disk_mb else 'none'
    lines = ['', '# SIMULATIONS (worst bound against margin first)',
             f'# wall-time budget {budget_text}, disk limit {disk_text}, {len(jobs)} runs, '
             f'{budget.used / 1e6:.0f} MB written',
             f'# victims over the bound: {len(over_bound)}, simulated {len(over_bound) - len(not_simulated)}, '
             f'not simulated {len(not_simulated)}']
    if budget.hit:
        lines.append(f'# {budget.hit}')
    if not_simulated:
        lines += ['# NOT SIMULATED', f'# {"net":<42} {"class":<12} {"corner":<5} {"bound":>8} {"margin":>8} '
                  f'{"ratio":>7}  reason']
        for key in not_simulated:
            entry = results[key]
            lines.append(f'{entry["net"]:<44} {entry["class"]:<12} {entry["corner"]:<5} '
                         f'{entry["bound"]["peak_v"]:8.4f} {entry["margin"]:8.4f} {entry["ratio"]:7.3f}  '
                         f'{skipped[key]}')
    return lines


def format_row(entry):
    bound_row = entry['bound']
    text = (f'{entry["net"]:<44} {entry["class"]:<12} {entry["corner"]:<5} {bound_row["coupled_f"] * 1e15:9.2f} '
            f'{bound_row["total_f"] * 1e15:9.2f} {bound_row["peak_v"]:8.4f} {entry["margin"]:8.4f} '
            f'{entry["ratio"]:7.3f}')
    if entry['simulated']:
        worst = entry['worst']
        text += f' {worst["peak_v"]:8.4f} {worst["ratio"]:7.3f} {worst["pin"]}{" *" if worst["estimate"] else ""}'
    return text


def report(args, manifest, voltages, parasitics, results, selection, margin_table, simulation):
    victims, reset_pins, overlaps, notes, macro_pins = selection
    margins, estimates, pairs, sram_receivers, margin_path = margin_table
    quiet_neighbours, simulation_notes = simulation
    lines = [f'# glitch on the nets where a glitch is a functional fault, layout {manifest["database"]}'
             + (f', parasitics set {args.name}' if args.name else ''),
             '# bound = VDD x coupled / (ground + coupled + receiver pins); a net passes where the bound, or else '
             'the simulated peak at each receiver, stays below the smallest margin of its receivers']
    for corner in CORNERS:
        spef = parasitics[corner]
        lines.append(f'# {corner}: {voltages[corner]:g} V, parasitics {spef.path} ({spef.coupling_nonzero} of '
                     f'{spef.coupling_lines} coupling entries above zero)')
    for key, record in manifest['sessions'].items():
        lines.append(f'# session {key}: {record["nets"]} nets, {record["clock_nets"]} clock network nets, setup '
                     f'{record["setup_s"] * 1e9:.4f} ns, hold {record["hold_s"] * 1e9:.4f} ns, log {record["log"]}')

    lines += ['', '# VICTIMS', f'# {"class":<12} {"nets":>5}  taken from']
    sources = {'clock': 'every net of the clk and ring_clk networks in ' + ' and '.join(args.modes),
               'reset': 'nets from ' + ' and '.join(args.reset_synchronizers) + ' to set and clear pins',
               'scan enable': f'port {args.scan_enable_port} through buffers and inverters',
               'test mode': f'port {args.test_mode_port} through buffers and inverters',
               'sram enable': f'{args.macro_count} macros, pins ' + ' '.join(
                   sorted({pin for pins in macro_pins['enable'].values() for pin in pins}))}
    counts = Counter(victims.values())
    for name in CLASSES:
        lines.append(f'{name:<14} {counts[name]:>5}  {sources[name]}')
    for register, (instance, pins, useful, dropped) in reset_pins.items():
        lines.append(f'# {register} ({instance}): {pins} set or clear pins, {useful} nets '
                     f'({dropped} branches to no such pin left out)')
    for (first, second), count in sorted(overlaps.items()):
        lines.append(f'# {count} nets of class {second} are counted as {first}')
    lines += [f'# {note}' for note in notes]

    lines += ['', '# MARGINS (smallest of the low and high side at each receiving pin)',
              f'# {"cell/pin":<28} ' + ' '.join(f'{corner:>8}' for corner in CORNERS)]
    for cell, pin in sorted(pairs):
        lines.append(f'{cell + "/" + pin:<30} ' + ' '.join(
            f'{margins[(cell, pin, corner)]:8.4f}' for corner in CORNERS))
    lines.append('SRAM pins (estimate)           ' + ' '.join(f'{estimates[corner]:8.4f}' for corner in CORNERS)
                 + f'   smallest standard-cell margin, {sram_receivers} receivers')
    lines.append(f'# margin table {margin_path}')

    lines += ['', '# BY CLASS AND CORNER (margins: the smallest and largest receiver margin of the class)',
              f'# {"class":<12} {"corner":<6} {"nets":>5} {"margins":>15} {"worst bound":>11} {"margin":>8} '
              f'{"ratio":>7} {"simulated":>9} {"worst peak":>10} {"margin":>8} {"ratio":>7}  worst net']
    for name in CLASSES:
        for corner in CORNERS:
            entries = [entry for (net, at), entry in results.items() if at == corner and entry['class'] == name]
            if not entries:
                lines.append(f'{name:<14} {corner:<6} {0:>5}')
                continue
            used = [receiver['margin'] for entry in entries for receiver in entry['receivers']]
            worst = max(entries, key=lambda entry: entry['ratio'])
            text = (f'{name:<14} {corner:<6} {len(entries):>5} {min(used):7.4f}-{max(used):7.4f} '
                    f'{worst["bound"]["peak_v"]:11.4f} {worst["margin"]:8.4f} {worst["ratio"]:7.3f}')
            run = [entry for entry in entries if entry['simulated']]
            if run:
                peak = max(run, key=lambda entry: entry['worst']['ratio'])
                text += (f' {len(run):>9} {peak["worst"]["peak_v"]:10.4f} {peak["worst"]["margin"]:8.4f} '
                         f'{peak["worst"]["ratio"]:7.3f}  {peak["net"]}')
            else:
                text += f' {0:>9} {"-":>10} {"-":>8} {"-":>7}  {worst["net"]}'
            lines.append(text)

    header = (f'# {"net":<42} {"class":<12} {"corner":<5} {"Cc (fF)":>9} {"Ct (fF)":>9} {"bound":>8} '
              f'{"margin":>8} {"ratio":>7} {"peak":>8} {"ratio":>7} receiver')
    ranked = sorted(results.values(), key=lambda entry: -entry['ratio'])
    lines += ['', '# TEN WORST BY BOUND', header] + [format_row(entry) for entry in ranked[:WORST]]
    run = sorted((entry for entry in results.values() if entry['simulated']), key=lambda entry: -entry['worst']['ratio'])
    lines += ['', '# TEN WORST BY SIMULATED PEAK (* an SRAM pin, estimated margin)', header]
    lines += [format_row(entry) for entry in run[:WORST]] or ['# no net over its bound, none simulated']
    held = sorted(set().union(*quiet_neighbours.values()))
    if held:
        victims_held = sum(1 for names in quiet_neighbours.values() if names)
        lines.append(f'# {victims_held} simulated victims couple to {len(held)} nets that the constraints hold at one '
                     'level in every mode, which are grounded in the simulation: ' + ' '.join(held[:WORST])
                     + (' ...' if len(held) > WORST else ''))
    lines += [f'# {text}' for text in simulation_notes]
    return lines


def figures(prefix, results, victims, over_bound, failed, total):
    lines = ['', f'FIGURE {prefix}_nets {len(victims)}']
    counts = Counter(victims.values())
    for name in CLASSES:
        lines.append(f'FIGURE {prefix}_nets_{name.replace(" ", "_")} {counts[name]}')
    for corner in CORNERS:
        entries = [entry for (net, at), entry in results.items() if at == corner]
        worst = max(entries, key=lambda entry: entry['ratio'])
        lines.append(f'FIGURE {prefix}_worst_bound_{corner}_v {worst["bound"]["peak_v"]:.4f}')
        lines.append(f'FIGURE {prefix}_worst_bound_ratio_{corner} {worst["ratio"]:.4f}')
        run = [entry for entry in entries if entry['simulated']]
        lines.append(f'FIGURE {prefix}_simulated_{corner} {len(run)}')
        if run:
            peak = max(run, key=lambda entry: entry['worst']['ratio'])
            lines.append(f'FIGURE {prefix}_worst_peak_{corner}_v {peak["worst"]["peak_v"]:.4f}')
            lines.append(f'FIGURE {prefix}_worst_peak_ratio_{corner} {peak["worst"]["ratio"]:.4f}')
    lines.append(f'FIGURE {prefix}_over_bound {len(over_bound)}')
    lines.append(f'FIGURE {prefix}_over_margin {len(failed)}')
    lines.append(f'FIGURE {prefix}_seconds {total:.0f}')
    return lines


if __name__ == '__main__':
    sys.exit(main())
