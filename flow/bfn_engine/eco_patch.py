#!/usr/bin/env python3
"""Functional patch between two synthesised netlists of the engine

usage: eco_patch.py [--proven STATUS] BASE.v CHANGED.v PATCH.tsv LIBERTY_LIST LEF...

Both netlists come from the same synthesis script. Registers and ports keep their names, and
they are the leaves. A net of the changed netlist is taken from the base where the base has a
net of the same structure (the same gate over nets of the same structure) or of the same
function over 4,096 random values of the leaves. ABC maps the flattened design as a whole, so
unchanged logic near the change often comes out in another structure, and the function finds it.
A net whose function is 1 or 0 in all but a few of the values (an address decode, say) is
matched by structure alone, since the random values would not tell such nets apart. The gates
of the changed netlist that are not matched are the patch, and every register or output whose
input is not matched is reconnected to it. Sign-off's equivalence check proves the result.

The patch file holds one record a line, with tab-separated fields:
    cell NAME TYPE                        a cell to add, in order
    pin NAME PIN SOURCE NETS              a pin of an added cell and what drives its net
    endpoint INSTANCE PIN SOURCE NETS     a base register or macro input to reconnect
    output PORT SOURCE NETS               a base output port to drive from SOURCE
A SOURCE is new:CELL/PIN (an added cell's output), base:INSTANCE/PIN (a base cell's output in the
base netlist), port:NAME (an input port) or const:0 or const:1. NETS lists, for a base source,
the base netlist's nets that carry its value, comma-separated, and is - otherwise.
"""

import gzip
import hashlib
import os
import random
import re
import sys

PATTERNS = 4096
DIRECTED = 1024
CHUNKS = 8
WIDTH = PATTERNS + DIRECTED
MASK = (1 << WIDTH) - 1

BOUNDARY = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|fakeram|bfn_tile)")
TIE = {"TIELOx1_ASAP7_75t_L": "0", "TIEHIx1_ASAP7_75t_L": "1",
       "TIELOx1_ASAP7_75t_R": "0", "TIEHIx1_ASAP7_75t_R": "1",
       "TIELOx1_ASAP7_75t_SL": "0", "TIEHIx1_ASAP7_75t_SL": "1"}
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d")
INSTANCE = re.compile(r"^  (\S+) (\\\S+ |\S+) \((.*?)\n  \);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(((?:\\\S+ |[^()])*?)\)")
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+ |\S+);", re.M)


def fail(message):
    print(f"eco_patch: FAIL {message}")
    sys.exit(1)


def read_directions(lef_files):
    outputs = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as channel:
            for line in channel:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def read_functions(liberty_files):
    """Output functions of the kit's gates as Python expressions over their input pins"""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as channel:
            for line in channel:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
                if found and cell and pin:
                    expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


def leaf_value(name, directed):
    """Random values of a leaf, then its values in the directed patterns (random where free)"""
    generator = random.Random(name)
    value = generator.getrandbits(PATTERNS)
    extra = generator.getrandbits(DIRECTED)
    for index, assignment in enumerate(directed):
        if name in assignment:
            extra = (extra & ~(1 << index)) | (assignment[name] << index)
    return value | (extra << PATTERNS)


TABLES = {}


def truth_table(functions, cell_type, pin, inputs):
    """Input values of a gate, by output value, for a directed pattern"""
    if (cell_type, pin) not in TABLES:
        rows = {0: [], 1: []}
        for combination in range(1 << len(inputs)):
            bits = {name: (combination >> index) & 1 for index, name in enumerate(inputs)}
            rows[eval(functions[(cell_type, pin)], {}, dict(bits)) & 1].append(bits)
        TABLES[(cell_type, pin)] = rows
    return TABLES[(cell_type, pin)]


def net_name(text):
    """A connection's net as one name: escaped names lose their backslash and closing space"""
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
        if " " in text:
            name, index = text.split(" ", 1)
            return name + index.strip()
        return text
    return text


