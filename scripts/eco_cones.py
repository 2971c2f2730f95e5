#!/usr/bin/env python3
"""Functional ECO: the cells that a resynthesized netlist adds to the final one."""

import argparse
import collections
import glob
import gzip
import os
import re
import subprocess
import sys

ASAP7_LIB = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
MACRO = re.compile(r"^fake")
TIE = re.compile(r"^TIE(HI|LO)")


class EcoError(Exception):
    pass


# netlist reading

def plain(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return token.strip()


def split_bits(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise EcoError(f"unread concatenation {expression[:60]}")
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(split_bits(part, widths))
        return bits
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)", expression)
    if constant:
        width = int(constant.group(1))
        digits = constant.group(3)
        value = int(digits, 2 if constant.group(2) == "b" else 16)
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
    name = plain(expression)
    ranged = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name)
    if ranged and not expression.startswith("\\"):
        base, high, low = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
    if name in widths and not expression.startswith("\\"):
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def split_top(text):
    parts = []
    depth = 0
    current = []
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.cells = {}
        self.ports = {}
        self.widths = {}
        self.aliases = []
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            declaration = re.match(r"^(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement)
            if declaration:
                kind = declaration.group(1)
                for name in declaration.group(5).split(","):
                    name = plain(name)
                    if declaration.group(2):
                        self.widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                    if kind in ("input", "output"):
                        self.ports[name] = kind
                continue
            assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement)
            if assign:
                self.aliases.append((assign.group(1), assign.group(2)))
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
            if not instance:
                raise EcoError(f"{path}: unread statement {statement[:80]}")
            master = instance.group(1)
            name = plain(instance.group(2))
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:[^()]|\\\S+)*?)\s*\)(?=\s*,|\s*$)", instance.group(3)):
                pins[pin] = expression
            self.cells[name] = (master, pins)
        self.resolve(directions)

    def resolve(self, directions):
        # bit-level nets, with assign aliases folded into one name
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in self.aliases:
            left_bits = split_bits(left, self.widths)
            right_bits = split_bits(right, self.widths)
            if len(left_bits) != len(right_bits):
                raise EcoError(f"{self.path}: assign of unequal widths {left[:40]}")
            for target, source in zip(left_bits, right_bits):
                target, source = find(target), find(source)
                if target == source:
                    continue
                # ports and constants keep their names
                if target in self.port_bits() or source.startswith("1'b"):
                    parent[source if not source.startswith("1'b") else target] = target if not source.startswith("1'b") else source
                else:
                    parent[target] = source
        self.find = find
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                raise EcoError(f"{self.path}: no pin directions for {master}")
            for pin, expression in pins.items():
                bits = split_bits(expression, self.widths)
                width = len(bits)
                for index, bit in enumerate(bits):
                    key = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                    net = find(bit)
                    self.pins[(name, key)] = net
                    direction = directions[master].get(pin)
                    if direction is None:
                        raise EcoError(f"{self.path}: {master} has no pin {pin}")
                    if direction == "output":
                        if net in self.driver:
                            raise EcoError(f"{self.path}: net {net} has two drivers")
                        self.driver[net] = (name, key)
                    else:
                        self.loads[net].append((name, key))
        for port, kind in self.ports.items():
            for bit in split_bits(port, self.widths):
                net = find(bit)
                if kind == "input":
                    self.driver[net] = ("port", bit)
                else:
                    self.loads[net].append(("port", bit))

    def port_bits(self):
        if not hasattr(self, "_port_bits"):
            self._port_bits = set()
            for port in self.ports:
                self._port_bits.update(split_bits(port, self.widths))
        return self._port_bits


def pin_directions(lef_files):
    directions = collections.defaultdict(dict)
    for path in lef_files:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][re.sub(r"\[\d+\]$", "", pin)] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


# changed registers, by one induction step in yosys

def state_cell(master):
    return bool(SEQUENTIAL.match(master) or MACRO.match(master))


def escaped(name):
    return "\\" + name + " "


def comb_netlist(netlist, out_path, inputs, outputs):
    """The netlist's logic between its registers, with register outputs as inputs and register inputs as outputs."""
    ports = []
    lines = []
    for name in sorted(inputs):
        ports.append(("input", name))
    for name in sorted(outputs):
        ports.append(("output", name))
    driven = {}
    loaded = {}
    for (cell, key), net in netlist.pins.items():
        master = netlist.cells[cell][0]
        if not state_cell(master):
            continue
        label = f"{cell}__{key}"
        if netlist.driver.get(net) == (cell, key):
            driven[f"s__{label}"] = net
        else:
            loaded[f"d__{label}"] = net
    for bit in netlist.port_bits():
        net = netlist.find(bit)
        if netlist.ports.get(re.sub(r"\[\d+\]$", "", bit), netlist.ports.get(bit)) == "input":
            driven[f"p__{bit}"] = net
        else:
            loaded[f"o__{bit}"] = net
    for name, net in driven.items():
        if name in inputs:
            lines.append(f"  assign {escaped('n__' + net)} = {escaped(name)};")
    for name in outputs:
        if name in loaded:
            net = loaded[name]
            source = net if net.startswith("1'b") else escaped("n__" + net)
            lines.append(f"  assign {escaped(name)} = {source};")
        else:
            lines.append(f"  assign {escaped(name)} = 1'b0;")
    for cell, (master, pins) in netlist.cells.items():
        if state_cell(master):
            continue
        connections = []
        for pin in pins:
            net = netlist.pins[(cell, pin)]
            connections.append(f".{pin}({net if net.startswith(chr(49) + chr(39)) else escaped('n__' + net)})")
        lines.append(f"  {master} {escaped('c__' + cell)} ({', '.join(connections)});")
    with open(out_path, "w") as file:
        file.write("module markhor_hpe (" + ", ".join(escaped(name) for _, name in ports) + ");\n")
        for kind, name in ports:
            file.write(f"  {kind} {escaped(name)};\n")
        file.write("\n".join(lines) + "\nendmodule\n")
    return driven, loaded


