#!/usr/bin/env python3
"""Four-state run of zc_top in which no control output may be unknown after reset"""

import argparse
import json
import os
import sys

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from own_checks import CheckError, Verdict, cell_models, file_summary, run_check, simulate, \
    simulator_settings, write_file_list  # noqa: E402

BENCH = 'tests/zc_xcheck_tb.sv'
SRAM_MODELS = ['sim/fakeregfile_128x64.sv', 'sim/fakeregfile_64x64.sv']
GATE_MODEL = 'sim/ICGx1_ASAP7_75t_R.sv'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--slice-netlist', help='run the slices as this netlist; the RTL otherwise')
    parser.add_argument('--slice-rtl', help='a stand-in for the slice RTL (the check\'s bad input)')
    parser.add_argument('--name', required=True, help='key of the result and name of the run folder')
    parser.add_argument('--build', default='build/checks/xcheck')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--timeout', type=int, default=1800)
    args = parser.parse_args()

    def body():
        settings = simulator_settings()
        with open('designs/zc_top.json') as stream:
            design = json.load(stream)
        folder = os.path.join(args.build, args.name)
        os.makedirs(folder, exist_ok=True)

        slice_files = {'rtl/zc_slice.sv'} | {path for path in design['files'] if os.path.basename(path).startswith('zs_')}
        libraries = []
        extra = []
        if args.slice_netlist:
            if not os.path.isfile(args.slice_netlist):
                raise CheckError(f'no netlist {args.slice_netlist}')
            sources = [path for path in design['files'] if path not in slice_files]
            sources += [args.slice_netlist] + SRAM_MODELS + [BENCH]
            libraries = cell_models(os.path.join(args.build, 'cells'))
            extra = settings['OWN_SIM_GATES'].split()
            print(f'slices as {file_summary(args.slice_netlist)}')
        elif args.slice_rtl:
            sources = [path for path in design['files'] if path not in slice_files]
            sources += [args.slice_rtl] + SRAM_MODELS + [GATE_MODEL, BENCH]
            print(f'slices as {args.slice_rtl}')
        else:
            sources = design['files'] + SRAM_MODELS + [GATE_MODEL, BENCH]
            print('slices as RTL')

        file_list = os.path.join(folder, 'files.f')
        write_file_list(file_list, sources, libraries, settings)
        code, lines = simulate(settings, file_list, 'zc_xcheck_tb', [f'+seed={args.seed}'],
                               os.path.join(folder, 'run.log'), args.timeout, extra, args.seed)
        for line in lines:
            if line.startswith(('XCHECK', 'checked ', 'scan_out ')):
                print(line)

        verdicts = [line for line in lines if line.startswith('XCHECK PASS') or line.startswith('XCHECK FAIL')]
        if not verdicts:
            raise CheckError(f'the run printed no verdict (exit {code}, log {folder}/run.log)')
        verdict = Verdict('xcheck')
        summary = next((line for line in lines if line.startswith('checked ')), '')
        verdict.item(f'xcheck/{args.name}', code == 0 and verdicts[-1] == 'XCHECK PASS',
                     f'{verdicts[-1]} (exit {code}); {summary}')
        return verdict.finish()

    run_check('xcheck', body)


if __name__ == '__main__':
    main()
