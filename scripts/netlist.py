"""Reader for the flat gate-level netlists that the layout database writes."""

import re

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            self.cells[name] = cell
            self.pins[name] = dict(PIN.findall(body))
            for pin, net in self.pins[name].items():
                if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.aliases = {left: right for left, right in ASSIGN.findall(text)}
        self.inputs = set()
        for declaration in re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
            high, low, name = declaration
            if high:
                self.inputs.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
            else:
                self.inputs.add(name)
