#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shutil
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
GROUPS = ("SIMPLE", "AO", "OA", "INVBUF")

# wire capacitance factor by routing level (Metal N of the rules is MN)
CAP_SCALE = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.06, 5: 1.06, 6: 1.06, 7: 1.06}

# The averaged set_wire_rc estimates mix layers in an unknown share, so they
# take the larger factor to keep placement estimates on the safe side.
WIRE_SCALE = 1.10

CELL_HEADER = re.compile(r'^[ \t]*cell[ \t]*\([ \t]*"?([^")\s]+)"?[ \t]*\)[ \t]*\{', re.M)
LIBRARY_NAME = re.compile(r"library\s*\(\s*[^)\s]+\s*\)")
TEMPLATE_HEADER = re.compile(r"\b(lu_table_template|power_lut_template)\s*\(\s*(\w+)\s*\)\s*\{")
LIBERTY_TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|/\*.*?\*/|[{}]', re.S)

RULES_HEADER = re.compile(r"^Metal (\d+) (RESOVER|OVERUNDER|OVER|UNDER|DIAGUNDER)\b")
RULES_DIST = re.compile(r"^DIST count (\d+) width \S+$")

LAYER_RC = re.compile(r"^set_layer_rc -layer (M\d+) -resistance (\S+) -capacitance (\S+)$")
WIRE_RC = re.compile(r"^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)$")
VIA_RC = re.compile(r"^set_layer_rc -via V\d+ -resistance \S+$")


class KitError(Exception):
    pass


def one_file(pattern_dir, pattern):
    matches = sorted(pattern_dir.glob(pattern))
    if len(matches) != 1:
        raise KitError(f"{pattern_dir}/{pattern} matches {len(matches)} files, expected one")
    return matches[0]


