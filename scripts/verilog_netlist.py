# Structural Verilog reader

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Read one module of a flat netlist: its ports, and each instance's master and pin nets
class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            self.words = tokens(handle.read())
        self.position = 0
        self.ports = {}
        self.instances = {}
        self.read_module(top)

    def peek(self):
        if self.position >= len(self.words):
            raise NetlistError("netlist ends inside a statement")
        return self.words[self.position]

    def take(self, expected=None):
        word = self.peek()
        if expected is not None and word != expected:
            raise NetlistError(f"netlist: expected '{expected}', found '{word}' at token {self.position}")
        self.position += 1
        return word

    def skip_statement(self):
        while self.take() != ";":
            pass

    def read_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return (high, low)

    # Return the bit nets of one connection: a name, a bit, a constant or a concatenation
    def read_expression(self):
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.read_expression())
                if self.take() == "}":
                    return bits
        if re.match(r"\d+'", word):
            return [f"const:{word}"]
        name = plain(word)
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            self.take("]")
            return [f"{name}[{index}]"]
        if name in self.ports and self.ports[name][1] is not None:
            high, low = self.ports[name][1]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def read_module(self, top):
        while self.position < len(self.words):
            if self.take() == "module" and plain(self.take()) == top:
                break
        else:
            raise NetlistError(f"netlist has no module {top}")
        self.skip_statement()
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout"):
                width = self.read_range()
                while True:
                    self.ports[plain(self.take())] = (word, width)
                    if self.take() == ";":
                        break
            elif word in ("wire", "supply0", "supply1", "tri"):
                self.skip_statement()
            elif word == "assign":
                raise NetlistError("netlist has an assign statement, which this check does not follow")
            else:
                self.read_instance(word)

    def read_instance(self, master):
        name = plain(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.read_expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = (master, pins)
