#!/usr/bin/env python3
"""Census of the top's global route beside the spine.

Reads the global router's guides and the placed DEF of the same stage, and
the slice's abstract for its size, and prints two tables for each floorplan
row:

- the nets whose M6 guides cross into a slice's band at a given depth from
  the spine's edge, by the vertical span of their cells (short nets that
  leave the spine only to come back, row-long nets, longer ones);
- the vertical guide length on M3, M5 and M7 inside the spine, divided by
  the row's height (the average number of vertical tracks in use), by the
  kind of net: nets whose cells all lie beside the row, nets that also reach
  beyond it, and nets that only pass through; each also split by whether it
  reaches a slice pin, and by the top-level unit that its cells belong to.

It fails when an input is missing or holds no row, spine or guide.
"""

import argparse
import collections
import re
import sys


def fail(message):
    print(f"SPINE CENSUS FAIL: {message}")
    sys.exit(1)


def read_slice_size(lef, macro):
    text = open(lef).read()
    m = re.search(r"MACRO\s+" + re.escape(macro) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not m:
        fail(f"no SIZE for {macro} in {lef}")
    return float(m.group(1)), float(m.group(2))


def read_def(path, macro):
    units = None
    places = {}
    masters = {}
    slices = {}
    nets = {}
    section = None
    current = None
    with open(path) as f:
        for line in f:
            if units is None:
                m = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if m:
                    units = int(m.group(1))
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                m = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", line)
                if m:
                    name, master = m.group(1), m.group(2)
                    xy = (int(m.group(3)), int(m.group(4)))
                    if master == macro:
                        slices[name] = xy
                    else:
                        places[name] = xy
                        masters[name] = master
            elif section == "nets":
                m = re.match(r"\s*- (\S+)", line)
                if m:
                    current = m.group(1)
                    nets[current] = []
                if current is not None and "ROUTED" not in line:
                    nets[current].extend(inst for inst, _ in re.findall(r"\( (\S+) (\S+) \)", line))
    if units is None:
        fail(f"no UNITS in {path}")
    if not slices:
        fail(f"no {macro} instance in {path}")
    return units, places, masters, slices, nets


def read_guides(path):
    guides = {}
    net = None
    with open(path) as f:
        for line in f:
            parts = line.split()
            if not parts or parts[0] == "(":
                continue
            if parts[0] == ")":
                net = None
                continue
            if len(parts) == 1:
                net = parts[0]
                guides[net] = []
            elif len(parts) == 5 and net is not None:
                guides[net].append((int(parts[0]), int(parts[1]), int(parts[2]), int(parts[3]), parts[4]))
            else:
                fail(f"unparsed guide line: {line.strip()}")
    if not guides:
        fail(f"no guides in {path}")
    return guides


UNITS = [("crossbar", r"^u_l2_xbar"), ("distributor", r"^u_distributor"), ("results", r"^u_results"),
         ("ring", r"^u_ring_root"), ("bist", r"^(u_mbist|bist_)"), ("channel repeater", r"^chrep")]


def unit_of(insts):
    for unit, pattern in UNITS:
        if any(re.search(pattern, inst) for inst in insts):
            return unit
    return "other"


# Cells added by the layout steps carry the step's name, not a unit's.
ADDED = [("hold buffer", r"^hold"), ("setup repeater", r"^(rebuffer|split)"),
         ("slew or length repeater", r"^(load_slew|max_length|wire)"), ("clock buffer", r"^clk"),
         ("channel repeater", r"^chrep"), ("port buffer", r"^(input|output)\d"), ("tap", r"TAP")]


def kind_of(name, master):
    for kind, pattern in ADDED:
        if re.search(pattern, name):
            return kind
    if re.match(r"(SDF|DFF|ICG|DLL)", master):
        return "register or clock gate"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--guide", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--macro", default="zc_slice")
    parser.add_argument("--depth", type=float, default=3.0, help="probe depth into the band, um")
    parser.add_argument("--margin", type=float, default=6.0, help="how far past a row a net still counts as beside it, um")
    args = parser.parse_args()

    guides = read_guides(args.guide)
    width, height = read_slice_size(args.slice_lef, args.macro)
    units, places, masters, slices, nets = read_def(args.def_file, args.macro)
    w = round(width * units)
    h = round(height * units)
    xs = sorted({x for x, _ in slices.values()})
    if len(xs) != 2:
        fail(f"expected two columns of slices, found x = {xs}")
    spine = (xs[0] + w, xs[1])
    if spine[1] <= spine[0]:
        fail("the slice columns leave no spine")
    rows = sorted(({y for _, y in slices.values()}), reverse=True)
    rows = [(y, y + h) for y in rows]
    depth = round(args.depth * units)
    margin = round(args.margin * units)
    probes = {"west": spine[0] - depth, "east": spine[1] + depth}

    print(f"spine x {spine[0] / units:.3f} to {spine[1] / units:.3f} um, {len(rows)} rows of {height:.2f} um, "
          f"probe {args.depth} um into each band")
    print()
    print("Nets whose M6 guides cross into a band at the probe, by the vertical span of their cells")
    print(f"{'row':5} {'side':5} {'nets':>6} {'<20um':>6} {'20-80':>6} {'80-150':>7} {'>150':>6} {'no cell':>8} "
          f"{'slice pin':>10}")
    for r, (low, high) in enumerate(rows):
        for side, probe in probes.items():
            spans = collections.Counter()
            total = 0
            pinned = 0
            for net, boxes in guides.items():
                if not any(b[4] == "M6" and b[0] <= probe <= b[2] and b[3] > low and b[1] < high for b in boxes):
                    continue
                total += 1
                members = nets.get(net, [])
                if any(m in slices for m in members):
                    pinned += 1
                ys = [places[m][1] for m in members if m in places]
                if not ys:
                    spans["none"] += 1
                    continue
                span = (max(ys) - min(ys)) / units
                spans["<20" if span < 20 else "20-80" if span < 80 else "80-150" if span < 150 else ">150"] += 1
            print(f"{r:<5} {side:5} {total:6} {spans['<20']:6} {spans['20-80']:6} {spans['80-150']:7} "
                  f"{spans['>150']:6} {spans['none']:8} {pinned:10}")
    print()
    print("Vertical tracks in use in the spine beside each row (M3, M5 and M7 guide length over the row's height)")
    for r, (low, high) in enumerate(rows):
        demand = collections.Counter()
        count = collections.Counter()
        by_unit = collections.Counter()
        for net, boxes in guides.items():
            length = 0
            for x1, y1, x2, y2, layer in boxes:
                if layer in ("M3", "M5", "M7") and x1 < spine[1] and x2 > spine[0] and y2 > low and y1 < high:
                    length += min(y2, high) - max(y1, low)
            if length == 0:
                continue
            members = nets.get(net, [])
            cells = [m for m in members if m in places]
            pin = any(m in slices for m in members)
            beside = [m for m in cells if low <= places[m][1] < high and spine[0] <= places[m][0] < spine[1]]
            if not beside and not pin:
                kind = "passing through"
            elif all(low - margin <= places[m][1] < high + margin for m in cells):
                kind = "beside the row"
            else:
                kind = "reaching beyond"
            if kind != "passing through":
                kind += ", slice pin" if pin else ""
            demand[kind] += length
            count[kind] += 1
            by_unit[unit_of(cells)] += length
        row_height = high - low
        print(f"row {r}: {sum(demand.values()) / row_height:.0f} tracks")
        for kind in sorted(demand, key=lambda k: -demand[k]):
            print(f"  {kind:28} {count[kind]:6} nets {demand[kind] / row_height:6.0f} tracks")
        print("  by unit: " + ", ".join(f"{u} {v / row_height:.0f}" for u, v in by_unit.most_common()))
    print()
    print("Cells in the spine beside each row, by kind")
    for r, (low, high) in enumerate(rows):
        kinds = collections.Counter(kind_of(name, masters[name]) for name, (x, y) in places.items()
                                    if low <= y < high and spine[0] <= x < spine[1])
        if not kinds:
            fail(f"no cell in the spine beside row {r}")
        print(f"row {r}: {sum(kinds.values())} cells, " + ", ".join(f"{k} {v}" for k, v in kinds.most_common()))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        fail(f"cannot run: {error}")
