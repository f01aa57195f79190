#!/usr/bin/env python3
import argparse
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

BENCH = Path(__file__).resolve().parent / 'xcheck' / 'xcheck_tb.sv'


# BROKEN COPY
# The reset value of one output flop is removed in a copy of its RTL file, so that the flop stays
# unknown through reset. The run on that copy must fail.

def broken_copy(rtl_files, target, out_dir):
    signal, _, file_name = target.partition('@')
    out_dir.mkdir(parents=True, exist_ok=True)
    copied = []
    found = False
    for path in rtl_files:
        path = Path(path)
        if path.name != file_name:
            copied.append(str(path.resolve()))
            continue
        lines = path.read_text().splitlines(keepends=True)
        reset_line = re.compile(rf'^\s*{re.escape(signal)}\s*<=\s*(\d*\'[bdh]?[0-9a-fA-F_]+|\'0|0)\s*;\s*$')
        for number, line in enumerate(lines):
            if reset_line.match(line):
                print(f'broken copy: removed "{line.strip()}" from {path.name} line {number + 1}')
                del lines[number]
                found = True
                break
        broken = out_dir / path.name
        broken.write_text(''.join(lines))
        copied.append(str(broken))
    if not found:
        raise SystemExit(f'XCHECK FAIL: no constant reset assignment of {signal} found in {file_name}')
    return copied


def run(simulator, rtl_files, cell_files, work, seed):
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / 'files.f'
    file_list.write_text('\n'.join([*cell_files, *rtl_files, str(BENCH)]) + '\n')
    command = simulator.format(files=file_list, top='xcheck_tb', seed=seed, work=work)
    log = work / 'sim.log'
    with open(log, 'w') as handle:
        result = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT, cwd=work)
    text = log.read_text()
    return result.returncode, text


# MAIN

def main():
    parser = argparse.ArgumentParser(description='Four-state reset check of the RTL from its ports.')
    parser.add_argument('--rtl', nargs='+', required=True)
    parser.add_argument('--cells', nargs='*', default=[], help='kit models of cells that the RTL instantiates')
    parser.add_argument('--simulator', required=True,
                        help='four-state simulator command with {files}, {top} and {seed} in it')
    parser.add_argument('--work', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--break-reset', metavar='SIGNAL@FILE',
                        help='run on a copy with the reset of SIGNAL removed in FILE, which must fail')
    args = parser.parse_args()

    if '{files}' not in args.simulator or '{top}' not in args.simulator:
        print('XCHECK FAIL: the simulator command lacks {files} or {top}')
        return 1
    for path in [*args.rtl, *args.cells, BENCH]:
        if not Path(path).is_file():
            print(f'XCHECK FAIL: missing {path}')
            return 1
    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    rtl = [str(Path(path).resolve()) for path in args.rtl]
    cells = [str(Path(path).resolve()) for path in args.cells]
    if args.break_reset:
        rtl = broken_copy(rtl, args.break_reset, work / 'rtl')

    code, text = run(args.simulator, rtl, cells, work, args.seed)
    for line in text.splitlines():
        if re.search(r'unknown|XCHECK|checked|Error|error|fatal', line):
            print(line)
    passed = code == 0 and 'XCHECK PASS' in text

    if args.break_reset:
        print(f'XCHECK NOTE: the RTL is a copy without the reset of {args.break_reset}, which must fail')
    if passed:
        print('XCHECK PASS: no control output unknown after reset (log in ' + str(work / 'sim.log') + ')')
        return 0
    print(f'XCHECK FAIL: simulator exit {code}, log in {work / "sim.log"}')
    return 1


if __name__ == '__main__':
    sys.exit(main())
