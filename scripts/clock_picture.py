#!/usr/bin/env python3
"""Clock tree picture of a markhor_hpe database: each clock drawn from every driver to its loads."""

import argparse
import collections
import math
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from routed_picture import INK, PAPER, Canvas, PictureError, label_macro, legend_entry, load_design  # noqa: E402

CLOCKS = {
    "clk_core": 0xd62728,
    "clk_half": 0x1f77b4,
    "clk_qtr": 0x2ca02c,
    "clk_reg": 0x9467bd,
    "clk_scan": 0xff7f0e,
}
PORTS = {"clk_core": "clk_core", "clk_reg": "clk_reg", "clk_scan": "clk_scan"}
MUXES = {
    "u_clock_reset.u_core_mux.u_ao22": "clk_core",
    "u_clock_reset.u_half_mux.u_ao22": "clk_half",
    "u_clock_reset.u_qtr_mux.u_ao22": "clk_qtr",
    "u_clock_reset.u_reg_mux.u_ao22": "clk_reg",
}
FAINT = 0xe6e6e6
FAINT_EDGE = 0xc8c8c8
FAINT_TEXT = 0xa8a8a8

# The divider paths and the scan clock have no sinks of their own, so they are
# drawn as wide as a branch of this many registers.
TRUNK = 64

PASSING = re.compile(r"^(BUF|INV|CKINV|HB)")
GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(SDF|DFF|DLL|DHL)")


class Tree:
    def __init__(self):
        self.edges = []
        self.sinks = 0
        self.buffers = 0
        self.gates = set()
        self.muxes = set()
        self.dividers = set()


def connections(design):
    driver = {}
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for net in design.nets:
        for term in net.terms:
            if term.output:
                driver[net.name] = term
                if term.ref != "port":
                    outputs[term.ref].append(net.name)
            else:
                loads[net.name].append(term)
    return driver, loads, outputs


def trace(design):
    """Walk each clock from its port or mux through buffers and gates to the registers."""
    driver, loads, outputs = connections(design)
    by_name = {inst.name: ref for ref, inst in design.insts.items()}
    input_net = {}
    for net in design.nets:
        for term in net.terms:
            if term.ref != "port" and not term.output:
                input_net[(term.ref, term.pin)] = net.name

    roots = []
    for clock, port in PORTS.items():
        nets = [net.name for net in design.nets if any(t.ref == "port" and t.pin == port for t in net.terms)]
        if not nets:
            raise PictureError(f"no net on the {port} port")
        roots.append((clock, nets[0]))
    for mux, clock in MUXES.items():
        if mux not in by_name:
            raise PictureError(f"no clock mux {mux}")
        nets = outputs.get(by_name[mux])
        if not nets:
            raise PictureError(f"clock mux {mux} drives no net")
        roots.append((clock, nets[0]))

    trees = {clock: Tree() for clock in CLOCKS}
    seen = set()
    below = {}
    for clock, root in roots:
        tree = trees[clock]
        order = []
        pending = [root]
        while pending:
            net = pending.pop()
            if net in seen or net not in driver:
                continue
            seen.add(net)
            order.append(net)
            for term in loads[net]:
                if term.ref == "port":
                    continue
                inst = design.insts[term.ref]
                if inst.block or REGISTER.match(inst.master):
                    tree.sinks += 1
                elif inst.name in MUXES:
                    tree.muxes.add(term.ref)
                elif (GATE.match(inst.master) or PASSING.match(inst.master)) and outputs.get(term.ref):
                    if GATE.match(inst.master):
                        tree.gates.add(term.ref)
                    else:
                        tree.buffers += 1
                    pending.extend(outputs[term.ref])

        # Each edge carries the number of sinks below its load.
        for net in reversed(order):
            start = design.point(driver[net])
            total = 0
            for term in loads[net]:
                count = 0
                if term.ref != "port":
                    inst = design.insts[term.ref]
                    if inst.block or REGISTER.match(inst.master):
                        count = 1
                    elif inst.name in MUXES:
                        count = TRUNK
                    else:
                        count = sum(below.get(output, 0) for output in outputs.get(term.ref, []))
                total += count
                tree.edges.append((start, design.point(term), count))
            below[net] = total

    # dividers
    # Each divided clock is traced back from its mux input through the
    # inverters and buffers to the divider register.
    for mux, clock in MUXES.items():
        if clock in ("clk_core", "clk_reg"):
            continue
        ref, pin = by_name[mux], "A1"
        for _ in range(16):
            source = driver.get(input_net.get((ref, pin)))
            if source is None or source.ref == "port":
                raise PictureError(f"no divider behind {mux}")
            box = design.insts[ref].box
            trees[clock].edges.append((design.point(source), centre(box), TRUNK))
            inst = design.insts[source.ref]
            if REGISTER.match(inst.master):
                trees[clock].dividers.add(source.ref)
                break
            if not PASSING.match(inst.master):
                raise PictureError(f"{inst.name} ({inst.master}) between a divider and {mux}")
            ref, pin = source.ref, "A"
        else:
            raise PictureError(f"no divider within 16 cells of {mux}")

    for clock, tree in trees.items():
        if clock == "clk_scan":
            if not tree.muxes:
                raise PictureError("clk_scan reaches no clock mux")
        elif not tree.sinks:
            raise PictureError(f"{clock} reaches no register or memory")
    return trees


