#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gating  # noqa: E402
import liberty  # noqa: E402
import netlist  # noqa: E402
import rtl_map  # noqa: E402

SUFFIX = re.compile(r"^(.*)\$(_[A-Z0-9_]+_)$")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_GATE = "sg13g2_slgcp_1"
TREE_BUFFER = "sg13g2_buf_2"
MAX_CONE_DEPTH = 4
MAX_VARIABLES = 14
PJ = 1e-12
PW = 1e-12
WIRE_PF = 0.02

# Spare cluster for metal-only ECOs: the cells that the two ECOs used most, a scan flop, and a clock gate with
# a buffer. Its inputs are tied off, active-low ones high, by tie cells of its own within the fanout limit.
SPARE_CLUSTER = [("sg13g2_and2_1", 2), ("sg13g2_or2_1", 2), ("sg13g2_nor2_1", 2), ("sg13g2_inv_1", 2),
                 ("sg13g2_xor2_1", 1), ("sg13g2_mux2_1", 1), ("sg13g2_and4_1", 1), ("sg13g2_sdfrbpq_1", 1),
                 ("sg13g2_slgcp_1", 1), ("sg13g2_buf_2", 1)]
SPARE_FLOPS_PER_CLUSTER = 500
SPARE_MIN_UNIT_FLOPS = 80


def fail(message):
    print(f"FAIL {message}")


def unit_of(name):
    """Instance path of a register, without generate scopes."""
    parts = re.split(r"\.(?![^\[]*\])", name)[:-1]
    return ".".join(part for part in parts if not part.startswith("g_")) or "top"


def register_and_index(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bit_ranges(register, indices):
    if indices == [None]:
        return register
    values = sorted(indices)
    spans, start = [], values[0]
    for previous, value in zip(values, values[1:] + [None]):
        if value != previous + 1:
            spans.append(f"{previous}:{start}" if previous != start else f"{start}")
            start = value
    return f"{register}[{','.join(reversed(spans))}]"


# INPUTS
def read_activity(path):
    """Toggle rate (per second) and duty of each pin and port. The file ends with the Tcl that applies them."""
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line.strip())
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()[:80]!r}")
            key = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[key] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise ValueError(f"{path}: no activity")
    return activity


def read_power(path):
    power = {}
    for _, fields in gating.read_tsv(path, POWER_COLUMNS):
        power[fields[0]] = tuple(float(value) for value in fields[2:])
    return power


def kit_libraries(pdk_root, corner, macros):
    reference = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref")
    cells = os.path.join(reference, "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{corner}.lib")
    srams = [os.path.join(reference, "sg13g2_sram", "lib", f"{macro}_{corner}.lib") for macro in macros]
    for path in [cells] + srams:
        if not os.path.isfile(path):
            raise FileNotFoundError(path)
    return cells, srams


# MAPPING OF THE SYNTHESIZED NETLIST TO THE RTL
def map_registers(synth, rtl, libraries):
    """Enable groups of the synthesized netlist: flops with a hold mux (an E in the suffix), keyed by their RTL
    enable and clock. Every flop must name an RTL register, and every such flop must have an RTL enable."""
    groups = {}
    plain, faults = 0, 0
    rtl_only = []
    for name, (cell, _) in sorted(synth.instances.items()):
        library_cell = netlist.find_cell(libraries, cell)
        if library_cell is None or not library_cell.sequential or library_cell.clock_gate:
            continue
        match = SUFFIX.match(name)
        if not match:
            fail(f"mapping: {name} has no register type suffix, so its enable cannot be told")
            faults += 1
            continue
        register_name, kind = match.groups()
        bit = rtl.register_bit(register_name)
        flop = rtl.register_of(bit) if bit is not None else None
        if flop is None:
            fail(f"mapping: {name} names no register of the RTL")
            faults += 1
            continue
        scope = unit_of(register_name)
        if not kind.startswith("_DFFE"):
            plain += 1
            if flop["enable"] is not None:
                rtl_only.append(register_name)
            continue
        if flop["enable"] is not None:
            key = ("enable", flop["enable"], flop["polarity"], flop["clock"])
            text = rtl.describe(flop["enable"], scope)
            if not flop["polarity"]:
                text = rtl_map.negated(text)
        else:
            terms = rtl.hold_terms(bit)
            if not terms:
                fail(f"mapping: {name} holds under an enable in the netlist, but its RTL register "
                     f"{register_name} has none")
                faults += 1
                continue
            key = ("hold", tuple(terms), flop["clock"])
            text = rtl.describe_terms(terms, scope)
        group = groups.setdefault(key, {"enable": text, "flops": [], "registers": collections.defaultdict(list),
                                        "units": collections.Counter(), "sources": set(),
                                        "from_mux_walk": key[0] == "hold"})
        group["flops"].append(register_name)
        register, index = register_and_index(register_name)
        group["registers"][register].append(index)
        group["units"][scope] += 1
        source = re.match(r"([^:|]+:\d+)", flop["source"])
        if source:
            group["sources"].add(source.group(1))
    return list(groups.values()), plain, rtl_only, faults


