#!/usr/bin/env python3
"""Router markers by the standard cell they lie on.

Usage: drc_by_cell.py DEF ROUTE_DRC_RPT [LAYER] [TYPE]

Reads the placed components of a DEF (cell widths from the kit's LEFs under
$FLOW_HOME/platforms/asap7/lef), and the detailed router's marker list
(detailed_route -output_drc). For each marker on LAYER (default M2) of TYPE
(default Lef58EolKeepOut) it finds the cell whose row slot holds the
marker's centre, and whether every net of the marker has a pin on that
cell. It prints, per master, the markers, the cells placed and the markers
per cell (the 25 masters with the most markers, or TOP of them), and the
count of markers between pins of one cell.

Exits 1 when a file is missing or unreadable, when the DEF has no placed
component or the report no marker of the kind asked for.
"""
import collections
import bisect
import glob
import os
import re
import sys


def fail(message):
    print(f"DRC-BY-CELL FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) < 3:
        fail("usage: drc_by_cell.py DEF ROUTE_DRC_RPT [LAYER] [TYPE]")
    def_path, rpt_path = sys.argv[1], sys.argv[2]
    layer = sys.argv[3] if len(sys.argv) > 3 else "M2"
    kind = sys.argv[4] if len(sys.argv) > 4 else "Lef58EolKeepOut"
    for path in (def_path, rpt_path):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    lefs = glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"),
                                  "platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef"))
    if not lefs:
        fail("no kit LEF under $FLOW_HOME/platforms/asap7/lef")
    widths = {}
    for lef in lefs:
        macro = None
        for line in open(lef):
            m = re.match(r"MACRO (\S+)", line)
            if m:
                macro = m.group(1)
            m = re.match(r"\s*SIZE ([\d.]+) BY", line)
            if m and macro:
                widths[macro] = float(m.group(1))

    rows = collections.defaultdict(list)
    placed = collections.Counter()
    net_pins = collections.defaultdict(set)
    section = None
    net = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                break
            if section == "components":
                m = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)", line)
                if m and m.group(2) in widths:
                    x = int(m.group(3)) / 1000.0
                    y = int(m.group(4)) / 1000.0
                    rows[round(y / 0.27)].append((x, x + widths[m.group(2)], m.group(2), m.group(1)))
                    placed[m.group(2)] += 1
            elif section == "nets":
                m = re.match(r"\s*- (\S+)", line)
                if m:
                    net = m.group(1)
                stripped = line.lstrip()
                if stripped.startswith("+ ROUTED") or stripped.startswith("NEW"):
                    continue
                for inst, _pin in re.findall(r"\( (\S+) (\S+) \)", line):
                    if not re.match(r"^-?\d", inst):
                        net_pins[net].add(inst)
    if not placed:
        fail(f"no placed standard cell in {def_path}")
    for row in rows.values():
        row.sort()
    starts = {key: [slot[0] for slot in row] for key, row in rows.items()}

    markers = 0
    on_cell = collections.Counter()
    own_pins = 0
    off_cell = 0
    text = open(rpt_path).read().split("violation type: ")[1:]
    for entry in text:
        if entry.split("\n")[0].strip() != kind:
            continue
        m = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\w+)", entry)
        if not m:
            fail(f"unparsed marker: {entry.splitlines()[0:3]}")
        if m.group(5) != layer:
            continue
        markers += 1
        x = (float(m.group(1)) + float(m.group(3))) / 2
        y = (float(m.group(2)) + float(m.group(4))) / 2
        key = int(y // 0.27)
        row = rows.get(key, [])
        index = bisect.bisect_right(starts.get(key, []), x) - 1
        if index < 0 or not (row[index][0] <= x <= row[index][1]):
            off_cell += 1
            continue
        master, inst = row[index][2], row[index][3]
        on_cell[master] += 1
        nets = re.findall(r"net:(\S+)", entry)
        if nets and all(inst in net_pins.get(name, ()) for name in nets):
            own_pins += 1
    if markers == 0:
        fail(f"no {kind} marker on {layer} in {rpt_path}")
    total_on = sum(on_cell.values())
    print(f"{kind} on {layer}: {markers} markers, {total_on} on a cell, {off_cell} off cells, "
          f"{own_pins} between pins of the one cell they lie on")
    print(f"{'master':30s} {'markers':>8s} {'cells':>8s} {'per cell':>9s}")
    for master, count in on_cell.most_common(int(os.environ.get('TOP','25'))):
        print(f"{master:30s} {count:8d} {placed[master]:8d} {count / placed[master]:9.2f}")


if __name__ == "__main__":
    main()
