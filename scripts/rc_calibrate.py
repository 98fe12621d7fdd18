#!/usr/bin/env python3
"""Clock wire R and C per layer, fitted to the extraction of a routed design.

Usage: rc_calibrate.py DEF SPEF SETRC OUT.tcl RUN_NAME

Each clock net's total capacitance and the sum of its resistors in the SPEF
are fitted, by non-negative least squares, to its wire length per layer (and
via count, for resistance) in the DEF. Units in OUT.tcl follow the kit's
setRC.tcl (kohm/um, fF/um).
"""

import re
import sys

import numpy as np

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
# nets shorter than this carry mostly pin and via parasitics
MIN_LENGTH_UM = 20.0


def def_clock_nets(path):
    """{net: (per-layer length in um, via count)} for USE CLOCK nets."""
    units = None
    nets = {}
    in_nets = False
    current = None
    lengths = None
    vias = 0
    clock = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
                continue
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                current = text.split()[1].replace("\\", "")
                lengths = dict.fromkeys(LAYERS, 0.0)
                vias = 0
                clock = False
            if current is None:
                continue
            if "+ USE CLOCK" in text:
                clock = True
            body = text
            for marker in ("+ ROUTED", "NEW"):
                if marker in body:
                    body = body.split(marker, 1)[1].strip()
                    break
            else:
                body = ""
            if body and "RECT" not in body:
                # layer, then points "( x y [extension] )" and via names
                layer = body.split()[0]
                last = None
                for token in re.findall(r"\([^)]*\)|[^\s()]+", body)[1:]:
                    if token.startswith("("):
                        x, y = token.strip("() ").split()[:2]
                        if last is not None:
                            x = last[0] if x == "*" else x
                            y = last[1] if y == "*" else y
                            if layer in lengths:
                                lengths[layer] += (abs(float(x) - float(last[0])) + abs(float(y) - float(last[1]))) / units
                        last = (x, y)
                    elif token not in (";", "+"):
                        vias += 1
            if text.endswith(";"):
                if clock:
                    nets[current] = (lengths, vias)
                current = None
    if units is None:
        raise SystemExit(f"{path}: no UNITS DISTANCE MICRONS")
    return nets


def spef_nets(path, wanted):
    """{net: (total capacitance in pF, sum of resistors in ohm)}."""
    names = {}
    found = {}
    section = None
    net = None
    cap_unit = res_unit = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_unit = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
                continue
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith("*D_NET") and " " in line.strip():
                    key, name = line.split(None, 1)
                    names[key] = name.strip().replace("\\", "")
                    continue
                if line.strip() == "":
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                name = names.get(key, key).replace("\\", "")
                net = name if name in wanted else None
                if net is not None:
                    found[net] = [float(total) * cap_unit, 0.0]
                section = "net"
                continue
            if net is None:
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*CAP") or line.startswith("*CONN"):
                section = "net"
                continue
            if line.startswith("*END"):
                net = None
                continue
            if section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    found[net][1] += float(fields[3]) * res_unit
    if cap_unit is None or res_unit is None:
        raise SystemExit(f"{path}: no *C_UNIT or *R_UNIT")
    return found


def kit_values(path):
    layers = {}
    clock = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            match = re.match(r"set_wire_rc -clock -resistance (\S+) -capacitance (\S+)", line)
            if match:
                clock = (float(match.group(1)), float(match.group(2)))
    return layers, clock


