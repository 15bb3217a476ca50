"""Flat structural Verilog as written by OpenROAD."""

import re

MODULE = re.compile(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+?);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
TERM = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+")


def net_name(text):
    """One net name without the escape or the space that ends it."""
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return re.sub(r"\s+", "", text)


def terms(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(term) for term in TERM.findall(text[1:-1])]
    return [net_name(text)] if text else []


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = {}
        self.instances = []
        self.aliases = {}
        for direction, high, low, names in DECLARATION.findall(body):
            for port in names.split(","):
                port = net_name(port)
                self.ports[port] = (direction, int(high) if high else None, int(low) if low else None)
        for left, right in ASSIGN.findall(body):
            self.aliases[net_name(left)] = net_name(right)
        for master, instance, text in INSTANCE.findall(body):
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {}
            for pin, value in CONNECTION.findall(text):
                pins[pin] = terms(value)
            self.instances.append((master, net_name(instance), pins))

    def bits(self, port):
        direction, high, low = self.ports[port]
        if high is None:
            return [port]
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]


def read(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return {match.group(1): Module(match.group(1), match.group(3)) for match in MODULE.finditer(text)}
