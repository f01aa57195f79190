#!/usr/bin/env python3
import argparse
import hashlib
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import netlist_cells, read_liberty, write_cell_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent

# INPUT PORTS
# The bench runs on the netlist once without tracing and records every change of the
# block's inputs. A second, traced simulation replays them into the netlist alone,
# because tracing the bench itself once stopped the build with an internal error.

INPUTS = [('clk', 1), ('rst_n', 1), ('ring_clk', 1), ('ring_rst_n', 1), ('test_mode', 1), ('scan_en', 1),
          ('scan_in', 8), ('w_smp_tdata', 24), ('w_smp_tvalid', 1), ('n_ring_din', 1), ('n_ring_frame_in', 1),
          ('n_bist_en', 1), ('n_bist_sel', 4), ('n_bist_men', 1), ('n_bist_wen', 1), ('n_bist_ren', 1),
          ('n_bist_addr', 9), ('n_bist_din', 32), ('n_bist_bm', 32), ('slot_active', 1)]
WIDTH = sum(width for _, width in INPUTS)


def input_slices():
    slices = []
    top = WIDTH - 1
    for name, width in INPUTS:
        slices.append((name, top, top - width + 1))
        top -= width
    return slices


# ACTIVITY WINDOWS
# The idle window opens once slot_active has been low long enough for a closed window's
# re-estimate to finish and the clock gates to close, and ends when slot_active rises.
# The load window runs from the first east transfer until the stream has been quiet
# for a while.

RECORDER = r"""`timescale 1ps/1ps
module power_recorder;

  bicske_sync_tb tb ();

  string window = "";
  string record_file = "inputs.txt";
  int settle = 2600;
  int quiet = 200;
  int low_cycles = 0;
  int quiet_cycles = 0;
  int cycles = 0;
  int handle;
  bit open = 1'b0;
  bit closed = 1'b0;

  wire [WIDTH-1:0] inputs = {CONCAT_INPUTS};

  initial begin
    void'($value$plusargs("power_window=%s", window));
    void'($value$plusargs("power_record=%s", record_file));
    void'($value$plusargs("power_settle=%d", settle));
    handle = $fopen(record_file, "w");
  end

  always @(inputs) begin
    $fwrite(handle, "%0d %h\n", $time, inputs);
  end

  always @(posedge tb.dut.clk) begin
    if (tb.dut.rst_n !== 1'b1) begin
      low_cycles = 0;
    end else if (!open) begin
      if (window == "idle") begin
        low_cycles = (tb.dut.slot_active === 1'b0) ? low_cycles + 1 : 0;
        if (low_cycles == settle) begin
          open = 1'b1;
          $display("POWER WINDOW START %0d", $time);
        end
      end else if (window == "load" && tb.dut.e_out_tvalid === 1'b1) begin
        open = 1'b1;
        $display("POWER WINDOW START %0d", $time);
      end
    end else if (!closed) begin
      cycles++;
      if (window == "idle" && tb.dut.slot_active !== 1'b0) closed = 1'b1;
      if (window == "load") begin
        quiet_cycles = (tb.dut.e_out_tvalid === 1'b1) ? 0 : quiet_cycles + 1;
        if (quiet_cycles == quiet) closed = 1'b1;
      end
      if (closed) $display("POWER WINDOW END %0d CYCLES %0d", $time, cycles);
    end
  end

  final $fclose(handle);

endmodule
"""

REPLAY = r"""`timescale 1ps/1ps
module power_replay;

  logic [WIDTH-1:0] inputs = '0;
  longint start = 0;
  longint stop = 0;
  longint at;
  logic [WIDTH-1:0] value;
  string record_file = "inputs.txt";
  string dump_file = "activity.saif";
  int handle;
  bit dumping = 1'b0;

  bicske_sync dut (
PORTS
  );

  initial begin
    void'($value$plusargs("power_record=%s", record_file));
    void'($value$plusargs("power_dump=%s", dump_file));
    void'($value$plusargs("power_start=%d", start));
    void'($value$plusargs("power_stop=%d", stop));
    handle = $fopen(record_file, "r");
    while ($fscanf(handle, "%d %h\n", at, value) == 2 && at < stop) begin
      if (!dumping && at >= start) begin
        #(start - $time);
        $dumpfile(dump_file);
        $dumpvars(0, dut);
        dumping = 1'b1;
        $display("REPLAY START %0d", $time);
      end
      #(at - $time);
      inputs = value;
    end
    #(stop - $time);
    $display("REPLAY END %0d", $time);
    $finish;
  end

endmodule
"""


