#!/usr/bin/env python3
"""Layer RC fit"""

import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
MINIMUM_LENGTH_UM = 20.0
USAGE_SCALE_LIMITS = (0.7, 1.5)
USAGE_SPREAD_GAIN = 0.05


def fail(message):
    print(f"rc_fit: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    """Routed length per layer and via count per cut layer, for each signal net."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    start = text.find("\nNETS ")
    if not units or start < 0:
        fail(f"{path} has no UNITS or NETS section")
    scale = float(units.group(1))
    body = text[start:text.index("\nEND NETS", start)]
    nets = {}
    for entry in body.split("\n    - ")[1:]:
        name = entry.split(None, 1)[0]
        if "+ USE SIGNAL" not in entry or "+ ROUTED" not in entry:
            continue
        lengths = dict.fromkeys(LAYERS, 0.0)
        vias = dict.fromkeys(CUTS, 0)
        routing = entry[entry.index("+ ROUTED") + len("+ ROUTED"):]
        for segment in re.split(r"\bNEW\b", routing):
            tokens = re.findall(r"\([^)]*\)|[^\s()]+", segment)
            if not tokens:
                continue
            layer = tokens[0]
            previous = None
            for token in tokens[1:]:
                if token == "RECT":
                    break
                if token.startswith("("):
                    values = token.strip("()").split()
                    if len(values) < 2:
                        fail(f"unreadable point {token} in net {name}")
                    point = [previous[i] if values[i] == "*" else float(values[i]) / scale
                             for i in range(2)] if previous else [float(v) / scale for v in values[:2]]
                    if previous and layer in lengths:
                        lengths[layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    previous = point
                elif token.startswith("Via") or token.startswith("via"):
                    cut = re.match(r"[Vv]ia(\d)", token)
                    if cut and f"Via{cut.group(1)}" in vias:
                        vias[f"Via{cut.group(1)}"] += 1
        nets[name] = (lengths, vias)
    if not nets:
        fail(f"{path} has no routed signal net")
    return nets


def read_spef(path):
    """Total capacitance (pF) and summed resistance (ohm) of each net."""
    text = open(path).read()
    if "*C_UNIT 1 PF" not in text or "*R_UNIT 1 OHM" not in text:
        fail(f"{path} does not give PF and OHM")
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text[:text.find("*D_NET")], re.M))
    nets = {}
    for block in text.split("\n*D_NET ")[1:]:
        header, rest = block.split("\n", 1)
        reference, total = header.split()[:2]
        name = names.get(reference.lstrip("*"), reference)
        resistance = 0.0
        if "*RES" in rest:
            for line in rest[rest.index("*RES") + 4:rest.index("*END")].strip().splitlines():
                resistance += float(line.split()[3])
        nets[name.replace("\\", "")] = (float(total), resistance)
    if not nets:
        fail(f"{path} has no D_NET")
    return nets


def read_pairs(path):
    """Name and value lines of a correlation result, which must end with its end line."""
    lines = open(path).read().split("\n")
    while lines and not lines[-1]:
        lines.pop()
    if not lines or lines[-1] != "end":
        fail(f"{path} is incomplete")
    pairs = {}
    for line in lines[:-1]:
        fields = line.rsplit(" ", 1)
        try:
            pairs[fields[0].replace("\\", "")] = float(fields[1])
        except (IndexError, ValueError):
            fail(f"unread line in {path}: {line}")
    return pairs


def read_wire_rc(path):
    """Slow-corner signal wire resistance (kohm/um) and capacitance (pF/um) of an RC file."""
    match = re.search(r"^set_wire_rc -corner slow -signal -resistance (\S+) -capacitance (\S+)", open(path).read(), re.M)
    if not match:
        fail(f"{path} has no slow signal wire RC")
    return float(match.group(1)), float(match.group(2))


def steiner_scale(directory, wire_capacitance, reach_um):
    """Extracted over Steiner capacitance on the nets whose Steiner wire is within reach."""
    log = open(f"{directory}/extract.log").read()
    if "correlation: extract: done" not in log:
        fail(f"{directory} holds no finished extracted side")
    extracted = read_pairs(f"{directory}/extract.nets")
    steiner = read_pairs(f"{directory}/placement.nets")
    names = [name for name in extracted if name in steiner and 0 < steiner[name] <= reach_um * wire_capacitance * 1e3]
    if len(names) < 1000:
        fail(f"only {len(names)} nets of {directory} lie within {reach_um} um of Steiner wire")
    scale = sum(extracted[name] for name in names) / sum(steiner[name] for name in names)
    print(f"rc_fit: {directory}: {len(names)} nets within {reach_um} um, extracted over Steiner capacitance {scale:.3f}")
    return scale


