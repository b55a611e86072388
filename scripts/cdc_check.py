#!/usr/bin/env python3
# ============================================================================
# cdc_check.py
# Clock crossing list and routed crossing delay check
# ============================================================================
import argparse
import json
import pathlib
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------

FLOP_TYPES = {
    "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce",
    "$aldff", "$aldffe", "$dffsr", "$dffsre",
}
LATCH_TYPES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff"}
SYNC_PINS = ("D", "EN", "SRST", "CE")
ASYNC_PINS = ("ARST", "ALOAD", "AD", "SET", "CLR")
MEMORY_PORT_TYPES = {"$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit", "$meminit_v2", "$mem"}

# bit-parallel cells: output bit i depends on bit i of these inputs
BITWISE = {
    "$not": ("A",), "$pos": ("A",), "$buf": ("A",),
    "$and": ("A", "B"), "$or": ("A", "B"), "$xor": ("A", "B"), "$xnor": ("A", "B"),
}
PREFIX = {"$add": ("A", "B"), "$sub": ("A", "B"), "$neg": ("A",)}
TRIVIAL = {"$not", "$pos", "$buf"}

# primitives: clock pin, sampled pins, launched pins, clock pass-through, and
# control pins of the clock and gearbox primitives (listed, never timed)
PRIMITIVES = {
    "IDDRX2F": {"clock": "SCLK", "edge": "ECLK", "sinks": (), "sources": ("Q0", "Q1", "Q2", "Q3"),
                "pin_inputs": ("D",), "control": ("RST", "ALIGNWD")},
    "IDDRX1F": {"clock": "SCLK", "sinks": (), "sources": ("Q0", "Q1"),
                "pin_inputs": ("D",), "control": ("RST",)},
    "ODDRX2F": {"clock": "SCLK", "edge": "ECLK", "sinks": ("D0", "D1", "D2", "D3"), "sources": (),
                "pin_outputs": ("Q",), "control": ("RST",)},
    "ODDRX1F": {"clock": "SCLK", "sinks": ("D0", "D1"), "sources": (),
                "pin_outputs": ("Q",), "control": ("RST",)},
    "DELAYF": {"through": {"Z": "A"}, "delay_control": ("LOADN", "MOVE", "DIRECTION"), "async_out": ("CFLAG",)},
    "DELAYG": {"through": {"Z": "A"}},
    "EHXPLLL": {"clock_out": ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3", "CLKINTFB", "REFCLK"),
                "clock_in": ("CLKI", "CLKFB"), "async_out": ("LOCK", "INTLOCK"),
                "control": ("RST", "STDBY", "PHASESEL0", "PHASESEL1", "PHASEDIR", "PHASESTEP",
                            "PHASELOADREG", "PLLWAKESYNC", "ENCLKOP", "ENCLKOS", "ENCLKOS2", "ENCLKOS3")},
    "CLKDIVF": {"divider": ("CLKI", "CDIVX"), "control": ("RST", "ALIGNWD")},
    "ECLKSYNCB": {"clock_through": {"ECLKO": "ECLKI"}, "control": ("STOP",)},
    "ECLKBRIDGECS": {"clock_through": {"ECSOUT": "CLK0"}, "clock_in": ("CLK1",), "control": ("SEL",)},
    "DCCA": {"clock_through": {"CLKO": "CLKI"}, "control": ("CE",)},
}
CAPTURE_TYPES = ("IDDRX2F", "IDDRX1F")

# registers held stable by a handshake: module -> register -> guarding synchronizer
HELD = {
    "handshake_sync": {"held": "request_stage"},
    "register_crossing": {
        "held_write": "request_stage", "held_address": "request_stage",
        "held_write_data": "request_stage", "held_byte_enable": "request_stage",
        "request_tag": "request_stage",
        "response_data": "acknowledge_stage", "response_error": "acknowledge_stage",
        "response_tag": "acknowledge_stage",
    },
}
# handshake_sync feeds its held register to exactly this register
HELD_SINK = {"handshake_sync": "destination_value"}

# destination cycles from the first possible capture of the request to the sample
HANDSHAKE_CYCLES = 2

PERIODS_NS = {
    "client_word": 1000 / 150, "core": 1000 / 90, "line_word": 1000 / 150,
    "management": 1000 / 50, "oscillator": 1000 / 25, "client_edge": 1000 / 300,
    "line_edge": 1000 / 300,
}


class CheckError(Exception):
    pass


def split_path(name):
    parts, depth, current = [], 0, ""
    for char in name:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


def strip_index(component):
    return re.sub(r"(\[[^\]]*\])+$", "", component)


