#!/usr/bin/env python3
"""Layout picture of a routed markhor_hpe database: memories, keep-out and standard cells by unit."""

import argparse
import collections
import os
import subprocess
import sys
import tempfile

# The drawing needs KLayout's Python module. When this interpreter lacks it,
# the script starts again under $PYTHON_EXE, which has it.
try:
    import klayout.db as kdb
    import klayout.lay as klay
except ImportError:
    other = os.environ.get("PYTHON_EXE")
    again = "MARKHOR_PICTURE_REEXEC" in os.environ
    if other and not again and os.path.realpath(other) != os.path.realpath(sys.executable):
        os.environ["MARKHOR_PICTURE_REEXEC"] = "1"
        os.execv(other, [other] + sys.argv)
    print("FAIL no klayout Python module in this interpreter or in $PYTHON_EXE")
    sys.exit(1)

UNITS = {
    "u_hop_pipeline": 0xd62728,
    "u_recirc_merge": 0x1f77b4,
    "u_generator": 0x9467bd,
    "u_loss_jitter": 0xff7f0e,
    "u_register_port": 0x17becf,
    "u_ingress_gearbox": 0x2ca02c,
    "u_clock_reset": 0xe377c2,
}
NEUTRAL = 0xc4c4c4
MACRO = 0x4a5560
KEEPOUT = 0xb00000
INK = 0x000000
PAPER = 0xffffff

# Nets wider than this (resets, scan enable, test mode) reach every unit and
# would carry one unit's colour into all the others.
UNIT_NET_LIMIT = 24

# Cells that the flow adds (tree, repair, hold and port buffers) stay grey.
FLOW_CELL_PREFIXES = ("clkbuf", "clkload", "place", "fanout", "hold", "input", "output", "rebuffer", "split",
                      "load_slew", "wire", "clone", "markhor_", "scan_lockup", "scan_out_gate")

DUMP_TCL = r"""
read_db {%(odb)s}
set block [ord::get_db_block]
set out [open {%(dump)s} w]
set scale [expr {double([$block getDbUnitsPerMicron])}]
proc box {rect} {
  global scale
  return [format "%%.3f %%.3f %%.3f %%.3f" [expr {[$rect xMin] / $scale}] [expr {[$rect yMin] / $scale}] \
    [expr {[$rect xMax] / $scale}] [expr {[$rect yMax] / $scale}]]
}
proc centre {rect} {
  global scale
  return [format "%%.3f %%.3f" [expr {([$rect xMin] + [$rect xMax]) / 2.0 / $scale}] \
    [expr {([$rect yMin] + [$rect yMax]) / 2.0 / $scale}]]
}

puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"
foreach blockage [$block getBlockages] {
  puts $out "blockage [box [$blockage getBBox]]"
}
foreach obstruction [$block getObstructions] {
  set rect [$obstruction getBBox]
  puts $out "obstruction [[$rect getTechLayer] getName] [box $rect]"
}

# instances
# Fillers, taps and decaps are counted only.
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    incr physical
    continue
  }
  set kind [expr {[$master isBlock] ? "block" : "cell"}]
  puts $out "inst [$inst getId] [$inst getName] $name $kind [box [$inst getBBox]]"
}
puts $out "physical $physical"

foreach bterm [$block getBTerms] {
  puts $out "port [$bterm getName] [$bterm getIoType] [centre [$bterm getBBox]]"
}

# nets
# A terminal is inst-id/pin/direction, with the pin centre on a memory.
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} continue
  set terms {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set direction [expr {[$iterm isOutputSignal] ? "O" : "I"}]
    set term "[$inst getId]/[[$iterm getMTerm] getName]/$direction"
    if {[[$inst getMaster] isBlock]} {
      append term "/[string map {{ } ,} [centre [$iterm getBBox]]]"
    }
    lappend terms $term
  }
  foreach bterm [$net getBTerms] {
    set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "I" : "O"}]
    lappend terms "port/[$bterm getName]/$direction"
  }
  puts $out "net [$net getName] $type [join $terms { }]"
}
close $out
"""


class PictureError(Exception):
    pass


Inst = collections.namedtuple("Inst", "name master block box")
Term = collections.namedtuple("Term", "ref pin output point")
Net = collections.namedtuple("Net", "name kind terms")


