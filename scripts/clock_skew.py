#!/usr/bin/env python3
"""Skew of clk across the hierarchy: the top's latency to each slice's clk pin plus the slice's own latency to each sink, at SS and FF"""

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from own_checks import CheckError, Verdict, file_summary, run_check  # noqa: E402

SCRIPT = 'scripts/clock_latency.tcl'

# the specification's limit on every sink of clk at both levels (Targets)
SKEW_LIMIT_PS = 100.0


# An object that the constraints or the netlist name and the timer cannot
# find is only a warning to it. Fill, decap and tap cells have no timing view.
MISSING = re.compile(r'(Warning \d+:|\[WARNING [A-Z]+-\d+\]).* not found')
PHYSICAL_ONLY = re.compile(r'module (FILLER|DECAP|TAPCELL)\w* not found')


def missing_objects(lines, log):
    for line in lines:
        if MISSING.search(line) and not PHYSICAL_ONLY.search(line):
            raise CheckError(f'{line.strip()} (log {log})')


def corner_files(pairs, option):
    files = {}
    for pair in pairs or []:
        corner, _, path = pair.partition('=')
        if not corner or not path:
            raise CheckError(f'{option} takes CORNER=FILE, not "{pair}"')
        files[corner] = path
    return files


def latencies(settings, program, log, timeout):
    """Sinks as {pin: (kind, late ps, early ps)} and the port registers' clock pins of one level at one corner"""
    for key in ('SKEW_NETLIST', 'SKEW_SPEF', 'SKEW_DEF', 'SKEW_BLOCK_LEF', 'SKEW_BLOCK_LIB'):
        path = settings.get(key)
        if path and not os.path.isfile(path):
            raise CheckError(f'no file {path}')
    env = dict(os.environ, **settings)
    started = time.time()
    with open(log, 'w') as stream:
        try:
            result = subprocess.run([program, '-no_splash', '-threads', '1', '-exit', SCRIPT],
                                    stdout=stream, stderr=subprocess.STDOUT, env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f'the latency run ran past {timeout} s (log {log})')
        except OSError as error:
            raise CheckError(f'the timer did not start: {error}')
    with open(log, errors='replace') as stream:
        lines = stream.read().splitlines()
    for line in lines:
        if line.startswith('SKEW ERROR'):
            raise CheckError(f'{line[len("SKEW ERROR: "):]} (log {log})')
    missing_objects(lines, log)
    if result.returncode != 0 or 'SKEW DONE' not in lines:
        raise CheckError(f'the latency run ended without its report (exit {result.returncode}, log {log})')
    print(f'latencies of {settings["SKEW_MODULE"]} at {settings["SKEW_CORNER"]} in {time.time() - started:.0f} s, '
          f'log {log}')
    sinks = {}
    ports = []
    parasitics = None
    for line in lines:
        if not line.startswith('SKEW '):
            continue
        fields = line.split()
        try:
            if fields[1] == 'sink' and len(fields) == 6:
                sinks[fields[3]] = (fields[2], float(fields[4]), float(fields[5]))
            elif fields[1] == 'port_register' and len(fields) == 3:
                ports.append(fields[2])
            elif fields[1] == 'parasitics' and len(fields) == 3:
                parasitics = fields[2]
            elif fields[1] != 'DONE':
                raise ValueError
        except ValueError:
            raise CheckError(f'unparsed line "{line}" (log {log})')
    if not sinks or parasitics is None:
        raise CheckError(f'the latency run gave no sinks or parasitics (log {log})')
    return sinks, ports, parasitics