def collapse(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def module_of(attributes):
    source = attributes.get("src", "").split("|")[0]
    return pathlib.Path(source.split(":")[0]).stem if source else ""


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, top=None):
        try:
            data = json.loads(pathlib.Path(path).read_text())
        except FileNotFoundError:
            raise CheckError(f"netlist {path} not found")
        except (json.JSONDecodeError, UnicodeDecodeError) as error:
            raise CheckError(f"netlist {path} does not parse: {error}")
        modules = data.get("modules")
        if not isinstance(modules, dict) or not modules:
            raise CheckError(f"netlist {path} holds no modules")
        if top is None:
            tops = [name for name, module in modules.items()
                    if str(module.get("attributes", {}).get("top", "0")).strip("0")]
            if len(tops) != 1:
                raise CheckError(f"netlist {path}: {len(tops)} top modules, name one with --top")
            top = tops[0]
        if top not in modules:
            raise CheckError(f"netlist {path}: no module {top}")
        self.top = top
        module = modules[top]
        hierarchical = [cell["type"] for cell in module["cells"].values()
                        if cell["type"] in modules and not modules[cell["type"]].get("attributes", {}).get("blackbox")
                        and modules[cell["type"]].get("cells")]
        if hierarchical:
            raise CheckError(f"netlist is not flat (instance of {hierarchical[0]})")
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.names = self.bit_names(module["netnames"])
        self.drivers = {}
        for port, info in self.ports.items():
            if info["direction"] in ("input", "inout"):
                for index, bit in enumerate(info["bits"]):
                    if isinstance(bit, int):
                        self.drivers[bit] = ("port", port, index)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise CheckError(f"cell {name} ({cell['type']}) has no port directions")
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.drivers[bit] = ("cell", name, port, index)

    @staticmethod
    def bit_names(netnames):
        best = {}
        for name, info in netnames.items():
            bits = info["bits"]
            offset = info.get("offset", 0)
            upto = info.get("upto", 0)
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                label = name
                if len(bits) > 1:
                    label += f"[{offset + (len(bits) - 1 - index if upto else index)}]"
                rank = (info.get("hide_name", 0), name.count("."), len(label))
                best.setdefault(bit, []).append((rank, label))
        return {bit: [label for _, label in sorted(labels)] for bit, labels in best.items()}

    def name(self, bit):
        return self.names.get(bit, [f"bit{bit}"])[0]


def cell_identity(name, cell):
    if name.startswith("$driver$"):
        return name[len("$driver$"):]
    hdlname = cell.get("attributes", {}).get("hdlname")
    if hdlname:
        return ".".join(hdlname.split(" "))
    return name


# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

