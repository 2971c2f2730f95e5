#!/usr/bin/env python3
"""Check the hand-off views of markhor_hpe against the routed database they were written from."""

import argparse
import csv
import math
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from list_views import CELL, CORNERS, MANIFEST, MANIFEST_COLUMNS, sha256, views  # noqa: E402

ROUTING_LAYERS = [f"M{n}" for n in range(1, 8)]
# The port's monitor sits in the keep-out, where the block may have its M6 and
# M7 straps and the V6 vias between them, and routes on M6 and M7.
KEEPOUT_LAYERS = ("M6", "V6", "M7")
STRAP_LAYERS = ("M6", "M7")
SETUP_TCL = os.path.join(ROOT, "flow", "setup.tcl")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
PIN_COLUMNS = ["port", "direction", "side", "layer", "x_um", "y_um", "clock"]
ORDER_COLUMNS = ["order", "port", "direction", "layer", "y_um"]
NEIGHBOURS = {"west": "ig_", "east": "cal_"}
MODES = ("func", "shift")
CLOCKS = {"func": ["clk_core", "clk_half", "clk_qtr", "clk_reg"], "shift": ["clk_core", "clk_scan"]}
# Each written SDC keeps the reference registers that the committed SDC
# chose at its corner, so the two time alike there; the room is for rounding.
SLACK_TOLERANCE = 0.5  # ps
ARC_COLUMNS = ["port", "arc", "clock", "transition", "ps"]
ARC_KINDS = ("setup", "hold", "clock_to_output")
# A model's clock-to-output table sits on its driver's own load points, so a
# linear reading at the pin's load gives the path's delay back.
ARC_TOLERANCE = 0.01  # ps, rounding of the written figures
SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_propagated_clock", "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_clock_sense",
    "set_sense", "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_case_analysis", "set_timing_derate", "set_driving_cell", "set_drive",
    "set_input_transition", "set_load", "set_max_fanout", "set_max_transition", "set_max_capacitance",
    "set_disable_timing", "set_logic_zero", "set_logic_one", "set_ideal_network", "group_path",
    "set_operating_conditions", "set_wire_load_model", "set_wire_load_mode", "set_min_pulse_width",
    "set_data_check", "set_clock_gating_check", "set_max_time_borrow", "set_max_area",
}
OBJECT_COMMANDS = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins",
                   "get_libs", "all_inputs", "all_outputs", "all_clocks", "all_registers", "list"}
# masters that the netlist without physical cells leaves out, with those that have no signal pins
PHYSICAL_TYPES = ("COVER", "COVER_BUMP", "RING", "PAD_SPACER", "CORE_FEEDTHROUGH", "CORE_SPACER",
                  "CORE_ANTENNACELL", "CORE_WELLTAP", "ENDCAP")
STA_TIMEOUT = 600

DUMP_TCL = r"""
read_db {%(odb)s}
set block [ord::get_db_block]
set die [$block getDieArea]
puts "DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  puts "TERM $name [$bterm getIoType] [$bterm getSigType]"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts "BOX $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set masters [$master getName] $master
  puts "INST [$master getName] [$inst getName]"
}
dict for {name master} $masters {
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
  }
  puts "MASTER $name [$master getType] $signal"
}
foreach net [$block getNets] {
  puts "NET [expr {[$net getWire] ne "NULL"}] [$net isSpecial] [$net getName]"
}

# keep-out and the wires in it
source {%(setup)s}
lassign [keepout_box] keepout_x0 keepout_y0 keepout_x1 keepout_y1
set keepout [list [$die xMin] [$die yMin] [dbu $keepout_x1] [dbu $keepout_y1]]
puts "KEEPOUT $keepout"
proc in_keepout {shape} {
  lassign $::keepout x0 y0 x1 y1
  return [expr {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1}]
}
proc print_shape {shape via} {
  if {![in_keepout $shape]} {
    return
  }
  if {$via eq "NULL"} {
    puts "SHAPE [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    return
  }
  lassign [$shape getViaXY] x y
  foreach box [$via getBoxes] {
    puts "SHAPE [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}]\
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]"
  }
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set path_iterator [odb::dbWirePathItr]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        print_shape $sbox [expr {$via ne "NULL" ? $via : [$sbox getBlockVia]}]
      } else {
        print_shape $sbox NULL
      }
    }
  }
  if {[$net getWire] eq "NULL"} continue
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        print_shape $shape [expr {$via ne "NULL" ? $via : [$shape getVia]}]
      } else {
        print_shape $shape NULL
      }
    }
  }
}
puts DONE
"""

# the hand-off SDC as the chip top reads it
# The worst slack of paths from the inputs and to the outputs, where a
# budget resolved at the wrong corner shows even when the block's own worst
# path lies inside.
PORT_SLACK_TCL = r"""
foreach {side ports} [list inputs [all_inputs -no_clocks] outputs [all_outputs]] {
  foreach {check delay} {setup max hold min} {
    if {$side eq "inputs"} {
      set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
    }
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} {
      puts "port slack $side $check none"
    } else {
      puts [format "port slack %s %s %.3f" $side $check $worst]
    }
  }
}
"""

SDC_TCL = r"""
set list [open {%(libraries)s}]
foreach lib [split [string trim [read $list]] \n] {
  read_liberty $lib
}
close $list
puts "NETLIST BEGIN"
read_verilog {%(netlist)s}
link_design %(cell)s
read_spef {%(spef)s}
puts "SDC BEGIN"
if {[catch {read_sdc {%(sdc)s}} message]} {
  puts "SDC ERROR $message"
}
foreach clock [all_clocks] {
  puts "CLOCK [get_name $clock]"
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
%(port_slacks)s
puts "SDC END"
"""

# the committed SDC as the flow reads it after the tree
REFERENCE_TCL = r"""
set list [open {%(libraries)s}]
foreach lib [split [string trim [read $list]] \n] {
  read_liberty $lib
}
close $list
read_db {%(odb)s}
read_spef {%(spef)s}
set ::clock_tree_built 1
read_sdc {%(sdc)s}
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
%(port_slacks)s
puts "SDC END"
"""


class CheckError(Exception):
    pass


def side_of(box, outline):
    x0, y0, x1, y1 = box
    left, bottom, right, top = outline
    gaps = {"west": x0 - left, "east": right - x1, "south": y0 - bottom, "north": top - y1}
    return min(gaps, key=gaps.get)


def bits(name, high, low):
    if high is None:
        return [name]
    step = 1 if low >= high else -1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def plain(name):
    """A name without Verilog or SPEF escapes."""
    return re.sub(r"\\(.)", r"\1", name.strip())


