"""Reads a flat gate-level Verilog netlist into instances and nets."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+(?::\d+)?\])?|\d+'[bdhBDH][0-9a-fA-FxzXZ_]+|\d+|\S")
PORT = re.compile(r"\s*(input|output)\b\s*(?:\[(\d+):(\d+)\])?\s*(.*)", re.DOTALL)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}


def plain(token):
    # An escaped name keeps its text without the backslash
    return token[1:] if token.startswith("\\") else re.sub(r"\s+", "", token)


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = COMMENT.sub("", handle.read())
        self.module = None
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.driver = {}
        for statement in text.split(";"):
            self._statement(statement)

    def _statement(self, statement):
        port = PORT.match(statement)
        if port:
            names = self.inputs if port.group(1) == "input" else self.outputs
            for name in port.group(4).split(","):
                name = plain(name.strip())
                if port.group(2) is None:
                    names.add(name)
                else:
                    low, high = sorted((int(port.group(2)), int(port.group(3))))
                    names.update("%s[%d]" % (name, bit) for bit in range(low, high + 1))
            return
        tokens = TOKEN.findall(statement)
        if len(tokens) > 3 and tokens[2] == "(" and tokens[0] not in ("module", "wire", "assign"):
            self._instance(tokens)
        elif tokens and tokens[0] == "module":
            self.module = plain(tokens[1])

    def _instance(self, tokens):
        instance = Instance(tokens[0], plain(tokens[1]))
        self.instances[instance.name] = instance
        position = 3
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            depth = 0
            expression = []
            position += 2
            while position < len(tokens):
                token = tokens[position]
                if token == "(":
                    depth += 1
                    if depth == 1:
                        position += 1
                        continue
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                expression.append(token)
                position += 1
            nets = [plain(token) for token in expression if token not in ("{", "}", ",")]
            instance.pins[pin] = nets[0] if len(nets) == 1 else nets
            if len(nets) == 1 and pin in OUTPUT_PINS:
                self.driver[nets[0]] = (instance, pin)
