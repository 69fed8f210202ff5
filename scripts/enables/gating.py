import collections
import concurrent.futures
import math
import os
import re
import subprocess

DUTY_COLUMNS = ["name", "kind", "group", "word", "word_flops", "clock", "high", "edges", "duty", "registers",
                "enable"]
# A gate's own measured enable comes first, then a narrower load condition, a stage valid and the RTL enable.
PRIORITY = ("gate", "narrow", "valid", "rtl", "port")
SLICE = 64
TIMING_COLUMNS = ["pin", "arrival_max", "rise_max", "arrival_min", "slack_max", "slack_min"]
LATE_DERATE = 1.05
HOLD_CELL = "sg13g2_dlygate4sd1_1"
PAD_CELL = "sg13g2_buf_2"
ENABLE_BUFFER = "sg13g2_buf_2"
PJ = 1e-12
PW = 1e-12


class GatingError(Exception):
    pass


def base_name(register):
    return re.sub(r"\[\d+\]$", "", register)


def read_tsv(path, columns, pad=False):
    """The rows of a table with the given header, as (line number, fields); pad fills short rows."""
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            raise ValueError(f"{path}: columns {header}, expected {columns}")
        for number, line in enumerate(handle, 2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if pad:
                fields += [""] * (len(columns) - len(fields))
            if len(fields) != len(columns):
                raise ValueError(f"{path}:{number}: {len(fields)} fields")
            yield number, fields


# DUTIES
def read_duties(path):
    rows = []
    try:
        table = list(read_tsv(path, DUTY_COLUMNS))
    except ValueError as error:
        raise GatingError(str(error))
    for _, fields in table:
        row = dict(zip(DUTY_COLUMNS, fields))
        row["duty"] = float(row["duty"])
        row["registers"] = set(row["registers"].split())
        rows.append(row)
    if not rows:
        raise GatingError(f"{path}: no duties")
    return rows


def candidates(rows):
    """The measured enables by group: each group's rows by kind, and the registers that it names."""
    found = collections.OrderedDict()
    for row in rows:
        candidate = found.setdefault(row["group"], {"name": row["group"], "kinds": collections.defaultdict(list),
                                                    "registers": set()})
        candidate["kinds"][row["kind"]].append(row)
        candidate["registers"] |= row["registers"]
    return list(found.values())


def own_enable(candidate):
    """The enable that the gate will use: its kind, the duty of each word, and the text."""
    kind = next(kind for kind in PRIORITY if kind in candidate["kinds"])
    rows = candidate["kinds"][kind]
    words = [row for row in rows if row["word"]]
    text = rows[0]["enable"] + (f", one of {len(words)} words" if words else "")
    return {"kind": kind, "enable": text, "scope": rows[0]["clock"].rsplit(".", 1)[0],
            "words": [row["duty"] for row in words],
            "word_flops": int(rows[0]["word_flops"]) if rows[0]["word_flops"] else None,
            "duty": rows[0]["duty"] if not words else None,
            "edges": int(rows[0]["edges"])}


def attach(groups, plain, duties, layout):
    """Each hold-mux group takes the candidate that names its registers; candidates on flops without a hold
    mux become groups of their own. A candidate that names no flop, or flops of two groups, is a fault."""
    by_register = {}
    for group in groups:
        for register in group["registers"]:
            by_register[register] = group
    plain_by_register = collections.defaultdict(list)
    for register_name, flop in plain.items():
        plain_by_register[base_name(register_name)].append((register_name, flop))
    made = []
    for candidate in candidates(duties):
        held = {id(by_register[name]): by_register[name] for name in candidate["registers"] if name in by_register}
        loose = [item for name in sorted(candidate["registers"]) for item in plain_by_register.get(name, [])]
        own = own_enable(candidate)
        if own["kind"] == "gate":
            for group in held.values():
                group["own"] = dict(own, candidate=candidate["name"])
            continue
        if held and loose:
            raise GatingError(f"candidate {candidate['name']} names flops with and without a hold mux")
        if len(held) > 1:
            raise GatingError(f"candidate {candidate['name']} names the flops of {len(held)} enable groups")
        if held:
            group = next(iter(held.values()))
            # A group behind a gate is measured at the gate's own enable, and a
            # candidate of the RTL before the gate stands aside.
            if group.get("own", {}).get("kind") == "gate":
                continue
            if "own" in group and group["own"]["candidate"] != candidate["name"]:
                raise GatingError(f"candidates {group['own']['candidate']} and {candidate['name']} both name "
                                  f"the group of {sorted(group['registers'])[0]}")
            group["own"] = dict(own, candidate=candidate["name"])
        elif loose:
            made.append({"own": dict(own, candidate=candidate["name"]), "flops": [name for name, _ in loose],
                         "final": [flop for _, flop in loose], "plain": True, "enable": own["enable"],
                         "registers": collections.defaultdict(list, {base_name(name): [None] for name, _ in loose}),
                         "units": collections.Counter(), "sources": set(), "from_mux_walk": False})
        else:
            raise GatingError(f"candidate {candidate['name']} names no flop of the final netlist "
                              f"({' '.join(sorted(candidate['registers'])[:3])})")
    return made


# SLICES
def slices(count, own):
    """(flops, duty) of each gate's share: words of an array written at a computed index, the rest of the
    group at the strobe's duty, and slices of up to 64 flops."""
    if own["words"]:
        size = own["word_flops"] or count // len(own["words"])
        parts = [(size, duty) for duty in own["words"]]
        rest = count - size * len(own["words"])
        if rest < 0:
            raise GatingError(f"{len(own['words'])} words of {size} flops exceed the group's {count} flops")
        if rest:
            parts.append((rest, min(1.0, sum(own["words"]))))
    else:
        parts = [(count, own["duty"])]
    out = []
    for size, duty in parts:
        for start in range(0, size, SLICE):
            out.append((min(SLICE, size - start), duty))
    return out


def leaf_buffers(size, fanout):
    return math.ceil(size / fanout) if size > fanout else 0


# TIMING
def run_timing(sta, libraries, netlist, spef, sdc, pins, work, name, threads):
    os.makedirs(work, exist_ok=True)
    pin_path = os.path.join(work, f"{name}_pins.txt")
    out = os.path.join(work, f"{name}.tsv")
    with open(pin_path, "w") as handle:
        handle.write("".join(pin + "\n" for pin in sorted(pins)))
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ, TIMING_LIBS=" ".join(libraries), TIMING_NETLIST=netlist, TIMING_TOP="mizar_sdp",
                       TIMING_SPEF=spef, TIMING_SDC=sdc, TIMING_PINS=pin_path, TIMING_OUT=out)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "enable_timing.tcl")
    log = os.path.join(work, f"{name}.log")
    with open(log, "w") as handle:
        result = subprocess.run([sta, "-no_init", "-no_splash", "-threads", str(threads), "-exit", script],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0 or not os.path.isfile(out):
        raise GatingError(f"the timer's {name} run failed (exit {result.returncode}), see {log}")
    values = {}
    with open(out) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TIMING_COLUMNS:
            raise GatingError(f"{out}: columns {header}, expected {TIMING_COLUMNS}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[1] == "missing":
                raise GatingError(f"{out}: the pin {fields[0]} is not in the netlist")
            values[fields[0]] = dict(zip(TIMING_COLUMNS[1:], (float(value) for value in fields[1:])))
    return values


def both_corners(sta, corners, netlist, spefs, sdc, pins, work):
    """The slow and the fast run side by side, two threads each."""
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        futures = [pool.submit(run_timing, sta, libraries, netlist, spef, sdc, pins[name], work, name, 2)
                   for name, libraries, spef in zip(("slow", "fast"), corners, spefs)]
        return [future.result() for future in futures]


def pin_name(instance, pin):
    return f"{instance}/{pin}"


def enable_pin(group, layout):
    """The pin whose arrival stands for the enable's: the driver of the hold select, else a register or net
    of the enable's own name, else None."""
    for net in group.get("select_nets", []):
        if net in layout.final.driver:
            return pin_name(*layout.final.driver[net]), "select"
    text = group["own"]["enable"]
    scope = group["own"].get("scope", "")
    if re.fullmatch(r"[\w.]+(\[\d+\])?", text) and scope:
        name = f"{scope}.{text}"
        if name in layout.by_register:
            return pin_name(layout.by_register[name], "Q"), "register"
        if name in layout.final.driver:
            return pin_name(*layout.final.driver[name]), "net"
    return None, "none"


def budget(period, uncertainty, gate, leaf, setup):
    return period - LATE_DERATE * (gate + leaf) - setup - uncertainty


# HOLD
def hold_cells(flop, found, fast, layout, delay, late_subtree):
    """Delay cells that the flop's D needs once its hold mux is gone and its subtree arrives later: the fast
    corner's hold slack at D, less the mux's own earliest delay and the gate's lateness, in cells of the given
    delay."""
    d_pin = pin_name(flop, "D")
    slack = fast[d_pin]["slack_min"]
    removed = 0.0
    if found is not None:
        d_net = layout.final.instances[flop][1]["D"]
        driver, _ = layout.final.driver[d_net]
        if driver in found["mux_cells"]:
            q_root = layout.root(layout.final.instances[flop][1]["Q"])[0]
            entries = [pin_name(driver, pin) for pin in layout.cell(driver).inputs
                       if layout.root(layout.final.instances[driver][1][pin])[0] not in [q_root] + found["support"]]
            arrivals = [fast[pin]["arrival_min"] for pin in entries if pin in fast]
            if arrivals:
                removed = max(0.0, fast[d_pin]["arrival_min"] - min(arrivals))
    left = slack - removed - late_subtree
    return (math.ceil(-left / delay) if left < 0 else 0), slack, removed


def mux_entry_pins(flop, found, layout):
    d_net = layout.final.instances[flop][1]["D"]
    driver, _ = layout.final.driver[d_net]
    pins = [pin_name(flop, "D")]
    if found is not None and driver in found["mux_cells"]:
        pins += [pin_name(driver, pin) for pin in layout.cell(driver).inputs]
    return pins


def cell_power(cell, voltage, rate, load, slew, leakage=True):
    """Internal power of a one-input cell at its input's toggle rate with the given load, the switching of its
    output net and its leakage."""
    output = cell.outputs[0]
    internal = cell.pins[output].energy(slew, load, cell.inputs[0]) * PJ * rate
    switching = 0.5 * load * PJ * voltage ** 2 * rate
    return internal + switching + (cell.leakage * PW if leakage else 0.0)
