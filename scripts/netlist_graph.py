import glob
import gzip
import os
import re

SEQUENTIAL = ("SDFH", "DFF", "ICG", "DHL", "DLL", "fakeram")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_functions(lib_dir):
    """output functions of the combinational cells, by cell name"""
    functions = {}
    paths = glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_nldm*.lib*"))
    for path in sorted(paths):
        cell = None
        pin = None
        direction = None
        for line in open_text(path):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                direction = None
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match:
                direction = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
            if match and cell and pin and direction == "output":
                functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def python_expression(text):
    text = text.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    text = re.sub(r"\s+", " ", text)
    return text


class Netlist:
    """a flat gate-level netlist: instances, pins and nets"""

    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        self.spelling = {}
        self.spans = {}
        text = open(path).read()
        self.text = text
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.M | re.S):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = name.lstrip("\\")
            self.spans[name] = match.span()
            connections = {}
            for pin, net in re.findall(r"\.([\w\[\]]+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
                connections[pin] = net.strip().lstrip("\\")
                self.spelling[connections[pin]] = net.strip()
            self.cells[name] = master
            self.pins[name] = connections

    def connect(self, functions):
        self.functions = functions
        for name, connections in self.pins.items():
            master = self.cells[name]
            outputs = self.output_pins(master)
            for pin, net in connections.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def output_pins(self, master):
        if master in self.functions:
            return set(self.functions[master])
        if master.startswith("SDFH") or master.startswith("DFFH"):
            return {"QN", "Q"}
        if master.startswith("ICG"):
            return {"GCLK"}
        if master.startswith("TIE"):
            return {"H", "L"}
        if master.startswith("fakeram"):
            return {pin for pin in self.pins_of_master(master) if pin.startswith("rd_out")}
        return set()

    def pins_of_master(self, master):
        for name, cell in self.cells.items():
            if cell == master:
                return self.pins[name]
        return {}

    def combinational(self, name):
        master = self.cells[name]
        return master in self.functions and not master.startswith(SEQUENTIAL)

    def support(self, net, limit=64):
        """leaf nets (register outputs, ports, macro outputs) of a net's cone"""
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source is None or not self.combinational(source[0]):
                leaves.add(current)
                if len(leaves) > limit:
                    return None
                continue
            name, pin = source
            for input_pin, input_net in self.pins[name].items():
                if input_pin not in self.functions[self.cells[name]]:
                    stack.append(input_net)
        return leaves

    def evaluate(self, net, values, cache):
        """value of a net from values of its leaves; values maps net to int bit vectors"""
        if net in values:
            return values[net]
        if net in cache:
            return cache[net]
        name, pin = self.driver[net]
        expression = self.functions[self.cells[name]][pin]
        scope = {}
        for input_pin, input_net in self.pins[name].items():
            if input_pin not in self.functions[self.cells[name]]:
                scope[input_pin] = self.evaluate(input_net, values, cache)
        result = evaluate_expression(expression, scope, cache["__mask__"])
        cache[net] = result
        return result

    def truth_table(self, net, variables):
        """truth table of a net over the given leaf nets, as an int of 2**n bits"""
        count = len(variables)
        size = 1 << count
        mask = (1 << size) - 1
        values = {}
        for index, variable in enumerate(variables):
            bits = 0
            for row in range(size):
                if (row >> index) & 1:
                    bits |= 1 << row
            values[variable] = bits
        cache = {"__mask__": mask}
        return self.evaluate(net, values, cache), mask


def evaluate_expression(expression, scope, mask):
    tokens = re.findall(r"\w+|[!&|^()*+']", expression)
    position = 0

    def parse_or():
        nonlocal position
        value = parse_xor()
        while position < len(tokens) and tokens[position] in ("|", "+"):
            position += 1
            value = value | parse_xor()
        return value

    def parse_xor():
        nonlocal position
        value = parse_and()
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            value = value ^ parse_and()
        return value

    def parse_and():
        nonlocal position
        value = parse_not()
        while position < len(tokens) and (tokens[position] in ("&", "*", "(", "!") or re.match(r"\w", tokens[position])):
            if tokens[position] in ("&", "*"):
                position += 1
            value = value & parse_not()
        return value

    def parse_not():
        nonlocal position
        if tokens[position] == "!":
            position += 1
            return mask & ~parse_not()
        if tokens[position] == "(":
            position += 1
            value = parse_or()
            position += 1
            return value
        token = tokens[position]
        position += 1
        if token == "1":
            return mask
        if token == "0":
            return 0
        return scope[token]

    return parse_or()
