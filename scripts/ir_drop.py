#!/usr/bin/env python3
"""Static IR drop of each rail at both levels in the idle, quarter-rate and peak workloads, from the cell powers of
the whole design's power check, with a drop map of each level at peak (an estimate: the SRAMs are counted at the
specification's figures)"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from drop_map import read_nodes, render  # noqa: E402
from own_checks import CheckError, Verdict, file_summary, run_check  # noqa: E402

# the specification's split of 2.4% at peak (Power grid and IR drop), in % of the supply
LIMITS = {'zc_slice': 0.8, 'zc_top': 1.6}
JUDGED = 'peak'
SUPPLY_V = 0.7

# The SRAM views are typical-only and give no figure that follows the load,
# so each SRAM draws the specification's full-rate figure scaled by the
# workload's quad rate; in idle no SRAM is enabled and the views' own
# (leakage) figure stands.
SRAM_FULL_W = {'fakeregfile_128x64': 2.5e-3, 'fakeregfile_64x64': 1.5e-3}
SRAM_SCALE = {'peak': 1.0, 'full': 1.0, 'quarter': 0.25, 'idle': None}

SLICES = 8

# what the grey outlines on each level's drop map are
OUTLINE_NOTES = {'zc_slice': 'grey outlines: the SRAMs, each one node at its centre',
                 'zc_top': 'grey outlines: the slices, each one block with one node'}


def read_instances(path, scale):
    """{instance: (group, library cell, watts)} of a power check's cell list"""
    if not os.path.isfile(path):
        raise CheckError(f'no cell power list {path} (run the power check of the whole design first)')
    cells = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 4:
                raise CheckError(f'{path} line {number} is no cell power line: "{line.strip()}"')
            name, group, lib_cell, watts = fields
            if name.startswith('{') and name.endswith('}'):
                name = name[1:-1]
            cells[name] = (group, lib_cell, float(watts) * scale)
    if not cells:
        raise CheckError(f'{path} lists no cell')
    return cells


def sram_power(workload, lib_cell, watts):
    factor = SRAM_SCALE[workload]
    if factor is None:
        return watts
    if lib_cell not in SRAM_FULL_W:
        raise CheckError(f'no full-rate figure for the SRAM {lib_cell}')
    return SRAM_FULL_W[lib_cell] * factor


def write_sources(path, points, volts):
    """Source points of one rail: x, y, size in microns and volts, a line each"""
    with open(path, 'w') as stream:
        for layer, x, y in points:
            stream.write(f'{x:.3f}, {y:.3f}, 2.0, {volts}\n')


def session(args, level, workload, power_file, sources, map_prefix=None):
    log = os.path.join(args.build, f'{level}_{workload}.log')
    env = dict(os.environ, IR_DB=args.slice_db if level == 'zc_slice' else args.top_db, IR_POWER=power_file,
               IR_VOLTAGE=str(SUPPLY_V))
    env.pop('IR_MAP_PREFIX', None)
    for net, path in sources.items():
        env[f'IR_SOURCES_{net}'] = path

    # Node files of an earlier run are removed first, so that a session that
    # writes none is caught.
    if map_prefix:
        env['IR_MAP_PREFIX'] = map_prefix
        for rail in ('VDD', 'VSS'):
            if os.path.exists(f'{map_prefix}_{rail}.csv'):
                os.remove(f'{map_prefix}_{rail}.csv')

    started = time.time()
    with open(log, 'w') as stream:
        try:
            result = subprocess.run(shlex.split(args.command) + ['scripts/workload_ir.tcl'], stdout=stream,
                                    stderr=subprocess.STDOUT, env=env, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f'the IR analysis of {level} in {workload} ran past {args.timeout} s (log {log})')
        except OSError as error:
            raise CheckError(f'the layout tool did not start: {error}')
    with open(log, errors='replace') as stream:
        lines = stream.read().splitlines()
    if result.returncode != 0 or 'IR DONE' not in lines:
        errors = [line for line in lines if 'ERROR' in line or 'Error' in line][-2:]
        raise CheckError(f'the IR analysis of {level} in {workload} failed (exit {result.returncode}, log {log})'
                         + (f': {" / ".join(errors)}' if errors else ''))
    drops = {}
    net = None
    applied = None
    outline = {'die': None, 'macros': []}
    for line in lines:
        match = re.fullmatch(r'IR POWER (\d+) cells (\S+) W', line)
        if match:
            applied = float(match.group(2))
        match = re.fullmatch(r'IR (DIE|MACRO \S+)((?: -?\d+\.\d+){4})', line)
        if match:
            box = tuple(float(value) for value in match.group(2).split())
            if match.group(1) == 'DIE':
                outline['die'] = box
            else:
                outline['macros'].append(box)
        match = re.fullmatch(r'IR (BEGIN|END) (\w+)', line)
        if match:
            net = match.group(2) if match.group(1) == 'BEGIN' else None
            continue
        match = re.match(r'\s*Worstcase IR drop\s*:\s*(\S+) V', line)
        if match and net:
            drops[net] = float(match.group(1))
    for rail in ('VDD', 'VSS'):
        if rail not in drops:
            raise CheckError(f'the IR analysis of {level} in {workload} reported no worst drop on {rail} (log {log})')
    if map_prefix and outline['die'] is None:
        raise CheckError(f'the IR analysis of {level} in {workload} gave no die area for the drop map (log {log})')
    print(f'IR of {level} in {workload} in {time.time() - started:.0f} s, log {log}')
    return applied, drops, outline


