import json
import os
import re
import subprocess

FLOPS = ("$dff", "$adff", "$dffe", "$adffe")
UNARY = ("$logic_not", "$not", "$reduce_bool", "$reduce_or", "$reduce_and")
BINARY = {"$logic_and": "&&", "$and": "&&", "$logic_or": "||", "$or": "||", "$xor": "^", "$eq": "==",
          "$ne": "!=", "$lt": "<", "$le": "<=", "$gt": ">", "$ge": ">="}
MAX_TEXT = 200


def read_rtl(design, libraries, work, blackboxes=()):
    """Elaborates the RTL and writes it as JSON after proc and opt_dff, which give every register that
    holds its value its enable. Synchronous resets stay in the data path, as in the synthesized netlist.
    Modules named in blackboxes stay cells of their own."""
    os.makedirs(work, exist_ok=True)
    with open(design) as handle:
        config = json.load(handle)
    root = os.path.dirname(os.path.abspath(design))
    files = " ".join(os.path.join(root, name) for name in config["files"])
    output = os.path.join(work, "rtl.json")
    if os.path.exists(output):
        os.remove(output)
    script = "".join(f"read_liberty -lib {path}\n" for path in libraries)
    kept = "".join(f"--blackboxed-module {name} " for name in blackboxes)
    script += (f"read_slang {kept}--top {config['top']} {files}\n"
               "proc\nflatten\nopt_clean\nopt_dff -nosdff\nopt_merge\nopt_clean\n"
               f"write_json {output}\n")
    with open(os.path.join(work, "rtl.ys"), "w") as handle:
        handle.write(script)
    log = os.path.join(work, "yosys.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", os.path.join(work, "rtl.ys")],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0 or not os.path.isfile(output):
        raise RuntimeError(f"Yosys could not read the RTL (exit {result.returncode}), see {log}")
    with open(output) as handle:
        module = json.load(handle)["modules"][config["top"]]
    return Rtl(module, [os.path.join(root, name) for name in config["files"]])


