#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict

import klayout.db as kdb

PORT_LOAD_FF = 5.0
FUNCTIONAL = ("func_sys", "func_line")

# Each port's own clock, its period and the part of the period that lies outside the block, from the
# specification's port budgets. mac_ stays on clk_sys in FUNC_LINE, where clk_core runs at the clk_pma period.
# In SHIFT every port that has an arc is timed against scan_clk with the scan ports' 40%.
BUDGETS = [
    ("mac_", "input", FUNCTIONAL, "clk_sys", 1000, 450),
    ("mac_", "output", FUNCTIONAL, "clk_sys", 1000, 450),
    ("fec_", "output", FUNCTIONAL, "clk_pma", 1280, 640),
    ("ahb_", "input", FUNCTIONAL, "hclk", 2500, 1000),
    ("ahb_", "output", FUNCTIONAL, "hclk", 2500, 1000),
    ("", "input", ("shift",), "scan_clk", 10000, 4000),
    ("", "output", ("shift",), "scan_clk", 10000, 4000),
]

# ports that must have an arc in a mode, against the row's clock
REQUIRED = {
    "func_sys": {"mac_", "fec_", "ahb_"},
    "func_line": {"mac_", "fec_", "ahb_"},
    "shift": {"scan_in", "scan_out"},
}

# pin sides and layers of the specification's floorplan
SIDES = [
    (r"mac_|clk_sys$|rst_sys_n$", "west", {"M4", "M6"}),
    (r"fec_|clk_pma$|rst_pma_n$", "east", {"M4", "M6"}),
    (r"ahb_|hclk$|scan_", "south", {"M5"}),
]

CLOCKS = {"clk_sys", "clk_pma", "hclk", "scan_clk"}
GROUPS = ("mac_", "fec_", "ahb_", "scan_in", "scan_out", "rst_")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def split_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


# {name: (direction, msb, lsb)}, msb and lsb None for a scalar
def rtl_ports(path):
    text = open(path).read()
    header = re.search(r"\bmodule\s+pcs_tx\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"views check FAIL: no module pcs_tx in {path}")
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header.group(1)):
        ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    return ports


# bits as {name: direction} to {port: (direction, msb, lsb)}, with a failure for gaps and mixed directions
def buses_from_bits(view, bits):
    groups = defaultdict(dict)
    for name, direction in bits.items():
        base, index = split_bit(name)
        groups[base][index] = direction
    ports = {}
    for base, members in groups.items():
        directions = set(members.values())
        if len(directions) > 1:
            fail(f"{view}: {base} has bits of directions {sorted(directions)}")
        indices = sorted(index for index in members if index is not None)
        if None in members and indices:
            fail(f"{view}: {base} is both a scalar and a bus")
        if not indices:
            ports[base] = (directions.pop(), None, None)
            continue
        if indices != list(range(indices[0], indices[-1] + 1)):
            missing = sorted(set(range(indices[0], indices[-1] + 1)) - set(indices))
            fail(f"{view}: {base} lacks bits {missing[:8]}")
        ports[base] = (directions.pop(), indices[-1], indices[0])
    return ports


def compare_ports(view, ports, reference):
    for name in sorted(set(reference) - set(ports)):
        fail(f"{view}: port {name} of the RTL is missing")
    for name in sorted(set(ports) - set(reference)):
        fail(f"{view}: port {name} is not in the RTL")
    for name in sorted(set(ports) & set(reference)):
        if ports[name] != reference[name]:
            fail(f"{view}: {name} is {describe(ports[name])}, the RTL has {describe(reference[name])}")


def describe(port):
    direction, msb, lsb = port
    return direction if msb is None else f"{direction} [{msb}:{lsb}]"


class Lef:
    def __init__(self, path):
        self.pins = {}
        self.obstructions = defaultdict(list)
        self.size = None
        pin = None
        layer = None
        in_obstruction = False
        for number, line in enumerate(open(path), 1):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "SIZE":
                self.size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                self.pins[words[1]] = pin
            elif key == "END" and pin is not None and len(words) > 1 and words[1] in self.pins:
                pin = None
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1].lower()
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "OBS":
                in_obstruction = True
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                rect = tuple(float(value) for value in words[1:5])
                if pin is not None:
                    pin["shapes"].append((layer, rect))
                elif in_obstruction:
                    self.obstructions[layer].append(rect)
                else:
                    sys.exit(f"views check FAIL: {path}:{number}: a rectangle outside a pin or an obstruction")
            elif key == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
        if self.size is None:
            sys.exit(f"views check FAIL: {path} has no SIZE")


