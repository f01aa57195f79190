#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

PHYSICAL_ONLY = re.compile(r'fill|decap|tap|antenna', re.I)
BUFFER = re.compile(r'_(buf|inv|dlygate\w*)_\d+$')
FLOP = re.compile(r'_s?df\w*_\d+$')
CLOCK_GATE = re.compile(r'_s?lgcp_\d+$')


# LEF SIZES

def read_lef_sizes(paths):
    sizes = {}
    sites = {}
    blocks = set()
    for path in paths:
        kind = name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if kind is None and words[0] in ('MACRO', 'SITE') and len(words) == 2:
                kind, name = words[0], words[1]
            elif kind and words[0] == 'END' and words[1:2] == [name]:
                kind = name = None
            elif kind and words[0] == 'SIZE' and len(words) >= 4:
                (sizes if kind == 'MACRO' else sites)[name] = (float(words[1]), float(words[3]))
            elif kind == 'MACRO' and words[0] == 'CLASS' and words[1:2] == ['BLOCK']:
                blocks.add(name)
    return sizes, sites, blocks


# SETTINGS
# The settings file is Tcl, so Tcl reads it. A missing name fails the check.

def read_settings(path, names):
    script = f'source {{{path}}}\n' + ''.join(f'puts [set {name}]\n' for name in names)
    result = subprocess.run(['tclsh'], input=script, capture_output=True, text=True)
    values = result.stdout.splitlines()
    if result.returncode or result.stderr or len(values) != len(names):
        raise SystemExit(f'CELL COUNT FAIL: {path}: {result.stderr.strip() or "settings not read"}')
    return dict(zip(names, (float(value) for value in values)))


# DEF

