#!/usr/bin/env python3
"""Standard-cell power of the slice in the idle, quarter, full and peak workloads, and the ratios to full"""

import argparse
import concurrent.futures
import json
import os
import subprocess
import sys
import time

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from own_checks import CheckError, Verdict, cell_models, figures, file_summary, run_check, simulate, \
    simulator_settings, write_file_list  # noqa: E402

# the specification's limits (Clocking and power), as shares of full
LIMITS = {'idle': 15.0, 'quarter': 45.0}
WORKLOADS = ['idle', 'quarter', 'full', 'peak']

# dumps start and end this long beyond the window that the RTL run gives
DUMP_MARGIN_NS = 100

# at least this share of the netlist's pins must take their activity from the dump
ANNOTATED_PCT_MIN = 95.0

BENCH = 'tests/zc_activity_tb.sv'
SCOPE = 'zc_activity_tb/bench/dut/u_slice_0'
SRAM_MODELS = ['sim/fakeregfile_128x64.sv', 'sim/fakeregfile_64x64.sv']
GATE_MODEL = 'sim/ICGx1_ASAP7_75t_R.sv'
STANDARD_GROUPS = ('sequential', 'combinational', 'clock')


def cut_dump(source, target, start_ps, end_ps):
    """Copies the window of a value-change dump with its times counted from the window's start.

    The dump may begin before the window: the values that stand at its start
    open the copy. The closing $dumpoff section, which sets every signal to x,
    is left out, so that it counts no transition."""
    state = {}
    reached_end = False
    with open(source, 'rb') as reader, open(target, 'wb') as writer:
        header = True
        opened = False
        first = None
        for line in reader:
            if header:
                writer.write(line)
                if line.startswith(b'$enddefinitions'):
                    header = False
                continue
            if line.startswith(b'#'):
                time_ps = int(line[1:])
                if first is None:
                    first = time_ps
                    if first > start_ps:
                        raise CheckError(f'{source} starts at {first} ps, after the window\'s {start_ps} ps')
                if time_ps > start_ps and not opened:
                    writer.write(b'#0\n$dumpvars\n')
                    writer.writelines(state.values())
                    writer.write(b'$end\n')
                    opened = True
                if time_ps >= end_ps:
                    reached_end = True
                    break
                if opened:
                    writer.write(b'#%d\n' % (time_ps - start_ps))
                continue
            if line.startswith(b'$dumpoff'):
                break
            if line.startswith(b'$'):
                continue
            if not opened:
                code = line.split()[-1] if line[:1] in b'bBrR' else line[1:].strip()
                state[code] = line
            else:
                writer.write(line)
        if not reached_end:
            raise CheckError(f'{source} ends before the window\'s end at {end_ps} ps')
        writer.write(b'#%d\n' % (end_ps - start_ps))


def read_report(path):
    """A JSON power report; the names in it escape brackets with a backslash, which JSON does not allow"""
    if not os.path.isfile(path):
        raise CheckError(f'no power report {path}')
    with open(path) as stream:
        text = stream.read().replace('\\', '\\\\')
    try:
        return json.loads(text)
    except json.JSONDecodeError as error:
        raise CheckError(f'unparsed power report {path}: {error}')


def group_power(report, clock_report):
    """Total power in mW of each group of a power report, and of the clock network's cells"""
    groups = {}
    for key, value in read_report(report).items():
        if isinstance(value, dict) and 'total' in value:
            groups[key.lower()] = float(value['total']) * 1e3
    for name in STANDARD_GROUPS + ('macro', 'total'):
        if name not in groups:
            raise CheckError(f'{report} has no {name} group')
    cells = read_report(clock_report)
    if not isinstance(cells, list) or not cells:
        raise CheckError(f'{clock_report} lists no clock network cells')
    groups['clock network'] = sum(float(cell['total']) for cell in cells) * 1e3
    return groups


