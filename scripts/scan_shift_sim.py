#!/usr/bin/env python3
"""Scan chains of a netlist: traced from its connections, then shifted and captured in simulation"""

import argparse
import os
import re
import sys

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from own_checks import CheckError, ClockTrace, Connectivity, Verdict, cell_models, display, evaluate, \
    file_summary, read_liberty, read_netlist, run_check, simulate, simulator_settings, \
    write_file_list  # noqa: E402

BENCH = 'tests/zc_scan_tb.sv'
SRAM_MODELS = ['sim/fakeregfile_128x64.sv', 'sim/fakeregfile_64x64.sv']


class ScanFlop:
    def __init__(self, instance, cell):
        self.instance = instance
        self.output = cell.outputs()[0]
        if len(cell.outputs()) != 1 or not cell.next_state or len(cell.state_names) != 2:
            raise CheckError(f'scan flop cell {cell.name} is not one the check knows')

        # inversion from the scan input to the output, from the Liberty functions
        def output_for(scan_in):
            stored = evaluate(cell.next_state, {'SE': True, 'SI': scan_in, 'D': False})
            state = dict(zip(cell.state_names, (stored, not stored)))
            return evaluate(cell.functions[self.output], state)
        low, high = output_for(False), output_for(True)
        if low == high:
            raise CheckError(f'scan flop cell {cell.name} does not pass its scan input')
        self.inverts = low


class ChainTracer:
    """Walks from a net through buffers, inverters and assignments to the scan inputs and scan outputs it reaches."""

    def __init__(self, module, cells, scan_outputs):
        self.cells = cells
        self.scan_outputs = scan_outputs
        self.loads = {}
        self.aliases = {}
        for instance in module.instances:
            cell = cells.get(instance.cell)
            if cell is None:
                continue
            for pin in cell.inputs():
                for bit in instance.pins.get(pin, []):
                    self.loads.setdefault(bit, []).append((instance, pin))
        for target, source in module.assigns:
            self.aliases.setdefault(source, []).append(target)

    def reach(self, bit):
        """(scan flop instance or scan output port bit, inversions on the way) pairs"""
        found = []
        pending = [(bit, 0)]
        seen = set()
        while pending:
            bit, inversions = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.scan_outputs:
                found.append((bit, inversions))
            for target in self.aliases.get(bit, []):
                pending.append((target, inversions))
            for instance, pin in self.loads.get(bit, []):
                cell = self.cells[instance.cell]
                if cell.kind == 'flop' and pin == 'SI':
                    found.append((instance, inversions))
                elif cell.kind in ('buffer', 'inverter'):
                    for out in instance.pins.get(cell.outputs()[0], []):
                        pending.append((out, inversions + (cell.kind == 'inverter')))
        return found


