#!/usr/bin/env python3
"""Scan data hold proof"""

# The shift constraints waive the hold check on some scan flops' data inputs. The proof reads the marked
# exceptions from the SDC, finds each waived pin's cell in the netlist and its ff group in the kit's Liberty,
# and shows that with the scan enable at 1 the next state does not depend on the data input and that the
# outputs read only the state. It also shows that the SDC holds the enable port at 1 in shift and that each
# waived flop's SE pin is driven from that port through buffers only.

import argparse
import gzip
import itertools
import os
import re
import sys
from pathlib import Path

MARKER = "scripts/scan_data_hold.py"


class ProofFailure(Exception):
    pass


def say(message):
    print(f"scan data hold: {message}", flush=True)


# Boolean expressions as Liberty writes them: ! and ' for not, * & or a space for and, + | for or, ^ for xor
class Expression:
    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[!'*&+|^()01])")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                raise ProofFailure(f"cannot read the expression {text!r} at {text[position:]!r}")
            self.tokens.append(match.group(1))
            position = match.end()
        if not self.tokens:
            raise ProofFailure("empty expression")
        self.index = 0
        self.tree = self.parse_or()
        if self.index != len(self.tokens):
            raise ProofFailure(f"cannot read the expression {text!r}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_not()
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.parse_not())
        return node

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_not())
        node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_atom(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ProofFailure(f"unbalanced parentheses in {self.text!r}")
            return node
        if token in ("0", "1"):
            return ("constant", token == "1")
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ProofFailure(f"unexpected {token!r} in {self.text!r}")
        return ("name", token)

    def names(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "name":
            return {node[1]}
        if node[0] == "constant":
            return set()
        return set().union(*(self.names(child) for child in node[1:]))

    def value(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "name":
            return values[node[1]]
        if kind == "constant":
            return node[1]
        if kind == "not":
            return not self.value(values, node[1])
        left, right = self.value(values, node[1]), self.value(values, node[2])
        return {"and": left and right, "or": left or right, "xor": left != right}[kind]


# Liberty groups: kind, arguments, simple attributes and child groups
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]

    def name(self):
        return self.arguments[0] if self.arguments else ""


LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def parse_group(text, where):
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if token.strip() and token != "\\\n" and not token.startswith(("/*", "//"))]
    if "".join(LIBERTY_TOKEN.findall(text)) != text:
        raise ProofFailure(f"cannot tokenize the Liberty text of {where}")
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1]
            if value in ("{", "}", ";", "(", ")", ":"):
                raise ProofFailure(f"{where}: attribute {name} has no value")
            parent.attributes[name] = unquote(value)
            position += 2

            # Allow a missing semicolon at the end of the line, as the kit's BUFx24 area has
            if tokens[position] == ";":
                position += 1
            return
        if tokens[position] != "(":
            raise ProofFailure(f"{where}: unexpected {tokens[position]!r} after {name}")
        position += 1
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(unquote(tokens[position]))
            position += 1
        position += 1
        if tokens[position] == ";":
            position += 1
            parent.attributes.setdefault(name, arguments)
            return
        if tokens[position] != "{":
            raise ProofFailure(f"{where}: group {name} has no body")
        position += 1
        group = Group(name, arguments)
        while tokens[position] != "}":
            statement(group)
        position += 1
        parent.children.append(group)

    root = Group("root", [])
    try:
        while position < len(tokens):
            statement(root)
    except IndexError:
        raise ProofFailure(f"the Liberty text of {where} ends inside a statement")
    if len(root.children) != 1:
        raise ProofFailure(f"{where} does not hold exactly one group")
    return root.children[0]


# Liberty files: an index of cell names per file, and the parsed cells read on demand. A cell that an
# override file defines is read from the override files alone.
class Liberty:
    CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", re.M)

    def __init__(self, paths, overrides=()):
        self.index = {}
        for path in paths:
            for cell in set(self.CELL.findall(self.text(path))):
                self.index.setdefault(cell, []).append(path)
        say(f"liberty: {len(self.index)} cells in {len(paths)} files")
        replaced = {}
        for path in overrides:
            for cell in set(self.CELL.findall(self.text(path))):
                replaced.setdefault(cell, []).append(path)
        if overrides and not replaced:
            raise ProofFailure(f"{' '.join(map(str, overrides))} define no cells")
        for cell, files in sorted(replaced.items()):
            say(f"liberty: {cell} from {' '.join(path.name for path in files)} alone")
        self.index.update(replaced)
        self.cells = {}

    @staticmethod
    def text(path):
        opener = gzip.open if path.suffix == ".gz" else open
        try:
            with opener(path, "rt") as handle:
                return handle.read()
        except (OSError, EOFError, UnicodeDecodeError) as error:
            raise ProofFailure(f"cannot read {path}: {error}")

    # Return the parsed cell from every file that holds it
    def views(self, cell):
        if cell not in self.cells:
            if cell not in self.index:
                raise ProofFailure(f"{cell} is in none of the Liberty files")
            found = []
            for path in self.index[cell]:
                text = self.text(path)
                found.append((path, parse_group(cell_text(text, cell, path), f"{cell} in {path.name}")))
            self.cells[cell] = found
        return self.cells[cell]


