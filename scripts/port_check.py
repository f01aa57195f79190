#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import netlist_cells, write_cell_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent


def bench_run_names():
    """Every run of the bench, as the design description lists them."""
    plusargs = json.loads((ROOT / 'design.json').read_text())['bench']['plusargs']
    return [plusarg.split('=', 1)[1] for plusarg in plusargs if plusarg.startswith('+test=')]


def build(args, work):
    # The kit's own sequential primitives raced in Verilator (two flops in series took the
    # same data on one edge), so the cells are modelled from their Liberty functions
    # unless kit models are asked for.
    if args.cell_liberty:
        cells = [str(work / 'cells.v')]
        write_cell_models(args.cell_liberty, netlist_cells(args.netlist, args.kit_prefix), cells[0])
    else:
        cells = args.cell_verilog
    command = [*shlex.split(args.simulator), '--binary', '--timing', '-j', str(args.threads), '-O1',
               '-CFLAGS', '-O1', '-DFUNCTIONAL', '-DUNIT_DELAY=', '--x-assign', 'unique', '--x-initial', 'unique',
               '-Wno-fatal', '-Wno-lint', '-Wno-style', '-Wno-MULTIDRIVEN', '-Wno-TIMESCALEMOD',
               '--timescale', '1ns/1ps', '--top-module', 'bicske_sync_tb', '--Mdir', str(work / 'obj'),
               '-o', 'gate_sim', str(ROOT / args.bench), *cells, *args.macro_verilog, str(args.netlist)]
    log = work / 'build.log'
    with open(log, 'w') as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    binary = work / 'obj' / 'gate_sim'
    if result.returncode != 0 or not binary.is_file():
        print(log.read_text()[-3000:])
        return None
    return binary