def listing(names, shown=5):
    names = sorted(names)
    more = f" and {len(names) - shown} more" if len(names) > shown else ""
    return ", ".join(names[:shown]) + more


# database

def read_database(odb, work):
    script = os.path.join(work, "views_database.tcl")
    with open(script, "w") as tcl:
        tcl.write(DUMP_TCL % {"odb": os.path.abspath(odb), "setup": SETUP_TCL})
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                                capture_output=True, text=True, timeout=STA_TIMEOUT)
    except FileNotFoundError:
        raise CheckError("openroad is not on the PATH, so the database can't be read")
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad did not read {odb} within {STA_TIMEOUT} s")
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "DONE" not in lines:
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-8:])
        raise CheckError(f"openroad could not read {odb} (exit {result.returncode}):\n{tail}")
    database = {"outline": None, "terms": {}, "instances": {}, "masters": {}, "wired": set(), "nets": set(),
                "keepout": None, "keepout_shapes": {}}
    for line in lines:
        fields = line.split(maxsplit=3)
        if not fields:
            continue
        if fields[0] == "DIE":
            values = line.split()
            database["outline"] = tuple(int(value) for value in values[1:5])
            database["dbu"] = int(values[5])
        elif fields[0] == "TERM":
            database["terms"][fields[1]] = {"direction": fields[2].lower(), "use": fields[3], "boxes": []}
        elif fields[0] == "BOX":
            values = line.split()
            database["terms"][values[1]]["boxes"].append((values[2], tuple(int(value) for value in values[3:7])))
        elif fields[0] == "INST":
            database["instances"][plain(line.split(maxsplit=2)[2])] = fields[1]
        elif fields[0] == "MASTER":
            database["masters"][fields[1]] = (fields[2], fields[3] == "1")
        elif fields[0] == "NET":
            wired, special, name = line.split(maxsplit=3)[1:]
            if special == "0":
                database["nets"].add(plain(name))
                if wired == "1":
                    database["wired"].add(plain(name))
        elif fields[0] == "KEEPOUT":
            database["keepout"] = tuple(int(value) for value in line.split()[1:5])
        elif fields[0] == "SHAPE":
            values = line.split()
            database["keepout_shapes"].setdefault(values[1], []).append(tuple(int(value) for value in values[2:6]))
    if database["outline"] is None or not database["terms"] or not database["instances"]:
        raise CheckError(f"no die, pins or instances in {odb}")
    if database["keepout"] is None:
        raise CheckError(f"no keep-out read from {odb}")
    return database


def physical_only(master):
    kind, signal = master
    return not signal or any(kind.startswith(prefix) for prefix in PHYSICAL_TYPES)


# abstract

def read_lef(path, dbu):
    with open(path) as lef:
        tokens = re.sub(r"#.*", "", lef.read()).replace(";", " ; ").split()
    macro = {"size": None, "pins": {}, "obstructions": {}}
    found = False
    pin = None
    pin_name = None
    layer = None
    in_obstruction = False
    position = 0
    while position < len(tokens):
        token = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if token == "MACRO":
            found = following == CELL
        elif not found:
            pass
        elif token == "SIZE":
            macro["size"] = (float(following), float(tokens[position + 3]))
        elif token == "PIN":
            pin_name = following
            pin = macro["pins"][pin_name] = {"direction": None, "use": "SIGNAL", "rects": []}
            position += 1
        elif token == "OBS":
            in_obstruction = True
            pin = None
            layer = None
        elif in_obstruction:
            if token == "LAYER" and tokens[position + 2:position + 3] == [";"]:
                layer = following
                position += 2
            elif token == "RECT" and layer is not None and tokens[position + 5:position + 6] == [";"]:
                rect = tuple(round(float(value) * dbu) for value in tokens[position + 1:position + 5])
                macro["obstructions"].setdefault(layer, []).append(rect)
                position += 5
            elif token == "END":
                in_obstruction = False
            else:
                raise CheckError(f"{path}: can't read '{' '.join(tokens[position:position + 6])}' in the obstructions")
        elif token == "DIRECTION" and pin is not None:
            pin["direction"] = following.lower()
        elif token == "USE" and pin is not None:
            pin["use"] = following
        elif token == "LAYER":
            layer = following
        elif token == "RECT":
            rect = tuple(round(float(value) * dbu) for value in tokens[position + 1:position + 5])
            if pin is not None:
                pin["rects"].append((layer, rect))
            position += 4
        elif token == "END":
            if following == CELL:
                break
            if pin is not None and following == pin_name:
                pin = None
                position += 1
        position += 1
    if not found or macro["size"] is None:
        raise CheckError(f"no MACRO {CELL} with a SIZE in {path}")
    return macro


def check_ports(view, names, ports, failures):
    missing = sorted(set(ports) - set(names))
    extra = sorted(set(names) - set(ports) - set(SUPPLIES))
    if missing:
        failures.append(f"{view}: missing database ports {listing(missing)}")
    if extra:
        failures.append(f"{view}: pins that the database lacks {listing(extra)}")


def check_abstract(path, database, ports, failures):
    outline, dbu, terms = database["outline"], database["dbu"], database["terms"]
    macro = read_lef(path, dbu)
    width = (outline[2] - outline[0]) / dbu
    height = (outline[3] - outline[1]) / dbu
    if abs(macro["size"][0] - width) > 1.0 / dbu or abs(macro["size"][1] - height) > 1.0 / dbu:
        failures.append(f"abstract: SIZE {macro['size'][0]} BY {macro['size'][1]}, the die is {width} by {height}")
    check_ports("abstract", macro["pins"], ports, failures)

    size = (0, 0, round(macro["size"][0] * dbu), round(macro["size"][1] * dbu))
    for name, pin in sorted(macro["pins"].items()):
        term = terms.get(name)
        if term is None:
            continue
        if not pin["rects"] or not term["boxes"]:
            failures.append(f"abstract: {name} has {len(pin['rects'])} shapes, the database {len(term['boxes'])}")
            continue
        if name in ports and pin["direction"] != ports[name]:
            failures.append(f"abstract: {name} has DIRECTION {pin['direction']}, the database {ports[name]}")
        database_boxes = sorted((layer, tuple(value - outline[index % 2] for index, value in enumerate(box)))
                                for layer, box in term["boxes"])
        abstract = sorted(pin["rects"])
        if name in SUPPLIES:
            if pin["use"] != SUPPLIES[name]:
                failures.append(f"abstract: {name} has USE {pin['use']}, not {SUPPLIES[name]}")
            if abstract != database_boxes:
                failures.append(f"abstract: {name} has {len(abstract)} shapes on "
                                f"{sorted({layer for layer, _ in abstract})}, the database "
                                f"{len(database_boxes)} on {sorted({layer for layer, _ in database_boxes})}")
            continue
        layer, rect = abstract[0]
        want_layer, want_box = database_boxes[0]
        side = side_of(rect, size)
        want_side = side_of(want_box, size)
        if layer != want_layer or side != want_side:
            failures.append(f"abstract: {name} is on the {side} side on {layer}, "
                            f"in the database on the {want_side} side on {want_layer}")
        elif abstract != database_boxes:
            failures.append(f"abstract: {name} is at {rect[0] / dbu:.3f} {rect[1] / dbu:.3f}, "
                            f"in the database at {want_box[0] / dbu:.3f} {want_box[1] / dbu:.3f}")
    for name in SUPPLIES:
        if name not in macro["pins"]:
            failures.append(f"abstract: no supply pin {name}")
    for layer in ROUTING_LAYERS:
        if not macro["obstructions"].get(layer):
            failures.append(f"abstract: no obstruction on {layer}")
    check_keepout(macro, database, failures)


