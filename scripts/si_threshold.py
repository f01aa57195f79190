#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import si_coupling  # noqa: E402

si_coupling.CHECK = 'SI THRESHOLD'
TOLERANCE = 1e-6


def main():
    parser = argparse.ArgumentParser(description='Compares a parasitics file of the sign-off run with one extracted '
                                     'again from the same layout, rules and via resistances at a coupling threshold '
                                     'of 0.')
    parser.add_argument('--signoff', required=True, type=Path, help='sign-off parasitics at the unit scale')
    parser.add_argument('--extracted', required=True, type=Path)
    parser.add_argument('--out', required=True, type=Path)
    args = parser.parse_args()

    signoff = si_coupling.read_spef(args.signoff)
    extracted = si_coupling.read_spef(args.extracted)
    if signoff['unit_ff'] != extracted['unit_ff']:
        si_coupling.fail(f'{args.signoff} is at {signoff["unit_ff"]} fF a unit and {args.extracted} at '
                         f'{extracted["unit_ff"]}; compare the unit-scale files')
    missing = sorted(set(signoff['nets']) ^ set(extracted['nets']))

    # PER NET
    changed = []
    for name, net in signoff['nets'].items():
        other = extracted['nets'].get(name)
        if other is None:
            continue
        for part in ('ground', 'coupled'):
            difference = abs(other[part] - net[part])
            if difference > TOLERANCE * max(net['ground'] + net['coupled'], 1e-9):
                changed.append((difference * signoff['unit_ff'], name, part, net[part] * signoff['unit_ff'],
                                other[part] * signoff['unit_ff']))
    changed.sort(reverse=True)

    def total(data, part):
        return sum(net[part] for net in data['nets'].values()) * data['unit_ff']

    lines = [f'# sign-off parasitics {args.signoff} against a re-extraction at coupling threshold 0, {args.extracted}',
             '# a report: it fails only when a file cannot be read',
             '# file          nets   coupling pairs   non-zero   ground fF   coupled fF']
    for label, data in (('sign-off', signoff), ('threshold 0', extracted)):
        lines.append(f'{label:<12} {len(data["nets"]):6d} {data["pairs"]:16d} {data["nonzero_pairs"]:10d} '
                     f'{total(data, "ground"):11.1f} {total(data, "coupled"):12.1f}')
    lines.append(f'# nets in one file only: {len(missing)}{" (" + " ".join(missing[:5]) + ")" if missing else ""}')
    lines.append(f'# nets whose ground or coupled capacitance differs by more than {TOLERANCE:g} of the net: '
                 f'{len(changed)}')
    for difference, name, part, before, after in changed[:10]:
        lines.append(f'  {name} {part} {before:.3f} fF to {after:.3f} fF')
    same = not missing and not changed and signoff['nonzero_pairs'] == extracted['nonzero_pairs']
    lines.append(f'FIGURE si_threshold_same {int(same)}')
    lines.append(f'FIGURE si_threshold_nets_changed {len(changed)}')
    args.out.write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    print(f'SI THRESHOLD DONE: {"the same capacitances" if same else "the capacitances differ"} ({args.out})')


if __name__ == '__main__':
    main()