class Netlist:
    def __init__(self, path, outputs):
        text = open(path).read()
        if text.count("\nmodule ") + text.startswith("module ") != 1:
            fail(f"{path} must hold one module")
        if re.search(r"^\s*assign ", text, re.M):
            fail(f"{path} has assign statements")
        self.inputs = set()
        self.outputs = set()
        vectors = {}
        for kind, high, low, name in DECLARATION.findall(text):
            name = net_name(name)
            bits = [name] if not high else [f"{name}[{index}]" for index in
                                            range(max(int(high), int(low)), min(int(high), int(low)) - 1, -1)]
            if high:
                vectors[name] = bits
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)
        self.text = text
        self.text_of = {}
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for cell_type, name, body in INSTANCE.findall(text):
            name = net_name(name)
            if cell_type not in outputs:
                fail(f"{path}: no LEF for {cell_type} of {name}")
            pins = {}
            for pin, connection in CONNECTION.findall(body):
                connection = connection.strip()
                if connection == "":
                    continue
                if connection.startswith("{"):
                    bits = [net_name(part) for part in connection[1:-1].split(",")]
                elif net_name(connection) in vectors:
                    bits = vectors[net_name(connection)]
                else:
                    pins[pin] = net_name(connection)
                    self.text_of.setdefault(pins[pin], connection)
                    continue
                parts = [part.strip() for part in connection[1:-1].split(",")] if connection.startswith("{") else []
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                    if parts:
                        self.text_of.setdefault(bit, parts[index])
            self.cells[name] = (cell_type, pins)
            for pin, net in pins.items():
                if pin in outputs[cell_type]:
                    if net in self.driver:
                        fail(f"{path}: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.outputs_of = outputs
        self.keys = {}

    def justify(self, functions, net, value, generator, budget=50000):
        """Leaf values that give a net the value, found by a bounded search back from it"""
        assignment = {}
        internal = {}
        steps = [0]

        def search(current, wanted):
            steps[0] += 1
            if steps[0] > budget:
                return False
            key = self.key(current)
            if key.startswith("const:"):
                return int(key[-1]) == wanted
            if not key.startswith("gate:"):
                if key in assignment:
                    return assignment[key] == wanted
                assignment[key] = wanted
                return True
            if current in internal:
                return internal[current] == wanted
            name, pin = self.driver[current]
            cell_type, pins = self.cells[name]
            inputs = sorted(input_pin for input_pin in pins if input_pin not in self.outputs_of[cell_type])
            options = list(truth_table(functions, cell_type, pin, inputs)[wanted])
            generator.shuffle(options)
            for bits in options:
                saved = (dict(assignment), dict(internal))
                if all(search(pins[input_pin], bits[input_pin]) for input_pin in inputs):
                    internal[current] = wanted
                    return True
                assignment.clear()
                assignment.update(saved[0])
                internal.clear()
                internal.update(saved[1])
            return False

        return assignment if search(net, value) else None

    def simulate(self, functions, directed=()):
        """Value of every driven net over the random and directed leaf values"""
        self.values = {}
        for net in sorted(self.driver) + sorted(self.loads):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in self.values:
                    stack.pop()
                    continue
                key = self.key(current)
                if key.startswith("const:"):
                    self.values[current] = MASK if key == "const:1" else 0
                elif not key.startswith("gate:"):
                    self.values[current] = leaf_value(key, directed)
                else:
                    name, pin = self.driver[current]
                    cell_type, pins = self.cells[name]
                    inputs = {input_pin: input_net for input_pin, input_net in pins.items()
                              if input_pin not in self.outputs_of[cell_type]}
                    missing = [input_net for input_net in inputs.values() if input_net not in self.values]
                    if missing:
                        stack.extend(missing)
                        continue
                    if (cell_type, pin) not in functions:
                        fail(f"no Liberty function for {cell_type}/{pin}")
                    value = eval(functions[(cell_type, pin)], {},
                                 {input_pin: self.values[input_net] for input_pin, input_net in inputs.items()})
                    self.values[current] = value & MASK
                stack.pop()

    def rename(self, old, new):
        """Give a cell another name, moving any cell of that name out of the way first"""
        if new in self.cells:
            self.rename(new, f"{new}changed")
        cell_type, pins = self.cells.pop(old)
        self.cells[new] = (cell_type, pins)
        for pin, net in pins.items():
            if self.driver.get(net) == (old, pin):
                self.driver[net] = (new, pin)
            if net in self.loads:
                self.loads[net] = [(new if name == old else name, load_pin) for name, load_pin in self.loads[net]]
        self.keys = {}
        self.values = {}

    def key(self, net):
        """Key of the logic that drives a net, computed without recursion"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.keys:
                stack.pop()
                continue
            if re.match(r"^\d+'[bh][01]$", current):
                self.keys[current] = f"const:{current[-1]}"
                stack.pop()
                continue
            if current in self.inputs:
                self.keys[current] = f"port:{current}"
                stack.pop()
                continue
            if current not in self.driver:
                self.keys[current] = f"undriven:{current}"
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell_type, pins = self.cells[name]
            if cell_type in TIE:
                self.keys[current] = f"const:{TIE[cell_type]}"
                stack.pop()
                continue
            if BOUNDARY.match(cell_type):
                self.keys[current] = f"cell:{name}/{pin}"
                stack.pop()
                continue
            inputs = [(input_pin, input_net) for input_pin, input_net in sorted(pins.items())
                      if input_pin not in self.outputs_of[cell_type]]
            missing = [input_net for _, input_net in inputs if input_net not in self.keys]
            if missing:
                if len(stack) > 200000:
                    fail(f"combinational loop through {name}")
                stack.extend(missing)
                continue
            input_keys = [self.keys[input_net] for _, input_net in inputs]
            if SYMMETRIC.match(cell_type):
                input_keys.sort()
                signature = f"{cell_type}/{pin}(" + ",".join(input_keys) + ")"
            else:
                signature = f"{cell_type}/{pin}(" + ",".join(
                    f"{input_pin}={key}" for (input_pin, _), key in zip(inputs, input_keys)) + ")"
            self.keys[current] = "gate:" + hashlib.sha1(signature.encode()).hexdigest()
            stack.pop()
        return self.keys[net]


def prover_netlists(base, changed, candidates, base_path, changed_path):
    """Two combinational modules for the proof of the candidate inputs

    Each module holds the gates of one netlist in the cones of the candidates' inputs, cut at
    the leaves (ports, register and macro outputs, ties). Both modules have the same ports: one
    input for each leaf, named by the leaf, and one output for each candidate, so that Yosys's
    equiv_make pairs the outputs and nothing else. Cutting the cones at nets of the same
    structure in both was tried: it lost the relations between those nets and the leaves, and
    left most candidates unproven.
    """
    leaves = {}
    outputs = [f"candidate_{index}" for index in range(len(candidates))]

    def endpoint_net(netlist, name, pin):
        if name == "output":
            return pin
        if name.startswith("match:"):
            return name[6:] if netlist is base else pin
        return netlist.cells[name][1][pin]

    def cone(netlist, nets, prefix):
        names = {}
        lines = []
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            key = netlist.key(net)
            if key.startswith("gate:"):
                name, pin = netlist.driver[net]
                cell_type, pins = netlist.cells[name]
                stack.extend(input_net for input_pin, input_net in pins.items()
                             if input_pin not in netlist.outputs_of[cell_type])
        for net in sorted(seen):
            key = netlist.key(net)
            if key.startswith("gate:"):
                names[net] = f"{prefix}_net_{len(names)}"
            elif key.startswith("const:"):
                names[net] = "1'b1" if key == "const:1" else "1'b0"
            else:
                leaves.setdefault(key, f"leaf_{len(leaves)}")
                names[net] = leaves[key]
        done = set()
        for net in sorted(seen):
            if not netlist.key(net).startswith("gate:"):
                continue
            name, _ = netlist.driver[net]
            if name in done:
                continue
            done.add(name)
            cell_type, pins = netlist.cells[name]
            connections = ", ".join(
                f".{pin}({names.get(pin_net, prefix + '_open_' + str(len(done)) + '_' + pin)})"
                for pin, pin_net in sorted(pins.items()))
            lines.append(f"  {cell_type} {prefix}_cell_{len(done)} ({connections});")
        return names, lines

    base_names, base_lines = cone(base, [endpoint_net(base, name, pin) for name, pin in candidates], "gold")
    changed_names, changed_lines = cone(changed, [endpoint_net(changed, name, pin) for name, pin in candidates], "gate")
    for path, netlist, names, lines, prefix in ((base_path, base, base_names, base_lines, "gold"),
                                                (changed_path, changed, changed_names, changed_lines, "gate")):
        ports = list(leaves.values()) + outputs
        with open(path, "w") as channel:
            channel.write(f"module cone ({', '.join(ports)});\n")
            for leaf in leaves.values():
                channel.write(f"  input {leaf};\n")
            for output in outputs:
                channel.write(f"  output {output};\n")
            wires = sorted(set(value for value in names.values() if value.startswith(prefix + "_net_")))
            for wire in wires:
                channel.write(f"  wire {wire};\n")
            channel.write("\n".join(lines) + "\n")
            for output, (name, pin) in zip(outputs, candidates):
                channel.write(f"  assign {output} = {names[endpoint_net(netlist, name, pin)]};\n")
            channel.write("endmodule\n")


def proof_chunks(candidates):
    """The candidates in CHUNKS chunks of register inputs, then CHUNKS chunks of matches"""
    registers = [entry for entry in candidates if not entry[0].startswith("match:")]
    matches = [entry for entry in candidates if entry[0].startswith("match:")]
    return [registers[chunk::CHUNKS] for chunk in range(CHUNKS)] + [matches[chunk::CHUNKS] for chunk in range(CHUNKS)]


def rare(value):
    """A value that is 1 or 0 in all but a sixty-fourth of the random patterns"""
    ones = bin(value & ((1 << PATTERNS) - 1)).count("1")
    return ones < PATTERNS // 64 or ones > PATTERNS - PATTERNS // 64


def constant(value):
    return value == 0 or value == MASK


def main():
    if len(sys.argv) < 6:
        print(__doc__.strip().splitlines()[2])
        sys.exit(2)
    arguments = sys.argv[1:]
    proven_path = None
    if arguments[0] == "--proven":
        proven_path = arguments[1]
        arguments = arguments[2:]
    base_path, changed_path, patch_path, liberty_list = arguments[:4]
    outputs = read_directions(arguments[4:])
    with open(liberty_list) as channel:
        functions = read_functions(channel.read().split())
    if not functions:
        fail(f"no gate function in the Liberty files of {liberty_list}")
    base = Netlist(base_path, outputs)
    changed = Netlist(changed_path, outputs)

    # Match the registers that synthesis named by number
    # Recoded state machines get numbered flops, whose numbers shift with any change. They are
    # matched in the order of the netlists, which must hold as many of them, and any whose
    # inputs differ is reconnected like a named register.
    numbered = re.compile(r"^_\d+_$")
    base_numbered = [name for name, (cell_type, _) in base.cells.items()
                     if numbered.match(name) and BOUNDARY.match(cell_type)]
    changed_numbered = [name for name, (cell_type, _) in changed.cells.items()
                        if numbered.match(name) and BOUNDARY.match(cell_type)]
    if len(base_numbered) != len(changed_numbered):
        fail(f"{len(base_numbered)} numbered registers in the base and {len(changed_numbered)} after the change")
    changed_names = {}
    for base_name, changed_name in zip(base_numbered, changed_numbered):
        changed.rename(changed_name, base_name)
        changed_names[base_name] = changed_name
    if base_numbered:
        print(f"eco_patch: {len(base_numbered)} numbered registers matched in order "
              f"({', '.join(base_numbered)})")

    # Simulate both netlists and index the base's nets by structure and by function
    base.simulate(functions)
    changed.simulate(functions)

    # Add patterns that drive the rare nets
    # A net that the random values leave at one value in nearly every pattern (an address
    # decode) and that has no structural match in the other netlist is driven to its rare value
    # in a pattern of its own, found back from it through the gates to the leaves.
    base_keys = set(base.key(net) for net in base.driver)
    changed_keys = set(changed.key(net) for net in changed.driver)
    targets = []
    for netlist, other_keys in ((changed, base_keys), (base, changed_keys)):
        for net in sorted(netlist.driver):
            key = netlist.key(net)
            if key.startswith("gate:") and key not in other_keys and rare(netlist.values[net]):
                ones = bin(netlist.values[net] & ((1 << PATTERNS) - 1)).count("1")
                targets.append((netlist, net, 1 if ones < PATTERNS // 2 else 0))
    generator = random.Random("eco_patch")
    directed = []
    unjustified = 0
    for netlist, net, value in targets:
        if len(directed) >= DIRECTED:
            break
        assignment = netlist.justify(functions, net, value, generator)
        if assignment is None:
            unjustified += 1
        else:
            directed.append(assignment)
    print(f"eco_patch: {len(targets)} rare nets without a structural match, {len(directed)} driven "
          f"by directed patterns, {unjustified} not reached, {max(0, len(targets) - len(directed) - unjustified)} left over")
    base.simulate(functions, directed)
    changed.simulate(functions, directed)
    by_key = {}
    by_value = {}
    for net, (name, pin) in sorted(base.driver.items()):
        by_key.setdefault(base.key(net), (name, pin))
        value = base.values[net]
        if not constant(value):
            by_value.setdefault(value, (name, pin))
    counts = {"structure": 0, "function": 0}

    # Mark the nets whose function the random values may not show
    # A net is doubtful when it is rare and has no structural match, and so is every net that
    # it feeds until a structural match. A doubtful net is never matched by function: the
    # address decode of a new register is rare, and a read-data multiplexer behind it looks the
    # same as the base's over random values.
    doubtful = {}

    def is_doubtful(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in doubtful:
                stack.pop()
                continue
            key = changed.key(current)
            if not key.startswith("gate:") or key in by_key:
                doubtful[current] = False
                stack.pop()
                continue
            name, _ = changed.driver[current]
            cell_type, pins = changed.cells[name]
            inputs = [input_net for input_pin, input_net in pins.items()
                      if input_pin not in changed.outputs_of[cell_type]]
            missing = [input_net for input_net in inputs if input_net not in doubtful]
            if missing:
                stack.extend(missing)
                continue
            doubtful[current] = constant(changed.values[current]) or any(doubtful[input_net] for input_net in inputs)
            stack.pop()
        return doubtful[net]

    # A match by function stands in the patch only once proven; the first pass lists the ones
    # that it used as candidates of their own.
    function_matches = {}

    def base_match(net):
        key = changed.key(net)
        if key in by_key:
            return by_key[key], "structure"
        value = changed.values[net]
        if not constant(value) and value in by_value and not is_doubtful(net):
            name, pin = by_value[value]
            candidate = (f"match:{base.cells[name][1][pin]}", net)
            if proven_path and candidate not in proven:
                return None, None
            function_matches[candidate] = True
            return (name, pin), "function"
        return None, None

    def source_of(net, added):
        key = changed.key(net)
        if key.startswith("const:") or key.startswith("port:"):
            return key
        if key.startswith("undriven:"):
            fail(f"{net} is undriven in {changed_path}")
        if key.startswith("cell:"):
            name, pin = key[5:].rsplit("/", 1)
            if name in base.cells:
                return f"base:{name}/{pin}"
            added.add(name)
            return f"new:{name}/{pin}"
        found, how = base_match(net)
        if found:
            counts[how] += 1
            return f"base:{found[0]}/{found[1]}"
        name, pin = changed.driver[net]
        added.add(name)
        return f"new:{name}/{pin}"

    def same_input(base_net, net):
        return base_net is not None and base.key(base_net) == changed.key(net)

    # Find the endpoints whose input differs
    # An input that takes the same values as the base's over the random patterns but is not
    # matched is a candidate for the proof (eco_prove.tcl): one proven equal is left as it is.
    # The proof's status lists the registers left unproven; the others are proven.
    proven = set()
    if proven_path:
        with open(patch_path + ".candidates") as channel:
            listed = [tuple(line.rstrip("\n").split("\t")) for line in channel if line.strip()]
        for chunk, part in enumerate(proof_chunks(listed)):
            path = f"{proven_path}.{chunk}"
            if not os.path.isfile(path):
                fail(f"no proof status {path}")
            with open(path) as channel:
                status = channel.read()
            found = re.search(r"Found (\d+) \$equiv cells", status)
            if not part:
                continue
            if not found:
                fail(f"{path} is not an equiv_status report")
            unproven = set(int(index) for index in re.findall(r"\\candidate_(\d+)_gold", status))
            if int(found.group(1)) < len(part):
                fail(f"{path}: {found.group(1)} pairs for {len(part)} candidates")
            proven.update(entry for index, entry in enumerate(part) if index not in unproven)
    candidates = []
    added = set()
    endpoints = []
    for name, (cell_type, pins) in sorted(changed.cells.items()):
        if not BOUNDARY.match(cell_type):
            continue
        if name in base.cells and base.cells[name][0] != cell_type:
            fail(f"{name} is {base.cells[name][0]} in the base and {cell_type} after the change")
        if name not in base.cells:
            added.add(name)
            continue
        for pin, net in sorted(pins.items()):
            if pin in outputs[cell_type]:
                continue
            base_net = base.cells[name][1].get(pin)
            if same_input(base_net, net) or (name, pin) in proven:
                continue
            if base_net is not None and base.values.get(base_net) == changed.values[net]:
                candidates.append((name, pin))
            endpoints.append(("endpoint", name, pin, source_of(net, added)))
    for port in sorted(changed.outputs):
        if port not in changed.driver:
            fail(f"output {port} has no driver in {changed_path}")
        if port in base.outputs and port in base.driver and (same_input(port, port) or ("output", port) in proven):
            continue
        if port in base.driver and base.values.get(port) == changed.values[port]:
            candidates.append(("output", port))
        endpoints.append(("output", port, source_of(port, added)))
    for name in sorted(base.cells):
        if name not in changed.cells and BOUNDARY.match(base.cells[name][0]):
            fail(f"register or macro {name} is gone after the change")

    # Close the patch over the inputs of the added cells
    queue = sorted(added)
    done = set()
    while queue:
        name = queue.pop()
        if name in done:
            continue
        done.add(name)
        cell_type, pins = changed.cells[name]
        for pin, net in sorted(pins.items()):
            if pin not in outputs[cell_type]:
                source_of(net, added)
        queue.extend(sorted(added - done))

    # Name the base nets behind a base source
    # The layout flow removed synthesis buffers, so a base gate of the patch may be gone from the
    # database. The patch then gives the nets that carry its value: its own and, behind a
    # buffer, the buffer's input in turn.
    def hints(source):
        if not source.startswith("base:"):
            return "-"
        name, pin = source[5:].rsplit("/", 1)
        nets = []
        while True:
            cell_type, pins = base.cells[name]
            nets.append(pins[pin])
            if not cell_type.startswith("BUF") or "A" not in pins or pins["A"] not in base.driver:
                break
            name, pin = base.driver[pins["A"]]
            if BOUNDARY.match(base.cells[name][0]):
                nets.append(base.cells[name][1][pin])
                break
        return ",".join(nets)

    # Write the patch in the changed netlist's order
    order = [name for name in changed.cells if name in done]
    with open(patch_path, "w") as channel:
        for name in order:
            cell_type, pins = changed.cells[name]
            channel.write(f"cell\t{name}\t{cell_type}\n")
            for pin, net in sorted(pins.items()):
                if pin in outputs[cell_type]:
                    continue
                source = source_of(net, set())
                channel.write(f"pin\t{name}\t{pin}\t{source}\t{hints(source)}\n")
        for record in endpoints:
            channel.write("\t".join(record) + f"\t{hints(record[-1])}\n")
    # The matches by function that the patch uses are proven too
    if not proven_path:
        candidates.extend(sorted(function_matches))

    # Write the candidates and the netlists for their proof
    if not proven_path:
        with open(patch_path + ".candidates", "w") as channel:
            for name, pin in candidates:
                channel.write(f"{name}\t{pin}\n")
    # Write the cones of the candidates for their proof, in chunks that are proven side by side
    # Register inputs and matches by function go to chunks of their own: mixed in one module,
    # Yosys left about 40 % of a chunk's register inputs unproven that it proved alone.
    if not proven_path:
        for chunk, part in enumerate(proof_chunks(candidates)):
            prover_netlists(base, changed, part, f"{patch_path}.{chunk}.base.v", f"{patch_path}.{chunk}.changed.v")
    registers = [name for name in order if BOUNDARY.match(changed.cells[name][0])]
    print(f"eco_patch: {len(order)} cells to add ({len(registers)} registers), "
          f"{len([r for r in endpoints if r[0] == 'endpoint'])} register inputs and "
          f"{len([r for r in endpoints if r[0] == 'output'])} outputs to reconnect, "
          f"{len(candidates)} register inputs to prove, {len(proven)} proven unchanged")


main()
