#!/usr/bin/env python3
# ============================================================================
# spares.py : spare-cell clusters, their ties, reach and pin access
# ============================================================================

import argparse
import json
import csv
import math
import os
import re
from collections import Counter
from dataclasses import dataclass

import common
from channels import kit_lefs, latest, read_def
from common import CheckError

# Every logic cell lies within 150 um of a cluster's centre, the port
# buffers at the spine's two ends too (doc/spec.rst, section 3.10).
REACH_LIMIT_UM = 150.0
DENSE_UNITS = ("u_regfile", "u_sequencer", "u_regport_clk")
PHYSICAL_ONLY = re.compile(r"sg13g2_(fill|decap|antenna)")
SPARE = re.compile(r"spare_(\d+)_")
REVISION = re.compile(r"u_regfile[./]g_revision\[(\d)\][./]u_(high|low)$")
RESERVED = re.compile(r"u_regfile[./]g_(status|errors)_reserved\[(\d+)\][./]u_tie$")
# Reserved bits by field: register, bit of index 0, the indices that the RTL
# reserves (STATUS bit 2 is TILE_STALL from release 1.6 on)
RESERVED_FIELDS = {"status": ("STATUS", 2, range(1, 2)), "errors": ("ERRORS", 8, range(24))}
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")
TIE_PINS = ("L_LO", "L_HI")
SPARE_OUTPUTS = ("Y", "X", "Q")
STAGES = [("metal/layout", "final"), ("eco", "final"), ("route", "final"), ("clock", "clock"), ("place", "placed")]

# Least count of each kind in every top cluster
TOP_DRIVES = {"sg13g2_buf_2": 1, "sg13g2_inv_1": 1, "sg13g2_buf_4": 2, "sg13g2_inv_4": 2}

# Via landing on an open output, in um
METAL1 = "Metal1"
METAL2 = "Metal2"
TRACK_PITCH = 0.48
TRACK_OFFSET = 0.0
WIRE_WIDTH = 0.20
SPACING = 0.21
LANDING = (0.20, 0.29)
BIN_UM = 5.0
EPSILON = 1e-6

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


@dataclass
class Pin:
    direction: str
    use: str
    shapes: list


@dataclass
class Macro:
    width: float
    height: float
    origin: tuple
    pins: dict


@dataclass
class Via:
    shapes: list
    layers: tuple


@dataclass
class Layout:
    path: str
    components: dict
    nets: dict
    uses: dict
    metal2: list


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def lef_statements(path):
    """Words of each LEF statement, with a shape that runs on joined."""
    pending = []
    with open(common.need(path)) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if pending or words[0].upper() in ("RECT", "POLYGON") and words[-1] != ";":
                pending += words
                if pending[-1] == ";":
                    yield pending
                    pending = []
                continue
            yield words