# FINAL NETLIST
class Layout:
    def __init__(self, final, cells, activity, power):
        self.final = final
        self.cells = cells
        self.activity = activity
        self.power = power
        self.by_register = {}
        for name, (cell, _) in final.instances.items():
            match = SUFFIX.match(name)
            if match and cells.get(cell) is not None and cells[cell].sequential and not cells[cell].clock_gate:
                self.by_register[match.group(1)] = name

    def cell(self, instance):
        return self.cells.get(self.final.instances[instance][0])

    def pin_activity(self, instance, pin):
        key = f"{instance}.{pin}"
        if key not in self.activity:
            raise KeyError(f"no activity for the pin {key}")
        return self.activity[key]

    def net_activity(self, net):
        if net in self.final.ports:
            if net not in self.activity:
                raise KeyError(f"no activity for the port {net}")
            return self.activity[net]
        if net not in self.final.driver:
            raise KeyError(f"the net {net} has no driver")
        return self.pin_activity(*self.final.driver[net])

    def instance_power(self, instance):
        if instance not in self.power:
            raise KeyError(f"no power for the instance {instance}")
        return self.power[instance]

    def root(self, net):
        """The net behind a chain of buffers and inverters, whether it arrives inverted, and the chain."""
        inverted, chain = False, []
        while net in self.final.driver and len(chain) < 64:
            instance, _ = self.final.driver[net]
            cell = self.cell(instance)
            kind = cell.unary() if cell else None
            if kind is None:
                break
            chain.append(instance)
            inverted ^= kind == "inverter"
            net = self.final.instances[instance][1][cell.inputs[0]]
        return net, inverted, chain

    def clock_source(self, net, tree=None):
        """The clock port behind a clock net, and the clock gates on the way; the cells on the way are added to
        tree."""
        gates = []
        for _ in range(256):
            if net in self.final.ports:
                return net, gates
            if net not in self.final.driver:
                break
            instance, _ = self.final.driver[net]
            cell = self.cell(instance)
            if cell is None:
                break
            if tree is not None:
                tree.add(instance)
            if cell.clock_gate:
                gates.append(instance)
                net = self.final.instances[instance][1]["CLK"]
            elif cell.unary():
                net = self.final.instances[instance][1][cell.inputs[0]]
            else:
                break
        raise ValueError(f"the clock net {net} leads to no clock port")

    # HOLD MUX
    def hold_mux(self, flop):
        """The cells on the path from Q to D in D's cone, and the probability that the flop holds. Where the
        hold depends on one select net, its duty gives the probability exactly; otherwise the probability that
        D equals Q is taken over the cone's inputs and Q as if they were independent."""
        _, pins = self.final.instances[flop]
        d_net, q_net = pins["D"], pins["Q"]
        q_root = self.root(q_net)[0]
        order, driver_of, shared = [], {}, set()

        def reads_q(instance):
            cell = self.cell(instance)
            return any(self.root(self.final.instances[instance][1][pin])[0] == q_root for pin in cell.inputs)

        # A shared net joins the cone only where it reads Q, so that the function sees every path from Q.
        def grow(net, depth):
            if net in driver_of or net not in self.final.driver or self.root(net)[0] == q_root:
                return
            instance, pin = self.final.driver[net]
            cell = self.cell(instance)
            if cell is None or pin not in cell.logic or depth > MAX_CONE_DEPTH:
                return
            if depth > 0 and len(self.final.loads.get(net, [])) > 1:
                if not reads_q(instance):
                    return
                shared.add(net)
            driver_of[net] = (instance, pin)
            for input_pin in cell.inputs:
                grow(self.final.instances[instance][1][input_pin], depth + 1)
            order.append(net)

        grow(d_net, 0)
        on_path = []
        for net in order:
            instance, _ = driver_of[net]
            inputs = [self.final.instances[instance][1][pin] for pin in self.cell(instance).inputs]
            if any(value in on_path or self.root(value)[0] == q_root for value in inputs):
                on_path.append(net)
        if d_net not in on_path:
            return None

        variables, leaves = {}, {}
        for net in on_path:
            instance, _ = driver_of[net]
            for pin in self.cell(instance).inputs:
                value = self.final.instances[instance][1][pin]
                if value in on_path or value in leaves:
                    continue
                leaves[value] = self.root(value)
                if leaves[value][0] != q_root:
                    variables.setdefault(leaves[value][0], len(variables))
        count = len(variables)
        if count > MAX_VARIABLES:
            return None

        size = 1 << (count + 1)
        full = (1 << size) - 1
        masks = {root: truth_pattern(index, size) for root, index in variables.items()}
        q_mask = truth_pattern(count, size)
        values = {}
        for value, (root, inverted, _) in leaves.items():
            mask = q_mask if root == q_root else masks[root]
            values[value] = (full ^ mask) if inverted else mask
        for net in on_path:
            instance, pin = driver_of[net]
            cell = self.cell(instance)
            connections = self.final.instances[instance][1]
            values[net] = cell.logic[pin]({name: values[connections[name]] for name in cell.inputs}, full) & full
        half = size // 2
        lower = (1 << half) - 1
        when_low, when_high = values[d_net] & lower, values[d_net] >> half
        duties = {root: self.net_activity(root)[1] for root in variables}

        strict = lower & ~when_low & when_high
        strict_support = dependence(strict, variables, half)
        if strict and len(strict_support) == 1:
            hold, exact, support = probability(strict, strict_support, variables, duties), True, strict_support
        else:
            q_duty = self.pin_activity(flop, "Q")[1]
            low_support = dependence(lower & ~when_low, variables, half)
            high_support = dependence(when_high, variables, half)
            hold = ((1 - q_duty) * probability(lower & ~when_low, low_support, variables, duties)
                    + q_duty * probability(when_high, high_support, variables, duties))
            exact, support = False, sorted(set(low_support) | set(high_support))

        cells = [driver_of[net][0] for net in on_path if net not in shared]
        mux_cells = [instance for instance in cells
                     if "^" not in (self.cell(instance).pins[self.cell(instance).outputs[0]].function or "")]
        chains = [instance for value, (root, _, chain) in leaves.items() if root in support for instance in chain]
        return {"hold": hold, "exact": exact, "support": support, "mux_cells": mux_cells, "chains": chains}

    # CLOCK PIN POWER
    def clock_share(self, flop, slew):
        """The clock pin's part of the flop's internal power: the sign-off figure split in proportion to the
        Liberty energies of the clock pin and of the data pins and output at their toggle rates."""
        cell_name = self.final.instances[flop][0]
        cell = self.cells[cell_name]
        clock_rate = self.pin_activity(flop, "CLK")[0]
        clock_energy = cell.pins["CLK"].energy(slew) * clock_rate
        other = 0.0
        for pin in cell.inputs:
            if pin != "CLK":
                other += cell.pins[pin].energy(slew) * self.pin_activity(flop, pin)[0]
        output = cell.outputs[0]
        other += cell.pins[output].energy(slew, 0.005, "CLK") * self.pin_activity(flop, output)[0]
        internal = self.instance_power(flop)[0]
        share = clock_energy / (clock_energy + other) if clock_energy + other > 0 else 0.0
        return internal * share, clock_energy * PJ, (clock_energy + other) * PJ, internal

    def leaf_share(self, flop):
        """The flop's part, by pin capacitance, of its clock net's switching power and of the internal power
        of the buffer that drives the net."""
        net = self.final.instances[flop][1]["CLK"]
        driver, _ = self.final.driver[net]
        internal, switching = self.instance_power(driver)[:2]
        total = 0.0
        for instance, pin in self.final.loads.get(net, []):
            cell = self.cell(instance)
            total += cell.pins[pin].capacitance if cell and pin in cell.pins else 0.0
        share = self.cell(flop).pins["CLK"].capacitance / total if total else 0.0
        return switching * share, internal * share


def truth_pattern(position, size):
    """The truth table of input number position over size rows, as an integer."""
    block = 1 << position
    word = ((1 << block) - 1) << block
    result = 0
    for start in range(0, size, 2 * block):
        result |= word << start
    return result


def dependence(mask, variables, size):
    """The inputs that a truth table over size rows depends on."""
    support = []
    for root, index in variables.items():
        pattern = truth_pattern(index, size)
        if (mask & pattern) >> (1 << index) != mask & ~pattern & ((1 << size) - 1):
            support.append(root)
    return support


def probability(mask, support, variables, duties):
    total = 0.0
    for assignment in range(1 << len(support)):
        position, weight = 0, 1.0
        for bit, root in enumerate(support):
            level = assignment >> bit & 1
            position |= level << variables[root]
            weight *= duties[root] if level else 1.0 - duties[root]
        if mask >> position & 1:
            total += weight
    return total


# ESTIMATE
def gate_power(gate, voltage, rate, duty, load, slew):
    """Own power of a clock gate at its clock pin's toggle rate: clock pin, output at the enabled rate,
    leakage, and the switching of its clock pin on the net that drives it."""
    internal = gate.pins["CLK"].energy(slew) * PJ * rate
    internal += gate.pins["GCLK"].energy(slew, load, "CLK") * PJ * rate * duty
    switching = 0.5 * gate.pins["CLK"].capacitance * PJ * voltage ** 2 * rate
    return internal + switching + gate.leakage * PW


