import collections
import csv
import fnmatch
import json
import os
import re

POWER_COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")

# The RTL units, first match wins; [*] stands for any generate index.
UNITS = (
    ("u_core.u_in", "Input stage"),
    ("u_core.u_pipe.g_channel[*].u_blend", "Blender"),
    ("u_core.u_pipe", "Main pipe, fallback and output register"),
    ("u_core.u_tt.u_fetch", "Fetch"),
    ("u_core.u_tt.u_fill", "Fill"),
    ("u_core.u_tt.u_scale", "Scaler"),
    ("u_core.u_tt.u_access", "Memory access"),
    ("u_core.u_tt.u_icon*", "Icon banks"),
    ("u_core.u_tt.u_line*", "Line buffers"),
    ("u_core.u_tt.u_palette", "Palette"),
    ("u_core.u_tt", "Telltale plane, other"),
    ("u_core.u_regions.g_region[*].u_check", "Region checkers"),
    ("u_core.u_regions", "Region bank, shared CRC and errors"),
    ("u_core.u_freeze", "Frozen-frame monitor"),
    ("u_core.u_cfg", "Configuration shadow"),
    ("u_core", "Core, other"),
    ("u_csr", "CSR"),
    ("u_axi", "AXI slave"),
    ("u_fifo", "FIFO"),
    ("u_out", "Pixel side"),
    ("u_rst_*", "Reset synchronizers"),
)
TOP_UNIT = "Top level"
TREE_UNIT = "Clock trees"
PHYSICAL_UNIT = "Antenna diodes"
PORT_UNIT = "Ports only"

CLASSES = ("tree", "gate", "clock_pins", "flop_data", "logic", "macro", "physical")
CLASS_NAMES = {
    "tree": "Clock tree buffers and inverters",
    "gate": "Clock gates",
    "clock_pins": "Flops' clock pins",
    "flop_data": "Flops' data, switching and leakage",
    "logic": "Combinational logic, ties, repair and hold cells",
    "macro": "SRAM macros",
    "physical": "Antenna diodes",
}
SEVERAL = "several clocks"
NO_CLOCK = "no clock"

SYNTHESIS_NAME = re.compile(r"^_\d+_$")


class InputError(Exception):
    pass


def result_line(passed, name, text):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    return passed


def read_power(path, required=None):
    """Instance power in watts as {instance: (cell, internal, switching, leakage, total)}."""
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    with open(path, newline="") as handle:
        text = handle.read()
    if not text.endswith("\n"):
        raise InputError(f"truncated: {path} ends inside a line")
    lines = text.split("\n")[:-1]
    header = "\t".join(("instance", "cell") + POWER_COLUMNS)
    if not lines or lines[0] != header:
        raise InputError(f"{path} does not start with the header '{header}'")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = tuple(float(value) for value in fields[2:])
        except ValueError:
            raise InputError(f"truncated or unreadable: {path} line {number} has '{line[:80]}'") from None
        if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-18:
            raise InputError(f"{path} line {number}: total is not the sum of its parts")
        rows[fields[0]] = (fields[1],) + values
    if required is not None:
        missing = [name for name in required if name not in rows]
        if missing:
            raise InputError(f"truncated: {len(missing)} of the netlist's {len(required)} instances are not in "
                             f"{path} (first {missing[0]})")
    return rows


def read_table(path, columns):
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    with open(path, newline="") as handle:
        reader = csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t")
        if reader.fieldnames is None or list(reader.fieldnames) != list(columns):
            raise InputError(f"{path} does not have the columns {', '.join(columns)}")
        return list(reader)


def read_clock_pins(path):
    return {row["instance"]: float(row["clock_internal_w"])
            for row in read_table(path, ("instance", "clock_internal_w"))}