def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text).group(1))
    section = re.search(r'^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS', text, re.M | re.S)
    if not section:
        raise SystemExit(f'CELL COUNT FAIL: no COMPONENTS section in {path}')
    components = re.findall(r'^\s*-\s+(\S+)\s+(\S+)', section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise SystemExit(f'CELL COUNT FAIL: {path} declares {section.group(1)} components, {len(components)} read')
    unplaced = len(re.findall(r'\+\s+UNPLACED', section.group(2)))
    rows = [(row[0], int(row[1]), int(row[2]), int(row[3]), int(row[4]), int(row[5]))
            for row in re.findall(r'^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)'
                                  r'\s+STEP\s+(\d+)\s+\d+', text, re.M)]
    return units, components, unplaced, rows


# BROKEN COPY
# Standard cells taken out evenly over the placed DEF must move the count out of its tolerance.

def broken_copy(path, count, blocks, out_path):
    text = Path(path).read_text()
    section = re.search(r'^COMPONENTS\s+(\d+)\s*;\n(.*?)^END COMPONENTS', text, re.M | re.S)
    if not section:
        raise SystemExit(f'CELL COUNT FAIL: no COMPONENTS section in {path}')
    entries = re.findall(r'^\s*-\s+\S+\s+\S+[^;]*;\n', section.group(2), re.M)
    cells = [index for index, entry in enumerate(entries)
             if (master := entry.split()[2]) not in blocks and not PHYSICAL_ONLY.search(master)]
    if count <= 0 or count > len(cells):
        raise SystemExit(f'CELL COUNT FAIL: can\'t take {count} of {len(cells)} cells out')
    step = len(cells) / count
    dropped = {cells[int(number * step)] for number in range(count)}
    kept = [entry for index, entry in enumerate(entries) if index not in dropped]
    body = f'COMPONENTS {len(kept)} ;\n' + ''.join(kept)
    Path(out_path).write_text(text[:section.start()] + body + text[section.end(2):])
    return len(cells)


# MAIN

def main():
    parser = argparse.ArgumentParser(description='Placed cell count and utilization from a DEF.')
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', nargs='+', required=True, help='technology, cell and macro LEF files')
    parser.add_argument('--settings', required=True, help='flow settings with the planned size and utilization')
    parser.add_argument('--out', required=True)
    parser.add_argument('--break-cells', type=int, metavar='COUNT',
                        help='count a copy of the DEF with this many standard cells taken out')
    args = parser.parse_args()

    for path in [args.def_path, args.settings, *args.lef]:
        if not Path(path).is_file():
            print(f'CELL COUNT FAIL: missing {path}')
            return 1
    settings = read_settings(args.settings, ['size_placed_cells', 'size_placed_tolerance',
                                             'fp_utilization', 'fp_utilization_tolerance'])
    sizes, sites, blocks = read_lef_sizes(args.lef)
    if args.break_cells:
        broken = Path(args.out).with_suffix('.broken.def')
        total = broken_copy(args.def_path, args.break_cells, blocks, broken)
        print(f'broken copy: {args.break_cells} of {total} placed cells of {args.def_path} taken out in {broken}')
        args.def_path = str(broken)
    units, components, unplaced, rows = read_def(args.def_path)
    if not rows:
        print('CELL COUNT FAIL: no rows in the DEF')
        return 1

    masters = Counter(master for _, master in components)
    unknown = sorted(master for master in masters if master not in sizes)
    if unknown:
        print(f'CELL COUNT FAIL: no LEF size for {" ".join(unknown[:5])}')
        return 1

    # Core outline
    # The rows are cut around the macros, so the core is their bounding box.
    x_low = min(row[1] for row in rows) / units
    y_low = min(row[2] for row in rows) / units
    x_high = max(row[1] + row[3] * row[5] for row in rows) / units
    y_high = max(row[2] / units + row[4] * sites[row[0]][1] for row in rows)
    core_area = (x_high - x_low) * (y_high - y_low)

    counts = Counter()
    areas = Counter()
    for master, number in masters.items():
        width, height = sizes[master]
        if master in blocks:
            kind = 'macro'
        elif PHYSICAL_ONLY.search(master):
            kind = 'physical'
        else:
            kind = 'cell'
            counts['buffer'] += number if BUFFER.search(master) else 0
            counts['flop'] += number if FLOP.search(master) else 0
            counts['clock_gate'] += number if CLOCK_GATE.search(master) else 0
        counts[kind] += number
        areas[kind] += number * width * height

    utilization = (areas['cell'] + areas['macro']) / core_area
    planned = settings['size_placed_cells']
    figures = [
        ('placed_cells', counts['cell']),
        ('placed_cells_planned', int(planned)),
        ('placed_cells_over_planned', round(counts['cell'] / planned, 4)),
        ('placed_cells_without_buffers', counts['cell'] - counts['buffer']),
        ('placed_buffers_and_inverters', counts['buffer']),
        ('placed_flops', counts['flop']),
        ('placed_clock_gates', counts['clock_gate']),
        ('placed_macros', counts['macro']),
        ('physical_only_cells', counts['physical']),
        ('cell_area_um2', round(areas['cell'], 1)),
        ('macro_area_um2', round(areas['macro'], 1)),
        ('core_area_um2', round(core_area, 1)),
        ('core_width_um', round(x_high - x_low, 2)),
        ('core_height_um', round(y_high - y_low, 2)),
        ('utilization', round(utilization, 4)),
        ('cell_utilization_outside_macros', round(areas['cell'] / (core_area - areas['macro']), 4)),
    ]
    lines = [f'FIGURE {name} {value}' for name, value in figures]
    lines.append(f'# {args.def_path}: placed cells count buffers and inverters, and leave out '
                 f'fill, decap, tap and antenna cells and the macros')

    # CHECKS
    failures = 0

    def check(ok, text):
        nonlocal failures
        failures += not ok
        lines.append(('PASS ' if ok else 'FAIL ') + text)

    tolerance = settings['size_placed_tolerance']
    low, high = planned * (1 - tolerance), planned * (1 + tolerance)
    check(low <= counts['cell'] <= high,
          f'placed cells {counts["cell"]} within the planned {planned:.0f} +- {100 * tolerance:g}% '
          f'({low:.0f} to {high:.0f})')
    target = settings['fp_utilization']
    margin = settings['fp_utilization_tolerance']
    check(abs(utilization - target) <= margin,
          f'utilization {100 * utilization:.1f}% within {100 * target:g} +- {100 * margin:g}%')
    check(unplaced == 0, f'{unplaced} components unplaced')

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    print(f'CELL COUNT {"FAIL" if failures else "PASS"}: {counts["cell"]} placed cells '
          f'({counts["buffer"]} buffers and inverters), {counts["macro"]} macros, utilization {utilization:.3f}')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