def read_routed_lengths(path):
    """Routed length (um) of each net in a correlation side's lengths by layer."""
    lengths = {}
    for line in open(path):
        fields = line.split()
        if len(fields) > 2 and fields[0] == "drt:":
            try:
                lengths[fields[1].replace("\\", "")] = float(fields[2])
            except ValueError:
                fail(f"unread line in {path}: {line.strip()}")
    if not lengths:
        fail(f"{path} holds no routed lengths")
    return lengths


def read_usage(path):
    """Guide usage and applied scale of each Steiner net, as the estimate wrote them."""
    lines = open(path).read().split("\n")
    while lines and not lines[-1]:
        lines.pop()
    if not lines or lines[-1] != "end":
        fail(f"{path} is incomplete")
    usage = {}
    for line in lines[:-1]:
        fields = line.rsplit(" ", 2)
        try:
            usage[fields[0].replace("\\", "")] = (float(fields[1]), float(fields[2]))
        except (IndexError, ValueError):
            fail(f"unread line in {path}: {line}")
    return usage


def usage_samples(directory):
    """Usage, unscaled Steiner and extracted capacitance of the Steiner nets of 20 um and more."""
    log = open(f"{directory}/estimate.log").read()
    if "correlation: estimate: done" not in log:
        fail(f"{directory} holds no finished estimate side")
    usage = read_usage(f"{directory}/estimate.usage")
    estimate = read_pairs(f"{directory}/estimate.nets")
    extracted = read_pairs(f"{directory}/extract.nets")
    routed = read_routed_lengths(f"{directory}/extract.lengths")
    rows = []
    for name, (net_usage, scale) in usage.items():
        if name in estimate and name in extracted and routed.get(name, 0.0) >= MINIMUM_LENGTH_UM \
                and estimate[name] > 0 and extracted[name] > 0:
            rows.append((net_usage, estimate[name] / scale, extracted[name]))
    if len(rows) < 1000:
        fail(f"only {len(rows)} Steiner nets of {directory} have usage and {MINIMUM_LENGTH_UM:g} um of route")
    return numpy.array(rows)


def fit_usage(samples):
    """Extracted over Steiner capacitance as intercept + slope x usage, weighted by capacitance."""
    usage, steiner, extracted = samples.T
    ratio = extracted / steiner
    design = numpy.vstack([numpy.ones(len(usage)), usage]).T
    root = numpy.sqrt(steiner)
    intercept, slope = numpy.linalg.lstsq(design * root[:, None], ratio * root, rcond=None)[0]
    mean = numpy.average(ratio, weights=steiner)
    before = numpy.sqrt(numpy.average((ratio - mean) ** 2, weights=steiner))
    after = numpy.sqrt(numpy.average((ratio - intercept - slope * usage) ** 2, weights=steiner))
    return intercept, slope, before, after


def usage_term(block, runs):
    """The level's usage term, or a scale of 1 with the reason when the runs do not support it."""
    pooled = []
    slopes = []
    for run, directory in runs:
        samples = usage_samples(f"{directory}/{block}")
        intercept, slope, before, after = fit_usage(samples)
        print(f"rc_fit: {block} {run}: {len(samples)} Steiner nets, extracted over Steiner "
              f"{intercept:.3f} + {slope:.3f} x usage, weighted spread {before:.3f} to {after:.3f}")
        pooled.append(samples)
        slopes.append(slope)
    samples = numpy.vstack(pooled)
    intercept, slope, before, after = fit_usage(samples)
    names = " and ".join(run for run, _ in runs)
    print(f"rc_fit: {block} {names}: {len(samples)} Steiner nets, extracted over Steiner "
          f"{intercept:.3f} + {slope:.3f} x usage, weighted spread {before:.3f} to {after:.3f}")
    low, high = USAGE_SCALE_LIMITS
    if min(slopes) <= 0 or slope <= 0:
        reason = "a run's fit gives no rise with usage"
    elif after > before * (1 - USAGE_SPREAD_GAIN):
        reason = f"the term narrows the spread of extracted over Steiner by {(1 - after / before) * 100:.1f}% only"
    else:
        comment = (f"# {block}: {len(samples)} nets, weighted spread of extracted over Steiner capacitance "
                   f"{before:.3f}, {after:.3f} with the term")
        return comment, f"set steiner_usage_term({block}) {{{intercept:.4f} {slope:.4f} {low:g} {high:g}}}"
    print(f"rc_fit: {block}: usage term left at 1, since {reason}")
    comment = f"# {block}: scale 1, since {reason} ({intercept:.3f} + {slope:.3f} x usage on {len(samples)} nets)"
    return comment, f"set steiner_usage_term({block}) {{1 0 1 1}}"