CLOCK_PARTS = ("clock_pin", "clock_pin_table", "leaf", "leaf_buffer")


def add_flop_power(totals, layout, flop, slew):
    """Adds a flop's sign-off and Liberty prices of its clock pin and its shares of the leaf net and of the leaf
    buffer to totals; returns its clock port, the gates on its way and its clock pin's share of the port's
    rate."""
    port, gates = layout.clock_source(layout.final.instances[flop][1]["CLK"])
    rate = layout.pin_activity(flop, "CLK")[0] / layout.net_activity(port)[0]
    share, table, _, _ = layout.clock_share(flop, slew)
    net_share, buffer_share = layout.leaf_share(flop)
    for name, value in zip(CLOCK_PARTS, (share, table, net_share, buffer_share)):
        totals[name] += value
    return port, gates, rate


def measure(groups, layout, library, slew, min_flops):
    """Duty, clock power, hold mux power and saving of each group. The duty comes from the flops whose hold
    depends on one select; a group without such a flop takes the mean estimate of its flops, each at least
    the fraction of clock edges at which its Q toggled."""
    gate = library.cells[CLOCK_GATE]
    fanout = library.max_fanout
    missing, unresolved, raised = [], [], 0
    for group in groups:
        group["final"], exact, estimated = [], [], []
        mux_cells, chains, sources, selects = set(), set(), set(), collections.Counter()
        select_duty = {}
        power = dict.fromkeys(CLOCK_PARTS, 0.0)
        rates = []
        for register_name in group["flops"]:
            flop = layout.by_register.get(register_name)
            if flop is None:
                missing.append(register_name)
                continue
            group["final"].append(flop)
            port, gates, rate = add_flop_power(power, layout, flop, slew)
            pin_rate = layout.pin_activity(flop, "CLK")[0]
            rates.append(rate)
            sources.add((port, tuple(gates)))
            found = layout.hold_mux(flop)
            if found is None:
                unresolved.append(flop)
                continue
            mux_cells.update(found["mux_cells"])
            chains.update(found["chains"])
            if found["exact"]:
                exact.append(1.0 - found["hold"])
                selects[found["support"][0]] += 1
                select_duty[found["support"][0]] = 1.0 - found["hold"]
                continue
            floor = min(1.0, 2 * layout.pin_activity(flop, "Q")[0] / pin_rate) if pin_rate else 1.0
            raised += floor > 1.0 - found["hold"]
            estimated.append(max(floor, 1.0 - found["hold"]))

        owned = set(mux_cells)
        for instance in sorted(chains, key=lambda name: -len(name)):
            outputs = [net for pin, net in layout.final.instances[instance][1].items()
                       if pin in layout.cell(instance).outputs]
            loads = [load for net in outputs for load, _ in layout.final.loads.get(net, [])]
            if loads and all(load in owned or load in chains for load in loads):
                owned.add(instance)
        select_buffers = owned - mux_cells

        duties = exact or estimated
        count = len(group["final"])
        port = sorted(sources)[0][0] if sources else None
        running = statistics.fmean(rates) if rates else 1.0
        duty = statistics.fmean(duties) if duties else None
        group.update({
            "count": count, "duty": duty, "running": running, "port": port,
            "duty_spread": (min(duties), max(duties)) if duties else None,
            "method": "select" if exact else "estimate" if estimated else "none",
            "exact_flops": len(exact), "estimated_flops": len(estimated), "measured": len(exact) + len(estimated),
            **power,
            "mux": sum(layout.instance_power(instance)[3] for instance in mux_cells), "mux_cells": len(mux_cells),
            "mux_area": sum(layout.cell(instance).area for instance in mux_cells),
            "select_buffers": len(select_buffers),
            "select_buffer_power": sum(layout.instance_power(instance)[3] for instance in select_buffers),
            "already_gated": any(gates_on_way for _, gates_on_way in sources),
            "enable_survives": group["enable"] in layout.final.driver,
            "select_nets": [name for name, _ in selects.most_common(3)],
            "gates": 0, "tree_buffers": 0, "gate_power": 0.0, "words": 0, "saving": None, "saving_low": None,
        })
        # A group behind an RTL gate keeps it; its clock power at the gated rate bounds a finer gate's saving.
        if duty is None or group["already_gated"]:
            continue
        # Up to a cluster the gate drives its flops; above, each gate drives a tree of one level of up to a
        # cluster of leaf buffers, and gates share the enable. Where the netlist selects the words of an array
        # one by one, each word of the smallest gated size or more gets gates of its own, since a gate on the
        # array's write strobe would open at every word's write. Smaller words share one gate, open whenever
        # any of their selects is.
        words = sorted(selects.values(), reverse=True) if len(selects) > 1 else [count]
        if min(words) < min_flops:
            words = [count]
            if len(selects) > 1:
                duty = group["duty"] = min(1.0, sum(select_duty.values()))
                group["method"] = "selects"
        words[0] += count - sum(words)
        flop_pin = library.cells[layout.final.instances[group["final"][0]][0]].pins["CLK"].capacitance
        buffer_pin = library.cells[TREE_BUFFER].pins["A"].capacitance
        rate = layout.net_activity(port)[0] * running
        for size in words:
            if size <= fanout:
                gates, buffers, load = 1, 0, size * flop_pin
            else:
                gates, buffers = math.ceil(size / fanout ** 2), math.ceil(size / fanout)
                load = min(fanout, math.ceil(buffers / gates)) * buffer_pin
            group["gates"] += gates
            group["tree_buffers"] += buffers
            group["gate_power"] += gates * gate_power(gate, library.voltage, rate, duty, load, slew)
        group["words"] = len(words)
        passed = 1.0 - duty
        fixed = group["mux"] + group["select_buffer_power"] - group["gate_power"]
        group["saving"] = (power["clock_pin"] + power["leaf"]) * passed + fixed
        group["saving_low"] = (power["clock_pin_table"] + power["leaf"]) * passed + fixed
    return missing, unresolved, raised


def measure_plain(made, layout, slew):
    """Clock power of the groups that a candidate forms from flops without a hold mux."""
    for group in made:
        power = dict.fromkeys(CLOCK_PARTS, 0.0)
        ports, rates, sources = set(), [], set()
        for flop in group["final"]:
            port, gates, rate = add_flop_power(power, layout, flop, slew)
            ports.add(port)
            rates.append(rate)
            sources.add((port, tuple(gates)))
        for register_name in group["flops"]:
            group["units"][unit_of(register_name)] += 1
        group.update(power)
        group.update({"count": len(group["final"]), "port": sorted(ports)[0], "running": statistics.fmean(rates),
                      "mux": 0.0, "mux_cells": 0, "mux_area": 0.0,
                      "select_buffers": 0, "select_buffer_power": 0.0, "select_nets": [], "duty": None,
                      "duty_spread": None, "method": "none", "measured": 0, "already_gated": any(
                          gates for _, gates in sources), "enable_survives": False, "words": 0})


