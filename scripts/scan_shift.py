#!/usr/bin/env python3
import argparse
import re
import shlex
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


# RESET PORTS
# With test_mode at 1 the reset pins must reach every flop straight from a reset port, through the test bypass
# multiplexer where there is one. Each chain flop is traced to rst_n (c), ring_rst_n (r) or a tie cell (-), so that
# the harness knows which bits a reset pulse clears.

def reset_ports(netlist_path, chains, kit_prefix):
    text = Path(netlist_path).read_text()
    drivers = {}
    reset_pins = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), clean_name(match.group(2))
        pins = {pin: clean_name(net) for pin, net in CONNECTION.findall(match.group(3))}
        if cell.startswith(kit_prefix + 'sdf'):
            reset_pins[name] = pins.get('RESET_B')
            continue
        for pin in ('X', 'Y', 'L_HI', 'L_LO'):
            if pin in pins:
                drivers[pins[pin]] = (cell, pins, pin)
    assigns = dict((clean_name(out), clean_name(source)) for out, source in
                   re.findall(r'^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;]+?)\s*;', text, re.M))

    # Returns the source (a port, "1", "0" or a cell), whether it is inverted, and the net that the test bypass
    # multiplexer left unselected.
    def source(net, depth=0):
        inverted = False
        bypassed = None
        for _ in range(64):
            if net in ("1'b1", "1'h1"):
                return ('0' if inverted else '1'), False, bypassed
            if net in ("1'b0", "1'h0"):
                return ('1' if inverted else '0'), False, bypassed
            if net in assigns:
                net = assigns[net]
                continue
            if net not in drivers:
                return net, inverted, bypassed
            cell, pins, output = drivers[net]
            if output in ('L_HI', 'L_LO'):
                return ('1' if (output == 'L_HI') != inverted else '0'), False, bypassed
            if re.match(kit_prefix + r'(buf|dlygate)', cell):
                net = pins['A']
            elif cell.startswith(kit_prefix + 'inv'):
                inverted = not inverted
                net = pins['A']
            elif cell.startswith(kit_prefix + 'mux2') and depth == 0:
                select, select_inverted, _ = source(pins['S'], 1)
                if select != 'test_mode':
                    return cell, inverted, bypassed
                chosen, other = ('A0', 'A1') if select_inverted else ('A1', 'A0')
                bypassed = pins[other]
                net = pins[chosen]
            else:
                return cell, inverted, bypassed
        return None, inverted, bypassed

    ports = {'rst_n': 'c', 'ring_rst_n': 'r', '1': '-'}
    problems = []
    domains = {}
    bypass = {}
    for chain in chains:
        marks = []
        for flop in chain['flops']:
            net = reset_pins.get(flop)
            if net is None:
                marks.append('-')
                continue
            origin, inverted, bypassed = source(net)
            if origin not in ports or inverted:
                problems.append(f'chain {chain["index"]}: reset pin of {flop} comes from '
                                f'{"inverted " if inverted else ""}{origin} in test mode, not from a reset port')
                marks.append('?')
                continue
            marks.append(ports[origin])
            if bypassed:
                bypass[flop] = bypassed
        domains[chain['index']] = ''.join(marks)
    return domains, bypass, problems


# HARNESS
# The netlist runs under a small top that passes every input through and brings each macro's enables, BIST select,
# clocks and data out, so that the harness sees every pin at every clock edge. The harness first runs the block
# with test_mode low until a macro takes a functional read, raises test_mode right behind that read, and then
# loads, captures and unloads every chain with random values on all other inputs. n_bist_en changes in shift
# cycles and in every capture cycle, and rst_n is pulsed once in a load and once over a capture edge of clk.

TOP = r'''
module scan_top (
PORTS
);

  bicske_sync dut (
CONNECTIONS
  );

PROBES
endmodule
'''