def check_lef(lef, reference):
    signals = {name: pin["direction"] for name, pin in lef.pins.items() if pin["use"] == "SIGNAL"}
    compare_ports("LEF", buses_from_bits("LEF", signals), reference)
    supplies = {name: pin["use"] for name, pin in lef.pins.items() if pin["use"] != "SIGNAL"}
    if supplies != SUPPLIES:
        fail(f"LEF: supply pins {supplies}, expected {SUPPLIES}")
    for name in SUPPLIES:
        layers = {layer for layer, rect in lef.pins.get(name, {"shapes": []})["shapes"]}
        if layers != {"M7"}:
            fail(f"LEF: {name} is on {sorted(layers) or 'no layer'}, expected the M7 straps")
    width, height = lef.size
    wrong = 0
    for name, pin in sorted(lef.pins.items()):
        if pin["use"] != "SIGNAL":
            continue
        for pattern, side, layers in SIDES:
            if re.match(pattern, name):
                break
        else:
            fail(f"LEF: {name} has no side in the floorplan")
            continue
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            found = {"west": x0 <= 0, "east": x1 >= width, "south": y0 <= 0, "north": y1 >= height}
            if not found[side] or layer not in layers:
                wrong += 1
                if wrong <= 5:
                    fail(f"LEF: {name} on {layer} at ({x0}, {y0}) is not on the {side} edge on {'/'.join(sorted(layers))}")
    if wrong > 5:
        fail(f"LEF: {wrong - 5} more pin shapes off their side or layer")
    missing = [layer for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7") if not lef.obstructions[layer]]
    if missing:
        fail(f"LEF: no obstruction on {', '.join(missing)}")
    print(f"LEF: {len(signals)} signal pins, size {width} x {height} um, obstruction rectangles "
          + ", ".join(f"{layer} {len(lef.obstructions[layer])}" for layer in sorted(lef.obstructions)))


# Every M7 shape of the layout lies under the abstract's M7 obstruction or one of its own pins, so the
# top can route on whatever M7 the abstract leaves open.
def check_top_layer(lef, gds):
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    dbu = layout.dbu
    index = layout.find_layer(70, 0)
    if index is None:
        fail(f"GDS: {gds} has no M7 layer (70/0)")
        return

    def box(rect):
        return kdb.Box(*(round(value / dbu) for value in rect))

    width, height = lef.size
    extent = top.bbox()
    if extent != box((0, 0, width, height)):
        fail(f"LEF: size {width} x {height} um, the GDS spans ({extent.left * dbu:.3f}, {extent.bottom * dbu:.3f}) "
             f"to ({extent.right * dbu:.3f}, {extent.top * dbu:.3f})")
    outline = kdb.Region(box((0, 0, width, height)))
    covered = kdb.Region()
    for rect in lef.obstructions["M7"]:
        covered.insert(box(rect))
    for pin in lef.pins.values():
        for layer, rect in pin["shapes"]:
            if layer == "M7":
                covered.insert(box(rect))
    free = outline - covered
    metal = kdb.Region(top.begin_shapes_rec(index))
    metal.merge()
    exposed = metal & free
    openings = free.merged().count()
    print(f"GDS: {metal.count()} merged M7 shapes, {openings} open M7 areas in the abstract, "
          f"{exposed.count()} M7 shapes in them")
    if openings == 0:
        fail("LEF: no M7 area is left open for the top")
    for shape in list(exposed.each())[:5]:
        found = shape.bbox()
        fail(f"GDS: M7 metal at ({found.left * dbu:.3f}, {found.bottom * dbu:.3f}) to "
             f"({found.right * dbu:.3f}, {found.top * dbu:.3f}) lies in an area that the abstract leaves open")
    if exposed.count() > 5:
        fail(f"GDS: {exposed.count() - 5} more M7 shapes lie in open areas")


class Group:
    def __init__(self, kind, argument):
        self.kind = kind
        self.argument = argument
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S).replace("\\\n", " ")
    root = Group("file", None)
    stack = [root]
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if not line:
            continue
        opening = re.fullmatch(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
        simple = re.fullmatch(r"(\w+)\s*:\s*(.*?)\s*;?", line)
        complex_attribute = re.fullmatch(r"(\w+)\s*\((.*)\)\s*;?", line)
        if opening:
            group = Group(*opening.groups())
            stack[-1].groups.append(group)
            stack.append(group)
        elif line == "}":
            stack.pop()
            if not stack:
                sys.exit(f"views check FAIL: {path}:{number}: unbalanced braces")
        elif simple:
            stack[-1].attributes[simple.group(1)] = simple.group(2).strip('"')
        elif complex_attribute:
            stack[-1].attributes[complex_attribute.group(1)] = complex_attribute.group(2)
        else:
            sys.exit(f"views check FAIL: {path}:{number}: unparsed line: {line[:80]}")
    if len(stack) != 1:
        sys.exit(f"views check FAIL: {path}: {len(stack) - 1} groups left open")
    libraries = root.children("library")
    if len(libraries) != 1:
        sys.exit(f"views check FAIL: {path}: {len(libraries)} libraries")
    return libraries[0]


def numbers(attribute):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", attribute)]


# The worst (largest) entry of a table. A delay table indexed by the output load is read up to the first
# index at or above the specification's 5 fF port load; the worst over the whole table is given too.
def worst_value(table, templates):
    values = numbers(table.attributes.get("values", ""))
    if not values:
        return None, None
    template = templates.get(table.argument, {})
    load_axis = None
    for axis in ("1", "2"):
        if template.get(f"variable_{axis}") == "total_output_net_capacitance":
            load_axis = axis
    if load_axis is None:
        return max(values), max(values)
    loads = numbers(table.attributes.get(f"index_{load_axis}", template.get(f"index_{load_axis}", "")))
    reach = next((position for position, load in enumerate(loads) if load >= PORT_LOAD_FF), len(loads) - 1)
    other = len(values) // len(loads)
    if load_axis == "1":
        kept = [values[row * other + column] for row in range(reach + 1) for column in range(other)]
    else:
        kept = [values[row * len(loads) + column] for row in range(other) for column in range(reach + 1)]
    return max(kept), max(values)


SETUP = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
EDGE = {"rising_edge", "falling_edge"}
TREE = {"min_clock_tree_path", "max_clock_tree_path"}


# {port bit: direction}, {port bit: [(kind, related pin, worst at the port load, worst over the table)]}
# and {clock port: largest insertion delay}
def liberty_arcs(library, templates):
    bits = {}
    arcs = defaultdict(list)
    insertion = {}
    cells = library.children("cell")
    if len(cells) != 1:
        fail(f"{library.argument}: {len(cells)} cells")
        return bits, arcs, insertion
    cell = cells[0]
    types = {group.argument: group.attributes for group in library.children("type")}
    pins = list(cell.children("pin"))
    for bus in cell.children("bus"):
        attributes = types.get(bus.attributes.get("bus_type"))
        if attributes is None:
            fail(f"{library.argument}: bus {bus.argument} has no type")
            continue
        high, low = int(attributes["bit_from"]), int(attributes["bit_to"])
        for index in range(min(high, low), max(high, low) + 1):
            bits[f"{bus.argument}[{index}]"] = bus.attributes.get("direction")
        for pin in bus.children("pin"):
            pin.attributes.setdefault("direction", bus.attributes.get("direction"))
            pins.append(pin)
    for pin in pins:
        if pin.argument in SUPPLIES:
            fail(f"{library.argument}: supply {pin.argument} is a signal pin")
        bits.setdefault(pin.argument, pin.attributes.get("direction"))
        for timing in pin.children("timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            worst = None
            whole = None
            for table in timing.groups:
                if table.kind.endswith("transition"):
                    continue
                at_load, overall = worst_value(table, templates)
                if at_load is not None:
                    worst = at_load if worst is None else max(worst, at_load)
                    whole = overall if whole is None else max(whole, overall)
            if worst is None:
                fail(f"{library.argument}: {pin.argument} has a {timing_type} arc without values")
                continue
            if timing_type == "max_clock_tree_path":
                insertion[pin.argument] = max(worst, insertion.get(pin.argument, worst))
            elif timing_type in SETUP:
                arcs[pin.argument].append(("setup", related, worst, whole))
            elif timing_type in EDGE:
                arcs[pin.argument].append(("clock to output", related, worst, whole))
            elif timing_type not in HOLD | TREE:
                arcs[pin.argument].append(("through", related, worst, whole))
    supplies = {group.argument: group.attributes.get("pg_type") for group in cell.children("pg_pin")}
    if supplies != {"VDD": "primary_power", "VSS": "primary_ground"}:
        fail(f"{library.argument}: supply pins {supplies}")
    return bits, arcs, insertion


def budget_for(name, direction, mode):
    for prefix, row_direction, modes, clock, period, outside in BUDGETS:
        if name.startswith(prefix) and row_direction == direction and mode in modes:
            return clock, period - outside
    return None


# A setup arc counts from the clock at the block's port, while the budget counts from the registers' mean
# clock arrival. The clock's largest insertion delay in the model is added to it, which bounds that mean.
# A clock to output arc already holds the insertion delay.
def check_liberty(path, reference, exempt, summary):
    view = os.path.basename(path)
    match = re.fullmatch(r"pcs_tx_(func_sys|func_line|shift)_(slow|fast)\.lib", view)
    if not match:
        fail(f"{view}: the name gives no mode and corner")
        return
    mode, corner = match.groups()
    library = read_liberty(path)
    templates = {group.argument: group.attributes for group in library.children("lu_table_template")}
    bits, arcs, insertion = liberty_arcs(library, templates)
    compare_ports(view, buses_from_bits(view, bits), reference)

    worst = {}
    for name in sorted(bits):
        direction = bits[name]
        base = split_bit(name)[0]
        if base in CLOCKS:
            continue
        group = next((prefix for prefix in GROUPS if name.startswith(prefix)), base)
        kind = "setup" if direction == "input" else "clock to output"
        judged = [arc for arc in arcs.get(name, []) if arc[0] == kind]
        budget = budget_for(name, direction, mode)
        clock, bound = budget if budget else (None, None)
        if budget:
            for arc in arcs.get(name, []):
                if arc[0] == "through":
                    fail(f"{view}: {name} has a path through the block from {arc[1]}")
            if not judged and group in REQUIRED[mode] and name not in exempt:
                fail(f"{view}: {name} has no {kind} arc")
        for kind, related, value, whole in judged:
            if budget and related != clock:
                fail(f"{view}: {name} has a {kind} arc against {related}, its clock in {mode} is {clock}")
                continue
            tree = insertion.get(related) if kind == "setup" else 0.0
            if tree is None:
                fail(f"{view}: {related} has no clock tree path in the model")
                continue
            row = (group, direction, kind, related)
            if value + tree > worst.get(row, (None, None, None, -1e9))[3]:
                worst[row] = (name, value, tree, value + tree, whole, bound)
            if budget and value + tree > bound:
                part = f" ({value:.1f} ps and {tree:.1f} ps of insertion)" if kind == "setup" else ""
                fail(f"{view}: {name} {kind} {value + tree:.1f} ps{part} against {related}, over its {bound} ps")
    for row, figures in sorted(worst.items()):
        summary.append((mode, corner, *row, *figures))


def netlist_ports(path):
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^module\s+pcs_tx\b", text, re.M):
        sys.exit(f"views check FAIL: no module pcs_tx in {path}")
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\?\S+?)\s*;", text, re.M):
        ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()

    for path in [arguments.rtl, arguments.config, arguments.lef, arguments.gds] + arguments.netlist + arguments.liberty:
        if not os.path.isfile(path):
            sys.exit(f"views check FAIL: {path} is missing")

    reference = rtl_ports(arguments.rtl)
    print(f"RTL: {len(reference)} ports, {sum(1 if msb is None else msb - lsb + 1 for direction, msb, lsb in reference.values())} bits")

    # inputs that no logic reads and outputs tied to a constant have no arc
    with open(arguments.config, "rb") as handle:
        config = tomllib.load(handle)
    exempt = set()
    for entry in config.get("allow", []):
        if entry.get("what") in ("unread_input", "constant_output"):
            exempt.update(entry.get("names", []))

    lef = Lef(arguments.lef)
    check_lef(lef, reference)
    check_top_layer(lef, arguments.gds)

    for path in arguments.netlist:
        ports = netlist_ports(path)
        supplies = {name for name in ports if name in SUPPLIES}
        if supplies and any(ports[name][0] != "inout" for name in supplies):
            fail(f"{os.path.basename(path)}: supply ports {sorted(supplies)} are not inout")
        compare_ports(os.path.basename(path), {name: port for name, port in ports.items() if name not in SUPPLIES}, reference)
        print(f"{os.path.basename(path)}: {len(ports)} ports" + (f", supplies {' '.join(sorted(supplies))}" if supplies else ""))

    summary = []
    for path in arguments.liberty:
        check_liberty(path, reference, exempt, summary)

    print(f"worst arc of each port group: the largest table entry, a clock to output table read up to the first "
          f"load at or above {PORT_LOAD_FF:g} fF (the whole table in brackets), a setup arc with the clock's insertion")
    print(f"{'mode':9} {'corner':6} {'group':8} {'arc':15} {'clock':8} {'worst port':17} {'arc':>7} "
          f"{'tree':>6} {'judged':>7} {'table':>9} {'bound':>6}")
    for mode, corner, group, direction, kind, clock, name, value, tree, total, whole, bound in summary:
        print(f"{mode:9} {corner:6} {group:8} {kind:15} {clock:8} {name:17} {value:7.1f} {tree:6.1f} {total:7.1f} "
              f"{'[' + format(whole, '.1f') + ']':>9} {bound if bound is not None else '-':>6}")

    if failures:
        print(f"views check FAIL: {len(failures)} problems")
        sys.exit(1)
    print("views check PASS")


if __name__ == "__main__":
    main()
