#!/usr/bin/env python3
"""Read-back of the hand-off views as chip integration takes them: checksums, abstracts against netlists, and
fresh timing sessions on the views alone"""

import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from own_checks import CheckError, Verdict, run_check  # noqa: E402

CORNERS = ('SS', 'TT', 'FF')
LEVELS = ('zc_slice', 'zc_top')

# Sessions: level, corner, constraints file. Every corner in the functional
# mode, and shift at the slow corner.
SESSIONS = [(level, corner, f'{level}.sdc') for level in LEVELS for corner in CORNERS] + \
           [(level, 'SS', f'{level}_shift.sdc') for level in LEVELS]

# the sections of a session whose messages are judged
SECTIONS = ('lef', 'liberty', 'netlist', 'parasitics', 'sdc', 'setup')
MESSAGE = re.compile(r'\b(warning|error)\b', re.I)

# The kit's fill, decap and tap cells have layouts and no timing views.
PHYSICAL_ONLY = re.compile(r'\[WARNING ORD-2011\] LEF master (FILLER|DECAP|TAPCELL)\w* has no liberty cell\.')

# rst_n and ring_rst_n are asynchronous. The top's constraints bound them into
# their synchronizers with set_max_delay and give them no input delay in the
# functional mode (the top's constraints, section Asynchronous resets).
UNTIMED_INPUTS = {'zc_top': {'rst_n', 'ring_rst_n'}}

SLICES = 8


def expected_files(level):
    files = [f'{level}/{level}.{kind}' for kind in ('gds', 'lef', 'v', 'def', 'odb', 'sdc', 'limits.toml')]
    files += [f'{level}/{level}_shift.sdc'] + [f'{level}/{level}_{corner}.spef' for corner in CORNERS]
    if level == 'zc_slice':
        files += [f'{level}/{level}_{corner}.lib' for corner in CORNERS]
    return files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def read_manifest(path):
    """{file: checksum} of a manifest in the format that sha256sum writes"""
    if not os.path.isfile(path):
        raise CheckError(f'no manifest {path}')
    entries = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            match = re.fullmatch(r'([0-9a-f]{64}) [ *](\S+)', line.rstrip('\n'))
            if not match:
                raise CheckError(f'{path} line {number} is no checksum line: "{line.rstrip()}"')
            entries[match.group(2)] = match.group(1)
    return entries


def lef_pins(path, macro):
    """{pin: direction} and the size of a macro in a LEF file"""
    pins = {}
    size = None
    inside = False
    pin = None
    with open(path, errors='replace') as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'MACRO':
                inside = len(fields) > 1 and fields[1] == macro
            elif not inside:
                continue
            elif fields[0] == 'SIZE' and len(fields) >= 4:
                size = (float(fields[1]), float(fields[3]))
            elif fields[0] == 'PIN' and len(fields) > 1:
                pin = fields[1]
                pins[pin] = None
            elif fields[0] == 'DIRECTION' and pin is not None:
                pins[pin] = fields[1].rstrip(';')
            elif fields[0] == 'END' and len(fields) > 1 and fields[1] == pin:
                pin = None
            elif fields[0] == 'END' and len(fields) > 1 and fields[1] == macro:
                break
    if size is None:
        raise CheckError(f'{path} has no macro {macro} with a size')
    return pins, size


def netlist_ports(path, module):
    """{port bit: direction} of a module's declarations in a structural netlist"""
    ports = {}
    inside = False
    declaration = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+?);')
    with open(path, errors='replace') as stream:
        for line in stream:
            if not inside:
                inside = re.match(rf'\s*module\s+{re.escape(module)}\b', line) is not None
                continue
            match = declaration.match(line)
            if match:
                kind, msb, lsb, names = match.groups()
                direction = {'input': 'INPUT', 'output': 'OUTPUT', 'inout': 'INOUT'}[kind]
                for name in (name.strip() for name in names.split(',')):
                    if msb is None:
                        ports[name] = direction
                    else:
                        step = -1 if int(msb) >= int(lsb) else 1
                        for index in range(int(msb), int(lsb) + step, step):
                            ports[f'{name}[{index}]'] = direction
            elif re.match(r'\s*endmodule\b', line) or (ports and re.match(r'\s*[A-Za-z_\\]\S*\s+\S+\s*\(', line)):
                break
    if not ports:
        raise CheckError(f'{path} declares no ports of {module}')
    return ports