HARNESS = r'''
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <random>
#include <string>
#include <vector>
#include "verilated.h"
#include "Vscan_top.h"

enum Kind { FUNCTIONAL, CAPTURE, SHIFT };

struct Chain {
    int index;
    std::string clock;
    int in_bit;
    int out_bit;
    int length;
    std::string resets;        // reset port of each flop from scan_in on: c rst_n, r ring_rst_n, - none
    std::vector<int> state;    // -1 unknown, 0 or 1 as shifted in, 2 cleared by a reset
    long checked = 0;
    long reset_checked = 0;
    long wrong = 0;
    long first_wrong = -1;
};

struct Macro {
    std::string name;
    long functional_cycles = 0, capture_cycles = 0, shift_cycles = 0;
    long men_capture = 0, men_shift = 0, bist_men_capture = 0, bist_men_shift = 0;
    long accesses = 0, bist_en_changes = 0, guard_broken = 0, dout_changes = 0;
    long first_fault = -1;
    std::string first_reason;
    bool seen = false;
    int last_bist_en = 0, last_enabled = 0;
    uint32_t held_dout = 0;
};

static Vscan_top* top;
static std::vector<Chain> chains;
static std::vector<Macro> macros;
static long cycle = 0;
static bool armed = false;          // guard judged once the first reset has acted
static bool dout_held = false;      // macro outputs compared from the rise of test_mode on
static long held_edges = 0;
static uint64_t reads_taken = 0;    // functional reads taken at the last edge, a bit a macro

template <typename T> static uint64_t bits_of(const T& value) { return (uint64_t)value; }

GENERATED

static void fault(Macro& macro, const std::string& reason) {
    if (macro.first_fault < 0) {
        macro.first_fault = cycle;
        macro.first_reason = reason;
    }
}

// One rising edge of one or both clocks. The macro pins are read before the edge, which is what the macro samples,
// and the macro clocks before and after it, to find the edges that reach each macro.
static void edge(bool core_clock, bool ring_clock, Kind kind) {
    top->eval();
    uint64_t men = bits_of(top->macro_men), bist_men = bits_of(top->macro_bist_men);
    uint64_t bist_en = bits_of(top->macro_bist_en), ren = bits_of(top->macro_ren);
    uint64_t clock_before = bits_of(top->macro_clk), bist_clock_before = bits_of(top->macro_bist_clk);
    if (core_clock) top->clk = 1;
    if (ring_clock) top->ring_clk = 1;
    top->eval();
    uint64_t clock_rise = bits_of(top->macro_clk) & ~clock_before;
    uint64_t bist_clock_rise = bits_of(top->macro_bist_clk) & ~bist_clock_before;
    reads_taken = men & ren & ~bist_en & clock_rise;
    cycle++;
    if (dout_held) held_edges++;
    for (size_t m = 0; m < macros.size(); m++) {
        Macro& macro = macros[m];
        int a_men = (men >> m) & 1, a_bist_men = (bist_men >> m) & 1, a_bist_en = (bist_en >> m) & 1;
        int enabled = a_men | a_bist_men;
        if (kind == SHIFT) {
            macro.shift_cycles++;
            macro.men_shift += a_men;
            macro.bist_men_shift += a_bist_men;
            if (enabled) fault(macro, "enable high in a shift cycle");
        } else if (kind == CAPTURE) {
            macro.capture_cycles++;
            macro.men_capture += a_men;
            macro.bist_men_capture += a_bist_men;
            if (enabled) fault(macro, "enable high in a capture cycle");
        } else {
            macro.functional_cycles++;
        }
        bool access = (a_men && ((clock_rise >> m) & 1)) || (a_bist_men && ((bist_clock_rise >> m) & 1));
        if (kind != FUNCTIONAL && access) macro.accesses++;
        if (dout_held && dout_of(m) != macro.held_dout) {
            macro.dout_changes++;
            macro.held_dout = dout_of(m);
            fault(macro, "A_DOUT changed in scan test");
        }
        // The guard is counted in core clock cycles: A_BIST_EN changes after edge k-1, so both enables must be
        // low at edge k-1 (the cycle before) and at edge k (the cycle after).
        if (!core_clock || !armed) continue;
        if (macro.seen && a_bist_en != macro.last_bist_en) {
            macro.bist_en_changes++;
            if (enabled || macro.last_enabled) {
                macro.guard_broken++;
                fault(macro, "A_BIST_EN changed without both enables low in the cycle before and after");
            }
        }
        macro.seen = true;
        macro.last_bist_en = a_bist_en;
        macro.last_enabled = enabled;
    }
}

static void fall(bool core_clock, bool ring_clock) {
    if (core_clock) top->clk = 0;
    if (ring_clock) top->ring_clk = 0;
    top->eval();
}

// CHAIN MODEL
static int scan_out_bit(const Chain& chain) { return (bits_of(top->scan_out) >> chain.out_bit) & 1; }

static bool in_reset(char port) {
    return (port == 'c' && !top->rst_n) || (port == 'r' && !top->ring_rst_n);
}

static void reset_model() {
    for (Chain& chain : chains)
        for (int p = 0; p < chain.length; p++)
            if (in_reset(chain.resets[p])) chain.state[p] = 2;
}

static void capture_model(const std::string& clock) {
    for (Chain& chain : chains) {
        if (chain.clock != clock) continue;
        for (int p = 0; p < chain.length; p++) chain.state[p] = in_reset(chain.resets[p]) ? 2 : -1;
    }
}

static void shift_model(const std::string& clock, uint64_t word, int shift) {
    for (Chain& chain : chains) {
        if (chain.clock != clock) continue;
        for (int p = chain.length - 1; p > 0; p--) chain.state[p] = chain.state[p - 1];
        chain.state[0] = (word >> chain.in_bit) & 1;
        int expect = chain.state[chain.length - 1];
        if (expect < 0) continue;
        chain.checked++;
        if (expect == 2) chain.reset_checked++;
        if (scan_out_bit(chain) != (expect & 1)) {
            if (chain.first_wrong < 0) chain.first_wrong = shift;
            chain.wrong++;
        }
    }
}

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    std::ifstream config(argv[1]);
    Chain chain;
    while (config >> chain.index >> chain.clock >> chain.in_bit >> chain.out_bit >> chain.length) {
        chain.state.assign(chain.length, -1);
        chains.push_back(chain);
    }
    std::ifstream macro_list(argv[2]);
    std::string name;
    while (macro_list >> name) {
        Macro macro;
        macro.name = name;
        macros.push_back(macro);
    }
    std::ifstream reset_list(argv[3]);
    int index;
    std::string resets;
    while (reset_list >> index >> resets)
        for (Chain& c : chains)
            if (c.index == index) c.resets = resets;
    for (const Chain& c : chains) {
        if ((int)c.resets.size() != c.length) {
            printf("FAIL chain %d: no reset port for each of its %d flops\n", c.index, c.length);
            return 1;
        }
    }
    const long read_limit = std::atol(argv[4]);
    const int extra = 64;
    std::mt19937 random_bits(12345);
    std::mt19937_64 random_inputs(777);
    top = new Vscan_top;
    int failures = 0;

    // FUNCTIONAL START
    // Reset with test_mode low, then samples every 5 and 6 cycles with slot_active high until a macro takes a read.
    zero_inputs();
    top->test_mode = 0;
    top->scan_en = 0;
    top->scan_in = 0;
    top->rst_n = 0;
    top->ring_rst_n = 0;
    top->clk = 0;
    top->ring_clk = 0;
    top->eval();
    for (int k = 0; k < 4; k++) {
        edge(true, true, FUNCTIONAL);
        fall(true, true);
    }
    top->rst_n = 1;
    top->ring_rst_n = 1;
    top->slot_active = 1;
    top->eval();
    armed = true;
    long read_cycle = -1;
    int read_macro = -1;
    int countdown = 0, interval = 5;
    for (long k = 1; k <= read_limit && read_cycle < 0; k++) {
        if (countdown == 0) {
            top->w_smp_tvalid = 1;
            top->w_smp_tdata = random_inputs() & 0xffffff;
            interval = 11 - interval;
            countdown = interval - 1;
        } else {
            top->w_smp_tvalid = 0;
            countdown--;
        }
        edge(true, true, FUNCTIONAL);
        if (reads_taken) {
            read_cycle = k;
            for (read_macro = 0; !((reads_taken >> read_macro) & 1); read_macro++) {}
        }
        fall(true, true);
    }

    // TEST MODE
    // test_mode rises right behind the read, and one clk cycle passes before the first shift edge.
    for (size_t m = 0; m < macros.size(); m++) macros[m].held_dout = dout_of(m);
    dout_held = true;
    top->test_mode = 1;
    top->eval();
    edge(true, false, CAPTURE);
    capture_model("clk");
    fall(true, false);
    top->scan_en = 1;
    top->eval();

    long bist_en_shift = 0, bist_en_capture = 0;
    auto drive = [&](bool shift) {
        random_other_inputs(random_inputs);
        int previous = top->n_bist_en;
        top->n_bist_en = shift ? (int)(random_inputs() & 1) : !previous;
        if (top->n_bist_en != previous) (shift ? bist_en_shift : bist_en_capture)++;
    };
    auto capture = [&](bool core_clock, bool with_reset) {
        top->scan_en = 0;
        drive(false);
        if (with_reset) {
            top->rst_n = 0;
            top->eval();
            reset_model();
        }
        edge(core_clock, !core_clock, CAPTURE);
        capture_model(core_clock ? "clk" : "ring_clk");
        fall(core_clock, !core_clock);
        if (with_reset) {
            top->rst_n = 1;
            top->eval();
        }
        top->scan_en = 1;
        top->eval();
    };

    // LOADS
    // Each clock loads its chains, captures and loads again, as a pattern does. On clk a third load has rst_n
    // pulsed halfway, and a fourth follows a capture edge with rst_n held low.
    long reset_bits[5] = {0, 0, 0, 0, 0}, reset_wrong[5] = {0, 0, 0, 0, 0};
    int pulse_shift = 0;
    for (const char* clock : {"clk", "ring_clk"}) {
        bool core_clock = std::string(clock) == "clk";
        int longest = 0;
        for (const Chain& c : chains)
            if (c.clock == clock && c.length > longest) longest = c.length;
        if (longest == 0) continue;
        int shifts = longest + extra;
        int loads = core_clock ? 4 : 2;
        for (int load = 1; load <= loads; load++) {
            if (load == 2) capture(core_clock, false);
            if (load == 4) capture(core_clock, true);
            for (Chain& c : chains) {
                c.checked = 0;
                c.reset_checked = 0;
                c.wrong = 0;
                c.first_wrong = -1;
            }
            std::vector<std::vector<int>> sent(chains.size()), seen(chains.size());
            uint64_t idle_out = bits_of(top->scan_out);
            int pulse = load == 3 ? shifts / 2 : -1;
            for (int k = 0; k < shifts; k++) {
                if (k == pulse) {
                    pulse_shift = k;
                    top->rst_n = 0;
                    top->eval();
                    reset_model();
                    top->rst_n = 1;
                    top->eval();
                }
                uint64_t word = 0;
                for (size_t i = 0; i < chains.size(); i++) {
                    int bit = random_bits() & 1;
                    sent[i].push_back(bit);
                    word |= (uint64_t)bit << chains[i].in_bit;
                }
                drive(true);
                top->scan_in = word;
                edge(core_clock, !core_clock, SHIFT);
                shift_model(clock, word, k + 1);
                uint64_t out = bits_of(top->scan_out);
                for (size_t i = 0; i < chains.size(); i++) seen[i].push_back((out >> chains[i].out_bit) & 1);
                fall(core_clock, !core_clock);
            }
            for (size_t i = 0; i < chains.size(); i++) {
                const Chain& c = chains[i];
                if (c.clock != clock) {
                    if (load > 2) continue;
                    bool still = true;
                    for (int k = 0; k < shifts; k++) still = still && seen[i][k] == ((idle_out >> c.out_bit) & 1);
                    if (!still) {
                        printf("FAIL chain %d: scan_out[%d] moved while only %s was clocked\n", c.index, c.out_bit,
                               clock);
                        failures++;
                    }
                    continue;
                }
                reset_bits[load] += c.reset_checked;
                reset_wrong[load] += c.wrong;
                if (c.wrong == 0 && c.checked >= shifts - c.length + 1) {
                    printf("PASS chain %d clock %s load %d: %ld bits on scan_out[%d] as modelled, %ld of them reset "
                           "values, the pattern of scan_in[%d] out after exactly %d shifts\n", c.index, clock, load,
                           c.checked, c.out_bit, c.reset_checked, c.in_bit, c.length);
                    continue;
                }
                failures++;
                printf("FAIL chain %d clock %s load %d: %ld of %ld bits wrong on scan_out[%d], first after shift %ld",
                       c.index, clock, load, c.wrong, c.checked, c.out_bit, c.first_wrong);
                int found = -1;
                for (int lag = 1; lag <= longest + extra / 2 && found < 0 && load < 3; lag++) {
                    bool match = true;
                    for (int k = lag - 1; k < shifts && match; k++) match = seen[i][k] == sent[i][k - lag + 1];
                    if (match) found = lag;
                }
                if (found > 0) printf("; the pattern leaves after %d shifts instead of %d", found, c.length);
                printf("\n");
            }
        }
    }

    // MACROS
    for (const Macro& macro : macros) {
        bool good = macro.first_fault < 0;
        printf("MACRO %s %s: %ld functional, %ld shift and %ld capture cycles, A_MEN high in %ld and %ld, "
               "A_BIST_MEN high in %ld and %ld, %ld accesses in scan test, A_DOUT changed %ld times, A_BIST_EN "
               "changed %ld times, guard broken %ld times", good ? "PASS" : "FAIL", macro.name.c_str(),
               macro.functional_cycles, macro.shift_cycles, macro.capture_cycles, macro.men_shift,
               macro.men_capture, macro.bist_men_shift, macro.bist_men_capture, macro.accesses, macro.dout_changes,
               macro.bist_en_changes, macro.guard_broken);
        if (!good) printf("; first at edge %ld: %s", macro.first_fault, macro.first_reason.c_str());
        printf("\n");
        if (!good) failures++;
    }

    // CASES
    if (read_cycle > 0)
        printf("CASE PASS read_in_flight: %s took a functional read %ld cycles after reset, test_mode rose before "
               "the next edge, and every macro output was compared at the %ld edges after it\n",
               macros[read_macro].name.c_str(), read_cycle, held_edges);
    else
        printf("CASE FAIL read_in_flight: no macro took a functional read within %ld cycles\n", read_limit);
    printf("CASE %s bist_en_toggle: n_bist_en changed in %ld shift cycles and %ld capture cycles\n",
           bist_en_shift > 0 && bist_en_capture > 0 ? "PASS" : "FAIL", bist_en_shift, bist_en_capture);
    printf("CASE %s reset_in_shift: rst_n pulsed before shift %d of load 3 on clk, %ld bits out at their reset "
           "value, %ld bits wrong\n", reset_bits[3] > 0 && reset_wrong[3] == 0 ? "PASS" : "FAIL", pulse_shift + 1,
           reset_bits[3], reset_wrong[3]);
    printf("CASE %s reset_in_capture: rst_n low over the capture edge before load 4 on clk, %ld bits out at their "
           "reset value, %ld bits wrong\n", reset_bits[4] > 0 && reset_wrong[4] == 0 ? "PASS" : "FAIL",
           reset_bits[4], reset_wrong[4]);
    top->final();
    delete top;
    return failures ? 1 : 0;
}
'''