class Design:
    def __init__(self):
        self.die = None
        self.core = None
        self.blockages = []
        self.obstructions = []
        self.insts = {}
        self.ports = {}
        self.nets = []
        self.physical = 0

    def point(self, term):
        if term.point:
            return term.point
        if term.ref == "port":
            return self.ports[term.pin]
        box = self.insts[term.ref].box
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def dump_database(odb, work):
    if not os.path.isfile(odb):
        raise PictureError(f"no file {odb}")
    dump = os.path.join(work, "design.txt")
    script = os.path.join(work, "dump.tcl")
    with open(script, "w") as handle:
        handle.write(DUMP_TCL % {"odb": os.path.abspath(odb), "dump": dump})
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", script],
                                capture_output=True, text=True, timeout=900)
    except FileNotFoundError:
        raise PictureError("openroad is not on PATH")
    except subprocess.TimeoutExpired:
        raise PictureError("openroad took more than 900 s to dump the database")
    if result.returncode != 0 or not os.path.isfile(dump):
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        raise PictureError(f"openroad dump failed (exit {result.returncode}): {' | '.join(tail)}")
    return dump


def parse_dump(path):
    design = Design()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            try:
                kind = words[0]
                if kind in ("die", "core"):
                    setattr(design, kind, tuple(float(word) for word in words[1:5]))
                elif kind == "blockage":
                    design.blockages.append(tuple(float(word) for word in words[1:5]))
                elif kind == "obstruction":
                    design.obstructions.append((words[1], tuple(float(word) for word in words[2:6])))
                elif kind == "inst":
                    box = tuple(float(word) for word in words[5:9])
                    design.insts[int(words[1])] = Inst(words[2], words[3], words[4] == "block", box)
                elif kind == "physical":
                    design.physical = int(words[1])
                elif kind == "port":
                    design.ports[words[1]] = (float(words[3]), float(words[4]))
                elif kind == "net":
                    terms = []
                    for word in words[3:]:
                        fields = word.split("/")
                        ref = fields[0] if fields[0] == "port" else int(fields[0])
                        point = tuple(float(value) for value in fields[3].split(",")) if len(fields) > 3 else None
                        terms.append(Term(ref, fields[1], fields[2] == "O", point))
                    design.nets.append(Net(words[1], words[2], terms))
                else:
                    raise ValueError(f"unknown record {kind}")
            except (ValueError, IndexError) as error:
                raise PictureError(f"{path}:{number}: cannot read line ({error}): {line.strip()[:80]}")
    if design.die is None:
        raise PictureError(f"{path}: no die area")
    return design


def load_design(odb, work):
    os.makedirs(work, exist_ok=True)
    design = parse_dump(dump_database(odb, work))
    if not design.insts:
        raise PictureError(f"{odb} has no instances")
    if not any(net.kind == "CLOCK" for net in design.nets):
        raise PictureError(f"{odb} has no clock nets")
    found = {inst.name.split(".")[0] for inst in design.insts.values()}
    missing = [unit for unit in UNITS if unit not in found]
    if missing:
        raise PictureError(f"{odb} has no instance of {', '.join(missing)}")
    return design


def is_flow_cell(name):
    return name.startswith(FLOW_CELL_PREFIXES)


def assign_units(design):
    """Unit of every standard cell: its own name, else the vote of its neighbours.

    Synthesis flattened the logic and kept hierarchical names on the registers
    only, so a logic cell takes the unit that most of its neighbours on small
    nets already have, spreading out from the registers a step at a time.
    """
    unit_of = {}
    for ref, inst in design.insts.items():
        if inst.block:
            continue
        first = inst.name.split(".")[0]
        if first in UNITS:
            unit_of[ref] = first

    neighbours = collections.defaultdict(list)
    for net in design.nets:
        if net.kind == "CLOCK" or len(net.terms) > UNIT_NET_LIMIT:
            continue
        cells = [term.ref for term in net.terms if term.ref != "port" and not design.insts[term.ref].block]
        for cell in cells:
            neighbours[cell].extend(other for other in cells if other != cell)

    open_cells = [ref for ref, inst in design.insts.items() if not inst.block and ref not in unit_of]
    while open_cells:
        found = {}
        for ref in open_cells:
            votes = collections.Counter(unit_of[other] for other in neighbours[ref] if other in unit_of)
            if votes:
                found[ref] = votes.most_common(1)[0][0]
        if not found:
            break
        unit_of.update(found)
        open_cells = [ref for ref in open_cells if ref not in found]
    return unit_of


