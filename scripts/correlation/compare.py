#!/usr/bin/env python3
"""Correlation comparison"""

import argparse
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
MINIMUM_LENGTH_UM = 20.0
SLACK_FRACTION = 0.04
CAPACITANCE_LIMIT = 0.10


def fail(message):
    print(f"correlation: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_pairs(path):
    """Name and value lines of a result file, which must end with its end line."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    while lines and not lines[-1]:
        lines.pop()
    if not lines or lines[-1] != "end":
        fail(f"{path} is incomplete")
    pairs = {}
    for line in lines[:-1]:
        fields = line.rsplit(" ", 1)
        try:
            pairs[plain(fields[0])] = float(fields[1])
        except (IndexError, ValueError):
            fail(f"unread line in {path}: {line}")
    return pairs


def read_names(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    while lines and not lines[-1]:
        lines.pop()
    if not lines or lines[-1] != "end":
        fail(f"{path} is incomplete")
    return {plain(line) for line in lines[:-1]}


def read_lengths(path, tool):
    """Length by layer of each net, from report_wire_length -verbose -file."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or not lines[0].startswith("tool net total_wl"):
        fail(f"{path} has no header line")
    columns = lines[0].split()
    layers = [column[:-3] for column in columns[5:]]
    lengths = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != len(columns) or fields[0] != f"{tool}:":
            fail(f"unread line in {path}: {line}")
        try:
            values = [float(value) for value in fields[5:]]
        except ValueError:
            fail(f"unread line in {path}: {line}")
        lengths[plain(fields[1])] = dict(zip(layers, values))
    if not lengths:
        fail(f"{path} lists no net")
    return lengths


def read_layer_rc(path):
    """Slow-corner capacitance (fF/um) of each routing layer in the technology set-up."""
    capacitance = {}
    for line in open(path):
        found = re.match(r"set_layer_rc\s+(-corner\s+(\S+)\s+)?-layer\s+(\S+)\s.*-capacitance\s+(\S+)", line)
        if found and found.group(2) in (None, "slow"):
            capacitance[found.group(3)] = float(found.group(4)) * 1000
    missing = [layer for layer in LAYERS if layer not in capacitance]
    if missing:
        fail(f"{path} has no capacitance for {' '.join(missing)}")
    return capacitance


def fit_layers(nets, capacitance, lengths):
    """Capacitance per um of each layer, fitted over the nets by least squares."""
    rows, values = [], []
    for name in nets:
        if name not in lengths or name not in capacitance:
            continue
        row = [lengths[name].get(layer, 0.0) for layer in LAYERS]
        if sum(row) < MINIMUM_LENGTH_UM:
            continue
        rows.append(row)
        values.append(capacitance[name])
    rows = numpy.array(rows)
    if len(rows) < 4 * len(LAYERS):
        return len(rows), [None] * len(LAYERS)
    solution = numpy.linalg.lstsq(rows, numpy.array(values), rcond=None)[0]
    return len(rows), [value if rows[:, index].sum() > 100 * MINIMUM_LENGTH_UM else None
                       for index, value in enumerate(solution)]


def cell(value, pattern):
    return "-" if value is None else format(value, pattern)


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(text).ljust(widths[index]) if index == 0 else str(text).rjust(widths[index])
                       for index, text in enumerate(row)) for row in [header] + rows]
    return "\n".join(line.rstrip() for line in lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--endpoints", type=int, required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--rc", required=True)
    parser.add_argument("--global-route-rc", default="")
    parser.add_argument("--routing", required=True)
    parser.add_argument("--adjustments", required=True)
    parser.add_argument("--views", default="")
    arguments = parser.parse_args()
    out = arguments.out

    # Read how the estimate split the nets
    try:
        log = open(f"{out}/estimate.log").read()
    except OSError as error:
        fail(f"cannot read {out}/estimate.log: {error.strerror}")
    split = re.search(r"^correlation: estimate: layer RC on the global routes, (.+)$", log, re.M)
    if not split:
        fail(f"{out}/estimate.log does not say how the estimate split the nets")
    estimate_split = split.group(1)
    slack_limit = SLACK_FRACTION * arguments.period

    # Read the three sides
    extract_slacks = read_pairs(f"{out}/extract.endpoints")
    route_slacks = read_pairs(f"{out}/estimate.endpoints")
    place_slacks = read_pairs(f"{out}/placement.endpoints")
    extract_caps = read_pairs(f"{out}/extract.nets")
    route_caps = read_pairs(f"{out}/estimate.nets")
    place_caps = read_pairs(f"{out}/placement.nets")
    path_nets = read_names(f"{out}/path_nets.txt")
    routed = read_lengths(f"{out}/extract.lengths", "drt")
    guides = read_lengths(f"{out}/estimate.lengths", "grt")
    estimate_rc = arguments.global_route_rc or arguments.rc
    layer_rc = read_layer_rc(estimate_rc)

    if len(extract_slacks) != arguments.endpoints:
        fail(f"{len(extract_slacks)} endpoints extracted, {arguments.endpoints} expected")
    for name, slacks in (("global route", route_slacks), ("placement", place_slacks)):
        if set(slacks) != set(extract_slacks):
            fail(f"the {name} side timed other endpoints than the extracted side")
    if set(route_caps) != set(extract_caps) or set(place_caps) != set(extract_caps):
        fail("the sides hold different nets, so they do not share one netlist")

    # Compare the endpoints
    differences = {name: route_slacks[name] - slack for name, slack in extract_slacks.items()}
    outside = [name for name, difference in differences.items() if abs(difference) > slack_limit]
    ranked = sorted(differences, key=lambda name: -abs(differences[name]))
    extract_total = sum(extract_caps.values()) / 1000
    route_total = sum(route_caps.values()) / 1000
    place_total = sum(place_caps.values()) / 1000
    route_cap_difference = route_total / extract_total - 1
    place_cap_difference = place_total / extract_total - 1
    place_differences = [place_slacks[name] - extract_slacks[name] for name in extract_slacks]

    # Report the sides
    print(f"Correlation of {arguments.block}, slow corner, functional mode")
    print()
    print(f"Every side times the netlist of {arguments.database} ({len(extract_caps)} nets)"
          + (f" with the partition views {arguments.views}." if arguments.views else "."))
    print(f"Extracted: its detailed routes, with {arguments.spef} read at the slow corner.")
    print(f"Global route: its detailed routes removed and the nets routed again by global_route with "
          f"{arguments.routing} and {arguments.adjustments}, then the global route stage's estimate "
          f"with {arguments.rc} and {arguments.global_route_rc}: {estimate_split}.")
    print(f"Placement: estimate_parasitics -placement with {arguments.rc}, for information only.")
    print()
    rows = [
        ["worst endpoint slack (ns)", f"{min(extract_slacks.values()):.3f}", f"{min(route_slacks.values()):.3f}",
         f"{min(place_slacks.values()):.3f}", ""],
        ["largest slack difference (ns)", "", f"{differences[ranked[0]]:+.3f}",
         f"{max(place_differences, key=abs):+.3f}", f"{slack_limit:.3f}"],
        ["mean slack difference (ns)", "", f"{numpy.mean(list(differences.values())):+.3f}",
         f"{numpy.mean(place_differences):+.3f}", ""],
        ["endpoints outside the limit", "", f"{len(outside)} of {arguments.endpoints}",
         f"{sum(abs(value) > slack_limit for value in place_differences)} of {arguments.endpoints}", "0"],
        ["total wire capacitance (pF)", f"{extract_total:.3f}", f"{route_total:.3f}", f"{place_total:.3f}", ""],
        ["wire capacitance difference", "", f"{100 * route_cap_difference:+.1f}%",
         f"{100 * place_cap_difference:+.1f}%", f"{100 * CAPACITANCE_LIMIT:.0f}%"],
    ]
    print(table(["", "extracted", "global route", "placement", "limit"], rows))
    print()

    # List the largest differences
    print(f"Largest slack differences of the {arguments.endpoints} endpoints (ns)")
    print()
    rows = [[name, f"{extract_slacks[name]:.3f}", f"{route_slacks[name]:.3f}", f"{differences[name]:+.3f}",
             f"{place_slacks[name]:.3f}"] for name in ranked[:10]]
    print(table(["endpoint", "extracted", "global route", "difference", "placement"], rows))
    print()

    # Compare capacitance per um by layer
    print("Wire capacitance by layer at the slow corner (fF/um), fitted on nets of 20 um and more")
    print(f"The set-up column gives the values of {estimate_rc}.")
    print()
    routed_nets = [name for name in extract_caps if name in routed]
    groups = (("all nets", routed_nets), ("path nets", [name for name in routed_nets if name in path_nets]))
    rows = []
    fits = {}
    for label, nets in groups:
        count, extracted = fit_layers(nets, extract_caps, routed)
        estimate_count, estimated = fit_layers(nets, route_caps, guides)
        fits[label] = (count, estimate_count)
        for index, layer in enumerate(LAYERS):
            ratio = None
            if extracted[index] and estimated[index]:
                ratio = 100 * (estimated[index] / extracted[index] - 1)
            rows.append([f"{layer}, {label}", f"{layer_rc[layer]:.4f}", cell(estimated[index], ".4f"),
                         cell(extracted[index], ".4f"), cell(ratio, "+.1f") + ("%" if ratio is not None else "")])
    print(table(["layer", "set-up", "global route", "extracted", "difference"], rows))
    print()
    print(f"The fits take {fits['all nets'][1]} and {fits['all nets'][0]} of all nets and "
          f"{fits['path nets'][1]} and {fits['path nets'][0]} of the path nets ({len(path_nets)} nets on "
          f"the paths), on guide and routed length. A dash marks a layer with under 2 mm of wire there.")
    print()

    # Compare guide and routed length
    print("Guide length against routed length (um)")
    print()
    rows = []
    for label, nets in groups:
        total_guide = total_routed = 0.0
        for layer in LAYERS + ["Metal1"]:
            guide = sum(guides.get(name, {}).get(layer, 0.0) for name in nets)
            route = sum(routed[name].get(layer, 0.0) for name in nets)
            total_guide += guide
            total_routed += route
            if guide or route:
                rows.append([f"{layer}, {label}", f"{guide:.0f}", f"{route:.0f}",
                             f"{100 * (guide / route - 1):+.1f}%" if route else "-"])
        rows.append([f"total, {label}", f"{total_guide:.0f}", f"{total_routed:.0f}",
                     f"{100 * (total_guide / total_routed - 1):+.1f}%"])
    print(table(["layer", "guide", "routed", "difference"], rows))
    print()
    # Compare guide and routed length by net length
    print("Guide length against routed length by the routed length of the net (um)")
    print()
    bounds = [0, 10, 20, 50, 100, 200, 500, float("inf")]
    rows = []
    for low, high in zip(bounds, bounds[1:]):
        nets = [name for name in routed_nets if name in guides and low <= sum(routed[name].values()) < high]
        guide = sum(sum(guides[name].values()) for name in nets)
        route = sum(sum(routed[name].values()) for name in nets)
        rows.append([f"{low} to {high:g}", len(nets), f"{guide:.0f}", f"{route:.0f}",
                     f"{100 * (guide / route - 1):+.1f}%" if route else "-"])
    print(table(["routed length", "nets", "guide", "routed", "difference"], rows))
    print()

    detours = []
    for name in path_nets:
        if name in routed and name in guides:
            guide = sum(guides[name].values())
            route = sum(routed[name].values())
            detours.append((abs(guide - route), name, guide, route))
    detours.sort(reverse=True)
    print("Path nets whose guide and routed lengths differ most (um)")
    print()
    rows = [[name, f"{guide:.1f}", f"{route:.1f}", f"{guide - route:+.1f}", f"{route_caps[name]:.1f}",
             f"{extract_caps[name]:.1f}"] for _, name, guide, route in detours[:10]]
    print(table(["net", "guide", "routed", "difference", "global route fF", "extracted fF"], rows))
    print()

    # Judge
    missed = []
    if outside:
        missed.append(f"{len(outside)} endpoints differ by more than {slack_limit:.3f} ns")
    if abs(route_cap_difference) > CAPACITANCE_LIMIT:
        missed.append(f"total wire capacitance differs by {100 * route_cap_difference:+.1f}%")
    print("Targets met." if not missed else "Targets missed: " + ", ".join(missed) + ".")
    sys.exit(1 if missed else 0)


main()
