#!/usr/bin/env python3
"""Extracted over estimated wire capacitance of the top's nets, by their place beside the history SRAMs

Reads a routed DEF of the top and the output folder of scripts/correlation/run.sh for the same
database, and sums, for each class of net, the extracted and the global-route capacitance
(extract.nets and estimate.nets). A net counts when its estimate is 10 fF or more and its routes
are 50 um or more; it joins each class that holds 30% or more of its routed length, and the class
"away" when 99% or more of it lies farther than the margin from the stack of history SRAMs:

- channel: inside the stack's outline (between the SRAMs, since no route crosses one);
- side: within the margin left or right of the stack;
- above or below: within the margin above or below the stack.

It also fits extracted over estimated capacitance as a + b x share, where share is the part of a
net's routed length within the margin of the stack, by least squares weighted by the estimate, over
the nets of 10 fF and 72 um (the global route's Steiner reach) and more.

Usage: near_sram.py DEF CORRELATION_FOLDER [MARGIN_UM]

The SRAMs' size is read from the kit's LEF under $PDK_ROOT. Every route segment of the DEF's
NETS section is counted at its middle. The script stops on a line of the NETS section that it
cannot read, and when the DEF holds no history SRAM.
"""

import os
import re
import sys

import numpy

MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
MINIMUM_ESTIMATE_FF = 10.0
MINIMUM_ROUTE_UM = 50.0
FIT_ROUTE_UM = 72.0
CLASS_SHARE = 0.3
AWAY_SHARE = 0.99


def fail(message):
    print(f"near_sram: {message}", file=sys.stderr)
    sys.exit(1)


def read_capacitance(path):
    values = {}
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "end":
        fail(f"{path} is incomplete")
    for line in lines[:-1]:
        name, value = line.rsplit(" ", 1)
        values[name.replace("\\", "")] = float(value)
    return values


def sram_size():
    lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef", MASTER + ".lef")
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read(), re.M)
    if not match:
        fail(f"no SIZE in {lef}")
    return float(match.group(1)), float(match.group(2))


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: near_sram.py DEF CORRELATION_FOLDER [MARGIN_UM]")
    def_file, folder = sys.argv[1], sys.argv[2]
    margin_um = float(sys.argv[3]) if len(sys.argv) == 4 else 20.0
    text = open(def_file).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"no UNITS DISTANCE in {def_file}")
    units = int(match.group(1))
    width, height = sram_size()
    boxes = []
    for x, y, orient in re.findall(r"\s%s \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)" % MASTER, text):
        if orient not in ("N", "S", "FN", "FS"):
            fail(f"SRAM orientation {orient} is not handled")
        boxes.append((int(x), int(y), int(x) + round(width * units), int(y) + round(height * units)))
    if not boxes:
        fail(f"no {MASTER} in {def_file}")
    x0 = min(box[0] for box in boxes)
    y0 = min(box[1] for box in boxes)
    x1 = max(box[2] for box in boxes)
    y1 = max(box[3] for box in boxes)
    margin = margin_um * units

    def place(x, y):
        if x0 <= x <= x1 and y0 <= y <= y1:
            return "channel"
        if x0 - margin <= x <= x1 + margin and y0 - margin <= y <= y1 + margin:
            return "side" if x < x0 or x > x1 else "above or below"
        return "away"

    estimate = read_capacitance(os.path.join(folder, "estimate.nets"))
    extract = read_capacitance(os.path.join(folder, "extract.nets"))

    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"no NETS section in {def_file}")
    sums = {name: [0, 0.0, 0.0] for name in ("channel", "side", "above or below", "away")}
    fit_rows = []
    point = re.compile(r"(Metal\d|TopMetal\d)|\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    for statement in text[start:end].split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"- (\S+)", statement)
        if not head:
            fail(f"unread statement in NETS: {statement[:80]}")
        name = head.group(1).replace("\\", "")
        lengths = {}
        for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            part = part.split("+")[0]
            layer = None
            last = None
            for token in point.findall(part):
                if token[0]:
                    layer = token[0]
                    continue
                x = last[0] if token[1] == "*" else int(token[1])
                y = last[1] if token[2] == "*" else int(token[2])
                if last is not None and layer is not None:
                    length = (abs(x - last[0]) + abs(y - last[1])) / units
                    where = place((x + last[0]) / 2, (y + last[1]) / 2)
                    lengths[where] = lengths.get(where, 0.0) + length
                last = (x, y)
        total = sum(lengths.values())
        if name in estimate and name in extract and estimate[name] >= MINIMUM_ESTIMATE_FF and total >= FIT_ROUTE_UM:
            share = 1.0 - lengths.get("away", 0.0) / total
            fit_rows.append((share, extract[name] / estimate[name], estimate[name]))
        if name not in estimate or name not in extract or estimate[name] < MINIMUM_ESTIMATE_FF or total < MINIMUM_ROUTE_UM:
            continue
        for where in ("channel", "side", "above or below"):
            if lengths.get(where, 0.0) >= CLASS_SHARE * total:
                entry = sums[where]
                entry[0] += 1
                entry[1] += estimate[name]
                entry[2] += extract[name]
        if lengths.get("away", 0.0) >= AWAY_SHARE * total:
            entry = sums["away"]
            entry[0] += 1
            entry[1] += estimate[name]
            entry[2] += extract[name]

    print(f"stack {x0 / units:.2f} {y0 / units:.2f} {x1 / units:.2f} {y1 / units:.2f}, margin {margin_um:g} um")
    print(f"{'class':<16} {'nets':>6} {'estimate pF':>12} {'extracted pF':>13} {'ratio':>7}")
    for where, (count, estimated, extracted) in sums.items():
        ratio = f"{extracted / estimated:.3f}" if estimated else "-"
        print(f"{where:<16} {count:>6} {estimated / 1000:>12.3f} {extracted / 1000:>13.3f} {ratio:>7}")
    if len(fit_rows) < 2:
        fail("too few nets for the fit")
    share, ratio, weight = (numpy.array(column) for column in zip(*fit_rows))
    root = numpy.sqrt(weight)
    matrix = numpy.vstack([numpy.ones_like(share), share]).T * root[:, None]
    (intercept, slope), *_ = numpy.linalg.lstsq(matrix, ratio * root, rcond=None)
    print(f"fit on {len(fit_rows)} nets of {FIT_ROUTE_UM:g} um and more: extracted over estimated = "
          f"{intercept:.3f} + {slope:.3f} x share, {int((share > 0).sum())} of them with a share")


if __name__ == "__main__":
    main()