def read_clocks(path):
    """Period and setup uncertainty of each clock of an SDC."""
    periods, uncertainties = {}, {}
    with open(path) as handle:
        for line in handle:
            clock = re.match(r"create_clock -name (\w+) -period ([\d.]+)", line)
            if clock:
                periods[clock.group(1)] = float(clock.group(2))
            margin = re.match(r"set_clock_uncertainty -setup ([\d.]+) \[get_clocks (\w+)\]", line)
            if margin:
                uncertainties[margin.group(2)] = float(margin.group(1))
    if not periods or set(periods) != set(uncertainties):
        raise ValueError(f"{path}: clocks {sorted(periods)} with setup uncertainty {sorted(uncertainties)}")
    return {name: (periods[name], uncertainties[name]) for name in periods}


def reprice(groups, layout, library, corners, timing, clocks, args):
    """Duty at each group's own enable, gates by the slicing rule, leaf buffers priced once, and the gate's
    output net, enable buffers and hold cells as costs. Returns the hold cells and the timing budget rows."""
    gate = library.cells[CLOCK_GATE]
    fanout = library.max_fanout
    slow, fast = corners
    slow_timing, fast_timing = timing
    buffer_pin = library.cells[TREE_BUFFER].pins["A"].capacitance
    hold_delay = fast.cells[gating.HOLD_CELL].pins["X"].delay("A", args.slew, 0.005)
    late_subtree = (fast.cells[CLOCK_GATE].pins["GCLK"].delay("CLK", args.slew, fanout * buffer_pin + WIRE_PF)
                    - fast.cells[TREE_BUFFER].pins["X"].delay("A", args.slew, fanout * buffer_pin + WIRE_PF))
    setup = slow.cells[CLOCK_GATE].pins["GATE"].constraint("CLK", "setup_rising", args.slew, args.slew)
    hold_cell = library.cells[gating.HOLD_CELL]
    rows = []
    for group in groups:
        own = group.get("own")
        if own is None or group["already_gated"] or group["count"] == 0:
            continue
        count = group["count"]
        parts = gating.slices(count, own)
        duty = sum(size * part_duty for size, part_duty in parts) / count
        flop_pin = library.cells[layout.final.instances[group["final"][0]][0]].pins["CLK"].capacitance
        rate = layout.net_activity(group["port"])[0] * group["running"]
        gates_power = buffers = 0.0
        leaves = 0
        for size, part_duty in parts:
            part_leaves = gating.leaf_buffers(size, fanout)
            leaves += part_leaves
            load = (part_leaves * buffer_pin if part_leaves else size * flop_pin) + WIRE_PF
            gates_power += gate_power(gate, library.voltage, rate, part_duty, load, args.slew)
            gates_power += 0.5 * load * PJ * library.voltage ** 2 * rate * part_duty
        enable_count = enable_buffers(len(parts), fanout)
        enable_power = enable_count * gating.cell_power(library.cells[gating.ENABLE_BUFFER], library.voltage,
                                                        rate * min(duty, 1 - duty),
                                                        fanout * gate.pins["GATE"].capacitance + WIRE_PF,
                                                        args.slew)

        cells, cell_power, short, least = 0, 0.0, 0, None
        for flop in group["final"]:
            found = None if group.get("plain") else layout.hold_mux(flop)
            needed, slack, removed = gating.hold_cells(flop, found, fast_timing, layout, hold_delay, late_subtree)
            left = slack - removed - late_subtree
            if least is None or left < least[0]:
                least = (left, flop, slack, removed)
            if needed:
                short += 1
                cells += needed
                d_rate = layout.pin_activity(flop, "D")[0]
                cell_power += needed * gating.cell_power(hold_cell, library.voltage, d_rate, 0.005, args.slew)

        group["select_duty"] = group["duty"]
        group["select_method"] = group["method"]
        group.update({"duty": duty, "method": own["kind"], "enable": own["enable"], "gates": len(parts),
                      "tree_buffers": leaves, "words": len(own["words"]), "gate_power": gates_power,
                      "enable_buffers": enable_count, "enable_power": enable_power, "hold_cells": cells,
                      "hold_flops": short, "hold_power": cell_power, "hold_least": least})
        passed = 1.0 - duty
        fixed = group["mux"] + group["select_buffer_power"] - gates_power - enable_power - cell_power
        group["saving"] = (group["clock_pin"] + group["leaf"] + group["leaf_buffer"]) * passed + fixed
        group["saving_low"] = (group["clock_pin_table"] + group["leaf"] + group["leaf_buffer"]) * passed + fixed

        period, uncertainty = clocks[group["port"]]
        leaf_delay = slow.cells[TREE_BUFFER].pins["X"].delay("A", args.slew, fanout * flop_pin + WIRE_PF) \
            if leaves else 0.0
        gate_load = (fanout * buffer_pin if leaves else min(count, fanout) * flop_pin) + WIRE_PF
        gate_delay = slow.cells[CLOCK_GATE].pins["GCLK"].delay("CLK", args.slew, gate_load)
        allowed = gating.budget(period, uncertainty, gate_delay, leaf_delay, setup)
        pin, source = gating.enable_pin(group, layout)
        clock_pins = [gating.pin_name(flop, "CLK") for flop in group["final"]]
        clock_arrival = statistics.fmean(slow_timing[pin]["rise_max"] for pin in clock_pins)
        if pin is None and not group.get("plain"):
            pin, source = max((gating.pin_name(flop, "D") for flop in group["final"]),
                              key=lambda name: slow_timing[name]["arrival_max"]), "D"
        arrival = slow_timing[pin]["arrival_max"] - clock_arrival if pin else None
        rows.append({"group": group, "period": period, "uncertainty": uncertainty, "gate": gate_delay,
                     "leaf": leaf_delay, "setup": setup, "budget": allowed, "arrival": arrival, "source": source,
                     "pin": pin, "slack": slow_timing[pin]["slack_max"] if pin else None,
                     "margin": allowed - arrival if pin else None,
                     "without_leaf": allowed + gating.LATE_DERATE * leaf_delay - arrival if pin else None})
    return rows, hold_delay, late_subtree, setup


def timing_pins(groups, layout):
    """The pins that the two timer runs report: each group's enable, its flops' clock pins and D pins, and the
    inputs of the mux cell in front of each D."""
    slow, fast = set(), set()
    for group in groups:
        own = group.get("own")
        if own is None or group["already_gated"] or group["count"] == 0:
            continue
        pin, _ = gating.enable_pin(group, layout)
        if pin:
            slow.add(pin)
        for flop in group["final"]:
            slow.add(gating.pin_name(flop, "CLK"))
            slow.add(gating.pin_name(flop, "D"))
            found = None if group.get("plain") else layout.hold_mux(flop)
            fast.update(gating.mux_entry_pins(flop, found, layout))
    return {"slow": slow, "fast": fast}


