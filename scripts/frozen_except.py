#!/usr/bin/env python3
"""Registers and outputs whose logic a split of the kit-update ECO changes.

A split replaces a banned gate by allowed gates of the same function: the
last one keeps the instance name and output net, the helpers are named
after it with _kit_N. Each split's output is traced forward through
combinational cells to the registers, macro inputs and output ports that it
reaches, and these are written as the [frozen] except list of
a sign-off configuration. A clock gate is traced through to the registers
that it clocks, since sign-off proves clock gates as enables and reports
their registers. Pin directions and sequential cells come from the updated
kit's Liberty. A split that reaches nothing is an error.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from kit_update import KitError, cell_groups, read_text  # noqa: E402

PIN_HEADER = re.compile(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
DIRECTION = re.compile(r'\bdirection\s*:\s*"?(\w+)"?\s*;')
CLOCK_GATE = re.compile(r"clock_gating_integrated_cell")
SEQUENTIAL = re.compile(r"\b(ff|latch|statetable)\s*\(")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\[\d+(?::\d+)?\]|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[(),.;{}=:]")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", re.S)
SPLIT_HELPER = re.compile(r"^(.*)_kit_\d+$")


def read_cells(lib_dir):
    cells = {}
    files = sorted(lib_dir.glob("*.lib*"))
    if not files:
        raise KitError(f"no Liberty file in {lib_dir}")
    for path in files:
        text = read_text(path)
        for name, start, end in cell_groups(text, path):
            body = text[start:end]
            outputs = set()
            for pin in PIN_HEADER.finditer(body):
                direction = DIRECTION.search(body, pin.end())
                if direction and direction.group(1) == "output":
                    outputs.add(pin.group(1))
            if CLOCK_GATE.search(body):
                kind = "gate"
            elif SEQUENTIAL.search(body):
                kind = "register"
            else:
                kind = "logic"
            cells[name] = (outputs, kind)
    return cells


def plain(name):
    return name[1:] if name.startswith("\\") else name


def connection_bits(words, widths, path, name, pin):
    if words and words[0] == "{":
        if words[-1] != "}":
            raise KitError(f"{path.name}: {name} pin {pin}: unclosed concatenation")
        words = words[1:-1]
    nets = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == ",":
            index += 1
            continue
        net = plain(word)
        if index + 1 < len(words) and words[index + 1].startswith("["):
            high, low = (int(value) for value in words[index + 1][1:-1].split(":"))
            step = -1 if high >= low else 1
            nets += [f"{net}[{bit}]" for bit in range(high, low + step, step)]
            index += 2
            continue
        if net in widths:
            nets += [f"{net}[{bit}]" for bit in widths[net]]
        else:
            nets.append(net)
        index += 1
    return nets


def read_netlist(path):
    text = COMMENT.sub(" ", path.read_text())
    tokens = TOKEN.findall(text)
    outputs = set()
    instances = {}
    assigns = []
    widths = {}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("module", "endmodule"):
            if token == "module":
                while tokens[index] != ";":
                    index += 1
            index += 1
            continue
        if token in ("input", "output", "inout", "wire"):
            kind = token
            bits = None
            index += 1
            while tokens[index] != ";":
                word = tokens[index]
                if word.startswith("["):
                    high, low = (int(value) for value in word[1:-1].split(":"))
                    bits = range(max(high, low), min(high, low) - 1, -1)
                elif word != ",":
                    if bits is not None:
                        widths[plain(word)] = bits
                    if kind == "output":
                        if bits is None:
                            outputs.add(plain(word))
                        else:
                            outputs.update(f"{plain(word)}[{bit}]" for bit in bits)
                index += 1
            index += 1
            continue
        if token == "assign":
            end = tokens.index(";", index)
            words = [word for word in tokens[index + 1:end] if word != "="]
            if len(words) != 2:
                raise KitError(f"{path.name}: unparsed assign {' '.join(tokens[index:end])}")
            assigns.append((plain(words[0]), plain(words[1])))
            index = end + 1
            continue
        # CELL NAME ( .PIN ( NET ) , ... ) ; where NET may be a bus or a concatenation
        master = token
        name = plain(tokens[index + 1])
        if tokens[index + 2] != "(":
            raise KitError(f"{path.name}: unparsed statement at {master} {name}")
        index += 3
        pins = {}
        while tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != "." or tokens[index + 2] != "(":
                raise KitError(f"{path.name}: {name}: unparsed connection at {tokens[index]}")
            pin = tokens[index + 1]
            end = tokens.index(")", index + 3)
            nets = connection_bits(tokens[index + 3:end], widths, path, name, pin)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in zip(range(len(nets) - 1, -1, -1), nets):
                    pins[f"{pin}[{bit}]"] = net
            index = end + 1
        if tokens[index + 1] != ";":
            raise KitError(f"{path.name}: {name} does not end with ;")
        index += 2
        instances[name] = (master, pins)
    return instances, outputs, assigns


def endpoints(instances, outputs, assigns, cells):
    sinks = {}
    for name, (master, pins) in instances.items():
        known = cells.get(master)
        for pin, net in pins.items():
            if known is None or pin not in known[0]:
                sinks.setdefault(net, []).append((name, pin))
    aliases = {}
    for left, right in assigns:
        aliases.setdefault(right, []).append(left)

    splits = sorted({SPLIT_HELPER.match(name).group(1) for name in instances if SPLIT_HELPER.match(name)})
    reached = {}
    for split in splits:
        if split not in instances:
            raise KitError(f"split {split} has helpers but no last gate")
        master, pins = instances[split]
        if master not in cells:
            raise KitError(f"split {split} is a {master}, which the updated kit lacks")
        start = [net for pin, net in pins.items() if pin in cells[master][0]]
        found = set()
        seen = set()
        while start:
            net = start.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.add(net)
            start.extend(aliases.get(net, []))
            for name, pin in sinks.get(net, []):
                master = instances[name][0]
                if master not in cells:
                    found.add(f"{name}/{pin}")
                elif cells[master][1] == "register":
                    found.add(name)
                else:
                    start.extend(net for out, net in instances[name][1].items() if out in cells[master][0])
        if not found:
            raise KitError(f"split {split} reaches no register, macro or output")
        reached[split] = found
    return reached


def main():
    parser = argparse.ArgumentParser(description="Write the [frozen] except list of a kit-update ECO.")
    parser.add_argument("--netlist", required=True, type=Path, help="the ECO's final netlist")
    parser.add_argument("--lib", required=True, type=Path, help="the updated kit's Liberty folder")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        cells = read_cells(args.lib)
        instances, outputs, assigns = read_netlist(args.netlist)
        reached = endpoints(instances, outputs, assigns, cells)
    except (KitError, OSError, IndexError, ValueError) as error:
        print(f"FAIL frozen_except {args.level}: {error}")
        return 1
    if not reached:
        print(f"FAIL frozen_except {args.level}: no split in {args.netlist}")
        return 1

    names = sorted(set().union(*reached.values()))
    lines = [
        f"# Registers, macro inputs and outputs of {args.level} whose logic a",
        "# split of the kit-update ECO changes. Written by scripts/frozen_except.py",
        "# from the ECO's final netlist; do not edit.",
        "[frozen]",
        "except = [",
    ]
    lines += [f'  "{name}",' for name in names]
    lines.append("]")
    args.out.write_text("\n".join(lines) + "\n")
    print(f"PASS frozen_except {args.level}: {len(reached)} splits reach {len(names)} registers and outputs, "
          f"written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
