#!/usr/bin/env python3
import argparse
import csv
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from idle_power import read_power_report  # noqa: E402
from scan_shift import macro_instances, netlist_cells, netlist_ports, read_chains, write_cell_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent

# SHIFT BENCH
# Both clocks shift every chain at once with random fill, as the tester does, then one capture cycle follows
# with scan_en low. Every load is as long as the longest chain. test_mode is 1 throughout.

BENCH = r"""`timescale 1ps/1ps
module shift_bench;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  int loads = 2;
  int shifts = 1;
  longint half = 20000;
  string dump_file = "shift.saif";

  bicske_sync dut (
CONNECTIONS
  );

  task automatic cycle();
    #(half);
    clk = 1'b1;
    ring_clk = 1'b1;
    #(half);
    clk = 1'b0;
    ring_clk = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("shift_loads=%d", loads));
    void'($value$plusargs("shift_length=%d", shifts));
    void'($value$plusargs("shift_half_ps=%d", half));
    void'($value$plusargs("shift_dump=%s", dump_file));
    $dumpfile(dump_file);
    $dumpvars(0, dut);
    for (int load = 0; load < loads; load++) begin
      for (int shift = 0; shift < shifts; shift++) begin
        scan_in = SCAN_WIDTH'($urandom);
        cycle();
      end
      scan_en = 1'b0;
      cycle();
      scan_en = 1'b1;
    end
    $display("SHIFT END %0d", $time);
    $finish;
  end

endmodule
"""

DRIVEN = {'clk': 'clk', 'ring_clk': 'ring_clk', 'scan_en': 'scan_en', 'scan_in': 'scan_in',
          'rst_n': "1'b1", 'ring_rst_n': "1'b1", 'test_mode': "1'b1"}


def bench_text(ports):
    connections = []
    for name, (direction, _) in ports.items():
        if name in DRIVEN:
            connections.append(f'    .{name} ({DRIVEN[name]})')
        elif direction == 'input':
            connections.append(f"    .{name} ('0)")
        else:
            connections.append(f'    .{name} ()')
    missing = [name for name in DRIVEN if name not in ports]
    if missing:
        raise SystemExit(f'SHIFT POWER FAIL: the netlist has no port {" ".join(missing)}')
    return BENCH.replace('SCAN_WIDTH', str(ports['scan_in'][1])).replace('CONNECTIONS', ',\n'.join(connections))


def simulate(args, layout, work):
    models = work / 'cells.v'
    write_cell_models(args.liberty, netlist_cells(layout['netlist'], args.kit_prefix), models)
    bench = work / 'shift_bench.sv'
    bench.write_text(bench_text(netlist_ports(layout['netlist'])))
    command = [*shlex.split(args.simulator), '--binary', '--timing', '-j', str(args.threads), '-O1',
               '-CFLAGS', '-O1', '--x-assign', 'unique', '--x-initial', 'unique', '-Wno-fatal', '-Wno-lint',
               '-Wno-style', '-Wno-MULTIDRIVEN', '-Wno-TIMESCALEMOD', '--top-module', 'shift_bench',
               '--Mdir', str(work / 'obj'), '-o', 'shift_bench', *shlex.split(args.trace), str(bench), str(models),
               *args.macro_verilog, str(layout['netlist'])]
    log = work / 'build.log'
    with open(log, 'w') as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    binary = work / 'obj' / 'shift_bench'
    if result.returncode != 0 or not binary.is_file():
        print(log.read_text()[-3000:])
        raise SystemExit(f'SHIFT POWER FAIL: the shift bench did not build in the simulator (log {log})')

    longest = max(chain['length'] for chain in read_chains(layout['chains']))
    saif = work / 'shift.saif'
    if saif.exists():
        saif.unlink()
    half_ps = round(args.period * 500)
    run = subprocess.run([str(binary), f'+shift_loads={args.loads}', f'+shift_length={longest}',
                          f'+shift_half_ps={half_ps}', f'+shift_dump={saif}', '+verilator+rand+reset+2',
                          '+verilator+seed+11'], capture_output=True, text=True, cwd=work)
    (work / 'run.log').write_text(run.stdout + run.stderr)
    end = re.search(r'SHIFT END (\d+)', run.stdout)
    cycles = args.loads * (longest + 1)
    if run.returncode != 0 or not end or not saif.is_file():
        raise SystemExit(f'SHIFT POWER FAIL: the shift bench wrote no activity (log {work / "run.log"})')
    if int(end.group(1)) != cycles * 2 * half_ps:
        raise SystemExit(f'SHIFT POWER FAIL: the shift bench ended at {end.group(1)} ps, not after {cycles} cycles')
    return saif, cycles


