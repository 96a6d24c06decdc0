"""Reader of flat gate-level Verilog netlists, enough to follow nets between cell pins."""

import re


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.sinks = {}
        self.ports = {}
        self.parent = {}
        self._read(path)

    # net aliases from assign statements
    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def _join(self, left, right):
        a, b = self.find(left), self.find(right)
        if a != b:
            self.parent[a] = b

    def _read(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"\bmodule\s", text)
        if len(modules) != 1:
            raise NetlistError(f"{path}: expected one flat module, found {len(modules)}")

        body = text[text.index(")", text.index("module")) + 1:]
        body = body[: body.rindex("endmodule")]
        connections = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output"):
                self._declare(word, statement)
            elif word in ("wire", "reg", "supply0", "supply1", "tri"):
                continue
            elif word == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                left, right = net_name(left), net_name(right)
                if left and right:
                    connections.append((left, right))
            else:
                self._instance(statement)
        for left, right in connections:
            self._join(left, right)

        merged = {}
        for net, sinks in self.sinks.items():
            merged.setdefault(self.find(net), []).extend(sinks)
        self.sinks = merged

    def _declare(self, direction, statement):
        match = re.match(r"(input|output)\s*(?:wire\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
        names = [name.strip() for name in match.group(5).split(",") if name.strip()]
        for name in names:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    def _instance(self, statement):
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\((.*)\)\s*$", statement, re.S)
        if not match:
            raise NetlistError(f"{self.path}: cannot parse '{statement[:80]}'")
        cell, name, pins = match.group(1), match.group(2), match.group(3)
        name = name[1:] if name.startswith("\\") else name
        self.cells[name] = cell
        connected = {}
        for pin, expression in pin_list(pins):
            net = net_name(expression)
            if net is None:
                continue
            connected[pin] = net
            self.sinks.setdefault(net, []).append((name, pin))
        self.pins[name] = connected


def pin_list(text):
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return
        open_paren = text.find("(", start)
        pin = text[start + 1: open_paren].strip()
        depth = 0
        index = open_paren
        while True:
            character = text[index]
            if character == "\\":
                index = re.compile(r"\s").search(text, index).end()
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        yield pin, text[open_paren + 1: index].strip()
        position = index + 1


def net_name(expression):
    """A single net as a name, None for constants, concatenations and empty pins."""
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression[1:].split()[0]
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*(\[\s*(\d+)\s*\])?", expression)
    if not match:
        return None
    return f"{match.group(1)}[{match.group(3)}]" if match.group(2) else match.group(1)