class Analysis:
    def __init__(self, netlist, input_domains):
        self.netlist = netlist
        self.input_domains = input_domains
        self.roots = {}
        self.domain_of_root = {}
        self.elements = {}
        self.sinks = []
        self.sources = {}
        self.memory_domain = {}
        self.dependencies = {}
        self.port_domain = {}
        self.gearboxes = []
        self.divided_from = {}
        self.delays = []
        self.build()

    # clocks
    def clock_root(self, bit, seen=()):
        if not isinstance(bit, int):
            raise CheckError(f"constant clock {bit}")
        driver = self.netlist.drivers.get(bit)
        if driver is None:
            raise CheckError(f"clock net {self.netlist.name(bit)} has no driver")
        if driver[0] == "port":
            return ("port", driver[1], driver[2]), bit
        _, name, port, index = driver
        cell = self.netlist.cells[name]
        kind = cell["type"]
        spec = PRIMITIVES.get(kind, {})
        if kind in ("$buf", "$pos"):
            return self.clock_root(cell["connections"]["A"][index])
        if port in spec.get("clock_through", {}):
            return self.clock_root(cell["connections"][spec["clock_through"][port]][0])
        if port in spec.get("clock_out", ()):
            return ("cell", name, port), bit
        if spec.get("divider") and port == spec["divider"][1]:
            parent, _ = self.clock_root(cell["connections"][spec["divider"][0]][0])
            self.divided_from[("cell", name, port)] = parent
            return ("cell", name, port), bit
        raise CheckError(f"clock net {self.netlist.name(bit)} is driven by logic ({kind} {name}.{port})")

    def domain(self, bit):
        root, root_bit = self.clock_root(bit)
        if root not in self.domain_of_root:
            names = self.netlist.names.get(root_bit, [f"clock{root_bit}"])
            label = re.sub(r"\[\d+\]$", "", names[0].split(".")[-1])
            label = re.sub(r"_clock$", "", label)
            taken = set(self.domain_of_root.values())
            while label in taken:
                label += "_"
            self.domain_of_root[root] = label
            self.roots[label] = {"root": list(root), "aliases": names}
        return self.domain_of_root[root]

    def build(self):
        cells = self.netlist.cells
        for name, cell in cells.items():
            kind = cell["type"]
            connections = cell["connections"]
            if kind in LATCH_TYPES:
                raise CheckError(f"latch or unclocked storage {kind} {name}")
            if kind in MEMORY_PORT_TYPES:
                raise CheckError(f"memory port cell {kind} {name}: run memory_collect before write_json")
            if kind in FLOP_TYPES:
                domain = self.domain(connections["CLK"][0])
                identity = cell_identity(name, cell)
                element = {"name": identity, "module": module_of(cell.get("attributes", {})),
                           "domain": domain, "cell": name}
                parts = split_path(identity)
                element["instance"] = ".".join(parts[:-1])
                element["variable"] = strip_index(parts[-1])
                self.elements[name] = element
                for index, bit in enumerate(connections["Q"]):
                    if isinstance(bit, int):
                        self.sources[bit] = ("flop", name, index)
                for pin in SYNC_PINS + ASYNC_PINS:
                    for index, bit in enumerate(connections.get(pin, [])):
                        self.sinks.append((name, pin, index, bit))
            elif kind == "$mem_v2":
                self.add_memory(name, cell)
            elif kind in PRIMITIVES:
                self.add_primitive(name, cell, PRIMITIVES[kind])
            elif kind.startswith("$"):
                if "CLK" in connections:
                    raise CheckError(f"unsupported clocked cell {kind} {name}")
            else:
                raise CheckError(f"unsupported cell type {kind} ({name})")

        for port, info in self.netlist.ports.items():
            if info["direction"] != "input":
                continue
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, int) and bit not in self.sources:
                    domain = next((d for pattern, d in self.input_domains if re.fullmatch(pattern, port)), None)
                    self.sources[bit] = ("input", port, index, domain)

        # delay controls are sampled on the word clock of the capture they feed
        captures = {}
        for name, cell in cells.items():
            if cell["type"] in CAPTURE_TYPES:
                for bit in cell["connections"]["D"]:
                    captures[bit] = self.elements[name]["domain"]
        for name in self.delays:
            connections = cells[name]["connections"]
            domain = captures.get(connections["Z"][0])
            if domain is None:
                raise CheckError(f"DELAYF {name} does not feed an input gearbox")
            self.elements[name]["domain"] = domain
            for pin in PRIMITIVES["DELAYF"]["delay_control"]:
                for index, bit in enumerate(connections.get(pin, [])):
                    self.sinks.append((name, pin, index, bit))
                    self.port_domain[(name, pin, index)] = domain

    def add_memory(self, name, cell):
        parameters = cell["parameters"]
        connections = cell["connections"]

        def number(key):
            return int(parameters[key], 2)

        def flags(key, count):
            text = parameters[key]
            return [text[len(text) - 1 - i] == "1" for i in range(count)]

        read_ports, write_ports = number("RD_PORTS"), number("WR_PORTS")
        width, address_bits = number("WIDTH"), number("ABITS")
        identity = cell_identity(name, cell)
        parts = split_path(identity)
        element = {"name": identity, "module": module_of(cell.get("attributes", {})), "cell": name,
                   "instance": ".".join(parts[:-1]), "variable": strip_index(parts[-1])}

        write_domains = set()
        for port, clocked in enumerate(flags("WR_CLK_ENABLE", write_ports)):
            if not clocked:
                raise CheckError(f"memory {identity} has an asynchronous write port")
            domain = self.domain(connections["WR_CLK"][port])
            write_domains.add(domain)
            for pin, size in (("WR_EN", width), ("WR_ADDR", address_bits), ("WR_DATA", width)):
                for index in range(port * size, (port + 1) * size):
                    self.sinks.append((name, f"{pin}", index, connections[pin][index]))
                    self.port_domain[(name, pin, index)] = domain
        if len(write_domains) > 1:
            raise CheckError(f"memory {identity} is written on {sorted(write_domains)}")
        element["domain"] = next(iter(write_domains), None)
        self.elements[name] = element
        content = ("memory", name)

        for port, clocked in enumerate(flags("RD_CLK_ENABLE", read_ports)):
            data = connections["RD_DATA"][port * width:(port + 1) * width]
            address = connections["RD_ADDR"][port * address_bits:(port + 1) * address_bits]
            if clocked:
                domain = self.domain(connections["RD_CLK"][port])
                for index, bit in enumerate(data):
                    self.sources[bit] = ("read", name, port * width + index, domain)
                for pin, size in (("RD_ADDR", address_bits), ("RD_EN", 1), ("RD_SRST", 1), ("RD_ARST", 1)):
                    for index in range(port * size, (port + 1) * size):
                        self.sinks.append((name, pin, index, connections[pin][index]))
                        self.port_domain[(name, pin, index)] = domain
                self.sinks.append((name, "RD_PORT", port, content))
                self.port_domain[(name, "RD_PORT", port)] = domain
            else:
                for bit in data:
                    self.dependencies[bit] = [content] + [b for b in address if isinstance(b, int)]

    def add_primitive(self, name, cell, spec):
        connections = cell["connections"]
        kind = cell["type"]
        known = set(spec.get("sinks", ())) | set(spec.get("sources", ())) | set(spec.get("pin_inputs", ())) \
            | set(spec.get("pin_outputs", ())) | set(spec.get("control", ())) | set(spec.get("async_out", ())) \
            | set(spec.get("clock_out", ())) | set(spec.get("clock_in", ())) | set(spec.get("through", {})) \
            | set(spec.get("through", {}).values()) | set(spec.get("clock_through", {})) \
            | set(spec.get("clock_through", {}).values()) | set(spec.get("divider", ())) \
            | set(spec.get("delay_control", ()))
        for pin in ("clock", "edge"):
            if pin in spec:
                known.add(spec[pin])
        unknown = set(connections) - known
        if unknown:
            raise CheckError(f"{kind} {name}: unexpected pins {sorted(unknown)}")
        identity = cell_identity(name, cell)
        element = {"name": identity, "module": kind, "cell": name, "instance": identity, "variable": kind}
        if "clock" in spec:
            domain = self.domain(connections[spec["clock"]][0])
            element["domain"] = domain
            for pin in spec["sinks"]:
                for index, bit in enumerate(connections.get(pin, [])):
                    self.sinks.append((name, pin, index, bit))
                    self.port_domain[(name, pin, index)] = domain
            for pin in spec["sources"]:
                for index, bit in enumerate(connections.get(pin, [])):
                    if isinstance(bit, int):
                        self.sources[bit] = ("read", name, index, domain)
            if "edge" in spec:
                self.gearboxes.append((name, connections[spec["clock"]][0], connections[spec["edge"]][0]))
        for pin in spec.get("async_out", ()):
            for index, bit in enumerate(connections.get(pin, [])):
                if isinstance(bit, int):
                    self.sources[bit] = ("input", f"{identity}.{pin}", index, None)
        for pin in spec.get("control", ()):
            for index, bit in enumerate(connections.get(pin, [])):
                self.sinks.append((name, pin, index, bit))
                self.port_domain[(name, pin, index)] = None
        if spec.get("delay_control"):
            self.delays.append(name)
        for output, source in spec.get("through", {}).items():
            for bit in connections.get(output, []):
                if isinstance(bit, int):
                    self.dependencies[bit] = [b for b in connections[source] if isinstance(b, int)]
        self.elements[name] = element

    # combinational dependencies of one bit
    def inputs_of(self, bit):
        if bit in self.dependencies:
            return self.dependencies[bit]
        driver = self.netlist.drivers.get(bit)
        if driver is None or driver[0] == "port":
            return []
        _, name, port, index = driver
        cell = self.netlist.cells[name]
        kind = cell["type"]
        if not kind.startswith("$"):
            raise CheckError(f"{kind} {name}.{port} drives logic and is not modelled")
        connections = cell["connections"]
        directions = cell["port_directions"]
        parameters = cell.get("parameters", {})
        result = []

        def extend(pin, position):
            bits = connections.get(pin, [])
            if position < len(bits):
                result.append(bits[position])
            elif bits and int(parameters.get(f"{pin}_SIGNED", "0"), 2):
                result.append(bits[-1])

        if kind in BITWISE:
            for pin in BITWISE[kind]:
                extend(pin, index)
        elif kind in PREFIX:
            for pin in PREFIX[kind]:
                bits = connections.get(pin, [])
                result.extend(bits[:index + 1])
                if index >= len(bits) and bits and int(parameters.get(f"{pin}_SIGNED", "0"), 2):
                    result.append(bits[-1])
        elif kind == "$mux":
            result += [connections["A"][index], connections["B"][index]] + connections["S"]
        elif kind == "$bwmux":
            result += [connections["A"][index], connections["B"][index], connections["S"][index]]
        elif kind == "$pmux":
            size = len(connections["A"])
            result.append(connections["A"][index])
            result += connections["B"][index::size] + connections["S"]
        elif kind == "$bmux":
            size = len(connections["Y"])
            result += connections["A"][index::size] + connections["S"]
        elif kind == "$demux":
            size = len(connections["A"])
            result += [connections["A"][index % size]] + connections["S"]
        else:
            for pin, bits in connections.items():
                if directions.get(pin) == "input":
                    result += bits
        result = [b for b in result if isinstance(b, int)]
        self.dependencies[bit] = result
        return result

    def source_domain(self, source):
        kind = source[0]
        if kind == "flop":
            return self.elements[source[1]]["domain"]
        if kind == "memory":
            return self.elements[source[1]]["domain"]
        if kind == "read":
            return source[3]
        return source[3] if source[3] else "asynchronous"

    def source_of(self, bit):
        if isinstance(bit, tuple):
            return bit
        return self.sources.get(bit)

    # domains reaching each bit, memoized and iterative
    def domains(self, start):
        memo = self.domain_memo
        if start in memo:
            return memo[start]
        stack = [(start, False)]
        active = set()
        while stack:
            bit, expanded = stack.pop()
            if bit in memo:
                continue
            source = self.source_of(bit)
            if source is not None:
                domain = self.source_domain(source)
                memo[bit] = frozenset([domain]) if domain else frozenset()
                continue
            inputs = self.inputs_of(bit)
            if not expanded:
                if bit in active:
                    raise CheckError(f"combinational loop through {self.netlist.name(bit)}")
                active.add(bit)
                stack.append((bit, True))
                for child in inputs:
                    if child not in memo:
                        if child in active:
                            raise CheckError(f"combinational loop through {self.netlist.name(child)}")
                        stack.append((child, False))
            else:
                active.discard(bit)
                result = set()
                for child in inputs:
                    result |= memo[child]
                memo[bit] = frozenset(result)
        return memo[start]

    # foreign sources of one sink with the path flags
    def foreign_sources(self, sink_bit, sink_domain, marks):
        found = {}
        stack = [(sink_bit, False, False)]
        seen = set()
        while stack:
            bit, marked, logic = stack.pop()
            if (bit, marked, logic) in seen:
                continue
            seen.add((bit, marked, logic))
            if not isinstance(bit, tuple) and bit in marks:
                marked = True
            if not (self.domains(bit) - {sink_domain}):
                continue
            source = self.source_of(bit)
            if source is not None:
                key = (source, marked)
                found[key] = found.get(key, False) or logic
                continue
            driver = self.netlist.drivers.get(bit)
            trivial = driver is not None and driver[0] == "cell" and \
                self.netlist.cells[driver[1]]["type"] in TRIVIAL
            through_logic = logic or (marked and not trivial)
            for child in self.inputs_of(bit):
                stack.append((child, marked, through_logic))
        return found

    def run(self):
        self.domain_memo = {}
        netlist = self.netlist
        crossings = []
        reset_inputs = {}
        input_bits = {}
        for name, element in self.elements.items():
            if element.get("module") == "reset_sync" and element["variable"] == "stage":
                for bit in netlist.cells[name]["connections"].get("ALOAD", []) + \
                        netlist.cells[name]["connections"].get("ARST", []):
                    reset_inputs.setdefault((bit, element["domain"]), element["instance"])
            if element.get("module") == "synchronizer" and element["variable"] == "stage":
                input_bits[element["instance"]] = set()
        for bit, labels in netlist.names.items():
            for label in labels:
                parts = split_path(label)
                instance = ".".join(parts[:-1])
                if instance in input_bits and strip_index(parts[-1]) == "in":
                    input_bits[instance].add(bit)

        for cell, pin, index, bit in self.sinks:
            element = self.elements[cell]
            domain = self.port_domain.get((cell, pin, index), element.get("domain"))
            if not isinstance(bit, (int, tuple)):
                continue
            if not (self.domains(bit) - {domain}):
                continue
            marks = set()
            if element.get("module") == "synchronizer" and element["variable"] == "stage":
                marks = input_bits.get(element["instance"], set())
            for (source, marked), logic in sorted(self.foreign_sources(bit, domain, marks).items(), key=str):
                crossings.append(self.classify(source, marked, logic, element, cell, pin, index, domain, reset_inputs))
        self.check_gearboxes()
        return crossings

    def describe(self, source):
        kind = source[0]
        if kind in ("flop",):
            element = self.elements[source[1]]
            width = len(self.netlist.cells[source[1]]["connections"]["Q"])
            return element, element["name"] + (f"[{source[2]}]" if width > 1 else "")
        if kind == "memory":
            element = self.elements[source[1]]
            return element, element["name"]
        if kind == "read":
            element = self.elements[source[1]]
            return element, f"{element['name']}[{source[2]}]"
        return None, f"{source[1]}" + (f"[{source[2]}]" if source[2] else "")

    def classify(self, source, marked, logic, element, cell, pin, index, domain, reset_inputs):
        source_element, source_name = self.describe(source)
        source_domain = self.source_domain(source)
        sink_name = f"{element['name']}.{pin}"
        if self.netlist.cells[cell]["type"] in FLOP_TYPES:
            width = len(self.netlist.cells[cell]["connections"]["Q"])
            sink_name = element["name"] + (f"[{index}]" if width > 1 and pin == "D" else "")
            if pin != "D":
                sink_name += f".{pin}"
        record = {"source_domain": source_domain, "destination_domain": domain,
                  "source": source_name, "destination": sink_name,
                  "source_group": source_element["name"] if source_element else source[1],
                  "destination_group": element["name"], "kind": "unsynchronized", "guard": "", "note": ""}
        module = element.get("module")
        variable = element["variable"]
        parent = self.parent_module(element["instance"]) if module == "synchronizer" else None

        # clock and gearbox primitive controls
        if domain is None:
            record["destination_domain"] = "primitive"
            record["kind"] = "control"
            record["guard"] = f"{module}.{pin}"
            return record

        # first stage of a synchronizer
        if module == "synchronizer" and variable == "stage" and pin == "D":
            if not marked:
                record["note"] = "enters the synchronizer other than through its input"
            elif logic:
                record["note"] = "logic ahead of the synchronizer"
            else:
                record["kind"] = "gray" if parent == "gray_pointer_sync" else "synchronizer"
                record["guard"] = element["instance"]
            return record

        # reset synchronizer
        if module == "reset_sync" and variable == "stage" and pin in ASYNC_PINS:
            record["kind"] = "reset"
            record["guard"] = element["instance"]
            return record

        # asynchronous assertion beside a reset synchronizer of the same domain
        if pin in ASYNC_PINS:
            bit = self.netlist.cells[cell]["connections"][pin][index]
            guard = reset_inputs.get((bit, domain))
            if guard:
                record["kind"] = "reset"
                record["guard"] = guard
                record["note"] = "assertion only, released through " + guard
            else:
                record["note"] = "asynchronous reset from another domain without a reset_sync"
            return record

        # held register under a handshake
        if source[0] == "flop":
            held = HELD.get(source_element["module"], {}).get(source_element["variable"])
            if held:
                guard = f"{source_element['instance']}.{held}"
                guard_domain = self.guard_domain(guard)
                wanted = HELD_SINK.get(source_element["module"])
                if guard_domain is None:
                    record["note"] = f"guard {guard} missing"
                elif guard_domain != domain:
                    record["note"] = f"guard {guard} is in {guard_domain}"
                elif wanted and (element["instance"] != source_element["instance"] or variable != wanted):
                    record["note"] = f"held register read outside {wanted}"
                else:
                    record["kind"] = "handshake"
                    record["guard"] = guard
                return record

        # dual-clock RAM
        if source[0] == "memory":
            guard = self.gray_guard(source_element, source_domain, domain)
            if guard:
                record["kind"] = "ram"
                record["guard"] = guard
            else:
                record["note"] = "dual-clock RAM without a Gray pointer crossing"
            return record

        record["note"] = "no synchronizer"
        return record

    def parent_module(self, instance):
        parent = ".".join(split_path(instance)[:-1])
        for element in self.elements.values():
            if element["instance"] == parent and element.get("module"):
                return element["module"]
        return None

    def guard_domain(self, guard):
        for element in self.elements.values():
            if element["instance"] == guard and element["variable"] == "stage" and element["module"] == "synchronizer":
                return element["domain"]
        return None

    def gray_guard(self, memory, write_domain, read_domain):
        best, best_length = None, -1
        memory_path = split_path(memory["instance"]) if memory["instance"] else []
        for element in self.elements.values():
            if element["module"] != "gray_pointer_sync" or element["variable"] != "source_gray":
                continue
            if element["domain"] != write_domain:
                continue
            if self.guard_domain(element["instance"] + ".gray_stage") != read_domain:
                continue
            path = split_path(element["instance"])
            common = 0
            while common < min(len(path), len(memory_path)) and path[common] == memory_path[common]:
                common += 1
            if common < len(memory_path) - 2:
                continue
            if common > best_length:
                best, best_length = element["instance"], common
        return best

    def check_gearboxes(self):
        for name, word, edge in self.gearboxes:
            word_root, _ = self.clock_root(word)
            edge_root, _ = self.clock_root(edge)
            if self.divided_from.get(word_root) != edge_root:
                raise CheckError(f"gearbox {name}: SCLK is not the CLKDIVF output of its ECLK")


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

