#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

# LIBERTY READER

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        text = text[1:-1]
    return text.replace('\\\n', '')


def read_liberty(path):
    tokens = [t for t in TOKEN.findall(Path(path).read_text()) if not t.startswith('/*') and t != '\\\n']
    root = Group('root', [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == '}':
            stack.pop()
            position += 1
            continue
        if token == ';':
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else ''
        if following == ':':
            value = []
            position += 2
            while position < count and tokens[position] not in (';', '}'):
                value.append(tokens[position])
                position += 1
            stack[-1].attrs[token] = unquote(' '.join(value))
            continue
        if following == '(':
            args = []
            position += 2
            while tokens[position] != ')':
                if tokens[position] != ',':
                    args.append(unquote(tokens[position]))
                position += 1
            position += 1
            if position < count and tokens[position] == '{':
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attrs.setdefault(token, args)
            continue
        position += 1
    return root


# BOOLEAN FUNCTIONS
# Liberty gives inversion the highest precedence, then XOR, then AND (also written as a space), then OR.

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")


def liberty_to_verilog(text, rename=None):
    tokens = [match.group(1) for match in FUNCTION_TOKEN.finditer(text)]
    if ''.join(tokens) != re.sub(r'\s+', '', text):
        raise ValueError(f'cannot read function "{text}"')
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
            return f'(~{primary()})'
        if token == '(':
            inner = either()
            if take() != ')':
                raise ValueError(f'unbalanced "{text}"')
            result = f'({inner})'
        elif token in ('0', '1'):
            result = f"1'b{token}"
        else:
            result = rename.get(token, token) if rename else token
        while peek() == "'":
            take()
            result = f'(~{result})'
        return result

    def exclusive():
        result = primary()
        while peek() == '^':
            take()
            result = f'({result} ^ {primary()})'
        return result

    def both():
        result = exclusive()
        while peek() is not None and peek() not in ('+', '|', ')'):
            if peek() in ('*', '&'):
                take()
            result = f'({result} & {exclusive()})'
        return result

    def either():
        result = both()
        while peek() in ('+', '|'):
            take()
            result = f'({result} | {both()})'
        return result

    result = either()
    if position != len(tokens):
        raise ValueError(f'trailing tokens in "{text}"')
    return result


# CELL MODELS

def cell_model(cell):
    name = cell.args[0]
    pins = [pin for pin in cell.find('pin')]
    inputs = [pin.args[0] for pin in pins if pin.attrs.get('direction') == 'input']
    outputs = [pin for pin in pins if pin.attrs.get('direction') == 'output']
    internal = [pin for pin in pins if pin.attrs.get('direction') == 'internal']
    ports = [pin.args[0] for pin in outputs] + inputs
    lines = [f'module {name} ({", ".join(ports)});']
    lines += [f'  input {pin};' for pin in inputs]
    lines += [f'  output {pin.args[0]};' for pin in outputs]

    storage = cell.find('ff') + cell.find('latch')
    for group in storage:
        state, inverse = group.args[0], group.args[1] if len(group.args) > 1 else None
        lines.append(f'  reg {state};')
        if inverse:
            lines.append(f'  wire {inverse} = ~{state};')
        clear = group.attrs.get('clear')
        preset = group.attrs.get('preset')
        clear_net = f'{state}_clear'
        preset_net = f'{state}_preset'
        if clear:
            lines.append(f'  wire {clear_net} = {liberty_to_verilog(clear)};')
        if preset:
            lines.append(f'  wire {preset_net} = {liberty_to_verilog(preset)};')
        if group.kind == 'ff':
            clock_net = f'{state}_clock'
            lines.append(f'  wire {clock_net} = {liberty_to_verilog(group.attrs["clocked_on"])};')
            events = [f'posedge {clock_net}'] + [f'posedge {net}' for net, given in
                                                 ((clear_net, clear), (preset_net, preset)) if given]
            lines.append(f'  always @({" or ".join(events)})')
            body = f'{state} <= {liberty_to_verilog(group.attrs["next_state"])};'
            if preset:
                body = f'if ({preset_net}) {state} <= 1\'b1; else {body}'
            if clear:
                body = f'if ({clear_net}) {state} <= 1\'b0; else {body}'
            lines.append(f'    {body}')
        else:
            enable = liberty_to_verilog(group.attrs['enable'])
            body = f'if ({enable}) {state} = {liberty_to_verilog(group.attrs["data_in"])};'
            if preset:
                body = f'if ({preset_net}) {state} = 1\'b1; else {body}'
            if clear:
                body = f'if ({clear_net}) {state} = 1\'b0; else {body}'
            lines.append(f'  always_latch {body}')

    # Integrated clock gates carry a state table. The standard gate types are modelled from
    # their pin roles instead of the table, because every gate of the kit is one of them.
    gating = cell.attrs.get('clock_gating_integrated_cell')
    if gating:
        if not gating.startswith('latch_posedge'):
            raise ValueError(f'{name}: clock gate type {gating} is not modelled')
        role = {}
        for pin in pins:
            for key in ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_test_pin'):
                if pin.attrs.get(key) == 'true':
                    role[key] = pin.args[0]
        enable = role['clock_gate_enable_pin']
        if 'clock_gate_test_pin' in role:
            enable = f'({enable} | {role["clock_gate_test_pin"]})'
        for pin in internal:
            lines.append(f'  reg {pin.args[0]};')
            lines.append(f'  always_latch if (!{role["clock_gate_clock_pin"]}) {pin.args[0]} = {enable};')
    elif cell.find('statetable'):
        raise ValueError(f'{name}: state table without a clock gate type is not modelled')

    for pin in outputs:
        function = pin.attrs.get('function') or pin.attrs.get('state_function')
        if function is None:
            raise ValueError(f'{name}: output {pin.args[0]} has no function')
        value = liberty_to_verilog(function)
        if 'three_state' in pin.attrs:
            value = f"({liberty_to_verilog(pin.attrs['three_state'])}) ? 1'bz : {value}"
        lines.append(f'  assign {pin.args[0]} = {value};')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def write_cell_models(liberty_paths, cell_names, out_path):
    """Write Verilog models of the named cells from their Liberty functions."""
    wanted = set(cell_names)
    found = {}
    for path in liberty_paths:
        library = read_liberty(path)
        for top in library.groups:
            for cell in top.find('cell'):
                if cell.args[0] in wanted and cell.args[0] not in found:
                    found[cell.args[0]] = cell_model(cell)
    missing = sorted(wanted - set(found))
    if missing:
        raise SystemExit(f'no Liberty cell for: {" ".join(missing)}')
    text = '// Cell models written from the kit Liberty functions\n'
    text += ''.join(found[name] for name in sorted(found))
    Path(out_path).write_text(text)


def netlist_cells(netlist_path, prefix):
    pattern = re.compile(rf'^\s*({prefix}\w+)\s+\\?\S+\s*\(', re.M)
    return sorted(set(pattern.findall(Path(netlist_path).read_text())))


# CHAIN FILE

def read_chains(path):
    chains = []
    header = re.compile(r'chain (\d+) clock (\S+) in (\S+) out (\S+) length (\d+)$')
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line:
            continue
        match = header.match(line)
        if match:
            chains.append({'index': int(match.group(1)), 'clock': match.group(2), 'in': match.group(3),
                           'out': match.group(4), 'length': int(match.group(5)), 'flops': []})
        elif chains:
            chains[-1]['flops'].append(line)
        else:
            raise SystemExit(f'{path}: flop before the first chain line')
    for chain in chains:
        if len(chain['flops']) != chain['length']:
            raise SystemExit(f'{path}: chain {chain["index"]} lists {len(chain["flops"])} flops '
                             f'against length {chain["length"]}')
    return chains


def port_bit(name):
    match = re.fullmatch(r'(\w+)\[(\d+)\]', name)
    if not match:
        raise SystemExit(f'scan port {name} is not a bit of a bus')
    return match.group(1), int(match.group(2))


# NETLIST STRUCTURE

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)')


def clean_name(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def check_structure(netlist_path, chains, kit_prefix):
    """Trace every scan input back to the flop that feeds it, and every scan enable back to the port."""
    text = Path(netlist_path).read_text()
    drivers = {}
    flops = {}
    gates = {}
    buffers = {}
    inverters = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), clean_name(match.group(2))
        pins = {pin: clean_name(net) for pin, net in CONNECTION.findall(match.group(3))}
        if cell.startswith(kit_prefix + 'sdf'):
            flops[name] = pins
            if 'Q' in pins:
                drivers[pins['Q']] = name
        elif cell.startswith(kit_prefix + 'slgcp'):
            gates[name] = pins
        elif re.match(kit_prefix + r'(buf|dlygate)', cell) and 'A' in pins and 'X' in pins:
            buffers[pins['X']] = pins['A']
        elif cell.startswith(kit_prefix + 'inv') and 'A' in pins and 'Y' in pins:
            inverters[pins['Y']] = pins['A']
    assigns = dict((clean_name(out), clean_name(source)) for out, source in
                   re.findall(r'^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;]+?)\s*;', text, re.M))

    # Inverter pairs inserted by repair are followed, and an odd count is reported.
    def trace(net):
        inverted = False
        for _ in range(64):
            if net in drivers:
                return drivers[net], inverted
            if net in inverters:
                inverted = not inverted
                net = inverters[net]
                continue
            following = buffers.get(net, assigns.get(net))
            if following is None:
                return net, inverted
            net = following
        return None, inverted

    def source_flop(net):
        source, inverted = trace(net)
        if source not in flops:
            return None
        return f'inverted {source}' if inverted else source

    problems = []
    listed = set()
    for chain in chains:
        previous = None
        for position, flop in enumerate(chain['flops']):
            listed.add(flop)
            if flop not in flops:
                problems.append(f'chain {chain["index"]}: flop {flop} is not in the netlist')
                break
            scan_net = flops[flop].get('SCD')
            feeding = source_flop(scan_net) if scan_net else None
            if position == 0:
                if feeding is not None:
                    problems.append(f'chain {chain["index"]}: first flop {flop} is fed by flop {feeding}')
            elif feeding != previous:
                problems.append(f'chain {chain["index"]}: flop {position} ({flop}) is fed by {feeding}, '
                                f'listed after {previous}')
            previous = flop
        out_source = source_flop(chain['out'])
        if out_source != previous:
            problems.append(f'chain {chain["index"]}: {chain["out"]} comes from {out_source}, last listed {previous}')
    unlisted = sorted(set(flops) - listed)
    if unlisted:
        problems.append(f'{len(unlisted)} scan flops are on no chain, first {unlisted[0]}')

    for kind, cells in (('flop', flops), ('clock gate', gates)):
        for name, pins in sorted(cells.items()):
            source, inverted = trace(pins.get('SCE'))
            if source != 'scan_en' or inverted:
                problems.append(f'{kind} {name}: scan enable pin on {"inverted " if inverted else ""}{source}, '
                                f'not scan_en')
    return len(flops), problems


# HARNESS

HARNESS = r'''
#include <cstdint>
#include <cstdio>
#include <fstream>
#include <random>
#include <string>
#include <vector>
#include "verilated.h"
#include "Vbicske_sync.h"

struct Chain {
    int index;
    std::string clock;
    int in_bit;
    int out_bit;
    int length;
};

template <typename T> static uint64_t bits_of(const T& value) { return (uint64_t)value; }

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    std::vector<Chain> chains;
    std::ifstream config(argv[1]);
    Chain chain;
    while (config >> chain.index >> chain.clock >> chain.in_bit >> chain.out_bit >> chain.length) chains.push_back(chain);
    const int extra = 64;
    std::mt19937 random_bits(12345);
    Vbicske_sync* top = new Vbicske_sync;

    top->test_mode = 1;
    top->scan_en = 1;
    top->rst_n = 1;
    top->ring_rst_n = 1;
    top->clk = 0;
    top->ring_clk = 0;
    top->scan_in = 0;
    top->eval();

    int failures = 0;
    for (const char* clock : {"clk", "ring_clk"}) {
        std::vector<int> active;
        int longest = 0;
        for (size_t i = 0; i < chains.size(); i++) {
            if (chains[i].clock == clock) {
                active.push_back(i);
                if (chains[i].length > longest) longest = chains[i].length;
            }
        }
        if (active.empty()) continue;
        int shifts = longest + extra;
        std::vector<std::vector<int>> sent(chains.size()), seen(chains.size());
        uint64_t idle_out = bits_of(top->scan_out);
        for (int k = 0; k < shifts; k++) {
            uint64_t word = 0;
            for (size_t i = 0; i < chains.size(); i++) {
                int bit = random_bits() & 1;
                sent[i].push_back(bit);
                word |= (uint64_t)bit << chains[i].in_bit;
            }
            top->scan_in = word;
            top->eval();
            if (std::string(clock) == "clk") top->clk = 1; else top->ring_clk = 1;
            top->eval();
            uint64_t out = bits_of(top->scan_out);
            for (size_t i = 0; i < chains.size(); i++) seen[i].push_back((out >> chains[i].out_bit) & 1);
            if (std::string(clock) == "clk") top->clk = 0; else top->ring_clk = 0;
            top->eval();
        }
        for (size_t i = 0; i < chains.size(); i++) {
            const Chain& c = chains[i];
            if (c.clock != clock) {
                bool still = true;
                for (int k = 0; k < shifts; k++) still = still && seen[i][k] == ((idle_out >> c.out_bit) & 1);
                if (!still) {
                    printf("FAIL chain %d: scan_out[%d] moved while only %s was clocked\n", c.index, c.out_bit, clock);
                    failures++;
                }
                continue;
            }
            int mismatches = 0, first = -1;
            for (int k = c.length - 1; k < shifts; k++) {
                if (seen[i][k] != sent[i][k - c.length + 1]) {
                    if (first < 0) first = k;
                    mismatches++;
                }
            }
            if (mismatches == 0) {
                printf("PASS chain %d clock %s: %d bits from scan_in[%d] left scan_out[%d] after exactly %d shifts\n",
                       c.index, clock, shifts - c.length + 1, c.in_bit, c.out_bit, c.length);
                continue;
            }
            failures++;
            int found = -1;
            for (int lag = 1; lag <= longest + extra / 2 && found < 0; lag++) {
                bool match = true;
                for (int k = lag - 1; k < shifts && match; k++) match = seen[i][k] == sent[i][k - lag + 1];
                if (match) found = lag;
            }
            printf("FAIL chain %d clock %s: %d of %d bits wrong on scan_out[%d], first after shift %d; ",
                   c.index, clock, mismatches, shifts - c.length + 1, c.out_bit, first + 1);
            if (found > 0) printf("the pattern leaves after %d shifts instead of %d\n", found, c.length);
            else printf("the pattern of scan_in[%d] never leaves it whole\n", c.in_bit);
        }
    }
    top->final();
    delete top;
    return failures ? 1 : 0;
}
'''


def build_and_run(netlist, models, macro_models, chains, work, threads):
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    config = work / 'chains.cfg'
    lines = []
    for chain in chains:
        in_name, in_bit = port_bit(chain['in'])
        out_name, out_bit = port_bit(chain['out'])
        if in_name != 'scan_in' or out_name != 'scan_out':
            raise SystemExit(f'chain {chain["index"]}: ports {chain["in"]} and {chain["out"]} are not scan ports')
        lines.append(f'{chain["index"]} {chain["clock"]} {in_bit} {out_bit} {chain["length"]}')
    config.write_text('\n'.join(lines) + '\n')
    (work / 'harness.cpp').write_text(HARNESS)
    command = ['verilator', '--cc', '--exe', '--build', '-j', str(threads), '-O1',
               '--x-assign', 'unique', '--x-initial', 'unique', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '-Wno-MULTIDRIVEN', '--top-module', 'bicske_sync', '--Mdir', str(work / 'obj'),
               '-CFLAGS', '-O1', str(work / 'harness.cpp'), str(models), *map(str, macro_models), str(netlist)]
    log = work / 'build.log'
    with open(log, 'w') as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:])
        raise SystemExit('SCAN SHIFT FAIL: the netlist did not build in the simulator')
    binary = work / 'obj' / 'Vbicske_sync'
    run = subprocess.run([str(binary), str(config), '+verilator+rand+reset+2', '+verilator+seed+7'],
                         capture_output=True, text=True)
    return run.returncode, run.stdout + run.stderr