class Rtl:
    def __init__(self, module, files):
        self.module = module
        self.files = files
        self.wires = module["netnames"]
        self.names = {}
        for name, wire in self.wires.items():
            if wire["hide_name"]:
                continue
            for index, bit in enumerate(wire["bits"]):
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append((name, index))
        self.driver = {}
        self.flop = {}
        for name, cell in module["cells"].items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][port]):
                        self.driver[bit] = (name, port, index)
            if cell["type"] in FLOPS:
                for index, bit in enumerate(cell["connections"]["Q"]):
                    self.flop[bit] = (name, index)
        self.unpacked = {}

    # REGISTER BITS
    def register_bit(self, name):
        """The Q bit of a synthesized flop's register name (name, name[i] or name[i][j]), or None."""
        match = re.match(r"(.*?)((?:\[\d+\])*)$", name)
        base, indices = match.group(1), [int(value) for value in re.findall(r"\d+", match.group(2))]
        while base not in self.wires and indices:
            base = f"{base}[{indices.pop(0)}]"
        wire = self.wires.get(base)
        if wire is None:
            return None
        bits = wire["bits"]
        if len(indices) == 2:
            words, ascending = self.unpacked_shape(base, len(bits))
            if words is None or indices[0] >= words:
                return None
            word = words - 1 - indices[0] if ascending else indices[0]
            position = word * (len(bits) // words) + indices[1]
        elif len(indices) == 1:
            offset = wire.get("offset", 0)
            position = (offset + len(bits) - 1 - indices[0]) if wire.get("upto") else indices[0] - offset
        elif not indices:
            position = 0
        else:
            return None
        if not 0 <= position < len(bits):
            return None
        return bits[position]

    def unpacked_shape(self, wire_name, width):
        """Words and order of an unpacked array, from its declaration: `logic [H:L] name [N];` or [A:B].
        The RTL reader stores word 0 of an ascending array at the top."""
        if wire_name in self.unpacked:
            return self.unpacked[wire_name]
        local = wire_name.split(".")[-1]
        pattern = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*" + re.escape(local) + r"\s*\[([^\]]+)\]\s*[;,=]")
        shape = (None, True)
        for path in self.files:
            with open(path) as handle:
                match = pattern.search(handle.read())
            if match:
                word_width = abs(int(match.group(1)) - int(match.group(2))) + 1
                bounds = [part.strip() for part in match.group(3).split(":")]
                ascending = len(bounds) == 1 or not (bounds[0].isdigit() and bounds[1].isdigit()) \
                    or int(bounds[0]) < int(bounds[1])
                if width % word_width == 0:
                    shape = (width // word_width, ascending)
                break
        self.unpacked[wire_name] = shape
        return shape

    def register_of(self, bit):
        """The flop cell holding a Q bit, with its type, clock and enable."""
        if bit not in self.flop:
            return None
        name, _ = self.flop[bit]
        cell = self.module["cells"][name]
        enable = cell["connections"].get("EN", [None])[0]
        polarity = int(cell["parameters"].get("EN_POLARITY", "1"), 2) if enable is not None else 1
        return {"cell": name, "type": cell["type"], "clock": cell["connections"]["CLK"][0],
                "enable": enable, "polarity": polarity, "source": cell["attributes"].get("src", "")}

    # HOLD CONDITION OF A FLOP THAT THE RTL READER GAVE NO ENABLE
    def hold_terms(self, flop_bit):
        """Product terms of mux selects under which the flop's D is its own Q, walking the mux tree of D."""
        name, index = self.flop[flop_bit]
        cell = self.module["cells"][name]
        terms = self.walk(cell["connections"]["D"][index], flop_bit, (), 0)
        return sorted(set(terms))

    def walk(self, bit, target, path, depth):
        if bit == target:
            return [path]
        if depth > 24 or bit not in self.driver:
            return []
        name, _, index = self.driver[bit]
        cell = self.module["cells"][name]
        connections = cell["connections"]
        if cell["type"] == "$mux":
            select = connections["S"][0]
            return (self.walk(connections["A"][index], target, path + ((select, 0),), depth + 1)
                    + self.walk(connections["B"][index], target, path + ((select, 1),), depth + 1))
        if cell["type"] == "$bwmux":
            select = connections["S"][index]
            return (self.walk(connections["A"][index], target, path + ((select, 0),), depth + 1)
                    + self.walk(connections["B"][index], target, path + ((select, 1),), depth + 1))
        if cell["type"] == "$pmux":
            width = len(connections["Y"])
            selects = connections["S"]
            terms = self.walk(connections["A"][index], target, path + tuple((s, 0) for s in selects), depth + 1)
            for case, select in enumerate(selects):
                terms += self.walk(connections["B"][case * width + index], target, path + ((select, 1),), depth + 1)
            return terms
        return []

    # NAMES AND EXPRESSIONS
    def bit_name(self, bit, scope=""):
        if isinstance(bit, str):
            return f"1'b{bit}"
        candidates = self.names.get(bit)
        if not candidates:
            return None

        def rank(candidate):
            name, _ = candidate
            shared = len(os.path.commonprefix([name, scope]))
            return (-shared, name.count("$"), len(name))

        name, position = sorted(candidates, key=rank)[0]
        wire = self.wires[name]
        if len(wire["bits"]) == 1:
            return name
        offset = wire.get("offset", 0)
        index = offset + len(wire["bits"]) - 1 - position if wire.get("upto") else offset + position
        return f"{name}[{index}]"

    def describe(self, bit, scope="", depth=4):
        text = self.expression(bit, scope, depth)
        return text if len(text) <= MAX_TEXT else text[:MAX_TEXT - 3] + "..."

    def expression(self, bit, scope, depth):
        name = self.bit_name(bit, scope)
        if name is not None:
            return name
        if depth == 0 or bit not in self.driver:
            return "<internal>"
        cell_name, _, _ = self.driver[bit]
        cell = self.module["cells"][cell_name]
        kind, connections = cell["type"], cell["connections"]
        if kind in UNARY:
            operand = self.vector(connections["A"], scope, depth - 1)
            if kind == "$logic_not" and len(connections["A"]) > 1:
                return f"({operand} == 0)"
            if kind in ("$logic_not", "$not") or len(connections["A"]) == 1:
                return f"!{operand}" if kind in ("$logic_not", "$not") else operand
            return self.literals(connections["A"], "1" * len(connections["A"]),
                                 " && " if kind == "$reduce_and" else " || ", scope, depth)
        if kind in ("$eq", "$ne"):
            constant = connections["B"]
            if all(isinstance(value, str) for value in constant) and self.whole_wire(connections["A"]) is None:
                value = "".join(reversed(constant))
                if kind == "$eq":
                    return self.literals(connections["A"], value, " && ", scope, depth)
                return self.literals(connections["A"], value, " || ", scope, depth, negate=True)
        if kind in BINARY:
            left = self.vector(connections["A"], scope, depth - 1)
            right = self.vector(connections["B"], scope, depth - 1)
            return f"({left} {BINARY[kind]} {right})"
        if kind == "$bmux":
            data = self.vector(connections["A"], scope, depth - 1)
            return f"{data}[{self.vector(connections['S'], scope, depth - 1)}]"
        if kind == "$mux":
            return (f"({self.vector(connections['S'], scope, depth - 1)} ? "
                    f"{self.vector(connections['B'], scope, depth - 1)} : "
                    f"{self.vector(connections['A'], scope, depth - 1)})")
        return f"<{kind.lstrip('$')}>"

    def literals(self, bits, value, joiner, scope, depth, negate=False):
        """Each bit against its constant: bit 0 of bits is the last character of value."""
        parts = []
        for bit, level in zip(bits, reversed(value)):
            if isinstance(bit, str):
                continue
            text = self.expression(bit, scope, depth - 1)
            positive = (level == "1") != negate
            literal = text if positive else negated(text)
            if literal not in parts:
                parts.append(literal)
        if not parts:
            return "1'b1" if joiner == " && " else "1'b0"
        return parts[0] if len(parts) == 1 else "(" + joiner.join(parts) + ")"

    def whole_wire(self, bits):
        first = bits[0]
        for name, _ in self.names.get(first, []) if isinstance(first, int) else []:
            if self.wires[name]["bits"] == bits:
                return name
        return None

    def vector(self, bits, scope, depth):
        if len(bits) == 1:
            return self.expression(bits[0], scope, depth)
        whole = self.whole_wire(bits)
        if whole:
            return whole
        if all(isinstance(bit, str) for bit in bits):
            return f"{len(bits)}'b" + "".join(reversed(bits))
        return "{" + ", ".join(self.expression(bit, scope, depth) for bit in reversed(bits)) + "}"

    def describe_terms(self, terms, scope):
        products = [" && ".join(self.describe(select, scope, 3) if value else negated(self.describe(select, scope, 3))
                                for select, value in term) or "1'b1" for term in terms]
        return "!(" + " || ".join(f"({product})" for product in products) + ")"


def negated(text):
    if re.fullmatch(r"![\w.\[\]$]+", text):
        return text[1:]
    simple = re.fullmatch(r"\(([\w.\[\]$]+) (==|!=) ([\w']+)\)", text)
    if simple:
        return f"({simple.group(1)} {'!=' if simple.group(2) == '==' else '=='} {simple.group(3)})"
    return f"!{text}"