def read_run_log(path):
    """Counts that the timer run printed; a run that did not finish is an error."""
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    with open(path) as handle:
        text = handle.read()
    if "POWER RUN DONE" not in text:
        raise InputError(f"{path}: the timer run did not finish")
    counts = {}
    listing = re.search(r"^Found (\d+) unannotated drivers\.\n((?: \S+\n)*)", text, re.M)
    if not listing or len(listing.group(2).split()) != int(listing.group(1)):
        raise InputError(f"{path}: no list of the drivers without parasitics")
    counts["unannotated"] = [name.replace("\\", "") for name in listing.group(2).split()]
    for key, pattern in (("unannotated_drivers", r"Found (\d+) unannotated drivers"),
                         ("pins_annotated", r"PINS annotated (\d+) unannotated \d+"),
                         ("pins_unannotated", r"PINS annotated \d+ unannotated (\d+)"),
                         ("flops", r"FLOPS (\d+)")):
        match = re.search(pattern, text)
        if not match:
            raise InputError(f"{path}: no line matches '{pattern}'")
        counts[key] = int(match.group(1))
    return counts


def read_run(folder, netlist):
    """The log, instance power and flops' clock-pin power of one timer run."""
    log = read_run_log(os.path.join(folder, "power.log"))
    power = read_power(os.path.join(folder, "instances.tsv"))
    clock_pins = read_clock_pins(os.path.join(folder, "clock_pins.tsv"))
    if log["pins_unannotated"]:
        raise InputError(f"{folder}: {log['pins_unannotated']} pins have no activity")

    # Spare cells' outputs and unused port and macro bits drive no load, so
    # they have no parasitics and cost nothing. Only drivers with loads count.
    log["loaded_unannotated"] = [name for name in log["unannotated"] if netlist.drives_load(name)]
    if len(log["loaded_unannotated"]) > len(power) // 1000:
        raise InputError(f"{folder}: {len(log['loaded_unannotated'])} drivers with loads have no parasitics "
                         f"(first {log['loaded_unannotated'][0]})")
    return log, power, clock_pins


class Netlist:
    """Pins and nets of the flat netlist as the timer run wrote them."""

    def __init__(self, path, flop_pattern):
        rows = read_table(path, ("instance", "cell", "pin", "direction", "register_clock", "net"))
        self.cells = {}
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.register_clock = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        self.sinks = collections.defaultdict(list)
        self.ports = {}
        for row in rows:
            name, cell, pin, net = row["instance"], row["cell"], row["pin"], row["net"]
            if cell == "port":
                self.ports[name] = row["direction"]
                if row["direction"] == "input":
                    self.drivers[net].append((name, pin))
                else:
                    self.sinks[net].append((name, pin))
                continue
            self.cells[name] = cell
            if row["direction"] == "output":
                self.outputs[name].append((pin, net))
                self.drivers[net].append((name, pin))
            else:
                self.inputs[name].append((pin, net))
                self.sinks[net].append((name, pin))
                if row["register_clock"] == "1":
                    self.register_clock[name].append(pin)
        if not self.cells:
            raise InputError(f"{path} holds no instance")
        self.flop_pattern = flop_pattern

    def kind(self, name):
        cell = self.cells[name]
        if cell.startswith("RM_"):
            return "macro"
        if fnmatch.fnmatch(cell, self.flop_pattern):
            return "flop"
        if "lgcp" in cell:
            return "gate"
        if not self.outputs[name]:
            return "physical"
        return "logic"

    def drives_load(self, driver):
        """Whether a driver pin (instance/pin) or input port has a net with a sink."""
        if "/" in driver:
            name, pin = driver.rsplit("/", 1)
            nets = [net for output, net in self.outputs.get(name, []) if output == pin]
        else:
            nets = [driver] if driver in self.ports else []
        return any(self.sinks[net] for net in nets)

    def is_repeater(self, name):
        return len(self.inputs[name]) == 1 and len(self.outputs[name]) == 1


def prefix_pattern(prefix):
    text = re.escape(prefix).replace(r"\[\*\]", r"\[\d+\]").replace(r"\*", r"[^.]*")
    return re.compile(text + r"(\..*)?$")


UNIT_PATTERNS = [(prefix_pattern(prefix), unit) for prefix, unit in UNITS]