def def_die(path):
    """Die size in microns from a DEF's header"""
    units = None
    with open(path, errors='replace') as stream:
        for line in stream:
            match = re.match(r'\s*UNITS DISTANCE MICRONS (\d+)', line)
            if match:
                units = int(match.group(1))
            match = re.match(r'\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', line)
            if match and units:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
            if line.startswith('COMPONENTS'):
                break
    raise CheckError(f'{path} has no die area in its header')


def session(args, level, corner, sdc):
    """Runs one read-back session; returns its sections' messages, its figures and its log"""
    name = f'{level}_{corner}_{os.path.splitext(sdc)[0].replace(level, "").strip("_") or "func"}'
    log = os.path.join(args.build, f'{name}.log')
    env = dict(os.environ, HANDOFF_DIR=args.handoff, HANDOFF_LEVEL=level, HANDOFF_CORNER=corner, HANDOFF_SDC=sdc)
    started = time.time()
    with open(log, 'w') as stream:
        try:
            result = subprocess.run(['openroad', '-no_splash', '-threads', '1', '-exit', 'scripts/handoff_check.tcl'],
                                    stdout=stream, stderr=subprocess.STDOUT, env=env, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f'the session {name} ran past {args.timeout} s (log {log})')
    with open(log, errors='replace') as stream:
        lines = stream.read().splitlines()
    messages = {}
    figures = {}
    current = None
    for line in lines:
        match = re.fullmatch(r'HANDOFF (BEGIN|END) (\w+)', line)
        if match:
            current = match.group(2) if match.group(1) == 'BEGIN' else None
            if match.group(1) == 'BEGIN':
                messages[current] = []
            continue
        match = re.fullmatch(r'HANDOFF FIGURE (\S+) (.+)', line)
        if match:
            figures[match.group(1)] = match.group(2)
            continue
        if current:
            messages[current].append(line)
    if result.returncode != 0 or 'HANDOFF DONE' not in lines or current is not None:
        tail = [line for line in lines if MESSAGE.search(line)][-3:]
        raise CheckError(f'the session {name} ended early (exit {result.returncode}, log {log})'
                         + (f': {" / ".join(tail)}' if tail else ''))
    print(f'session {name} in {time.time() - started:.0f} s, log {log}')
    return name, messages, figures


