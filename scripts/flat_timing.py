#!/usr/bin/env python3
"""Flat timing of zc_top with every slice as its netlist and parasitics: setup at SS, hold at FF, and the paths through a slice's edge"""

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from own_checks import CheckError, Verdict, file_summary, run_check  # noqa: E402

SCRIPT = 'scripts/flat_timing.tcl'

# the slices' files must take at least this share of the drivers inside the slices
ANNOTATED_SHARE_MIN = 0.95


# An object that the constraints or the netlist name and the timer cannot
# find is only a warning to it. Fill, decap and tap cells have no timing view.
MISSING = re.compile(r'(Warning \d+:|\[WARNING [A-Z]+-\d+\]).* not found')
PHYSICAL_ONLY = re.compile(r'module (FILLER|DECAP|TAPCELL)\w* not found')


def missing_objects(lines, log):
    for line in lines:
        if MISSING.search(line) and not PHYSICAL_ONLY.search(line):
            raise CheckError(f'{line.strip()} (log {log})')


def corner_files(pairs, option):
    """CORNER=FILE pairs as a dict"""
    files = {}
    for pair in pairs or []:
        corner, _, path = pair.partition('=')
        if not corner or not path:
            raise CheckError(f'{option} takes CORNER=FILE, not "{pair}"')
        files[corner] = path
    return files