def liberty_inputs(kit):
    lib_dir = kit / "lib" / "NLDM"
    files = []
    for corner in CORNERS:
        for group in GROUPS:
            for vt in ("LVT", "SLVT"):
                files.append(one_file(lib_dir, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib.gz"))
        # the top's SDC drives its inputs from BUFx2_ASAP7_75t_R
        files.append(one_file(lib_dir, f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_2*.lib.gz"))
        for vt in ("LVT", "SLVT"):
            files.append(one_file(lib_dir, f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"))
    return files


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def write_text(path, text):
    if path.suffix == ".gz":
        # mtime 0 keeps the bytes, and so the content stamps, repeatable
        with open(path, "wb") as raw, gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0) as handle:
            handle.write(text.encode())
    else:
        path.write_text(text)


def cell_groups(text, path):
    groups = []
    for header in CELL_HEADER.finditer(text):
        depth = 0
        for token in LIBERTY_TOKEN.finditer(text, header.end() - 1):
            if token.group() == "{":
                depth += 1
            elif token.group() == "}":
                depth -= 1
                if depth == 0:
                    break
        else:
            raise KitError(f"{path.name}: cell {header.group(1)} has no closing brace")
        end = token.end()
        if text.startswith("\n", end):
            end += 1
        if groups and header.start() < groups[-1][2]:
            raise KitError(f"{path.name}: cell {header.group(1)} lies inside {groups[-1][0]}")
        groups.append((header.group(1), header.start(), end))
    if not groups:
        raise KitError(f"{path.name}: no cell found")
    return groups


def ban_kind(name, body, slvt):
    if "xp33" in name.split("_ASAP7_")[0]:
        return "xp33"
    if not slvt:
        return None
    # an ICG holds its enable in a latch (statetable IQ), so it counts as one
    if "clock_gating_integrated_cell" in body:
        return "SLVT clock gate"
    if re.search(r"\blatch\s*\(", body):
        return "SLVT latch"
    if re.search(r"\bff\s*\(", body):
        return "SLVT flip-flop"
    return None


def update_liberty(source, target_dir, banned, banned_text):
    text = read_text(source)
    slvt = "_SLVT_" in source.name
    suffix = "_ASAP7_75t_SL" if slvt else None
    kept = []
    removed = []
    position = 0
    groups = cell_groups(text, source)
    for name, start, end in groups:
        if suffix and not name.endswith(suffix):
            raise KitError(f"{source.name}: cell {name} is not SLVT")
        kind = ban_kind(name, text[start:end], slvt)
        if kind:
            kept.append(text[position:start])
            position = end
            removed.append(name)
            banned.setdefault(name, kind)
            banned_text.append((source, text[:groups[0][1]], text[start:end]))
    kept.append(text[position:])
    total = len(groups)
    if len(removed) == total:
        return total, removed, None
    target = target_dir / source.name
    write_text(target, "".join(kept))
    left = len(cell_groups(read_text(target), target))
    if left != total - len(removed):
        raise KitError(f"{target.name}: {left} cells written, expected {total - len(removed)}")
    return total, removed, target


def header_templates(header, path):
    templates = {}
    for match in TEMPLATE_HEADER.finditer(header):
        end = header.find("}", match.end())
        if end < 0:
            raise KitError(f"{path.name}: template {match.group(2)} has no closing brace")
        templates[match.group(2)] = header[match.start():end + 1]
    return templates


# The banned cells of one corner, for tools that read a database from before
# the update. The first source's library header is kept, with the templates
# of the others that it lacks.
def write_banned_liberty(corner, entries, target):
    if not entries:
        raise KitError(f"no banned cell at {corner}")
    first_source, first_header, _ = entries[0]
    header = LIBRARY_NAME.sub(f"library (scu_kit_banned_{corner})", first_header, count=1)
    if header == first_header:
        raise KitError(f"{first_source.name}: no library name in its header")
    templates = header_templates(first_header, first_source)
    extra = []
    for source, source_header, _ in entries:
        for name, body in header_templates(source_header, source).items():
            if name not in templates:
                templates[name] = body
                extra.append("  " + body + "\n")
            elif re.sub(r"\s+", "", templates[name]) != re.sub(r"\s+", "", body):
                raise KitError(f"{source.name}: template {name} differs from the one already written")
    cells = [body for _, _, body in entries]
    write_text(target, header + "".join(extra) + "".join(cells) + "}\n")
    written = cell_groups(read_text(target), target)
    if len(written) != len(cells):
        raise KitError(f"{target.name}: {len(written)} cells written, expected {len(cells)}")
    return len(cells)


def scaled(value, factor):
    return "%.9g" % (float(value) * factor)


def update_rules(source, target):
    lines = source.read_text().splitlines()
    counts = {}
    layer = kind = None
    remaining = None
    out = []
    for number, line in enumerate(lines, 1):
        header = RULES_HEADER.match(line)
        dist = RULES_DIST.match(line)
        if header:
            layer, kind = int(header.group(1)), header.group(2)
        elif dist:
            if remaining is not None or layer is None:
                raise KitError(f"{source.name}:{number}: DIST outside a Metal table")
            remaining = int(dist.group(1))
        elif line == "END DIST":
            if remaining != 0:
                raise KitError(f"{source.name}:{number}: DIST count does not match its rows")
            remaining = None
        elif remaining is not None:
            fields = line.split()
            if len(fields) != 4 or remaining == 0:
                raise KitError(f"{source.name}:{number}: unparsed row '{line}'")
            remaining -= 1
            # columns are spacing, coupling, fringe and resistance, but RESOVER
            # rows hold spacings and resistance only and are kept
            factor = CAP_SCALE.get(layer, 1.0)
            if kind != "RESOVER" and factor != 1.0:
                fields[1] = scaled(fields[1], factor)
                fields[2] = scaled(fields[2], factor)
                line = " ".join(fields)
                counts[layer] = counts.get(layer, 0) + 1
        elif re.match(r"^[-0-9.]", line):
            raise KitError(f"{source.name}:{number}: row outside a DIST table")
        out.append(line)
    if remaining is not None:
        raise KitError(f"{source.name}: the last DIST table is not closed")
    missing = sorted(set(CAP_SCALE) - set(counts))
    if missing:
        raise KitError(f"{source.name}: no capacitance rows for Metal {missing}")
    target.write_text("\n".join(out) + "\n")
    return counts


def update_estimates(source, target, generator):
    out = [f"# {source.name} of the kit with the kit update's wire capacitance, written by {generator}"]
    layers = {}
    for number, line in enumerate(source.read_text().splitlines(), 1):
        layer_rc = LAYER_RC.match(line)
        wire_rc = WIRE_RC.match(line)
        if layer_rc:
            name, resistance, capacitance = layer_rc.groups()
            factor = CAP_SCALE.get(int(name[1:]), 1.0)
            line = f"set_layer_rc -layer {name} -resistance {resistance} -capacitance {float(capacitance) * factor:.9E}"
            layers[name] = factor
        elif wire_rc:
            use, resistance, capacitance = wire_rc.groups()
            line = f"set_wire_rc -{use} -resistance {resistance} -capacitance {float(capacitance) * WIRE_SCALE:.9E}"
            layers[use] = WIRE_SCALE
        elif not (VIA_RC.match(line) or line.startswith("#") or not line.strip()):
            raise KitError(f"{source.name}:{number}: unparsed line '{line}'")
        out.append(line)
    missing = [f"M{level}" for level in CAP_SCALE if f"M{level}" not in layers]
    if missing or "signal" not in layers or "clock" not in layers:
        raise KitError(f"{source.name}: no estimate for {missing or 'set_wire_rc'}")
    target.write_text("\n".join(out) + "\n")
    return layers


def main():
    parser = argparse.ArgumentParser(description="Write the kit update's views from the installed ASAP7 kit.")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--out", default="build/kit_update")
    parser.add_argument("--inputs", action="store_true", help="list the kit files read and stop")
    args = parser.parse_args()
    kit = Path(args.kit)
    out = Path(args.out)

    try:
        libs = liberty_inputs(kit)
        rules = kit / "rcx_patterns.rules"
        estimates = kit / "setRC.tcl"
        for path in (rules, estimates):
            if not path.is_file():
                raise KitError(f"{path} is missing")
        if args.inputs:
            print("\n".join(str(path) for path in libs + [rules, estimates]))
            return 0

        lib_dir = out / "lib"
        if lib_dir.exists():
            shutil.rmtree(lib_dir)
        lib_dir.mkdir(parents=True)

        # liberty
        banned = {}
        by_corner = {}
        banned_text = {}
        summary = []
        for source in libs:
            corner = next(name for name in CORNERS if f"_{name}_" in source.name)
            total, removed, target = update_liberty(source, lib_dir, banned, banned_text.setdefault(corner, []))
            by_corner.setdefault(corner, set()).update(removed)
            state = target.name if target else "not written, every cell is banned"
            summary.append(f"liberty {source.name}: {total} cells, {len(removed)} removed, {state}")
        if len({frozenset(names) for names in by_corner.values()}) != 1:
            raise KitError("the corners do not ban the same cells")

        # banned cells alone, per corner
        banned_dir = out / "banned"
        if banned_dir.exists():
            shutil.rmtree(banned_dir)
        banned_dir.mkdir()
        for corner in CORNERS:
            target = banned_dir / f"banned_{corner}.lib.gz"
            count = write_banned_liberty(corner, banned_text[corner], target)
            summary.append(f"liberty {target.name}: {count} banned cells")
        with open(out / "banned.txt", "w") as handle:
            for name in sorted(banned):
                handle.write(f"{name} {banned[name].replace(' ', '_')}\n")
        kinds = {}
        for kind in banned.values():
            kinds[kind] = kinds.get(kind, 0) + 1
        summary.append("banned cells: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))

        # extraction rules
        counts = update_rules(rules, out / "rcx_patterns.rules")
        for level in sorted(counts):
            summary.append(f"rules M{level}: capacitance x{CAP_SCALE[level]:.2f} on {counts[level]} rows, resistance kept")

        # flow estimates
        factors = update_estimates(estimates, out / "setRC.tcl", "scripts/kit_update.py")
        summary.append("estimates: " + ", ".join(f"{name} x{factor:.2f}" for name, factor in factors.items()))
    except (KitError, OSError) as error:
        print(f"FAIL kit_update: {error}")
        return 1

    (out / "kit_update.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    print(f"PASS kit_update: views written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
