#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

EXPECTED = {"M1": 1.10, "M2": 1.10, "M3": 1.10, "M4": 1.06, "M5": 1.06, "M6": 1.06, "M7": 1.06,
            "M8": 1.0, "M9": 1.0, "Pad": 1.0}
WIRE_EXPECTED = 1.10
TOLERANCE = 1e-6
LEVEL_NAMES = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

CORNERS = ("SS", "TT", "FF")
LIBRARIES = [f"{group}_{vt}" for group in ("SIMPLE", "AO", "OA", "INVBUF") for vt in ("LVT", "SLVT")]
LIBRARIES += ["INVBUF_RVT", "SEQ_LVT"]


class Layer:
    def __init__(self):
        self.rows = 0
        self.ratios = []
        self.faults = {}

    def fault(self, what, number, detail=""):
        count, first, example = self.faults.get(what, (0, number, detail))
        self.faults[what] = (count + 1, first, example)

    @property
    def problems(self):
        return [f"{what} on {count} values from line {first}{' (' + example + ')' if example else ''}"
                for what, (count, first, example) in self.faults.items()]


def ratio_ok(ratio, expected):
    return abs(ratio - expected) <= TOLERANCE * expected


# extraction rules, row by row against the kit's
def compare_rules(kit_path, updated_path, problems):
    layers = {name: Layer() for name in LEVEL_NAMES}
    kit_lines = kit_path.read_text().splitlines()
    updated_lines = updated_path.read_text().splitlines()
    if len(kit_lines) != len(updated_lines):
        problems.append(f"rules have {len(updated_lines)} lines, the kit's {len(kit_lines)}")
        return layers
    layer = kind = None
    in_table = False
    for number, (old, new) in enumerate(zip(kit_lines, updated_lines), 1):
        header = re.match(r"^Metal (\d+) (\w+)", old)
        if header:
            layer, kind = LEVEL_NAMES[int(header.group(1)) - 1], header.group(2)
        if old.startswith("DIST count"):
            in_table = True
        elif old == "END DIST":
            in_table = False
        elif in_table:
            old_fields = [float(value) for value in old.split()]
            try:
                new_fields = [float(value) for value in new.split()]
            except ValueError:
                new_fields = []
            entry = layers[layer]
            if len(old_fields) != 4 or len(new_fields) != 4:
                entry.fault("unparsed rows", number)
                continue
            entry.rows += 1
            if new_fields[0] != old_fields[0] or new_fields[3] != old_fields[3]:
                entry.fault("spacing or resistance changed", number)
            capacitance = [1.0, 1.0] if kind == "RESOVER" else [EXPECTED[layer]] * 2
            for column, expected in zip((1, 2), capacitance):
                if old_fields[column] == 0.0:
                    if new_fields[column] != 0.0:
                        entry.fault("zero capacitance changed", number)
                    continue
                ratio = new_fields[column] / old_fields[column]
                if kind != "RESOVER":
                    entry.ratios.append(ratio)
                if not ratio_ok(ratio, expected):
                    entry.fault("capacitance wrong", number, f"x{ratio:.4f}")
            continue
        if old != new:
            problems.append(f"rules line {number} differs outside a table")
    return layers


# flow estimates, command by command against the kit's
def parse_estimates(path):
    values = {}
    for line in path.read_text().splitlines():
        layer_rc = re.match(r"^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$", line)
        wire_rc = re.match(r"^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)$", line)
        via_rc = re.match(r"^set_layer_rc -via (\S+) -resistance (\S+)$", line)
        if layer_rc:
            values[layer_rc.group(1)] = (float(layer_rc.group(2)), float(layer_rc.group(3)))
        elif wire_rc:
            values[wire_rc.group(1)] = (float(wire_rc.group(2)), float(wire_rc.group(3)))
        elif via_rc:
            values[via_rc.group(1)] = (float(via_rc.group(2)), None)
        elif line.strip() and not line.startswith("#"):
            raise ValueError(f"{path}: unparsed line '{line}'")
    return values