def pads(groups, layout, library, slew):
    """Pads that balance the ungated branches of each clock that gets gates: one a branch of up to 64 flops
    at the gate's level, each a buffer clocked on every edge."""
    gated_flops = collections.Counter()
    ports = collections.Counter()
    for group in groups:
        if group.get("gated"):
            gated_flops[group["port"]] += group["count"]
    for flop in layout.by_register.values():
        port, gates = layout.clock_source(layout.final.instances[flop][1]["CLK"])
        if not gates:
            ports[port] += 1
    cell = library.cells[gating.PAD_CELL]
    load = library.cells[TREE_BUFFER].pins["A"].capacitance + WIRE_PF
    rows = []
    for port in sorted(gated_flops):
        ungated = ports[port] - gated_flops[port]
        count = math.ceil(max(ungated, 0) / gating.SLICE)
        rate = layout.net_activity(port)[0]
        rows.append((port, ungated, count, count * gating.cell_power(cell, library.voltage, rate, load, slew)))
    return rows


def enable_buffers(gates, fanout):
    """Buffers that keep an enable net within the fanout limit, a tree of them where one level is not enough."""
    buffers, loads = 0, gates
    while loads > fanout:
        loads = math.ceil(loads / fanout)
        buffers += loads
    return buffers


# PLAIN REGISTERS AND CHECKS OF THE METHOD
def plain_registers(layout, slew):
    """Clock pin power of the flops without a hold mux, by unit and clock."""
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for register_name, flop in layout.by_register.items():
        if "_DFFE" in flop:
            continue
        port, gates = layout.clock_source(layout.final.instances[flop][1]["CLK"])
        row = totals[(unit_of(register_name), port + (" gated" if gates else ""))]
        row[0] += 1
        row[1] += layout.clock_share(flop, slew)[0]
        row[2] += layout.leaf_share(flop)[0]
    return totals


def clock_network(layout):
    """Total sign-off power of the block, of its flops, and of the cells between the clock ports and them."""
    tree = set()
    flops = 0.0
    for flop in layout.by_register.values():
        layout.clock_source(layout.final.instances[flop][1]["CLK"], tree)
        flops += layout.instance_power(flop)[3]
    block = sum(values[3] for values in layout.power.values())
    return block, flops, sum(layout.instance_power(instance)[3] for instance in tree), len(tree)


def engine_ratio(layout, slew):
    """Sign-off internal power of each flop over the Liberty tables at its pins' toggle rates."""
    ratios = []
    for flop in layout.by_register.values():
        _, _, table, internal = layout.clock_share(flop, slew)
        if table > 0:
            ratios.append(internal / table)
    return sorted(ratios)


def gate_check(layout, library, slew):
    """The gate model against the sign-off power of the clock gates in the RTL."""
    gate = library.cells[CLOCK_GATE]
    rows = []
    for name, (cell, _) in sorted(layout.final.instances.items()):
        if cell != CLOCK_GATE:
            continue
        rate = layout.pin_activity(name, "CLK")[0]
        enabled = layout.pin_activity(name, "GCLK")[0] / rate if rate else 0.0
        model = gate_power(gate, library.voltage, rate, enabled, 0.03, slew) \
            - 0.5 * gate.pins["CLK"].capacitance * PJ * library.voltage ** 2 * rate
        signoff = layout.instance_power(name)
        rows.append((name, model, signoff[0] + signoff[2]))
    return rows


# SPARE CELLS
def spare_cells(library):
    """The spare cluster with its tie cells."""
    high = low = 0
    for cell, count in SPARE_CLUSTER:
        for pin in library.cells[cell].inputs:
            if pin.endswith(("_B", "_N")):
                high += count
            else:
                low += count
    ties = [("sg13g2_tielo", math.ceil(low / library.max_fanout)),
            ("sg13g2_tiehi", math.ceil(high / library.max_fanout))]
    return SPARE_CLUSTER + [tie for tie in ties if tie[1]]


def spare_clusters(layout, library, def_path):
    cells = spare_cells(library)
    area = sum(library.cells[cell].area * count for cell, count in cells)
    leakage = sum(library.cells[cell].leakage * count for cell, count in cells) * PW
    places = read_placement(def_path, set(layout.by_register.values()))
    units = collections.defaultdict(list)
    for register_name, flop in layout.by_register.items():
        if flop in places:
            units[unit_of(register_name)].append(places[flop])
    clusters = []
    for unit, points in sorted(units.items()):
        if len(points) < SPARE_MIN_UNIT_FLOPS:
            continue
        count = math.ceil(len(points) / SPARE_FLOPS_PER_CLUSTER)
        points.sort()
        size = math.ceil(len(points) / count)
        centres = []
        for start in range(0, len(points), size):
            part = points[start:start + size]
            centres.append((statistics.fmean(x for x, _ in part), statistics.fmean(y for _, y in part)))
        clusters.append((unit, len(points), count, centres))
    return area, leakage, clusters


def read_placement(path, wanted):
    places, scale = {}, 1000.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- (\S+) \S+ .*PLACED \( (-?\d+) (-?\d+) \)", line)
            if match:
                name = match.group(1).replace("\\", "")
                if name in wanted:
                    places[name] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    if not places:
        raise ValueError(f"{path}: no placed flops found")
    return places


# REPORT
def microwatts(value):
    return "-" if value is None else f"{value * 1e6:.2f}"


def registers_of(group):
    return " ".join(bit_ranges(name, indices) for name, indices in sorted(group["registers"].items()))


