#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

SUPPLY_PINS = {"VDD", "VSS"}

# Held at their functional values. The clock switch has a scan_mode port of its own, which the testbench drives.
HELD_PORTS = {"scan_en": 0, "scan_mode": 0}

# input pairs that are ANDed inside the scan mux cell, for finding the scan data that a low scan_en masks
AND_GROUPS = {
    "AO22": [("A1", "A2"), ("B1", "B2")],
}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


class CheckError(Exception):
    pass


class Cell:
    def __init__(self, kind, name, pins):
        self.kind = kind
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self):
        self.inputs = set()
        self.nets = set()
        self.cells = {}
        self.physical = 0


def read_models(folder):
    models = {}
    primitives = {}
    for path in sorted(pathlib.Path(folder).glob("asap7sc7p5t_*_RVT_*.v")):
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*\(.*?^endmodule", text, re.S | re.M):
            body = match.group(0)
            outputs = [pin.strip() for line in re.findall(r"^\s*output\s+([^;]+);", body, re.M) for pin in line.split(",")]
            inputs = [pin.strip() for line in re.findall(r"^\s*input\s+([^;]+);", body, re.M) for pin in line.split(",")]
            function = body.split("// Timing")[0]
            models[match.group(1)] = {
                "text": body,
                "outputs": outputs,
                "inputs": inputs,
                "invert": bool(re.search(r"^\s*not\s*\(", function, re.M)),
                "constant": re.search(r"buf\s*\(\s*\w+\s*,\s*1'b([01])\s*\)", function),
                "flop": bool(re.search(r"^\s*altos_dff\w*\s*\(", function, re.M)),
            }
    if not models:
        raise CheckError(f"no RVT cell models found in {folder}")
    return models, primitives


def write_cell_models(kinds, models, primitives, flop_models):
    # every cell of the modules gets its own model under its flavour's name, and the kit's flip-flops are
    # replaced by the project's models
    flops = {}
    for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", pathlib.Path(flop_models).read_text(),
                             re.S | re.M):
        flops[match.group(1)] = match.group(0)
    texts = []
    needed = set()
    for kind in sorted(kinds):
        base, flavour = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", kind).groups()
        if models[base]["flop"]:
            if base not in flops:
                raise CheckError(f"cell {kind} is a flip-flop without a model in {flop_models}")
            text = flops[base]
        else:
            text = models[base]["text"]
            needed.update(name for name in primitives if re.search(rf"^\s*{name}\s*\(", text, re.M))
        texts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text, count=1))
    lines = ["`timescale 1ns/1ps", ""]
    lines.extend(primitives[name] + "\n" for name in sorted(needed))
    lines.extend(text + "\n" for text in texts)
    return "\n".join(lines)


def model_of(kind, models):
    match = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", kind)
    if not match or match.group(1) not in models:
        return None
    return models[match.group(1)]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(^|\s)//[^\n]*", " ", text)
    return TOKEN.findall(text)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def read_expression(words, position):
    # net, bit select, constant or concatenation; returns the nets in order and the next position
    word = words[position]
    if word == "{":
        nets = []
        position += 1
        while words[position] != "}":
            if words[position] == ",":
                position += 1
                continue
            part, position = read_expression(words, position)
            nets.extend(part)
        return nets, position + 1
    if re.fullmatch(r"\d+'[bB][01]", word):
        return [word], position + 1
    name = net_name(word)
    position += 1
    if not word.startswith("\\") and position < len(words) and words[position] == "[":
        name += "[" + words[position + 1] + "]"
        position += 3
    return [name], position


