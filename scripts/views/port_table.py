#!/usr/bin/env python3
"""Write the port and clock tables of the integration notes from the block's views."""
import argparse
import hashlib
import re
import sys
from pathlib import Path

# Interfaces in the order of the notes: name, port pattern.
INTERFACES = [
    ("West pixel input", r"in_(valid|data\[\d+\]|sof|eol|frame\[\d+\])"),
    ("Pixel ready", r"in_ready"),
    ("East pixel output", r"out_(data\[\d+\]|de|hsync|vsync)"),
    ("AXI4-Lite inputs", r"s_axi_(awvalid|awaddr\[\d+\]|wvalid|wdata\[\d+\]|wstrb\[\d+\]|bready|arvalid|araddr\[\d+\]|rready)"),
    ("AXI4-Lite outputs", r"s_axi_(awready|wready|bvalid|bresp\[\d+\]|arready|rvalid|rdata\[\d+\]|rresp\[\d+\])"),
    ("Faults", r"fault_(crc|frozen)"),
    ("Scan data in", r"scan_in\[\d+\]"),
    ("Scan data out", r"scan_out\[\d+\]"),
    ("Scan controls", r"scan_(en|mode)"),
    ("Core clock", r"clk_core"),
    ("AXI clock", r"clk_axi"),
    ("Pixel clock", r"clk_pix"),
    ("Core reset", r"rst_core_n"),
    ("AXI reset", r"rst_axi_n"),
    ("Pixel reset", r"rst_pix_n"),
    ("Supplies", r"VDD|VSS"),
]
MODEL_CORNERS = ("slow", "fast")
CLOCK_CORNERS = ("slow", "typ", "fast")
SLEW_MAX_NS = 0.1     # data and clock slews at the ports, evaluated from 0 to this
LOAD_PF = 0.020       # the SDC's output load

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+!\[\]\'$]+|[{}():;,]|\\')


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    tokens = [token for token in TOKEN.findall(text) if token != "\\"]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        following = tokens[position + 1]
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attrs[name] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            args = [token.strip('"') for token in tokens[position + 2:close] if token != ","]
            if tokens[close + 1] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attrs[name] = args
                position = close + (2 if tokens[close + 1] == ";" else 1)
        else:
            sys.exit(f"port_table: unparsed Liberty near '{' '.join(tokens[position:position + 6])}' in {path}")
    if len(stack) != 1:
        sys.exit(f"port_table: unbalanced groups in {path}")
    return root


def numbers(values):
    return [[float(number) for number in row.split(",")] for row in values]


def interpolate(axis, value):
    """Index below and weight for a linear look-up (extrapolating at the ends)."""
    if len(axis) == 1:
        return 0, 0.0
    for index in range(len(axis) - 1):
        if value <= axis[index + 1] or index == len(axis) - 2:
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])


class Table:
    def __init__(self, group, templates):
        self.values = numbers(group.attrs["values"])
        self.axes = {}
        if group.args[0] != "scalar":
            template = templates[group.args[0]]
            for number in ("1", "2"):
                if f"variable_{number}" in template.attrs:
                    index = group.attrs.get(f"index_{number}", template.attrs[f"index_{number}"])
                    self.axes[template.attrs[f"variable_{number}"]] = [float(value) for value in index[0].split(",")]
        self.order = list(self.axes)

    def at(self, point):
        if not self.order:
            return self.values[0][0]
        first = self.axes[self.order[0]]
        row, row_weight = interpolate(first, point[self.order[0]])
        if len(self.order) == 1:
            line = self.values[0]
            return line[row] + row_weight * (line[row + 1] - line[row]) if len(line) > 1 else line[0]
        second = self.axes[self.order[1]]
        column, column_weight = interpolate(second, point[self.order[1]])

        def cell(i, j):
            return self.values[i][j]
        low = cell(row, column) + column_weight * (cell(row, column + 1) - cell(row, column))
        high = cell(row + 1, column) + column_weight * (cell(row + 1, column + 1) - cell(row + 1, column))
        return low + row_weight * (high - low)

    def extremes(self):
        """The table's values over port slews from 0 to SLEW_MAX_NS at the SDC's load."""
        slews = (0.0, SLEW_MAX_NS / 2, SLEW_MAX_NS)
        found = []
        for first in slews:
            for second in slews:
                point = {"related_pin_transition": first, "input_net_transition": first,
                         "constrained_pin_transition": second, "total_output_net_capacitance": LOAD_PF}
                found.append(self.at(point))
        return min(found), max(found)