def port_names(netlist):
    inputs, outputs = set(), set()
    for (cell, key), net in netlist.pins.items():
        if not state_cell(netlist.cells[cell][0]):
            continue
        if netlist.driver.get(net) == (cell, key):
            inputs.add(f"s__{cell}__{key}")
        else:
            outputs.add(f"d__{cell}__{key}")
    for bit in netlist.port_bits():
        if netlist.driver.get(netlist.find(bit)) == ("port", bit):
            inputs.add(f"p__{bit}")
        else:
            outputs.add(f"o__{bit}")
    return inputs, outputs


def changed_registers(old, new, work):
    """Register and memory inputs whose function of the register outputs and ports differs."""
    os.makedirs(work, exist_ok=True)
    old_inputs, old_outputs = port_names(old)
    new_inputs, new_outputs = port_names(new)
    inputs = old_inputs | new_inputs
    outputs = old_outputs | new_outputs
    comb_netlist(old, os.path.join(work, "old.v"), inputs, outputs)
    comb_netlist(new, os.path.join(work, "new.v"), inputs, outputs)
    libraries = sorted(glob.glob(f"{ASAP7_LIB}/asap7sc7p5t_*_[LRS]*VT_TT_nldm_*.lib*"))
    libraries = [path for path in libraries if "FAKE" not in path and "SRAM" not in path and "_SEQ_" not in path]
    plain_libraries = []
    for path in libraries:
        if path.endswith(".gz"):
            target = os.path.join(work, os.path.basename(path)[:-3])
            if not os.path.exists(target):
                with gzip.open(path, "rt") as source, open(target, "w") as copy:
                    copy.write(source.read())
            path = target
        plain_libraries.append(path)
    # The miter compares each pair of outputs; ABC's SAT sweep then merges
    # every node that it proves equal, so an unchanged output's compare
    # becomes a constant.
    script = os.path.join(work, "diff.ys")
    miter = os.path.join(work, "miter.blif")
    swept = os.path.join(work, "swept.blif")
    with open(script, "w") as file:
        for path in plain_libraries:
            file.write(f"read_liberty {path}\n")
        file.write(f"read_verilog {os.path.join(work, 'old.v')}\nrename markhor_hpe gold\n")
        file.write(f"read_verilog {os.path.join(work, 'new.v')}\nrename markhor_hpe gate\n")
        file.write("miter -equiv -flatten -make_outcmp gold gate miter\nhierarchy -top miter\n")
        file.write("flatten\ntechmap\nopt -fast\naigmap\nopt_clean\n")
        file.write(f"write_blif -impltf {miter}\n")
    log = os.path.join(work, "diff.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise EcoError(f"yosys failed ({log}): {result.stderr[-400:]}")
    abc_log = os.path.join(work, "sweep.log")
    result = subprocess.run(["yosys-abc", "-c", f"read_blif {miter}; strash; print_stats; fraig -C 10000; print_stats; write_blif {swept}"],
                            capture_output=True, text=True)
    open(abc_log, "w").write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(swept):
        raise EcoError(f"the SAT sweep failed ({abc_log})")
    outputs_seen = 0
    changed = set()
    blocks = open(swept).read().replace("\\\n", " ").split(".names")
    constant = set()
    for block in blocks[1:]:
        lines = [line.strip() for line in block.strip().split("\n") if line.strip() and not line.startswith(".")]
        signals = lines[0].split()
        if len(signals) == 1:
            constant.add(signals[0])
    header = open(swept).read().replace("\\\n", " ")
    outputs_line = re.search(r"^\.outputs (.*)$", header, flags=re.M)
    if not outputs_line:
        raise EcoError(f"no outputs in {swept}")
    for name in outputs_line.group(1).split():
        if not name.startswith("cmp_"):
            continue
        outputs_seen += 1
        if name not in constant:
            changed.add(name[4:])
    if outputs_seen != len(outputs):
        raise EcoError(f"{outputs_seen} compared outputs in {swept}, expected {len(outputs)}")
    summary = True
    return outputs_seen, changed, inputs - old_inputs


def split_label(label):
    cell, key = label[3:].rsplit("__", 1)
    return cell, key


def cones(old, new, changed, added):
    """New cells and endpoint connections that carry the changed and added registers' input cones."""
    endpoints = []
    new_registers = sorted({split_label(label)[0] for label in added if label.startswith("s__")})
    for label in sorted(changed):
        if not label.startswith("d__"):
            raise EcoError(f"a changed point is not a register or memory input: {label}")
        cell, key = split_label(label)
        if cell not in old.cells:
            continue
        endpoints.append((cell, key))
    for cell in new_registers:
        for (name, key), net in new.pins.items():
            if name == cell and new.driver.get(net) != (name, key):
                endpoints.append((cell, key))

    cells = {}
    references = {}

    def reference(net, pin=None):
        if net in references:
            return references[net]
        driver = new.driver.get(net)
        if driver is None:
            raise EcoError(f"net {net} of the new netlist has no driver")
        cell, key = driver
        if cell == "port":
            references[net] = ("port", key)
        elif state_cell(new.cells[cell][0]):
            if cell in new_registers:
                references[net] = ("net", net_name(net))
            elif cell not in old.cells:
                raise EcoError(f"{cell} drives {net} but is neither old nor new")
            else:
                references[net] = ("pin", cell, key)
        else:
            references[net] = ("net", net_name(net))
            master, pins = new.cells[cell]
            connections = []
            cells[cell] = (master, connections)
            for pin in pins:
                pin_net = new.pins[(cell, pin)]
                if new.driver.get(pin_net) == (cell, pin):
                    connections.append((pin, ("net", net_name(pin_net))))
                else:
                    connections.append((pin, reference(pin_net)))
        return references[net]

    sys.setrecursionlimit(100000)
    edits = []
    for cell, key in endpoints:
        net = new.pins[(cell, key)]
        master = new.cells[cell][0]
        if cell in new_registers and key == "CLK":
            # a leaf of the built tree, from a register on the same clock
            same = sorted(name for (name, pin), clock in new.pins.items()
                          if pin == "CLK" and clock == net and name in old.cells)
            if not same:
                raise EcoError(f"no old register shares the clock of {cell}")
            prefix = cell.split(".")[0]
            same.sort(key=lambda name: (not name.startswith(prefix), name))
            edits.append((cell, key, ("clock", same[0])))
        else:
            edits.append((cell, key, reference(net)))
    for cell in new_registers:
        master, pins = new.cells[cell]
        outputs = []
        for pin in pins:
            pin_net = new.pins[(cell, pin)]
            if new.driver.get(pin_net) == (cell, pin):
                outputs.append((pin, ("net", net_name(pin_net))))
        cells[cell] = (master, outputs)
    names = collections.Counter(net_name(net) for net in references if references[net][0] == "net")
    clashes = [name for name, count in names.items() if count > 1]
    if clashes:
        raise EcoError(f"new net names clash: {', '.join(clashes[:5])}")
    return cells, edits, new_registers


def net_name(net):
    return "eco1_" + re.sub(r"[^A-Za-z0-9_]", "_", net)


def tcl_word(text):
    return "{" + text + "}"


def tcl_reference(item):
    return "{" + " ".join(tcl_word(part) for part in item) + "}"


def write_edits(path, cells, edits, new_registers):
    with open(path, "w") as file:
        file.write("# Generated by scripts/eco_cones.py from the resynthesized netlist; do not edit.\n")
        file.write("set eco_registers {\n")
        for cell in new_registers:
            file.write(f"  {tcl_word(cell)}\n")
        file.write("}\nset eco_cells {\n")
        for cell, (master, connections) in sorted(cells.items()):
            name = cell if cell in new_registers else f"eco1_{cell}"
            pins = " ".join(f"{pin} {tcl_reference(item)}" for pin, item in connections)
            file.write(f"  {{{tcl_word(name)} {master} {{{pins}}}}}\n")
        file.write("}\nset eco_endpoints {\n")
        for cell, key, item in edits:
            file.write(f"  {{{tcl_word(cell)} {tcl_word(key)} {tcl_reference(item)}}}\n")
        file.write("}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="the released design's synthesized netlist")
    parser.add_argument("--new", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--edits", required=True, help="the Tcl list of cells and connections to write")
    args = parser.parse_args()
    lefs = sorted(glob.glob("/opt/orfs/flow/platforms/asap7/lef/*.lef"))
    directions = pin_directions(lefs)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    print(f"eco: old {len(old.cells)} cells, new {len(new.cells)} cells")
    count, changed, added = changed_registers(old, new, args.work)
    print(f"eco: {count} register and port inputs compared, {len(changed)} differ, {len(added)} new outputs")
    for name in sorted(changed):
        print(f"  changed {name}")
    for name in sorted(added):
        print(f"  new {name}")
    cells, edits, new_registers = cones(old, new, changed, added)
    write_edits(args.edits, cells, edits, new_registers)
    print(f"eco: {len(cells)} cells to add ({len(new_registers)} registers), {len(edits)} register inputs to connect")


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"eco: {error}", file=sys.stderr)
        sys.exit(1)
