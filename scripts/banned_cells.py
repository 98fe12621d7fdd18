#!/usr/bin/env python3
import argparse
import re
import sys

KINDS = ("xp33", "SLVT flip-flop", "SLVT latch", "SLVT clock gate")
DECLARATIONS = ("module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\((.*)\)$", re.S)


def fail(level, message):
    print(f"FAIL banned_cells {level}: {message}")
    sys.exit(1)


def read_banned(path, level):
    banned = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                kind = fields[1].replace("_", " ") if len(fields) == 2 else None
                if kind not in KINDS:
                    fail(level, f"{path}:{number}: unparsed line '{line.strip()}'")
                banned[fields[0]] = kind
    except OSError as error:
        fail(level, f"cannot read the ban list ({error})")
    if not banned:
        fail(level, f"{path} lists no cell")
    return banned


def read_instances(path, level):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(level, f"cannot read the netlist ({error})")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = len(re.findall(r"^\s*module\b", text, re.M))
    ends = len(re.findall(r"^\s*endmodule\b", text, re.M))
    if modules == 0 or modules != ends:
        fail(level, f"{path} has {modules} modules and {ends} endmodule lines, so it is cut short or not Verilog")
    instances = []
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement or statement.split(None, 1)[0] in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(level, f"unparsed statement '{' '.join(statement.split())[:80]}'")
        instances.append((match.group(1), match.group(2)))
    if not instances:
        fail(level, f"{path} has no instance")
    return instances


def main():
    parser = argparse.ArgumentParser(description="Fail on any cell that the kit update bans.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--banned", default="build/kit_update/banned.txt")
    parser.add_argument("--show", type=int, default=5)
    args = parser.parse_args()
    banned = read_banned(args.banned, args.level)
    instances = read_instances(args.netlist, args.level)

    cells = 0
    others = {}
    found = {kind: [] for kind in KINDS}
    masters = {kind: {} for kind in KINDS}
    for master, name in instances:
        if "_ASAP7_75t_" not in master:
            others[master] = others.get(master, 0) + 1
            continue
        cells += 1
        # xp33 is banned in every Vt, the ones the update does not read too
        kind = banned.get(master) or ("xp33" if "xp33" in master.split("_ASAP7_")[0] else None)
        if kind:
            found[kind].append(name)
            masters[kind][master] = masters[kind].get(master, 0) + 1

    left_out = ", ".join(f"{count} {master}" for master, count in sorted(others.items())) or "none"
    print(f"banned_cells {args.level}: {cells} standard-cell instances in {args.netlist} (taps, fill and decap included), left out: {left_out}")
    print(f"  {'kind':<17}{'instances':>10}  masters")
    for kind in KINDS:
        listed = ", ".join(f"{master} ({count})" for master, count in sorted(masters[kind].items())) or "-"
        print(f"  {kind:<17}{len(found[kind]):>10}  {listed}")
    total = sum(len(names) for names in found.values())
    if cells == 0:
        fail(args.level, "no standard cell in the netlist")
    if total:
        for kind in KINDS:
            for name in found[kind][:args.show]:
                print(f"  {kind}: {name}")
        counts = ", ".join(f"{len(found[kind])} {kind}" for kind in KINDS)
        fail(args.level, f"{total} banned instances ({counts})")
    print(f"PASS banned_cells {args.level}: no banned cell among {cells} standard-cell instances")


if __name__ == "__main__":
    main()