KIND_ORDER = ["synchronizer", "gray", "reset", "handshake", "ram", "control", "unsynchronized"]
KIND_TEXT = {
    "synchronizer": "synchronizer", "gray": "Gray synchronizer", "reset": "reset synchronizer",
    "handshake": "handshake", "ram": "dual-clock RAM", "control": "primitive control",
    "unsynchronized": "unsynchronized",
}


def grouped(crossings):
    groups = defaultdict(lambda: {"bits": 0, "destinations": set(), "notes": set()})
    for crossing in crossings:
        key = (crossing["source_domain"], crossing["destination_domain"], crossing["kind"],
               collapse(crossing["source_group"]), collapse(crossing["guard"]))
        group = groups[key]
        group["bits"] += 1
        group["destinations"].add(collapse(crossing["destination_group"]))
        if crossing["note"]:
            group["notes"].add(crossing["note"])
    rows = []
    for (source_domain, destination_domain, kind, signal, guard), group in groups.items():
        destinations = sorted(group["destinations"])
        rows.append({"source_domain": source_domain, "destination_domain": destination_domain, "kind": kind,
                     "signal": signal, "guard": guard or "none", "bits": group["bits"],
                     "destination": destinations[0] if len(destinations) == 1 else f"{len(destinations)} registers",
                     "note": "; ".join(sorted(group["notes"]))})
    rows.sort(key=lambda r: (r["source_domain"], r["destination_domain"], KIND_ORDER.index(r["kind"]), r["signal"]))
    return rows


