#!/usr/bin/env python3
"""Apply the kit-update replacements to a gate-level netlist.

Instances, helper cells and their wires get the names that flow/common/kit_eco.tcl
gives them in the database. Everything else is copied as it stands.
"""
import argparse
import os
import re
import sys
from pathlib import Path

DECLARATIONS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
                "tri", "parameter", "localparam", "defparam"}
TOKENS = re.compile(r'\\\S+|/\*.*?\*/|//[^\n]*|"(?:[^"\\\n]|\\.)*"', re.S)
SEMICOLON = re.compile(r"\\\S+|;")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
SIMPLE = re.compile(r"[A-Za-z_][\w$]*$")
INSTANCE = re.compile(rf"({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(rf"\.\s*({IDENTIFIER})\s*\((.*)\)$", re.S)
INTERNAL = re.compile(r"n\d+$")
BRACKETS = re.compile(r"\\\S+|[()\[\]{},]")
ESCAPED_END = re.compile(r"\\\S+$")


class NetlistError(Exception):
    pass


def plain(identifier):
    """The name that an identifier stands for, without Verilog escaping."""
    return identifier[1:] if identifier.startswith("\\") else identifier


def verilog_name(name):
    return name if SIMPLE.match(name) else f"\\{name} "


def statements(text):
    """(start, end, code) of every statement up to its semicolon, with comments blanked."""
    def blank(match):
        token = match.group()
        return " " * len(token) if token.startswith(("/*", "//")) else token

    code_text = TOKENS.sub(blank, text)
    start = 0
    for match in SEMICOLON.finditer(code_text):
        if match.group() != ";":
            continue
        yield start, match.end(), code_text[start:match.start()]
        start = match.end()
    tail = code_text[start:].split()
    if tail and tail != ["endmodule"]:
        raise NetlistError(f"the text ends inside a statement ('{' '.join(tail)[:60]}'), so it is cut short")


def split_top(text):
    """Split at commas that are outside brackets, braces and escaped names."""
    parts = []
    depth = 0
    start = 0
    for match in BRACKETS.finditer(text):
        char = match.group()
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
            if depth < 0:
                break
        elif char == "," and depth == 0:
            parts.append(text[start:match.start()])
            start = match.end()
    if depth:
        raise NetlistError(f"unbalanced brackets in '{' '.join(text.split())[:80]}'")
    parts.append(text[start:])
    return [part.strip() for part in parts]


def pin_connections(name, body):
    """pin -> connected expression, as written, for named connections only."""
    connections = {}
    for part in split_top(body):
        if not part:
            continue
        match = CONNECTION.match(part)
        if not match:
            raise NetlistError(f"{name}: cannot read the connection '{' '.join(part.split())[:60]}'")
        net = match.group(2).strip()
        # an escaped name ends at white space, which must stay before the bracket
        connections[plain(match.group(1))] = net + " " if ESCAPED_END.search(net) else net
    return connections


def parse_statement(code):
    """('module', name), ('declare', [names]), ('instance', master, name, connections) or ('other', None)."""
    code = code.strip()
    while code.startswith("endmodule"):
        code = code[len("endmodule"):].strip()
    if not code:
        return ("other", None)
    keyword = code.split(None, 1)[0].split("(", 1)[0]
    if keyword == "module":
        return ("module", plain(code.split()[1].split("(", 1)[0]))
    if keyword in DECLARATIONS:
        names = []
        if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            rest = code[len(keyword):].strip()
            if rest.startswith("signed"):
                rest = rest[len("signed"):].strip()
            range_match = re.match(r"\[[^\]]*\]\s*", rest)
            if range_match:
                rest = rest[range_match.end():]
            names = [plain(part.split("=", 1)[0].split()[0]) for part in split_top(rest) if part]
        return ("declare", names)
    match = INSTANCE.match(code)
    if not match:
        raise NetlistError(f"unparsed statement '{' '.join(code.split())[:80]}'")
    name = plain(match.group(2))
    return ("instance", plain(match.group(1)), name, pin_connections(name, match.group(3)))


def read_instances(path):
    """Every instance of a netlist as (module, name, master), in file order."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise NetlistError(f"cannot read {path} ({error.strerror})")
    instances = []
    module = None
    for _, _, code in statements(text):
        parsed = parse_statement(code)
        if parsed[0] == "module":
            module = parsed[1]
        elif parsed[0] == "instance":
            if module is None:
                raise NetlistError(f"{path}: instance {parsed[2]} outside a module")
            instances.append((module, parsed[2], parsed[1]))
    if module is None:
        raise NetlistError(f"{path} holds no module")
    if not re.search(r"^\s*endmodule\b", text, re.M):
        raise NetlistError(f"{path} has no endmodule, so it is cut short")
    if not instances:
        raise NetlistError(f"{path} holds no instance")
    return instances


def read_swaps(path):
    """banned master -> ('swap', master) or ('split', [(master, [(pin, source)])])."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise NetlistError(f"cannot read {path} ({error.strerror})")
    swaps = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        where = f"{path}:{number}"
        if words[0] == "swap" and len(words) >= 3:
            replacement = ("swap", words[2])
        elif words[0] == "split" and len(words) >= 3:
            cells = []
            for word in words[2:]:
                if word == "width":
                    break
                master, _, connections = word.partition(":")
                pins = [connection.split("=") for connection in connections.split(",")]
                if not master or any(len(pin) != 2 or not all(pin) for pin in pins):
                    raise NetlistError(f"{where}: cannot read the split cell '{word}'")
                cells.append((master, [tuple(pin) for pin in pins]))
            if len(cells) < 2:
                raise NetlistError(f"{where}: a split needs at least two cells")
            if not any(source == "Y" and pin == "Y" for pin, source in cells[-1][1]):
                raise NetlistError(f"{where}: the last cell of the split does not drive Y")
            replacement = ("split", cells)
        else:
            raise NetlistError(f"{where}: cannot read '{line.strip()}'")
        if words[1] in swaps:
            raise NetlistError(f"{where}: {words[1]} is listed twice")
        swaps[words[1]] = replacement
    if not swaps:
        raise NetlistError(f"{path} holds no replacement")
    return swaps


def read_banned(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise NetlistError(f"cannot read {path} ({error.strerror})")
    banned = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 2:
            raise NetlistError(f"{path}:{number}: cannot read '{line.strip()}'")
        banned[words[0]] = words[1]
    if not banned:
        raise NetlistError(f"{path} lists no cell")
    return banned


def is_banned(master, banned):
    # xp33 is banned at every threshold, also the ones the update does not read
    return master in banned or ("_ASAP7_75t_" in master and "xp33" in master.split("_ASAP7_")[0])


def split_text(name, cells, connections, indent):
    """The wires and cells that replace one split instance, in the yosys layout."""
    lines = []
    wires = sorted({source for _, pins in cells for _, source in pins if INTERNAL.match(source)},
                   key=lambda source: int(source[1:]))
    for wire in wires:
        lines.append(f"{indent}wire {verilog_name(f'{name}_kit_{wire}')};")
    last = len(cells) - 1
    for index, (master, pins) in enumerate(cells):
        cell_name = name if index == last else f"{name}_kit_{index}"
        lines.append(f"{indent}{master} {verilog_name(cell_name)} (")
        pin_lines = []
        for pin, source in pins:
            if INTERNAL.match(source):
                net = verilog_name(f"{name}_kit_{source}")
            else:
                net = connections[source]
            pin_lines.append(f"{indent}  .{pin}({net})")
        lines.append(",\n".join(pin_lines))
        lines.append(f"{indent});")
    return "\n".join(lines)


def apply_swaps(text, swaps, banned):
    out = []
    position = 0
    counts = {"instances": 0, "swapped": 0, "split": 0, "added": 0, "wires": 0}
    by_master = {}
    unmatched = {}
    module = None
    taken = set()
    created = []
    for start, end, code in statements(text):
        parsed = parse_statement(code)
        if parsed[0] == "module":
            module = parsed[1]
            continue
        if parsed[0] == "declare":
            taken.update((module, name) for name in parsed[1])
            continue
        if parsed[0] != "instance":
            continue
        _, master, name, connections = parsed
        if module is None:
            raise NetlistError(f"instance {name} outside a module")
        taken.add((module, name))
        counts["instances"] += 1
        if master not in swaps:
            if is_banned(master, banned):
                unmatched.setdefault(master, []).append(name)
            continue
        by_master[master] = by_master.get(master, 0) + 1
        kind, replacement = swaps[master]
        leading = re.match(r"\s*", code).group()
        statement = text[start + len(leading):end]
        out.append(text[position:start + len(leading)])
        position = end
        if kind == "swap":
            master_token = re.match(IDENTIFIER, statement).group()
            out.append(replacement + statement[len(master_token):])
            counts["swapped"] += 1
            continue

        for _, pins in replacement:
            for pin, source in pins:
                if not INTERNAL.match(source) and not connections.get(source):
                    raise NetlistError(f"{name} ({master}): pin {source} is not connected")
        wires = {source for _, pins in replacement for _, source in pins if INTERNAL.match(source)}
        created += [(module, f"{name}_kit_{index}", name) for index in range(len(replacement) - 1)]
        created += [(module, f"{name}_kit_{wire}", name) for wire in wires]
        out.append(split_text(name, replacement, connections, leading.split("\n")[-1]).lstrip())
        counts["split"] += 1
        counts["added"] += len(replacement) - 1
        counts["wires"] += len(wires)
    out.append(text[position:])

    # a helper that meets an existing name would be merged with it
    for module, name, owner in created:
        if (module, name) in taken:
            raise NetlistError(f"{module}: {name}, made for the split of {owner}, is already in the netlist")
    return "".join(out), counts, by_master, unmatched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--swaps", required=True, type=Path)
    parser.add_argument("--banned", type=Path, help="the ban list (default: banned.txt beside the swaps)")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    banned_path = args.banned or args.swaps.parent / "banned.txt"
    try:
        swaps = read_swaps(args.swaps)
        banned = read_banned(banned_path)
        for master, (kind, replacement) in sorted(swaps.items()):
            news = [replacement] if kind == "swap" else [cell for cell, _ in replacement]
            for new in news:
                if is_banned(new, banned):
                    raise NetlistError(f"{args.swaps}: {master} is replaced by {new}, which is banned too")
        try:
            text = args.netlist.read_text()
        except OSError as error:
            raise NetlistError(f"cannot read {args.netlist} ({error.strerror})")
        if not re.search(r"^\s*module\b", text, re.M) or not re.search(r"^\s*endmodule\b", text, re.M):
            raise NetlistError(f"{args.netlist} is cut short or not Verilog")
        result, counts, by_master, unmatched = apply_swaps(text, swaps, banned)
        if unmatched:
            listed = ", ".join(f"{master} ({len(names)}, first {names[0]})" for master, names in sorted(unmatched.items()))
            raise NetlistError(f"{sum(len(names) for names in unmatched.values())} instances of banned cells"
                               f" have no replacement in {args.swaps}: {listed}")
        if counts["instances"] == 0:
            raise NetlistError(f"{args.netlist} holds no instance")
        for master, count in sorted(by_master.items()):
            kind = swaps[master][0]
            into = swaps[master][1] if kind == "swap" else " + ".join(cell for cell, _ in swaps[master][1])
            print(f"kit_swap_netlist: {count:6d} {master} {kind} {into}")
        temporary = args.out.with_name(args.out.name + ".tmp")
        args.out.parent.mkdir(parents=True, exist_ok=True)
        temporary.write_text(result)
        os.replace(temporary, args.out)
    except NetlistError as error:
        print(f"FAIL kit_swap_netlist: {error}")
        return 1
    banned_total = counts["swapped"] + counts["split"]
    print(f"PASS kit_swap_netlist: {counts['instances']} instances read, {banned_total} banned, {counts['swapped']} swapped,"
          f" {counts['split']} split with {counts['added']} cells and {counts['wires']} wires added, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