def main():
    global_route = sys.argv[1:2] == ["--global-route"]
    arguments = sys.argv[2:] if global_route else sys.argv[1:]
    usage_runs = []
    while global_route and arguments[:1] == ["--usage"] and len(arguments) > 1:
        run, _, directory = arguments[1].partition("=")
        if not directory:
            fail(f"--usage takes RUN=CORRELATION, not {arguments[1]}")
        usage_runs.append((run, directory))
        arguments = arguments[2:]
    if global_route:
        if len(arguments) < 7 or (len(arguments) - 4) % 3:
            fail("usage: fit.py --global-route [--usage RUN=CORRELATION ...] OUTPUT.tcl RUN RC.tcl REACH_UM "
                 "BLOCK:DEF SPEF CORRELATION [BLOCK:DEF SPEF CORRELATION ...]")
        output, run, set_up_path, reach_um = arguments[:4]
        reach_um = float(reach_um)
        levels = [arguments[index:index + 3] for index in range(4, len(arguments), 3)]
    else:
        if len(arguments) < 4 or len(arguments) % 2:
            fail("usage: fit.py OUTPUT.tcl RUN DEF SPEF [DEF SPEF ...]")
        output, run = arguments[:2]
        levels = [[f":{def_path}", spef_path, None] for def_path, spef_path in zip(arguments[2::2], arguments[3::2])]
    rows, capacitance, resistance = [], [], []
    for level, spef_path, _ in levels:
        def_path = level.split(":", 1)[1]
        routed = read_def(def_path)
        extracted = read_spef(spef_path)
        print(f"rc_fit: {def_path}: {len(routed)} routed signal nets, {len(extracted)} extracted")
        matched = 0
        for name, (lengths, vias) in routed.items():
            key = name.replace("\\", "")
            if key not in extracted or sum(lengths.values()) < MINIMUM_LENGTH_UM:
                continue
            matched += 1
            rows.append([lengths[layer] for layer in LAYERS] + [vias[cut] for cut in CUTS])
            capacitance.append(extracted[key][0])
            resistance.append(extracted[key][1])
        if matched < 1000:
            fail(f"only {matched} nets of {def_path} matched the extraction")
    rows = numpy.array(rows)
    capacitance = numpy.array(capacitance)
    resistance = numpy.array(resistance)

    # Fit capacitance on layer lengths, resistance on lengths and cuts
    c_fit = numpy.linalg.lstsq(rows[:, :len(LAYERS)], capacitance, rcond=None)[0]
    r_fit = numpy.linalg.lstsq(rows, resistance, rcond=None)[0]
    c_error = (rows[:, :len(LAYERS)] @ c_fit - capacitance) / capacitance
    r_error = (rows @ r_fit - resistance) / numpy.maximum(resistance, 1e-9)
    print(f"rc_fit: {len(capacitance)} nets of at least {MINIMUM_LENGTH_UM} um")
    print(f"rc_fit: capacitance error median {numpy.median(numpy.abs(c_error)) * 100:.1f}%, "
          f"total {(rows[:, :len(LAYERS)] @ c_fit).sum() / capacitance.sum() * 100 - 100:+.2f}%")
    print(f"rc_fit: resistance error median {numpy.median(numpy.abs(r_error)) * 100:.1f}%")
    print("layer     length_um   C_fF_per_um   R_ohm_per_um")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:8} {rows[:, index].sum():11.0f} {c_fit[index] * 1000:13.4f} {r_fit[index]:14.4f}")
    for index, cut in enumerate(CUTS):
        print(f"{cut:8} {rows[:, len(LAYERS) + index].sum():11.0f} {'':13} {r_fit[len(LAYERS) + index]:14.4f}")
    if (c_fit[1:] <= 0).any() or (r_fit[1:] <= 0).any():
        fail("a routing layer or cut fitted to a value of zero or below")

    # Fit each level's Steiner wire on the correlation check's placement side
    # That side charges every net its Steiner wire at the set-up's wire RC.
    steiner = {}
    if global_route:
        _, set_up_capacitance = read_wire_rc(set_up_path)
        for level, _, directory in levels:
            block = level.split(":", 1)[0]
            steiner[block] = set_up_capacitance * steiner_scale(directory, set_up_capacitance, reach_um)

    # Fit each level's usage term on the Steiner nets of every run
    usage_terms = {}
    if global_route:
        if not usage_runs:
            fail("the usage term needs at least one --usage RUN=CORRELATION")
        for level, _, _ in levels:
            block = level.split(":", 1)[0]
            usage_terms[block] = usage_term(block, usage_runs)

    # Write the layer RC in Liberty units (kohm, pF, um) for each timing corner
    c_fit[0], r_fit[0] = c_fit[1], r_fit[1]
    weights = rows[:, :len(LAYERS)].sum(axis=0)
    wire_c = (c_fit[:len(LAYERS)] * weights).sum() / weights.sum()
    wire_r = (r_fit[:len(LAYERS)] * weights).sum() / weights.sum()
    total = (rows[:, :len(LAYERS)] @ c_fit).sum() / capacitance.sum() * 100 - 100
    if global_route:
        lines = ["# Layer RC for the global-route estimate; generated by scripts/rc_fit --global-route, do not edit.",
                 f"# Layers fitted on {len(capacitance)} signal nets of 20 um and more in the routed levels of {run},",
                 f"# against the nominal extraction; total capacitance within {total:+.2f}%.",
                 "# Metal1 carries only pin access there, so it takes Metal2's values.",
                 f"# Each level's Steiner wire is fitted on its nets within {reach_um:g} um of Steiner wire,",
                 "# against the same extraction at the slow corner."]
        if usage_terms:
            names = " and ".join(name for name, _ in usage_runs)
            lines += ["# Each level's usage term {intercept slope low high} scales the wire capacitance of a Steiner",
                      "# net by intercept + slope x usage, clipped to low and high, where usage is the mean guide",
                      "# count over tracks in the gcells of the net's own Metal2 to Metal5 guides. It is fitted on",
                      f"# the Steiner nets of {MINIMUM_LENGTH_UM:g} um and more in the routed levels of {names},",
                      "# against the same extraction at the slow corner."]
            lines += [comment for comment, _ in usage_terms.values()]
    else:
        lines = ["# Layer RC fitted to extracted routed layouts; generated by scripts/rc_fit, do not edit",
                 f"# Fitted on {len(capacitance)} signal nets of 20 um and more in the routed levels of {run},",
                 f"# against the nominal extraction; total capacitance within {total:+.2f}%.",
                 "# Metal1 carries only pin access there, so it takes Metal2's values."]
    for corner, scale in (("slow", 1.12), ("fast", 0.88)):
        lines.append(f"# {corner}: capacitance x {scale}, as sign-off scales the nominal extraction")
        for index, layer in enumerate(LAYERS):
            lines.append(f"set_layer_rc -corner {corner} -layer {layer} -resistance {r_fit[index] / 1000:.5e} "
                         f"-capacitance {c_fit[index] * scale:.5e}")
        for index, cut in enumerate(CUTS):
            lines.append(f"set_layer_rc -corner {corner} -via {cut} -resistance {r_fit[len(LAYERS) + index] / 1000:.5e}")
        lines.append(f"set_wire_rc -corner {corner} -signal -resistance {wire_r / 1000:.5e} -capacitance {wire_c * scale:.5e}")
        lines.append(f"set_wire_rc -corner {corner} -clock -resistance {wire_r / 1000:.5e} -capacitance {wire_c * scale:.5e}")
    for block, capacitance_slow in steiner.items():
        corners = " ".join(f"{corner} {{{wire_r / 1000:.5e} {capacitance_slow * scale / 1.12:.5e}}}"
                           for corner, scale in (("slow", 1.12), ("fast", 0.88)))
        lines.append(f"set steiner_wire_rc({block}) {{{corners}}}")
    for _, setting in usage_terms.values():
        lines.append(setting)
    with open(output, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"rc_fit: wrote {output}")


main()