def netlist_ports(netlist_path, module='bicske_sync'):
    """Direction and width of every port of the top module."""
    text = Path(netlist_path).read_text()
    start = re.search(rf'^\s*module\s+{module}\b', text, re.M)
    if not start:
        raise SystemExit(f'SCAN SHIFT FAIL: no module {module} in {netlist_path}')
    body = text[start.end():text.index('endmodule', start.end())]
    ports = {}
    for direction, high, low, names in re.findall(r'^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);', body, re.M):
        width = int(high) - int(low) + 1 if high else 1
        for name in names.split(','):
            ports[name.strip()] = (direction, width)
    return ports


def macro_instances(netlist_path, macro_models):
    """Instances of the macro modules that the macro models define, in netlist order."""
    modules = set()
    for path in macro_models:
        modules |= set(re.findall(r'^\s*module\s+(\w+)', Path(path).read_text(), re.M))
    found = []
    for match in INSTANCE.finditer(Path(netlist_path).read_text()):
        if match.group(1) in modules:
            found.append((match.group(1), clean_name(match.group(2))))
    return found


# Inputs that the harness drives by name. Every other input is held at 0 before test_mode rises and takes random
# values after.
DRIVEN = ('clk', 'rst_n', 'ring_clk', 'ring_rst_n', 'test_mode', 'scan_en', 'scan_in', 'n_bist_en', 'slot_active',
          'w_smp_tvalid', 'w_smp_tdata')
