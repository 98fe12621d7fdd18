#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
PASS_THROUGH = ("BUF", "HB")
INVERTING = ("INV",)


class NetlistError(Exception):
    pass


def fail(level, message):
    print(f"FAIL scan_shift {level}: {message}")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def split_connection(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise NetlistError(f"unparsed connection {text[:60]}")
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.assigns = []

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def parse_netlist(path, modules):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if "endmodule" not in text:
        raise NetlistError(f"{path} holds no module")
    for body in text.split("endmodule"):
        if not body.strip():
            continue
        statements = body.split(";")
        header = re.match(r"\s*module\s+(\S+)", statements[0])
        if not header:
            raise NetlistError(f"unparsed module header in {path}: {statements[0][:80]}")
        module = Module(header.group(1))
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if declaration:
                kind = declaration.group(1)
                width = None
                if declaration.group(2):
                    width = (int(declaration.group(3)), int(declaration.group(4)))
                if kind != "wire":
                    for name in declaration.group(5).split(","):
                        module.ports[net_name(name)] = (kind, width)
                continue
            assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assign:
                module.assigns.append((net_name(assign.group(1)), net_name(assign.group(2))))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise NetlistError(f"unparsed statement in {module.name}: {statement[:80]}")
            cell, name, pins = instance.groups()
            connections = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", pins):
                connections[pin] = split_connection(value)
            module.instances[net_name(name)] = (cell, connections)
        modules[module.name] = module


def read_directions(cell_models):
    outputs = {}
    current = None
    with open(cell_models) as handle:
        for line in handle:
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                current = found.group(1)
                outputs[current] = set()
                continue
            found = re.match(r"\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)", line)
            if found and current:
                outputs[current].add(found.group(1))
    return outputs


class Tracer:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.graphs = {}
        self.cache = {}

    def bit_connections(self, module, cell, connections):
        # expand bus pins of hierarchical instances, most significant first
        result = {}
        child = self.modules.get(cell)
        for pin, nets in connections.items():
            if child and pin in child.ports and child.ports[pin][1] is not None:
                bits = child.port_bits(pin)
                if len(nets) == 1 and len(bits) > 1:
                    nets = self.expand_vector(module, nets[0], len(bits))
                if len(nets) != len(bits):
                    raise NetlistError(f"{cell} pin {pin} has {len(bits)} bits, {len(nets)} connected")
                for bit, net in zip(bits, nets):
                    result[bit] = net
            elif len(nets) == 1:
                result[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    result[f"{pin}[{bit}]"] = net
        return result

    def expand_vector(self, module, name, width):
        found = re.match(r"(\S+)\[(\d+):(\d+)\]$", name)
        if found:
            high, low = int(found.group(2)), int(found.group(3))
            step = -1 if high >= low else 1
            return [f"{found.group(1)}[{bit}]" for bit in range(high, low + step, step)]
        if name in module.ports:
            return module.port_bits(name)
        raise NetlistError(f"cannot expand {name} in {module.name}")

    def graph(self, module_name):
        if module_name in self.graphs:
            return self.graphs[module_name]
        module = self.modules[module_name]
        loads = {}
        drivers = {}
        pins = {}
        for name, (cell, connections) in module.instances.items():
            bits = self.bit_connections(module, cell, connections)
            pins[name] = bits
            if cell in self.modules:
                child = self.modules[cell]
                output_pins = {bit for port, (kind, _) in child.ports.items() if kind == "output"
                               for bit in child.port_bits(port)}
            elif cell in self.outputs:
                output_pins = self.outputs[cell]
            else:
                output_pins = OUTPUT_PINS
            for pin, net in bits.items():
                if re.match(r"\d+'", net):
                    continue
                if pin in output_pins:
                    drivers.setdefault(net, []).append((name, pin))
                else:
                    loads.setdefault(net, []).append((name, pin))
        for target, source in module.assigns:
            drivers.setdefault(target, []).append(("assign", source))
            loads.setdefault(source, []).append(("assign", target))
        for net, found in drivers.items():
            if len(found) > 1:
                names = ", ".join(f"{inst}/{pin}" for inst, pin in found[:4])
                raise NetlistError(f"net {net} of {module_name} has {len(found)} drivers ({names})")
        self.graphs[module_name] = (module, loads, drivers, pins)
        return self.graphs[module_name]

    def reach(self, module_name, net, parity, found, seen):
        # scan inputs and scan outputs reached through buffers, inverters and assigns
        module, loads, _, pins = self.graph(module_name)
        if net in seen:
            return
        seen.add(net)
        if net.startswith("scan_out[") and net.split("[")[0] in module.ports:
            found.append(("port", net, parity))
        for name, pin in loads.get(net, []):
            if name == "assign":
                self.reach(module_name, pin, parity, found, seen)
                continue
            cell = module.instances[name][0]
            if cell.startswith("SDF") and pin == "SI":
                found.append(("flop", name, parity))
            elif cell.startswith(PASS_THROUGH) and pin == "A":
                self.reach(module_name, pins[name]["Y"], parity, found, seen)
            elif cell.startswith(INVERTING) and pin == "A":
                self.reach(module_name, pins[name]["Y"], parity ^ 1, found, seen)
            elif cell in self.modules and pin.startswith("scan_in["):
                found.append(("block", (name, pin), parity))

    def chain(self, module_name, index):
        # (flops, parity, members) from scan_in[index] to scan_out[index]
        key = (module_name, index)
        if key in self.cache:
            return self.cache[key]
        module, loads, _, pins = self.graph(module_name)
        net = f"scan_in[{index}]"
        target = f"scan_out[{index}]"
        if net not in loads and "scan_in" not in module.ports:
            raise NetlistError(f"{module_name} has no scan_in port")
        flops = 0
        parity = 0
        members = []
        visited = set()
        while True:
            found = []
            self.reach(module_name, net, 0, found, set())
            onward = [item for item in found if item[0] in ("flop", "block")]
            ends = [item for item in found if item[0] == "port"]
            if len(onward) == 1 and not ends:
                kind, where, step = onward[0]
                parity ^= step
                if where in visited:
                    raise NetlistError(f"chain {index} of {module_name} runs into itself at {where}")
                visited.add(where)
                if kind == "flop":
                    flops += 1
                    parity ^= 1
                    members.append(where)
                    net = pins[where]["QN"]
                else:
                    name, pin = where
                    cell = module.instances[name][0]
                    inner = int(re.search(r"\[(\d+)\]", pin).group(1))
                    length, inner_parity, _ = self.chain(cell, inner)
                    flops += length
                    parity ^= inner_parity
                    members.append(f"{name}:{inner}")
                    net = pins[name][f"scan_out[{inner}]"]
                continue
            if not onward and len(ends) == 1 and ends[0][1] == target:
                parity ^= ends[0][2]
                break
            where = members[-1] if members else net
            reached = ", ".join(f"{kind} {item}" for kind, item, _ in found[:4]) or "nothing"
            raise NetlistError(f"chain {index} of {module_name} is broken after {where}: it reaches {reached}")
        self.cache[key] = (flops, parity, members)
        return self.cache[key]


def build_cells(work, yosys):
    # behavioural cells from the kit's Liberty, plus the clock gate, which read_liberty leaves out
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    files = []
    for group in ("SIMPLE", "AO", "OA", "INVBUF"):
        for vt in ("LVT", "SLVT"):
            found = sorted(f for f in os.listdir(kit) if re.match(rf"asap7sc7p5t_{group}_{vt}_TT_nldm_2\d+\.lib\.gz$", f))
            if not found:
                raise NetlistError(f"no {group} {vt} Liberty in {kit}")
            files.append(os.path.join(kit, found[-1]))
    for vt in ("LVT", "SLVT"):
        files.append(os.path.join(kit, f"asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib"))
    cells = os.path.join(work, "cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {f};" for f in files) + f" write_verilog -noattr {cells}"
    result = subprocess.run([yosys, "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(cells):
        raise NetlistError(f"yosys could not read the kit Liberty: {result.stderr.strip()[-300:]}")
    with open(cells, "a") as handle:
        for vt in ("L", "SL"):
            handle.write(f"""
module ICGx1_ASAP7_75t_{vt} (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
""")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["scu_bank", "scu"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bank-netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--testbench", default="tb/scu_scan_tb.sv")
    parser.add_argument("--margin", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--timeout", type=int, default=1200)
    options = parser.parse_args()
    level = options.level
    start = time.time()
    os.makedirs(options.work, exist_ok=True)

    chains = 2 if level == "scu_bank" else 18
    netlists = [options.netlist]
    if level == "scu":
        if not options.bank_netlist:
            fail(level, "the top needs --bank-netlist")
        netlists.insert(0, options.bank_netlist)

    try:
        cells = build_cells(options.work, options.yosys)
        modules = {}
        for path in netlists:
            parse_netlist(path, modules)
        if level not in modules or (level == "scu" and "scu_bank" not in modules):
            raise NetlistError(f"module {level} or scu_bank missing from {', '.join(netlists)}")
        directions = read_directions(cells)
        physical = {}
        for module in modules.values():
            for name, (cell, connections) in module.instances.items():
                if cell in directions or cell in modules or cell == "fakeram_256x64":
                    continue
                if connections and not re.match(r"(ANTENNA|DECAP|FILL|TAPCELL)", cell):
                    raise NetlistError(f"no model of cell {cell} ({name})")
                physical.setdefault(cell, set()).update(connections)
        with open(cells, "a") as handle:
            for cell, pins in sorted(physical.items()):
                ports = ", ".join(f"input {pin}" for pin in sorted(pins))
                handle.write(f"\nmodule {cell} ({ports});\nendmodule\n")
        tracer = Tracer(modules, directions)
        lengths = []
        parities = []
        chained = set()
        for index in range(chains):
            length, parity, members = tracer.chain(level, index)
            if length == 0:
                raise NetlistError(f"chain {index} holds no flop")
            lengths.append(length)
            parities.append(parity)
            chained.update(member for member in members if ":" not in member)
        scan_flops = [name for name, (cell, _) in modules[level].instances.items() if cell.startswith("SDF")]
        if level == "scu":
            inner = [name for name, (cell, _) in modules["scu_bank"].instances.items() if cell.startswith("SDF")]
            banks = [name for name, (cell, _) in modules[level].instances.items() if cell == "scu_bank"]
            if len(banks) != 8:
                raise NetlistError(f"the top holds {len(banks)} partitions")
            for bank in range(8):
                if lengths[2 * bank] + lengths[2 * bank + 1] != len(inner):
                    raise NetlistError(f"chains {2 * bank} and {2 * bank + 1} hold {lengths[2 * bank] + lengths[2 * bank + 1]} of the partition's {len(inner)} scan flops")
        missing = [name for name in scan_flops if name not in chained]
        if missing:
            raise NetlistError(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    except NetlistError as error:
        fail(level, str(error))
    except (OSError, KeyError) as error:
        fail(level, f"cannot trace the chains: {error!r}")

    # stimulus and expected stream, one line per shift edge
    # a pattern of the longest chain plus the margin, then shifted out in full
    pattern = max(lengths) + options.margin
    cycles = pattern + max(lengths)
    generator = random.Random(options.seed)
    stimulus = [[generator.getrandbits(1) for _ in range(chains)] for _ in range(cycles)]
    expected = []
    compared = []
    for edge in range(cycles + 1):
        bits = 0
        mask = 0
        for chain in range(chains):
            if edge >= lengths[chain]:
                mask |= 1 << chain
                bits |= (stimulus[edge - lengths[chain]][chain] ^ parities[chain]) << chain
        expected.append(bits)
        compared.append(mask)
    digits = (chains + 3) // 4

    def write_hex(name, values):
        with open(os.path.join(options.work, name), "w") as handle:
            for value in values:
                handle.write(f"{value:0{digits}x}\n")

    write_hex("stimulus.hex", [sum(bit << chain for chain, bit in enumerate(row)) for row in stimulus])
    write_hex("expected.hex", expected)
    write_hex("compared.hex", compared)

    # build and run
    fakeram = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "fakeram_256x64.v")
    build = os.path.join(options.work, "obj")
    # eight copies of the partition are compiled once
    config = os.path.join(options.work, "scan.vlt")
    with open(config, "w") as handle:
        handle.write('`verilator_config\nno_inline -module "scu_bank"\n')
    # Verilator's DFG pass took most of the build time of the top, for no gain in a shift of a few thousand edges
    command = [options.verilator, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-SPECIFYIGN", "--top-module", "scu_scan_tb",
               "-j", "4", "--build-jobs", "4", "-O1", "-fno-dfg", "--Mdir", build, "-o", "scan_sim"]
    if level == "scu":
        command.append("+define+SCAN_TOP")
    command += [config, cells, fakeram] + netlists + [options.testbench]
    log = os.path.join(options.work, "verilator.log")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=options.timeout)
        except subprocess.TimeoutExpired:
            fail(level, f"verilator build timed out, see {log}")
        except OSError as error:
            fail(level, f"cannot run verilator: {error}")
    if result.returncode != 0:
        with open(log) as handle:
            errors = [line.strip() for line in handle if line.startswith("%Error")]
        fail(level, f"verilator build failed, see {log}: {errors[0] if errors else 'no error line'}")
    built = time.time()

    run_log = os.path.join(options.work, "simulation.log")
    arguments = [os.path.join(build, "scan_sim"), f"+cycles={cycles}",
                 f"+stimulus={options.work}/stimulus.hex", f"+expected={options.work}/expected.hex",
                 f"+compared={options.work}/compared.hex"]
    with open(run_log, "w") as handle:
        try:
            result = subprocess.run(arguments, stdout=handle, stderr=subprocess.STDOUT, timeout=options.timeout)
        except subprocess.TimeoutExpired:
            fail(level, f"simulation timed out, see {run_log}")
        except OSError as error:
            fail(level, f"cannot run the simulation: {error}")
    with open(run_log) as handle:
        output = handle.read()
    mismatches = [int(value) for value in re.findall(r"^chain \d+ mismatches (\d+)", output, re.M)]
    checked = [int(value) for value in re.findall(r"^chain \d+ compared (\d+)", output, re.M)]
    if result.returncode != 0 or "SCAN DONE" not in output or len(mismatches) != chains:
        fail(level, f"simulation did not finish, see {run_log}")
    for line in re.findall(r"^chain \d+ .*$", output, re.M):
        print(line)
    figure = ", ".join(str(length) for length in lengths)
    summary = (f"{chains} chains of {figure} flops, {sum(mismatches)} mismatches in {sum(checked)} bits "
               f"({len(scan_flops)} own scan flops, build {built - start:.0f} s, run {time.time() - built:.0f} s)")
    if sum(mismatches) or min(checked) < pattern:
        fail(level, summary)
    print(f"PASS scan_shift {level}: {summary}")


if __name__ == "__main__":
    main()