def rst_table(rows):
    header = ("From", "To", "Signal", "Kind", "Guard", "Bits")
    lines = [(r["source_domain"], r["destination_domain"], r["signal"], KIND_TEXT[r["kind"]], r["guard"],
              str(r["bits"])) for r in rows]
    widths = [max(len(header[i]), *(len(line[i]) for line in lines)) if lines else len(header[i])
              for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(c.ljust(w) for c, w in zip(line, widths)).rstrip() for line in lines]
    out.append(rule)
    return "\n".join(out) + "\n"


def netlist_mode(arguments):
    input_domains = []
    for item in arguments.input_domain:
        pattern, _, domain = item.partition("=")
        input_domains.append((pattern, domain))
    netlist = Netlist(arguments.netlist, arguments.top)
    analysis = Analysis(netlist, input_domains)
    crossings = analysis.run()
    rows = grouped(crossings)
    failures = [c for c in crossings if c["kind"] == "unsynchronized"]

    domains = sorted(analysis.roots)
    if arguments.domains is not None:
        expected = sorted(d for d in arguments.domains.split(",") if d)
        if expected != domains:
            failures.append({"source": "clock domains", "destination": "", "source_domain": ",".join(domains),
                             "destination_domain": ",".join(expected), "note": "differ from the expected set"})

    output = pathlib.Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    (output / "crossings.rst").write_text(rst_table(rows))
    (output / "crossings.json").write_text(json.dumps(
        {"top": netlist.top, "domains": analysis.roots, "crossings": crossings, "rows": rows}, indent=1) + "\n")

    # crossing table of the clock and reset plan
    markers = re.compile(r"(\.\. crossing table begin\n\n)(.*?)(\n\.\. crossing table end)", re.S)
    if arguments.document or arguments.update_document:
        document = pathlib.Path(arguments.document or arguments.update_document)
        text = document.read_text() if document.is_file() else ""
        match = markers.search(text)
        if not match:
            failures.append({"source": str(document), "destination": "", "source_domain": "",
                             "destination_domain": "", "note": "no crossing table markers"})
        elif arguments.update_document:
            document.write_text(text[:match.start(2)] + rst_table(rows).rstrip("\n") + "\n" + text[match.end(2):])
        elif match.group(2).strip() != rst_table(rows).strip():
            failures.append({"source": str(document), "destination": "", "source_domain": "",
                             "destination_domain": "", "note": "crossing table differs from the netlist"})

    print(f"cdc: {netlist.top}, domains {', '.join(domains)}")
    for label in domains:
        print(f"  {label:<14} {analysis.roots[label]['aliases'][0]}")
    counts = defaultdict(int)
    for row in rows:
        counts[row["kind"]] += row["bits"]
    for kind in KIND_ORDER:
        print(f"  {KIND_TEXT[kind]:<24} {counts[kind]:>6} bits")
    for failure in failures[:200]:
        print(f"  FAIL {failure['source_domain']} -> {failure['destination_domain']}: "
              f"{failure['source']} -> {failure['destination']} ({failure['note']})")
    print(f"cdc: {len(rows)} crossing groups, {len(failures)} failures, table {output / 'crossings.rst'}")
    return 1 if failures else 0