def nnls(matrix, target):
    """Non-negative least squares by active set, small and dense."""
    columns = matrix.shape[1]
    passive = []
    weights = np.zeros(columns)
    for _ in range(10 * columns):
        gradient = matrix.T @ (target - matrix @ weights)
        candidates = [index for index in range(columns) if index not in passive and gradient[index] > 1e-12]
        if not candidates:
            break
        passive.append(max(candidates, key=lambda index: gradient[index]))
        while True:
            solution = np.zeros(columns)
            solution[passive] = np.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if all(solution[index] > 0 for index in passive):
                weights = solution
                break
            ratio = min(weights[index] / (weights[index] - solution[index])
                        for index in passive if solution[index] <= 0)
            weights = weights + ratio * (solution - weights)
            passive = [index for index in passive if weights[index] > 1e-15]
    return weights


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    def_path, spef_path, setrc_path, out_path, run = sys.argv[1:]
    routed = def_clock_nets(def_path)
    extracted = spef_nets(spef_path, set(routed))
    used = [net for net in sorted(routed)
            if net in extracted and sum(routed[net][0].values()) >= MIN_LENGTH_UM]
    if len(used) < 50:
        raise SystemExit(f"only {len(used)} clock nets of {MIN_LENGTH_UM} um or more with parasitics: no fit")
    lengths = np.array([[routed[net][0][layer] for layer in LAYERS] for net in used])
    vias = np.array([[routed[net][1]] for net in used], dtype=float)
    capacitance = np.array([extracted[net][0] for net in used]) * 1e3  # fF
    resistance = np.array([extracted[net][1] for net in used])  # ohm
    share = lengths.sum(axis=0) / lengths.sum()
    fitted_c = nnls(lengths, capacitance)
    fitted_r = nnls(np.hstack([lengths, vias]), resistance)
    predicted_c = lengths @ fitted_c
    predicted_r = np.hstack([lengths, vias]) @ fitted_r
    error_c = np.abs(predicted_c - capacitance) / capacitance
    error_r = np.abs(predicted_r - resistance) / np.maximum(resistance, 1e-9)
    kit_layers, kit_clock = kit_values(setrc_path)

    print(f"clock nets: {len(routed)} in the DEF, {len(used)} of {MIN_LENGTH_UM:.0f} um or more fitted")
    print("layer  share  length_um  c_fit_fF/um  c_kit_fF/um  r_fit_ohm/um  r_kit_ohm/um")
    for index, layer in enumerate(LAYERS):
        kit_r, kit_c = kit_layers.get(layer, (float("nan"), float("nan")))
        print(f"{layer:5s}  {share[index]:5.3f}  {lengths[:, index].sum():9.0f}  {fitted_c[index]:11.4f}  "
              f"{kit_c:11.4f}  {fitted_r[index]:12.2f}  {kit_r * 1e3:12.2f}")
    print(f"via resistance fitted: {fitted_r[-1]:.2f} ohm a via")
    print(f"fit error, median and 90th percentile: capacitance {np.median(error_c):.1%} {np.percentile(error_c, 90):.1%}, "
          f"resistance {np.median(error_r):.1%} {np.percentile(error_r, 90):.1%}")
    # a layer that carries little clock wire is poorly determined: keep the
    # kit's value there
    chosen = {}
    for index, layer in enumerate(LAYERS):
        kit_r, kit_c = kit_layers[layer]
        if share[index] < 0.02 or fitted_c[index] <= 0 or fitted_r[index] <= 0:
            chosen[layer] = (kit_r, kit_c, "kit (under 2% of the clock wire or no fit)")
        else:
            chosen[layer] = (fitted_r[index] / 1e3, fitted_c[index], "fitted")
    clock_r = sum(share[index] * chosen[layer][0] for index, layer in enumerate(LAYERS))
    clock_c = sum(share[index] * chosen[layer][1] for index, layer in enumerate(LAYERS))
    print(f"clock wire, weighted by layer share: {clock_r * 1e3:.2f} ohm/um, {clock_c:.4f} fF/um "
          f"(kit: {kit_clock[0] * 1e3:.2f} ohm/um, {kit_clock[1]:.4f} fF/um)")

    with open(out_path, "w") as out:
        out.write(f"# Generated by scripts/rc_calibrate.py from the run {run}; do not edit.\n")
        out.write(f"# Clock-net wire R and C fitted to its extraction over {len(used)} clock nets of "
                  f"{MIN_LENGTH_UM:.0f} um or more.\n")
        out.write(f"# Fit error (median, 90th percentile): capacitance {np.median(error_c):.1%}, "
                  f"{np.percentile(error_c, 90):.1%}; resistance {np.median(error_r):.1%}, "
                  f"{np.percentile(error_r, 90):.1%}.\n")
        for index, layer in enumerate(LAYERS):
            resistance_value, capacitance_value, source = chosen[layer]
            out.write(f"# {layer}: {share[index]:.1%} of the clock wire, {source}\n")
        out.write("set rc_calibration_layers {\n")
        for layer in LAYERS:
            resistance_value, capacitance_value, _ = chosen[layer]
            out.write(f"  {layer} {{{resistance_value:.5e} {capacitance_value:.5e}}}\n")
        out.write("}\n")
        out.write(f"set rc_calibration_clock {{{clock_r:.5e} {clock_c:.5e}}}\n")


if __name__ == "__main__":
    main()