def write_report(args, groups, rtl_only, missing, unresolved, raised, plain_power, ratios, gates_checked, spares,
                 network, library, corners, budget_rows, pad_rows, hold_figures, liberty_total):
    ranked = sorted((group for group in groups if group["saving"] is not None), key=lambda group: -group["saving"])
    gain = [group for group in ranked if group.get("gated")]
    dropped = [group for group in ranked if not group.get("gated") and group["count"] >= args.min_flops]
    small = [group for group in ranked if group["count"] < args.min_flops]
    gated = [group for group in groups if group["already_gated"]]
    pad_power = sum(row[3] for row in pad_rows)
    total = sum(group["saving"] for group in gain) - pad_power
    low = sum(group["saving_low"] for group in gain) - pad_power
    block = network[0]
    lines = []
    out = lines.append
    out(f"ENABLE REPORT, run {args.run}")
    out(f"synthesized netlist {args.synth}; final netlist {args.final}")
    out(f"activity {args.activity}; power {args.power}; duties {args.duties}; Liberty {library.path}")
    out("")
    out("SUMMARY")
    _, flop_power, tree_power, tree_cells = network
    out(f"sign-off power {block * 1e3:.2f} mW: flops {flop_power * 1e3:.2f} mW, clock tree and RTL gates "
        f"{tree_power * 1e3:.2f} mW in {tree_cells} cells")
    out(f"enable groups {len(groups)} with {sum(len(group['flops']) for group in groups)} flops, of them "
        f"{sum(bool(group.get('plain')) for group in groups)} formed from flops without a hold mux")
    out(f"groups behind an RTL clock gate {len(gated)} with {sum(group['count'] for group in gated)} flops")
    out(f"gated: {len(gain)} groups, {sum(group['count'] for group in gain)} flops, "
        f"{sum(group['gates'] for group in gain)} clock gates, {sum(group['tree_buffers'] for group in gain)} "
        f"leaf buffers below them, {sum(group['enable_buffers'] for group in gain)} enable buffers; "
        f"{sum(group['words'] > 1 for group in gain)} groups gated word by word")
    out(f"dropped: {len(dropped)} groups of {args.min_flops} flops or more, "
        f"{sum(group['count'] for group in dropped)} flops; under {args.min_flops} flops: {len(small)} groups")
    hold_delay, late_subtree, setup = hold_figures
    out(f"hold cells ({gating.HOLD_CELL}, {hold_delay:.3f} ns at the fast corner) for "
        f"{sum(group['hold_flops'] for group in gain)} gated flops: {sum(group['hold_cells'] for group in gain)} "
        f"cells, {sum(group['hold_power'] for group in gain) * 1e6:.1f} uW; a gated subtree is taken "
        f"{late_subtree * 1e3:.0f} ps late at the fast corner")
    least = min((group["hold_least"] for group in gain), key=lambda item: item[0])
    out(f"least hold slack left at a gated D: {least[0]:.3f} ns at {least[1]} (fast corner {least[2]:.3f} ns, "
        f"less {least[3]:.3f} ns of hold mux and the gate's lateness)")
    out(f"pads ({gating.PAD_CELL}) on ungated branches: {sum(row[2] for row in pad_rows)}, "
        f"{pad_power * 1e6:.1f} uW")
    parts = [("clock pins", sum(group["clock_pin"] * (1 - group["duty"]) for group in gain),
              sum(group["clock_pin_table"] * (1 - group["duty"]) for group in gain)),
             ("leaf nets", sum(group["leaf"] * (1 - group["duty"]) for group in gain), None),
             ("leaf buffers", sum(group["leaf_buffer"] * (1 - group["duty"]) for group in gain), None),
             ("hold muxes and select buffers", sum(group["mux"] + group["select_buffer_power"] for group in gain),
              None),
             ("gates and their output nets", -sum(group["gate_power"] for group in gain), None),
             ("enable buffers", -sum(group["enable_power"] for group in gain), None),
             ("hold cells", -sum(group["hold_power"] for group in gain), None),
             ("pads", -pad_power, None)]
    out("parts, mW (sign-off; Liberty where it differs): " + ", ".join(
        f"{name} {value * 1e3:+.3f}" + (f" ({other * 1e3:+.3f})" if other is not None else "")
        for name, value, other in parts))
    out(f"saving {total * 1e3:.2f} mW as sign-off prices it, leaving {(block - total) * 1e3:.2f} mW of "
        f"{block * 1e3:.2f} mW")
    if liberty_total is not None:
        out(f"saving {low * 1e3:.2f} mW with the Liberty clock pin tables, leaving "
            f"{(liberty_total - low) * 1e3:.2f} mW of the router's timer's {liberty_total * 1e3:.2f} mW")
    for floor in (0.1, 0.25, 0.5):
        raised_total = sum(max(value, 0.0) for value in
                           ((group["clock_pin"] + group["leaf"] + group["leaf_buffer"])
                            * (1 - max(group["duty"], floor)) + group["saving"]
                            - (group["clock_pin"] + group["leaf"] + group["leaf_buffer"]) * (1 - group["duty"])
                            for group in gain)) - pad_power
        out(f"saving with every gated duty at least {floor}: {raised_total * 1e3:.2f} mW")
    out("")
    out("RANKED GROUPS (uW; duty at the gate's own enable, select duty at the netlist's hold select)")
    rows = [["rank", "gated", "saving", "low", "unit", "clock", "flops", "gates", "leaf", "duty", "select",
             "kind", "clock_pin", "leaf_net", "leaf_buf", "mux", "gate", "hold", "registers", "enable"]]
    for rank, group in enumerate(ranked, 1):
        select = group.get("select_duty")
        rows.append([str(rank), "yes" if group.get("gated") else "no", microwatts(group["saving"]),
                     microwatts(group["saving_low"]), "+".join(sorted(group["units"])), group["port"],
                     str(group["count"]), str(group["gates"]), str(group["tree_buffers"]), f"{group['duty']:.4f}",
                     "-" if select is None else f"{select:.4f}", group["method"], microwatts(group["clock_pin"]),
                     microwatts(group["leaf"]), microwatts(group["leaf_buffer"]),
                     microwatts(group["mux"] + group["select_buffer_power"]), microwatts(group["gate_power"]),
                     microwatts(group.get("hold_power", 0.0)), registers_of(group), group["enable"]])
    ranking = table(rows)
    lines.extend(ranking)
    out("")
    out("BY UNIT (gated groups; uW)")
    units = collections.defaultdict(lambda: [0, 0, 0, 0, 0.0, 0.0])
    for group in gain:
        row = units["+".join(sorted(group["units"])) + " " + group["port"]]
        row[0] += 1
        row[1] += group["count"]
        row[2] += group["gates"]
        row[3] += group["tree_buffers"]
        row[4] += group["saving"]
        row[5] += group["saving_low"]
    rows = [["unit", "groups", "flops", "gates", "leaf", "saving", "low"]]
    for name, (count, flops, gates, buffers, saving, saving_low) in sorted(units.items(), key=lambda item: -item[1][4]):
        rows.append([name, str(count), str(flops), str(gates), str(buffers), f"{saving * 1e6:.1f}",
                     f"{saving_low * 1e6:.1f}"])
    lines.extend(table([row + [""] for row in rows]))
    out("")
    out("DROPPED (4 flops or more)")
    for group in dropped:
        out(f"  {registers_of(group)}: {group['drop']}")
    out("")
    out(f"ENABLE TIMING (slow corner, ns; budget is the period less {gating.LATE_DERATE} x (gate + leaf "
        f"buffer), the GATE setup {setup:.3f} and the setup uncertainty; arrival is the enable's against its "
        f"flops' clock)")
    rows = [["group", "clock", "gates", "gate", "leaf", "budget", "from", "arrival", "slack", "margin", "short"]]
    for row in budget_rows:
        group = row["group"]
        if not group.get("gated"):
            continue
        short = "-"
        if row["margin"] is not None and row["margin"] < 0:
            short = "slices of 8" if row["without_leaf"] >= 0 else "enable a cycle early"
        rows.append([registers_of(group)[:60], group["port"], str(group["gates"]), f"{row['gate']:.3f}",
                     f"{row['leaf']:.3f}", f"{row['budget']:.3f}", row["source"],
                     "-" if row["arrival"] is None else f"{row['arrival']:.3f}",
                     "-" if row["slack"] is None else f"{row['slack']:.3f}",
                     "-" if row["margin"] is None else f"{row['margin']:.3f}", short])
    lines.extend(table([row + [""] for row in rows]))
    out("")
    out("PADS ON UNGATED BRANCHES")
    for port, ungated, count, power in pad_rows:
        out(f"  {port}: {ungated} ungated flops, {count} pads, {power * 1e6:.1f} uW")
    out("")
    out("BEHIND AN RTL CLOCK GATE (clock pin and leaf power at the gated rate bound a finer gate's saving)")
    bound = sum(group["clock_pin"] + group["leaf"] for group in gated)
    out(f"  {len(gated)} groups, {sum(group['count'] for group in gated)} flops, bound {bound * 1e6:.2f} uW")
    out("")
    out("NOT MEASURED")
    for group in groups:
        if group["duty"] is None:
            out(f"  {registers_of(group)}: no hold mux resolved in the final netlist ({group['enable']})")
    out(f"  flops of the synthesized netlist not in the final netlist: {len(missing)} {missing[:8]}")
    out(f"  flops whose hold mux was not resolved: {len(unresolved)} {unresolved[:8]}")
    out(f"  registers with an RTL enable and no hold mux in the synthesized netlist: {len(rtl_only)} {rtl_only[:8]}")
    named = [group for group in groups if re.fullmatch(r"[\w.\[\]]+", group["enable"])]
    out(f"  groups whose enable is one RTL signal: {len(named)}, found as a net of the final netlist: "
        f"{sum(group['enable_survives'] for group in named)}")
    walked = [registers_of(group) for group in groups if group["from_mux_walk"]]
    out(f"  groups whose enable was read from the RTL mux tree: {len(walked)} {walked}")
    out("")
    out("FLOPS WITHOUT A HOLD MUX (uW)")
    rows = [["unit", "clock", "flops", "clock_pin", "leaf"]]
    for (unit, clock), (count, pin, leaf) in sorted(plain_power.items()):
        rows.append([unit, clock, str(count), f"{pin * 1e6:.1f}", f"{leaf * 1e6:.1f}"])
    rows.append(["all", "", str(sum(row[0] for row in plain_power.values())),
                 f"{sum(row[1] for row in plain_power.values()) * 1e6:.1f}",
                 f"{sum(row[2] for row in plain_power.values()) * 1e6:.1f}"])
    lines.extend(table(rows))
    out("")
    out("METHOD CHECKS")
    quartiles = statistics.quantiles(ratios, n=4)
    out(f"flop internal power in sign-off over the Liberty tables at the same toggle rates: median "
        f"{statistics.median(ratios):.3f}, quartiles {quartiles[0]:.3f} {quartiles[2]:.3f}, "
        f"range {ratios[0]:.3f} {ratios[-1]:.3f}")
    errors = [model / signoff - 1 for _, model, signoff in gates_checked if signoff > 0]
    out(f"gate model against the sign-off internal and leakage power of the {len(gates_checked)} RTL gates: "
        f"{min(errors) * 100:+.1f}% to {max(errors) * 100:+.1f}%")
    out(f"estimated flop duties raised to the Q toggle bound: {raised}")
    spread = [group["duty_spread"][1] - group["duty_spread"][0] for group in ranked
              if group.get("select_method") == "select"]
    out(f"largest spread of the exact duties within a group: {max(spread) if spread else 0:.4f}")
    out("")
    gate = library.cells[CLOCK_GATE]
    out("GATE CELL")
    out(f"{CLOCK_GATE}: area {gate.area:.2f} um2, leakage {gate.leakage:.1f} pW, clock pin "
        f"{gate.pins['CLK'].energy(args.slew):.5f} pJ a transition at {args.slew} ns")
    fanout = library.max_fanout
    loads = [("flop clock pins", fanout * library.cells["sg13g2_sdfrbpq_1"].pins["CLK"].capacitance + WIRE_PF),
             (f"{TREE_BUFFER} inputs", fanout * library.cells[TREE_BUFFER].pins["A"].capacitance + WIRE_PF)]
    for corner in corners:
        for name, load in loads:
            out(f"{corner.name}, {fanout} {name} and {WIRE_PF * 1e3:.0f} fF of wire ({load * 1e3:.1f} fF) at "
                f"{args.slew} ns: CLK to GCLK {corner.cells[CLOCK_GATE].pins['GCLK'].delay('CLK', args.slew, load):.3f}"
                f" ns, {TREE_BUFFER} {corner.cells[TREE_BUFFER].pins['X'].delay('A', args.slew, load):.3f} ns")
    out("")
    area, leakage, clusters = spares
    out("SPARE CELLS")
    out("cluster: " + ", ".join(f"{count} {cell}" for cell, count in spare_cells(library))
        + f"; area {area:.1f} um2, leakage {leakage * 1e9:.2f} nW")
    count = sum(number for _, _, number, _ in clusters)
    out(f"clusters {count}, area {area * count:.0f} um2, leakage {leakage * count * 1e6:.3f} uW")
    for unit, flop_count, number, centres in clusters:
        places = " ".join(f"({x:.0f}, {y:.0f})" for x, y in centres)
        out(f"  {unit}: {flop_count} flops, {number} clusters at {places} um")

    with open(os.path.join(args.out, "enable_report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    write_tables(args, ranked, gain, groups, total, low, count, network)
    summary_end = lines.index("RANKED GROUPS (uW; duty at the gate's own enable, select duty at the netlist's hold "
                              "select)")
    for line in lines[:summary_end] + ranking[:args.top + 1]:
        print(line if len(line) <= 240 else line[:237] + "...")


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]) - 1)]
    return ["  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[-1] for row in rows]


def write_tables(args, ranked, gain, groups, total, low, spare_clusters, network):
    """Every group of the ranking as a table, and the totals as JSON."""
    columns = ["rank", "gated", "saving_w", "saving_low_w", "units", "clock", "flops", "words", "gates",
               "leaf_buffers", "duty", "select_duty", "kind", "clock_pin_w", "leaf_w", "leaf_buffer_w", "mux_w",
               "select_buffer_w", "gate_w", "hold_cells", "hold_w", "select_nets", "registers", "rtl", "enable"]
    with open(os.path.join(args.out, "enable_groups.tsv"), "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for rank, group in enumerate(ranked, 1):
            select = group.get("select_duty")
            values = [rank, int(bool(group.get("gated"))), f"{group['saving']:.4e}", f"{group['saving_low']:.4e}",
                      "+".join(sorted(group["units"])), group["port"], group["count"], group["words"],
                      group["gates"], group["tree_buffers"], f"{group['duty']:.5f}",
                      "" if select is None else f"{select:.5f}", group["method"], f"{group['clock_pin']:.4e}",
                      f"{group['leaf']:.4e}", f"{group['leaf_buffer']:.4e}", f"{group['mux']:.4e}",
                      f"{group['select_buffer_power']:.4e}", f"{group['gate_power']:.4e}",
                      group.get("hold_cells", 0), f"{group.get('hold_power', 0.0):.4e}",
                      " ".join(group["select_nets"]), registers_of(group), " ".join(sorted(group["sources"])),
                      group["enable"]]
            handle.write("\t".join(str(value) for value in values) + "\n")
    summary = {"run": args.run, "activity": args.activity, "duties": args.duties, "groups": len(groups),
               "groups_ranked": len(ranked), "groups_gated": len(gain),
               "flops_gated": sum(group["count"] for group in gain),
               "gates": sum(group["gates"] for group in gain), "saving_w": total, "saving_low_w": low,
               "signoff_power_w": network[0], "spare_clusters": spare_clusters}
    with open(os.path.join(args.out, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
        handle.write("\n")


def main():
    parser = argparse.ArgumentParser(description="Register enables and the saving of clock gates on them.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--synth", default="build/mizar_sdp/eco_synth/mizar_sdp.v")
    parser.add_argument("--final", default="build/signoff/mizar_sdp/layout/final.v")
    parser.add_argument("--final-def", default="build/signoff/mizar_sdp/layout/final.def")
    parser.add_argument("--activity", default="build/signoff/mizar_sdp/activity/activity.tcl")
    parser.add_argument("--power", default="build/signoff/mizar_sdp/power/instances.tsv")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    parser.add_argument("--corner", default="typ_1p20V_25C", help="the corner of the power figures")
    parser.add_argument("--setup-corner", default="slow_1p08V_125C")
    parser.add_argument("--hold-corner", default="fast_1p32V_m40C")
    parser.add_argument("--slew", type=float, default=0.1, help="clock slew for the Liberty tables, ns")
    parser.add_argument("--run", default="R23")
    parser.add_argument("--top", type=int, default=15)
    parser.add_argument("--min-flops", type=int, default=4, help="the smallest group that gets a gate")
    parser.add_argument("--out", default="build/enables")
    parser.add_argument("--map-only", action="store_true", help="stop after the mapping to the RTL")
    parser.add_argument("--duties", default="build/enables/duties.tsv", help="make enable-duties")
    parser.add_argument("--spef-slow", default="build/signoff/mizar_sdp/parasitics/slow_1p08V_125C.spef")
    parser.add_argument("--spef-fast", default="build/signoff/mizar_sdp/parasitics/fast_1p32V_m40C.spef")
    parser.add_argument("--sdc", default="constraints/mizar_sdp.func.sdc")
    parser.add_argument("--sta", default="sta", help="the timer for the enable and hold timing")
    parser.add_argument("--corners-json", help="make power-corners' figures, for the router's timer's total")
    args = parser.parse_args()
    inputs = [args.design, args.synth] if args.map_only else \
        [args.design, args.synth, args.final, args.final_def, args.activity, args.power, args.duties,
         args.spef_slow, args.spef_fast, args.sdc] + ([args.corners_json] if args.corners_json else [])
    absent = [path for path in inputs if not os.path.isfile(path)]
    for path in absent:
        print(f"FAIL input: {path} is missing")
    if absent:
        return 2
    os.makedirs(args.out, exist_ok=True)

    with open(args.design) as handle:
        design = json.load(handle)
    cell_path, sram_paths = kit_libraries(args.pdk_root, args.corner, design["macros"])
    library = liberty.Library(cell_path)
    library.check_units()
    libraries = [library] + [liberty.Library(path) for path in sram_paths]
    corners = [liberty.Library(kit_libraries(args.pdk_root, corner, [])[0])
               for corner in (args.setup_corner, args.hold_corner)]

    # MAPPING
    rtl = rtl_map.read_rtl(args.design, [cell_path] + sram_paths, os.path.join(args.out, "rtl"))
    synth = netlist.Netlist(args.synth, libraries)
    groups, plain, rtl_only, faults = map_registers(synth, rtl, libraries)
    print(f"mapping: {sum(len(group['flops']) for group in groups)} flops with a hold mux in {len(groups)} "
          f"enable groups, {plain} flops without, {faults} faults")
    if faults:
        print(f"FAIL {args.synth}: {faults} flops cannot be mapped to the RTL")
        return 1
    if args.map_only:
        return 0

    # MEASUREMENT
    final = netlist.Netlist(args.final, libraries)
    cells = {name: cell for reader in libraries for name, cell in reader.cells.items()}
    layout = Layout(final, cells, read_activity(args.activity), read_power(args.power))
    missing, unresolved, raised = measure(groups, layout, library, args.slew, args.min_flops)

    # DUTIES AT THE OWN ENABLES
    try:
        duties = gating.read_duties(args.duties)
        plain = {name: flop for name, flop in layout.by_register.items() if "_DFFE" not in flop}
        made = gating.attach(groups, plain, duties, layout)
    except gating.GatingError as error:
        print(f"FAIL duties: {error}")
        return 1
    measure_plain(made, layout, args.slew)
    groups += made
    uncovered = [registers_of(group) for group in groups if "own" not in group and not group["already_gated"]
                 and group["count"] >= args.min_flops]
    if uncovered:
        print(f"FAIL duties: {len(uncovered)} groups of {args.min_flops} flops or more have no measured enable "
              f"in {args.duties}: {uncovered[:4]}")
        return 1

    # TIMING OF THE ENABLES AND HOLD
    timing_libraries = []
    for corner in (args.setup_corner, args.hold_corner):
        # The kit's SRAMs have no -40 C files, so the fast corner takes theirs at -55 C.
        cells = kit_libraries(args.pdk_root, corner, [])[0]
        macros = [path.replace(f"_{corner}.lib", f"_{corner.replace('m40C', 'm55C')}.lib")
                  for path in kit_libraries(args.pdk_root, args.corner, design["macros"])[1]]
        macros = [path.replace(f"_{args.corner}.lib", f"_{corner.replace('m40C', 'm55C')}.lib") for path in macros]
        timing_libraries.append([cells] + macros)
    try:
        timing = gating.both_corners(args.sta, timing_libraries, args.final, [args.spef_slow, args.spef_fast],
                                     args.sdc, timing_pins(groups, layout), os.path.join(args.out, "timing"))
    except gating.GatingError as error:
        print(f"FAIL timing: {error}")
        return 1
    budget_rows, *hold_figures = reprice(groups, layout, library, corners, timing, read_clocks(args.sdc), args)
    decide(groups, args.min_flops)
    pad_rows = pads(groups, layout, library, args.slew)
    liberty_total = router_total(args.corners_json, args.corner) if args.corners_json else None

    plain_power = plain_registers(layout, args.slew)
    ratios = engine_ratio(layout, args.slew)
    network = clock_network(layout)
    gates_checked = gate_check(layout, library, args.slew)
    spares = spare_clusters(layout, library, args.final_def)
    write_report(args, groups, rtl_only, missing, unresolved, raised, plain_power, ratios, gates_checked, spares,
                 network, library, corners, budget_rows, pad_rows, hold_figures, liberty_total)
    return 0


def decide(groups, min_flops):
    """A group is gated where it has its own measured enable, is not port-facing, holds enough flops and
    saves more than its gates, hold cells and enable buffers cost."""
    for group in groups:
        own = group.get("own")
        group["gated"] = False
        if group["saving"] is None:
            continue
        if group["count"] < min_flops:
            group["drop"] = f"under {min_flops} flops"
        elif own["kind"] == "port":
            group["drop"] = f"port-facing, stays ungated (duty {group['duty']:.4f}, saving " \
                            f"{microwatts(group['saving'])} uW)"
        elif group["saving"] <= 0:
            group["drop"] = f"duty {group['duty']:.4f} at its own enable ({own['kind']}), saving " \
                            f"{microwatts(group['saving'])} uW"
        else:
            group["gated"] = True


def router_total(path, corner):
    """The router's timer's total at the power corner, from make power-corners."""
    with open(path) as handle:
        tables = json.load(handle)["tables"]
    for title, header, rows in tables:
        if title.startswith("The router's timer") and corner in header:
            total = next(row for row in rows if row[0] == "Total")
            return float(total[header.index(corner)]) * 1e-3
    raise ValueError(f"{path}: no router's timer total at {corner}")


if __name__ == "__main__":
    sys.exit(main())