# ----------------------------------------------------------------------------
# Routed delays
# ----------------------------------------------------------------------------

def synchronizer_paths(listing, sdf_path, bound_of):
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
    import hold_check

    try:
        sdf = hold_check.Sdf(sdf_path)
        graph = hold_check.TimingGraph(sdf, hold_check.LUT_RAM_WCK_PS)
    except hold_check.SdfError as error:
        raise CheckError(f"SDF {sdf_path}: {error}")
    checks = defaultdict(set)
    for instance, cell_type, data, clock, edge, hold in sdf.checks:
        checks[instance].add((data, clock))

    guards = {}
    for crossing in listing["crossings"]:
        if crossing["kind"] in ("synchronizer", "gray") and crossing["source_domain"] != "asynchronous":
            pair = (crossing["source_domain"], crossing["destination_domain"])
            bound = bound_of(crossing["kind"], pair)[0]
            guards[crossing["guard"]] = min(bound, guards.get(crossing["guard"], bound))

    failures = []
    worst = (float("-inf"), None)
    memo = {}
    inputs = 0
    for guard, bound in sorted(guards.items()):
        pattern = re.compile(re.escape(guard) + r"\.stage_TRELLIS_FF_Q(_\d+)?$")
        stages = [instance for instance in checks if pattern.match(instance)]
        if not stages:
            failures.append(f"{guard}: first stage not found in the routed SDF")
            continue
        timed = 0
        for stage in stages:
            for data, clock in sorted(checks[stage]):
                if data not in ("M", "DI"):
                    continue
                root, early, _ = graph.clock_arrival(f"{stage}/{clock}")
                late = graph.latest_foreign(f"{stage}/{data}", root, memo)
                if late is None:
                    continue
                timed += 1
                delay = (late + sdf.setups.get((stage, data), 0.0) - early) / 1000.0
                if delay - bound > worst[0]:
                    worst = (delay - bound, f"{stage}/{data} {delay:.2f} ns against {bound:.2f} ns")
                if delay > bound:
                    failures.append(f"{stage}/{data}: {delay:.2f} ns above {bound:.2f} ns")
        if not timed:
            failures.append(f"{guard}: no path from another clock reaches its first stage in the SDF")
        inputs += timed
    print(f"synchronizer inputs timed from the SDF: {inputs} inputs of {len(guards)} synchronizers, "
          f"closest to its bound {worst[1]}")
    return failures