def tint(colour, share=0.4):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    mixed = [int(255 - (255 - channel) * share) for channel in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def label(canvas, box_layer, ink, words, x, y, size):
    margin = size * 0.3
    canvas.box(box_layer, (x - margin, y - margin, x + 0.85 * size * len(words) + margin, y + size + margin))
    canvas.text(ink, words, x, y, size)


def marker(canvas, layer, point, shape, radius):
    x, y = point
    if shape == "square":
        canvas.box(layer, (x - radius, y - radius, x + radius, y + radius))
    elif shape == "triangle":
        canvas.polygon(layer, [(x - radius, y - radius), (x + radius, y - radius), (x, y + radius)])
    else:
        canvas.polygon(layer, [(x - radius, y), (x, y - radius), (x + radius, y), (x, y + radius)])


def draw_clocks(design, trees, path, width):
    canvas = Canvas()
    die = design.die
    span = die[2] - die[0]
    size = span / 60

    # floorplan, faint
    macro = canvas.layer(FAINT, frame=FAINT_EDGE)
    names = canvas.layer(FAINT_TEXT)
    for inst in sorted(design.insts.values()):
        if inst.block:
            canvas.box(macro, inst.box)
            label_macro(canvas, names, inst, size, FAINT)
    outline = canvas.layer(FAINT_EDGE, frame=0x909090, width=2, frame_only=True)
    canvas.box(outline, die)

    # trees
    # Edges into a register are drawn in a light tint, and every other edge
    # is as wide as the log of the registers below it.
    leaf_layers = {clock: canvas.layer(tint(colour)) for clock, colour in CLOCKS.items()}
    branch_layers = {clock: canvas.layer(colour) for clock, colour in CLOCKS.items()}
    for clock, tree in trees.items():
        for start, end, count in tree.edges:
            if count <= 1:
                canvas.line(leaf_layers[clock], start, end, 0.15)
            else:
                canvas.line(branch_layers[clock], start, end, min(1.2, 0.1 + 0.1 * math.log2(count)))

    # clock centre
    # The centre is the mean location of the registers, as the clock centre
    # step takes it. The muxes move off it in the later tree steps.
    registers = [inst.box for inst in design.insts.values() if not inst.block and REGISTER.match(inst.master)]
    x = sum(box[0] for box in registers) / len(registers)
    y = sum(box[1] for box in registers) / len(registers)
    ring = canvas.layer(INK, frame=INK, width=2, frame_only=True)
    canvas.box(ring, (x - size * 1.5, y - size * 1.5, x + size * 1.5, y + size * 1.5))
    label_box = canvas.layer(PAPER, frame=FAINT_EDGE)
    ink = canvas.layer(INK, width=2)
    label(canvas, label_box, ink, "clock centre", x + size * 1.8, y - size * 2.2, size * 0.8)

    # clock cells
    marks = {clock: canvas.layer(colour, frame=INK, width=1) for clock, colour in CLOCKS.items()}
    radius = size * 0.45
    for clock, tree in trees.items():
        for ref in tree.gates:
            marker(canvas, marks[clock], centre(design.insts[ref].box), "square", radius)
        for ref in tree.dividers:
            marker(canvas, marks[clock], centre(design.insts[ref].box), "triangle", radius * 1.3)
    for inst in design.insts.values():
        if inst.name in MUXES:
            marker(canvas, marks[MUXES[inst.name]], centre(inst.box), "diamond", radius * 1.4)

    # clock ports
    # Ports within a few microns of each other share one label, placed inside
    # the die away from their edge.
    groups = []
    for clock, port in sorted(PORTS.items(), key=lambda item: design.ports[item[1]]):
        point = design.ports[port]
        marker(canvas, marks[clock], point, "square", radius * 0.8)
        if groups and abs(groups[-1][1][0] - point[0]) + abs(groups[-1][1][1] - point[1]) < size * 2:
            groups[-1][0].append(port)
        else:
            groups.append(([port], point))
    for ports, (px, py) in groups:
        words = ", ".join(ports)
        length = 0.85 * size * 0.8 * len(words)
        gaps = {"north": die[3] - py, "south": py - die[1], "west": px - die[0], "east": die[2] - px}
        edge = min(gaps, key=gaps.get)
        if edge in ("north", "south"):
            tx = min(max(px - length / 2, die[0] + size), die[2] - size - length)
            ty = py - size * 1.8 if edge == "north" else py + size
        else:
            tx = px + size if edge == "west" else px - size - length
            ty = py - size * 0.4
        label(canvas, label_box, ink, words, tx, ty, size * 0.8)

    # legend
    x = die[2] + span * 0.03
    y = die[3] - size * 1.5
    canvas.text(ink, "clock trees, driver to loads", x, y, size)
    for clock in CLOCKS:
        tree = trees[clock]
        y -= size * 1.8
        if clock == "clk_scan":
            words = f"{clock}: port to {len(tree.muxes)} muxes"
        else:
            words = f"{clock}: {tree.sinks} sinks, {tree.buffers} buffers"
        legend_entry(canvas, branch_layers[clock], ink, words, x, y, size, swatch="line")
    y -= size * 3
    canvas.text(ink, "clock cells", x, y, size)
    neutral = canvas.layer(0xffffff, frame=INK, width=1)
    gates = sum(len(tree.gates) for tree in trees.values())
    for shape, words in (("square", f"clock gate, ICG ({gates})"), ("triangle", "divider register"),
                         ("diamond", "clock mux")):
        y -= size * 1.8
        marker(canvas, neutral, (x + size / 2, y + size / 2), shape, radius)
        canvas.text(ink, words, x + size * 1.5, y + size * 0.1, size * 0.8)
    y -= size * 3
    note = ["Sinks are register and memory clock pins.", "Line width grows with the sinks below",
            "an edge, and edges into a sink are light.", "In shift mode clk_scan drives every tree",
            "through the muxes."]
    for words in note:
        canvas.text(ink, words, x, y, size * 0.7)
        y -= size * 1.1

    y -= size * 2
    canvas.box(ink, (x, y, x + 20, y + size * 0.3))
    canvas.text(ink, "20 um", x + 22, y - size * 0.1, size * 0.7)

    frame = (die[0] - span * 0.01, die[1] - span * 0.01, die[2] + span * 0.42, die[3] + span * 0.01)
    return canvas.save(path, frame, width)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1300, help="picture width in pixels")
    parser.add_argument("--work", help="folder for the database dump (default: a temporary folder)")
    args = parser.parse_args()

    try:
        with tempfile.TemporaryDirectory() as scratch:
            design = load_design(args.odb, args.work or scratch)
            trees = trace(design)
            width, height = draw_clocks(design, trees, args.out, args.width)
    except PictureError as error:
        print(f"FAIL {error}")
        sys.exit(1)
    counts = ", ".join(f"{clock} {tree.sinks}" for clock, tree in trees.items())
    print(f"clock picture {args.out}: {width} x {height} px, sinks {counts}, "
          f"{os.path.getsize(args.out) // 1024} kB")


if __name__ == "__main__":
    main()