# Return the cell group's text, from its name to the matching brace
def cell_text(text, cell, path):
    match = re.search(r"^\s*cell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", text, re.M)
    if not match:
        raise ProofFailure(f"{cell} has no group in {path}")
    depth = 0
    for token in re.finditer(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}]', text[match.start():], re.S):
        if token.group() == "{":
            depth += 1
        elif token.group() == "}":
            depth -= 1
            if depth == 0:
                return text[match.start():match.start() + token.end()]
    raise ProofFailure(f"the group of {cell} in {path} does not close")


def pins_of(cell):
    pins = {}
    for pin in cell.find("pin"):
        for name in pin.arguments:
            pins[name] = pin
    return pins


# Values of an expression's inputs over every row, with some inputs fixed
def rows(names, fixed):
    free = sorted(set(names) - set(fixed))
    for values in itertools.product((False, True), repeat=len(free)):
        yield dict(zip(free, values), **fixed)


def shown(row):
    return " ".join(f"{name}={int(row[name])}" for name in sorted(row))


# Show that with the enable at 1 the flop's next state does not depend on the waived data input
def prove_cell(cell_name, path, cell, data, enable, scan):
    pins = pins_of(cell)
    for pin in (data, enable, scan):
        if pin not in pins or pins[pin].attributes.get("direction") != "input":
            raise ProofFailure(f"{cell_name} in {path.name} has no input pin {pin}")
    for kind in ("latch", "statetable", "ff_bank", "latch_bank"):
        if cell.find(kind):
            raise ProofFailure(f"{cell_name} in {path.name} has a {kind} group, which the proof does not cover")
    flops = cell.find("ff")
    if len(flops) != 1:
        raise ProofFailure(f"{cell_name} in {path.name} has {len(flops)} ff groups, not one")
    flop = flops[0]
    states = set(flop.arguments)
    for attribute in ("clear", "preset"):
        if attribute in flop.attributes:
            raise ProofFailure(f"{cell_name} in {path.name} has an asynchronous {attribute}, which the proof does not cover")
    if "next_state" not in flop.attributes or "clocked_on" not in flop.attributes:
        raise ProofFailure(f"{cell_name} in {path.name} has no next_state or clocked_on")
    function = flop.attributes["next_state"]
    next_state = Expression(function)
    inputs = next_state.names()
    for pin in (data, enable, scan):
        if pin not in inputs:
            raise ProofFailure(f"{cell_name} in {path.name}: next_state {function!r} does not read {pin}")
    unknown = inputs - set(pins)
    if unknown:
        raise ProofFailure(f"{cell_name} in {path.name}: next_state {function!r} reads {' '.join(sorted(unknown))}, which are no pins")

    # Check that the enable at 0 selects the data input, so that the cell is the mux-scan flop the SDC assumes
    for row in rows(inputs, {enable: False}):
        follows_data = next_state.value(dict(row, **{data: True})) != next_state.value(dict(row, **{data: False}))
        follows_scan = next_state.value(dict(row, **{scan: True})) != next_state.value(dict(row, **{scan: False}))
        if not follows_data or follows_scan:
            raise ProofFailure(f"{cell_name} in {path.name}: with {shown(row)} the next state {function!r} "
                               f"does not follow {data} alone, so {enable} at 0 does not select the data input")

    # Check that the enable at 1 leaves the next state independent of the data input
    for row in rows(inputs, {enable: True}):
        if next_state.value(dict(row, **{data: True})) != next_state.value(dict(row, **{data: False})):
            raise ProofFailure(f"{cell_name} in {path.name}: with {shown(row)} the next state {function!r} follows {data}")

    # Check that every output reads the flop's state alone
    outputs = 0
    for name, pin in sorted(pins.items()):
        if pin.attributes.get("direction") not in ("output", "inout"):
            continue
        outputs += 1
        if "function" not in pin.attributes:
            raise ProofFailure(f"{cell_name} in {path.name}: output {name} has no function")
        extra = Expression(pin.attributes["function"]).names() - states
        if extra:
            raise ProofFailure(f"{cell_name} in {path.name}: output {name} = {pin.attributes['function']!r} "
                               f"reads {' '.join(sorted(extra))}, not the flop's state alone")
    if not outputs:
        raise ProofFailure(f"{cell_name} in {path.name} has no output pin")
    return f"next_state {function}, {enable}=1 leaves it independent of {data}, {outputs} outputs read the state alone"