def recorder_text():
    concat = ', '.join(f'tb.dut.{name}' for name, _ in INPUTS)
    return RECORDER.replace('WIDTH', str(WIDTH)).replace('CONCAT_INPUTS', concat)


def replay_text():
    outputs = ['scan_out', 'w_rate_word', 'w_rate_valid', 'e_out_tdata', 'e_out_tuser', 'e_out_tvalid',
               'n_ring_dout', 'n_ring_frame_out', 'n_bist_dout']
    ports = [f'    .{name} (inputs[{high}:{low}])' for name, high, low in input_slices()]
    ports += [f'    .{name} ()' for name in outputs]
    return REPLAY.replace('WIDTH', str(WIDTH)).replace('PORTS', ',\n'.join(ports))


# POWER SCRIPT
# Standard-cell power is the total less the macro group. Pads are not present in the block.
# Every leaf cell is then listed with its power and connections, and the clock pins with
# their activity, so that the power can be split by unit.

POWER_TCL = r'''
foreach lib {{LIBERTY}} {
  read_liberty $lib
}
{DESIGN}
read_sdc {SDC}
{PARASITICS}
read_saif -scope {SCOPE} {SAIF}
report_activity_annotation
report_power -digits 6

set scene [sta::cmd_scene]
set dump [open {CELLS} w]
set count 0
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst $scene]
  puts $dump "I\t[get_full_name $inst]\t[get_name [$inst cell]]\t[join $power \t]"
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set net [$pin net]
    if {[$pin is_pwr_gnd] || $net eq "NULL" || $net eq ""} {
      continue
    }
    set clock [sta::is_clock $pin]
    set density -
    if {$clock} {
      set density [lindex [get_property $pin activity] 0]
    }
    puts $dump "P\t[$pin port_name]\t[sta::pin_direction $pin]\t[get_full_name $net]\t$clock\t$density"
  }
  $pins finish
  incr count
}
puts $dump "END\t$count"
close $dump
'''


def fix_saif_start(path, start_ps):
    """Count the duration and the time at 0 from the start of the dump.

    The simulator counts toggles and time at 1 from the start of the dump, but the
    duration and the time at 0 from time zero, so both are corrected here."""
    text = path.read_text()
    match = re.search(r'\(DURATION\s+(\d+)\)', text)
    timescale = re.search(r'\(TIMESCALE\s+(\d+)\s*(\w+)\)', text)
    if not match or not timescale:
        raise SystemExit(f'IDLE POWER FAIL: {path} has no duration or time scale')
    scale = {'fs': 1e-3, 'ps': 1.0, 'ns': 1e3, 'us': 1e6}[timescale.group(2)] * int(timescale.group(1))
    start = round(start_ps / scale)
    duration = int(match.group(1))
    if start >= duration:
        raise SystemExit(f'IDLE POWER FAIL: window starts at {start} past the duration {duration}')
    text = text[:match.start()] + f'(DURATION {duration - start})' + text[match.end():]

    def shift(zero):
        value = int(zero.group(1)) - start
        if value < 0:
            raise SystemExit('IDLE POWER FAIL: a net spent less time at 0 than the start of the window')
        return f'(T0 {value})'
    text = re.sub(r'\(T0 (\d+)\)', shift, text)
    path.write_text(text)
    return duration - start


