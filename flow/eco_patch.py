#!/usr/bin/env python3
"""Coyote-TXS functional patch between two synthesized netlists"""

import argparse
import glob
import gzip
import hashlib
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "L", "H", "rd_out"}
LANE_GROUP = 512
ONE_SHARES = ["1/2", "1/4", "3/4", "1/8", "7/8", "1/32", "31/32", "1/2"]
WIDTH = LANE_GROUP * len(ONE_SHARES)
MASK = (1 << WIDTH) - 1
RARE = 4
INVERTER = "INVx1_ASAP7_75t_L"


class Netlist:
    """A flat gate-level netlist: ports, cells and the nets between them"""

    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.driver = {}
        self.loads = {}
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        if re.search(r"^\s*assign\b", text, re.M):
            sys.exit(f"eco_patch: {path} holds assign statements, which this reader does not take")
        self.header = re.search(r"module\s.*?;", text, re.S).group(0)
        self.declarations = []
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
            self.declarations.append(f"  {kind} {width}{names.strip()};")
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if width:
                    high, low = (int(v) for v in re.findall(r"\d+", width))
                    bits = [f"{name}[{i}]" for i in range(low, high + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        cell_pattern = re.compile(r"^  ([A-Za-z0-9_]+) (\\\S+ |[A-Za-z_][\w$]*) ?\((.*?)\n  \);", re.M | re.S)
        for master, name, body in cell_pattern.findall(text):
            if master in {"module", "wire", "input", "output"}:
                continue
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body.strip(), re.S):
                pins[pin] = self.bits(expression)
            self.cells[name.strip().lstrip("\\")] = {"master": master, "pins": pins}
        for port in self.inputs:
            self.driver[port] = ("port", port, 0)
        for name, cell in self.cells.items():
            for pin, bits in cell["pins"].items():
                for index, net in enumerate(bits):
                    if net is None or net.startswith("constant_"):
                        continue
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (name, pin, index)
                    else:
                        self.loads.setdefault(net, []).append((name, pin, index))
        for port in self.outputs:
            self.loads.setdefault(port, []).append(("port", port, 0))

    @staticmethod
    def bits(expression):
        """Split a connection into its nets, most significant first"""
        expression = expression.strip()
        if expression.startswith("{"):
            expression = expression[1:-1]
        bits = []
        for token in expression.split(","):
            token = token.strip()
            if not token:
                bits.append(None)
            elif re.fullmatch(r"\d+'[bh][01xz]", token):
                bits.append("constant_" + token[-1])
            else:
                bits.append(token)
        return bits


def read_functions(library_dir):
    """Each cell's output functions, from the slow corner's LVT Liberty"""
    functions = {}
    for path in glob.glob(f"{library_dir}/asap7sc7p5t_*_LVT_SS_nldm_*.lib*"):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            text = channel.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            cell = re.match(r'\s*"?(\w+)"?', block).group(1)
            for pin, body in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', block, re.S):
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', body)
                if function:
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b1\b", "MASK", expression)
                    functions.setdefault(cell, {})[pin] = compile(expression, cell, "eval")
    if not functions:
        sys.exit(f"eco_patch: no Liberty functions under {library_dir}")
    return functions


def function_of(functions, master):
    key = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_L", master)
    if key not in functions:
        sys.exit(f"eco_patch: no function for {master}")
    return functions[key]


def is_boundary(cell):
    master = cell["master"]
    return "_ASAP7_75t_" not in master or master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG"))


def register_name(name):
    return name.split("$")[0]


def leaf_value(*key):
    """Random values of a port or register output, in lane groups of several shares of ones, so that
    wide decodes such as a register index are met too"""
    stream = hashlib.shake_256("|".join(key).encode()).digest(LANE_GROUP // 8 * 5 * len(ONE_SHARES))
    words = [int.from_bytes(stream[i:i + LANE_GROUP // 8], "little") for i in range(0, len(stream), LANE_GROUP // 8)]
    group_mask = (1 << LANE_GROUP) - 1
    value = 0
    for group, share in enumerate(ONE_SHARES):
        ones, total = (int(v) for v in share.split("/"))
        draws = words[group * 5:group * 5 + 5]
        depth = {2: 1, 4: 2, 8: 3, 32: 5}[total]
        word = group_mask
        for draw in draws[:depth]:
            word &= draw
        if ones != 1:
            word = ~word & group_mask
        value |= word << (group * LANE_GROUP)
    return value


def signatures(netlist, functions):
    """Simulate the logic on one set of random values of the ports and register outputs"""
    values = {}
    constants = {"constant_0": 0, "constant_1": MASK, "constant_x": 0, "constant_z": 0}
    for net in list(netlist.driver) + list(netlist.loads):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current is None or current in constants:
                values[current] = constants.get(current, 0)
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if source is None:
                values[current] = leaf_value("undriven", current)
            elif source[0] == "port":
                values[current] = leaf_value("port", current)
            elif is_boundary(netlist.cells[source[0]]):
                name, pin, index = source
                values[current] = leaf_value("register", register_name(name), pin, str(index))
            else:
                cell = netlist.cells[source[0]]
                inputs = {p: b[0] for p, b in cell["pins"].items() if p not in OUTPUT_PINS}
                waiting = [n for n in inputs.values() if n not in values]
                if waiting:
                    stack.extend(waiting)
                    continue
                scope = {p: values[n] for p, n in inputs.items()}
                scope["MASK"] = MASK
                for pin, bits in cell["pins"].items():
                    if pin in OUTPUT_PINS and bits[0] is not None:
                        code = function_of(functions, cell["master"])[pin]
                        values[bits[0]] = eval(code, scope) & MASK
            stack.pop()
    return values


def boundary_sinks(netlist):
    """Every input pin of a register, clock gate or macro, and every output port"""
    sinks = {}
    for name, cell in netlist.cells.items():
        if is_boundary(cell):
            for pin, bits in cell["pins"].items():
                if pin not in OUTPUT_PINS:
                    for index, net in enumerate(bits):
                        sinks[(register_name(name), pin, index)] = net
    for port in netlist.outputs:
        sinks[("port", port, 0)] = port
    return sinks


def write_verilog(base, patch, path):
    """Write the base netlist with the patch applied"""
    cells = {name: {"master": cell["master"], "pins": {p: list(b) for p, b in cell["pins"].items()}}
             for name, cell in base.cells.items() if name not in patch["removed"]}
    for name, cell in patch["cells"].items():
        cells[name] = {"master": cell["master"], "pins": {p: [t] for p, t in cell["pins"].items()}}
    for name, master, pins in patch["registers"]:
        cells[name] = {"master": master, "pins": {p: [t] for p, t in pins.items()}}
    for instance, pin, index, net in patch["rewired"]:
        cells[instance]["pins"][pin][index] = net

    # Give each complemented port an inverter
    for cell in list(cells.values()):
        for bits in cell["pins"].values():
            for index, net in enumerate(bits):
                if net and net.startswith("~"):
                    name = "eco_invert_" + re.sub(r"\W", "_", net[1:])
                    cells.setdefault(name, {"master": INVERTER, "pins": {"A": [net[1:]], "Y": [name + "_net"]}})
                    bits[index] = name + "_net"
    ports = set(base.inputs) | set(base.outputs)
    nets = set()
    for cell in cells.values():
        for bits in cell["pins"].values():
            nets.update(b for b in bits if b and not b.startswith("constant_") and b not in ports)

    def spell(net):
        if net is None:
            return ""
        if net.startswith("constant_"):
            return "1'b" + net[-1]
        return net

    def instance(name):
        return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "

    with open(path, "w") as out:
        out.write("/* base netlist with the functional patch, written by flow/eco_patch.py */\n")
        out.write(base.header + "\n")
        out.write("\n".join(base.declarations) + "\n")
        for net in sorted(nets):
            out.write(f"  wire {net};\n")
        for name, cell in cells.items():
            connections = []
            for pin, bits in cell["pins"].items():
                text = spell(bits[0]) if len(bits) == 1 else "{ " + ", ".join(spell(b) for b in bits) + " }"
                connections.append(f"    .{pin}({text})")
            out.write(f"  {cell['master']} {instance(name)} (\n" + ",\n".join(connections) + "\n  );\n")
        out.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the frozen design's synthesized netlist")
    parser.add_argument("--new", required=True, help="the changed RTL's synthesized netlist")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--start-def", help="the start layout, whose cells are preferred as taps")
    parser.add_argument("--out", required=True, help="the patch, a readable list")
    parser.add_argument("--verilog", help="write the base netlist with the patch applied")
    parser.add_argument("--prefix", default="eco_", help="name prefix of new cells and nets")
    parser.add_argument("--boundary", choices=["registers", "any"], default="registers",
                        help="the base nets that the patch may take: ports and registers, or any equal net")
    arguments = parser.parse_args()

    print(f"eco_patch: reading {arguments.base} and {arguments.new}")
    functions = read_functions(arguments.liberty)
    base = Netlist(arguments.base)
    new = Netlist(arguments.new)
    print(f"eco_patch: {len(base.cells)} cells in the base, {len(new.cells)} in the changed netlist")
    in_start = None
    if arguments.start_def:
        text = open(arguments.start_def).read()
        components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
        in_start = {name.replace("\\", "") for name in re.findall(r"^\s*- (\S+) ", components, re.M)}
        print(f"eco_patch: {len(in_start)} cells in the start layout")

    # Simulate both netlists on the same random values of ports and registers
    base_values = signatures(base, functions)
    new_values = signatures(new, functions)

    # Pick one base net for each value, preferring ports, registers and cells the layout kept
    def preference(net):
        source = base.driver.get(net)
        if source is None:
            return 3
        if source[0] == "port" or is_boundary(base.cells[source[0]]):
            return 0
        if in_start is not None and source[0] not in in_start:
            return 2
        return 1

    # A net that is almost always 0 or 1 on the random values is taken from no other net, since a
    # rare condition can hide a difference
    def distinct(value):
        ones = bin(value).count("1")
        return RARE <= ones <= WIDTH - RARE

    # With the boundary at registers, the patch takes only ports and register outputs from the base,
    # so that it waits on none of the start's logic and loads no net inside a timed cone
    worst = 0 if arguments.boundary == "registers" else 1
    base_by_value = {}
    for net in sorted(base.driver, key=lambda n: (preference(n), n)):
        if preference(net) <= worst and distinct(base_values[net]):
            base_by_value.setdefault(base_values[net], net)
    base_registers = {register_name(n): n for n, c in base.cells.items() if is_boundary(c)}
    new_registers = {register_name(n): n for n, c in new.cells.items() if is_boundary(c)}

    # Find the sinks whose function changed, and the registers that the base lacks
    base_sinks = boundary_sinks(base)
    new_sinks = boundary_sinks(new)
    changed = []
    for key, net in sorted(new_sinks.items(), key=lambda item: str(item[0])):
        if key[0] != "port" and key[0] not in base_registers:
            continue
        if key not in base_sinks:
            sys.exit(f"eco_patch: {key} has no counterpart in the base")
        if new_values[net] != base_values[base_sinks[key]]:
            changed.append(key)
    added = sorted(set(new_registers) - set(base_registers))

    # Follow the new registers' outputs forward: what they reach is new, whatever the random values
    # show, since a rare condition (a register index, say) may keep them from any simulated value
    tainted = set()
    stack = [b for r in added for p, bits in new.cells[new_registers[r]]["pins"].items()
             if p in OUTPUT_PINS for b in bits if b]
    while stack:
        net = stack.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for name, pin, index in new.loads.get(net, []):
            if name == "port":
                continue
            cell = new.cells[name]
            if is_boundary(cell):
                key = (register_name(name), pin, index)
                if key[0] in base_registers and key not in changed:
                    changed.append(key)
                continue
            stack.extend(b for p, bits in cell["pins"].items() if p in OUTPUT_PINS for b in bits if b)
    for port in new.outputs:
        if port in tainted and ("port", port, 0) not in changed:
            changed.append(("port", port, 0))
    removed_registers = sorted(set(base_registers) - set(new_registers))
    if removed_registers:
        sys.exit(f"eco_patch: the change removes registers {removed_registers[:5]}, which this patch can't do")
    print(f"eco_patch: {len(changed)} register and port pins changed function, {len(added)} registers added")

    # Copy the fan-in cones up to the nets that the base has
    patch = {"cells": {}, "registers": [], "rewired": [], "removed": set()}
    new_nets = {}

    def new_net(net):
        if net not in new_nets:
            new_nets[net] = f"{arguments.prefix}net_{len(new_nets) + 1}"
        return new_nets[net]

    # A net equal to an input port or its complement, a reset through the netlist's own buffers
    # say, is taken from the port, where the layout has a tree of its own
    port_values = {}
    for port in new.inputs:
        port_values.setdefault(new_values[port], port)
        port_values.setdefault(MASK ^ new_values[port], "~" + port)

    def resolve(net):
        if net is None or net.startswith("constant_"):
            return net
        if net not in tainted and distinct(new_values[net]) and new_values[net] in port_values:
            return port_values[new_values[net]]
        if net not in tainted and new_values[net] in base_by_value:
            return base_by_value[new_values[net]]
        if net in new_nets:
            return new_nets[net]
        name, pin, index = new.driver[net]
        if name == "port":
            sys.exit(f"eco_patch: port {net} is missing from the base")
        cell = new.cells[name]
        if is_boundary(cell):
            return new_net(net)
        output = new_net(net)
        copy = {"master": cell["master"], "pins": {}, "source": name}
        patch["cells"][f"{arguments.prefix}cell_{len(patch['cells']) + 1}"] = copy
        for cell_pin, bits in sorted(cell["pins"].items()):
            copy["pins"][cell_pin] = new_net(bits[0]) if cell_pin in OUTPUT_PINS else None
        for cell_pin, bits in sorted(cell["pins"].items()):
            if cell_pin not in OUTPUT_PINS:
                copy["pins"][cell_pin] = resolve(bits[0])
        return output

    for register in added:
        cell = new.cells[new_registers[register]]
        pins = {p: new_net(b[0]) for p, b in sorted(cell["pins"].items()) if p in OUTPUT_PINS}
        patch["registers"].append((new_registers[register], cell["master"], pins))
    for register_entry in patch["registers"]:
        cell = new.cells[register_entry[0]]
        for cell_pin, bits in sorted(cell["pins"].items()):
            if cell_pin not in OUTPUT_PINS:
                register_entry[2][cell_pin] = resolve(bits[0])
    for key in changed:
        target = resolve(new_sinks[key])
        instance = base_registers.get(key[0], "port")
        patch["rewired"].append((instance, key[1], key[2], target))

    # Sweep the base cells that nothing reads once the pins are rewired
    detached = {(instance, pin, index) for instance, pin, index, _ in patch["rewired"]}
    stack = [net for key, net in base_sinks.items()
             if (base_registers.get(key[0], "port"), key[1], key[2]) not in detached]
    stack += [t for _, _, _, t in patch["rewired"]]
    for cell in patch["cells"].values():
        stack += [t for p, t in cell["pins"].items() if p not in OUTPUT_PINS]
    for _, _, pins in patch["registers"]:
        stack += [t for p, t in pins.items() if p not in OUTPUT_PINS]
    live = set()
    while stack:
        net = stack.pop()
        if net is None or net in live or net not in base.driver:
            continue
        live.add(net)
        source = base.driver[net]
        if source[0] != "port" and not is_boundary(base.cells[source[0]]):
            for cell_pin, bits in base.cells[source[0]]["pins"].items():
                if cell_pin not in OUTPUT_PINS:
                    stack.extend(bits)
    for name, cell in base.cells.items():
        outputs = [b for p, bits in cell["pins"].items() if p in OUTPUT_PINS for b in bits if b]
        if not is_boundary(cell) and outputs and not any(b in live for b in outputs):
            patch["removed"].add(name)

    # Write the patch as a list
    with open(arguments.out, "w") as out:
        out.write(f"# Functional patch from {arguments.base} to {arguments.new}, written by flow/eco_patch.py\n")
        out.write(f"# {len(patch['cells'])} cells and {len(patch['registers'])} registers added, "
                  f"{len(patch['removed'])} cells removed, {len(patch['rewired'])} pins rewired\n")
        out.write("# A net named with the prefix is new; any other is the base netlist's, named by its driver.\n")
        out.write("# A port name after ~ is that port's complement.\n")
        for name, master, pins in patch["registers"]:
            out.write(f"register {name} {master} " + " ".join(f"{p}={t}" for p, t in pins.items()) + "\n")
        for name, cell in patch["cells"].items():
            out.write(f"cell {name} {cell['master']} " + " ".join(f"{p}={t}" for p, t in cell["pins"].items()) +
                      f" from {cell['source']}\n")
        for instance, pin, index, target in patch["rewired"]:
            out.write(f"rewire {instance} {pin} {index} {target}\n")
        for name in sorted(patch["removed"]):
            out.write(f"remove {name} {base.cells[name]['master']}\n")

        # Name each base net by its driver, which the layout keeps
        drivers = set()
        for cell in patch["cells"].values():
            drivers.update(t for p, t in cell["pins"].items() if p not in OUTPUT_PINS)
        for _, _, pins in patch["registers"]:
            drivers.update(t for p, t in pins.items() if p not in OUTPUT_PINS)
        drivers.update(t for _, _, _, t in patch["rewired"])
        for net in sorted(d for d in drivers if d and not d.startswith("~") and d in base.driver):
            name, pin, index = base.driver[net]
            out.write(f"net {net} driver {name} {pin}\n")
    print(f"eco_patch: {len(patch['cells'])} cells and {len(patch['registers'])} registers added, "
          f"{len(patch['removed'])} cells removed, {len(patch['rewired'])} pins rewired, written to {arguments.out}")
    if arguments.verilog:
        write_verilog(base, patch, arguments.verilog)
        print(f"eco_patch: patched base netlist written to {arguments.verilog}")


if __name__ == "__main__":
    main()