def read_netlist(path, top):
    words = tokens(pathlib.Path(path).read_text())
    netlist = Netlist()
    position = 0
    while position < len(words) and not (words[position] == "module" and words[position + 1] == top):
        position += 1
    if position == len(words):
        raise CheckError(f"module {top} not found in {path}")
    while words[position] != ";":
        position += 1
    position += 1

    while words[position] != "endmodule":
        word = words[position]
        if word in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if words[position] == "[":
                width = (int(words[position + 1]), int(words[position + 3]))
                position += 5
            while words[position] != ";":
                if words[position] != ",":
                    name = net_name(words[position])
                    names = [name] if width is None else [
                        f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                    netlist.nets.update(names)
                    if word == "input":
                        netlist.inputs.update(names)
                position += 1
            position += 1
        elif word == "assign":
            raise CheckError(f"assign statements are not handled (near '{' '.join(words[position:position + 4])}')")
        else:
            kind = word
            name = net_name(words[position + 1])
            position += 2
            if words[position] != "(":
                raise CheckError(f"cannot parse the netlist near '{kind} {name}'")
            position += 1
            pins = {}
            while words[position] != ")":
                if words[position] == ",":
                    position += 1
                    continue
                if words[position] != ".":
                    raise CheckError(f"cannot parse the connections of {name}")
                pin = words[position + 1]
                position += 3
                if words[position] == ")":
                    pins[pin] = []
                else:
                    pins[pin], position = read_expression(words, position)
                position += 1
            position += 2
            if not any(pins.values()) or set(pins) <= SUPPLY_PINS:
                netlist.physical += 1
                continue
            netlist.cells[name] = Cell(kind, name, pins)
            for nets in pins.values():
                netlist.nets.update(nets)
    return netlist


def rtl_ports(rtl, module):
    text = (pathlib.Path(rtl) / f"{module}.sv").read_text()
    header = re.search(rf"module\s+{module}\s*(#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not header:
        raise CheckError(f"no port list for {module} in {rtl}")
    return re.findall(r"(input|output)\s+logic\s+(\w+)", header.group(2))


def rtl_instance(rtl, top, module):
    text = (pathlib.Path(rtl) / f"{top}.sv").read_text()
    match = re.search(rf"\b{module}\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not match:
        raise CheckError(f"no instance of {module} in {top}.sv")
    connections = dict(re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", match.group(2)))
    return match.group(1), connections


class Extraction:
    def __init__(self, netlist, models, module, instance, ports, connections):
        self.netlist = netlist
        self.models = models
        self.module = module
        self.instance = instance
        self.ports = ports
        self.drivers = {}
        self.loads = {}
        for cell in netlist.cells.values():
            model = model_of(cell.kind, models)
            for pin, nets in cell.pins.items():
                for net in nets:
                    if model and pin in model["outputs"]:
                        self.drivers[net] = (cell, pin)
                    else:
                        self.loads.setdefault(net, []).append((cell, pin))

        self.port_of = {}
        self.input_nets = {}
        self.output_nets = {}
        for direction, port in ports:
            if port not in connections:
                raise CheckError(f"{instance}.{port} has no plain net in the RTL instance")
            net = connections[port]
            if net not in netlist.nets:
                raise CheckError(f"net {net} of port {module}.{port} is not in the netlist")
            self.port_of[net] = port
            (self.input_nets if direction == "input" else self.output_nets)[port] = net

        self.cells = {name: cell for name, cell in netlist.cells.items() if name.startswith(instance + "/")}
        if not self.cells:
            raise CheckError(f"no cells named {instance}/... in the netlist")
        self.own = len(self.cells)
        self.path_cells = []
        self.output_buffers = {}
        self.constants = {}
        self.reached = set()
        self.unmapped = {}
        self.scan_data = []

    def model(self, cell):
        model = model_of(cell.kind, self.models)
        if model is None:
            raise CheckError(f"cell {cell.name} ({cell.kind}) has no simulation model")
        for pin in cell.pins:
            if pin not in model["inputs"] + model["outputs"] and pin not in SUPPLY_PINS:
                raise CheckError(f"cell {cell.name} ({cell.kind}) has pin {pin}, which its model lacks")
        return model

    def constant(self, net):
        # value of a net that reaches a held port or a tie cell through buffers and inverters, else None
        parity = 0
        for _ in range(64):
            if net in self.netlist.inputs and net in HELD_PORTS and net not in self.input_nets.values():
                return HELD_PORTS[net] ^ parity
            if net not in self.drivers:
                return None
            cell, _pin = self.drivers[net]
            model = model_of(cell.kind, self.models)
            if model["constant"]:
                return int(model["constant"].group(1)) ^ parity
            if len(model["inputs"]) != 1 or len(model["outputs"]) != 1:
                return None
            parity ^= model["invert"]
            net = cell.pins[model["inputs"][0]][0]
        return None

    def masked(self, cell, pin):
        # A scan mux input that is ANDed with a held-low scan_en term never reaches the flop, so it is tied low.
        base = re.sub(r"x\w*_ASAP7_75t_\w+$", "", cell.kind)
        partners = [other for group in AND_GROUPS.get(base, []) if pin in group for other in group if other != pin]
        return any(self.constant(cell.pins[other][0]) == 0 for other in partners if cell.pins.get(other))

    def trace_inputs(self):
        pending = list(self.cells.values())
        seen = set()
        while pending:
            cell = pending.pop()
            model = self.model(cell)
            for pin in model["inputs"]:
                for net in cell.pins.get(pin, []):
                    if re.fullmatch(r"\d+'[bB][01]", net):
                        continue
                    if self.masked(cell, pin):
                        self.scan_data.append((cell, pin))
                        continue
                    if net in seen:
                        continue
                    seen.add(net)
                    if net in self.port_of and self.port_of[net] in self.input_nets:
                        self.reached.add(self.port_of[net])
                        continue
                    driver = self.drivers.get(net)
                    if driver and driver[0].name in self.cells:
                        continue
                    if net in HELD_PORTS and net in self.netlist.inputs:
                        self.constants[net] = HELD_PORTS[net]
                        continue
                    if driver:
                        driver_model = self.model(driver[0])
                        if len(driver_model["inputs"]) <= 1 and len(driver_model["outputs"]) == 1:
                            self.cells[driver[0].name] = driver[0]
                            self.path_cells.append(driver[0])
                            pending.append(driver[0])
                            continue
                    self.unmapped[net] = driver

        if self.unmapped:
            lines = []
            for net, driver in sorted(self.unmapped.items()):
                if driver:
                    source = f"driven by {driver[0].name} ({driver[0].kind})"
                elif net in self.netlist.inputs:
                    source = "from a top-level input"
                else:
                    source = "with no driver of known function"
                users = ", ".join(f"{cell.name}.{pin}" for cell, pin in self.loads.get(net, []) if cell.name in self.cells)
                lines.append(f"  net {net} {source}, read by {users}")
            raise CheckError(f"{self.instance}: nets that map to no port of {self.module}:\n" + "\n".join(lines))
        missing = [port for port in self.input_nets if port not in self.reached]
        if missing:
            raise CheckError(f"{self.instance}: input " + ", ".join(
                f"{port} (net {self.input_nets[port]})" for port in missing) + " reaches none of its cells")

    def trace_outputs(self):
        for port, net in self.output_nets.items():
            chain = []
            current = net
            while True:
                driver = self.drivers.get(current)
                if driver is None:
                    raise CheckError(f"{self.instance}: output {port} (net {net}) has no driver")
                if driver[0].name in self.cells:
                    break
                model = self.model(driver[0])
                if len(model["inputs"]) != 1 or len(model["outputs"]) != 1:
                    raise CheckError(f"{self.instance}: output {port} (net {net}) is driven by "
                                     f"{driver[0].name} ({driver[0].kind}), outside the instance")
                chain.append(driver[0])
                current = driver[0].pins[model["inputs"][0]][0]
            for cell in chain:
                self.cells[cell.name] = cell
            self.output_buffers[port] = len(chain)

    def write(self):
        names = {}
        for port, net in list(self.input_nets.items()) + list(self.output_nets.items()):
            names[net] = port
        for net, value in self.constants.items():
            names[net] = f"1'b{value}"
        used = set()
        body = []
        for cell in sorted(self.cells.values(), key=lambda cell: cell.name):
            model = self.model(cell)
            connections = []
            for pin in model["outputs"] + model["inputs"]:
                if pin not in cell.pins or not cell.pins[pin]:
                    continue
                if len(cell.pins[pin]) != 1:
                    raise CheckError(f"cell {cell.name} pin {pin} has a concatenation")
                net = cell.pins[pin][0]
                if (cell, pin) in self.scan_data:
                    text = "1'b0"
                elif re.fullmatch(r"\d+'[bB][01]", net):
                    text = net
                elif net in names:
                    text = names[net]
                else:
                    text = f"\\{net} "
                    used.add(net)
                connections.append(f".{pin}({text})")
            body.append(f"  {cell.kind} \\{cell.name}  ({', '.join(connections)});")

        port_names = {port for _direction, port in self.ports}
        clashes = [net for net in used if net in port_names]
        if clashes:
            raise CheckError(f"{self.instance}: nets {clashes} clash with port names")
        lines = [f"module {self.module} (" + ", ".join(port for _direction, port in self.ports) + ");"]
        for direction, port in self.ports:
            lines.append(f"  {direction} {port};")
        lines.append("")
        for net in sorted(used):
            lines.append(f"  wire \\{net} ;")
        lines.append("")
        lines.extend(body)
        lines.append("")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def source_port(self, cell):
        while True:
            model = model_of(cell.kind, self.models)
            if not model["inputs"]:
                return "tie"
            net = cell.pins[model["inputs"][0]][0]
            if net in self.port_of:
                return self.port_of[net]
            if net in self.constants:
                return net
            cell = self.drivers[net][0]

    def summary(self):
        buffers = {}
        for cell in self.path_cells:
            port = self.source_port(cell)
            buffers[port] = buffers.get(port, 0) + 1
        added = len(self.path_cells) + sum(self.output_buffers.values())
        lines = [f"{self.module}: {self.own} cells of {self.instance}, {added} cells added on its connections, "
                 f"{len(self.scan_data)} scan mux inputs tied low"]
        for direction, port in self.ports:
            net = self.input_nets.get(port) or self.output_nets.get(port)
            count = buffers.get(port, 0) if direction == "input" else self.output_buffers[port]
            lines.append(f"  {direction:6} {port:15} net {net}, {count} buffers or inverters added")
        for name in sorted(set(buffers) - {port for _direction, port in self.ports}):
            value = f"held at {self.constants[name]}" if name in self.constants else "constant"
            lines.append(f"  {name:22} {value}, {buffers[name]} cells added")
        return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Cut the clock switch and mode control out of the flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", required=True)
    parser.add_argument("--flop-models", required=True)
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--top", default="pcs_tx")
    arguments = parser.parse_args()

    try:
        models, primitives = read_models(arguments.models)
        netlist = read_netlist(arguments.netlist, arguments.top)
        text = [f"// cut from {arguments.netlist} by tests/clock_switch/netlist_extract.py", "`timescale 1ns/1ps", ""]
        kinds = set()
        for module in ("pcs_clock_switch", "pcs_mode_ctrl"):
            instance, connections = rtl_instance(arguments.rtl, arguments.top, module)
            extraction = Extraction(netlist, models, module, instance, rtl_ports(arguments.rtl, module), connections)
            extraction.trace_inputs()
            extraction.trace_outputs()
            text.append(extraction.write())
            kinds.update(cell.kind for cell in extraction.cells.values())
            print(extraction.summary())
        cell_models = write_cell_models(kinds, models, primitives, arguments.flop_models)
    except CheckError as error:
        print(f"clock_switch netlist FAIL: {error}")
        sys.exit(1)
    for path, content in ((arguments.output, "\n".join(text)), (arguments.cell_models, cell_models)):
        pathlib.Path(path).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(path).write_text(content)
    print(f"{netlist.physical} cells without signal pins skipped, {len(kinds)} cell types modelled")


if __name__ == "__main__":
    main()