def unit_of_path(path):
    for pattern, unit in UNIT_PATTERNS:
        if pattern.match(path):
            return unit
    return None


class Breakdown:
    """Unit, clock and class of every instance, by the rules of the power notes."""

    def __init__(self, netlist, clocks):
        self.netlist = netlist
        self.clocks = clocks
        self.tree = {}
        self.flop_clock = {}
        self.macro_clocks = collections.defaultdict(dict)
        self.clock_as_data = []
        self.trace_clocks()
        self.domain = {}
        self.assign_domains()
        self.unit = {}
        self.assign_units()

    # CLOCK NETWORK
    # From each clock port through repeaters and clock gates to the first
    # pin that is not a repeater's input.
    def trace_clocks(self):
        netlist = self.netlist
        for clock in self.clocks:
            if clock not in netlist.ports:
                raise InputError(f"no clock port {clock} in the netlist")
            queue = collections.deque([clock])
            seen = {clock}
            while queue:
                net = queue.popleft()
                for name, pin in netlist.sinks[net]:
                    if name in netlist.ports:
                        continue
                    kind = netlist.kind(name)
                    if kind == "flop" and pin in netlist.register_clock[name]:
                        self.flop_clock[name] = clock
                        continue
                    if kind == "macro" and pin.endswith("_CLK"):
                        self.macro_clocks[name][pin] = clock
                        continue
                    gate_clock = kind == "gate" and pin == "CLK"
                    if gate_clock or (kind == "logic" and netlist.is_repeater(name)):
                        if name in self.tree and self.tree[name] != clock:
                            raise InputError(f"{name} is on the trees of {self.tree[name]} and {clock}")
                        self.tree[name] = clock
                        for _, out_net in netlist.outputs[name]:
                            if out_net not in seen:
                                seen.add(out_net)
                                queue.append(out_net)
                        continue
                    self.clock_as_data.append((name, pin, clock))

    def register_clock_of_pin(self, name, pin):
        """The clock that captures at an input pin of a register, or None."""
        kind = self.netlist.kind(name)
        if kind == "flop":
            return self.flop_clock.get(name)
        if kind == "gate":
            return self.tree.get(name)
        if kind == "macro":
            clocks = self.macro_clocks.get(name, {})
            side = pin.split("_")[0]
            return clocks.get(f"{side}_CLK", next(iter(clocks.values()), None))
        return None

    # CLOCK DOMAINS
    # Logic takes the clocks of the registers it feeds; logic that feeds no
    # register takes the clocks of the registers that feed it.
    def assign_domains(self):
        netlist = self.netlist
        captured = collections.defaultdict(set)
        launched = collections.defaultdict(set)

        def walk(starts, marks, backward):
            queue = collections.deque(starts)
            while queue:
                net, clock = queue.popleft()
                ends = netlist.drivers[net] if backward else netlist.sinks[net]
                for name, _ in ends:
                    if name in netlist.ports or name in self.tree:
                        continue
                    if netlist.kind(name) != "logic" or clock in marks[name]:
                        continue
                    marks[name].add(clock)
                    for _, next_net in (netlist.inputs[name] if backward else netlist.outputs[name]):
                        queue.append((next_net, clock))

        capture_starts = []
        launch_starts = []
        for name in netlist.cells:
            kind = netlist.kind(name)
            if kind not in ("flop", "gate", "macro"):
                continue
            for pin, net in netlist.inputs[name]:
                if pin in netlist.register_clock[name] or (kind == "gate" and pin == "CLK") or pin.endswith("CLK"):
                    continue
                clock = self.register_clock_of_pin(name, pin)
                if clock:
                    capture_starts.append((net, clock))
            if kind == "gate":
                continue
            for pin, net in netlist.outputs[name]:
                clock = self.register_clock_of_pin(name, pin)
                if clock:
                    launch_starts.append((net, clock))
        walk(capture_starts, captured, backward=True)
        walk(launch_starts, launched, backward=False)

        for name in netlist.cells:
            kind = netlist.kind(name)
            if name in self.tree:
                clocks = {self.tree[name]}
            elif kind == "flop":
                clocks = {self.flop_clock[name]} if name in self.flop_clock else set()
            elif kind == "macro":
                clocks = set(self.macro_clocks.get(name, {}).values())
            else:
                clocks = captured.get(name) or launched.get(name) or set()
            if not clocks:
                self.domain[name] = NO_CLOCK
            elif len(clocks) == 1:
                self.domain[name] = next(iter(clocks))
            else:
                self.domain[name] = SEVERAL

    # UNITS
    # A cell with a hierarchical name belongs to its RTL unit. A cell that
    # the layout added takes the unit that most of its loads belong to, or
    # that of its driver where it drives ports only.
    def assign_units(self):
        netlist = self.netlist
        layout_cells = []
        for name in netlist.cells:
            if netlist.kind(name) == "physical":
                self.unit[name] = PHYSICAL_UNIT
            elif "." in name:
                path = name.rsplit(".", 1)[0]
                self.unit[name] = unit_of_path(path) or path
            elif name in self.tree:
                self.unit[name] = TREE_UNIT
            elif SYNTHESIS_NAME.match(name) or "$" in name:
                self.unit[name] = TOP_UNIT
            else:
                layout_cells.append(name)
        for name in layout_cells:
            self.unit[name] = self.follow(name, forward=True) or self.follow(name, forward=False) or PORT_UNIT

    def follow(self, start, forward):
        netlist = self.netlist
        votes = collections.Counter()
        seen = {start}
        queue = collections.deque([start])
        while queue:
            name = queue.popleft()
            pins = netlist.outputs[name] if forward else netlist.inputs[name]
            for _, net in pins:
                for other, _ in (netlist.sinks[net] if forward else netlist.drivers[net]):
                    if other in seen or other in netlist.ports:
                        continue
                    seen.add(other)
                    unit = self.unit.get(other)
                    if unit and unit not in (TREE_UNIT, PHYSICAL_UNIT):
                        votes[unit] += 1
                    elif unit is None:
                        queue.append(other)
            if votes:
                break
        if not votes:
            return None
        return sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]

    def power_class(self, name):
        if name in self.tree:
            return "gate" if self.netlist.kind(name) == "gate" else "tree"
        kind = self.netlist.kind(name)
        return {"flop": "flop_data", "macro": "macro", "physical": "physical"}.get(kind, "logic")