def spread(values):
    """(earliest, latest) of {name: latency} as (latency, name) pairs"""
    ordered = sorted((latency, name) for name, latency in values.items())
    return ordered[0], ordered[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--slice-netlist', required=True)
    parser.add_argument('--slice-spef', nargs='+', required=True, metavar='CORNER=FILE')
    parser.add_argument('--slice-sdc', default='constraints/zc_slice.sdc')
    parser.add_argument('--slice', default='zc_slice')
    parser.add_argument('--top-netlist', help='the top after clock tree synthesis, with --top-spef')
    parser.add_argument('--top-spef', nargs='*', metavar='CORNER=FILE')
    parser.add_argument('--top-def', help='the top after clock tree synthesis, its wires estimated from placement')
    parser.add_argument('--slice-lef', help='the slice\'s abstract, which a top DEF needs')
    parser.add_argument('--slice-lib', nargs='*', metavar='CORNER=FILE', help='the slice\'s timing view at each corner')
    parser.add_argument('--top-sdc', default='constraints/zc_top.sdc')
    parser.add_argument('--top', default='zc_top')
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--corners', nargs='+', default=['SS', 'FF'])
    parser.add_argument('--slice-only', action='store_true',
                        help="judge the slice's own spread against the limit, without the top")
    parser.add_argument('--name', default='skew')
    parser.add_argument('--build', default='build/checks2/skew')
    parser.add_argument('--timeout', type=int, default=1800)
    args = parser.parse_args()

    def body():
        slice_spefs = corner_files(args.slice_spef, '--slice-spef')
        top_spefs = corner_files(args.top_spef, '--top-spef')
        slice_libs = corner_files(args.slice_lib, '--slice-lib')
        for corner in args.corners:
            if corner not in slice_spefs:
                raise CheckError(f'no slice parasitics for {corner}')
        for path in [args.slice_netlist, args.slice_sdc] + list(slice_spefs.values()):
            if not os.path.isfile(path):
                raise CheckError(f'no file {path}')
        if not args.slice_only:
            if args.top_def:
                if not args.slice_lef:
                    raise CheckError('a top DEF needs the slice\'s abstract (--slice-lef)')
                top_files = [args.top_def, args.slice_lef]
            elif args.top_netlist:
                top_files = [args.top_netlist] + [top_spefs.get(corner, f'(top parasitics at {corner})')
                                                  for corner in args.corners]
            else:
                raise CheckError('no top database after clock tree synthesis was given')
            top_files += [args.top_sdc] + [slice_libs.get(corner, f'(slice timing view at {corner})')
                                           for corner in args.corners]
            for path in top_files:
                if not os.path.isfile(path):
                    raise CheckError(f'no file {path}')
        folder = os.path.join(args.build, args.name)
        os.makedirs(folder, exist_ok=True)
        print(f'slice netlist {file_summary(args.slice_netlist)}')
        if args.top_def:
            print(f'top placement {file_summary(args.top_def)}')
        elif args.top_netlist:
            print(f'top netlist {file_summary(args.top_netlist)}')

        verdict = Verdict('clock_skew')
        key = f'skew/{args.name}'
        slice_runs = {}
        for corner in args.corners:
            settings = {'SKEW_CORNER': corner, 'SKEW_MODULE': args.slice, 'SKEW_SDC': args.slice_sdc,
                        'SKEW_CLOCK': args.clock, 'SKEW_NETLIST': args.slice_netlist,
                        'SKEW_SPEF': slice_spefs[corner]}
            sinks, ports, _ = latencies(settings, 'sta', os.path.join(folder, f'slice_{corner}.log'), args.timeout)
            slice_runs[corner] = (sinks, ports)
            late = {pin: value[1] for pin, value in sinks.items()}
            first, last = spread(late)
            registers = sum(1 for value in sinks.values() if value[0] == 'register')
            print(f'{args.slice} at {corner}: {registers} registers and {len(sinks) - registers} SRAM clock pins, '
                  f'latency from {first[0]:.1f} ps ({first[1]}) to {last[0]:.1f} ps ({last[1]}), '
                  f'spread {last[0] - first[0]:.1f} ps')
            port_late = {pin: late[pin] for pin in ports}
            if port_late:
                port_first, port_last = spread(port_late)
                print(f'  {len(port_late)} port registers from {port_first[0]:.1f} to {port_last[0]:.1f} ps, '
                      f'spread {port_last[0] - port_first[0]:.1f} ps')
            if args.slice_only:
                verdict.item(f'{key}/{corner}/slice', last[0] - first[0] <= SKEW_LIMIT_PS,
                             f'{args.slice} alone: spread {last[0] - first[0]:.1f} ps, at most {SKEW_LIMIT_PS:g} ps')
        if args.slice_only:
            print('The top was not timed, so only the slice\'s own part of the skew is judged.')
            return verdict.finish()

        for corner in args.corners:
            if args.top_def:
                settings = {'SKEW_DEF': args.top_def, 'SKEW_BLOCK_LEF': args.slice_lef}
                program = 'openroad'
            else:
                settings = {'SKEW_NETLIST': args.top_netlist, 'SKEW_SPEF': top_spefs[corner]}
                program = 'sta'
            settings.update({'SKEW_CORNER': corner, 'SKEW_MODULE': args.top, 'SKEW_SDC': args.top_sdc,
                             'SKEW_CLOCK': args.clock, 'SKEW_BLOCK_LIB': slice_libs[corner],
                             'SKEW_BLOCKS': args.slice})
            top_sinks, top_ports, parasitics = latencies(settings, program, os.path.join(folder, f'top_{corner}.log'),
                                                         args.timeout)
            slice_sinks, slice_ports = slice_runs[corner]
            copies = {pin.rsplit('/', 1)[0]: value[1] for pin, value in top_sinks.items() if value[0] == 'block'}
            if not copies:
                raise CheckError(f'the top at {corner} has no {args.slice} clock pin among its sinks')

            # every sink of both levels, latency from the top's clock pin
            combined = {pin: value[1] for pin, value in top_sinks.items() if value[0] != 'block'}
            for copy, entry in copies.items():
                for pin, value in slice_sinks.items():
                    combined[f'{copy}/{pin}'] = entry + value[1]
            first, last = spread(combined)
            print()
            print(f'{args.top} at {corner} ({parasitics} parasitics): {len(combined) - len(copies) * len(slice_sinks)} '
                  f'sinks of its own, {len(copies)} copies of {args.slice} with {len(slice_sinks)} sinks each')
            entry_first, entry_last = spread(copies)
            print(f'  latency to the slices\' clk pins from {entry_first[0]:.1f} ps ({entry_first[1]}) to '
                  f'{entry_last[0]:.1f} ps ({entry_last[1]})')
            top_own = {pin: latency for pin, latency in combined.items()
                       if not any(pin.startswith(copy + '/') for copy in copies)}
            if top_own:
                own_first, own_last = spread(top_own)
                print(f'  the top\'s own sinks from {own_first[0]:.1f} to {own_last[0]:.1f} ps')
            print(f'  every sink from {first[0]:.1f} ps ({first[1]}) to {last[0]:.1f} ps ({last[1]})')

            # port registers of each level, reported beside the limit but not judged here
            top_port = {pin: combined[pin] for pin in top_ports if pin in combined}
            if top_port:
                port_first, port_last = spread(top_port)
                print(f'  {len(top_port)} port registers of the top from {port_first[0]:.1f} to {port_last[0]:.1f} ps, '
                      f'spread {port_last[0] - port_first[0]:.1f} ps')
            slice_port = {f'{copy}/{pin}': combined[f'{copy}/{pin}'] for copy in copies for pin in slice_ports}
            if slice_port:
                port_first, port_last = spread(slice_port)
                print(f'  {len(slice_port)} port registers of the slices from {port_first[0]:.1f} to '
                      f'{port_last[0]:.1f} ps, spread {port_last[0] - port_first[0]:.1f} ps')
            verdict.item(f'{key}/{corner}', last[0] - first[0] <= SKEW_LIMIT_PS,
                         f'every sink of {args.clock} at both levels within {last[0] - first[0]:.1f} ps, '
                         f'at most {SKEW_LIMIT_PS:g} ps')
        return verdict.finish()

    run_check('clock_skew', body)


if __name__ == '__main__':
    main()