def verilate(args, folder, top, sources, trace):
    command = [*shlex.split(args.simulator), '--binary', '--timing', '-j', str(args.threads), '-O1',
               '-CFLAGS', '-O1', '--x-assign', 'unique', '--x-initial', 'unique', '-Wno-fatal', '-Wno-lint',
               '-Wno-style', '-Wno-MULTIDRIVEN', '-Wno-TIMESCALEMOD', '--top-module', top,
               '--Mdir', str(folder / 'obj'), '-o', top, *(shlex.split(args.trace) if trace else []), *map(str, sources)]
    log = folder / f'{top}.build.log'
    with open(log, 'w') as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    binary = folder / 'obj' / top
    if result.returncode != 0 or not binary.is_file():
        print(log.read_text()[-3000:])
        raise SystemExit(f'IDLE POWER FAIL: {top} did not build in the simulator (log {log})')
    return binary


def content_hash(paths, texts):
    digest = hashlib.sha256()
    for path in paths:
        digest.update(Path(path).read_bytes())
    for text in texts:
        digest.update(text.encode())
    return digest.hexdigest()


# A simulation is rebuilt only when its sources change, because each build of the
# netlist takes several minutes.
def build(args, work):
    models = work / 'cells.v'
    write_cell_models(args.liberty, netlist_cells(args.netlist, args.kit_prefix), models)
    design = [models, *args.macro_verilog, args.netlist]
    binaries = {}
    for top, text, sources, trace in (('power_recorder', recorder_text(), [ROOT / args.bench], False),
                                      ('power_replay', replay_text(), [], True)):
        folder = work / top
        stamp = folder / 'sources.sha256'
        binary = folder / 'obj' / top
        digest = content_hash([*sources, *design], [text, args.simulator, args.trace if trace else ''])
        if binary.is_file() and stamp.is_file() and stamp.read_text() == digest:
            print(f'{top}: sources unchanged, build kept')
            binaries[top] = binary
            continue
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        harness = folder / f'{top}.sv'
        harness.write_text(text)
        binaries[top] = verilate(args, folder, top, [harness, *sources, *design], trace)
        stamp.write_text(digest)
    return binaries


def record(binary, run, window, work, args):
    inputs = work / f'{run}.inputs.txt'
    command = [str(binary), f'+test={run}', f'+period_ns={args.period}', f'+power_window={window}',
               f'+power_record={inputs}', f'+power_settle={args.settle}', '+verilator+rand+reset+2',
               '+verilator+seed+5']
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    log = work / f'{run}.bench.log'
    log.write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    start = re.search(r'POWER WINDOW START (\d+)', result.stdout)
    end = re.search(r'POWER WINDOW END (\d+) CYCLES (\d+)', result.stdout)
    if 'BENCH PASS' not in lines or 'BENCH FAIL' in lines:
        for line in [line for line in lines if line.startswith('ERROR')][:5]:
            print(line)
        raise SystemExit(f'IDLE POWER FAIL: the {run} run does not pass the bench on the netlist (log {log})')
    if not start or not end or int(end.group(2)) < args.minimum:
        raise SystemExit(f'IDLE POWER FAIL: the {run} run has no {window} window of {args.minimum} cycles '
                         f'(log {log})')
    return inputs, int(start.group(1)), int(end.group(1)), int(end.group(2))


def replay(binary, run, inputs, start, stop, work):
    saif = work / f'{run}.saif'
    if saif.exists():
        saif.unlink()
    command = [str(binary), f'+power_record={inputs}', f'+power_dump={saif}', f'+power_start={start}',
               f'+power_stop={stop}', '+verilator+rand+reset+2', '+verilator+seed+5']
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    (work / f'{run}.replay.log').write_text(result.stdout + result.stderr)
    if result.returncode != 0 or 'REPLAY END' not in result.stdout or not saif.is_file():
        raise SystemExit(f'IDLE POWER FAIL: the replay of the {run} run wrote no activity')
    fix_saif_start(saif, float(start))
    return saif