# Tcl commands of the SDC, each with its line number and the comment block right above it
def sdc_commands(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ProofFailure(f"cannot read {path}: {error}")
    commands = []
    comments = []
    number = 0
    while number < len(lines):
        line = lines[number].strip()
        number += 1
        if line.startswith("#"):
            comments.append(line)
            continue
        if not line:
            comments = []
            continue
        start = number
        text = line
        while text.count("[") != text.count("]") or text.count("{") != text.count("}") or text.endswith("\\"):
            if number >= len(lines):
                raise ProofFailure(f"{path}:{start}: the command does not close")
            text = text.rstrip("\\") + " " + lines[number].strip()
            number += 1
        commands.append((start, text, comments))
        comments = []
    return commands


# Return the names that a [get_ports ...] or [get_pins ...] text gives, which must be exact where asked
def object_names(text, kind, where, exact):
    match = re.fullmatch(r"\[\s*get_" + kind + r"\s+(?:\{([^{}]*)\}|(\S+))\s*\]", text.strip())
    if not match:
        raise ProofFailure(f"{where}: {text!r} is not a plain [get_{kind} ...] list")
    names = (match.group(1) or match.group(2)).split()
    for name in names:
        if exact and re.search(r"[*?]", name):
            raise ProofFailure(f"{where}: {name} is a pattern, and the proof needs exact names")
    return names


# Read the marked set_false_path -hold exceptions, with their variables resolved
def waived_endpoints(path):
    variables = {}
    exceptions = []
    for number, text, comments in sdc_commands(path):
        where = f"{path}:{number}"
        words = text.split(None, 2)
        if words[0] == "set" and len(words) == 3:
            variables[words[1]] = words[2]
        if words[0] != "set_false_path" or not any(MARKER in comment for comment in comments):
            continue
        options = re.fullmatch(r"set_false_path\s+-hold\s+-from\s+(\$\w+|\[[^]]*\])\s+-to\s+(\$\w+|\[[^]]*\])", text)
        if not options:
            raise ProofFailure(f"{where}: the marked exception is not 'set_false_path -hold -from PORTS -to PINS'")
        resolved = []
        for value, kind in ((options.group(1), "ports"), (options.group(2), "pins")):
            if value.startswith("$"):
                if value[1:] not in variables:
                    raise ProofFailure(f"{where}: {value} is not set above the exception")
                value = variables[value[1:]]
            resolved.append(object_names(value, kind, where, kind == "pins"))
        exceptions.append((where, *resolved))
    if not exceptions:
        raise ProofFailure(f"{path} marks no set_false_path -hold for {MARKER}")
    return exceptions


def enable_held(path, port):
    for number, text, _ in sdc_commands(path):
        if re.fullmatch(r"set_case_analysis\s+1\s+\[\s*get_ports\s+\{?\s*" + re.escape(port) + r"\s*\}?\s*\]", text):
            return number
    raise ProofFailure(f"{path} does not hold {port} at 1 by set_case_analysis")


# Instances of a flat netlist: cell, and pin to net
def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ProofFailure(f"cannot read {path}: {error}")
    body = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not body:
        raise ProofFailure(f"{path} holds no module")
    inputs = set()
    for declaration in re.findall(r"^\s*input\s+(?:\[[^]]*\]\s*)?([^;]+);", body.group(2), re.M):
        inputs.update(name.strip() for name in declaration.split(","))
    if re.search(r"^\s*assign\b", body.group(2), re.M):
        raise ProofFailure(f"{path} has assign statements, which the proof does not follow")
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, connections in pattern.findall(body.group(2)):
        if cell in ("input", "output", "inout", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
            pins[pin] = net.strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise ProofFailure(f"{path} holds no instances")
    return instances, inputs


# Follow an SE net back to the enable port through cells that pass their one input on, with no inversion
def trace_enable(instance, net, instances, loads, inputs, liberty, port):
    steps = []
    inverted = False
    for _ in range(64):
        if net == port and port in inputs:
            if inverted:
                raise ProofFailure(f"{instance}/SE is driven from {port} through an odd number of inversions")
            return steps
        drivers = []
        for name, pin in loads.get(net, ()):
            cell = instances[name][0]
            _, view = liberty.views(cell)[0]
            direction = pins_of(view).get(pin)
            if direction is None:
                raise ProofFailure(f"{cell} has no pin {pin}, which {name} connects")
            if direction.attributes.get("direction") == "output":
                drivers.append((name, cell, view, pin))
        if len(drivers) != 1:
            raise ProofFailure(f"net {net} on the way from {instance}/SE has {len(drivers)} drivers and is not {port}")
        name, cell, view, pin = drivers[0]
        function = pins_of(view)[pin].attributes.get("function", "")
        reads = Expression(function).names() if function else set()
        if len(reads) != 1:
            raise ProofFailure(f"{instance}/SE is driven by {name} ({cell}, {pin} = {function!r}), "
                               f"which does not pass {port} on")
        source = reads.pop()
        high, low = (Expression(function).value({source: level}) for level in (True, False))
        if high == low:
            raise ProofFailure(f"{instance}/SE is driven by {name} ({cell}, {pin} = {function!r}), a constant")
        inverted ^= not high
        steps.append(cell)
        net = instances[name][1].get(source)
        if net is None:
            raise ProofFailure(f"{name} has no net on {source}")
    raise ProofFailure(f"{instance}/SE does not reach {port} within 64 cells")


def liberty_files(folder):
    paths = sorted(path for path in Path(folder).rglob("*") if path.name.endswith((".lib", ".lib.gz")))
    if not paths:
        raise ProofFailure(f"{folder} holds no Liberty files")
    return paths


def main():
    flow_home = os.environ.get("FLOW_HOME", "")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", default="constraints/shift.sdc", help="shift constraints with the marked exceptions")
    parser.add_argument("--netlist", default="build/flow/6_final.v", help="netlist that gives each waived pin's cell")
    parser.add_argument("--liberty-dir", default=f"{flow_home}/platforms/asap7/lib", help="kit Liberty folder")
    parser.add_argument("--liberty", nargs="+", type=Path, default=[],
                        help="Liberty files whose cells replace the kit folder's views of them")
    parser.add_argument("--data", default="D")
    parser.add_argument("--enable", default="SE")
    parser.add_argument("--scan", default="SI")
    parser.add_argument("--enable-port", default="scan_en")
    arguments = parser.parse_args()

    try:
        # Read the exceptions and the case analysis of the enable
        exceptions = waived_endpoints(arguments.sdc)
        endpoints = []
        for where, ports, pins in exceptions:
            say(f"{where}: hold waived from {' '.join(ports)} to {len(pins)} pins")
            endpoints += pins
        if len(set(endpoints)) != len(endpoints):
            raise ProofFailure("a pin is waived twice")
        line = enable_held(arguments.sdc, arguments.enable_port)
        say(f"{arguments.sdc}:{line}: {arguments.enable_port} is held at 1")

        # Find each waived pin's cell
        instances, inputs = read_netlist(arguments.netlist)
        say(f"netlist: {len(instances)} instances in {arguments.netlist}")
        waived = {}
        for endpoint in endpoints:
            if "/" not in endpoint:
                raise ProofFailure(f"{endpoint} is not an instance pin")
            instance, pin = endpoint.rsplit("/", 1)
            if instance not in instances:
                raise ProofFailure(f"{instance} is not in {arguments.netlist}")
            if pin != arguments.data:
                raise ProofFailure(f"the exception waives {endpoint}, and {pin} is not the data input {arguments.data}")
            waived[instance] = instances[instance][0]
        say(f"netlist: {len(waived)} waived flops on {' '.join(sorted(set(waived.values())))}")

        # Prove each cell in every Liberty view that holds it
        liberty = Liberty(liberty_files(arguments.liberty_dir), arguments.liberty)
        views = 0
        for cell in sorted(set(waived.values())):
            for path, view in liberty.views(cell):
                say(f"{cell} in {path.name}: "
                    f"{prove_cell(cell, path, view, arguments.data, arguments.enable, arguments.scan)}")
                views += 1

        # Follow each waived flop's SE pin back to the enable port
        loads = {}
        for name, (_, pins) in instances.items():
            for pin, net in pins.items():
                loads.setdefault(net, []).append((name, pin))
        for instance in sorted(waived):
            net = instances[instance][1].get(arguments.enable)
            if not net:
                raise ProofFailure(f"{instance} has no net on {arguments.enable}")
            steps = trace_enable(instance, net, instances, loads, inputs, liberty, arguments.enable_port)
            say(f"{instance}/{arguments.enable} from {arguments.enable_port} through {len(steps)} cells")
    except ProofFailure as failure:
        print(f"SCAN DATA HOLD FAIL: {failure}", flush=True)
        return 1
    print(f"SCAN DATA HOLD PASS: {len(endpoints)} waived pins, {views} cell views, "
          f"next state independent of {arguments.data} with {arguments.enable_port} at 1", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