def split_rows(breakdown, power, clock_pins):
    """One row per instance and class: (instance, unit, clock, class, internal, switching, leakage)."""
    rows = []
    for name, (cell, internal, switching, leakage, _) in power.items():
        if name not in breakdown.netlist.cells:
            if internal or switching or leakage:
                raise InputError(f"{name} ({cell}) has power but is not in the netlist")
            continue
        unit = breakdown.unit[name]
        clock = breakdown.domain[name]
        power_class = breakdown.power_class(name)
        if power_class == "flop_data":
            if name not in clock_pins:
                raise InputError(f"flop {name} has no clock-pin figure")
            clock_part = clock_pins[name]
            rows.append((name, unit, clock, "clock_pins", clock_part, 0.0, 0.0))
            internal -= clock_part
        rows.append((name, unit, clock, power_class, internal, switching, leakage))
    return rows


def add_up(rows, key):
    sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    for row in rows:
        entry = sums[key(row)]
        for index in range(3):
            entry[index] += row[4 + index]
    return sums


def milliwatts(value):
    text = f"{value * 1e3:.3f}"
    return "0.000" if text == "-0.000" else text


def rst_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def rst_sections(tables):
    lines = []
    for title, headers, rows in tables:
        lines += [title, "-" * len(title), "", rst_table(headers, rows), ""]
    return lines


def write_reports(folder, name, sections, summary):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, name + ".rst"), "w") as handle:
        handle.write("\n".join(sections))
    with open(os.path.join(folder, name + ".json"), "w") as handle:
        json.dump(summary, handle, indent=1)