def hierarchical(name):
    return f'{name} ' if name.startswith('\\') else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', help='module to judge, when the file holds several')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--name', required=True, help='run folder and key of the results')
    parser.add_argument('--scan-enable', default='scan_en')
    parser.add_argument('--test-mode', default='test_mode')
    parser.add_argument('--chain-clocks', nargs='*', default=[],
                        help='clock port of each chain, in chain order')
    parser.add_argument('--build', default='build/checks/scan')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--timeout', type=int, default=1800)
    args = parser.parse_args()

    def body():
        settings = simulator_settings()
        cells = read_liberty(args.liberty)
        module = read_netlist(args.netlist, args.top)
        print(f'netlist {file_summary(args.netlist)}, module {module.name}')
        for port in ('scan_in', 'scan_out', args.scan_enable, args.test_mode):
            if port not in module.ports:
                raise CheckError(f'{module.name} has no port {port}')
        scan_ins = module.port_bits('scan_in')[::-1]
        scan_outs = module.port_bits('scan_out')[::-1]
        if len(scan_ins) != len(scan_outs):
            raise CheckError('scan_in and scan_out differ in width')

        scan_flops = {}
        for instance in module.instances:
            cell = cells.get(instance.cell)
            if cell is not None and cell.kind == 'flop' and 'SI' in cell.pins and 'SE' in cell.pins:
                scan_flops[instance.name] = ScanFlop(instance, cell)
        plain = sum(1 for instance in module.instances
                    if instance.cell in cells and cells[instance.cell].kind == 'flop' and instance.name not in scan_flops)
        if not scan_flops:
            raise CheckError(f'{module.name} has no scan flops')

        # chains from the netlist
        tracer = ChainTracer(module, cells, set(scan_outs))
        clocks = ClockTrace(Connectivity(module, cells))
        verdict = Verdict('scan_shift_sim')
        chains = []
        on_chain = set()
        for index, scan_in in enumerate(scan_ins):
            members = []
            hops = []
            bit = scan_in
            end = None
            while True:
                reached = tracer.reach(bit)
                if len(reached) != 1:
                    names = ', '.join(display(item.name) if hasattr(item, 'name') else display(item)
                                      for item, _ in reached[:4])
                    raise CheckError(f'chain {index} reaches {len(reached)} scan inputs or outputs after '
                                     f'{len(members)} flops ({names or "nothing"})')
                item, inversions = reached[0]
                hops.append(inversions)
                if not hasattr(item, 'name'):
                    end = item
                    break
                if item.name in on_chain:
                    raise CheckError(f'chain {index} loops at {display(item.name)}')
                on_chain.add(item.name)
                members.append(scan_flops[item.name])
                bit = item.pins[members[-1].output][0]
            roots = sorted({clocks.root(flop.instance.pins[cells[flop.instance.cell].clock_pin][0])[1]
                            for flop in members})
            chains.append({'members': members, 'hops': hops, 'end': end, 'roots': roots})
            print(f'chain {index}: {scan_in} to {end}, {len(members)} flops on {", ".join(roots) or "no clock"}, '
                  f'{sum(hops)} inverters between them')
            verdict.item(f'scan/{args.name}/chain{index}/ends', end == scan_outs[index],
                         f'chain from {scan_in} ends at {end}')
            if args.chain_clocks:
                wanted = args.chain_clocks[index] if index < len(args.chain_clocks) else None
                verdict.item(f'scan/{args.name}/chain{index}/clock', roots == [wanted],
                             f'{len(members)} flops on {", ".join(roots) or "no clock"}, {wanted} wanted')
        if args.chain_clocks:
            verdict.item(f'scan/{args.name}/chains', len(chains) == len(args.chain_clocks),
                         f'{len(chains)} chains, {len(args.chain_clocks)} wanted')
        missing = sorted(display(name) for name in scan_flops if name not in on_chain)
        verdict.item(f'scan/{args.name}/coverage', not missing,
                     f'{len(on_chain)} of {len(scan_flops)} scan flops on a chain, {plain} flops without scan'
                     + (f'; off every chain: {", ".join(missing[:5])}' if missing else ''))
        if any(not chain['members'] for chain in chains):
            raise CheckError('a chain has no flops')

        # includes for the bench
        folder = os.path.join(args.build, args.name)
        os.makedirs(folder, exist_ok=True)
        lengths = [len(chain['members']) for chain in chains]
        inverts = []
        for chain in chains:
            total = sum(chain['hops']) + sum(flop.inverts for flop in chain['members'])
            inverts.append(total % 2)
        with open(os.path.join(folder, 'scan_chains.svh'), 'w') as stream:
            stream.write(f'// generated by scripts/scan_shift_sim.py from {args.netlist}\n')
            stream.write(f'localparam int CHAINS = {len(chains)};\n')
            stream.write(f'localparam int MAX_LENGTH = {max(lengths)};\n')
            stream.write(f'localparam int LENGTH[CHAINS] = \'{{{", ".join(map(str, lengths))}}};\n')
            stream.write(f'localparam bit INVERTS[CHAINS] = \'{{{", ".join(map(str, inverts))}}};\n')

        clock_ports = sorted({root for chain in chains for root in chain['roots']})
        held = {args.scan_enable: 'scan_en', args.test_mode: "1'b1", 'scan_in': 'scan_in'}
        for port in clock_ports:
            if port not in module.ports:
                raise CheckError(f'chain clock {port} is not a port')
            held[port] = 'shift_clock'
        connections = []
        for port in module.port_order:
            direction = module.ports.get(port)
            if port == 'scan_out':
                connections.append('.scan_out(scan_out)')
            elif direction == 'input':
                connections.append(f'.{port}({held.get(port, chr(39) + "0")})')
            elif direction == 'output':
                connections.append(f'.{port}()')
            else:
                raise CheckError(f'port {port} of {module.name} is neither input nor output')
        with open(os.path.join(folder, 'scan_dut.svh'), 'w') as stream:
            stream.write(f'// generated by scripts/scan_shift_sim.py from {args.netlist}\n')
            stream.write(f'{module.name} dut (\n  ' + ',\n  '.join(connections) + '\n);\n\n')
            stream.write('task automatic chain_state(output logic state[CHAINS][MAX_LENGTH]);\n')
            for index, chain in enumerate(chains):
                members = chain['members']
                count = len(members)
                after = chain['hops'][-1]
                for position in range(count - 1, -1, -1):
                    flop = members[position]
                    shift = count - 1 - position
                    stream.write(f'  state[{index}][{shift}] = dut.{hierarchical(flop.instance.name)}.{flop.output}'
                                 f' ^ 1\'b{after % 2};\n')
                    after += flop.inverts + chain['hops'][position]
            stream.write('endtask\n')

        sources = [args.netlist] + SRAM_MODELS + [BENCH]
        libraries = cell_models(os.path.join(os.path.dirname(args.build.rstrip('/')), 'cells'))
        file_list = os.path.join(folder, 'files.f')
        write_file_list(file_list, sources, libraries, settings)
        extra = settings['OWN_SIM_GATES'].split() + [settings['OWN_SIM_INCLUDE'].format(dir=folder)]
        code, lines = simulate(settings, file_list, 'zc_scan_tb', [f'+seed={args.seed}'],
                               os.path.join(folder, 'run.log'), args.timeout, extra, args.seed)
        results = {}
        for line in lines:
            if line.startswith('SCAN'):
                print(line)
            match = re.match(r'SCAN chain (\d+) length (\d+) inverts (\d+): flush (\d+) errors, capture (\d+) errors, '
                             r'(\d+) flops changed and (\d+) unknown at capture', line)
            if match:
                results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        if 'SCAN PASS' not in lines and 'SCAN FAIL' not in lines:
            raise CheckError(f'the run printed no verdict (exit {code}, log {folder}/run.log)')
        for index in range(len(chains)):
            if index not in results:
                raise CheckError(f'the run printed no result for chain {index}')
            length, invert, flush, capture, changed, unknown = results[index]
            verdict.item(f'scan/{args.name}/chain{index}/shift', code == 0 and flush == 0 and capture == 0,
                         f'{length} flops, {"inverting" if invert else "not inverting"}: {flush} flush errors, '
                         f'{capture} errors shifting out a capture ({changed} flops changed, {unknown} unknown)')
        return verdict.finish()

    run_check('scan_shift_sim', body)


if __name__ == '__main__':
    main()
