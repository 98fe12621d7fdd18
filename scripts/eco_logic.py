#!/usr/bin/env python3
"""Frozen logic across the kit-update ECO, judged by instance name and master.

Fill, decap and tap cells hold no logic and are only counted. Connectivity is
not compared, because the sign-off's rtl check proves function.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from kit_swap_netlist import NetlistError, read_instances, read_swaps  # noqa: E402

SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
DRIVE = re.compile(r"^(.*?)(xp\d+|x\d+(?:p\d+)?)[A-Za-z]*$")
BUFFERS = ("BUF", "INV", "HB")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
SEQUENTIAL = ("SDF", "DFF", "ICG", "DHL", "DLL")
SHOW = 8


def family(master):
    """The cell name without its drive token and threshold suffix."""
    if not SUFFIX.search(master):
        return master
    base = SUFFIX.sub("", master)
    match = DRIVE.match(base)
    return match.group(1) if match else base


def is_standard(master):
    return SUFFIX.search(master) is not None


def is_buffer(master):
    return is_standard(master) and master.startswith(BUFFERS)


def is_physical(master):
    return is_standard(master) and master.startswith(PHYSICAL)


def is_sequential(master):
    return is_standard(master) and master.startswith(SEQUENTIAL)


def fits(expected, found):
    """'exact', 'resized' or None for a master that should be expected."""
    if found == expected:
        return "exact"
    if is_standard(expected) and is_standard(found) and family(found) == family(expected):
        return "resized"
    return None


def compare(start, eco, swaps):
    counts = {}
    problems = []

    def count(kind):
        counts[kind] = counts.get(kind, 0) + 1

    helpers = set()
    for key, master in start.items():
        module, name = key
        found = eco.get(key)
        kind, replacement = swaps.get(master, (None, None))
        if is_sequential(master):
            if found is None:
                problems.append(f"{name} ({master}) is gone, a sequential cell must stay")
                continue
            if family(found) != family(master):
                problems.append(f"{name} was {master}, now {found}, another sequential family")
                continue
        if is_physical(master):
            if found is None:
                count("fill removed")
            elif is_physical(found):
                count("fill kept")
            else:
                problems.append(f"{name} was {master}, now {found}, a logic cell in place of fill")
            continue
        if found is None:
            if is_buffer(master):
                count("buffer removed")
            else:
                problems.append(f"{name} ({master}) is gone")
            continue

        if kind == "swap":
            fit = fits(replacement, found)
            if fit:
                count("swapped" if fit == "exact" else "swapped, then resized")
            else:
                problems.append(f"{name} was {master}, now {found}, not {replacement} or its family")
            continue

        if kind == "split":
            last = len(replacement) - 1
            fit = fits(replacement[last][0], found)
            if not fit:
                problems.append(f"{name} was {master}, split, but is {found}, not {replacement[last][0]}")
            for index, (cell, _) in enumerate(replacement[:last]):
                helper = (module, f"{name}_kit_{index}")
                helpers.add(helper)
                helper_master = eco.get(helper)
                helper_fit = fits(cell, helper_master) if helper_master else None
                if helper_master is None:
                    problems.append(f"{name} was {master}, split, but its helper {helper[1]} is missing")
                elif not helper_fit:
                    problems.append(f"{helper[1]} is {helper_master}, not {cell}")
                if fit and helper_fit != "exact":
                    fit = "resized" if helper_fit else None
            if fit:
                count("split" if fit == "exact" else "split, then resized")
            continue

        fit = fits(master, found)
        if fit:
            count("same master" if fit == "exact" else "resized")
        else:
            problems.append(f"{name} was {master}, now {found}, another function")

    for key, master in eco.items():
        if master in swaps:
            problems.append(f"{key[1]} is still {master}, which the update bans")
        if key in start:
            continue
        if key in helpers:
            count("split helper")
        elif is_buffer(master):
            count("buffer added")
        elif is_physical(master):
            count("fill added")
        else:
            problems.append(f"{key[1]} ({master}) is new and is no buffer, split helper or fill")
    return counts, problems


def read_keyed(path):
    keyed = {}
    for module, name, master in read_instances(path):
        if (module, name) in keyed:
            raise NetlistError(f"{path}: instance {name} appears twice in {module}")
        keyed[(module, name)] = master
    return keyed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--start", required=True, type=Path, help="the signed-off netlist")
    parser.add_argument("--eco", required=True, type=Path, help="the netlist after the kit-update ECO")
    parser.add_argument("--swaps", required=True, type=Path)
    args = parser.parse_args()
    try:
        for path in (args.start, args.eco, args.swaps):
            if not path.is_file():
                raise NetlistError(f"{path} is missing")
        swaps = read_swaps(args.swaps)
        start = read_keyed(args.start)
        eco = read_keyed(args.eco)
    except NetlistError as error:
        print(f"FAIL eco_logic {args.level}: {error}")
        return 1

    counts, problems = compare(start, eco, swaps)
    print(f"eco_logic {args.level}: {len(start)} instances in {args.start}, {len(eco)} in {args.eco}")
    print(f"  {'kind':<24}{'instances':>10}  (fill stands for fill, decap and tap cells)")
    for kind in ("same master", "resized", "swapped", "swapped, then resized", "split", "split, then resized",
                 "split helper", "buffer removed", "buffer added", "fill kept", "fill removed", "fill added"):
        print(f"  {kind:<24}{counts.get(kind, 0):>10}")
    print(f"eco_logic {args.level}: names and masters only, connectivity is not compared"
          " (the sign-off's rtl check proves function)")
    if problems:
        for problem in problems[:SHOW]:
            print(f"  {problem}")
        print(f"FAIL eco_logic {args.level}: {len(problems)} problems, first {problems[0]}")
        return 1
    fill = sum(counts.get(kind, 0) for kind in ("fill kept", "fill removed"))
    kept = len(start) - fill - counts.get("buffer removed", 0)
    print(f"PASS eco_logic {args.level}: {kept} logic instances kept by name, {counts.get('split', 0) + counts.get('split, then resized', 0)}"
          f" split, {counts.get('buffer added', 0)} buffers added, {counts.get('buffer removed', 0)} removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