MACRO_PROBES = (('macro_men', 'A_MEN'), ('macro_bist_men', 'A_BIST_MEN'), ('macro_bist_en', 'A_BIST_EN'),
                ('macro_ren', 'A_REN'), ('macro_clk', 'A_CLK'), ('macro_bist_clk', 'A_BIST_CLK'))


def top_text(ports, macros):
    count = len(macros)
    declarations = []
    connections = []
    for name, (direction, width) in ports.items():
        bus = f'[{width - 1}:0] ' if width > 1 else ''
        if direction == 'input':
            declarations.append(f'  input  logic {bus}{name}')
            connections.append(f'    .{name} ({name})')
        elif name == 'scan_out':
            declarations.append(f'  output logic {bus}{name}')
            connections.append(f'    .{name} ({name})')
        else:
            connections.append(f'    .{name} ()')
    declarations += [f'  output logic [{count - 1}:0] {probe}' for probe, _ in MACRO_PROBES]
    declarations += [f'  output logic [31:0] macro_dout_{index}' for index in range(count)]
    probes = [f'  assign {probe}[{index}] = dut.\\{name} .{pin};'
              for probe, pin in MACRO_PROBES for index, (_, name) in enumerate(macros)]
    probes += [f'  assign macro_dout_{index} = dut.\\{name} .A_DOUT;' for index, (_, name) in enumerate(macros)]
    return (TOP.replace('PORTS', ',\n'.join(declarations)).replace('CONNECTIONS', ',\n'.join(connections))
            .replace('PROBES', '\n'.join(probes)))


