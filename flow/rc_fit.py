# ---------------------------------------------------------------------------
# rc_fit.py    per-layer R and C fitted to extracted nets
# ---------------------------------------------------------------------------
# python3 flow/rc_fit.py --def ROUTED.def --spef OPENRCX.spef
#     --settings flow/settings.tcl --out flow/layer_rc.tcl

import argparse
import re
import sys

import numpy

# A layer or cut with less than this share of the wire or the vias keeps
# the value of the settings, because the fit would rest on too few nets.
LEAST_SHARE = 0.01

# ---------------------------------------------------------------------------
# Routed wires
# ---------------------------------------------------------------------------


def read_def(path):
    """Length per layer (um) and vias per cut layer, for each signal net."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    cuts = {}
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for body in (vias.group(1).split("\n -") if vias else []):
        name = body.split()[0].lstrip("-").strip() if body.split() else ""
        found = re.findall(r"\b(V\d)\b", body)
        if name and found:
            cuts[name] = found[0]

    def cut_of(via):
        if via in cuts:
            return cuts[via]
        digits = re.match(r"VIA(\d)\d", via)
        return f"V{digits.group(1)}" if digits else None

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    nets = {}
    for block in re.split(r"\n\s*- ", "\n" + section)[1:]:
        name = block.split()[0]
        if "+ USE SIGNAL" not in block and "+ USE CLOCK" not in block:
            continue
        lengths = {}
        counts = {}
        for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            if not words or "RECT" in words:
                continue
            layer = words[0]
            points = []
            index = 1
            while index < len(words):
                if words[index] == "(":
                    close = words.index(")", index)
                    points.append(words[index + 1:close])
                    index = close + 1
                    continue
                if words[index] in (";", "+"):
                    break
                cut = cut_of(words[index])
                if cut:
                    counts[cut] = counts.get(cut, 0) + 1
                index += 1
            x = y = None
            for point in points:
                new_x = x if point[0] == "*" else float(point[0])
                new_y = y if point[1] == "*" else float(point[1])
                if x is not None:
                    lengths[layer] = lengths.get(layer, 0.0) + (abs(new_x - x) + abs(new_y - y)) / units
                x, y = new_x, new_y
        nets[name] = (lengths, counts)
    return nets


# ---------------------------------------------------------------------------
# Extracted parasitics
# ---------------------------------------------------------------------------


def read_spef(path):
    """Total capacitance (pF) and summed resistance (ohm) of each net."""
    names = {}
    totals = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if section == "map" and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = words[1]
                continue
            if words[0] == "*NAME_MAP":
                section = "map"
            elif words[0] == "*D_NET":
                net = names.get(words[1], words[1]).replace("\\", "")
                totals[net] = [float(words[2]), 0.0]
                section = None
            elif words[0] == "*RES":
                section = "res"
            elif words[0] in ("*CAP", "*CONN", "*END"):
                section = None
            elif section == "res" and len(words) == 4:
                totals[net][1] += float(words[3])
    return totals


# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------


def read_settings(path):
    text = open(path).read()
    layers = {}
    for name, resistance, capacitance in re.findall(
            r"^\s*(M\d)\s+(\S+)\s+(\S+)\s*$",
            re.search(r"set layer_rc \{(.*?)\}", text, re.S).group(1), re.M):
        layers[name] = (float(resistance), float(capacitance))
    cuts = {}
    for name, resistance in re.findall(
            r"^\s*(V\d)\s+(\S+)\s*$",
            re.search(r"set via_resistance \{(.*?)\}", text, re.S).group(1), re.M):
        cuts[name] = float(resistance)
    return layers, cuts


# ---------------------------------------------------------------------------
# Fit
# ---------------------------------------------------------------------------


def nonnegative_fit(matrix, values):
    """Least squares with every coefficient at zero or above."""
    free = list(range(matrix.shape[1]))
    while True:
        solution = numpy.zeros(matrix.shape[1])
        solution[free] = numpy.linalg.lstsq(matrix[:, free], values, rcond=None)[0]
        negative = [column for column in free if solution[column] < 0]
        if not negative:
            return solution
        free = [column for column in free if column not in negative]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    wires = read_def(arguments.def_path)
    extracted = read_spef(arguments.spef)
    layers, cuts = read_settings(arguments.settings)
    nets = [name for name in wires if name in extracted and wires[name][0]]
    if len(nets) < 1000:
        sys.exit(f"rc_fit: only {len(nets)} routed nets match the extraction")

    layer_names = sorted(layers)
    cut_names = sorted(cuts)
    length = numpy.array([[wires[net][0].get(layer, 0.0) for layer in layer_names] for net in nets])
    count = numpy.array([[wires[net][1].get(cut, 0) for cut in cut_names] for net in nets], dtype=float)
    capacitance = numpy.array([extracted[net][0] * 1000.0 for net in nets])
    resistance = numpy.array([extracted[net][1] / 1000.0 for net in nets])

    # Layers and cuts with too little in them keep their settings, and
    # their part is taken off the totals before the fit.
    layer_share = length.sum(axis=0) / length.sum()
    cut_share = count.sum(axis=0) / max(count.sum(), 1.0)
    fitted_layers = [i for i, share in enumerate(layer_share) if share >= LEAST_SHARE]
    fitted_cuts = [i for i, share in enumerate(cut_share) if share >= LEAST_SHARE]
    kept_layers = [i for i in range(len(layer_names)) if i not in fitted_layers]
    kept_cuts = [i for i in range(len(cut_names)) if i not in fitted_cuts]

    kept_c = numpy.array([layers[layer_names[i]][1] for i in kept_layers])
    kept_r = numpy.array([layers[layer_names[i]][0] for i in kept_layers])
    kept_v = numpy.array([cuts[cut_names[i]] for i in kept_cuts])
    capacitance_rest = capacitance - (length[:, kept_layers] @ kept_c if kept_layers else 0.0)
    resistance_rest = resistance - (length[:, kept_layers] @ kept_r if kept_layers else 0.0) \
        - (count[:, kept_cuts] @ kept_v if kept_cuts else 0.0)

    # Each net counts by its relative error, as its delay does; by absolute
    # error the long nets alone would set the values.
    weight = 1.0 / numpy.maximum(capacitance, 1e-3)
    c_fit = nonnegative_fit(length[:, fitted_layers] * weight[:, None], capacitance_rest * weight)
    r_fit = nonnegative_fit(numpy.hstack([length[:, fitted_layers], count[:, fitted_cuts]]), resistance_rest)

    result_layers = dict(layers)
    for position, i in enumerate(fitted_layers):
        result_layers[layer_names[i]] = (r_fit[position], c_fit[position])
    result_cuts = dict(cuts)
    for position, i in enumerate(fitted_cuts):
        result_cuts[cut_names[i]] = r_fit[len(fitted_layers) + position]

    model_c = length @ numpy.array([result_layers[name][1] for name in layer_names])
    model_r = length @ numpy.array([result_layers[name][0] for name in layer_names]) \
        + count @ numpy.array([result_cuts[name] for name in cut_names])
    long_nets = length.sum(axis=1) > 20.0
    for label, model, actual in (("C", model_c, capacitance), ("R", model_r, resistance)):
        error = 100.0 * (model[long_nets] - actual[long_nets]) / actual[long_nets]
        print(f"rc_fit: {label} of {long_nets.sum()} nets over 20 um, "
              f"mean error {numpy.mean(numpy.abs(error)):.2f}%, bias {numpy.mean(error):+.2f}%")

    # ---------------------------------------------------------------------------
    # Settings file
    # ---------------------------------------------------------------------------

    rule = "# " + "-" * 75
    header = [rule, "# layer_rc.tcl    per-layer R and C fitted to extraction", rule, "",
              f"# Generated by make rc-fit (flow/rc_fit.py) from {len(nets)} nets of the",
              "# final routed block and their OpenRCX parasitics. Resistance is in kohm/um",
              "# or kohm a cut, capacitance in fF/um. Layers and cuts with too little",
              "# wire keep the values of settings.tcl. The stages from the clock tree on",
              "# and the hand-off read this file, and the next block takes it unchanged.",
              ""]
    lines = list(header)
    for name in layer_names:
        resistance_value, capacitance_value = result_layers[name]
        source = "fitted" if layer_names.index(name) in fitted_layers else "settings"
        lines.append(f"set_layer_rc -layer {name} -resistance {resistance_value:.5e} "
                     f"-capacitance {max(capacitance_value, 1e-10):.5e}   ;# {source}")
    for name in cut_names:
        source = "fitted" if cut_names.index(name) in fitted_cuts else "settings"
        lines.append(f"set_layer_rc -via {name} -resistance {result_cuts[name]:.5e}   ;# {source}")
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    for line in lines[len(header):]:
        print("rc_fit:", line)


main()