def annotation(log):
    """Pins annotated from the dump and pins left without, from a power log"""
    annotated = unannotated = None
    with open(log, errors='replace') as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 2 and fields[0] == 'vcd':
                annotated = int(fields[1])
            elif len(fields) == 2 and fields[0] == 'unannotated':
                unannotated = int(fields[1])
    if annotated is None or unannotated is None:
        raise CheckError(f'no activity annotation in {log}')
    return annotated, annotated + unannotated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', help='the slice netlist')
    parser.add_argument('--spef', help='its extracted parasitics')
    parser.add_argument('--reports', help='judge the power reports and logs in this folder instead of running')
    parser.add_argument('--workloads', nargs='+', default=WORKLOADS)
    parser.add_argument('--build', default='build/checks/power')
    parser.add_argument('--parallel', type=int, default=2, help='workloads simulated at once')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--timeout', type=int, default=3600)
    parser.add_argument('--keep-dumps', action='store_true')
    args = parser.parse_args()

    def body():
        if 'full' not in args.workloads:
            raise CheckError('the ratios need the full workload')
        if args.reports:
            return judge({name: {'window_ns': None,
                                 'groups': group_power(os.path.join(args.reports, f'{name}_power.json'),
                                                       os.path.join(args.reports, f'{name}_clock.json')),
                                 'pins': annotation(os.path.join(args.reports, f'{name}_power.log'))}
                          for name in args.workloads})
        settings = simulator_settings()
        with open('designs/zc_top.json') as stream:
            design = json.load(stream)
        for path in (args.netlist, args.spef):
            if not path or not os.path.isfile(path):
                raise CheckError(f'no file {path}')
        os.makedirs(args.build, exist_ok=True)
        print(f'netlist {file_summary(args.netlist)}')
        print(f'parasitics {file_summary(args.spef)}')

        # the testbench on RTL gives each workload's window; the same run on the
        # netlist dumps the first slice's activity in that window
        bench = design['bench']['files']
        rtl_list = os.path.join(args.build, 'rtl.f')
        write_file_list(rtl_list, design['files'] + SRAM_MODELS + [GATE_MODEL] + bench, [], settings)
        slice_files = {'rtl/zc_slice.sv'} | {path for path in design['files'] if os.path.basename(path).startswith('zs_')}
        gate_list = os.path.join(args.build, 'gates.f')
        sources = [path for path in design['files'] if path not in slice_files]
        write_file_list(gate_list, sources + [args.netlist] + SRAM_MODELS + bench + [BENCH],
                        cell_models(os.path.join(os.path.dirname(args.build.rstrip('/')), 'cells')), settings)
        gate_options = settings['OWN_SIM_GATES'].split()
        if settings['OWN_SIM_RANDOM_INIT']:
            gate_options += settings['OWN_SIM_RANDOM_INIT'].format(seed=args.seed).split()

        def workload(name):
            code, lines = simulate(settings, rtl_list, 'zc_tb', [f'+test={name}'],
                                   os.path.join(args.build, f'{name}_rtl.log'), args.timeout, seed=args.seed)
            window = figures(lines)
            start_key, end_key = f'{name}_start_ns', f'{name}_end_ns'
            if code != 0 or 'BENCH PASS' not in lines or start_key not in window or end_key not in window:
                raise CheckError(f'the {name} run on RTL failed or gave no window (log {args.build}/{name}_rtl.log)')
            start_ns, end_ns = window[start_key], window[end_key]

            # The netlist may take a cycle more or less than the RTL to reach
            # the window, so the dump spans it with a margin and is cut to the
            # window that the netlist run itself reports.
            raw = os.path.join(args.build, f'{name}_raw.vcd')
            dump = os.path.join(args.build, f'{name}.vcd')
            plusargs = [f'+test={name}', f'+activity_from_ns={max(0, start_ns - DUMP_MARGIN_NS)}',
                        f'+activity_to_ns={end_ns + DUMP_MARGIN_NS}', f'+activity_file={raw}']
            code, lines = simulate(settings, gate_list, 'zc_activity_tb', plusargs,
                                   os.path.join(args.build, f'{name}_gates.log'), args.timeout, gate_options, args.seed)
            gate_window = figures(lines)
            if code != 0 or 'BENCH PASS' not in lines:
                raise CheckError(f'the {name} run on the netlist failed (log {args.build}/{name}_gates.log)')
            if start_key not in gate_window or end_key not in gate_window:
                raise CheckError(f'the {name} run on the netlist gave no window (log {args.build}/{name}_gates.log)')
            if abs(gate_window[start_key] - start_ns) > DUMP_MARGIN_NS or abs(gate_window[end_key] - end_ns) > DUMP_MARGIN_NS:
                raise CheckError(f'the {name} window moved by more than {DUMP_MARGIN_NS} ns on the netlist: '
                                 f'{start_ns} to {end_ns} ns on RTL, {gate_window[start_key]} to '
                                 f'{gate_window[end_key]} ns on the netlist')
            start_ns, end_ns = gate_window[start_key], gate_window[end_key]
            cut_dump(raw, dump, start_ns * 1000, end_ns * 1000)
            if not args.keep_dumps:
                os.remove(raw)

            report = os.path.join(args.build, f'{name}_power.json')
            clock_report = os.path.join(args.build, f'{name}_clock.json')
            log = os.path.join(args.build, f'{name}_power.log')
            for old in (report, clock_report):
                if os.path.exists(old):
                    os.remove(old)
            env = dict(os.environ, POWER_NETLIST=args.netlist, POWER_SPEF=args.spef, POWER_VCD=dump,
                       POWER_SCOPE=SCOPE, POWER_REPORT=report, POWER_CLOCK_REPORT=clock_report)
            started = time.time()
            with open(log, 'w') as stream:
                try:
                    result = subprocess.run(['sta', '-no_splash', '-threads', '1', '-exit', 'scripts/workload_power.tcl'],
                                            stdout=stream, stderr=subprocess.STDOUT, env=env, timeout=args.timeout)
                except subprocess.TimeoutExpired:
                    raise CheckError(f'power of {name} ran past {args.timeout} s (log {log})')
            with open(log, errors='replace') as stream:
                text = stream.read().splitlines()
            if result.returncode != 0 or 'POWER DONE' not in text or not os.path.isfile(report):
                raise CheckError(f'power of {name} failed (exit {result.returncode}, log {log})')
            if not args.keep_dumps:
                os.remove(dump)
            print(f'power of {name} in {time.time() - started:.0f} s, log {log}')
            return {'window_ns': (start_ns, end_ns), 'groups': group_power(report, clock_report),
                    'pins': annotation(log)}

        results = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.parallel)) as pool:
            futures = {name: pool.submit(workload, name) for name in args.workloads}
            for name in args.workloads:
                results[name] = futures[name].result()
        return judge(results)

    def judge(results):
        print()
        print(f'{"workload":10s} {"window ns":>14s} {"sequential":>11s} {"combin.":>9s} {"std cells":>10s} '
              f'{"of full":>8s} {"clock net":>10s} {"macros":>9s} {"annotated":>10s}')
        full = sum(results['full']['groups'][group] for group in STANDARD_GROUPS)
        verdict = Verdict('power_ratio')
        for name in args.workloads:
            result = results[name]
            groups = result['groups']
            standard = sum(groups[group] for group in STANDARD_GROUPS)
            share = 100.0 * standard / full if full > 0 else 0.0
            annotated, pins = result['pins']
            coverage = 100.0 * annotated / pins if pins else 0.0
            window = '%d-%d' % result['window_ns'] if result['window_ns'] else '-'
            print(f'{name:10s} {window:>14s} {groups["sequential"]:8.3f} mW {groups["combinational"]:6.3f} mW '
                  f'{standard:7.3f} mW {share:7.1f}% {groups["clock network"]:7.3f} mW {groups["macro"]:6.3f} mW '
                  f'{coverage:9.1f}%')
            verdict.item(f'power/{name}/activity', coverage >= ANNOTATED_PCT_MIN,
                         f'{annotated} of {pins} pins ({coverage:.1f}%) annotated from the dump, '
                         f'at least {ANNOTATED_PCT_MIN:g}% wanted')
            if name in LIMITS:
                verdict.item(f'power/{name}', share <= LIMITS[name],
                             f'standard cells {standard:.3f} mW, {share:.1f}% of full ({full:.3f} mW), '
                             f'at most {LIMITS[name]:g}% allowed')
        print('Standard cells are the sequential and combinational groups; the clock network (its buffers,')
        print('inverters and gates, at the activity that the dump gives them) is part of them. The macro column')
        print('rests on the typical-only SRAM views and is an estimate; it is not part of the ratios.')
        print()
        return verdict.finish()

    run_check('power_ratio', body)


if __name__ == '__main__':
    main()