def model_arcs(path, block):
    """{pin: [(kind, related pin, early, low, high)]} of the block's cell."""
    library = parse_liberty(path).find("library")[0]
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = [cell for cell in library.find("cell") if cell.args[0] == block]
    if len(cells) != 1:
        sys.exit(f"port_table: {len(cells)} cells {block} in {path}")
    pins = {}
    groups = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    for pin in groups:
        arcs = pins.setdefault(pin.args[0], [])
        for timing in pin.find("timing"):
            kind = timing.attrs.get("timing_type", "combinational")
            tables = [Table(group, templates) for group in timing.groups
                      if group.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
            if not tables:
                continue
            bounds = [table.extremes() for table in tables]
            early = "sdf_cond" in timing.attrs
            arcs.append((kind, timing.attrs.get("related_pin", ""), early,
                         min(low for low, _ in bounds), max(high for _, high in bounds)))
    return pins


# LEF AND SDC
def lef_pins(path, block):
    text = Path(path).read_text()
    size = re.search(rf"MACRO {re.escape(block)}\b.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    if not size:
        sys.exit(f"port_table: no MACRO {block} with a SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        name, body = match.groups()
        direction = re.search(r"DIRECTION (\w+)", body).group(1)
        layers = set(re.findall(r"LAYER (\S+) ;", re.sub(r"ANTENNA.*\n", "", body)))
        rects = [tuple(float(value) for value in rect)
                 for rect in re.findall(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", body)]
        edges = set()
        for x0, y0, x1, y1 in rects:
            for edge, touches in (("west", x0 <= 0), ("east", x1 >= width), ("south", y0 <= 0), ("north", y1 >= height)):
                if touches:
                    edges.add(edge)
        pins[name] = (direction, layers, edges or {"over the core"}, rects)
    if not pins:
        sys.exit(f"port_table: no PIN in {path}")
    return pins


def sdc_budgets(path):
    """{port: (clock, max delay)} from the timer's SDC, and the ports under case analysis."""
    budgets = {}
    held = set()
    for line in Path(path).read_text().splitlines():
        delay = re.match(r"set_(input|output)_delay ([\d.]+) -clock \[get_clocks \{(\S+)\}\] -max .*\[get_ports \{(\S+)\}\]", line)
        if delay:
            budgets[delay.group(4)] = (delay.group(3), float(delay.group(2)))
        case = re.match(r"set_case_analysis (\d) \[get_ports \{(\S+)\}\]", line)
        if case:
            held.add((case.group(2), case.group(1)))
    text = Path(path).read_text()
    for value_port in re.finditer(r"set_max_delay -ignore_clock_latency\\\s*-from \[get_ports \{(\S+)\}\] ([\d.]+)", text):
        budgets[value_port.group(1)] = ("max delay", float(value_port.group(2)))
    return budgets, held


# TABLES
def list_table(rows, header, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def port_range(names):
    buses = {}
    singles = []
    for name in names:
        bit = re.match(r"(.+)\[(\d+)\]$", name)
        if bit:
            buses.setdefault(bit.group(1), []).append(int(bit.group(2)))
        else:
            singles.append(name)
    parts = [f"``{name}``" for name in singles]
    parts += [f"``{bus}[{max(bits)}:{min(bits)}]``" for bus, bits in buses.items()]
    return ", ".join(parts)


def ns(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True, help="the scan stitch report: chain, position, instance, clock")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    views = Path(args.views)

    pins = lef_pins(views / f"{args.block}.lef", args.block)
    budgets, held = sdc_budgets(views / f"{args.block}.sdc")
    models = {corner: model_arcs(views / f"{args.block}_{corner}.lib", args.block) for corner in CLOCK_CORNERS}

    grouped = {}
    for name in pins:
        label = next((label for label, pattern in INTERFACES if re.fullmatch(pattern, name)), None)
        if label is None:
            sys.exit(f"port_table: pin {name} belongs to no interface")
        grouped.setdefault(label, []).append(name)

    # PINS
    pin_rows = []
    budget_text = {}
    for label, _ in INTERFACES:
        names = grouped.get(label, [])
        if not names:
            sys.exit(f"port_table: no pin of {label}")
        directions = sorted({pins[name][0].lower() for name in names})
        layers = sorted({layer for name in names for layer in pins[name][1]})
        edges = sorted({edge for name in names for edge in pins[name][2]})
        clocks = sorted({budgets[name][0] for name in names if name in budgets})
        delays = [budgets[name][1] for name in names if name in budgets]
        if delays and clocks == ["max delay"]:
            budget_text[label] = f"max delay {max(delays):g}"
        elif delays:
            budget_text[label] = f"{max(delays):g} on ``{', '.join(clocks)}``"
        elif any((name, value) in held for name in names for value in "01"):
            budget_text[label] = "held at 0"
        rects = [rect for name in names for rect in pins[name][3]]
        if edges in (["west"], ["east"], ["south"], ["north"]):
            axis = "y" if edges[0] in ("west", "east") else "x"
            centres = [(y0 + y1) / 2 if axis == "y" else (x0 + x1) / 2 for x0, y0, x1, y1 in rects]
            low, high = min(centres), max(centres)
            position = f"{axis} {low:.1f}" + (f" to {high:.1f}" if high > low else "")
        else:
            position = (f"{len(rects)} straps, x {min(rect[0] for rect in rects):.1f} to "
                        f"{max(rect[2] for rect in rects):.1f}, y {min(rect[1] for rect in rects):.1f} to "
                        f"{max(rect[3] for rect in rects):.1f}")
        pin_rows.append([label, port_range(names), " ".join(directions), ", ".join(edges), ", ".join(layers), position])

    # MODEL
    # Inputs: the longest setup and hold constraints. Outputs: the longest and
    # shortest clock-to-output delays.
    model_rows = {"input": [], "output": []}
    for label, _ in INTERFACES:
        names = grouped[label]
        direction = pins[names[0]][0].lower()
        if direction not in model_rows or label.endswith("clock"):
            continue
        cells = []
        for corner in MODEL_CORNERS:
            late, early = [], []
            for name in names:
                for kind, clock, _, low, high in models[corner].get(name, []):
                    if direction == "input" and kind in ("setup_rising", "hold_rising"):
                        (late if kind == "setup_rising" else early).append(high)
                    elif direction == "output" and kind == "rising_edge":
                        late.append(high)
                        early.append(low)
            worst_early = (max(early) if direction == "input" else min(early)) if early else None
            cells += [ns(max(late)) if late else "none", ns(worst_early) if early else "none"]
        model_rows[direction].append([label, budget_text.get(label, "none")] + cells)

    # CLOCKS
    clock_rows = []
    for label, _ in INTERFACES:
        if not label.endswith("clock"):
            continue
        clock = grouped[label][0]
        row = [f"``{clock}``"]
        for corner in CLOCK_CORNERS:
            arcs = models[corner].get(clock, [])
            low = [low for kind, _, _, low, _ in arcs if kind == "min_clock_tree_path"]
            high = [high for kind, _, _, _, high in arcs if kind == "max_clock_tree_path"]
            period = [high for kind, _, _, _, high in arcs if kind == "minimum_period"]
            if not low or not high or not period:
                sys.exit(f"port_table: no clock tree or period arcs of {clock} at {corner}")
            row += [f"{ns(min(low))} to {ns(max(high))}", ns(max(period))]
        clock_rows.append(row)

    # SCAN CHAINS
    chains = {}
    for line in Path(args.chains).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"port_table: unparsed line in {args.chains}: {line}")
        chain = chains.setdefault(int(fields[0]), {"flops": 0, "clocks": set()})
        chain["flops"] += 1
        chain["clocks"].add(fields[3])
    chain_rows = []
    for number, chain in sorted(chains.items()):
        if len(chain["clocks"]) != 1:
            sys.exit(f"port_table: chain {number} mixes clocks {sorted(chain['clocks'])}")
        clock = chain["clocks"].pop()
        if chain_rows and chain_rows[-1][2] == f"``{clock}``" and chain_rows[-1][-1] == number - 1:
            chain_rows[-1][1].append(chain["flops"])
            chain_rows[-1][-1] = number
            continue
        chain_rows.append([number, [chain["flops"]], f"``{clock}``", number])
    chain_rows = [[f"``scan_in[{first}]`` to ``scan_out[{first}]``" if first == last else
                   f"``scan_in[{last}:{first}]`` to ``scan_out[{last}:{first}]``",
                   f"{last - first + 1}", clock,
                   f"{min(flops):,}" if min(flops) == max(flops) else f"{min(flops):,} to {max(flops):,}"]
                  for first, flops, clock, last in chain_rows]

    digest = hashlib.md5(Path(args.def_file).read_bytes()).hexdigest()[:8]
    corners = " and ".join(MODEL_CORNERS)
    lines = [f".. Generated by scripts/views/port_table.py (make views-doc). Do not edit.", ""]
    lines += [f"Generated by ``scripts/views/port_table.py`` from the views of run {args.run}, "
              f"made from ``{Path(args.def_file).name}`` (md5 {digest}).", ""]
    lines += ["Pins, read from the abstract LEF:", ""]
    lines += list_table(pin_rows, ["Interface", "Ports", "Direction", "Edge", "Layer", "Position, um"],
                        [16, 38, 9, 10, 11, 16])
    lines += [f"Inputs of the Liberty models at the {corners} corners, in ns from the clock port: the longest "
              "setup and hold constraints over the interface's ports and both edges, for port and clock slews up "
              f"to {SLEW_MAX_NS:g} ns. The budget is the functional SDC's input delay:", ""]
    lines += list_table(model_rows["input"], ["Interface", "Budget, ns", "Setup, slow", "Hold, slow", "Setup, fast",
                                              "Hold, fast"], [20, 20, 15, 15, 15, 15])
    lines += [f"Outputs, in ns from the clock port: the longest and shortest clock-to-output delays into "
              f"{LOAD_PF * 1000:g} fF, for clock slews up to {SLEW_MAX_NS:g} ns. The budget is the functional "
              "SDC's output delay:", ""]
    lines += list_table(model_rows["output"], ["Interface", "Budget, ns", "Longest, slow", "Shortest, slow",
                                               "Longest, fast", "Shortest, fast"], [20, 20, 15, 15, 15, 15])
    lines += ["Clock insertion delay from the clock port to the registers (shortest to longest) and the "
              "model's minimum period, in ns:", ""]
    header = ["Clock"] + [f"{text}, {corner}" for corner in CLOCK_CORNERS for text in ("Insertion", "Period")]
    lines += list_table(clock_rows, header, [16] + [14] * 6)
    lines += [f"Scan chains, from ``{Path(args.chains).name}`` of the same run:", ""]
    lines += list_table(chain_rows, ["Ports", "Chains", "Clock", "Flops a chain"], [40, 10, 20, 30])
    Path(args.out).write_text("\n".join(lines))
    print(f"port_table: wrote {args.out}")


if __name__ == "__main__":
    main()
