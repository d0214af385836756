#!/usr/bin/env python3
###############################################################################
# pin_landings.py  Wire ends on M2 pins off their access points
###############################################################################
import csv
import re
import sys
from collections import defaultdict

UNITS = 1000
HEIGHT = 270
GCELL = 570
WORKER = 7
OFFSETS = (0, -2, -5)

lef, definition, placement, points, changes, report = sys.argv[1:7]

# M2 pin shapes of every master, in cell coordinates
m2_pins = defaultdict(list)
master = pin = layer = None
with open(lef) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = words[1]
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "OBS":
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin and layer == "M2":
            box = [round(float(value) * UNITS) for value in words[1:5]]
            m2_pins[(master, pin)].append(box)

with open(changes) as handle:
    added = {row["name"] for row in csv.DictReader(handle, delimiter="\t")}

with open(placement) as handle:
    cells = {row["inst"]: row for row in csv.DictReader(handle, delimiter="\t")}

preferred = {}
with open(points) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        match = re.match(r"(\w+):([-\d.]+),([-\d.]+)", row["preferred"])
        if match:
            preferred[(row["inst"], row["pin"])] = (round(float(match.group(2)) * UNITS),
                                                    round(float(match.group(3)) * UNITS))


def place(cell, x, y):
    origin_x, origin_y = int(cell["x"]), int(cell["y"])
    if cell["orient"] in ("MX", "R180"):
        y = HEIGHT - y
    if cell["orient"] in ("MY", "R180"):
        x = int(cell["width"]) - x
    return origin_x + x, origin_y + y


# kept M2 wire ends by net, with the pins of each net
ends = defaultdict(list)
terms = {}
with open(definition) as handle:
    text = handle.read()
body = text[text.index("\nNETS"):text.index("END NETS")]
for entry in body.split("\n    - ")[1:]:
    head = entry.split("+ ", 1)[0]
    net = head.split()[0]
    terms[net] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    if "+ ROUTED" not in entry:
        continue
    routes = "\n" + entry[entry.index("+ ROUTED"):]
    for statement in re.split(r"\n\s*(?:\+ ROUTED|NEW)\s+", routes):
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        found = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement)
        if layer == "M2" and len(found) == 2 and "RECT" not in statement:
            first = (int(found[0][0]), int(found[0][1]))
            second = (first[0] if found[1][0] == "*" else int(found[1][0]),
                      first[1] if found[1][1] == "*" else int(found[1][1]))
            ends[net].extend([first, second])


def boundary_between(a, b):
    hits = []
    low, high = sorted((a, b))
    for offset in OFFSETS:
        step = WORKER * GCELL
        start = offset * GCELL
        k = (low - start) // step + 1
        edge = start + k * step
        if low < edge <= high:
            hits.append((offset, edge))
    return hits


rows = []
for net, pins in terms.items():
    if net not in ends:
        continue
    for inst, pin in pins:
        if inst == "PIN" or inst in added or inst not in cells:
            continue
        cell = cells[inst]
        shapes = m2_pins.get((cell["master"], pin))
        if not shapes:
            continue
        boxes = []
        for x1, y1, x2, y2 in shapes:
            ax, ay = place(cell, x1, y1)
            bx, by = place(cell, x2, y2)
            boxes.append((min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)))
        landing = [point for point in ends[net]
                   if any(x1 <= point[0] <= x2 and y1 <= point[1] <= y2 for x1, y1, x2, y2 in boxes)]
        if not landing or (inst, pin) not in preferred:
            continue
        # Every wire end on the pin's M2 shape counts, even where a via also
        # reaches the access point, since a worker can hold the end alone.
        access = place(cell, *preferred[(inst, pin)])
        landing = [point for point in landing
                   if abs(point[0] - access[0]) > 5 or abs(point[1] - access[1]) > 5]
        if not landing:
            continue
        nearest = max(landing, key=lambda point: abs(point[0] - access[0]))
        edges = boundary_between(nearest[0], access[0])
        rows.append((inst, pin, net, cell["master"], cell["orient"], access, nearest, edges))

with open(report, "w") as out:
    out.write("inst\tpin\tnet\tmaster\torient\taccess_x\taccess_y\tlanding_x\tlanding_y\tworker_edges\n")
    for inst, pin, net, master, orient, access, nearest, edges in sorted(rows):
        text = " ".join(f"{offset}:{edge}" for offset, edge in edges) or "-"
        out.write(f"{inst}\t{pin}\t{net}\t{master}\t{orient}\t{access[0]}\t{access[1]}\t"
                  f"{nearest[0]}\t{nearest[1]}\t{text}\n")

split = [row for row in rows if row[7]]
by_pin = defaultdict(int)
for row in rows:
    by_pin[(row[3], row[1])] += 1
print(f"{len(rows)} kept pins reached on M2 away from their preferred access point, "
      f"{len({row[2] for row in rows})} nets")
print(f"{len(split)} of them with a worker edge between landing and access point, "
      f"{len({row[2] for row in split})} nets")
by_offset = defaultdict(int)
for row in split:
    for offset, _ in row[7]:
        by_offset[offset] += 1
for offset, count in sorted(by_offset.items()):
    print(f"  worker offset {offset} gcells: {count}")
for key, count in sorted(by_pin.items()):
    print(f"  {key[0]} {key[1]}: {count}")