def drop_picture(args, level, workload, drops, outline, map_prefix):
    """The drop map of one level, whose node files must agree with the reported worst drops"""
    rails = {}
    for rail in ('VDD', 'VSS'):
        nodes = read_nodes(f'{map_prefix}_{rail}.csv', rail, SUPPLY_V)
        worst = max(drop for _, _, drop in nodes)

        # The report gives the worst drop to three digits, so a node may lie that much above it.
        if worst > drops[rail] * 1.006 + 1e-6:
            raise CheckError(f'{map_prefix}_{rail}.csv gives a worst drop of {worst * 1e3:.2f} mV, '
                             f'above the {drops[rail] * 1e3:.2f} mV that its session reported')
        rails[rail] = nodes
    path = os.path.join(args.build, f'{level}_{workload}_drop.png')
    render(path, f'{level} at {workload}: static IR drop (estimate)', outline['die'], outline['macros'],
           OUTLINE_NOTES[level], rails, SUPPLY_V, LIMITS[level])
    print(f'drop map of {level} in {workload}: {path} ({len(rails["VDD"])} VDD and {len(rails["VSS"])} VSS nodes)')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--power', default='build/checks/power_design',
                        help='the power check of the whole design, whose cell lists give the currents')
    parser.add_argument('--slice-db', default='build/zc_slice/final.odb')
    parser.add_argument('--top-db', default='build/zc_top/final.odb')
    parser.add_argument('--sources', default='build/zc_top/reports/power_sources.toml',
                        help='the bump points that the top\'s grid script writes')
    parser.add_argument('--command', required=True, help='the layout tool\'s command line, which runs a Tcl script')
    parser.add_argument('--workloads', nargs='+', default=['idle', 'quarter', 'peak'])
    parser.add_argument('--power-scale', type=float, default=1.0,
                        help='factor on every cell\'s power (the check\'s bad input)')
    parser.add_argument('--name', default=JUDGED, help='the middle of the result keys')
    parser.add_argument('--build', default='build/checks/ir')
    parser.add_argument('--timeout', type=int, default=3600)
    args = parser.parse_args()

    def body():
        for path in (args.slice_db, args.top_db, args.sources):
            if not os.path.isfile(path):
                raise CheckError(f'no file {path}')
        os.makedirs(args.build, exist_ok=True)
        for path in (args.slice_db, args.top_db, args.sources):
            print(f'input {file_summary(path)}')
        with open(args.sources, 'rb') as stream:
            try:
                points = tomllib.load(stream)['sources']
            except (tomllib.TOMLDecodeError, KeyError) as error:
                raise CheckError(f'{args.sources} gives no source points ({error})')
        sources = {}
        for net, volts in (('VDD', SUPPLY_V), ('VSS', 0.0)):
            if not points.get(net):
                raise CheckError(f'{args.sources} has no points for {net}')
            sources[net] = os.path.join(args.build, f'sources_{net}.csv')
            write_sources(sources[net], points[net], volts)

        results = {}
        for workload in args.workloads:
            if workload not in SRAM_SCALE:
                raise CheckError(f'no SRAM figure for the workload {workload}')
            cells = read_instances(os.path.join(args.power, f'{workload}_instances.txt'), args.power_scale)
            levels = {name.split('/', 1)[0] for name in cells if '/' in name}
            if levels != {f'u_slice_{index}' for index in range(SLICES)}:
                raise CheckError(f'the {workload} cell list holds the slices {sorted(levels)}')
            power = {name: sram_power(workload, lib_cell, watts) if group == 'sram' else watts
                     for name, (group, lib_cell, watts) in cells.items()}
            slice_power = {f'u_slice_{index}': 0.0 for index in range(SLICES)}
            for name, watts in power.items():
                if '/' in name:
                    slice_power[name.split('/', 1)[0]] += watts

            # The slice is analysed with the cells of its busiest copy, fed
            # at its own straps; the top with each slice as one block.
            busiest = max(slice_power, key=slice_power.get)
            slice_file = os.path.join(args.build, f'zc_slice_{workload}_power.txt')
            with open(slice_file, 'w') as stream:
                for name, watts in power.items():
                    if name.startswith(busiest + '/') and watts > 0:
                        stream.write(f'{{{name[len(busiest) + 1:]}}} {watts:.9g}\n')
            top_file = os.path.join(args.build, f'zc_top_{workload}_power.txt')
            with open(top_file, 'w') as stream:
                for name, watts in power.items():
                    if '/' not in name and watts > 0:
                        stream.write(f'{{{name}}} {watts:.9g}\n')
                for name, watts in slice_power.items():
                    stream.write(f'{name} {watts:.9g}\n')
            top_cells = sum(watts for name, watts in power.items() if '/' not in name)
            results[workload] = {
                'busiest': busiest, 'slice_w': slice_power[busiest], 'top_cells_w': top_cells,
                'total_w': top_cells + sum(slice_power.values()),
            }
            for level, power_file, level_sources in (('zc_slice', slice_file, {}), ('zc_top', top_file, sources)):
                map_prefix = os.path.join(args.build, f'{level}_{workload}_nodes') if workload == JUDGED else None
                applied, drops, outline = session(args, level, workload, power_file, level_sources, map_prefix)
                if map_prefix:
                    drop_picture(args, level, workload, drops, outline, map_prefix)
                results[workload][level] = applied, drops

        print()
        print(f'{"workload":9s} {"level":9s} {"power":>10s} {"VDD drop":>17s} {"VSS drop":>17s}')
        verdict = Verdict('ir_drop')
        for workload, result in results.items():
            for level in ('zc_slice', 'zc_top'):
                applied, drops = result[level]
                expected = result['slice_w'] if level == 'zc_slice' else result['total_w']
                if abs(applied - expected) > 1e-3 * expected:
                    raise CheckError(f'the {level} session of {workload} took {applied:.6f} W, '
                                     f'{expected:.6f} W were given')
                label = f'{level}' + (f' ({result["busiest"]})' if level == 'zc_slice' else '')
                print(f'{workload:9s} {label:9s} {applied * 1e3:7.2f} mW'
                      + ''.join(f' {drops[rail] * 1e3:7.2f} mV {100 * drops[rail] / SUPPLY_V:5.2f}%'
                                for rail in ('VDD', 'VSS')))
                if workload == JUDGED:
                    for rail in ('VDD', 'VSS'):
                        share = 100 * drops[rail] / SUPPLY_V
                        verdict.item(f'ir/{args.name}/{level}/{rail}', share <= LIMITS[level],
                                     f'{drops[rail] * 1e3:.2f} mV ({share:.2f}% of {SUPPLY_V} V) at {JUDGED}, '
                                     f'at most {LIMITS[level]:g}% allowed (estimate)')
        print('The slice is fed at its own straps, the top at the bump points of its grid, and each slice counts')
        print('as one block at the top. The SRAMs draw the specification\'s full-rate figures scaled by the quad')
        print('rate (the typical views\' leakage in idle), so every figure here is an estimate.')
        print()
        return verdict.finish()

    run_check('ir_drop', body)


if __name__ == '__main__':
    main()
