#!/usr/bin/env python3
"""Shift-mode timing of one level: every scan flop's scan input timed for setup and hold, no endpoint unconstrained
and no register unclocked, and the worst shift slack, at each corner"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from own_checks import CheckError, Verdict, file_summary, run_check  # noqa: E402

SCRIPT = 'scripts/shift_timing.tcl'

# An object that the constraints or the netlist name and the timer cannot
# find is only a warning to it. Fill, decap and tap cells have no timing view.
MISSING = re.compile(r'(Warning \d+:|\[WARNING [A-Z]+-\d+\]).* not found')
PHYSICAL_ONLY = re.compile(r'module (FILLER|DECAP|TAPCELL)\w* not found')

# names listed for each kind of failure
LISTED = 10


def corner_files(pairs, option):
    """CORNER=FILE pairs as a dict"""
    files = {}
    for pair in pairs or []:
        corner, _, path = pair.partition('=')
        if not corner or not path:
            raise CheckError(f'{option} takes CORNER=FILE, not "{pair}"')
        files[corner] = path
    return files


def run_corner(args, corner, block_lib, log):
    env = dict(os.environ, SHIFT_CORNER=corner, SHIFT_TOP=args.top, SHIFT_NETLIST=args.netlist, SHIFT_SDC=args.sdc,
               SHIFT_SPEF=args.spef or '', SHIFT_BLOCK_LIBS=block_lib or '', SHIFT_LISTED=str(LISTED))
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
        if line.startswith('SHIFT ERROR'):
            raise CheckError(f'{line[len("SHIFT ERROR: "):]} (log {log})')
        if MISSING.search(line) and not PHYSICAL_ONLY.search(line):
            raise CheckError(f'{line.strip()} (log {log})')
    if result.returncode != 0 or 'SHIFT DONE' not in lines:
        raise CheckError(f'timing at {corner} ended without its reports (exit {result.returncode}, log {log})')

    found = {'untimed_input': {'setup': [], 'hold': []}, 'worst_input': {}, 'unconstrained': [], 'unclocked': [],
             'worst': {}, 'total_negative': {}, 'worst_path': {}, 'untimed_inputs': {}}
    for line in lines:
        if not line.startswith('SHIFT '):
            continue
        fields = line.split()
        try:
            if fields[1] == 'parasitics' and len(fields) == 3:
                found[fields[1]] = fields[2]
            elif fields[1] in ('unannotated', 'clocks', 'scan_flops', 'scan_inputs', 'unconstrained_count',
                               'unclocked_count') and len(fields) == 3:
                found[fields[1]] = int(fields[2])
            elif fields[1] in ('unconstrained', 'unclocked') and len(fields) == 3:
                found[fields[1]].append(fields[2])
            elif fields[1] == 'untimed_input' and len(fields) == 4 and fields[2] in ('setup', 'hold'):
                found['untimed_input'][fields[2]].append(fields[3])
            elif fields[1] == 'untimed_inputs' and len(fields) == 4 and fields[2] in ('setup', 'hold'):
                found['untimed_inputs'][fields[2]] = int(fields[3])
            elif fields[1] == 'worst_input' and len(fields) == 5 and fields[2] in ('setup', 'hold'):
                found['worst_input'][fields[2]] = (float(fields[3]), fields[4])
            elif fields[1] in ('worst', 'total_negative') and len(fields) == 4 and fields[2] in ('setup', 'hold'):
                found[fields[1]][fields[2]] = float(fields[3])
            elif fields[1] == 'worst_path' and len(fields) == 5 and fields[2] in ('setup', 'hold'):
                found['worst_path'][fields[2]] = (fields[3], fields[4])
            elif fields[1] != 'DONE':
                raise ValueError
        except ValueError:
            raise CheckError(f'unparsed line "{line}" (log {log})')
    for key in ('parasitics', 'clocks', 'scan_flops', 'scan_inputs', 'unconstrained_count', 'unclocked_count'):
        if key not in found:
            raise CheckError(f'the timing at {corner} gave no {key} (log {log})')
    for key in ('untimed_inputs', 'worst', 'total_negative'):
        if set(found[key]) != {'setup', 'hold'}:
            raise CheckError(f'the timing at {corner} gave no {key} for setup and hold (log {log})')
    if found['parasitics'] != 'none' and 'unannotated' not in found:
        raise CheckError(f'the timing at {corner} gave no count of drivers without parasitics (log {log})')
    print(f'timed at {corner} in {time.time() - started:.0f} s, log {log}')
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', required=True, help='the netlist\'s top module')
    parser.add_argument('--sdc', required=True, help='the level\'s shift constraints')
    parser.add_argument('--spef', help='the level\'s parasitics; without them wires count as no load and no delay')
    parser.add_argument('--block-lib', nargs='*', metavar='CORNER=FILE',
                        help='a hardened block\'s Liberty view at each corner, for a level that places it')
    parser.add_argument('--corners', nargs='+', default=['SS', 'TT', 'FF'])
    parser.add_argument('--name', required=True)
    parser.add_argument('--build', default='build/checks/shift')
    parser.add_argument('--parallel', type=int, default=1)
    parser.add_argument('--timeout', type=int, default=1800)
    args = parser.parse_args()

    def body():
        block_libs = corner_files(args.block_lib, '--block-lib')
        if block_libs and set(block_libs) != set(args.corners):
            raise CheckError(f'--block-lib gives {", ".join(sorted(block_libs))} for the corners '
                             f'{", ".join(args.corners)}')
        for path in [args.netlist, args.sdc] + ([args.spef] if args.spef else []) + list(block_libs.values()):
            if not os.path.isfile(path):
                raise CheckError(f'no file {path}')
        folder = os.path.join(args.build, args.name)
        os.makedirs(folder, exist_ok=True)
        print(f'netlist {file_summary(args.netlist)}')
        print(f'constraints {file_summary(args.sdc)}')
        print(f'parasitics {file_summary(args.spef)}' if args.spef else
              'parasitics none: wires count as no load and no delay')
        for corner, path in sorted(block_libs.items()):
            print(f'block view {corner} {file_summary(path)}')

        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.parallel)) as pool:
            futures = {corner: pool.submit(run_corner, args, corner, block_libs.get(corner),
                                           os.path.join(folder, f'{corner}.log')) for corner in args.corners}
            results = {corner: future.result() for corner, future in futures.items()}

        verdict = Verdict('shift_timing')
        print()
        print(f'{"corner":6s} {"setup WNS":>10s} {"setup TNS":>11s} {"hold WNS":>9s} {"hold TNS":>10s} '
              f'{"scan setup":>11s} {"scan hold":>10s}')
        for corner in args.corners:
            found = results[corner]
            inputs = found['worst_input']
            print(f'{corner:6s} {found["worst"]["setup"]:10.1f} {found["total_negative"]["setup"]:11.1f} '
                  f'{found["worst"]["hold"]:9.1f} {found["total_negative"]["hold"]:10.1f} '
                  + (f'{inputs["setup"][0]:11.1f} ' if 'setup' in inputs else f'{"none":>11s} ')
                  + (f'{inputs["hold"][0]:10.1f}' if 'hold' in inputs else f'{"none":>10s}'))
        print('(ps; scan setup and hold: the worst slack at a scan flop\'s scan input)')
        print()

        for corner in args.corners:
            found = results[corner]
            key = f'shift/{args.name}/{corner}'
            if found['parasitics'] == 'none':
                print(f'note {key}: no parasitics, so wires count as no load and no delay')
            else:
                print(f'note {key}: {found["unannotated"]} drivers without parasitics')
            if not found['scan_inputs']:
                raise CheckError(f'{args.netlist} has no scan flop')
            for check in ('setup', 'hold'):
                count = found['untimed_inputs'][check]
                names = found['untimed_input'][check]
                verdict.item(f'{key}/scan_hops/{check}', count == 0,
                             f'{found["scan_inputs"]} scan inputs of {found["scan_flops"]} scan flops, '
                             + (f'every one timed for {check}' if count == 0 else
                                f'{count} with no timed path for {check}, first: {", ".join(names[:4])}'))
            for kind, text in (('unconstrained', 'endpoints without a constrained path'),
                               ('unclocked', 'register clock pins that no clock reaches')):
                count = found[f'{kind}_count']
                verdict.item(f'{key}/{kind}', count == 0,
                             f'no {text}' if count == 0 else f'{count} {text}, first: {", ".join(found[kind][:4])}')
            for check in ('setup', 'hold'):
                worst = found['worst'][check]
                start, finish = found['worst_path'].get(check, ('-', '-'))
                scan = found['worst_input'].get(check)
                verdict.item(f'{key}/{check}', worst >= 0,
                             f'worst slack {worst:.1f} ps from {start} to {finish}, total negative '
                             f'{found["total_negative"][check]:.1f} ps; '
                             + (f'worst at a scan input {scan[0]:.1f} ps at {scan[1]}' if scan else
                                'no scan input timed'))
        return verdict.finish()

    run_check('shift_timing', body)


if __name__ == '__main__':
    main()
