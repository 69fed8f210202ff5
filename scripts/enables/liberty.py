import bisect
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,\n]|[^\s{}();:,"\\]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("\n", ";"):
            position += 1
            continue
        if token == "}":
            stack.pop()
            position += 1
            continue
        # A simple attribute ends at its semicolon, or at the end of its line where the semicolon is missing.
        name = token
        following = tokens[position + 1]
        if following == ":":
            end = position + 2
            while tokens[end] not in (";", "\n", "}"):
                end += 1
            stack[-1].attrs[name] = " ".join(unquote(value) for value in tokens[position + 2:end])
            position = end
            continue
        if following != "(":
            raise ValueError(f"Liberty: unexpected {following!r} after {name!r}")
        close = tokens.index(")", position + 2)
        args = [unquote(value) for value in tokens[position + 2:close] if value not in (",", "\n")]
        after = close + 1
        while after < len(tokens) and tokens[after] == "\n":
            after += 1
        if after < len(tokens) and tokens[after] == "{":
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            position = after + 1
        else:
            stack[-1].attrs.setdefault(name, args)
            position = close + 1
    if len(stack) != 1:
        raise ValueError("Liberty: unbalanced braces")
    return root.groups[0]


# TABLES
class Table:
    def __init__(self, group):
        self.index = [[float(value) for value in group.attrs[key][0].replace(",", " ").split()]
                      for key in ("index_1", "index_2") if key in group.attrs]
        rows = [[float(value) for value in row.replace(",", " ").split()] for row in group.attrs["values"]]
        self.values = rows if len(rows) > 1 or len(self.index) == 2 else [[value] for value in rows[0]]

    def at(self, first, second=0.0):
        if not self.index:
            return self.values[0][0]
        column = [row[0] for row in self.values] if len(self.index) == 1 else None
        if column is not None:
            return interpolate(self.index[0], column, first)
        row_values = [interpolate(self.index[1], row, second) for row in self.values]
        return interpolate(self.index[0], row_values, first)


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[upper - 1], axis[upper]
    weight = (point - low) / (high - low)
    return values[upper - 1] + weight * (values[upper] - values[upper - 1])


# FUNCTIONS
# A function compiles to a Python expression on integers used as bit vectors,
# so that one evaluation gives a whole truth table.
FUNCTION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]")


def compile_function(text, inputs):
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def binary(operand, operators, operator):
        result = operand()
        while peek() in operators:
            take()
            result = f"({result} {operator} {operand()})"
        return result

    def or_level():
        return binary(xor_level, ("+", "|"), "|")

    def xor_level():
        return binary(and_level, ("^",), "^")

    def and_level():
        result = unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {unary()})"
        return result

    def unary():
        token = take()
        if token == "!":
            result = f"(mask ^ {unary()})"
        elif token == "(":
            result = or_level()
            if take() != ")":
                raise ValueError(f"Liberty function {text!r}: unbalanced")
        elif token in ("0", "1"):
            result = "0" if token == "0" else "mask"
        elif token in inputs:
            result = f"pins[{token!r}]"
        else:
            raise ValueError(f"Liberty function {text!r}: unknown pin {token}")
        while peek() == "'":
            take()
            result = f"(mask ^ {result})"
        return result

    body = or_level()
    if position != len(tokens):
        raise ValueError(f"Liberty function {text!r}: unparsed rest")
    return eval(f"lambda pins, mask: {body}")


# CELLS
class Pin:
    def __init__(self, group):
        self.name = group.args[0]
        self.direction = group.attrs.get("direction", "")
        self.function = group.attrs.get("function")
        self.capacitance = float(group.attrs.get("capacitance", 0.0))
        self.max_fanout = group.attrs.get("max_fanout")
        self.timing = {timing.attrs.get("related_pin"): (Table(timing.find("cell_rise")[0]),
                                                          Table(timing.find("cell_fall")[0]))
                       for timing in group.find("timing") if timing.find("cell_rise") and timing.find("cell_fall")}
        self.constraints = {(timing.attrs.get("related_pin"), timing.attrs.get("timing_type")):
                            (Table(timing.find("rise_constraint")[0]), Table(timing.find("fall_constraint")[0]))
                            for timing in group.find("timing")
                            if timing.find("rise_constraint") and timing.find("fall_constraint")}
        self.power = [(power.attrs.get("related_pin"), power.attrs.get("when"),
                       Table(power.find("rise_power")[0]) if power.find("rise_power") else None,
                       Table(power.find("fall_power")[0]) if power.find("fall_power") else None)
                      for power in group.find("internal_power")]

    def energy(self, slew, load=0.0, related=None):
        """Mean of the rise and fall energies of the unconditioned table, pJ."""
        for related_pin, when, rise, fall in self.power:
            if when is None and related_pin == related and rise and fall:
                return (rise.at(slew, load) + fall.at(slew, load)) / 2
        return 0.0


    def constraint(self, related, kind, slew, clock_slew):
        """The larger of the rise and fall constraints of a check against a related clock pin, ns."""
        rise, fall = self.constraints[(related, kind)]
        return max(rise.at(slew, clock_slew), fall.at(slew, clock_slew))

    def delay(self, related, slew, load):
        """Mean of the rise and fall delays from a related pin, ns."""
        rise, fall = self.timing[related]
        return (rise.at(slew, load) + fall.at(slew, load)) / 2


class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.area = float(group.attrs.get("area", 0.0))
        self.clock_gate = "clock_gating_integrated_cell" in group.attrs
        self.leakage = float(group.attrs.get("cell_leakage_power", 0.0))
        self.pins = {}
        # A bus, or a pin named with its range, is kept under its base name.
        for pin_group in group.find("pin") + group.find("bus"):
            self.pins[pin_group.args[0].split("[")[0]] = Pin(pin_group)
        self.sequential = bool(group.find("ff") or group.find("latch") or group.find("statetable"))
        self.inputs = [name for name, pin in self.pins.items() if pin.direction == "input"]
        self.outputs = [name for name, pin in self.pins.items() if pin.direction == "output"]
        self.logic = {}
        if not self.sequential:
            for name in self.outputs:
                if self.pins[name].function:
                    self.logic[name] = compile_function(self.pins[name].function, self.inputs)

    def unary(self):
        """'buffer' or 'inverter' for a one-input, one-output cell, else None."""
        if len(self.inputs) != 1 or len(self.logic) != 1:
            return None
        value = next(iter(self.logic.values()))({self.inputs[0]: 0b10}, 0b11)
        return {0b10: "buffer", 0b01: "inverter"}.get(value)


class Library:
    def __init__(self, path):
        with open(path) as handle:
            root = parse(handle.read())
        self.path = path
        self.name = root.args[0]
        self.voltage = float(root.attrs.get("nom_voltage", 0.0))
        self.max_fanout = int(float(root.attrs.get("default_max_fanout", 0)))
        self.units = {"leakage_power_unit": root.attrs.get("leakage_power_unit", ""),
                      "capacitive_load_unit": root.attrs.get("capacitive_load_unit", []),
                      "time_unit": root.attrs.get("time_unit", "")}
        self.cells = {group.args[0]: Cell(group) for group in root.find("cell")}

    def check_units(self):
        """Energies are read in pJ, capacitances in pF and leakage in pW."""
        if self.units != {"leakage_power_unit": "1pW", "capacitive_load_unit": ["1", "pf"], "time_unit": "1ns"}:
            raise ValueError(f"{self.path}: units {self.units} are not the ones this reader assumes")