def harness_text(ports, macros):
    missing = [name for name in (*DRIVEN, 'scan_out') if name not in ports]
    if missing:
        raise SystemExit(f'SCAN SHIFT FAIL: the netlist has no port {" ".join(missing)}')
    wrong = [name for name in DRIVEN if ports[name][0] != 'input']
    if wrong:
        raise SystemExit(f'SCAN SHIFT FAIL: {" ".join(wrong)} is not an input of the netlist')
    others = [(name, width) for name, (direction, width) in ports.items()
              if direction == 'input' and name not in DRIVEN]
    if any(width > 64 for _, width in others):
        raise SystemExit('SCAN SHIFT FAIL: an input is wider than 64 bits')
    lines = ['static uint32_t dout_of(size_t m) {', '    switch (m) {']
    lines += [f'    case {index}: return top->macro_dout_{index};' for index in range(len(macros))]
    lines += ['    }', '    return 0;', '}', '', 'static void zero_inputs() {']
    lines += [f'    top->{name} = 0;' for name in DRIVEN if name not in ('clk', 'ring_clk')]
    lines += [f'    top->{name} = 0;' for name, _ in others]
    lines += ['}', '', 'static void random_other_inputs(std::mt19937_64& random) {']
    lines += [f'    top->{name} = random() & {(1 << width) - 1:#x}ULL;' for name, width in others]
    lines += ['    top->slot_active = random() & 1;', '    top->w_smp_tvalid = random() & 1;',
              f'    top->w_smp_tdata = random() & {(1 << ports["w_smp_tdata"][1]) - 1:#x}ULL;', '}']
    return HARNESS.replace('GENERATED', '\n'.join(lines))