def run_corner(args, corner, check, slice_spef, top_spef, log):
    env = dict(os.environ, FLAT_CORNER=corner, FLAT_CHECK=check, FLAT_TOP=args.top, FLAT_SLICE=args.slice,
               FLAT_TOP_NETLIST=args.top_netlist, FLAT_SLICE_NETLIST=args.slice_netlist, FLAT_SLICE_SPEF=slice_spef,
               FLAT_TOP_SPEF=top_spef or '', FLAT_TOP_SDC=args.top_sdc, FLAT_SLICE_SDC=args.slice_sdc,
               FLAT_TOP_TREE='1' if args.top_tree else '0', FLAT_PATHS=str(args.paths))
    started = time.time()
    with open(log, 'w') as stream:
        try:
            result = subprocess.run(['sta', '-no_splash', '-threads', '1', '-exit', SCRIPT],
                                    stdout=stream, stderr=subprocess.STDOUT, env=env, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f'timing at {corner} ran past {args.timeout} s (log {log})')
        except OSError as error:
            raise CheckError(f'the timer did not start: {error}')
    with open(log, errors='replace') as stream:
        lines = stream.read().splitlines()
    for line in lines:
        if line.startswith('FLAT ERROR'):
            raise CheckError(f'{line[len("FLAT ERROR: "):]} (log {log})')
    missing_objects(lines, log)
    if result.returncode != 0 or 'FLAT DONE' not in lines:
        raise CheckError(f'timing at {corner} ended without its reports (exit {result.returncode}, log {log})')
    print(f'timed at {corner} in {time.time() - started:.0f} s, log {log}')

    found = {'copies': [], 'edge': [], 'references': []}
    for line in lines:
        if not line.startswith('FLAT '):
            continue
        fields = line.split()
        try:
            if fields[1] == 'slice' and len(fields) == 3:
                found['copies'].append(fields[2])
            elif fields[1] in ('slices', 'drivers_in_slice', 'annotated_by_slices', 'unannotated') and len(fields) == 3:
                found[fields[1]] = int(fields[2])
            elif fields[1] in ('top_parasitics', 'top_clock') and len(fields) == 3:
                found[fields[1]] = fields[2]
            elif fields[1] in ('worst', 'total_negative') and len(fields) == 4 and fields[2] == check:
                found[fields[1]] = float(fields[3])
            elif fields[1] == 'edge' and len(fields) == 6 and fields[2] == check:
                found['edge'].append((float(fields[3]), fields[4], fields[5]))
            elif fields[1] == 'port_calls' and len(fields) == 3:
                found['port_calls'] = int(fields[2])
            elif fields[1] == 'port_reference' and len(fields) == 8:
                found['references'].append((fields[2], fields[3], float(fields[4]), float(fields[5]),
                                            int(fields[6]), int(fields[7])))
            elif fields[1] != 'DONE':
                raise ValueError
        except ValueError:
            raise CheckError(f'unparsed line "{line}" (log {log})')
    for key in ('slices', 'drivers_in_slice', 'annotated_by_slices', 'unannotated', 'top_parasitics', 'top_clock',
                'worst', 'total_negative', 'port_calls'):
        if key not in found:
            raise CheckError(f'the timing at {corner} gave no {key} (log {log})')
    found['edge'].sort()
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--top-netlist', required=True)
    parser.add_argument('--slice-netlist', required=True)
    parser.add_argument('--slice-spef', nargs='+', required=True, metavar='CORNER=FILE')
    parser.add_argument('--top-spef', nargs='*', metavar='CORNER=FILE', help='the top\'s parasitics, if it has them')
    parser.add_argument('--top-sdc', default='constraints/zc_top.sdc')
    parser.add_argument('--slice-sdc', default='constraints/zc_slice.sdc')
    parser.add_argument('--top', default='zc_top')
    parser.add_argument('--slice', default='zc_slice')
    parser.add_argument('--runs', nargs='+', default=['SS:setup', 'FF:hold'], metavar='CORNER:CHECK')
    parser.add_argument('--top-tree', action='store_true', help='the top has its clock tree, so its clocks propagate')
    parser.add_argument('--final', action='store_true',
                        help='the final netlists: the top must have its parasitics and its clock tree')
    parser.add_argument('--name', default='flat')
    parser.add_argument('--paths', type=int, default=20, help='worst paths through a slice\'s edge to list')
    parser.add_argument('--build', default='build/checks2/flat')
    parser.add_argument('--timeout', type=int, default=1800)
    args = parser.parse_args()

    def body():
        slice_spefs = corner_files(args.slice_spef, '--slice-spef')
        top_spefs = corner_files(args.top_spef, '--top-spef')
        runs = []
        for run in args.runs:
            corner, _, check = run.partition(':')
            if check not in ('setup', 'hold'):
                raise CheckError(f'--runs takes CORNER:setup or CORNER:hold, not "{run}"')
            if corner not in slice_spefs:
                raise CheckError(f'no slice parasitics for {corner}')
            if args.final and corner not in top_spefs:
                raise CheckError(f'the final mode needs the top\'s parasitics at {corner}')
            runs.append((corner, check))
        if args.final and not args.top_tree:
            raise CheckError('the final mode needs the top\'s clock tree (--top-tree)')
        for path in [args.top_netlist, args.slice_netlist, args.top_sdc, args.slice_sdc] + \
                list(slice_spefs.values()) + list(top_spefs.values()):
            if not os.path.isfile(path):
                raise CheckError(f'no file {path}')
        folder = os.path.join(args.build, args.name)
        os.makedirs(folder, exist_ok=True)
        print(f'top netlist {file_summary(args.top_netlist)}')
        print(f'slice netlist {file_summary(args.slice_netlist)}')
        for corner, path in sorted(slice_spefs.items()):
            print(f'slice parasitics {corner} {file_summary(path)}')
        for corner, path in sorted(top_spefs.items()):
            print(f'top parasitics {corner} {file_summary(path)}')

        verdict = Verdict('flat_timing')
        for corner, check in runs:
            log = os.path.join(folder, f'{corner}_{check}.log')
            found = run_corner(args, corner, check, slice_spefs[corner], top_spefs.get(corner), log)
            key = f'flat/{args.name}/{corner}/{check}'
            print()
            print(f'{corner} {check}: {found["slices"]} copies of {args.slice} '
                  f'({", ".join(found["copies"])}), top parasitics {found["top_parasitics"]}, '
                  f'top clock {found["top_clock"]}')
            if found['top_parasitics'] == 'none':
                print('  The top has no parasitics, so its wires count as no load and no delay, and its slack reads '
                      'better than it will be.')
            if found['top_clock'] == 'ideal':
                print('  The top has no clock tree, so its clock is ideal while each slice\'s tree counts from its '
                      'clk pin; paths through a slice\'s edge carry the whole slice latency.')
            if found['top_clock'] == 'propagated' and found['port_calls'] and not found['references']:
                raise CheckError(f'the top\'s port budgets at {corner} took no reference register (log {log})')
            for clock, pin, mean, all_mean, top_count, all_count in found['references']:
                print(f'  port budgets of {clock} count from {pin}, nearest the mean arrival {mean:.1f} ps of the '
                      f'top\'s {top_count} registers; the mean of all {all_count} registers, slices\' included, '
                      f'is {all_mean:.1f} ps')
            expected = found['slices'] * found['drivers_in_slice']
            verdict.item(f'{key}/parasitics', expected > 0 and found['annotated_by_slices'] >= ANNOTATED_SHARE_MIN * expected,
                         f'the slices\' parasitics annotated {found["annotated_by_slices"]} drivers, against {expected} '
                         f'drivers inside the copies; {found["unannotated"]} drivers left without parasitics')
            if not found['edge']:
                raise CheckError(f'no path through a slice\'s edge at {corner}')
            print(f'  worst paths through a slice\'s edge ({check}, {corner}):')
            for slack, start, finish in found['edge'][:args.paths]:
                print(f'  {slack:9.1f} ps  {start}  ->  {finish}')
            worst_edge = found['edge'][0]
            verdict.item(key, found['worst'] >= 0,
                         f'worst slack {found["worst"]:.1f} ps, total negative {found["total_negative"]:.1f} ps')
            verdict.item(f'{key}/edge', worst_edge[0] >= 0,
                         f'worst slack through a slice\'s edge {worst_edge[0]:.1f} ps, from {worst_edge[1]} '
                         f'to {worst_edge[2]}')
        return verdict.finish()

    run_check('flat_timing', body)


if __name__ == '__main__':
    main()