def routed_mode(arguments):
    try:
        listing = json.loads(pathlib.Path(arguments.crossings).read_text())
    except FileNotFoundError:
        raise CheckError(f"crossing list {arguments.crossings} not found")
    except json.JSONDecodeError as error:
        raise CheckError(f"crossing list {arguments.crossings} does not parse: {error}")
    try:
        log = pathlib.Path(arguments.log).read_text(errors="replace")
    except FileNotFoundError:
        raise CheckError(f"nextpnr log {arguments.log} not found")

    periods = dict(PERIODS_NS)
    for item in arguments.period:
        label, _, value = item.partition("=")
        periods[label] = float(value)
    names = {label: set(info["aliases"]) for label, info in listing["domains"].items()}
    for item in arguments.clock_name:
        label, _, value = item.partition("=")
        names.setdefault(label, set()).add(value)

    # bounds of each pair: the tightest and the loosest of its crossings
    def bound_of(kind, pair):
        for label in pair:
            if label not in periods:
                raise CheckError(f"no period for domain {label}; give --period {label}=NS")
        destination = periods[pair[1]]
        if kind == "synchronizer":
            return destination, "destination period"
        if kind == "gray":
            return min(destination, periods[pair[0]]), "shorter period (Gray)"
        if kind == "handshake":
            return HANDSHAKE_CYCLES * destination, f"{HANDSHAKE_CYCLES} destination periods"
        return 0.0, "unsynchronized"

    # A pair whose only crossings enter reset synchronizers or primitive
    # controls is listed but not timed; nextpnr still reports its path.
    untimed = set()
    tightest, loosest = {}, {}
    for row in listing["rows"]:
        pair = (row["source_domain"], row["destination_domain"])
        if row["kind"] in ("reset", "control"):
            untimed.add(pair)
        if row["kind"] in ("reset", "ram", "control") or "asynchronous" in pair:
            continue
        bound = bound_of(row["kind"], pair)
        if pair not in tightest or bound[0] < tightest[pair][0]:
            tightest[pair] = bound
        if row["kind"] == "unsynchronized" or loosest.get(pair, (1,))[0] == 0.0:
            loosest[pair] = (0.0, "unsynchronized")
        elif pair not in loosest or bound[0] > loosest[pair][0]:
            loosest[pair] = bound

    # With the routed SDF every synchronizer input is timed on its own, so a
    # pair need only meet its loosest bound. Without it the pair's single
    # figure must meet the tightest.
    failures = []
    if arguments.sdf:
        bounds, reasons = {}, {}
        for pair, (bound, reason) in loosest.items():
            bounds[pair], reasons[pair] = bound, reason
        failures += synchronizer_paths(listing, arguments.sdf, bound_of)
    else:
        bounds = {pair: value[0] for pair, value in tightest.items()}
        reasons = {pair: value[1] for pair, value in tightest.items()}

    reported = {}
    text = log.split("Info: Routing complete")[-1] if "Info: Routing complete" in log else log
    for match in re.finditer(r"Max delay (\S+) (\S+)\s+-> (\S+) (\S+)\s*: ([\d.]+) ns", text):
        reported[(match.group(2), match.group(4))] = float(match.group(5))

    # nextpnr names a promoted clock after its net, with decorations
    def label_of(net):
        net = re.sub(r"\$TRELLIS_IO_IN$", "", re.sub(r"^\$glbnet\$", "", net))
        for label, aliases in names.items():
            if net in aliases:
                return label
        return None

    measured = {}
    for (source_net, destination_net), delay in reported.items():
        pair = (label_of(source_net), label_of(destination_net))
        if None in pair or pair[0] == pair[1]:
            continue
        measured[pair] = max(delay, measured.get(pair, 0.0))
        if pair not in bounds and pair in untimed:
            print(f"{pair[0]:<12} {pair[1]:<12} {delay:9.2f} {'-':>9}  reset synchronizer or primitive control, not timed")
        elif pair not in bounds:
            failures.append(f"{pair[0]} -> {pair[1]}: routed path of {delay:.2f} ns is not in the crossing list")

    print(f"{'From':<12} {'To':<12} {'Delay ns':>9} {'Bound ns':>9}  Bound")
    for pair in sorted(bounds):
        bound = bounds[pair]
        delay = measured.get(pair)
        if delay is None:
            failures.append(f"{pair[0]} -> {pair[1]}: no 'Max delay' line in the log")
            print(f"{pair[0]:<12} {pair[1]:<12} {'missing':>9} {bound:9.2f}  {reasons[pair]}")
            continue
        verdict = "" if delay <= bound else "  FAIL"
        print(f"{pair[0]:<12} {pair[1]:<12} {delay:9.2f} {bound:9.2f}  {reasons[pair]}{verdict}")
        if delay > bound:
            failures.append(f"{pair[0]} -> {pair[1]}: {delay:.2f} ns above {bound:.2f} ns")
    for failure in failures:
        print(f"  FAIL {failure}")
    print(f"cdc routed: {len(bounds)} pairs, {len(failures)} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Clock domain crossing checks")
    commands = parser.add_subparsers(dest="command", required=True)

    netlist = commands.add_parser("netlist", help="list and classify crossings of a flat Yosys JSON netlist")
    netlist.add_argument("netlist")
    netlist.add_argument("--output", required=True, help="folder for crossings.rst and crossings.json")
    netlist.add_argument("--top")
    netlist.add_argument("--domains", help="comma-separated clock domains that must be found, no more")
    netlist.add_argument("--input-domain", action="append", default=[], metavar="PORT=DOMAIN",
                         help="input ports (regular expression) launched from a domain")
    netlist.add_argument("--document", help="document whose crossing table must match the netlist")
    netlist.add_argument("--update-document", help="document whose crossing table is rewritten")

    routed = commands.add_parser("routed", help="check routed crossing delays from a nextpnr log")
    routed.add_argument("log")
    routed.add_argument("--crossings", required=True, help="crossings.json from the netlist mode")
    routed.add_argument("--period", action="append", default=[], metavar="DOMAIN=NS")
    routed.add_argument("--clock-name", action="append", default=[], metavar="DOMAIN=NET")
    routed.add_argument("--sdf", help="routed SDF, to time every synchronizer input on its own")

    arguments = parser.parse_args()
    try:
        if arguments.command == "netlist":
            return netlist_mode(arguments)
        return routed_mode(arguments)
    except CheckError as error:
        print(f"cdc: ERROR {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