# Cell scopes are taken out of a copy of the activity, which leaves the block's own nets and ports only. That is
# what a trace too shallow for the cell pins writes, and the annotation limit must catch it.
def drop_cell_scopes(saif):
    kept = []
    depth = 0
    skipping = None
    for line in saif.read_text().splitlines(keepends=True):
        opening = line.count('(') - line.count(')')
        if skipping is None and line.lstrip().startswith('(INSTANCE') and depth >= 3:
            skipping = depth
        if skipping is None:
            kept.append(line)
        depth += opening
        if skipping is not None and depth <= skipping:
            skipping = None
    saif.write_text(''.join(kept))


# POWER
# The whole block is counted, macros included, with the per-instance power of every macro and the activity of
# its enable pins. The macro Liberty makes A_CLK's internal power depend on A_MEN, A_WEN and A_REN through
# "when" conditions, so the last lines set A_MEN of one macro to a constant 1 and then 0 and report that
# macro again, which shows whether the power engine weighs those conditions by the pin's duty.

POWER_TCL = r'''
foreach lib {{LIBERTY}} {
  read_liberty $lib
}
foreach lef {{LEF}} {
  read_lef $lef
}
read_def {DEF}
read_sdc {SDC}
read_spef {SPEF}
read_saif -scope {SCOPE} {SAIF}
report_activity_annotation
report_power -digits 6

set scene [sta::cmd_scene]
set macros {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_name [$inst cell]]
  if {![string match {MACRO_PATTERN} $cell]} {
    continue
  }
  set line "MACRO [get_full_name $inst] $cell [join [sta::instance_power $inst $scene] { }]"
  foreach pin_name {A_MEN A_BIST_MEN A_WEN A_REN A_CLK} {
    set pin [get_pins -of_objects $inst -filter "lib_pin_name == $pin_name"]
    append line " $pin_name [join [lrange [get_property $pin activity] 0 1] { }]"
  }
  puts $line
  lappend macros $inst
}

set probe [lindex $macros 0]
set probe_pin [get_pins -of_objects $probe -filter "lib_pin_name == A_MEN"]
set clock_density [lindex [get_property [get_pins -of_objects $probe -filter "lib_pin_name == A_CLK"] activity] 0]
foreach duty {1 0} {
  set_power_activity -pins $probe_pin -activity 0 -duty $duty
  puts "PROBE A_MEN $duty [get_full_name $probe] [join [sta::instance_power $probe $scene] { }] A_CLK $clock_density"
}
'''