def build_and_run(simulator, netlist, models, macro_models, chains, domains, macros, work, threads, read_limit):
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
    macro_list = work / 'macros.cfg'
    macro_list.write_text(''.join(f'{name}\n' for _, name in macros))
    reset_list = work / 'resets.cfg'
    reset_list.write_text(''.join(f'{index} {marks}\n' for index, marks in domains.items()))
    ports = netlist_ports(netlist)
    (work / 'scan_top.sv').write_text(top_text(ports, macros))
    (work / 'harness.cpp').write_text(harness_text(ports, macros))
    command = [*shlex.split(simulator), '--cc', '--exe', '--build', '-j', str(threads), '-O1',
               '--x-assign', 'unique', '--x-initial', 'unique', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '-Wno-MULTIDRIVEN', '--top-module', 'scan_top', '--Mdir', str(work / 'obj'),
               '-CFLAGS', '-O1', str(work / 'harness.cpp'), str(models), *map(str, macro_models), str(netlist),
               str(work / 'scan_top.sv')]
    log = work / 'build.log'
    with open(log, 'w') as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    binary = work / 'obj' / 'Vscan_top'
    if result.returncode != 0 or not binary.is_file():
        print(Path(log).read_text()[-3000:])
        raise SystemExit('SCAN SHIFT FAIL: the netlist did not build in the simulator')
    run = subprocess.run([str(binary), str(config), str(macro_list), str(reset_list), str(read_limit),
                          '+verilator+rand+reset+2', '+verilator+seed+7'], capture_output=True, text=True)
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