def power(saif, work, args, run):
    if args.def_file:
        design = '\n'.join([f'read_lef {lef}' for lef in args.lef] + [f'read_def {args.def_file}'])
        parasitics = f'read_spef {args.spef}'
        tool = 'openroad'
    else:
        design = f'read_verilog {args.netlist}\nlink_design bicske_sync'
        parasitics = ''
        tool = 'sta'
    script = (POWER_TCL.replace('{LIBERTY}', ' '.join(args.power_liberty)).replace('{DESIGN}', design)
              .replace('{SDC}', str(ROOT / args.sdc)).replace('{PARASITICS}', parasitics)
              .replace('{SCOPE}', args.scope).replace('{SAIF}', str(saif)))
    cells_file = work / f'{run}.cells.txt'
    if cells_file.exists():
        cells_file.unlink()
    script = script.replace('{CELLS}', str(cells_file))
    tcl = work / f'{run}.power.tcl'
    tcl.write_text(script + 'exit\n')
    command = [tool, '-exit', '-no_splash', '-threads', str(args.threads), str(tcl)] if tool == 'openroad' \
        else [tool, '-exit', '-no_splash', str(tcl)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    report = work / f'{run}.power.rpt'
    report.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        raise SystemExit(f'IDLE POWER FAIL: the power run of {run} ended with {result.returncode} (see {report})')
    rows, annotated = read_power_report(result.stdout, f'{report}')
    return rows['Total'] - rows['Macro'] - rows['Pad'], rows, annotated, cells_file


GROUPS = ('Sequential', 'Combinational', 'Clock', 'Macro', 'Pad', 'Total')


def read_power_report(text, name):
    rows = {}
    for line in text.splitlines():
        fields = line.split()
        if fields and fields[0] in GROUPS:
            try:
                rows[fields[0]] = [float(value) for value in fields[1:5]]
            except ValueError:
                raise SystemExit(f'IDLE POWER FAIL: cannot read the {fields[0]} row of {name}: {line}')
            if len(rows[fields[0]]) != 4:
                raise SystemExit(f'IDLE POWER FAIL: the {fields[0]} row of {name} is cut short: {line}')
    missing = [group for group in GROUPS if group not in rows]
    if missing:
        raise SystemExit(f'IDLE POWER FAIL: no {", ".join(missing)} row in the power report {name}')
    sources = {source: int(count) for source, count in re.findall(r'^(\w+)\s+(\d+)$', text, re.M)}
    if 'unannotated' not in sources or sum(sources.values()) == 0:
        raise SystemExit(f'IDLE POWER FAIL: no activity annotation report in {name}')
    annotated = 1.0 - sources['unannotated'] / sum(sources.values())
    return {group: values[3] for group, values in rows.items()}, annotated


# POWER BY UNIT
# The flat netlist keeps unit names only on registers and instantiated cells. Other logic is
# charged by connection: a cell goes to the unit whose registers it feeds, or else to the unit
# that feeds it (so fanout buffers go with their driver), and to the top level when neither is
# a single unit. A net's switching power belongs to the cell that drives it.
#
# Clock buffers and gates without a unit name that feed a top-level clock gate (u_cg_corr and
# its like) form the clock tree row of their root port. Every other clock buffer is shared
# among the units of the clock pins below it, in proportion to their number, so a buffer that
# serves one unit goes to it whole.

TOP_LEVEL = 'top level'
UNIT_PART = re.compile(r'u_\w+$')


class Cell:
    def __init__(self, name, master, power):
        self.name = name
        self.master = master
        self.power = power                  # internal, switching, leakage, total in W
        self.inputs = []                    # (pin, net, clock, density)
        self.outputs = []


def read_cells(path):
    cells = {}
    cell = None
    count = None
    lines = Path(path).read_text().splitlines() if Path(path).is_file() else []
    for number, line in enumerate(lines, 1):
        fields = line.split('\t')
        try:
            if count is not None:
                raise ValueError
            if fields[0] == 'I' and len(fields) == 7:
                if fields[1] in cells:
                    raise ValueError
                cell = Cell(fields[1], fields[2], tuple(float(value) for value in fields[3:]))
                cells[cell.name] = cell
            elif fields[0] == 'P' and len(fields) == 6 and cell and fields[2] in ('input', 'output'):
                pin = (fields[1], fields[3], fields[4] == '1', None if fields[5] == '-' else float(fields[5]))
                (cell.inputs if fields[2] == 'input' else cell.outputs).append(pin)
            elif fields[0] == 'END' and len(fields) == 2:
                count = int(fields[1])
            else:
                raise ValueError
        except ValueError:
            raise SystemExit(f'IDLE POWER FAIL: cannot read line {number} of {path}: {line[:100]}')
    if count is None or count != len(cells):
        raise SystemExit(f'IDLE POWER FAIL: the cell list {path} is incomplete')
    return cells


def cell_kinds(liberty_paths):
    kinds = {}
    for path in liberty_paths:
        for library in read_liberty(path).groups:
            for cell in library.find('cell'):
                if 'clock_gating_integrated_cell' in cell.attrs:
                    kind = 'gate'
                elif cell.find('ff'):
                    kind = 'flop'
                elif cell.find('latch'):
                    kind = 'latch'
                else:
                    kind = 'logic'
                kinds.setdefault(cell.args[0], kind)
    return kinds


def unit_path(name):
    parts = name.split('.')
    for index, part in enumerate(parts[:-1]):
        if UNIT_PART.match(part):
            return '.'.join(parts[:index + 1])
    return None


# Generate indices are dropped, so the eight capture wrappers share one row.
def unit_of(name):
    path = unit_path(name)
    return re.sub(r'\[\d+\]', '[*]', path) if path else None


def classify(cells, kinds):
    drivers = {}
    loads = {}
    for cell in cells.values():
        for _, net, _, _ in cell.outputs:
            drivers[net] = cell
        for _, net, clock, _ in cell.inputs:
            loads.setdefault(net, []).append((cell, clock))

    standard = {name for name, cell in cells.items() if cell.master in kinds}
    sequential = {name for name in standard if kinds[cells[name].master] in ('flop', 'latch')}
    clocked = {name for name in standard - sequential
               if cells[name].outputs and all(clock for _, _, clock, _ in cells[name].outputs)}
    top_gates = {name for name in clocked if kinds[cells[name].master] == 'gate'
                 and unit_path(name) == name.rsplit('.', 1)[0]}
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 100000))

    labels = {}
    for name, cell in cells.items():
        unit = unit_of(name)
        if unit:
            labels[name] = unit
        elif name in sequential or name not in standard:
            labels[name] = TOP_LEVEL

    # CLOCK CELLS
    below = {}

    def sinks_below(cell):
        if cell.name not in below:
            below[cell.name] = ({}, False)
            pins = {}
            feeds_gate = False
            for _, net, _, _ in cell.outputs:
                for load, clock in loads.get(net, []):
                    if load.name in top_gates:
                        feeds_gate = True
                    elif load.name in clocked and load.name not in labels:
                        load_pins, load_feeds = sinks_below(load)
                        for unit, count in load_pins.items():
                            pins[unit] = pins.get(unit, 0) + count
                        feeds_gate |= load_feeds
                    elif clock and load.name in labels:
                        pins[labels[load.name]] = pins.get(labels[load.name], 0) + 1
            below[cell.name] = (pins, feeds_gate)
        return below[cell.name]

    def clock_root(cell):
        seen = set()
        while cell.name not in seen:
            seen.add(cell.name)
            nets = [net for _, net, clock, _ in cell.inputs if clock]
            if not nets:
                break
            if nets[0] not in drivers:
                return nets[0]
            cell = drivers[nets[0]]
        return '(no port)'

    shares = {}
    for name in sorted(clocked - set(labels)):
        pins, feeds_gate = sinks_below(cells[name])
        if feeds_gate or not pins:
            labels[name] = f'clock tree {clock_root(cells[name])}'
        elif len(pins) == 1:
            labels[name] = next(iter(pins))
        else:
            count = sum(pins.values())
            shares[name] = {unit: pins[unit] / count for unit in pins}

    # LOGIC
    # Searches run from the named cells outward over the unnamed ones, with each result kept.
    forward = {}
    backward = {}

    def reached(cell, table, step):
        if cell.name in table:
            return table[cell.name]
        table[cell.name] = set()
        units = set()
        for neighbour in step(cell):
            if neighbour.name in labels:
                units.add(labels[neighbour.name])
            elif neighbour.name in shares:
                units |= set(shares[neighbour.name])
            else:
                units |= reached(neighbour, table, step)
        table[cell.name] = units
        return units

    def fanout(cell):
        return [load for _, net, _, _ in cell.outputs for load, _ in loads.get(net, [])]

    def fanin(cell):
        return [drivers[net] for _, net, _, _ in cell.inputs if net in drivers]

    for name in sorted(standard - set(labels) - set(shares)):
        sinks = reached(cells[name], forward, fanout)
        if len(sinks) == 1:
            labels[name] = next(iter(sinks))
            continue
        sources = reached(cells[name], backward, fanin)
        labels[name] = next(iter(sources)) if len(sources) == 1 else TOP_LEVEL
    return labels, shares, standard


