#!/usr/bin/env python3
"""Replacement for every cell that the kit update bans.

For each banned cell, the allowed cell of the same function is chosen: the
same pin names and directions, the same output functions (or the same
flip-flop, latch or clock-gate body), then the nearest drive, the nearest
footprint and the same threshold voltage. A complex gate that the kit offers
only at xp33 is split into allowed gates of the same threshold voltage, and
the truth table of the split is compared with the banned cell's. The allowed
cells are those of the updated Liberty files, functions are read at TT and
footprints come from the kit's cell LEF. A banned cell without either
replacement is an error.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from kit_update import KitError, cell_groups, read_text  # noqa: E402

PIN_HEADER = re.compile(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
DIRECTION = re.compile(r'\bdirection\s*:\s*"?(\w+)"?\s*;')
FUNCTION = re.compile(r'\bfunction\s*:\s*"([^"]*)"\s*;')
STATE = re.compile(r'\b(ff|latch|statetable)\s*\(([^)]*)\)\s*\{([^}]*)\}')
DRIVE = re.compile(r"^(.*?)(xp\d+|x\d+(?:p\d+)?)[A-Za-z]*(_ASAP7_75t_(\w+))$")
VT_ORDER = {"L": 0, "SL": 1, "R": 2}

# Splits of the complex gates that exist only at xp33: helper gates drive
# the internal nets n0, n1, n2, and the last gate drives the cell's output.
SPLITS = {
    "A2O1A1Ixp33": [("AND2x2", "A=A1 B=A2 Y=n0"), ("OAI21xp5", "A1=n0 A2=B B=C Y=Y")],
    "AOI222xp33": [("AND2x2", "A=C1 B=C2 Y=n0"), ("AOI221xp5", "A1=A1 A2=A2 B1=B1 B2=B2 C=n0 Y=Y")],
    "OAI222xp33": [("OR2x2", "A=C1 B=C2 Y=n0"), ("OAI221xp5", "A1=A1 A2=A2 B1=B1 B2=B2 C=n0 Y=Y")],
    "AOI311xp33": [("AND2x2", "A=A1 B=A2 Y=n0"), ("AOI211xp5", "A1=n0 A2=A3 B=B C=C Y=Y")],
    "OAI311xp33": [("OR2x2", "A=A1 B=A2 Y=n0"), ("OAI211xp5", "A1=n0 A2=A3 B=B1 C=C1 Y=Y")],
    "AOI321xp33": [("AND2x2", "A=A1 B=A2 Y=n0"), ("AOI221xp5", "A1=n0 A2=A3 B1=B1 B2=B2 C=C Y=Y")],
    "OAI321xp33": [("OR2x2", "A=A1 B=A2 Y=n0"), ("OAI221xp5", "A1=n0 A2=A3 B1=B1 B2=B2 C=C Y=Y")],
    "AOI32xp33": [("AND2x2", "A=A1 B=A2 Y=n0"), ("AOI22xp5", "A1=n0 A2=A3 B1=B1 B2=B2 Y=Y")],
    "OAI32xp33": [("OR2x2", "A=A1 B=A2 Y=n0"), ("OAI22xp5", "A1=n0 A2=A3 B1=B1 B2=B2 Y=Y")],
    "AOI33xp33": [("AND3x1", "A=B1 B=B2 C=B3 Y=n0"), ("AOI31xp67", "A1=A1 A2=A2 A3=A3 B=n0 Y=Y")],
    "OAI33xp33": [("OR3x1", "A=B1 B=B2 C=B3 Y=n0"), ("OAI31xp67", "A1=A1 A2=A2 A3=A3 B=n0 Y=Y")],
    "AOI331xp33": [("AND2x2", "A=A1 B=A2 Y=n0"), ("AND3x1", "A=B1 B=B2 C=B3 Y=n1"),
                   ("AOI211xp5", "A1=n0 A2=A3 B=n1 C=C1 Y=Y")],
    "AOI332xp33": [("AND2x2", "A=A1 B=A2 Y=n0"), ("AND3x1", "A=B1 B=B2 C=B3 Y=n1"),
                   ("AOI221xp5", "A1=n0 A2=A3 B1=C1 B2=C2 C=n1 Y=Y")],
    "AOI333xp33": [("AND3x1", "A=A1 B=A2 C=A3 Y=n0"), ("AND3x1", "A=B1 B=B2 C=B3 Y=n1"),
                   ("AND3x1", "A=C1 B=C2 C=C3 Y=n2"), ("NOR3x1", "A=n0 B=n1 C=n2 Y=Y")],
    "OAI322xp33": [("OR2x2", "A=A1 B=A2 Y=n0"), ("OR2x2", "A=C1 B=C2 Y=n1"),
                   ("OAI221xp5", "A1=n0 A2=A3 B1=B1 B2=B2 C=n1 Y=Y")],
    "OAI331xp33": [("OR2x2", "A=A1 B=A2 Y=n0"), ("OR3x1", "A=B1 B=B2 C=B3 Y=n1"),
                   ("OAI211xp5", "A1=n0 A2=A3 B=n1 C=C1 Y=Y")],
    "OAI332xp33": [("OR2x2", "A=A1 B=A2 Y=n0"), ("OR3x1", "A=B1 B=B2 C=B3 Y=n1"),
                   ("OAI221xp5", "A1=C1 A2=C2 B1=n0 B2=A3 C=n1 Y=Y")],
    "OAI333xp33": [("OR3x1", "A=A1 B=A2 C=A3 Y=n0"), ("OR3x1", "A=B1 B=B2 C=B3 Y=n1"),
                   ("OR3x1", "A=C1 B=C2 C=C3 Y=n2"), ("NAND3x1", "A=n0 B=n1 C=n2 Y=Y")],
}


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise KitError("unbalanced braces")


def cell_signature(body):
    pins = []
    for header in PIN_HEADER.finditer(body):
        end = block_end(body, header.end() - 1)
        pin_body = body[header.end():end]
        # the pin's own attributes lie before its first nested group
        nested = pin_body.find("{")
        own = pin_body if nested < 0 else pin_body[:nested]
        direction = DIRECTION.search(own)
        function = FUNCTION.search(own)
        pins.append((header.group(1), direction.group(1) if direction else "?",
                     re.sub(r"\s+", "", function.group(1)) if function else ""))
    states = tuple(sorted((kind, re.sub(r"\s+", "", args), re.sub(r"\s+", "", inner))
                          for kind, args, inner in STATE.findall(body)))
    gating = "clock_gating_integrated_cell" in body
    return tuple(sorted(pins)), states, gating


def read_cells(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        for name, start, end in cell_groups(text, path):
            cells[name] = cell_signature(text[start:end])
    return cells


def read_widths(lef_paths):
    widths = {}
    for path in lef_paths:
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                widths[macro] = float(words[1])
            elif macro and len(words) == 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return widths


def drive_of(name):
    match = DRIVE.match(name)
    if not match:
        return None, None, None
    token = match.group(2)
    if token.startswith("xp"):
        value = float("0." + token[2:])
    else:
        value = float(token[1:].replace("p", "."))
    return match.group(1), value, match.group(4)


def evaluate(function, values):
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: str(int(values[match.group()])), function)
    if "^" in expression:
        raise KitError(f"exclusive or in {function}")
    expression = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return int(bool(eval(expression, {"__builtins__": {}})))


def outputs(signature):
    pins, _, _ = signature
    return [(pin, function) for pin, direction, function in pins if direction == "output"]


def split_of(name, original, allowed, widths):
    base, _, vt = drive_of(name)
    stages = SPLITS.get(name.split("_ASAP7_")[0])
    if not stages:
        return None
    inputs = [pin for pin, direction, _ in original[name][0] if direction == "input"]
    (output, function), = outputs(original[name])
    cells = []
    for family, connections in stages:
        master = f"{family}_ASAP7_75t_{vt}"
        if master not in allowed or master not in widths:
            raise KitError(f"{name}: split cell {master} is not allowed")
        pins = dict(item.split("=") for item in connections.split())
        cell_pins = {pin for pin, _, _ in allowed[master][0]}
        if set(pins) != cell_pins:
            raise KitError(f"{name}: split cell {master} has pins {sorted(cell_pins)}, not {sorted(pins)}")
        cells.append((master, pins))
    # every input combination through the split against the banned cell
    for code in range(1 << len(inputs)):
        values = {pin: (code >> bit) & 1 for bit, pin in enumerate(inputs)}
        for master, pins in cells:
            (cell_output, cell_function), = outputs(allowed[master])
            local = {pin: values[source] for pin, source in pins.items() if pin != cell_output}
            values[pins[cell_output]] = evaluate(cell_function, local)
        if values["Y"] != evaluate(function, values):
            raise KitError(f"{name}: split differs for inputs {values}")
    if output != "Y":
        raise KitError(f"{name}: output {output}, not Y")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, type=Path, help="the installed asap7 platform folder")
    parser.add_argument("--updated", required=True, type=Path, help="the folder that kit_update.py wrote")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    try:
        banned = {}
        for line in (args.updated / "banned.txt").read_text().splitlines():
            name, kind = line.split()
            banned[name] = kind
        if not banned:
            raise KitError("banned.txt lists no cell")
        kit_libs = sorted((args.kit / "lib" / "NLDM").glob("asap7sc7p5t_*_TT_nldm_2*.lib*"))
        kit_libs = [path for path in kit_libs if re.search(r"_(LVT|SLVT|RVT)_TT_", path.name)]
        updated_libs = sorted((args.updated / "lib").glob("asap7sc7p5t_*_TT_nldm_*.lib*"))
        if not kit_libs or not updated_libs:
            raise KitError("no TT Liberty file found")
        original = read_cells(kit_libs)
        allowed = read_cells(updated_libs)
        widths = read_widths(sorted((args.kit / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")))
        missing = [name for name in banned if name not in original]
        if missing:
            raise KitError(f"{len(missing)} banned cells have no TT Liberty entry, first {missing[0]}")
        lines = []
        unmatched = []
        for name in sorted(banned):
            if name not in widths:
                raise KitError(f"{name}: no LEF footprint")
            _, drive, vt = drive_of(name)
            candidates = []
            for other, signature in allowed.items():
                if other in banned or signature != original[name] or other not in widths:
                    continue
                _, other_drive, other_vt = drive_of(other)
                if drive is None or other_drive is None:
                    continue
                key = (abs(other_drive - drive), abs(widths[other] - widths[name]),
                       0 if other_vt == vt else 1 + VT_ORDER.get(other_vt, 9), other)
                candidates.append((key, other))
            if not candidates:
                cells = split_of(name, original, allowed, widths)
                if cells is None:
                    unmatched.append(name)
                    continue
                width = sum(widths[master] for master, _ in cells)
                parts = " ".join(master + ":" + ",".join(f"{pin}={source}" for pin, source in pins.items())
                                 for master, pins in cells)
                lines.append(f"split {name} {parts} width {widths[name]:.3f}->{width:.3f} {banned[name]}")
                continue
            candidates.sort()
            choice = candidates[0][1]
            lines.append(f"swap {name} {choice} drive {drive:g}->{drive_of(choice)[1]:g}"
                         f" width {widths[name]:.3f}->{widths[choice]:.3f} {banned[name]}")
        args.out.write_text("".join(line + "\n" for line in lines))
        if unmatched:
            raise KitError(f"{len(unmatched)} banned cells have no allowed cell of the same function: "
                           + " ".join(unmatched))
    except (KitError, OSError, ValueError) as error:
        print(f"FAIL kit_swap: {error}")
        return 1
    print(f"PASS kit_swap: {len(lines)} replacements written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
