#!/usr/bin/env python3
"""Registers whose fan-in differs between two netlists of the design, with their cones in the new one."""

import argparse
import gzip
import hashlib
import json
import os
import random
import re
import subprocess
import sys
from pathlib import Path

STATE_CELL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeregfile)")
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
CLOCK_PINS = {"CLK", "clk", "CLKW", "CLKR", "clk_w", "clk_r"}


def read_netlist(verilog, libraries, work):
    """The netlist as Yosys JSON, with the kit's cells as black boxes that keep their pin directions."""
    json_path = Path(work) / (Path(verilog).stem + "_" + hashlib.sha1(str(verilog).encode()).hexdigest()[:8] + ".json")
    script = "".join(f"read_liberty -lib {library}; " for library in libraries)
    script += f"read_verilog {verilog}; hierarchy -top pcs_tx; write_json {json_path}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"yosys could not read {verilog}:\n{result.stderr[-2000:]}")
    return json.loads(json_path.read_text())


class Flat:
    """The design flattened with OpenROAD's instance names: levels joined by '/', names as Yosys gives them."""

    def __init__(self, netlist, top):
        self.modules = netlist["modules"]
        self.cells = {}        # name: (type, {pin: net}, {pin: direction})
        self.driver = {}       # net: ("cell", name, pin) or ("port", name, bit)
        self.loads = {}        # net: [(name, pin)]
        self.next_net = 0
        top_module = self.modules[top]
        bits = {}
        for port, data in top_module["ports"].items():
            for index, bit in enumerate(data["bits"]):
                net = self.fresh(bit, bits)
                if data["direction"] == "input":
                    self.driver[net] = ("port", port, index if len(data["bits"]) > 1 else None)
        self.expand(top, "", bits)
        for name, (cell_type, pins, directions) in self.cells.items():
            for pin, net in pins.items():
                if net is None or isinstance(net, str):
                    continue
                if directions.get(pin) == "output":
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def fresh(self, bit, bits):
        if isinstance(bit, str):
            return bit
        if bit not in bits:
            bits[bit] = self.next_net
            self.next_net += 1
        return bits[bit]

    def expand(self, module_name, prefix, bits):
        module = self.modules[module_name]
        for cell_name, cell in module["cells"].items():
            name = prefix + cell_name.lstrip("\\")
            cell_type = cell["type"]
            if cell_type in self.modules and self.modules[cell_type].get("cells") is not None \
                    and not self.modules[cell_type].get("attributes", {}).get("blackbox"):
                child = {}
                ports = self.modules[cell_type]["ports"]
                for pin, connection in cell["connections"].items():
                    for inner, outer in zip(ports[pin]["bits"], connection):
                        child[inner] = self.fresh(outer, bits)
                self.expand(cell_type, name + "/", child)
                continue
            pins = {}
            directions = {}
            for pin, connection in cell["connections"].items():
                for index, bit in enumerate(connection):
                    pin_bit = pin if len(connection) == 1 else f"{pin}[{index}]"
                    pins[pin_bit] = self.fresh(bit, bits)
                    directions[pin_bit] = cell.get("port_directions", {}).get(pin)
            self.cells[name] = (cell_type, pins, directions)

    def is_state(self, name):
        return bool(STATE_CELL.match(self.cells[name][0]))