def power(args, layout, saif, work):
    script = (POWER_TCL.replace('{LIBERTY}', ' '.join(args.power_liberty)).replace('{LEF}', ' '.join(args.lef))
              .replace('{DEF}', str(layout['def'])).replace('{SDC}', str(ROOT / args.sdc))
              .replace('{SPEF}', str(layout['spef'])).replace('{SCOPE}', 'shift_bench/dut')
              .replace('{SAIF}', str(saif)).replace('{MACRO_PATTERN}', args.macro_pattern))
    tcl = work / 'power.tcl'
    tcl.write_text(script + 'exit\n')
    result = subprocess.run([*shlex.split(args.power_tool), str(tcl)], capture_output=True, text=True, cwd=ROOT)
    report = work / 'power.rpt'
    report.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        raise SystemExit(f'SHIFT POWER FAIL: the power run ended with {result.returncode} (see {report})')
    try:
        rows, annotated = read_power_report(result.stdout, str(report))
    except SystemExit as error:
        raise SystemExit(str(error).replace('IDLE POWER', 'SHIFT POWER'))

    macros = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ['MACRO'] and len(fields) == 22:
            pins = {fields[index]: (float(fields[index + 1]), float(fields[index + 2])) for index in range(7, 22, 3)}
            macros[fields[1]] = {'cell': fields[2], 'total': float(fields[6]), 'pins': pins}
        elif fields[:1] == ['MACRO']:
            raise SystemExit(f'SHIFT POWER FAIL: cannot read "{line}" in {report}')
    probes = {int(fields[2]): float(fields[7]) for fields in map(str.split, result.stdout.splitlines())
              if fields[:2] == ['PROBE', 'A_MEN'] and len(fields) == 10}
    clock_density = [float(fields[9]) for fields in map(str.split, result.stdout.splitlines())
                     if fields[:2] == ['PROBE', 'A_MEN'] and len(fields) == 10]
    if len(macros) != args.macros or set(probes) != {0, 1}:
        raise SystemExit(f'SHIFT POWER FAIL: {len(macros)} macros of {args.macros} and {len(probes)} of 2 probe '
                         f'lines in {report}')
    return rows, annotated, macros, probes, clock_density[0]


def workload_power(path, name):
    with open(path, newline='') as handle:
        for row in csv.DictReader(handle):
            if row['name'] == name and row['figure'] == 'power_mw':
                return float(row['value'])
    raise SystemExit(f'SHIFT POWER FAIL: no power_mw of {name} in {path}')


# MAIN

