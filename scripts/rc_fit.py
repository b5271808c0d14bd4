#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance fitted to the sign-off's extraction.

Each net's routed length on every layer and its vias are read from the routed DEF, and its total
resistance and capacitance from the sign-off's typical SPEF. Unit values per layer then follow by
non-negative least squares over the signal nets of every level given, each net weighted by the
inverse of its own total. Vias are counted by cut
layer (a via of n cuts counts 1/n) and carry the sign-off's cut resistance, which is taken off a
net's total before the resistance fit.
"""

import argparse
import re
import sys
from collections import defaultdict

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# Sign-off's cut resistances in ohms (the Cont cut lies inside the cells and is not routed)
CUT_OHMS = {"Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0, "TopVia1": 4.0, "TopVia2": 2.2}
# A net counts towards a layer's check when this share of its length lies on the layer
MOSTLY = 0.8


def lef_vias(path):
    """Via name -> (bottom layer, cut layer, top layer, cuts) from a technology LEF."""
    vias = {}
    layers = {}
    name = None
    current = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        key = words[0].upper()
        if key == "LAYER" and name is None and len(words) >= 2:
            current = words[1]
        elif key == "TYPE" and current and name is None:
            layers[current] = words[1].rstrip(";").upper()
        elif key == "VIA" and len(words) >= 2:
            name = words[1]
            vias[name] = []
        elif name and key == "LAYER":
            vias[name].append([words[1].rstrip(";"), 0])
        elif name and key == "RECT" and vias[name]:
            vias[name][-1][1] += 1
        elif name and key == "END" and len(words) >= 2 and words[1] == name:
            name = None
    result = {}
    for via, shapes in vias.items():
        metals = [layer for layer, _ in shapes if layers.get(layer) == "ROUTING"]
        cuts = [(layer, count) for layer, count in shapes if layers.get(layer) == "CUT"]
        if len(metals) == 2 and len(cuts) == 1:
            low, high = sorted(metals, key=lambda layer: LAYERS.index(layer) if layer in LAYERS else -1)
            result[via] = (low, cuts[0][0], high, cuts[0][1])
    return result


def def_nets(path, vias):
    """Net name -> {'use', 'length': {layer: um}, 'cuts': {cut: weight}} from a routed DEF."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    block = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if block:
        for statement in block.group(1).split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            layer_at = words.index("LAYERS") if "LAYERS" in words else None
            if layer_at is None:
                continue
            low, cut, high = words[layer_at + 1:layer_at + 4]
            count = 1
            if "ROWCOL" in words:
                at = words.index("ROWCOL")
                count = int(words[at + 1]) * int(words[at + 2])
            vias[words[1]] = (low, cut, high, count)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    nets = {}
    for statement in section.split(";\n"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        use = "SIGNAL"
        length = defaultdict(float)
        cuts = defaultdict(float)
        routing = False
        layer = None
        last = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+":
                key = words[index + 1]
                if key == "USE":
                    use = words[index + 2]
                routing = key in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
                if routing:
                    layer = words[index + 2]
                    last = None
                    index += 3
                    continue
                index += 2
                continue
            if not routing:
                index += 1
                continue
            if word == "NEW":
                layer = words[index + 1]
                last = None
                index += 2
            elif word == "(":
                end = words.index(")", index)
                x, y = words[index + 1], words[index + 2]
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                if last is not None:
                    length[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
                index = end + 1
            elif word == "RECT":
                index = words.index(")", index) + 1
            elif word == "VIRTUAL":
                end = words.index(")", index)
                x, y = words[index + 2], words[index + 3]
                last = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                index = end + 1
            elif word in ("TAPER", "SHAPE"):
                index += 1 if word == "TAPER" else 2
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif word in vias:
                low, cut, high, count = vias[word]
                cuts[cut] += 1.0 / count
                layer = high if layer == low else low
                index += 1
            elif word in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
            else:
                raise ValueError(f"{path}: net {name}: unknown word '{word}' in its routing")
        nets[name] = {"use": use, "length": dict(length), "cuts": dict(cuts)}
    return nets


def spef_nets(path):
    """Net name -> (capacitance in pF, sum of resistors in ohms) from a SPEF."""
    names = {}
    nets = {}
    c_unit = r_unit = None
    scale = {"PF": 1.0, "FF": 1e-3, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}
    net = None
    section = None
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * scale[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * scale[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                key = words[1]
                net = names.get(key, key).replace("\\", "")
                nets[net] = [float(words[2]) * c_unit, 0.0]
                section = None
            elif in_map and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN", "*END", "*INDUC")):
                section = None
            elif section == "res" and net is not None:
                words = line.split()
                if len(words) == 4:
                    nets[net][1] += float(words[3]) * r_unit
    if c_unit is None or r_unit is None:
        raise ValueError(f"{path}: no *C_UNIT or *R_UNIT line")
    return nets


def platform_values(path, lef):
    """Per-layer ohm/um and pF/um, cut ohms and wire values from setRC.tcl; LEF for layers it lacks."""
    layers = {}
    cuts = {}
    wires = {}
    for line in open(path):
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            layers[match.group(1)] = (float(match.group(2)) * 1e3, float(match.group(3)))
        match = re.match(r"\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
        if match:
            cuts[match.group(1)] = float(match.group(2)) * 1e3
        match = re.match(r"\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            wires[match.group(1)] = (float(match.group(2)) * 1e3, float(match.group(3)))
    from_lef = {}
    current = None
    values = {}
    for line in open(lef):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            current = words[1]
            values = {}
        elif current and words[0] == "WIDTH" and len(words) == 2:
            values["width"] = float(words[1])
        elif current and words[:2] == ["RESISTANCE", "RPERSQ"]:
            values["rpersq"] = float(words[2])
        elif current and words[:2] == ["CAPACITANCE", "CPERSQDIST"]:
            values["cpersq"] = float(words[2])
        elif current and words[0] == "EDGECAPACITANCE":
            values["edge"] = float(words[1])
        elif current and words[0] == "END" and words[1:2] == [current]:
            if {"width", "rpersq", "cpersq", "edge"} <= set(values):
                from_lef[current] = (values["rpersq"] / values["width"],
                                     values["cpersq"] * values["width"] + 2 * values["edge"])
            current = None
    sources = {}
    for layer in LAYERS:
        if layer not in layers and layer in from_lef:
            layers[layer] = from_lef[layer]
            sources[layer] = "LEF"
        elif layer in layers:
            sources[layer] = "setRC.tcl"
    return layers, cuts, wires, sources


def nnls(matrix, target):
    """Lawson and Hanson's non-negative least squares."""
    columns = matrix.shape[1]
    passive = np.zeros(columns, dtype=bool)
    solution = np.zeros(columns)
    gradient = matrix.T @ (target - matrix @ solution)
    for _ in range(3 * columns):
        if passive.all() or gradient[~passive].max() <= 1e-12 * max(1.0, abs(gradient).max()):
            break
        passive[np.argmax(np.where(passive, -np.inf, gradient))] = True
        while True:
            trial = np.zeros(columns)
            trial[passive] = np.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if (trial[passive] > 0).all():
                solution = trial
                break
            blocked = passive & (trial <= 0)
            step = np.min(solution[blocked] / (solution[blocked] - trial[blocked]))
            solution = solution + step * (trial - solution)
            passive &= solution > 1e-15
            solution[~passive] = 0.0
        gradient = matrix.T @ (target - matrix @ solution)
    return solution


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "DEF", "SPEF"),
                        help="a level's routed DEF and the sign-off's typical SPEF of it")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--setrc", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--tcl", required=True, help="generated set_layer_rc file")
    parser.add_argument("--rst", required=True, help="generated table for the run record")
    args = parser.parse_args()

    vias = lef_vias(args.lef)
    platform, platform_cuts, platform_wires, sources = platform_values(args.setrc, args.lef)

    rows = []
    unmatched = {}
    for name, def_path, spef_path in args.level:
        routed = def_nets(def_path, dict(vias))
        extracted = spef_nets(spef_path)
        missing = 0
        for net, wire in routed.items():
            if wire["use"] in ("POWER", "GROUND") or sum(wire["length"].values()) <= 0:
                continue
            if net not in extracted:
                missing += 1
                continue
            capacitance, resistance = extracted[net]
            rows.append((name, net, wire, capacitance, resistance))
        unmatched[name] = missing
        print(f"{name}: {len(routed)} nets in the DEF, {len(extracted)} in the SPEF, {missing} routed nets without"
              " parasitics", file=sys.stderr)
    for name, count in unmatched.items():
        if count:
            raise SystemExit(f"rc_fit: {count} routed nets of {name} have no parasitics in its SPEF")

    used = [layer for layer in LAYERS if any(row[2]["length"].get(layer, 0) > 0 for row in rows)]
    missing = [layer for layer in used if layer not in platform]
    if missing:
        raise SystemExit(f"rc_fit: no platform value for {missing}")
    length = np.array([[row[2]["length"].get(layer, 0.0) for layer in used] for row in rows])
    cuts = np.array([[row[2]["cuts"].get(cut, 0.0) for cut in CUTS] for row in rows])
    capacitance = np.array([row[3] for row in rows])
    resistance = np.array([row[4] for row in rows])
    clock = np.array([row[2]["use"] == "CLOCK" for row in rows])
    signal = ~clock
    via_ohms = cuts @ np.array([CUT_OHMS[cut] for cut in CUTS])

    # Each net's error counts relative to its own total (rows weighted by 1/sqrt of the total).
    # Plain least squares follows the top's long nets, and the partition's capacitance per micron
    # lies about 9% below the top's, which left the partition 12% high.
    weight = 1.0 / np.sqrt(np.maximum(resistance[signal], 1e-3))
    fit_r = nnls(length[signal] * weight[:, None], (resistance[signal] - via_ohms[signal]) * weight)
    weight = 1.0 / np.sqrt(np.maximum(capacitance[signal], 1e-9))
    fit_c = nnls(length[signal] * weight[:, None], capacitance[signal] * weight)
    # Check: the cut resistances fitted freely beside the layers
    free = nnls(np.hstack([length[signal], cuts[signal]]), resistance[signal])
    free_cuts = dict(zip(CUTS, free[len(used):]))

    before_r = np.array([platform[layer][0] for layer in used])
    before_c = np.array([platform[layer][1] for layer in used])
    before_via = cuts @ np.array([platform_cuts.get(cut, CUT_OHMS[cut]) for cut in CUTS])

    def ratio(predicted, measured, mask):
        return predicted[mask].sum() / measured[mask].sum()

    table = []
    total = length.sum(axis=1)
    for index, layer in enumerate(used):
        mostly = signal & (length[:, index] >= MOSTLY * total)
        table.append({
            "layer": layer,
            "nets": int(mostly.sum()),
            "share": length[signal, index].sum() / length[signal].sum(),
            "platform_r": before_r[index], "platform_c": before_c[index],
            "fit_r": fit_r[index], "fit_c": fit_c[index],
            "before_r": ratio(length @ before_r + before_via, resistance, mostly) if mostly.any() else None,
            "after_r": ratio(length @ fit_r + via_ohms, resistance, mostly) if mostly.any() else None,
            "before_c": ratio(length @ before_c, capacitance, mostly) if mostly.any() else None,
            "after_c": ratio(length @ fit_c, capacitance, mostly) if mostly.any() else None,
            "source": sources[layer],
        })
    sums = []
    levels = [name for name, _, _ in args.level]
    for label, mask in [(level, np.array([row[0] == level for row in rows])) for level in levels] + \
            [("all, signal", signal), ("all, clock", clock), ("all", np.ones(len(rows), dtype=bool))]:
        sums.append((label, int(mask.sum()),
                     ratio(length @ before_r + before_via, resistance, mask),
                     ratio(length @ fit_r + via_ohms, resistance, mask),
                     ratio(length @ before_c, capacitance, mask),
                     ratio(length @ fit_c, capacitance, mask)))

    # Wire values for estimates without layers: each class's extracted totals over its routed length
    wires = {}
    for kind, mask in (("signal", signal), ("clock", clock)):
        metres = length[mask].sum()
        wires[kind] = ((resistance[mask] - via_ohms[mask]).sum() / metres, capacitance[mask].sum() / metres)

    levels_text = ", ".join(f"{name} ({def_path}, {spef_path})" for name, def_path, spef_path in args.level)
    with open(args.tcl, "w") as tcl:
        tcl.write("# Wire RC per layer fitted to the sign-off's typical extraction; generated by scripts/rc_fit.py\n")
        tcl.write(f"# (make rc-fit) from {len(rows)} nets of {', '.join(levels)}. Do not edit.\n")
        tcl.write("# Units are kohm/um and pF/um, and kohm for a cut.\n")
        for index, layer in enumerate(used):
            tcl.write(f"set_layer_rc -layer {layer} -resistance {fit_r[index] / 1e3:.5E} "
                      f"-capacitance {max(fit_c[index], 1e-10):.5E}\n")
        for kind in ("signal", "clock"):
            tcl.write(f"set_wire_rc -{kind} -resistance {wires[kind][0] / 1e3:.5E} -capacitance {wires[kind][1]:.5E}\n")
        tcl.write("\n")
        for cut in CUTS:
            tcl.write(f"set_layer_rc -via {cut} -resistance {CUT_OHMS[cut] / 1e3:.5E}\n")

    def cell(value, digits=3):
        return "--" if value is None else f"{value:.{digits}f}"

    with open(args.rst, "w") as rst:
        rst.write(".. Generated by scripts/rc_fit.py (make rc-fit); do not edit.\n\n")
        rst.write(f"Fitted over {int(signal.sum())} signal nets of {', '.join(levels)}; "
                  f"ratios over the signal nets with at least {MOSTLY:.0%} of their length on the layer.\n\n")
        rst.write(".. list-table:: Unit wire values, platform and fitted, and flow over sign-off\n")
        rst.write("   :header-rows: 1\n\n")
        header = ["layer", "length share", "nets", "platform R (ohm/um)", "fitted R (ohm/um)", "R ratio before",
                  "R ratio after", "platform C (fF/um)", "fitted C (fF/um)", "C ratio before", "C ratio after"]
        rst.write("   * - " + "\n     - ".join(header) + "\n")
        for entry in table:
            note = "" if entry["source"] == "setRC.tcl" else " (LEF)"
            values = [entry["layer"], f"{entry['share']:.1%}", str(entry["nets"]),
                      f"{entry['platform_r']:.4f}{note}", f"{entry['fit_r']:.4f}",
                      cell(entry["before_r"]), cell(entry["after_r"]),
                      f"{entry['platform_c'] * 1e3:.4f}{note}", f"{entry['fit_c'] * 1e3:.4f}",
                      cell(entry["before_c"]), cell(entry["after_c"])]
            rst.write("   * - " + "\n     - ".join(values) + "\n")
        rst.write("\n.. list-table:: Sums over nets, flow over sign-off\n")
        rst.write("   :header-rows: 1\n\n")
        header = ["nets", "count", "R before", "R after", "C before", "C after"]
        rst.write("   * - " + "\n     - ".join(header) + "\n")
        for label, count, *ratios in sums:
            rst.write("   * - " + "\n     - ".join([label, str(count)] + [f"{value:.3f}" for value in ratios]) + "\n")
        rst.write("\n.. list-table:: Wire values without layers (set_wire_rc)\n")
        rst.write("   :header-rows: 1\n\n")
        rst.write("   * - class\n     - platform R (ohm/um)\n     - new R (ohm/um)\n"
                  "     - platform C (fF/um)\n     - new C (fF/um)\n")
        for kind in ("signal", "clock"):
            old = platform_wires.get(kind, (float("nan"), float("nan")))
            rst.write(f"   * - {kind}\n     - {old[0]:.4f}\n     - {wires[kind][0]:.4f}\n"
                      f"     - {old[1] * 1e3:.4f}\n     - {wires[kind][1] * 1e3:.4f}\n")
        rst.write("\n.. list-table:: Cut resistance, sign-off's and fitted freely beside the layers (ohm)\n")
        rst.write("   :header-rows: 1\n\n")
        rst.write("   * - cut\n     - platform\n     - sign-off\n     - free fit\n     - cuts\n")
        for index, cut in enumerate(CUTS):
            count = cuts[signal, index].sum()
            if count == 0:
                continue
            rst.write(f"   * - {cut}\n     - {platform_cuts.get(cut, float('nan')):.1f}\n     - {CUT_OHMS[cut]:.1f}\n"
                      f"     - {free_cuts[cut]:.1f}\n     - {count:.0f}\n")
    print(open(args.rst).read())


if __name__ == "__main__":
    main()