# BROKEN COPY
# Swapping the scan inputs of flops 10 and 20 of one chain cuts flops 10 to 19 out of it into a loop of
# their own, so that chain must fail while every other chain still shifts.

def broken_copy(netlist, chain, out_path):
    text = Path(netlist).read_text()
    first, second = chain['flops'][10], chain['flops'][20]
    nets = []
    for flop in (first, second):
        pattern = re.compile(r'(\\' + re.escape(flop) + r'\s+\((?:[^;]*?)\.SCD\()(\\\S+\s|[^()\s]+)(\))', re.S)
        match = pattern.search(text)
        if not match:
            raise SystemExit(f'broken copy: no SCD pin found on {flop}')
        nets.append((pattern, match.group(2)))
    text = nets[0][0].sub(lambda m: m.group(1) + nets[1][1] + m.group(3), text, count=1)
    text = nets[1][0].sub(lambda m: m.group(1) + nets[0][1] + m.group(3), text, count=1)
    Path(out_path).write_text(text)
    return chain['index'], first, second


# MAIN

def main():
    parser = argparse.ArgumentParser(description='Shift a pattern through every scan chain of a netlist.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--macro-verilog', nargs='*', default=[])
    parser.add_argument('--work', required=True)
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--kit-prefix', default='sg13g2_')
    parser.add_argument('--break-chain', type=int, metavar='INDEX',
                        help='run on a copy of the netlist with two scan inputs of this chain swapped')
    args = parser.parse_args()

    for path in [args.netlist, args.chains, *args.liberty, *args.macro_verilog]:
        if not Path(path).is_file():
            raise SystemExit(f'SCAN SHIFT FAIL: missing {path}')
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Snapshot of the layout files, which the flow may rewrite while the simulation builds
    netlist = work / 'netlist.v'
    shutil.copyfile(args.netlist, netlist)
    shutil.copyfile(args.chains, work / 'scan_chains.txt')
    chains = read_chains(work / 'scan_chains.txt')
    if not chains:
        raise SystemExit('SCAN SHIFT FAIL: no chains in the chain file')
    broken = args.break_chain is not None
    if broken:
        chain = next((c for c in chains if c['index'] == args.break_chain), None)
        if chain is None or chain['length'] < 21:
            raise SystemExit(f'SCAN SHIFT FAIL: no chain {args.break_chain} of at least 21 flops to break')
        netlist = work / 'broken.v'
        index, first, second = broken_copy(work / 'netlist.v', chain, netlist)
        print(f'broken copy: scan inputs of {first} and {second} in chain {index} swapped')

    models = work / 'cells.v'
    write_cell_models(args.liberty, netlist_cells(netlist, args.kit_prefix), models)

    flop_count, problems = check_structure(netlist, chains, args.kit_prefix)
    for problem in problems[:20]:
        print(f'FAIL structure: {problem}')
    if len(problems) > 20:
        print(f'FAIL structure: {len(problems) - 20} more')
    print(f'structure: {flop_count} scan flops, {sum(c["length"] for c in chains)} on {len(chains)} chains, '
          f'{len(problems)} faults')

    code, output = build_and_run(netlist, models, args.macro_verilog, chains,
                                 work / ('broken' if broken else 'sim'), args.threads)
    print(output.rstrip())
    passed = {int(index) for index in re.findall(r'^PASS chain (\d+) ', output, re.M)}
    failed = [chain['index'] for chain in chains if chain['index'] not in passed]
    if code != 0 or problems or failed:
        failing = f' (failing: chain {", ".join(map(str, failed))})' if failed else ''
        print(f'SCAN SHIFT FAIL: {len(passed)} of {len(chains)} chains shift{failing}, '
              f'{len(problems)} structure faults' + (' on the broken copy' if broken else ''))
        return 1
    print(f'SCAN SHIFT PASS{" on the broken copy" if broken else ""}: {len(chains)} chains, {flop_count} flops, '
          'every pattern out after its chain length')
    return 0


if __name__ == '__main__':
    sys.exit(main())