def liberty_cells(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return set(re.findall(r'^[ \t]*cell[ \t]*\([ \t]*"?([^")\s]+)"?[ \t]*\)', handle.read(), re.M))


def is_banned(name, library):
    return "xp33" in name.split("_ASAP7_")[0] or library.startswith("SEQ_SLVT")


# liberty: every kit cell kept but the banned ones, and the files read by sta
def compare_liberty(kit_lib, updated_lib, problems):
    rows = []
    for corner in CORNERS:
        kit_count = kept_count = banned_count = 0
        files = []
        for library in LIBRARIES + ["SEQ_SLVT"]:
            kit_files = sorted(kit_lib.glob(f"asap7sc7p5t_{library}_{corner}_nldm_2*.lib*"))
            if len(kit_files) != 1:
                problems.append(f"kit has {len(kit_files)} files for {library} {corner}")
                continue
            kit_cells = liberty_cells(kit_files[0])
            expected = {name for name in kit_cells if not is_banned(name, library)}
            updated_file = updated_lib / kit_files[0].name
            updated_cells = liberty_cells(updated_file) if updated_file.exists() else set()
            if updated_file.exists():
                files.append(updated_file)
            elif expected:
                problems.append(f"{updated_file.name} is missing")
            if updated_cells != expected:
                extra = sorted(updated_cells - expected)[:3]
                lost = sorted(expected - updated_cells)[:3]
                problems.append(f"{updated_file.name}: banned cells kept {extra}, allowed cells lost {lost}")
            kit_count += len(kit_cells)
            kept_count += len(updated_cells)
            banned_count += len(kit_cells) - len(expected)
        read = read_with_sta(files, problems, corner)
        rows.append((corner, len(files), kit_count, kept_count, banned_count, read))
    return rows


def read_with_sta(files, problems, corner):
    script = "".join(f"read_liberty {path}\n" for path in files)
    script += 'puts "lib_cells [llength [get_lib_cells */*]]"\n'
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run([os.environ.get("STA", "sta"), "-no_splash", "-exit", handle.name], capture_output=True, text=True, timeout=600)
        found = re.search(r"^lib_cells (\d+)$", result.stdout, re.M)
    except (OSError, subprocess.TimeoutExpired):
        found = None
    finally:
        os.unlink(handle.name)
    if not found:
        problems.append(f"sta did not read the {corner} Liberty files")
        return None
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser(description="Compare the kit update's views with the installed kit.")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--updated", default="build/kit_update")
    parser.add_argument("--rules", help="default: UPDATED/rcx_patterns.rules")
    parser.add_argument("--estimates", help="default: UPDATED/setRC.tcl")
    args = parser.parse_args()
    kit = Path(args.kit)
    updated = Path(args.updated)
    rules = Path(args.rules or updated / "rcx_patterns.rules")
    estimates = Path(args.estimates or updated / "setRC.tcl")
    problems = []
    for path in (kit / "rcx_patterns.rules", kit / "setRC.tcl", rules, estimates, updated / "lib"):
        if not path.exists():
            print(f"FAIL kit_update_check: {path} is missing")
            return 1

    layers = compare_rules(kit / "rcx_patterns.rules", rules, problems)
    try:
        kit_rc = parse_estimates(kit / "setRC.tcl")
        new_rc = parse_estimates(estimates)
    except ValueError as error:
        print(f"FAIL kit_update_check: {error}")
        return 1
    if set(kit_rc) != set(new_rc):
        problems.append(f"estimates set {sorted(new_rc)}, the kit's {sorted(kit_rc)}")

    print(f"rules {rules}, estimates {estimates}, against {kit}")
    print(f"{'layer':<7}{'expected':>9}{'rows':>7}{'rules C min':>13}{'rules C max':>13}"
          f"{'rules R':>9}{'set_layer_rc C':>16}{'R':>9}  result")
    failed = []
    for name in LEVEL_NAMES:
        entry = layers[name]
        expected = EXPECTED[name]
        low = f"x{min(entry.ratios):.6f}" if entry.ratios else "-"
        high = f"x{max(entry.ratios):.6f}" if entry.ratios else "-"
        resistance = "changed" if "spacing or resistance changed" in entry.faults else "kept"
        line_problems = list(entry.problems)
        if expected != 1.0 and not entry.ratios:
            line_problems.append("no capacitance row compared")
        estimate_c = estimate_r = "-"
        if name in kit_rc and name in new_rc:
            (old_r, old_c), (new_r, new_c) = kit_rc[name], new_rc[name]
            estimate_c = f"x{new_c / old_c:.6f}"
            estimate_r = "kept" if new_r == old_r else "changed"
            if not ratio_ok(new_c / old_c, expected):
                line_problems.append(f"set_layer_rc capacitance x{new_c / old_c:.4f}")
            if new_r != old_r:
                line_problems.append("set_layer_rc resistance changed")
        elif expected != 1.0:
            line_problems.append("no set_layer_rc")
        result = "ok" if not line_problems else "FAIL " + line_problems[0]
        if line_problems:
            failed.append(f"{name} {'; '.join(line_problems)}")
        print(f"{name:<7}{'x%.2f' % expected:>9}{entry.rows:>7}{low:>13}{high:>13}"
              f"{resistance:>9}{estimate_c:>16}{estimate_r:>9}  {result}")

    for name in sorted(set(kit_rc) & set(new_rc)):
        if name in EXPECTED:
            continue
        (old_r, old_c), (new_r, new_c) = kit_rc[name], new_rc[name]
        expected = WIRE_EXPECTED if old_c is not None else None
        line_problems = []
        if new_r != old_r:
            line_problems.append("resistance changed")
        if expected and not ratio_ok(new_c / old_c, expected):
            line_problems.append(f"capacitance x{new_c / old_c:.4f}")
        if new_c is None and old_c is not None:
            line_problems.append("capacitance dropped")
        command = "set_wire_rc" if expected else "via"
        scale = f"x{new_c / old_c:.6f}" if expected else "-"
        result = "ok" if not line_problems else "FAIL " + line_problems[0]
        if line_problems:
            failed.append(f"{command} {name} {line_problems[0]}")
        print(f"{name:<7}{'x%.2f' % expected if expected else '-':>9}{'':>7}{'':>13}{'':>13}{'':>9}"
              f"{scale:>16}{'kept' if new_r == old_r else 'changed':>9}  {result}  ({command})")

    print(f"{'corner':<7}{'files':>6}{'kit cells':>11}{'kept':>6}{'banned':>8}{'read by sta':>13}")
    for corner, files, kit_count, kept, banned, read in compare_liberty(kit / "lib" / "NLDM", updated / "lib", problems):
        if read is not None and read != kept:
            problems.append(f"sta read {read} cells at {corner}, the files hold {kept}")
        print(f"{corner:<7}{files:>6}{kit_count:>11}{kept:>6}{banned:>8}{read if read is not None else 'no':>13}")

    failed += problems
    if failed:
        print(f"FAIL kit_update_check: {len(failed)} failed, " + " | ".join(failed[:6]))
        return 1
    print("PASS kit_update_check: capacitance x1.10 on M1 to M3 and x1.06 on M4 to M7, resistance kept, "
          "banned cells removed and every other cell kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