class Canvas:
    """A KLayout layout used as a drawing surface, in microns."""

    def __init__(self):
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.specks = collections.defaultdict(list)

    def layer(self, colour, fill=True, frame=None, width=1, dither=0, frame_only=False):
        index = self.layout.layer(len(self.styles), 0)
        self.styles.append((index, colour, fill and not frame_only, frame if frame is not None else colour, width,
                            dither))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(kdb.DBox(*box))

    def polygon(self, layer, points):
        self.top.shapes(layer).insert(kdb.DPolygon([kdb.DPoint(x, y) for x, y in points]))

    def line(self, layer, start, end, width):
        self.top.shapes(layer).insert(kdb.DPath([kdb.DPoint(*start), kdb.DPoint(*end)], width))

    def text(self, layer, words, x, y, size, backdrop=PAPER, centred=False, upright=False):
        # KLayout marks the origin of every text with a dot in the text colour.
        # The origin is put at the start of the text and covered with a speck
        # of the colour behind it, drawn after every other layer.
        if centred:
            start = 0.46 * size * len(words)
            x, y = (x, y - start) if upright else (x - start, y)
        text = kdb.DText(words, kdb.DTrans(1 if upright else 0, False, x, y))
        text.size = size
        text.valign = kdb.VAlign.VAlignCenter if centred else kdb.VAlign.VAlignBottom
        self.top.shapes(layer).insert(text)
        self.specks[backdrop].append((x, y))

    def save(self, path, box, width):
        speck = (box[2] - box[0]) / width * 1.2
        for colour, points in self.specks.items():
            layer = self.layer(colour)
            for x, y in points:
                self.box(layer, (x - speck, y - speck, x + speck, y + speck))

        view = klay.LayoutView()
        view.set_config("background-color", f"#{PAPER:06x}")
        view.set_config("grid-visible", "false")
        view.set_config("cell-box-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        index = view.create_layout(False)
        view.cellview(index).layout().assign(self.layout)
        view.cellview(index).cell = view.cellview(index).layout().top_cell()
        view.clear_layers()
        for layer, colour, fill, frame, frame_width, dither in self.styles:
            properties = klay.LayerPropertiesNode()
            info = self.layout.get_info(layer)
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.fill_color = colour
            properties.frame_color = frame
            properties.width = frame_width
            properties.dither_pattern = dither if fill else 1
            properties.transparent = False
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = int(round(width * (box[3] - box[1]) / (box[2] - box[0])))
        view.zoom_box(kdb.DBox(*box))
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        view.save_image_with_options(path, width, height, 0, 2, 0, kdb.DBox(*box), False)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise PictureError(f"KLayout wrote no picture to {path}")
        return width, height


def legend_entry(canvas, swatch_layer, ink, label, x, y, size, swatch="box"):
    if swatch == "box":
        canvas.box(swatch_layer, (x, y, x + size, y + size))
    else:
        canvas.line(swatch_layer, (x, y + size / 2), (x + size, y + size / 2), size / 5)
    canvas.text(ink, label, x + size * 1.5, y + size * 0.1, size * 0.8)


def label_macro(canvas, layer, inst, size, backdrop=MACRO):
    x0, y0, x1, y1 = inst.box
    upright = y1 - y0 > x1 - x0
    across = min(x1 - x0, y1 - y0)
    along = max(x1 - x0, y1 - y0)
    name = inst.name.split(".")[0]
    name_size = min(size, across * 0.3, along * 0.9 / (0.92 * len(name)))
    master_size = min(name_size * 0.7, along * 0.9 / (0.92 * len(inst.master)))
    offset = (name_size + master_size) * 0.45
    x = (x0 + x1) / 2
    y = (y0 + y1) / 2
    if upright:
        canvas.text(layer, name, x - offset, y, name_size, backdrop, centred=True, upright=True)
        canvas.text(layer, inst.master, x + offset, y, master_size, backdrop, centred=True, upright=True)
    else:
        canvas.text(layer, name, x, y + offset, name_size, backdrop, centred=True)
        canvas.text(layer, inst.master, x, y - offset, master_size, backdrop, centred=True)


def draw_layout(design, unit_of, path, width):
    if not any(inst.block for inst in design.insts.values()):
        raise PictureError("the database has no memory macros")
    if not design.blockages:
        raise PictureError("the database has no placement blockage for the keep-out")
    canvas = Canvas()
    die = design.die
    span = die[2] - die[0]
    size = span / 60

    # keep-out
    keepout_fill = canvas.layer(0xffd8d8, dither=5, frame=KEEPOUT, width=1)
    routing_edge = canvas.layer(KEEPOUT, frame=KEEPOUT, width=3, frame_only=True)
    keepout_label = canvas.layer(KEEPOUT, width=2)
    for blockage in design.blockages:
        canvas.box(keepout_fill, blockage)
        centre = ((blockage[0] + blockage[2]) / 2, (blockage[1] + blockage[3]) / 2)
        canvas.text(keepout_label, "keep-out", *centre, size, 0xffd8d8, centred=True)
    blocked = sorted({box for _, box in design.obstructions})
    for box in blocked:
        canvas.box(routing_edge, box)

    # standard cells by unit
    neutral = canvas.layer(NEUTRAL)
    unit_layers = {unit: canvas.layer(colour) for unit, colour in UNITS.items()}
    counts = collections.Counter()
    for ref, inst in design.insts.items():
        if inst.block:
            continue
        unit = unit_of.get(ref)
        if unit is None or is_flow_cell(inst.name):
            canvas.box(neutral, inst.box)
            counts["neutral"] += 1
        else:
            canvas.box(unit_layers[unit], inst.box)
            counts[unit] += 1

    # memories
    macro = canvas.layer(MACRO, frame=INK, width=1)
    labels = canvas.layer(PAPER, width=2)
    for inst in sorted(design.insts.values()):
        if not inst.block:
            continue
        canvas.box(macro, inst.box)
        label_macro(canvas, labels, inst, size)

    # die and core
    outline = canvas.layer(INK, frame=INK, width=2, frame_only=True)
    canvas.box(outline, die)
    core_edge = canvas.layer(0x808080, frame=0x808080, width=1, frame_only=True)
    canvas.box(core_edge, design.core)

    # legend
    ink = canvas.layer(INK, width=2)
    x = die[2] + span * 0.03
    y = die[3] - size * 1.5
    canvas.text(ink, "standard cells by unit", x, y, size)
    for unit in UNITS:
        y -= size * 1.8
        legend_entry(canvas, unit_layers[unit], ink, f"{unit} ({counts[unit]})", x, y, size)
    y -= size * 1.8
    legend_entry(canvas, neutral, ink, f"buffers, unassigned ({counts['neutral']})", x, y, size)
    y -= size * 3
    canvas.text(ink, "floorplan", x, y, size)
    y -= size * 1.8
    legend_entry(canvas, macro, ink, "memory macro", x, y, size)
    y -= size * 1.8
    legend_entry(canvas, keepout_fill, ink, "keep-out, placement blockage", x, y, size)
    y -= size * 1.8
    layers = ", ".join(sorted({layer for layer, _ in design.obstructions}, key=lambda name: int(name[1:])))
    legend_entry(canvas, routing_edge, ink, "keep-out, routing blockage", x, y, size, swatch="line")
    y -= size * 1.3
    canvas.text(ink, f"({layers})", x + size * 1.5, y, size * 0.7)
    y -= size * 3
    note = ["Logic cells without a unit in their", "name take the unit of the cells they",
            "are wired to. Tree, repair, hold and", "port buffers are grey."]
    for words in note:
        canvas.text(ink, words, x, y, size * 0.7)
        y -= size * 1.1

    # scale
    y -= size * 2
    canvas.box(ink, (x, y, x + 20, y + size * 0.3))
    canvas.text(ink, "20 um", x + 22, y - size * 0.1, size * 0.7)

    frame = (die[0] - span * 0.01, die[1] - span * 0.01, die[2] + span * 0.42, die[3] + span * 0.01)
    return canvas.save(path, frame, width), counts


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
            unit_of = assign_units(design)
            (width, height), counts = draw_layout(design, unit_of, args.out, args.width)
    except PictureError as error:
        print(f"FAIL {error}")
        sys.exit(1)
    named = sum(counts[unit] for unit in UNITS)
    print(f"layout picture {args.out}: {width} x {height} px, {named} cells by unit, {counts['neutral']} grey, "
          f"{design.physical} fillers, taps and decaps left out, {os.path.getsize(args.out) // 1024} kB")


if __name__ == "__main__":
    main()