def unit_power(cells, labels, shares, standard):
    rows = {}
    leakage = 0.0
    for name in standard:
        internal, switching, cell_leakage, _ = cells[name].power
        for label, share in (shares[name] if name in shares else {labels[name]: 1.0}).items():
            rows[label] = rows.get(label, 0.0) + share * (internal + switching)
        leakage += cell_leakage
    other = sum(cell.power[3] for name, cell in cells.items() if name not in standard)
    return rows, leakage, other


def flop_counts(cells, kinds, labels, window_seconds, every_cycle):
    counts = {}
    for name, cell in cells.items():
        if kinds.get(cell.master) != 'flop':
            continue
        densities = [density for _, _, clock, density in cell.inputs if clock and density is not None]
        total, clocked, free = counts.get(labels[name], (0, 0, 0))
        toggles = max(densities) * window_seconds if densities else 0.0
        counts[labels[name]] = (total + 1, clocked + (toggles > 0), free + (toggles >= every_cycle))
    return counts


# TABLE BY UNIT
# The power report adds up its cells in single precision, which leaves its total about
# 1e-5 of itself away from the sum of the cells' own figures, so the rows are held to 1e-4.

SUM_TOLERANCE = 1e-4


def unit_table(results, args):
    kinds = cell_kinds(args.liberty)
    cells = {run: read_cells(result[5]) for run, result in results.items()}
    if cells['idle'].keys() != cells['workload'].keys():
        raise SystemExit('IDLE POWER FAIL: the two power runs list different cells')
    labels, shares, standard = classify(cells['idle'], kinds)
    if not any(kinds[cells['idle'][name].master] == 'flop' for name in standard):
        raise SystemExit('IDLE POWER FAIL: no flop of the cell Liberty in the netlist')

    rows = {}
    mismatches = []
    for run, (judged, report, _, _, _, _) in results.items():
        dynamic, leakage, other = unit_power(cells[run], labels, shares, standard)
        if args.break_unit_sum and run == 'idle':
            largest = max(dynamic, key=dynamic.get)
            dynamic[largest] += 0.01 * judged
        for label, value in dynamic.items():
            rows.setdefault(label, {})[run] = value
        rows.setdefault('leakage', {})[run] = leakage
        added = sum(dynamic.values()) + leakage
        if abs(added - judged) > SUM_TOLERANCE * judged:
            mismatches.append(f'the {run} rows add up to {added * 1000:.4f} mW, not the judged '
                              f'{judged * 1000:.4f} mW')
        outside = report['Macro'] + report['Pad']
        if abs(other - outside) > SUM_TOLERANCE * report['Total']:
            mismatches.append(f'the {run} cells outside the cell Liberty take {other * 1000:.4f} mW, '
                              f'against {outside * 1000:.4f} mW of macros and pads in the report')

    cycles, window = results['idle'][3], results['idle'][4]
    counts = flop_counts(cells['idle'], kinds, labels, window, 2 * cycles - 2)

    def order(label):
        if label.startswith('u_') or '.u_' in label:
            return (0, -rows[label].get('idle', 0.0))
        return (1 if label.startswith('clock tree') else 2 if label == TOP_LEVEL else 3, label)

    table = ['# power by unit in mW (internal and switching power, leakage in a row of its own),',
             '# flops, flops clocked in the idle window and flops clocked on every idle cycle',
             f'# {"row":<24} {"idle":>9} {"load":>9} {"idle/load":>10} {"flops":>6} {"clocked":>8} '
             f'{"every":>6}']
    for label in sorted(rows, key=order):
        idle = rows[label].get('idle', 0.0)
        load = rows[label].get('workload', 0.0)
        share = f'{idle / load:.1%}' if load > 0 else '-'
        flops, clocked, free = counts.get(label, (0, 0, 0))
        shown = (f'{flops:>6} {clocked:>8} {free:>6}' if flops else '')
        table.append(f'# {label:<24} {idle * 1000:9.4f} {load * 1000:9.4f} {share:>10} {shown}'.rstrip())
    idle, load = results['idle'][0], results['workload'][0]
    table.append(f'# {"total":<24} {idle * 1000:9.4f} {load * 1000:9.4f} {idle / load:>10.1%} '
                 f'{sum(count[0] for count in counts.values()):>6} '
                 f'{sum(count[1] for count in counts.values()):>8} {sum(count[2] for count in counts.values()):>6}')
    for run in results:
        added = sum(rows[label].get(run, 0.0) for label in rows)
        table.append(f'# {run} rows add up to {added * 1000:.4f} mW against {results[run][0] * 1000:.4f} mW')
    table.append('# the clock tree rows hold the clock buffers and gates that feed a top-level clock gate, and every')
    table.append('# other clock buffer is shared among the units of the clock pins below it')
    return table, counts, mismatches


