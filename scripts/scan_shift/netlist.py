#!/usr/bin/env python3
"""Flat structural netlist reader."""
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<punct>[()\[\]{},.;:=])
""", re.X | re.S)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
        position = found.end()
        kind = found.lastgroup
        if kind in ("space", "comment"):
            continue
        value = found.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value


class Netlist:
    """Instances, top ports and the driver of each net of one module."""

    def __init__(self, path, top):
        self.ports = {}
        self.instances = {}
        self.assigns = {}
        stream = list(tokens(open(path).read()))
        self._parse(stream, top)

    def _parse(self, stream, top):
        index = 0

        def take(expected=None):
            nonlocal index
            if index >= len(stream):
                raise NetlistError("unexpected end of file")
            kind, value = stream[index]
            if expected is not None and value != expected:
                raise NetlistError(f"expected {expected!r}, found {value!r} at token {index}")
            index += 1
            return value

        def peek():
            return stream[index][1] if index < len(stream) else None

        def net():
            kind, value = stream[index]
            if kind == "constant":
                take()
                return value
            if kind != "name":
                raise NetlistError(f"expected a net, found {value!r}")
            take()
            if peek() == "[":
                take("[")
                bit = take()
                take("]")
                return f"{value}[{bit}]"
            return value

        found_top = False
        while index < len(stream):
            if take() != "module":
                raise NetlistError("text outside a module")
            name = take()
            while take() != ";":
                pass
            if name != top:
                while take() != "endmodule":
                    pass
                continue
            found_top = True
            while peek() != "endmodule":
                word = take()
                if word in ("input", "output", "inout", "wire"):
                    width = None
                    if peek() == "[":
                        take("[")
                        high = int(take())
                        take(":")
                        low = int(take())
                        take("]")
                        width = (high, low)
                    names = [take()]
                    while peek() == ",":
                        take(",")
                        names.append(take())
                    take(";")
                    if word != "wire":
                        for port in names:
                            self.ports[port] = (word, width)
                elif word == "assign":
                    target = net()
                    take("=")
                    source = net()
                    take(";")
                    self.assigns[target] = source
                else:
                    master = word
                    instance = take()
                    take("(")
                    pins = {}
                    while peek() != ")":
                        take(".")
                        pin = take()
                        take("(")
                        if peek() == "{":
                            take("{")
                            bits = [net()]
                            while peek() == ",":
                                take(",")
                                bits.append(net())
                            take("}")
                            pins[pin] = bits
                        else:
                            pins[pin] = net() if peek() != ")" else None
                        take(")")
                        if peek() == ",":
                            take(",")
                    take(")")
                    take(";")
                    self.instances[instance] = (master, pins)
            take("endmodule")
        if not found_top:
            raise NetlistError(f"no module {top}")

    def drivers(self, output_pins):
        """Map each net to the (instance, pin) that drives it; output_pins(master) names a cell's outputs."""
        driven = {}
        for instance, (master, pins) in self.instances.items():
            for pin in output_pins(master):
                if isinstance(pins.get(pin), str):
                    driven[pins[pin]] = (instance, pin)
        return driven
