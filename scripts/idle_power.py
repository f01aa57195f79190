#!/usr/bin/env python3
import argparse
import hashlib
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import netlist_cells, write_cell_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent

# INPUT PORTS
# The bench runs on the netlist once without tracing and records every change of the
# block's inputs. A second, traced simulation replays them into the netlist alone,
# because tracing the bench itself stops the simulator's build with an internal error.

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

POWER_TCL = r'''
foreach lib {LIBERTY} {
  read_liberty $lib
}
{DESIGN}
read_sdc {SDC}
{PARASITICS}
read_saif -scope {SCOPE} {SAIF}
report_activity_annotation
report_power -digits 6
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


# Only the block's own nets are traced (depth 2 below the replay top), not the cell internals.
# The trace declarations are split into small functions and built without optimization,
# because the compiler spent over twenty minutes on each unsplit file.
TRACE_OPTIONS = ['--trace-saif', '--trace-underscore', '--trace-depth', '2', '--output-split-ctrace', '2000',
                 '-MAKEFLAGS', 'OPT_SLOW=-O0']


def verilate(args, folder, top, sources, trace):
    command = ['verilator', '--binary', '--timing', '-j', str(args.threads), '-O1', '-CFLAGS', '-O1',
               '--x-assign', 'unique', '--x-initial', 'unique', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '-Wno-MULTIDRIVEN', '-Wno-TIMESCALEMOD', '--top-module', top, '--Mdir', str(folder / 'obj'),
               '-o', top, *(TRACE_OPTIONS if trace else []), *map(str, sources)]
    log = folder / f'{top}.build.log'
    with open(log, 'w') as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(log.read_text()[-3000:])
        raise SystemExit(f'IDLE POWER FAIL: {top} did not build in the simulator (log {log})')
    return folder / 'obj' / top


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
        digest = content_hash([*sources, *design], [text, ' '.join(TRACE_OPTIONS if trace else [])])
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
        if args.spef:
            parasitics = f'read_spef {args.spef}'
        elif args.rc:
            parasitics = f'source {args.rc}\nestimate_parasitics -placement'
        else:
            parasitics = ''
        tool = 'openroad'
    else:
        design = f'read_verilog {args.netlist}\nlink_design bicske_sync'
        parasitics = ''
        tool = 'sta'
    script = (POWER_TCL.replace('{LIBERTY}', ' '.join(args.power_liberty)).replace('{DESIGN}', design)
              .replace('{SDC}', str(ROOT / args.sdc)).replace('{PARASITICS}', parasitics)
              .replace('{SCOPE}', args.scope).replace('{SAIF}', str(saif)))
    tcl = work / f'{run}.power.tcl'
    tcl.write_text(script + 'exit\n')
    command = [tool, '-exit', '-no_splash', '-threads', str(args.threads), str(tcl)] if tool == 'openroad' \
        else [tool, '-exit', '-no_splash', str(tcl)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    report = work / f'{run}.power.rpt'
    report.write_text(result.stdout + result.stderr)
    rows = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields and fields[0] in ('Sequential', 'Combinational', 'Clock', 'Macro', 'Pad', 'Total') \
                and len(fields) >= 5:
            rows[fields[0]] = float(fields[4])
    sources = {name: int(count) for name, count in re.findall(r'^(\w+)\s+(\d+)$', result.stdout, re.M)}
    if result.returncode != 0 or 'Total' not in rows:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        raise SystemExit(f'IDLE POWER FAIL: no power report for the {run} run (see {report})')
    cells = rows['Total'] - rows.get('Macro', 0.0) - rows.get('Pad', 0.0)
    annotated = None
    if 'unannotated' in sources and sum(sources.values()) > 0:
        annotated = 1.0 - sources['unannotated'] / sum(sources.values())
    return cells, rows, annotated


# FREE-RUNNING FLOPS
# Flops whose clock net toggles on every cycle of the idle window, by top-level unit.

def free_running_flops(netlist, saif, cycles, kit_prefix):
    from scan_shift import CONNECTION, INSTANCE, clean_name
    toggles = {}
    for match in re.finditer(r'^\s*\((\S+) \(T0 \d+\) \(T1 \d+\).*?\(TC (\d+)\)\)', saif.read_text(), re.M):
        toggles[match.group(1).replace('\\', '')] = int(match.group(2))
    units = {}
    for match in INSTANCE.finditer(netlist.read_text()):
        if not re.match(kit_prefix + r's?df', match.group(1)):
            continue
        pins = dict((pin, clean_name(net)) for pin, net in CONNECTION.findall(match.group(3)))
        if toggles.get(pins.get('CLK'), 0) >= 2 * cycles - 2:
            unit = clean_name(match.group(2)).split('.')[0]
            units[unit] = units.get(unit, 0) + 1
    return units


# MAIN

def main():
    parser = argparse.ArgumentParser(description='Idle against full-load standard-cell power from the bench runs.')
    parser.add_argument('--netlist', required=True, type=Path)
    parser.add_argument('--def', dest='def_file', help='placed or routed DEF that matches the netlist')
    parser.add_argument('--lef', nargs='*', default=[])
    parser.add_argument('--spef', help='extracted parasitics of the DEF')
    parser.add_argument('--rc', help='layer resistance and capacitance script for an estimate without SPEF')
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
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--work', required=True, type=Path)
    parser.add_argument('--out', required=True, type=Path)
    args = parser.parse_args()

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
        cells, rows, annotated = power(saif, work, args, run)
        results[run] = (cells, rows, annotated, cycles)

    lines = []
    for run, (cells, rows, annotated, cycles) in results.items():
        shown = f'{annotated:.3f}' if annotated is not None else 'unknown'
        lines.append(f'FIGURE {run}_cell_power_mw {cells * 1000:.4f}')
        lines.append(f'# {run}: {cycles} cycles, total {rows["Total"] * 1000:.4f} mW, macros '
                     f'{rows.get("Macro", 0.0) * 1000:.4f} mW, activity annotated on {shown} of the pins')
    ratio = results['idle'][0] / results['workload'][0]
    lines.append(f'FIGURE idle_over_load_cell_power {ratio:.4f}')
    units = free_running_flops(args.netlist, work / 'idle.saif', results['idle'][3], args.kit_prefix)
    lines.append(f'FIGURE idle_free_running_flops {sum(units.values())}')
    lines.append('# clocked on every idle cycle: ' + ', '.join(
        f'{unit} {count}' for unit, count in sorted(units.items(), key=lambda item: -item[1])))
    wires = 'extracted' if args.spef else 'estimated from placement' if args.def_file and args.rc else 'none'
    lines.append(f'# netlist {source_netlist}' + (f', database {source_def}' if args.def_file else '') +
                 f', wire parasitics {wires}')
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))

    low_annotation = [run for run, result in results.items()
                      if result[2] is None or result[2] < args.min_annotated]
    if low_annotation:
        print(f'IDLE POWER FAIL: activity annotated on too few pins in {" ".join(low_annotation)}')
        return 1
    if ratio > args.limit:
        print(f'IDLE POWER FAIL: idle standard-cell power is {ratio:.1%} of full load, limit {args.limit:.0%}')
        return 1
    print(f'IDLE POWER PASS: idle standard-cell power is {ratio:.1%} of full load, limit {args.limit:.0%}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