def overlap(rect, region):
    """The part of rect inside region, or None."""
    x0, y0 = max(rect[0], region[0]), max(rect[1], region[1])
    x1, y1 = min(rect[2], region[2]), min(rect[3], region[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


def uncovered(rect, cover):
    """The area of rect that no rectangle of cover reaches, in square database units."""
    pieces = [piece for piece in (overlap(other, rect) for other in cover) if piece]
    xs = sorted({rect[0], rect[2]} | {piece[0] for piece in pieces} | {piece[2] for piece in pieces})
    ys = sorted({rect[1], rect[3]} | {piece[1] for piece in pieces} | {piece[3] for piece in pieces})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not any(piece[0] <= x0 and x1 <= piece[2] and piece[1] <= y0 and y1 <= piece[3] for piece in pieces):
                area += (x1 - x0) * (y1 - y0)
    return area


def check_keepout(macro, database, failures):
    """Over the keep-out the abstract obstructs exactly the block's shapes there, on M6, V6 and M7 only."""
    dbu = database["dbu"]
    x, y = database["outline"][:2]

    def shifted(rect):
        return (rect[0] - x, rect[1] - y, rect[2] - x, rect[3] - y)

    def at(rect):
        return " ".join(f"{value / dbu:.3f}" for value in rect)

    keepout = shifted(database["keepout"])
    shapes = {}
    for layer, rects in database["keepout_shapes"].items():
        shapes[layer] = [piece for piece in (overlap(shifted(rect), keepout) for rect in rects) if piece]
    obstructed = {}
    for layer, rects in macro["obstructions"].items():
        obstructed[layer] = [piece for piece in (overlap(rect, keepout) for rect in rects) if piece]

    allowed = ", ".join(KEEPOUT_LAYERS[:-1]) + f" and {KEEPOUT_LAYERS[-1]}"
    for layer in sorted(obstructed):
        if obstructed[layer] and layer not in KEEPOUT_LAYERS:
            failures.append(f"abstract: {layer} is obstructed over the keep-out at {at(obstructed[layer][0])}, "
                            f"where the block leaves {layer} free")
    for layer in sorted(shapes):
        if shapes[layer] and layer not in KEEPOUT_LAYERS:
            failures.append(f"database: {layer} reaches into the keep-out at {at(shapes[layer][0])} "
                            f"({len(shapes[layer])} shapes), where the block may use {allowed} only")
    for layer in STRAP_LAYERS:
        if not shapes.get(layer):
            failures.append(f"database: no {layer} shape over the keep-out {at(keepout)}, where the supply straps "
                            "cross it")
    for layer in KEEPOUT_LAYERS:
        if layer not in macro["obstructions"]:
            continue
        bare = [rect for rect in shapes.get(layer, []) if uncovered(rect, obstructed[layer])]
        if bare:
            failures.append(f"abstract: {len(bare)} of the {len(shapes[layer])} {layer} shapes of the block over the "
                            f"keep-out are not obstructed, the first at {at(bare[0])}")
        extra = sum(uncovered(rect, shapes.get(layer, [])) for rect in obstructed[layer])
        if extra:
            failures.append(f"abstract: {layer} is obstructed over {extra / dbu ** 2:.2f} um2 of the keep-out "
                            "where the block has no shape")


# Liberty

def liberty_groups(text):
    """Nested groups of a Liberty file as (name, arguments, attributes, subgroups)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)
    position = 0

    def group():
        nonlocal position
        attributes = {}
        subgroups = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                attributes[name] = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif position < len(tokens) and tokens[position] == "(":
                close = tokens.index(")", position)
                arguments = [token.strip('"') for token in tokens[position + 1:close] if token != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_groups = group()
                    position += 1
                    subgroups.append((name, arguments, inner_attributes, inner_groups))
                else:
                    attributes[name] = arguments
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            elif position < len(tokens) and tokens[position] == ";":
                position += 1
        return attributes, subgroups

    return group()[1]


def read_liberty(path):
    """The library's attributes and {pin: {"direction", "clock", "arcs"}} of the block's cell."""
    with open(path) as liberty:
        groups = liberty_groups(liberty.read())
    libraries = [group for group in groups if group[0] == "library"]
    cells = [sub for library in libraries for sub in library[3] if sub[0] == "cell" and sub[1] == [CELL]]
    if not cells:
        raise CheckError(f"no cell {CELL} in {path}")
    pins = {}
    stack = list(cells[0][3])
    while stack:
        name, arguments, attributes, subgroups = stack.pop()
        if name == "bus":
            stack.extend(subgroups)
        elif name == "pin":
            arcs = [(sub[2], {table[0]: table for table in sub[3]}) for sub in subgroups if sub[0] == "timing"]
            pins[arguments[0]] = {"direction": attributes.get("direction"),
                                  "clock": attributes.get("clock") == "true", "arcs": arcs,
                                  "capacitance": float(attributes.get("capacitance", "nan"))}
    return libraries[0][2], pins


def clock_to_output(pin, clock="clk_core"):
    """{table name: (loads, delays)} of the rising-edge arc from the clock, or None."""
    for attributes, tables in pin["arcs"]:
        if attributes.get("timing_type") == "rising_edge" and attributes.get("related_pin") == clock:
            found = {}
            for kind in ("cell_rise", "cell_fall"):
                if kind in tables:
                    table = tables[kind][2]
                    loads = [float(value) for value in ",".join(table.get("index_1", [])).split(",") if value.strip()]
                    delays = [float(value) for value in ",".join(table.get("values", [])).split(",") if value.strip()]
                    found[kind] = (loads, delays)
            return found or None
    return None


def interpolate(loads, delays, load):
    if len(loads) == 1 or len(loads) != len(delays):
        return delays[0]
    index = 1
    while index < len(loads) - 1 and loads[index] < load:
        index += 1
    low, high = loads[index - 1], loads[index]
    return delays[index - 1] + (delays[index] - delays[index - 1]) * (load - low) / (high - low)


def sdc_port_clocks(path):
    with open(path) as sdc:
        text = sdc.read()
    return set(re.findall(r"^\s*create_clock\b[^\n]*\[get_ports\s+\{?(\w+)\}?\]", text, flags=re.M))


def check_liberty(corner, pins, ports, clocks, failures):
    view = f"{corner} model"
    check_ports(view, pins, ports, failures)
    for name, direction in sorted(ports.items()):
        if name in pins and pins[name]["direction"] != direction:
            failures.append(f"{view}: {name} is an {pins[name]['direction']}, in the database an {direction}")
    marked = {name for name, pin in pins.items() if pin["clock"]}
    if marked != clocks:
        failures.append(f"{view}: clock pins {listing(marked) or 'none'}, the functional SDC's port clocks "
                        f"are {listing(clocks)}")
    related = {attributes.get("related_pin") for pin in pins.values() for attributes, _ in pin["arcs"]
               if attributes.get("timing_type", "").startswith(("rising_edge", "falling_edge", "setup", "hold"))}
    strangers = related - clocks
    if strangers:
        failures.append(f"{view}: arcs related to {listing(strangers)}, which are no clocks of the functional SDC")


def read_arcs(folder, corner):
    """{(port, arc, transition): [ps, ...]} over the engine clocks, as the corner's views session measured them."""
    path = os.path.join(folder, f"model_arcs_{corner}.csv")
    if not os.path.isfile(path):
        raise CheckError(f"{corner} model: no measured arcs {path}, which the {corner} views session writes")
    measured = {}
    clocks = {}
    with open(path, newline="") as table:
        rows = csv.DictReader(table)
        if rows.fieldnames != ARC_COLUMNS:
            raise CheckError(f"{path}: columns {rows.fieldnames}, not {ARC_COLUMNS}")
        for row in rows:
            if row["arc"] not in ARC_KINDS or row["transition"] not in ("rise", "fall"):
                raise CheckError(f"{path}: can't read the row {list(row.values())}")
            measured.setdefault((row["port"], row["arc"], row["transition"]), []).append(float(row["ps"]))
            clocks[row["clock"]] = clocks.get(row["clock"], 0) + 1
    for clock in ("clk_core", "clk_half"):
        if clock not in clocks:
            raise CheckError(f"{path}: no arc measured on {clock}")
    return measured, clocks


def model_arcs(pins):
    """{(port, arc, transition): [ps, ...]} of the model's arcs related to clk_core, clock-to-output at the pin's load."""
    found = {}
    for name, pin in pins.items():
        for attributes, tables in pin["arcs"]:
            kind = attributes.get("timing_type", "")
            if attributes.get("related_pin") != "clk_core":
                continue
            if kind in ("setup_rising", "hold_rising"):
                for rf in ("rise", "fall"):
                    if f"{rf}_constraint" in tables:
                        values = tables[f"{rf}_constraint"][2].get("values", [])
                        found.setdefault((name, kind[:-7], rf), []).append(float(values[0]))
            elif kind == "rising_edge":
                for rf in ("rise", "fall"):
                    if f"cell_{rf}" in tables:
                        table = tables[f"cell_{rf}"][2]
                        loads = [float(value) for value in ",".join(table.get("index_1", [])).split(",") if value.strip()]
                        delays = [float(value) for value in ",".join(table.get("values", [])).split(",") if value.strip()]
                        found.setdefault((name, "clock_to_output", rf), []).append(
                            interpolate(loads, delays, pin["capacitance"]))
    return found


def check_arcs(corner, pins, measured, failures):
    """The model's clk_core arcs, the tool's and the divided clocks' alike, against the measured paths."""
    view = f"{corner} model"
    found = model_arcs(pins)
    wrong = []
    for key in sorted(set(found) | set(measured)):
        port, arc, rf = key
        model, paths = sorted(found.get(key, [])), sorted(measured.get(key, []))
        if len(model) != len(paths) or any(abs(a - b) > ARC_TOLERANCE for a, b in zip(model, paths)):
            shown = lambda values: ", ".join(f"{value:.2f}" for value in values) or "none"
            wrong.append(f"{port} {arc.replace('_', '-')} {rf}: model {shown(model)} ps, paths {shown(paths)} ps")
    if wrong:
        failures.append(f"{view}: {len(wrong)} arcs differ from the measured paths: {listing(wrong, 3)}")
    return sum(len(values) for values in found.values())


def check_corners(models, ports, failures):
    """The cal_ clock-to-output must fall from SS through TT to FF at every load of its table."""
    for corner, (library, _) in models.items():
        if "nom_voltage" not in library:
            failures.append(f"{corner} model: no nom_voltage")
            return None
    names = list(models)
    for slower, faster in zip(names, names[1:]):
        low, high = float(models[slower][0]["nom_voltage"]), float(models[faster][0]["nom_voltage"])
        if low >= high:
            failures.append(f"{slower} model at {low} V is not below the {faster} model at {high} V")

    outputs = sorted(name for name, direction in ports.items() if direction == "output" and name.startswith("cal_"))
    if not outputs:
        failures.append("no cal_ outputs in the database")
        return None
    spans = {corner: [] for corner in models}
    for name in outputs:
        tables = {corner: clock_to_output(pins[name]) if name in pins else None
                  for corner, (_, pins) in models.items()}
        absent = [corner for corner, found in tables.items() if not found]
        if absent:
            failures.append(f"{name}: no clock-to-output arc from clk_core in the {' and '.join(absent)} model")
            continue
        tables_read = all(loads and len(loads) == len(delays) for corner in tables.values()
                          for loads, delays in corner.values())
        if not tables_read or len({frozenset(table) for table in tables.values()}) != 1:
            failures.append(f"{name}: the clock-to-output tables of the models can't be compared")
            continue
        for slower, faster in zip(names, names[1:]):
            for kind, (loads, delays) in tables[slower].items():
                fast_loads, fast_delays = tables[faster][kind]
                worse = [(load, delay, interpolate(fast_loads, fast_delays, load))
                         for load, delay in zip(loads, delays)
                         if delay <= interpolate(fast_loads, fast_delays, load)]
                if worse:
                    load, delay, other = worse[0]
                    failures.append(f"{name}: {slower} clock-to-output {delay:.1f} ps is not larger than {faster} "
                                    f"{other:.1f} ps at {load:g} fF ({kind})")
                    break
        for corner in spans:
            spans[corner].append(max(values[0] for _, values in tables[corner].values()))
    return {corner: (min(values), max(values)) for corner, values in spans.items() if values}


def untimed(pins, ports):
    groups = {}
    for name in ports:
        if name in pins and not pins[name]["arcs"]:
            groups.setdefault(re.sub(r"\[\d+\]$", "", name), []).append(name)
    return [f"{base} ({len(names)} bits)" if len(names) > 1 else names[0] for base, names in sorted(groups.items())]


# netlists

def read_netlist(path):
    """Ports with directions, nets and {instance: cell} of the block's module."""
    ports = {}
    nets = set()
    instances = {}
    declaration = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+?)\s*;\s*$")
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"\s*module\s+{CELL}\b", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = declaration.match(line)
            if match:
                kind, high, low, names = match.groups()
                for name in (plain(name) for name in re.split(r",\s*", names)):
                    for bit in bits(name, high and int(high), low and int(low)):
                        nets.add(bit)
                        if kind != "wire":
                            ports[bit] = kind
                continue
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                instances[plain(match.group(2))] = match.group(1)
    if not ports:
        raise CheckError(f"no ports of module {CELL} in {path}")
    return ports, nets, instances


def check_netlist(view, path, database, physical, failures):
    ports, nets, instances = read_netlist(path)
    want_ports = {name: term["direction"] for name, term in database["terms"].items()
                  if physical or term["use"] not in ("POWER", "GROUND")}
    if ports != want_ports:
        missing = set(want_ports) - set(ports)
        extra = set(ports) - set(want_ports)
        turned = {name for name in set(ports) & set(want_ports) if ports[name] != want_ports[name]}
        for words, names in (("missing database ports", missing), ("ports that the database lacks", extra),
                             ("ports in another direction than the database", turned)):
            if names:
                failures.append(f"{view}: {words} {listing(names)}")
    want = {name: master for name, master in database["instances"].items()
            if physical or not physical_only(database["masters"][master])}
    if len(instances) != len(want):
        failures.append(f"{view}: {len(instances)} instances, the database {len(want)}")
    missing = set(want) - set(instances)
    extra = set(instances) - set(want)
    recelled = {name for name in set(want) & set(instances) if want[name] != instances[name]}
    for words, names in (("instances missing", missing), ("instances that the database lacks", extra),
                         ("instances of another cell than in the database", recelled)):
        if names:
            failures.append(f"{view}: {words}: {listing(names)}")
    return nets, len(instances)


# parasitics

def read_spef(path):
    design = None
    names = {}
    ports = set()
    nets = []
    section = None
    with open(path) as spef:
        for line in spef:
            if not line.startswith("*"):
                if section == "ports" and line.strip():
                    port = line.split()[0]
                    ports.add(plain(names.get(port, port)))
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                nets.append(plain(names.get(fields[1], fields[1])))
                section = None
            elif line.startswith(("*CONN", "*CAP", "*RES", "*END")):
                section = None
            elif line.startswith("*DESIGN "):
                design = line.split(maxsplit=1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif section == "names" and line[1:2].isdigit():
                key, name = line.split(maxsplit=1)
                names[key] = name
            elif section == "ports":
                port = line.split()[0]
                ports.add(plain(names.get(port, port)))
            else:
                section = None
    return design, ports, nets


def check_spef(view, path, netlist_nets, ports, database, failures):
    design, spef_ports, nets = read_spef(path)
    if design != CELL:
        failures.append(f"{view}: *DESIGN is {design}, not {CELL}")
    if spef_ports != set(ports):
        failures.append(f"{view}: *PORTS differ from the database ports "
                        f"({listing(set(ports) ^ spef_ports)})")
    names = set(nets)
    if len(names) != len(nets):
        failures.append(f"{view}: {len(nets) - len(names)} nets have more than one *D_NET")
    wired = database["wired"]
    if len(nets) != len(wired):
        failures.append(f"{view}: {len(nets)} *D_NET, the database has {len(wired)} routed signal nets")
    strangers = names - netlist_nets
    if strangers:
        failures.append(f"{view}: *D_NET names that the netlist lacks: {listing(strangers)}")
    bare = wired - names
    if bare:
        failures.append(f"{view}: routed nets without a *D_NET: {listing(bare)}")
    return len(nets)


# layout

def check_gds(path, database, failures):
    try:
        import klayout.db
    except ImportError as error:
        raise CheckError(f"the klayout module can't be imported ({error}), so the GDS can't be read")
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"klayout can't read {path}: {str(error).splitlines()[0]}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [CELL]:
        failures.append(f"GDS: top cells {listing(tops) or 'none'}, expected {CELL} alone")
    cell = layout.cell(CELL)
    if cell is None:
        return None
    box = cell.dbbox()
    outline, dbu = database["outline"], database["dbu"]
    die = [value / dbu for value in outline]
    found = [box.left, box.bottom, box.right, box.top]
    if any(abs(a - b) > 1.0 / dbu for a, b in zip(found, die)):
        failures.append(f"GDS: {CELL} spans {' '.join(f'{value:.3f}' for value in found)} um, "
                        f"the die {' '.join(f'{value:.3f}' for value in die)} um")
    return box


# constraints

def session(tool, script):
    command = [tool, "-no_splash", "-threads", "4", "-exit", script]
    if tool == "openroad":
        command.insert(1, "-no_init")
    try:
        return subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError:
        raise CheckError(f"{tool} is not on the PATH, so the SDC views can't be timed")


def sdc_commands(text):
    """(line number, command) of an SDC file, with continued lines joined and comments left out."""
    commands = []
    pending = None
    for number, line in enumerate(text.splitlines(), 1):
        if pending is None:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            pending = (number, "")
        first, body = pending
        if line.endswith("\\"):
            pending = (first, body + line[:-1] + " ")
        else:
            commands.append((first, body + line))
            pending = None
    if pending is not None:
        commands.append(pending)
    return commands


def unbraced(command):
    """The command with the contents of every brace group taken out, which Tcl does not substitute."""
    previous = None
    while previous != command:
        previous, command = command, re.sub(r"\{[^{}]*\}", "{}", command)
    return command


def check_literal(text):
    """Commands that a chip top can't run from the file alone: sourced scripts, procedures, variables."""
    found = []
    for number, command in sdc_commands(text):
        bare = unbraced(command)
        for part in bare.split(";"):
            words = part.split()
            if not words:
                continue
            if words[0] == "source":
                found.append(f"line {number} sources {words[1] if len(words) > 1 else 'a script'}")
            elif words[0] not in SDC_COMMANDS:
                found.append(f"line {number} runs {words[0]}, which is no SDC command")
        for word in re.findall(r"\[\s*([^\s\[\]]+)", bare):
            if word not in OBJECT_COMMANDS:
                found.append(f"line {number} calls {word}")
        if "$" in bare:
            found.append(f"line {number} substitutes a Tcl variable")
    return found


def case_values(text):
    """{(port or pin, value)} of the set_case_analysis commands of an SDC file."""
    found = set()
    for _, command in sdc_commands(text):
        match = re.match(r"\s*set_case_analysis\s+(\S+)\s+\[get_(?:ports|pins)\s+\{?([^\]{}]*)\}?\s*\]", command)
        if match:
            found.update((name, match.group(1)) for name in match.group(2).split())
    return found


def slacks(lines):
    """{"setup": ps, "hold": ps} from report_worst_slack, and the same for the port paths
    ("hold from the inputs", ...; None where no such path is timed)."""
    found = {}
    for line in lines:
        match = re.match(r"worst slack (max|min) (\S+)$", line)
        if match:
            found["setup" if match.group(1) == "max" else "hold"] = float(match.group(2))
        match = re.match(r"port slack (inputs|outputs) (setup|hold) (\S+)$", line)
        if match:
            side = "from the inputs" if match.group(1) == "inputs" else "to the outputs"
            value = None if match.group(3) == "none" else float(match.group(3))
            found[f"{match.group(2)} {side}"] = value
    return found


def finish(name, process, failures):
    """The output lines of a session, or None when it failed or timed out."""
    try:
        output, _ = process.communicate(timeout=STA_TIMEOUT)
    except subprocess.TimeoutExpired:
        process.kill()
        process.communicate()
        failures.append(f"{name}: did not finish within {STA_TIMEOUT} s")
        return None
    lines = output.splitlines()
    if process.returncode != 0 or "SDC END" not in lines:
        failures.append(f"{name}: stopped (exit {process.returncode}): {'; '.join(lines[-4:])}")
        return None
    return lines


def check_sdc(paths, libraries, netlist, spef, odb, work, failures):
    """Each hand-off SDC must stand alone and time the block at its corner as the committed SDC does in the flow.

    paths is {(mode, corner): the written SDC}. Each file is timed at its own
    corner only, since its port budgets were resolved there.
    """
    lists = {corner: os.path.join(libraries, f"libraries_{corner}.txt") for corner in CORNERS}
    for corner, path in lists.items():
        if not os.path.isfile(path):
            raise CheckError(f"no library list {path}, which the {corner} views session writes")
    values = {"netlist": os.path.abspath(netlist), "odb": os.path.abspath(odb), "cell": CELL}
    committed = {mode: os.path.join(ROOT, "constraints", f"{CELL}_{mode}.sdc") for mode in MODES}
    for mode in MODES:
        if not os.path.isfile(committed[mode]):
            raise CheckError(f"no committed SDC {committed[mode]}")

    # literal commands
    for mode in MODES:
        with open(committed[mode]) as sdc:
            cases = case_values(sdc.read())
        for corner in CORNERS:
            name = os.path.basename(paths[mode, corner])
            with open(paths[mode, corner]) as sdc:
                text = sdc.read()
            found = check_literal(text)
            if found:
                more = f" and {len(found) - 3} more" if len(found) > 3 else ""
                failures.append(f"{name}: {'; '.join(found[:3])}{more}")
            written = case_values(text)
            for pin, value in sorted(cases - written):
                failures.append(f"{name}: no set_case_analysis {value} on {pin}, which "
                                f"constraints/{CELL}_{mode}.sdc sets")
            for pin, value in sorted(written - cases):
                failures.append(f"{name}: set_case_analysis {value} on {pin}, which "
                                f"constraints/{CELL}_{mode}.sdc does not set")

    # sessions, one corner at a time
    clocks = {}
    figures = []
    for corner, label in CORNERS.items():
        sessions = {}
        try:
            for mode in MODES:
                for kind, tool, template, sdc in (("view", "sta", SDC_TCL, paths[mode, corner]),
                                                  ("committed", "openroad", REFERENCE_TCL, committed[mode])):
                    script = os.path.join(work, f"views_sdc_{corner}_{mode}_{kind}.tcl")
                    with open(script, "w") as tcl:
                        tcl.write(template % dict(values, sdc=os.path.abspath(sdc), spef=os.path.abspath(spef[corner]),
                                                  libraries=os.path.abspath(lists[corner]),
                                                  port_slacks=PORT_SLACK_TCL))
                    sessions[mode, kind] = session(tool, script)
        except (CheckError, OSError):
            for process in sessions.values():
                process.kill()
                process.communicate()
            raise

        # clocks and slack
        for mode in MODES:
            name = os.path.basename(paths[mode, corner])
            view = finish(f"{name} at {label}: sta", sessions[mode, "view"], failures)
            reference = finish(f"{mode} at {label}: openroad on constraints/{CELL}_{mode}.sdc",
                               sessions[mode, "committed"], failures)
            if view is None:
                continue
            after = view[view.index("NETLIST BEGIN") + 1:view.index("SDC END")]
            complaints = [line for line in after if re.match(r"\[?(warning|error)|SDC ERROR", line, re.I)]
            if complaints:
                failures.append(f"{name} at {label}: sta says {'; '.join(complaints[:3])}")
            found = sorted(line.split()[1] for line in after if line.startswith("CLOCK "))
            clocks.setdefault(mode, found)
            if found != sorted(CLOCKS[mode]):
                failures.append(f"{name} at {label}: sta has clocks {', '.join(found) or 'none'}, "
                                f"the mode needs {', '.join(sorted(CLOCKS[mode]))}")
            if reference is None:
                continue
            handed, flow = slacks(after), slacks(reference)
            for key in ("setup", "hold", "setup from the inputs", "hold from the inputs",
                        "setup to the outputs", "hold to the outputs"):
                check, _, where = key.partition(" ")
                where = f" {where}" if where else ""
                if key not in handed or key not in flow:
                    failures.append(f"{name} at {label}: no worst {check} slack{where} in the "
                                    f"{'sta' if key not in handed else 'openroad'} output")
                    continue
                if handed[key] is None or flow[key] is None:
                    if handed[key] is not flow[key]:
                        failures.append(f"{name}: {check} paths{where} at {label} are timed by "
                                        f"{'the committed SDC alone' if handed[key] is None else 'this SDC alone'}")
                    continue
                figures.append(f"{name} at {label}: worst {check}{where} {handed[key]:.3f} ps, "
                               f"committed SDC in the flow {flow[key]:.3f} ps")
                apart = abs(handed[key] - flow[key])
                if not math.isfinite(apart) or apart > SLACK_TOLERANCE:
                    failures.append(f"{name}: worst {check} slack{where} {handed[key]:.3f} ps at {label}, the "
                                    f"committed SDC gives {flow[key]:.3f} ps (more than "
                                    f"{SLACK_TOLERANCE} ps apart)")
    return clocks, figures


# pins

def pin_centre(term, outline, dbu):
    layer, box = term["boxes"][0]
    x = ((box[0] + box[2]) / 2 - outline[0]) / dbu
    y = ((box[1] + box[3]) / 2 - outline[1]) / dbu
    return layer, side_of(box, outline), x, y


def read_interface(path):
    """{port name: (side, clock)} from the port table of the interface document."""
    ports = {}
    row = re.compile(r"^``(\w+)(?:\[\d+:\d+\])?``\s+(?:in|out)\s+(north|south|east|west)\s+(\S+)")
    with open(path) as document:
        for line in document:
            match = row.match(line)
            if match:
                ports[match.group(1)] = (match.group(2), match.group(3).strip("()"))
    if not ports:
        raise CheckError(f"no port table in {path}")
    return ports


def check_pins(path, database, ports, interface, failures):
    outline, dbu, terms = database["outline"], database["dbu"], database["terms"]
    with open(path, newline="") as table:
        reader = csv.DictReader(table)
        rows = list(reader)
    if reader.fieldnames != PIN_COLUMNS:
        failures.append(f"pin list: columns {reader.fieldnames}, expected {PIN_COLUMNS}")
        return
    names = [row["port"] for row in rows]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        failures.append(f"pin list: {', '.join(repeated[:5])} listed more than once")
    check_ports("pin list", names, ports, failures)
    for row in rows:
        name = row["port"]
        term = terms.get(name)
        if term is None or not term["boxes"]:
            continue
        layer, side, x, y = pin_centre(term, outline, dbu)
        if row["layer"] != layer or row["side"] != side:
            failures.append(f"pin list: {name} is on the {row['side']} side on {row['layer']}, "
                            f"in the database on the {side} side on {layer}")
        try:
            moved = abs(float(row["x_um"]) - x) > 0.001 or abs(float(row["y_um"]) - y) > 0.001
        except ValueError:
            moved = True
        if moved:
            failures.append(f"pin list: {name} at {row['x_um']} {row['y_um']}, in the database at {x:.3f} {y:.3f}")
        if name in ports and row["direction"] != ports[name]:
            failures.append(f"pin list: {name} is an {row['direction']}, in the database an {ports[name]}")
        base = re.sub(r"\[\d+\]$", "", name)
        if base not in interface:
            failures.append(f"pin list: {name} is not in the port table of the interface document")
            continue
        want_side, clock = interface[base]
        if row["clock"] != clock:
            failures.append(f"pin list: {name} has clock {row['clock']}, the interface {clock}")
        if side != want_side:
            failures.append(f"database: {name} is on the {side} side, the interface puts it on the {want_side}")


def check_order(side, path, database, ports, failures):
    """A neighbour's pin order: every pin of its prefix, on its edge, sorted the way the header says."""
    view = f"{side} order"
    prefix = NEIGHBOURS[side]
    outline, dbu, terms = database["outline"], database["dbu"], database["terms"]
    with open(path, newline="") as table:
        header = table.readline()
        reader = csv.DictReader(table)
        rows = list(reader)
    if not header.startswith("#"):
        failures.append(f"{view}: no comment line that names the order")
        return 0
    if "south to north" in header:
        ascending = True
    elif "north to south" in header:
        ascending = False
    else:
        failures.append(f"{view}: the comment line names neither south to north nor north to south")
        return 0
    if reader.fieldnames != ORDER_COLUMNS:
        failures.append(f"{view}: columns {reader.fieldnames}, expected {ORDER_COLUMNS}")
        return 0
    names = [row["port"] for row in rows]
    want = {name for name in ports if name.startswith(prefix)}
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        failures.append(f"{view}: {listing(repeated)} listed more than once")
    if set(names) != want:
        if want - set(names):
            failures.append(f"{view}: {prefix} pins missing: {listing(want - set(names))}")
        if set(names) - want:
            failures.append(f"{view}: pins that are no {prefix} ports of the database: {listing(set(names) - want)}")
    if [row["order"] for row in rows] != [str(index) for index in range(1, len(rows) + 1)]:
        failures.append(f"{view}: the order column does not count 1 to {len(rows)}")
    previous = None
    for row in rows:
        name = row["port"]
        term = terms.get(name)
        if term is None or not term["boxes"]:
            continue
        layer, placed, _, y = pin_centre(term, outline, dbu)
        if placed != side:
            failures.append(f"{view}: {name} is on the {placed} side in the database")
        if row["layer"] != layer or row["direction"] != term["direction"]:
            failures.append(f"{view}: {name} is an {row['direction']} on {row['layer']}, "
                            f"in the database an {term['direction']} on {layer}")
        try:
            listed = float(row["y_um"])
        except ValueError:
            failures.append(f"{view}: {name} has y_um {row['y_um']}")
            continue
        if abs(listed - y) > 0.001:
            failures.append(f"{view}: {name} at y {row['y_um']}, in the database at {y:.3f}")
        if previous is not None and (listed < previous[1] if ascending else listed > previous[1]):
            failures.append(f"{view}: {name} at y {listed:.3f} follows {previous[0]} at y {previous[1]:.3f}, "
                            f"out of {'south to north' if ascending else 'north to south'} order")
        previous = (name, listed)
    return len(rows)


# manifest

def check_manifest(folder, expected, run, failures):
    with open(os.path.join(folder, MANIFEST), newline="") as table:
        reader = csv.DictReader(table)
        rows = list(reader)
    if reader.fieldnames != MANIFEST_COLUMNS:
        failures.append(f"manifest: columns {reader.fieldnames}, expected {MANIFEST_COLUMNS}")
        return
    listed = [row["file"] for row in rows]
    if sorted(listed) != sorted(expected):
        failures.append(f"manifest: lists {listing(set(listed) ^ set(expected))} against the views "
                        f"{'(or twice)' if len(listed) != len(set(listed)) else ''}".rstrip())
    runs = {row["run"] for row in rows}
    if runs != {run}:
        failures.append(f"manifest: run {listing(runs)}, make named {run}")
    for row in rows:
        path = os.path.join(folder, row["file"])
        if not os.path.isfile(path):
            continue
        if row["bytes"] != str(os.path.getsize(path)):
            failures.append(f"manifest: {row['file']} has {row['bytes']} bytes listed, {os.path.getsize(path)} on disk")
        elif row["sha256"] != sha256(path):
            failures.append(f"manifest: the SHA-256 of {row['file']} differs from the file")


# run

def guarded(failures, check, *arguments):
    """Run one view's check, so that a view that can't be read does not hide the others."""
    try:
        return check(*arguments)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        failures.append(str(error) or type(error).__name__)
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder that make views wrote")
    parser.add_argument("--odb", required=True, help="routed database the views were written from")
    parser.add_argument("--libraries", required=True, help="folder of each corner's library list, for reading the SDC views")
    parser.add_argument("--arcs", required=True, help="folder of the arcs that the corner sessions measured")
    parser.add_argument("--run", required=True, help="the run that the manifest must name")
    parser.add_argument("--interface", default=os.path.join(ROOT, "doc", "interface.rst"))
    parser.add_argument("--work", help="folder for the scripts of the check")
    args = parser.parse_args()

    failures = []
    notes = []
    figures = []
    expected = list(views(args.odb, ""))
    paths = {name: os.path.join(args.views, name) for name in expected + [MANIFEST]}
    try:
        for path in list(paths.values()) + [args.odb, args.interface]:
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")
        empty = [path for path in paths.values() if os.path.getsize(path) == 0]
        if empty:
            raise CheckError(f"empty view {', '.join(empty)}")
        strangers = sorted(name for name in os.listdir(args.views)
                           if os.path.isfile(os.path.join(args.views, name)) and name not in paths)
        if strangers:
            failures.append(f"files in {args.views} that are no views: {listing(strangers)}")

        work = args.work or tempfile.mkdtemp(prefix="check_views_")
        os.makedirs(work, exist_ok=True)
        database = read_database(args.odb, work)
        terms = database["terms"]
        ports = {name: term["direction"] for name, term in terms.items() if term["use"] not in ("POWER", "GROUND")}
        physical = sum(physical_only(database["masters"][master]) for master in database["instances"].values())
        figures.append(f"database: {len(ports)} signal ports, {len(database['instances'])} instances "
                       f"({physical} fill, tap and decap), {len(database['wired'])} routed signal nets")

        sdc_paths = {(mode, corner): paths[f"{CELL}_{mode}_{corner}.sdc"] for mode in MODES for corner in CORNERS}
        timed = guarded(failures, check_sdc, sdc_paths, args.libraries, paths[f"{CELL}.v"],
                        {corner: paths[f"{CELL}_{corner}.spef"] for corner in CORNERS}, args.odb, work, failures)
        clocks, sdc_figures = timed if timed else ({}, [])

        guarded(failures, check_manifest, args.views, expected, args.run, failures)
        box = guarded(failures, check_gds, paths[f"{CELL}.gds"], database, failures)
        if box is not None:
            figures.append(f"GDS: {CELL} {box.width():.3f} by {box.height():.3f} um")
        guarded(failures, check_abstract, paths[f"{CELL}.lef"], database, ports, failures)

        logical = guarded(failures, check_netlist, "netlist", paths[f"{CELL}.v"], database, False, failures)
        full = guarded(failures, check_netlist, "physical netlist", paths[f"{CELL}_physical.v"], database, True,
                       failures)
        if logical and full:
            figures.append(f"netlists: {logical[1]} instances without physical cells, {full[1]} with them")
        if logical:
            for corner in CORNERS:
                count = guarded(failures, check_spef, f"{corner} SPEF", paths[f"{CELL}_{corner}.spef"], logical[0],
                                ports, database, failures)
                if count is not None:
                    figures.append(f"{corner} SPEF: {count} *D_NET")
        else:
            failures.append("SPEF: not checked, because the netlist could not be read")

        port_clocks = guarded(failures, sdc_port_clocks, sdc_paths["func", "slow"])
        models = {}
        for corner in CORNERS:
            model = guarded(failures, read_liberty, paths[f"{CELL}_{corner}.lib"])
            if model is not None:
                models[corner] = model
                if port_clocks is not None:
                    check_liberty(corner, model[1], ports, port_clocks, failures)
                measured = guarded(failures, read_arcs, args.arcs, corner)
                if measured is not None:
                    count = check_arcs(corner, model[1], measured[0], failures)
                    figures.append(f"{corner} model: {count} clk_core arc figures equal the measured paths ("
                                   + ", ".join(f"{number} on {clock}" for clock, number in sorted(measured[1].items()))
                                   + ")")
        if len(models) == len(CORNERS):
            spans = check_corners(models, ports, failures)
            if spans:
                figures.append("cal_ clock-to-output at the smallest load: " + ", ".join(
                    f"{CORNERS[corner]} {low:.1f} to {high:.1f} ps" for corner, (low, high) in spans.items()))
            quiet = untimed(models["slow"][1], ports)
            if quiet:
                notes.append(f"no timing arcs in the slow model on {', '.join(quiet)}")
        if clocks:
            figures.append("SDC clocks: " + "; ".join(f"{mode} {', '.join(names)}" for mode, names in clocks.items()))
        figures.extend(sdc_figures)

        interface = guarded(failures, read_interface, args.interface)
        if interface is not None:
            guarded(failures, check_pins, paths[f"{CELL}_pins.csv"], database, ports, interface, failures)
        for side in NEIGHBOURS:
            count = guarded(failures, check_order, side, paths[f"{CELL}_{side}_pins.csv"], database, ports, failures)
            if count:
                figures.append(f"{side} order: {count} {NEIGHBOURS[side]} pins")
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        failures.append(str(error) or type(error).__name__)

    print(f"views in {args.views} against {args.odb}")
    for figure in figures:
        print(f"  {figure}")
    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL views: {len(failures)} problems")
        sys.exit(1)
    print("PASS views")


if __name__ == "__main__":
    main()