def shape_box(words, where):
    values = [word for word in words[1:] if word != ";"]
    if values[:1] == ["MASK"]:
        values = values[2:]
    try:
        numbers = [float(value) for value in values]
    except ValueError:
        raise CheckError(f"{where}: can't read '{' '.join(words)}'") from None
    if len(numbers) < 4 or len(numbers) % 2 or words[0].upper() == "RECT" and len(numbers) != 4:
        raise CheckError(f"{where}: can't read '{' '.join(words)}'")
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def read_lef(paths):
    """Macros with their pins, fixed vias, and the cut layers."""
    macros, vias, cuts = {}, {}, set()
    for path in paths:
        macro = pin = via = layer = block = None
        in_shapes = False
        for words in lef_statements(path):
            keyword = words[0].upper()
            if keyword == "END":
                name = words[1] if len(words) > 1 else None
                if name is None:
                    in_shapes = False
                elif pin and name == pin_name:
                    pin = None
                elif macro and name == macro_name:
                    macro = None
                elif via is not None and name == via_name:
                    via = None
                elif name == block:
                    block = None
            elif macro is None and via is None and block is None:
                if keyword == "MACRO":
                    macro_name = words[1]
                    macro = macros[macro_name] = Macro(0.0, 0.0, (0.0, 0.0), {})
                elif keyword == "VIA" and ";" not in words:
                    via_name = words[1]
                    via = vias[via_name] = []
                elif keyword == "LAYER" and ";" not in words:
                    block = words[1]
                elif keyword in ("VIARULE", "SITE", "UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    block = words[1] if len(words) > 1 and keyword in ("VIARULE", "SITE") else keyword
            elif block is not None:
                if keyword == "TYPE" and words[1].upper() == "CUT":
                    cuts.add(block)
            elif via is not None:
                if keyword == "LAYER":
                    layer = words[1]
                elif keyword in ("RECT", "POLYGON"):
                    via.append((layer, shape_box(words, path)))
                elif keyword in ("VIARULE", "CUTSIZE"):
                    vias[via_name] = None
            elif macro is not None:
                if keyword == "SIZE":
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif keyword == "ORIGIN":
                    macro.origin = (float(words[1]), float(words[2]))
                elif keyword == "PIN":
                    pin_name = words[1]
                    pin = macro.pins[pin_name] = Pin("INPUT", "SIGNAL", [])
                elif keyword == "OBS":
                    in_shapes = False
                    pin = None
                elif pin is None:
                    continue
                elif keyword == "DIRECTION":
                    pin.direction = words[1].upper()
                elif keyword == "USE":
                    pin.use = words[1].upper()
                elif keyword == "PORT":
                    in_shapes = True
                elif keyword == "LAYER" and in_shapes:
                    layer = words[1]
                elif keyword in ("RECT", "POLYGON") and in_shapes:
                    pin.shapes.append((layer, shape_box(words, path)))
    found = {}
    for name, shapes in vias.items():
        if shapes is None:
            found[name] = None
            continue
        routing = [layer for layer, _ in shapes if layer not in cuts]
        found[name] = Via(shapes, (routing[0], routing[-1]) if routing else (None, None))
    return macros, found, cuts


def signal_pins(macro, direction):
    return [name for name, pin in macro.pins.items()
            if pin.direction == direction and pin.use not in ("POWER", "GROUND")]


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def plain(name):
    return name.replace("\\", "")


def def_section(text, name, path, needed=True):
    section = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if section:
        return section.group(1)
    if needed:
        raise CheckError(f"{path} has no {name}")
    return ""


def statements(section):
    for statement in section.split(";"):
        words = statement.split()
        if len(words) >= 2 and words[0] == "-":
            yield words


def def_points(words, index, dbu):
    """Points of a DEF shape up to the next option, MASK skipped."""
    points = []
    while index < len(words):
        if words[index] == "(":
            points.append((int(words[index + 1]) / dbu, int(words[index + 2]) / dbu))
            index += 4
        elif words[index] == "+" and words[index + 1] == "MASK" or words[index] == "MASK":
            index += 3 if words[index] == "+" else 2
        elif words[index] == "+":
            break
        else:
            index += 1
    return points, index


def bounds(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def def_vias(section, dbu, cuts, path):
    """Vias of the DEF's own VIAS section, in um about their origin."""
    vias = {}
    for words in statements(section):
        options = {}
        shapes = []
        index = 2
        while index < len(words):
            if words[index] != "+":
                index += 1
                continue
            key = words[index + 1]
            if key in ("RECT", "POLYGON"):
                layer = words[index + 2]
                points, index = def_points(words, index + 3, dbu)
                if len(points) < 2:
                    raise CheckError(f"{path}: can't read via {words[1]}")
                shapes.append((layer, bounds(points)))
                continue
            values = []
            index += 2
            while index < len(words) and words[index] != "+":
                values.append(words[index])
                index += 1
            options[key] = values
        if "VIARULE" in options:
            try:
                shapes = generated_via(options, dbu)
            except (KeyError, ValueError, IndexError):
                raise CheckError(f"{path}: can't read via {words[1]}") from None
        routing = [layer for layer, _ in shapes if layer not in cuts]
        vias[words[1]] = Via(shapes, (routing[0], routing[-1]) if routing else (None, None))
    return vias


def generated_via(options, dbu):
    cut_x, cut_y = (int(value) / dbu for value in options["CUTSIZE"])
    space_x, space_y = (int(value) / dbu for value in options["CUTSPACING"])
    bottom, cut, top = options["LAYERS"]
    rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
    enclosure = [int(value) / dbu for value in options["ENCLOSURE"]]
    origin = [int(value) / dbu for value in options.get("ORIGIN", ["0", "0"])]
    offset = [int(value) / dbu for value in options.get("OFFSET", ["0", "0", "0", "0"])]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    shapes = []
    for layer, (grow_x, grow_y), (shift_x, shift_y) in (
            (bottom, enclosure[0:2], offset[0:2]), (cut, (0.0, 0.0), (0.0, 0.0)),
            (top, enclosure[2:4], offset[2:4])):
        x = origin[0] + shift_x
        y = origin[1] + shift_y
        shapes.append((layer, (x - half_x - grow_x, y - half_y - grow_y, x + half_x + grow_x, y + half_y + grow_y)))
    return shapes


def turn(box, orientation):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    mapping = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orientation]
    points = [mapping(x, y) for x, y in corners]
    return (min(p[0] for p in points), min(p[1] for p in points),
            max(p[0] for p in points), max(p[1] for p in points))


def nondefault_widths(section, dbu):
    widths = {}
    for words in statements(section):
        rule = widths.setdefault(words[1], {})
        for index, word in enumerate(words):
            if word == "LAYER" and index + 3 < len(words) and words[index + 2] == "WIDTH":
                rule[words[index + 1]] = int(words[index + 3]) / dbu
    return widths


def wire_box(start, end, width, extend_start, extend_end):
    (x0, y0), (x1, y1) = start, end
    half = width / 2
    if (x0, y0) == (x1, y1):
        return (x0 - half, y0 - half, x0 + half, y0 + half)
    if y0 == y1:
        if x0 > x1:
            x0, x1, extend_start, extend_end = x1, x0, extend_end, extend_start
        return (x0 - extend_start, y0 - half, x1 + extend_end, y0 + half)
    if x0 == x1:
        if y0 > y1:
            y0, y1, extend_start, extend_end = y1, y0, extend_end, extend_start
        return (x0 - half, y0 - extend_start, x0 + half, y1 + extend_end)
    return (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)


def point(words, index, last, dbu):
    """A routing point at words[index] == '(', where '*' repeats the last."""
    x = last[0] if words[index + 1] == "*" else int(words[index + 1]) / dbu
    y = last[1] if words[index + 2] == "*" else int(words[index + 2]) / dbu
    return x, y


def routing_boxes(words, start, vias, dbu, special, net_width, net, where):
    """Metal2 boxes of a net's wiring from words[start], in um."""
    boxes = []
    width = net_width
    layer = None
    last = None
    last_extend = 0.0
    wiring = False
    index = start
    count = len(words)

    def place_via(name, at, orientation, repeat):
        via = vias.get(name)
        if via is None:
            raise CheckError(f"{where}: via {name} of net {net} is in no LEF or VIAS section")
        columns, rows, step_x, step_y = repeat
        for column in range(columns):
            for row in range(rows):
                x = at[0] + column * step_x
                y = at[1] + row * step_y
                for via_layer, box in via.shapes:
                    if via_layer == METAL2:
                        x0, y0, x1, y1 = turn(box, orientation)
                        boxes.append((x + x0, y + y0, x + x1, y + y1))
        return via

    while index < count:
        word = words[index]

        # Options, which start or end the wiring
        if word == "+":
            key = words[index + 1]
            if key in WIRING or key == "SHIELD" and special:
                index += 3 if key != "SHIELD" else 4
                layer = words[index - 1]
                width = net_width
                if special:
                    width = int(words[index]) / dbu
                    index += 1
                last = None
                wiring = True
            elif key in ("SHAPE", "STYLE", "MASK") and wiring:
                index += 3
            elif key in ("RECT", "POLYGON") and special:
                shape_layer = words[index + 2]
                points, index = def_points(words, index + 3, dbu)
                if shape_layer == METAL2:
                    boxes.append(bounds(points))
                wiring = False
            elif key == "VIA" and special:
                name = words[index + 2]
                orientation = next((word for word in words[index + 3:index + 7] if word in ORIENTATIONS), "N")
                points, index = def_points(words, index + 3, dbu)
                for at in points:
                    place_via(name, at, orientation, (1, 1, 0.0, 0.0))
                wiring = False
            else:
                index += 2
                wiring = False
            continue
        if not wiring:
            index += 1
            continue

        # Points, patches and vias
        if word == "NEW":
            layer = words[index + 1]
            width = net_width
            index += 2
            if special:
                width = int(words[index]) / dbu
                index += 1
            last = None
        elif word == "(":
            x, y = point(words, index, last, dbu)
            if words[index + 3] != ")":
                extend = int(words[index + 3]) / dbu
                index += 5
            else:
                extend = 0.0 if special else width / 2
                index += 4
            if last is not None and layer == METAL2:
                boxes.append(wire_box(last, (x, y), width, last_extend, extend))
            last = (x, y)
            last_extend = extend
        elif word == "RECT":
            dx0, dy0, dx1, dy1 = (int(value) / dbu for value in words[index + 2:index + 6])
            if layer == METAL2 and last is not None:
                boxes.append((last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
            index += 7
        elif word == "VIRTUAL":
            last = point(words, index + 1, last, dbu)
            last_extend = 0.0 if special else width / 2
            index += 5
        elif word == "TAPER":
            width = WIRE_WIDTH
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        else:
            index += 1
            orientation = "N"
            repeat = (1, 1, 0.0, 0.0)
            if index < count and words[index] in ORIENTATIONS:
                orientation = words[index]
                index += 1
            if index + 6 < count and words[index] == "DO":
                repeat = (int(words[index + 1]), int(words[index + 3]),
                          int(words[index + 5]) / dbu, int(words[index + 6]) / dbu)
                index += 7
            if last is None:
                raise CheckError(f"{where}: via {word} of net {net} has no point")
            via = place_via(word, last, orientation, repeat)
            bottom, top = via.layers
            layer = top if layer == bottom else bottom
    return boxes


def read_layout(path, lef_vias, cuts):
    """Cells, connections and Metal2 wiring of a placed or routed DEF."""
    _, raw_components = read_def(path)
    components = {plain(name): value for name, value in raw_components.items()}
    with open(common.need(path)) as handle:
        text = handle.read()
    dbu = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    vias = dict(lef_vias)
    vias.update(def_vias(def_section(text, "VIAS", path, needed=False), dbu, cuts, path))
    rules = nondefault_widths(def_section(text, "NONDEFAULTRULES", path, needed=False), dbu)

    nets, uses, metal2 = {}, {}, []
    for special, name in ((False, "NETS"), (True, "SPECIALNETS")):
        section = def_section(text, name, path, needed=not special)
        for words in statements(section):
            net = plain(words[1])
            pins = []
            index = 2
            while index < len(words) and words[index] == "(":
                end = words.index(")", index)
                instance, pin = words[index + 1], words[index + 2]
                if instance != "*":
                    pins.append((plain(instance), pin))
                index = end + 1
            if not special:
                nets[net] = pins
            if "USE" in words:
                uses[net] = words[words.index("USE") + 1]
            width = WIRE_WIDTH
            if "NONDEFAULTRULE" in words:
                rule = words[words.index("NONDEFAULTRULE") + 1]
                width = rules.get(rule, {}).get(METAL2, WIRE_WIDTH)
            try:
                boxes = routing_boxes(words, index, vias, dbu, special, width, net, path)
            except (IndexError, ValueError, TypeError):
                raise CheckError(f"{path}: can't read the wiring of net {net}") from None
            metal2 += [box + (net,) for box in boxes]
    return Layout(path, components, nets, uses, metal2)


def read_renamed(level):
    path = os.path.join(common.BUILD, level, "metal", "layout", "renamed.txt")
    if not os.path.isfile(path):
        return {}
    return dict(line.split() for line in open(path).read().splitlines() if line.strip())


# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
def taken_spares(nets, renamed):
    """Spares that a metal-only change took: spare to its instance and new net.

    A spare counts as taken when its output reaches a cell that is no spare,
    or a spare that is taken itself, so that a change's chain of spares is
    found whole and outputs joined among spares alone are not.
    """
    spare_of = {register: spare for spare, register in renamed.items()}
    driven = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            name = spare_of.get(instance, instance)
            if SPARE.match(name) and pin in SPARE_OUTPUTS:
                driven[name] = (instance, net)
    taken = {}
    growing = True
    while growing:
        growing = False
        for name, (instance, net) in driven.items():
            if name in taken:
                continue
            loads = [spare_of.get(other, other) for other, _ in nets[net] if other != instance]
            if any(not SPARE.match(load) or load in taken for load in loads):
                taken[name] = (instance, net)
                growing = True
    return taken


def sort_cells(components, macros, level, path):
    """Spare clusters and the logic cells, with their areas."""
    clusters = {}
    logic = []
    spare_area = logic_area = 0.0
    for name, (master, x, y, _) in components.items():
        if x is None:
            raise CheckError(f"{name} is not placed in {path}")
        macro = macros.get(master)
        width, height = (macro.width, macro.height) if macro else (0.0, 0.0)
        match = SPARE.match(name)
        if match:
            clusters.setdefault(int(match.group(1)), []).append((name, master, x, y, width, height))
            spare_area += width * height
        elif master in common.MACROS[level] or master == "demod_ant" or PHYSICAL_ONLY.match(master):
            continue
        else:
            logic.append((name, x + width / 2, y + height / 2))
            logic_area += width * height
    return clusters, logic, spare_area, logic_area


def cluster_centres(clusters):
    centres = {}
    for number, cells in clusters.items():
        x0 = min(cell[2] for cell in cells)
        y0 = min(cell[3] for cell in cells)
        x1 = max(cell[2] + cell[4] for cell in cells)
        y1 = max(cell[3] + cell[5] for cell in cells)
        centres[number] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return centres


def nearest(x, y, centres):
    return min(math.hypot(x - cx, y - cy) for cx, cy in centres.values())


def judge_reach(logic, centres, limit):
    farthest = (0.0, None)
    beyond = 0
    for name, x, y in logic:
        distance = nearest(x, y, centres)
        if distance > farthest[0]:
            farthest = (distance, name)
        if distance > limit:
            beyond += 1
    return beyond == 0, (f"farthest logic cell {farthest[0]:.1f} um from a cluster ({farthest[1]}), "
                         f"{beyond} of {len(logic)} beyond {limit:.0f} um")


def judge_tieoffs(nets, taken):
    wrong = []
    for net, pins in nets.items():
        if not any(SPARE.match(instance) or "g_revision" in instance for instance, _ in pins):
            continue
        drivers = [instance for instance, pin in pins if pin in TIE_PINS]
        loads = [instance for instance, pin in pins if pin not in TIE_PINS]
        numbers = {SPARE.match(instance).group(1) for instance in drivers + loads if SPARE.match(instance)}
        if drivers and any(SPARE.match(instance) for instance in drivers) and len(numbers) != 1:
            wrong.append(f"{net} crosses clusters {sorted(numbers)}")
        if drivers and len(loads) > 8:
            wrong.append(f"{net} ties {len(loads)} inputs")
        if any(SPARE.match(instance) and instance not in taken for instance, pin in pins if pin in SPARE_OUTPUTS):
            wrong.append(f"{net} is driven by a spare output that no change took")
    return not wrong, "; ".join(wrong[:5]) or (
        "every spare input tied within its own cluster, at most 8 a tie cell, every output open "
        f"but those of the {len(taken)} spares that a change took")


def pin_nets(nets):
    return {pin: net for net, pins in nets.items() for pin in pins}


def judge_clocking(components, nets, uses, macros, taken):
    """Every spare input on its own cluster's tie-low, no spare on a clock."""
    net_of = pin_nets(nets)
    spares = {name: master for name, (master, *_) in components.items() if SPARE.match(name)}
    gates = sorted(name for name, master in spares.items() if CLOCK_GATE.match(master))
    wrong = []
    inputs = tied = clock_pins = flops = 0
    for name, master in sorted(spares.items()):
        if name in taken or master in TIE_CELLS:
            continue
        if master not in macros:
            raise CheckError(f"{name} is of {master}, which no LEF gives")
        cluster = SPARE.match(name).group(1)
        pins = signal_pins(macros[master], "INPUT")
        flop = "CLK" in pins and not CLOCK_GATE.match(master)
        flops += flop
        for pin in pins:
            inputs += 1
            clock_pins += flop and pin in ("CLK", "RESET_B")
            net = net_of.get((name, pin))
            if net is None:
                wrong.append(f"{name}/{pin} is open")
                continue
            ties = [instance for instance, driver in nets[net] if driver == "L_LO"
                    and spares.get(instance) == "sg13g2_tielo" and SPARE.match(instance).group(1) == cluster]
            if ties:
                tied += 1
            else:
                wrong.append(f"{name}/{pin} is on {net}, which no tie-low of cluster {cluster} drives")

    shared = []
    for net, pins in nets.items():
        own = [instance for instance, _ in pins if instance in spares and instance not in taken]
        if own and (any(instance not in spares for instance, _ in pins) or uses.get(net) == "CLOCK"):
            shared.append(net)
    wrong += [f"{name} is a clock gate" for name in gates]
    wrong += [f"{net} joins spare and other pins" for net in sorted(shared)]
    text = (f"{flops} spare flip-flops with {clock_pins} clock and reset pins, {inputs} spare inputs in all, "
            f"{tied} on their cluster's own tie-lows, {len(gates)} clock gates, "
            f"{len(shared)} nets shared with other cells")
    return not wrong, text + ("; " + "; ".join(wrong[:5]) if wrong else "")


def placed_box(box, macro, x, y, orientation, where):
    x0, y0, x1, y1 = box
    x0, x1 = x0 + macro.origin[0], x1 + macro.origin[0]
    y0, y1 = y0 + macro.origin[1], y1 + macro.origin[1]
    if orientation in ("FN", "S"):
        x0, x1 = macro.width - x1, macro.width - x0
    if orientation in ("FS", "S"):
        y0, y1 = macro.height - y1, macro.height - y0
    if orientation not in ("N", "FN", "FS", "S"):
        raise CheckError(f"{where} is placed {orientation}, which the check does not turn")
    return (x + x0, y + y0, x + x1, y + y1)


def merged(intervals):
    spans = []
    for low, high in sorted(intervals):
        if spans and low <= spans[-1][1] + EPSILON:
            spans[-1][1] = max(spans[-1][1], high)
        else:
            spans.append([low, high])
    return spans


def free_landing(track, first, last, shapes):
    """Lowest free landing centre on the track from first to last, or None."""
    half_x, half_y = LANDING[0] / 2, LANDING[1] / 2
    if last < first - EPSILON:
        return None
    banned = []
    for x0, y0, x1, y1 in shapes:
        gap_x = max(x0 - (track + half_x), (track - half_x) - x1, 0.0)
        if gap_x >= SPACING - EPSILON:
            continue
        reach = math.sqrt(SPACING ** 2 - gap_x ** 2)
        banned.append((y0 - half_y - reach, y1 + half_y + reach))
    candidate = first
    for start, end in sorted(banned):
        if end <= candidate + EPSILON:
            continue
        if start >= candidate - EPSILON:
            break
        candidate = end
    return candidate if candidate <= last + EPSILON else None


def judge_pin_access(components, nets, macros, metal2, taken):
    """Every open spare output keeps a free Via1 landing on a Metal2 track."""
    if not metal2:
        return False, "no Metal2 wire in the layout, which must be routed to judge pin access"
    net_of = pin_nets(nets)
    outputs = []
    for name, (master, x, y, orientation) in sorted(components.items()):
        if not SPARE.match(name) or name in taken or master in TIE_CELLS:
            continue
        if master not in macros:
            raise CheckError(f"{name} is of {master}, which no LEF gives")
        macro = macros[master]
        for pin in signal_pins(macro, "OUTPUT"):
            boxes = [placed_box(box, macro, x, y, orientation, name)
                     for layer, box in macro.pins[pin].shapes if layer == METAL1]
            outputs.append((f"{name}/{pin}", net_of.get((name, pin)), boxes))

    bins = {}
    margin = SPACING + LANDING[1]
    for index, (_, _, boxes) in enumerate(outputs):
        for x0, y0, x1, y1 in boxes:
            for column in range(int((x0 - margin) // BIN_UM), int((x1 + margin) // BIN_UM) + 1):
                for row in range(int((y0 - margin) // BIN_UM), int((y1 + margin) // BIN_UM) + 1):
                    bins.setdefault((column, row), set()).add(index)
    nearby = [[] for _ in outputs]
    for x0, y0, x1, y1, net in metal2:
        found = set()
        for column in range(int(x0 // BIN_UM), int(x1 // BIN_UM) + 1):
            for row in range(int(y0 // BIN_UM), int(y1 // BIN_UM) + 1):
                found |= bins.get((column, row), set())
        for index in found:
            if net != outputs[index][1]:
                nearby[index].append((x0, y0, x1, y1))

    # A landing lies wholly on the pin's Metal1 where the track crosses it
    half_y = LANDING[1] / 2
    blocked = []
    for (name, _, boxes), shapes in zip(outputs, nearby):
        spans = {}
        for x0, y0, x1, y1 in boxes:
            first = math.ceil((x0 - TRACK_OFFSET) / TRACK_PITCH - EPSILON)
            last = math.floor((x1 - TRACK_OFFSET) / TRACK_PITCH + EPSILON)
            for track in range(first, last + 1):
                spans.setdefault(track, []).append((y0, y1))
        landing = None
        for track, intervals in sorted(spans.items()):
            centre = TRACK_OFFSET + track * TRACK_PITCH
            column = [shape for shape in shapes if shape[0] < centre + 1.0 and shape[2] > centre - 1.0]
            for low, high in merged(intervals):
                landing = free_landing(centre, low + half_y, high - half_y, column)
                if landing is not None:
                    break
            if landing is not None:
                break
        if landing is None:
            blocked.append(name if spans else f"{name} (no track crosses it)")
    text = f"{len(outputs)} open spare outputs judged, {len(blocked)} without a free landing"
    if blocked:
        text += ": " + ", ".join(blocked[:5]) + (", ..." if len(blocked) > 5 else "")
    return not blocked and bool(outputs), text


def judge_drive(clusters):
    """Each top cluster's drive-4 spares beside the smallest drives."""
    totals = Counter()
    short = []
    for number, cells in sorted(clusters.items()):
        counts = Counter(master for _, master, *_ in cells)
        totals.update({master: counts[master] for master in TOP_DRIVES})
        missing = [f"{counts[master]} {master}" for master, least in TOP_DRIVES.items() if counts[master] < least]
        if missing:
            short.append(f"cluster {number:02d} holds {', '.join(missing)}")
    text = ", ".join(f"{totals[master]} {master}" for master in TOP_DRIVES) + f" in {len(clusters)} clusters"
    if short:
        text += "; " + "; ".join(short[:5]) + (f" and {len(short) - 5} more" if len(short) > 5 else "")
    return not short and bool(clusters), text


def read_reserved_taken(level):
    """Reserved read inputs that a metal-only change moved: tie to pin."""
    path = os.path.join(common.BUILD, level, "metal", "patch.json")
    if not os.path.isfile(path):
        return {}
    return {tie: pin.replace("|", "/") for pin, tie in json.load(open(path)).get("reserved", {}).items()}


def judge_reserved(components, nets, moved, taken):
    """The reserved bits' tie-lows, each with exactly one read input.

    A bit whose read input a metal-only change moved to its new logic counts
    as taken, when its tie reads nothing and the input is on a net that a
    taken spare drives.
    """
    net_of = pin_nets(nets)
    taken_nets = {net: name for name, (_, net) in taken.items()}
    used = []
    ties = {}
    for name, (master, x, y, _) in components.items():
        match = RESERVED.search(name)
        if match:
            ties[(match.group(1), int(match.group(2)))] = (name, master, x, y)
    rows = []
    missing = []
    wrong = []
    good = 0
    for field, (register, first_bit, indices) in RESERVED_FIELDS.items():
        for index in indices:
            bit = f"{register} bit {first_bit + index}"
            if (field, index) not in ties:
                missing.append(bit)
                rows.append((f"reserved {bit}", "", "", None, None, "", ""))
                continue
            name, master, x, y = ties.pop((field, index))
            net = net_of.get((name, "L_LO"))
            loads = []
            for instance, pin in nets.get(net, []):
                if instance == "PIN":
                    loads.append(f"PIN/{pin}")
                elif pin not in TIE_PINS and not SPARE.match(instance) and \
                        components.get(instance, ("",))[0] not in TIE_CELLS:
                    loads.append(f"{instance}/{pin}")
            if not loads and name.replace(".", "/") in {tie.replace(".", "/") for tie in moved}:
                pin = next(pin for tie, pin in moved.items() if tie.replace(".", "/") == name.replace(".", "/"))
                instance, _, pin_name = pin.rpartition("/")
                net = net_of.get((instance, pin_name))
                rows.append((f"reserved {bit}", name, master, x, y, pin, net or ""))
                if net in taken_nets:
                    used.append(f"{bit} taken ({pin} on {net} from {taken_nets[net]})")
                else:
                    wrong.append(f"{bit} was moved to {pin}, which no taken spare drives")
                continue
            rows.append((f"reserved {bit}", name, master, x, y, " ".join(loads), ""))
            if master != "sg13g2_tielo":
                wrong.append(f"{name} is {master}")
            elif len(loads) != 1:
                wrong.append(f"{bit} reads {len(loads)} inputs")
            else:
                good += 1
    wrong += [f"{name} is no reserved bit" for name, *_ in ties.values()]
    text = f"{good} of {len(rows) - len(used)} reserved bits tied low with exactly one read input"
    if used:
        text += f", {len(used)} taken by the metal-only change: " + "; ".join(used)
    if missing:
        text += f"; {len(missing)} without a tie ({', '.join(missing[:3])}{', ...' if len(missing) > 3 else ''})"
    if wrong:
        text += "; " + "; ".join(wrong[:5]) + (f" and {len(wrong) - 5} more" if len(wrong) > 5 else "")
    return not missing and not wrong, text, rows


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
def level_lefs(level):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    paths = [os.path.join(platform, "sg13g2_tech.lef")] + kit_lefs(common.MACROS[level])
    if level == "demod_top":
        paths.append(os.path.join(common.BUILD, "demod_ant", "views", "demod_ant.lef"))
    return paths


def check_level(tally, level, path, reach_limit, listing):
    macros, lef_vias, cuts = read_lef(level_lefs(level))
    layout = read_layout(path, lef_vias, cuts)
    renamed = read_renamed(level)
    taken = taken_spares(layout.nets, renamed)
    register_of = {register: spare for spare, register in renamed.items()}
    components = {register_of.get(name, name): value for name, value in layout.components.items()}
    nets = {net: [(register_of.get(instance, instance), pin) for instance, pin in pins]
            for net, pins in layout.nets.items()}

    clusters, logic, spare_area, logic_area = sort_cells(components, macros, level, path)
    if not clusters:
        raise CheckError(f"no spare cell in {path}")
    centres = cluster_centres(clusters)

    # Reach
    tally.item(f"{level} reach", *judge_reach(logic, centres, reach_limit))
    tally.note(f"{level}: {len(clusters)} clusters, "
               f"{sum(len(cells) for cells in clusters.values())} cells, {spare_area:.1f} um2 "
               f"({100 * spare_area / logic_area:.2f}% of the other cells' {logic_area:.0f} um2), from {path}")

    # Ties, clocks and pin access
    tally.item(f"{level} tie-offs", *judge_tieoffs(nets, taken))
    tally.item(f"{level} clocking", *judge_clocking(components, nets, layout.uses, macros, taken))
    tally.item(f"{level} pin access", *judge_pin_access(components, nets, macros, layout.metal2, taken))

    # Top drives, dense clusters and reserved bits
    reserved = []
    if level == "demod_top":
        tally.item(f"{level} drive", *judge_drive(clusters))
        for number in sorted({int(SPARE.match(name).group(1)) for name in taken}):
            left = Counter(master.replace("sg13g2_", "") for name, master, *_ in clusters[number] if name not in taken)
            used = Counter(master.replace("sg13g2_", "") for name, master, *_ in clusters[number] if name in taken)
            tally.note(f"cluster {number:02d}: took {', '.join(f'{n} {m}' for m, n in sorted(used.items()))}; "
                       f"holds {', '.join(f'{n} {m}' for m, n in sorted(left.items()))}")
        for unit in DENSE_UNITS:
            cells = [(x, y) for name, x, y in logic if name.startswith(unit + ".") or name.startswith(unit + "/")]
            if not cells:
                raise CheckError(f"no cell of {unit} in {path}")
            near = [nearest(x, y, centres) for x, y in cells]
            tally.note(f"{unit}: {len(cells)} cells, mean distance to a cluster {sum(near) / len(near):.1f} um, "
                       f"farthest {max(near):.1f} um")
        ok, text, reserved = judge_reserved(components, nets, read_reserved_taken(level), taken)
        tally.item(f"{level} reserved inputs", ok, text)

    # Revision cells
    revision = {}
    for name, (master, x, y, _) in components.items():
        match = REVISION.search(name)
        if match:
            revision[(int(match.group(1)), match.group(2))] = (name, master, x, y)
    if level == "demod_top":
        tally.item("revision pairs", len(revision) == 16,
                   f"{len(revision)} of 16 revision tie cells (8 bits, a tie-high and a tie-low each)")

    with open(listing, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "kind", "instance", "cell", "x_um", "y_um", "cluster", "taken_as", "new_net",
                         "read_input"])
        for number in sorted(clusters):
            for name, master, x, y, _, _ in sorted(clusters[number]):
                instance, net = taken.get(name, ("", ""))
                writer.writerow([level, "spare", name, master, f"{x:.2f}", f"{y:.2f}", number,
                                 instance, net, ""])
        for (bit, side), (name, master, x, y) in sorted(revision.items()):
            writer.writerow([level, f"revision bit {bit} {side}", name, master, f"{x:.2f}", f"{y:.2f}", "", "", "", ""])
        for kind, name, master, x, y, load, net in reserved:
            writer.writerow([level, kind, name, master, "" if x is None else f"{x:.2f}",
                             "" if y is None else f"{y:.2f}", "", load if net else "", net, load])


def body(tally, arguments):
    given = dict(arguments.defs or [])
    os.makedirs(arguments.out, exist_ok=True)
    for level in ("demod_ant", "demod_top"):
        path = given.get(level) or latest(level, STAGES)
        check_level(tally, level, path, arguments.reach, os.path.join(arguments.out, f"{level}.csv"))


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", nargs=2, action="append", metavar=("LEVEL", "DEF"),
                        help="judge this DEF for the level in place of the build's")
    parser.add_argument("--reach", type=float, default=REACH_LIMIT_UM)
    parser.add_argument("--out", default=os.path.join(common.OUT, "spares"),
                        help="folder of the listings LEVEL.csv")
    options = parser.parse_args()
    # Point the tally's folder at the listings' too, because it is made
    # before the run and would otherwise land in a build that may be read-only.
    common.OUT = options.out
    common.main("spares", lambda tally: body(tally, options))