def main():
    parser = argparse.ArgumentParser(description='Power of routed layouts with the activity of a scan shift run.')
    parser.add_argument('--layout', action='append', required=True, metavar='NAME=DIR',
                        help='routed layout folder with final.v, final.def, 9_final.spef and scan_chains.txt')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--liberty', nargs='+', required=True, help='cell Liberty for the simulation models')
    parser.add_argument('--power-liberty', nargs='+', required=True, help='cell and macro Liberty for power')
    parser.add_argument('--macro-verilog', nargs='+', required=True)
    parser.add_argument('--macro-pattern', default='RM_*', help='macro cells by name')
    parser.add_argument('--macros', type=int, required=True, help='number of macros every layout must hold')
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--period', type=float, default=40.0, help='shift clock period in ns')
    parser.add_argument('--loads', type=int, default=2)
    parser.add_argument('--min-annotated', type=float, default=0.95)
    parser.add_argument('--workload', required=True, metavar='CSV',
                        help='sign-off figures with the workload power of the block (name, figure, value)')
    parser.add_argument('--workload-name', default='bicske_sync')
    parser.add_argument('--simulator', required=True, help='command that builds a bench into a program')
    parser.add_argument('--trace', required=True,
                        help='simulator options that write SAIF of the block\'s nets and of its cell pins')
    parser.add_argument('--power-tool', required=True, help='command that runs a power script')
    parser.add_argument('--kit-prefix', default='sg13g2_')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--work', required=True, type=Path)
    parser.add_argument('--out', required=True, type=Path)
    parser.add_argument('--break-annotation', action='store_true',
                        help='read power from a copy of the activity without the cell scopes, which must fail')
    args = parser.parse_args()

    layouts = {}
    for given in args.layout:
        name, _, folder = given.partition('=')
        folder = Path(folder)
        layouts[name] = {'netlist': folder / 'final.v', 'def': folder / 'final.def',
                         'spef': folder / '9_final.spef', 'chains': folder / 'scan_chains.txt'}
    for path in [*(path for layout in layouts.values() for path in layout.values()), *args.lef, *args.liberty,
                 *args.power_liberty, *args.macro_verilog, ROOT / args.sdc, args.workload]:
        if not Path(path).is_file():
            print(f'SHIFT POWER FAIL: missing {path}')
            return 1
    reference = workload_power(args.workload, args.workload_name)

    results = {}
    for name, layout in layouts.items():
        work = (args.work / name).resolve()
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)

        # Snapshot of the layout files, which the flow may rewrite while the runs go on
        for key, target in (('netlist', 'netlist.v'), ('def', 'layout.def'), ('spef', 'layout.spef'),
                            ('chains', 'scan_chains.txt')):
            shutil.copyfile(layout[key], work / target)
            layout[key] = work / target
        macros_in_netlist = macro_instances(layout['netlist'], args.macro_verilog)
        if len(macros_in_netlist) != args.macros:
            print(f'SHIFT POWER FAIL: {len(macros_in_netlist)} macros in the {name} netlist, {args.macros} expected')
            return 1

        saif, cycles = simulate(args, layout, work)
        if args.break_annotation:
            drop_cell_scopes(saif)
            print(f'{name}: broken copy of the activity without the cell scopes')
        rows, annotated, macros, probes, clock_density = power(args, layout, saif, work)
        results[name] = (rows, annotated, macros, probes, clock_density, cycles)
        print(f'{name}: {cycles} shift and capture cycles at {args.period:g} ns, total {rows["Total"] * 1e3:.3f} mW')

    lines = [f'# shift power at a {args.period:g} ns clock on both clocks, random fill, {args.loads} loads each '
             'followed by a capture cycle, test_mode 1, typical corner, extracted parasitics',
             f'# {"layout":<12} {"total":>9} {"macros":>9} {"cells":>9} {"clock":>9} {"annotated":>10}   (mW)']
    for name, (rows, annotated, _, _, _, _) in results.items():
        cells = rows['Total'] - rows['Macro'] - rows['Pad']
        lines.append(f'# {name:<12} {rows["Total"] * 1e3:9.3f} {rows["Macro"] * 1e3:9.3f} {cells * 1e3:9.3f} '
                     f'{rows["Clock"] * 1e3:9.3f} {annotated:10.3f}')
        lines.append(f'FIGURE {name}_shift_power_mw {rows["Total"] * 1e3:.4f}')
        lines.append(f'FIGURE {name}_shift_macro_power_mw {rows["Macro"] * 1e3:.4f}')
        lines.append(f'FIGURE {name}_shift_cell_power_mw {cells * 1e3:.4f}')
        lines.append(f'FIGURE {name}_shift_clock_power_mw {rows["Clock"] * 1e3:.4f}')
    lines.append(f'# {"workload":<12} {reference:9.3f}   functional workload at 8.447 ns, the static drop\'s '
                 f'power ({args.workload})')
    for name, (rows, _, _, _, _, _) in results.items():
        ratio = rows['Total'] * 1e3 / reference
        lines.append(f'FIGURE {name}_shift_over_workload {ratio:.4f}')
        lines.append(f'# {name}: shift power is {ratio:.1%} of the workload power, '
                     f'{"above" if ratio > 1 else "below"} it')

    lines.append('# per macro: power (mW), A_MEN and A_BIST_MEN duty, A_CLK transitions per us')
    for name, (_, _, macros, probes, clock_density, _) in results.items():
        for instance, macro in macros.items():
            pins = macro['pins']
            lines.append(f'# {name:<12} {instance:<26} {macro["total"] * 1e3:8.4f} '
                         f'{pins["A_MEN"][1]:6.3f} {pins["A_BIST_MEN"][1]:6.3f} {pins["A_CLK"][0] * 1e-6:7.2f}')
        lines.append(f'# {name}: the first macro takes {probes[1] * 1e3:.4f} mW with A_MEN held at 1 and '
                     f'{probes[0] * 1e3:.4f} mW with A_MEN held at 0, at {clock_density * 1e-6:.2f} A_CLK transitions per us')
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))

    low = [name for name, result in results.items() if result[1] < args.min_annotated]
    if low:
        print(f'SHIFT POWER FAIL: activity annotated on too few pins in {" ".join(low)}')
        return 1
    print(f'SHIFT POWER WRITTEN: {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