# A flop of the chain whose reset comes through the test bypass is joined to the synchronized reset instead, as if
# the bypass had been left out. Its reset then follows a scan flop, and the reset pulses must show it.
def broken_reset_copy(netlist, chain, bypass, out_path):
    text = Path(netlist).read_text()
    flop = next((name for name in chain['flops'][10:] if name in bypass), None)
    if flop is None:
        raise SystemExit(f'broken copy: no flop of chain {chain["index"]} has its reset through the test bypass')
    pattern = re.compile(r'(\\' + re.escape(flop) + r'\s+\((?:[^;]*?)\.RESET_B\()(\\\S+\s|[^()\s]+)(\))', re.S)
    net = bypass[flop]
    net = f'\\{net} ' if not re.fullmatch(r'\w+', net) else net
    text, count = pattern.subn(lambda m: m.group(1) + net + m.group(3), text, count=1)
    if count != 1:
        raise SystemExit(f'broken copy: no RESET_B pin found on {flop}')
    Path(out_path).write_text(text)
    return flop, bypass[flop]


# MAIN

CASES = ('read_in_flight', 'bist_en_toggle', 'reset_in_shift', 'reset_in_capture')


def main():
    parser = argparse.ArgumentParser(description='Shift patterns through every scan chain of a netlist and '
                                     'watch the macro enables.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--macro-verilog', nargs='*', default=[])
    parser.add_argument('--macros', type=int, required=True, help='number of macros the netlist must hold')
    parser.add_argument('--simulator', required=True, help='command that builds the netlist with a C++ harness')
    parser.add_argument('--work', required=True)
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--kit-prefix', default='sg13g2_')
    parser.add_argument('--read-limit', type=int, default=6000,
                        help='cycles of sample stream in which a macro must take a functional read')
    parser.add_argument('--break-chain', type=int, metavar='INDEX',
                        help='run on a copy of the netlist with two scan inputs of this chain swapped')
    parser.add_argument('--break-reset', type=int, metavar='INDEX',
                        help='run on a copy of the netlist in which one flop of this chain misses the test bypass')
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
    broken = args.break_chain is not None or args.break_reset is not None
    if broken:
        wanted = args.break_chain if args.break_chain is not None else args.break_reset
        chain = next((c for c in chains if c['index'] == wanted), None)
        if chain is None or chain['length'] < 21:
            raise SystemExit(f'SCAN SHIFT FAIL: no chain {wanted} of at least 21 flops to break')
        netlist = work / 'broken.v'
        if args.break_chain is not None:
            index, first, second = broken_copy(work / 'netlist.v', chain, netlist)
            print(f'broken copy: scan inputs of {first} and {second} in chain {index} swapped')
        else:
            _, bypass, _ = reset_ports(work / 'netlist.v', chains, args.kit_prefix)
            flop, net = broken_reset_copy(work / 'netlist.v', chain, bypass, netlist)
            print(f'broken copy: reset pin of {flop} in chain {wanted} joined to {net}, the synchronized reset')

    models = work / 'cells.v'
    write_cell_models(args.liberty, netlist_cells(netlist, args.kit_prefix), models)

    flop_count, problems = check_structure(netlist, chains, args.kit_prefix)
    domains, _, reset_problems = reset_ports(netlist, chains, args.kit_prefix)
    problems += reset_problems
    for problem in problems[:20]:
        print(f'FAIL structure: {problem}')
    if len(problems) > 20:
        print(f'FAIL structure: {len(problems) - 20} more')
    print(f'structure: {flop_count} scan flops, {sum(c["length"] for c in chains)} on {len(chains)} chains, '
          f'{len(problems)} faults')

    macros = macro_instances(netlist, args.macro_verilog)
    if len(macros) != args.macros or len(macros) > 64:
        print(f'SCAN SHIFT FAIL: {len(macros)} macro instances found in the netlist, {args.macros} expected')
        return 1

    code, output = build_and_run(args.simulator, netlist, models, args.macro_verilog, chains, domains, macros,
                                 work / ('broken' if broken else 'sim'), args.threads, args.read_limit)
    print(output.rstrip())

    # Chains
    # Chains on clk take two more loads, with the reset pulses.
    loads = {}
    for index, load in re.findall(r'^PASS chain (\d+) clock \S+ load (\d+):', output, re.M):
        loads.setdefault(int(index), set()).add(int(load))
    failed = [chain['index'] for chain in chains
              if loads.get(chain['index']) != ({1, 2, 3, 4} if chain['clock'] == 'clk' else {1, 2})]

    # Cases
    cases = dict((name, verdict) for verdict, name in re.findall(r'^CASE (PASS|FAIL) (\w+):', output, re.M))
    case_faults = [name for name in CASES if cases.get(name) != 'PASS']

    # Macros
    # Every macro must report, and A_BIST_EN must have changed somewhere, or the guard was never tried.
    reports = {name: (verdict, int(changes)) for verdict, name, changes in
               re.findall(r'^MACRO (PASS|FAIL) (\S+): .*A_BIST_EN changed (\d+) times', output, re.M)}
    macro_faults = [name for _, name in macros if reports.get(name, ('FAIL', 0))[0] != 'PASS']
    changes = sum(count for _, count in reports.values())
    if changes == 0:
        print('FAIL macros: A_BIST_EN never changed, so the guard around it was not tried')

    verdict = (f'{len(chains) - len(failed)} of {len(chains)} chains shift in every load, '
               f'{len(macros) - len(macro_faults)} of {len(macros)} macros without an access in scan test, '
               f'A_BIST_EN changed {changes} times, {len(CASES) - len(case_faults)} of {len(CASES)} cases')
    if code != 0 or problems or failed or macro_faults or changes == 0 or case_faults:
        failing = []
        if failed:
            failing.append(f'chain {", ".join(map(str, failed))}')
        if macro_faults:
            failing.append(f'macro {", ".join(macro_faults)}')
        if case_faults:
            failing.append(f'case {", ".join(case_faults)}')
        print(f'SCAN SHIFT FAIL: {verdict}, {len(problems)} structure faults'
              + (f' (failing: {"; ".join(failing)})' if failing else '') + (' on the broken copy' if broken else ''))
        return 1
    print(f'SCAN SHIFT PASS{" on the broken copy" if broken else ""}: {verdict}, {flop_count} flops, '
          'every pattern out after its chain length')
    return 0


if __name__ == '__main__':
    sys.exit(main())
