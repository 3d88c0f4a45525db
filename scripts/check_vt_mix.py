#!/usr/bin/env python3
"""Threshold-voltage mix of a level's standard cells: SLVT share against the limit"""

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from own_checks import CheckError, Verdict, display, file_summary, physical_only, read_netlist, run_check, \
    unit_of  # noqa: E402

# the specification's limit (the requirements' targets)
SLVT_PCT_MAX = 32.0

FLAVOR = re.compile(r'_ASAP7_75t_(L|R|SL)$')
FLAVOR_NAMES = {'L': 'LVT', 'R': 'RVT', 'SL': 'SLVT'}


def def_components(path):
    """(instance, cell) pairs of a DEF's COMPONENTS section"""
    pairs = []
    inside = False
    expected = None
    with open(path, errors='replace') as stream:
        for line in stream:
            if line.startswith('COMPONENTS '):
                inside = True
                expected = int(line.split()[1])
                continue
            if line.startswith('END COMPONENTS'):
                break
            if inside:
                match = re.match(r'\s*-\s+(\S+)\s+(\S+)', line)
                if match:
                    pairs.append((match.group(1).replace('\\', ''), match.group(2)))
    if expected is None:
        raise CheckError(f'{path} has no COMPONENTS section')
    if len(pairs) != expected:
        raise CheckError(f'{path} announces {expected} components and lists {len(pairs)}')
    return pairs


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True, help='structural Verilog or DEF')
    parser.add_argument('--top', help='module to judge, when the file holds several')
    parser.add_argument('--max-pct', type=float, default=SLVT_PCT_MAX)
    args = parser.parse_args()

    def body():
        if args.netlist.endswith('.def'):
            pairs = def_components(args.netlist)
            level = args.top or args.netlist
        else:
            module = read_netlist(args.netlist, args.top)
            pairs = [(display(instance.name), instance.cell) for instance in module.instances]
            level = module.name
        print(f'netlist {file_summary(args.netlist)}, {level}')

        counts = {'L': 0, 'R': 0, 'SL': 0}
        units = {}
        physical = 0
        others = {}
        for name, cell in pairs:
            flavor = FLAVOR.search(cell)
            if flavor is None:
                others[cell] = others.get(cell, 0) + 1
                continue
            if physical_only(cell):
                physical += 1
                continue
            counts[flavor.group(1)] += 1
            row = units.setdefault(unit_of(name), {'L': 0, 'R': 0, 'SL': 0})
            row[flavor.group(1)] += 1
        total = sum(counts.values())
        if total == 0:
            raise CheckError(f'{args.netlist} has no ASAP7 standard cells')

        print(f'{physical} fill, tap and decap cells left out')
        for cell, count in sorted(others.items()):
            print(f'{count} instances of {cell} (not a standard cell) left out')
        print()
        print(f'{"unit":32s} {"cells":>7s} {"LVT":>7s} {"RVT":>7s} {"SLVT":>7s} {"SLVT %":>7s}')
        for unit, row in sorted(units.items()):
            cells = sum(row.values())
            print(f'{unit:32s} {cells:7d} {row["L"]:7d} {row["R"]:7d} {row["SL"]:7d} {percent(row["SL"], cells):6.1f}%')
        print(f'{"all":32s} {total:7d} {counts["L"]:7d} {counts["R"]:7d} {counts["SL"]:7d} '
              f'{percent(counts["SL"], total):6.1f}%')
        print()

        verdict = Verdict('check_vt_mix')
        share = percent(counts['SL'], total)
        mix = ', '.join(f'{FLAVOR_NAMES[key]} {percent(value, total):.1f}%' for key, value in counts.items())
        verdict.item(f'vt/{level}', share <= args.max_pct,
                     f'{counts["SL"]} of {total} standard cells are SLVT ({mix}), at most {args.max_pct:g}% allowed')
        return verdict.finish()

    run_check('check_vt_mix', body)


if __name__ == '__main__':
    main()