def bench_runs(binary, runs, work, period):
    results = {}
    for run in runs:
        result = subprocess.run([str(binary), f'+test={run}', f'+period_ns={period}', '+verilator+rand+reset+2',
                                 '+verilator+seed+3'], capture_output=True, text=True, cwd=ROOT)
        log = work / f'{run}.log'
        log.write_text(result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        passed = result.returncode == 0 and 'BENCH PASS' in lines and 'BENCH FAIL' not in lines
        errors = [line for line in lines if line.startswith('ERROR')]
        results[run] = passed
        print(f'{"PASS" if passed else "FAIL"} gate-level run {run}' + (f': {errors[0]}' if errors else ''))
    return results


# BROKEN COPY
# One flop outside the memory wrappers is removed from a copy of the sky130 synthesis folder, so the two kits no
# longer hold the same flops.

def broken_copy(folder, register, out_folder):
    kit = {}
    for line in (folder / 'kit' / 'kit.mk').read_text().splitlines():
        key, _, value = line.partition(' := ')
        kit[key] = value.split()
    text = (folder / 'bicske_sync.v').read_text()
    instance = re.compile(r'^\s*(\w+)\s+\\?' + re.escape(register) + r'(\$\S*)?\s*\(.*?\);\n', re.M | re.S)
    found = [match for match in instance.finditer(text) if match.group(1) in kit.get('KIT_FLOP_CELLS', [])]
    if len(found) != 1:
        raise SystemExit(f'PORT CHECK FAIL: {len(found)} flops of register {register} in {folder}, one expected')
    shutil.copytree(folder / 'kit', out_folder / 'kit')
    (out_folder / 'bicske_sync.v').write_text(text[:found[0].start()] + text[found[0].end():])
    return found[0].group(1)


# MAIN

def main():
    parser = argparse.ArgumentParser(description='The two port checks of the sky130 netlist.')
    parser.add_argument('--netlist', required=True, type=Path, help='sky130 synthesized netlist')
    models = parser.add_mutually_exclusive_group(required=True)
    models.add_argument('--cell-liberty', nargs='+', help='sky130 cell Liberty to write the cell models from')
    models.add_argument('--cell-verilog', nargs='+', help='sky130 cell models and primitives')
    parser.add_argument('--kit-prefix', default='sky130_fd_sc_hd__')
    parser.add_argument('--macro-verilog', nargs='+', required=True)
    parser.add_argument('--bench', default='tb/bicske_sync_tb.sv')
    parser.add_argument('--runs', nargs='+', help='bench runs, by default every run of the design description')
    parser.add_argument('--period', type=float, default=8.447)
    parser.add_argument('--compare', nargs=2, metavar=('IHP_DIR', 'SKY130_DIR'), required=True,
                        help='synthesis folders for the flop and clock gate comparison')
    parser.add_argument('--kits', nargs=2, metavar=('IHP_KIT', 'SKY130_KIT'),
                        help='kit set-up folders of the two syntheses, where they are not inside the synthesis folders')
    parser.add_argument('--simulator', required=True, help='command that builds the bench and netlist into a program')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--work', required=True, type=Path)
    parser.add_argument('--break-flop', metavar='REGISTER',
                        help='check a copy of the sky130 netlist without the flop of this one-bit register')
    args = parser.parse_args()

    for path in [args.netlist, *(args.cell_liberty or args.cell_verilog), *args.macro_verilog, ROOT / args.bench,
                 *(Path(folder) / 'bicske_sync.v' for folder in args.compare)]:
        if not Path(path).is_file():
            print(f'PORT CHECK FAIL: missing {path}')
            return 1
    work = args.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    args.netlist = args.netlist.resolve()
    args.runs = args.runs or bench_run_names()

    # The ECO's syntheses use release 1.1's kit set-up, which lies outside their folders. Each netlist is then
    # joined to its kit in a folder of the work area, as the comparison reads them side by side.
    if args.kits:
        for index, (kind, kit) in enumerate(zip(('ihp', 'sky130'), args.kits)):
            if not (Path(kit) / 'kit.mk').is_file():
                print(f'PORT CHECK FAIL: missing {Path(kit) / "kit.mk"}')
                return 1
            joined = work / 'synth' / kind
            joined.mkdir(parents=True)
            (joined / 'bicske_sync.v').symlink_to(Path(args.compare[index]).resolve() / 'bicske_sync.v')
            (joined / 'kit').symlink_to(Path(kit).resolve())
            print(f'{kind}: netlist of {args.compare[index]} with the kit set-up of {kit}')
            args.compare[index] = str(joined)

    if args.break_flop:
        sky130 = Path(args.compare[1])
        if args.netlist != (sky130 / 'bicske_sync.v').resolve():
            print(f'PORT CHECK FAIL: --break-flop needs the netlist of {sky130}')
            return 1
        broken = args.work / 'broken_synth'
        master = broken_copy(sky130, args.break_flop, broken)
        print(f'broken copy: flop {args.break_flop} ({master}) removed in {broken / "bicske_sync.v"}')
        args.compare[1] = str(broken)
        args.netlist = (broken / 'bicske_sync.v').resolve()

    # Same flops and clock gates outside the memory wrappers
    compare = subprocess.run([sys.executable, str(ROOT / 'flow' / 'synth_compare.py'), *args.compare],
                             capture_output=True, text=True, cwd=ROOT)
    print((compare.stdout + compare.stderr).rstrip())
    same_registers = compare.returncode == 0 and bool(compare.stdout)

    # Top testbench on the sky130 netlist
    binary = build(args, work)
    if binary is None:
        print('PORT CHECK FAIL: the sky130 netlist did not build with the bench')
        return 1
    results = bench_runs(binary, args.runs, work, args.period)
    passed_runs = [run for run, passed in results.items() if passed]

    verdict = (f'{len(passed_runs)} of {len(results)} gate-level runs pass ({" ".join(args.runs)}), '
               f'flops and clock gates {"match" if same_registers else "differ"}')
    if same_registers and len(passed_runs) == len(results):
        print(f'PORT CHECK PASS: {verdict}')
        return 0
    print(f'PORT CHECK FAIL: {verdict}')
    return 1


if __name__ == '__main__':
    sys.exit(main())
