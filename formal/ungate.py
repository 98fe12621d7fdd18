#!/usr/bin/env python3
import argparse
import json
import sys

GATE_CELL = "ICGx1_ASAP7_75t_L"
SRAM_CELL = "fakeram_256x64"
SRAM_PORTS = {
    "rd_out": ("sram_read_data", "input"),
    "ce_in": ("sram_chip_enable", "output"),
    "we_in": ("sram_write_enable", "output"),
    "addr_in": ("sram_address", "output"),
    "wd_in": ("sram_write_data", "output"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--enable", action="append", default=[], metavar="WRAPPER=VALUE",
                        help="replace the ENA of one scu_clock_gate instance by 1 or by one of its own wires")
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)
    module = design["modules"][args.top]
    cells = module["cells"]
    netnames = module["netnames"]

    overrides = dict(item.split("=", 1) for item in args.enable)

    # gated clock bit to clock and enable
    # ENA alone is taken, so the proof must hold the gate's SE (scan_en) at 0.
    gates = {}
    for name in [name for name, cell in cells.items() if cell["type"] == GATE_CELL]:
        cell = cells.pop(name)
        wrapper = name.rsplit(".", 1)[0]
        enable = cell["connections"]["ENA"]
        if wrapper in overrides:
            value = overrides.pop(wrapper)
            enable = ["1"] if value == "1" else netnames[f"{wrapper}.{value}"]["bits"]
        gates[cell["connections"]["GCLK"][0]] = (cell["connections"]["CLK"], enable)
    if overrides:
        sys.exit(f"no clock gate named {', '.join(overrides)}")

    converted = 0
    for cell in cells.values():
        if cell["type"] != "$dff" or cell["connections"]["CLK"][0] not in gates:
            continue
        clock, enable = gates[cell["connections"]["CLK"][0]]
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["connections"]["CLK"] = clock
        cell["connections"]["EN"] = enable
        cell["port_directions"]["EN"] = "input"
        converted += 1

    clocked = {bit for cell in cells.values() for bit in cell["connections"].get("CLK", [])}
    if clocked & set(gates):
        sys.exit("a gated clock still drives a cell other than a plain register")

    # SRAM pins as ports, so that a miter compares them and both copies read the same data
    srams = [name for name, cell in cells.items() if cell["type"] == SRAM_CELL]
    if len(srams) > 1:
        sys.exit(f"expected at most one {SRAM_CELL}, found {len(srams)}")
    for name in srams:
        sram = cells.pop(name)
        for pin, (port, direction) in SRAM_PORTS.items():
            module["ports"][port] = {"direction": direction, "bits": sram["connections"][pin]}

    design["modules"] = {args.top: module}
    with open(args.target, "w") as handle:
        json.dump(design, handle)
    print(f"{converted} registers behind {len(gates)} clock gates given enables, {len(srams)} SRAM cut out")


if __name__ == "__main__":
    main()