def judged_messages(level, section, lines):
    """The warnings and errors of a section that count, with the names listed under each"""
    found = []
    for number, line in enumerate(lines):
        if not MESSAGE.search(line) or PHYSICAL_ONLY.fullmatch(line.strip()):
            continue
        listed = []
        for following in lines[number + 1:]:
            if not following.startswith(' '):
                break
            listed.append(following.strip())
        if section == 'setup' and 'input ports missing set_input_delay' in line and listed \
                and set(listed) <= UNTIMED_INPUTS.get(level, set()):
            continue
        found.append(line.strip() + (f' ({", ".join(listed[:4])})' if listed else ''))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--handoff', default='build/handoff')
    parser.add_argument('--manifest', help='the manifest to judge (default: the one in the hand-off folder)')
    parser.add_argument('--build', default='build/checks/handoff')
    parser.add_argument('--levels', nargs='+', default=list(LEVELS), choices=LEVELS)
    parser.add_argument('--parallel', type=int, default=3)
    parser.add_argument('--timeout', type=int, default=3600)
    args = parser.parse_args()

    def body():
        verdict = Verdict('handoff_check')
        os.makedirs(args.build, exist_ok=True)

        # Checksums of every file the manifest lists, and every view present
        manifest = args.manifest or os.path.join(args.handoff, 'manifest.sha256')
        entries = read_manifest(manifest)
        print(f'manifest {manifest}: {len(entries)} files')
        for level in args.levels:
            missing = [path for path in expected_files(level) if path not in entries]
            verdict.item(f'handoff/{level}/views', not missing,
                         f'{len(expected_files(level))} views listed' if not missing else f'not listed: {", ".join(missing)}')
        wrong = []
        for path, checksum in sorted(entries.items()):
            full = os.path.join(args.handoff, path)
            if not os.path.isfile(full):
                wrong.append(f'{path} is missing')
            elif sha256(full) != checksum:
                wrong.append(f'{path} differs from its checksum')
        verdict.item('handoff/manifest', not wrong,
                     f'{len(entries)} files match their SHA-256 checksums' if not wrong else '; '.join(wrong[:5]))

        # Each abstract against its netlist's ports and its DEF's die
        for level in args.levels:
            folder = os.path.join(args.handoff, level)
            for path in (f'{level}.lef', f'{level}.v', f'{level}.def'):
                if not os.path.isfile(os.path.join(folder, path)):
                    raise CheckError(f'no file {os.path.join(folder, path)}')
            pins, size = lef_pins(os.path.join(folder, f'{level}.lef'), level)
            ports = netlist_ports(os.path.join(folder, f'{level}.v'), level)
            signal_pins = {pin: direction for pin, direction in pins.items() if pin not in ('VDD', 'VSS')}
            only_lef = sorted(set(signal_pins) - set(ports))
            only_netlist = sorted(set(ports) - set(signal_pins))
            turned = sorted(pin for pin in set(signal_pins) & set(ports) if signal_pins[pin] != ports[pin])
            verdict.item(f'handoff/{level}/pins', not (only_lef or only_netlist or turned),
                         f'{len(ports)} ports of the netlist are pins of the abstract, each in its direction'
                         if not (only_lef or only_netlist or turned) else
                         f'only in the abstract: {only_lef[:4]}; only in the netlist: {only_netlist[:4]}; '
                         f'direction differs: {turned[:4]}')
            verdict.item(f'handoff/{level}/supplies', 'VDD' in pins and 'VSS' in pins,
                         'VDD and VSS are pins of the abstract' if 'VDD' in pins and 'VSS' in pins
                         else f'supply pins of the abstract: {", ".join(sorted(set(pins) - set(signal_pins))) or "none"}')
            die = def_die(os.path.join(folder, f'{level}.def'))
            verdict.item(f'handoff/{level}/size', all(abs(a - b) < 0.001 for a, b in zip(size, die)),
                         f'abstract {size[0]:g} x {size[1]:g} um, final DEF die {die[0]:g} x {die[1]:g} um')

        # Fresh timing sessions on the hand-off folder alone
        sessions = [entry for entry in SESSIONS if entry[0] in args.levels]
        results = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.parallel)) as pool:
            futures = [pool.submit(session, args, *entry) for entry in sessions]
            for future in futures:
                results.append(future.result())
        print()
        print(f'{"session":22s} {"cells":>8s} {"clocks":>6s} {"setup WNS":>10s} {"setup TNS":>12s} '
              f'{"hold WNS":>9s} {"hold TNS":>11s} {"no RC":>6s} {"part RC":>8s}')
        for (level, corner, sdc), (name, messages, figures) in zip(sessions, results):
            print(f'{name:22s} {figures.get("cells", "-"):>8s} {figures.get("clocks", "-"):>6s} '
                  f'{figures.get("setup_wns_ps", "-"):>10s} {figures.get("setup_tns_ps", "-"):>12s} '
                  f'{figures.get("hold_wns_ps", "-"):>9s} {figures.get("hold_tns_ps", "-"):>11s} '
                  f'{figures.get("unannotated_drivers", "-"):>6s} {figures.get("partial_drivers", "-"):>8s}')
        print()
        for (level, corner, sdc), (name, messages, figures) in zip(sessions, results):
            key = f'handoff/{name}'
            for section in SECTIONS:
                if section not in messages:
                    if section == 'liberty' and level != 'zc_top':
                        continue
                    verdict.item(f'{key}/{section}', False, 'the session printed no such section')
                    continue
                found = judged_messages(level, section, messages[section])
                verdict.item(f'{key}/{section}', not found,
                             'no warning' if not found else f'{len(found)} messages, first: {found[0]}')
            if level == 'zc_top':
                bound = int(figures.get('slices_timed_by_liberty', '0'))
                slack = figures.get('slice_pin_setup_slack_ps', 'none')
                verdict.item(f'{key}/slice_views', bound == SLICES and slack != 'none',
                             f'{bound} of {SLICES} slices timed by the slice\'s Liberty view; the worst path into '
                             f'{figures.get("slice_pin", "the probe pin")} has '
                             + (f'{slack} ps of setup slack' if slack != 'none' else 'no setup check'))
            counts = [figures.get(name) for name in ('unannotated_drivers', 'partial_drivers')]
            verdict.item(f'{key}/parasitics/annotated', counts == ['0', '0'],
                         f'{counts[0] or "no count of"} drivers with loads and without parasitics, '
                         f'{counts[1] or "no count of"} with partial ones; '
                         f'{figures.get("unannotated_drivers_without_load", "no count of")} drivers without a load')
        print('The slack figures are information: the sign-off command judges timing.')
        return verdict.finish()

    run_check('handoff_check', body)


if __name__ == '__main__':
    main()