def cell_functions(libraries):
    """Each combinational cell's output functions, from Liberty, as Python expressions over its input pins."""
    functions = {}
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            cell = match.group(1)
            following = text.find("\n  cell (", match.end())
            body = text[match.end():following if following > 0 else len(text)]
            for pin, function in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?(?:\{[^{}]*\}[^{}]*?)*?\bfunction\s*:\s*\"([^\"]+)\"", body):
                expression = function.replace("!", " ~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return functions


def simulate(flat, functions, boundary):
    """Each net's value over random patterns, from the same random values at every register output and port."""
    memo = {}

    def of(net):
        if isinstance(net, str):
            return boundary["const" + net]
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = flat.driver.get(current)
            if source is None:
                memo[current] = boundary["undriven"]
            elif source[0] == "port":
                memo[current] = boundary.setdefault(f"port:{source[1]}[{source[2]}]", random.getrandbits(PATTERNS))
            elif flat.is_state(source[1]) or flat.cells[source[1]][0] not in functions:
                if not flat.is_state(source[1]):
                    sys.exit(f"no function for {flat.cells[source[1]][0]} ({source[1]})")
                memo[current] = boundary.setdefault(f"state:{source[1]}:{source[2]}", random.getrandbits(PATTERNS))
            else:
                _, name, pin = source
                cell_type, pins, directions = flat.cells[name]
                waiting = [n for p, n in pins.items()
                           if directions.get(p) != "output" and not isinstance(n, str) and n not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                values = {p: of(n) if isinstance(n, str) else memo[n] for p, n in pins.items() if directions.get(p) != "output"}
                memo[current] = eval(functions[cell_type][pin], {}, {"v": values}) & MASK
            stack.pop()
        return memo[net]
    return of


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("output")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    Path(args.work).mkdir(parents=True, exist_ok=True)

    old = Flat(read_netlist(args.old, args.liberty, args.work), "pcs_tx")
    new = Flat(read_netlist(args.new, args.liberty, args.work), "pcs_tx")
    # Both netlists see the same random values at each register output and port, so a register whose
    # inputs read differently anywhere has changed. One that reads the same is left alone; the equivalence
    # check of the sign-off run proves the result.
    random.seed(1)
    functions = cell_functions(args.liberty)
    boundary = {"const0": 0, "const1": MASK, "constx": 0, "undriven": 0}
    old_of = simulate(old, functions, boundary)
    new_of = simulate(new, functions, boundary)

    # registers whose inputs differ, by pin, and registers that only the new netlist has
    changed = {}
    for name, (cell_type, pins, directions) in sorted(new.cells.items()):
        if not new.is_state(name):
            continue
        if name not in old.cells:
            changed[name] = {"type": cell_type, "added": True, "pins": sorted(p for p in pins if directions.get(p) != "output")}
            continue
        old_type, old_pins, _ = old.cells[name]
        pins_changed = [p for p, n in sorted(pins.items())
                        if directions.get(p) != "output" and new_of(n) != old_of(old_pins.get(p, "x"))]
        if old_type != cell_type:
            sys.exit(f"register {name} changes type from {old_type} to {cell_type}")
        if pins_changed:
            changed[name] = {"type": cell_type, "added": False, "pins": pins_changed}
    removed = sorted(n for n in old.cells if old.is_state(n) and n not in new.cells)

    # each changed pin's cone of gates back to registers, ports and constants
    cone = {}
    boundary = {}
    nets = {}

    def net_name(net):
        if isinstance(net, str):
            return {"const": net}
        source = new.driver.get(net)
        if source is None:
            sys.exit(f"undriven net in a cone: {net}")
        if source[0] == "port":
            return {"port": source[1], "bit": source[2]}
        if new.is_state(source[1]):
            boundary[source[1]] = True
            return {"register": source[1], "pin": source[2]}
        return {"cell": source[1], "pin": source[2]}

    def collect(net):
        stack = [net]
        while stack:
            current = stack.pop()
            description = net_name(current)
            if isinstance(current, str) or "cell" not in description or description["cell"] in cone:
                continue
            name = description["cell"]
            cell_type, pins, directions = new.cells[name]
            cone[name] = {"type": cell_type, "pins": {p: net_name(n) for p, n in pins.items()},
                          "outputs": [p for p in pins if directions.get(p) == "output"]}
            stack.extend(n for p, n in pins.items() if directions.get(p) != "output")

    for name, entry in changed.items():
        _, pins, _ = new.cells[name]
        entry["drivers"] = {}
        for pin in entry["pins"]:
            net = pins[pin]
            entry["drivers"][pin] = net_name(net)
            if pin not in CLOCK_PINS:
                collect(net)
        # the register whose clock is the same as this one's, for an added register's clock pin
        if entry["added"]:
            clock = next(p for p in pins if p in CLOCK_PINS)
            same = [n for n, (t, p, d) in old.cells.items()
                    if STATE_CELL.match(t) and clock in p and old_of(p[clock]) == new_of(pins[clock]) and n in new.cells]
            if not same:
                sys.exit(f"no register of the old netlist has the clock of {name}")
            entry["clock_like"] = max(same, key=lambda other: (len(os.path.commonprefix([other, name])), other))

    result = {"changed": changed, "removed_registers": removed, "cells": cone}
    Path(args.output).write_text(json.dumps(result, indent=1, sort_keys=True) + "\n")
    print(f"{len(changed)} registers changed ({sum(1 for e in changed.values() if e['added'])} added), "
          f"{len(removed)} removed, {len(cone)} gates in their cones")
    for name, entry in changed.items():
        print(f"  {'added' if entry['added'] else 'changed'} {name} ({entry['type']}): {', '.join(entry['pins'])}")
    for name, entry in sorted(cone.items()):
        print(f"  gate {name} ({entry['type']})")


if __name__ == "__main__":
    main()