# MAIN

def main():
    parser = argparse.ArgumentParser(description='Idle against full-load standard-cell power from the bench runs.')
    parser.add_argument('--netlist', required=True, type=Path)
    parser.add_argument('--def', dest='def_file', help='routed DEF that matches the netlist')
    parser.add_argument('--lef', nargs='*', default=[])
    parser.add_argument('--spef', help='extracted parasitics of the DEF')
    parser.add_argument('--synthesized', action='store_true',
                        help='estimate on a synthesized netlist without DEF or wires, which is not the check')
    parser.add_argument('--liberty', nargs='+', required=True, help='cell Liberty for the simulation models')
    parser.add_argument('--power-liberty', nargs='+', required=True, help='cell and macro Liberty for power')
    parser.add_argument('--macro-verilog', nargs='*', default=[])
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--bench', default='tb/bicske_sync_tb.sv')
    parser.add_argument('--period', type=float, default=8.447)
    parser.add_argument('--settle', type=int, default=2600,
                        help='cycles of slot_active low before the idle window opens')
    parser.add_argument('--minimum', type=int, default=1000, help='shortest window in cycles')
    parser.add_argument('--limit', type=float, default=0.15)
    parser.add_argument('--min-annotated', type=float, default=0.95)
    parser.add_argument('--scope', default='power_replay/dut')
    parser.add_argument('--kit-prefix', default='sg13g2_')
    parser.add_argument('--simulator', required=True, help='command that builds a bench into a program')
    parser.add_argument('--trace', required=True,
                        help='simulator options that write SAIF of the block\'s nets and of its cell pins')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--break-unit-sum', action='store_true',
                        help='add 1%% of the idle total to the largest idle row, which the sum check must catch')
    parser.add_argument('--work', required=True, type=Path)
    parser.add_argument('--out', required=True, type=Path)
    args = parser.parse_args()

    # Layout inputs
    # The check is judged on the routed layout only. A run without DEF or SPEF must say that it is an estimate.
    layout = {'--def': args.def_file, '--spef': args.spef, '--lef': ' '.join(args.lef)}
    if args.synthesized and any(layout.values()):
        print(f'IDLE POWER FAIL: --synthesized takes no {" or ".join(key for key, value in layout.items() if value)}')
        return 1
    if not args.synthesized and not all(layout.values()):
        missing = ' '.join(key for key, value in layout.items() if not value)
        print(f'IDLE POWER FAIL: no {missing} given; the check needs the routed netlist, DEF and SPEF')
        return 1

    inputs = [args.netlist, *args.liberty, *args.power_liberty, *args.macro_verilog, ROOT / args.sdc,
              ROOT / args.bench, *args.lef] + [path for path in (args.def_file, args.spef) if path]
    for path in inputs:
        if not Path(path).is_file():
            print(f'IDLE POWER FAIL: missing {path}')
            return 1
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Snapshot of the layout files, which the flow may rewrite while the runs go on
    source_netlist = args.netlist
    args.netlist = work / 'netlist.v'
    shutil.copyfile(source_netlist, args.netlist)
    if args.def_file:
        source_def = args.def_file
        args.def_file = str(work / 'layout.def')
        shutil.copyfile(source_def, args.def_file)
    if args.spef:
        shutil.copyfile(args.spef, work / 'layout.spef')
        args.spef = str(work / 'layout.spef')

    binaries = build(args, work)
    results = {}
    for run, window in (('workload', 'load'), ('idle', 'idle')):
        inputs, start, stop, cycles = record(binaries['power_recorder'], run, window, work, args)
        print(f'{run}: {window} window from {start / 1000:.0f} to {stop / 1000:.0f} ns, {cycles} cycles')
        saif = replay(binaries['power_replay'], run, inputs, start, stop, work)
        cells, rows, annotated, cells_file = power(saif, work, args, run)
        results[run] = (cells, rows, annotated, cycles, (stop - start) * 1e-12, cells_file)

    lines = []
    for run, (cells, rows, annotated, cycles, _, _) in results.items():
        lines.append(f'FIGURE {run}_cell_power_mw {cells * 1000:.4f}')
        lines.append(f'# {run}: {cycles} cycles, total {rows["Total"] * 1000:.4f} mW, macros '
                     f'{rows["Macro"] * 1000:.4f} mW, activity annotated on {annotated:.3f} of the pins')
    ratio = results['idle'][0] / results['workload'][0]
    lines.append(f'FIGURE idle_over_load_cell_power {ratio:.4f}')
    table, counts, mismatches = unit_table(results, args)
    lines.append(f'FIGURE idle_clocked_flops {sum(count[1] for count in counts.values())}')
    lines.append(f'FIGURE idle_free_running_flops {sum(count[2] for count in counts.values())}')
    lines += table
    wires = 'none, synthesized netlist' if args.synthesized else 'extracted'
    lines.append(f'# netlist {source_netlist}' + (f', database {source_def}' if args.def_file else '') +
                 f', wire parasitics {wires}')
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))

    failed = False
    for message in mismatches:
        print(f'IDLE POWER FAIL: {message}')
        failed = True
    low_annotation = [run for run, result in results.items() if result[2] < args.min_annotated]
    if low_annotation:
        print(f'IDLE POWER FAIL: activity annotated on too few pins in {" ".join(low_annotation)}')
        failed = True
    verdict = f'idle standard-cell power is {ratio:.1%} of full load, limit {args.limit:.0%}'
    if args.synthesized:
        print(f'IDLE POWER ESTIMATE {"FAIL" if failed or ratio > args.limit else "within the limit"}: {verdict}, '
              'on the synthesized netlist without wires or clock tree')
        return 1 if failed or ratio > args.limit else 0
    if ratio > args.limit:
        print(f'IDLE POWER FAIL: {verdict}')
        return 1
    if failed:
        return 1
    print(f'IDLE POWER PASS: {verdict}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
