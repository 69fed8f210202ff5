#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys

# TARGETS
UTILIZATION = 0.52
UTILIZATION_SETTING_TOLERANCE = 0.005
# Placement adds repair buffers and resizes cells, so the placed design may
# lie above the starting figure by this much, never below it.
UTILIZATION_PLACED_RANGE = (0.515, 0.60)
ASPECT = 1.5
ASPECT_TOLERANCE = 0.05
EDGE_TOLERANCE = 0.01
CHAIN_COUNT = 12
CHAIN_MAX = 1200
SCAN_CLOCKS = ("clk_core", "clk_axi", "clk_pix")
TOP_ROUTING_LAYER = "Metal5"
SUPPLY_PIN_LAYER = "TopMetal1"
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PIN_LAYERS = ("Metal2", "Metal3")
# First stages of synchronizers: stage1 of sync_2ff and both asynchronous
# stages of reset_sync.
FIRST_STAGE_PATTERNS = ("*stage1*", "*async_stages*")

# Name, master, instance pattern, core edge, DEF orientation, side of its pins
MACROS = [
    ("icon0", "RM_IHPSG13_1P_512x64_c2_bm_bist", "*u_icon0*u_macro", "north", "N", "south"),
    ("icon1", "RM_IHPSG13_1P_512x64_c2_bm_bist", "*u_icon1*u_macro", "north", "N", "south"),
    ("palette", "RM_IHPSG13_1P_256x32_c2_bm_bist", "*u_palette*u_macro", "north", "N", "south"),
    ("icon2", "RM_IHPSG13_1P_512x64_c2_bm_bist", "*u_icon2*u_macro", "south", "FS", "north"),
    ("icon3", "RM_IHPSG13_1P_512x64_c2_bm_bist", "*u_icon3*u_macro", "south", "FS", "north"),
    ("line0", "RM_IHPSG13_1P_512x32_c2_bm_bist", "*u_line0*u_macro", "east", "N", "south"),
    ("line1", "RM_IHPSG13_1P_512x32_c2_bm_bist", "*u_line1*u_macro", "east", "FS", "north"),
    ("fifo", "RM_IHPSG13_2P_256x32_c2_bm_bist", "*u_fifo*u_macro", "east", "N", "south"),
]

PIN_SIDES = [
    ("west", ["in_valid", "in_data[*", "in_sof", "in_eol", "in_frame[*", "in_ready"]),
    ("east", ["out_data[*", "out_de", "out_hsync", "out_vsync", "clk_pix", "rst_pix_n"]),
    ("south", ["s_axi_*", "fault_crc", "fault_frozen", "clk_core", "clk_axi", "rst_core_n",
               "rst_axi_n", "scan_en", "scan_mode", "scan_in[*", "scan_out[*"]),
]

SETTINGS = [
    "core_utilization", "core_aspect", "core_margin_x", "core_margin_y", "macro_halo",
    "min_routing_layer", "max_routing_layer", "pin_hor_layer", "pin_ver_layer",
    "supply_pin_layer", "ring_layers", "track_layers", "scan_chain_count", "scan_chain_max",
    "cell_lef", "macro_lefs",
]

FLIP = {
    "N": {},
    "FS": {"north": "south", "south": "north"},
    "FN": {"east": "west", "west": "east"},
    "S": {"north": "south", "south": "north", "east": "west", "west": "east"},
}


def stop(message):
    # Exit 3, apart from a failed check, so that a case that cannot run never
    # counts as failing on purpose.
    print(f"check_floorplan: {message}", file=sys.stderr)
    sys.exit(3)


class Report:
    def __init__(self):
        self.failed = []

    def line(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed.append(name)


def read_settings(setup, edits):
    script = f"source {{{setup}}}\n"
    script += "".join(f"puts \"{name}\\t[set {name}]\"\n" for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        stop(f"cannot read {setup}: {result.stderr.strip()}")
    settings = dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)
    settings.update(edits)
    return settings


def read_lef_sizes(paths):
    sizes, pin_sides = {}, {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            width, height = float(size.group(1)), float(size.group(2))
            sizes[name] = (width, height)
            votes = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                rect = re.search(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin_body)
                if not rect:
                    continue
                x0, y0, x1, y1 = map(float, rect.groups())
                gaps = {"south": y0, "north": height - y1, "west": x0, "east": width - x1}
                side = min(gaps, key=gaps.get)
                votes[side] = votes.get(side, 0) + 1
            if votes:
                pin_sides[name] = max(votes, key=votes.get)
    return sizes, pin_sides


def read_edited(path, edits):
    with open(path) as handle:
        text = handle.read()
    for pattern, replacement in edits:
        text, count = re.subn(pattern, replacement, text, flags=re.M)
        if count == 0:
            stop(f"the case's edit {pattern!r} matches nothing in {path}")
    return text


def read_def(path, edits):
    text = read_edited(path, edits)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    components = {}
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name] = (master, float(x) / units, float(y) / units, orient)
        elif re.search(r"-\s+\S+", statement):
            name = re.search(r"-\s+(\S+)", statement).group(1)
            components[name] = (None, 0.0, 0.0, "UNPLACED")
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = {}
    for statement in section.split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        if not name:
            continue
        use = re.search(r"\+ USE (\S+)", statement)
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", statement)
        position = (float(placed.group(1)) / units, float(placed.group(2)) / units) if placed else None
        pins[name.group(1)] = (use.group(1) if use else "SIGNAL", layers, position)
    return text, die, components, pins


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else len(LAYER_ORDER)


def run_cases(args):
    names = sorted(name for name in os.listdir(args.cases) if re.match(r"floorplan_.*\.json$", name))
    if not names:
        stop(f"no cases in {args.cases}")
    wrong = 0
    for name in names:
        command = [sys.executable, __file__, "--def", args.def_file, "--setup", args.setup,
                   "--case", os.path.join(args.cases, name)]
        if args.chains:
            command += ["--chains", args.chains]
        result = subprocess.run(command, capture_output=True, text=True)
        failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
        ok = result.returncode == 1
        print(f"{'PASS' if ok else 'FAIL'} case {name}: exit {result.returncode}; "
              + ("; ".join(failures) if failures else result.stderr.strip()))
        wrong += not ok
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--chains", help="default: reports/place/scan_chains.txt beside the DEF")
    parser.add_argument("--case", help="a bad input: JSON with edits of the DEF, chains or settings")
    parser.add_argument("--cases", help="a folder of bad inputs (floorplan_*.json), each of which must fail")
    args = parser.parse_args()

    if args.cases:
        return run_cases(args)

    case = {}
    if args.case:
        with open(args.case) as handle:
            case = json.load(handle)
    chains_file = args.chains or os.path.join(os.path.dirname(args.def_file), "reports", "place",
                                              "scan_chains.txt")
    for path in (args.def_file, args.setup, chains_file):
        if not os.path.isfile(path):
            stop(f"missing {path}")

    settings = read_settings(args.setup, case.get("settings", {}))
    text, die, components, pins = read_def(args.def_file, case.get("def", []))
    sizes, macro_pin_sides = read_lef_sizes([settings["cell_lef"]] + settings["macro_lefs"].split())
    report = Report()

    # OUTLINE
    margin_x, margin_y = float(settings["core_margin_x"]), float(settings["core_margin_y"])
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    unplaced = [name for name, (master, *_rest, orient) in components.items() if orient == "UNPLACED"]
    report.line("placed", not unplaced, f"{len(unplaced)} components unplaced")
    cell_area = macro_area = 0.0
    for master, *_ in components.values():
        if master not in sizes:
            continue
        width, height = sizes[master]
        if master.startswith("RM_"):
            macro_area += width * height
        else:
            cell_area += width * height
    setting = float(settings["core_utilization"])
    report.line("utilization_setting", abs(setting - UTILIZATION) <= UTILIZATION_SETTING_TOLERANCE,
                f"core_utilization {setting:.3f}, target {UTILIZATION} +- {UTILIZATION_SETTING_TOLERANCE}")
    placed = (cell_area + macro_area) / (core_width * core_height)
    low, high = UTILIZATION_PLACED_RANGE
    report.line("utilization_placed", low <= placed <= high,
                f"{placed:.3f} of a {core_width:.1f} x {core_height:.1f} um core, allowed {low} to {high}")
    aspect = core_width / core_height
    report.line("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE and
                abs(float(settings["core_aspect"]) - ASPECT) <= 1e-6,
                f"core {aspect:.3f} (setting {settings['core_aspect']}), target {ASPECT} +- {ASPECT_TOLERANCE}")

    # MACROS
    halo = float(settings["macro_halo"])
    boxes, faults = {}, []
    edges = {name: edge for name, _, _, edge, _, _ in MACROS}
    north_row = 2 * halo
    for name, master, pattern, edge, orient, pin_side in MACROS:
        found = [(inst, value) for inst, value in components.items()
                 if value[0] == master and fnmatch.fnmatchcase(inst, pattern)]
        if len(found) != 1:
            faults.append(f"{name}: {len(found)} instances of {master}")
            continue
        _, (_, x, y, placed_orient) = found[0]
        width, height = sizes[master]
        if edge == "north":
            north_row += width
        if placed_orient not in FLIP:
            faults.append(f"{name}: orientation {placed_orient}")
            continue
        boxes[name] = (x, y, x + width, y + height)
        if placed_orient != orient:
            faults.append(f"{name}: orientation {placed_orient}, expected {orient}")
        facing = FLIP[placed_orient].get(macro_pin_sides[master], macro_pin_sides[master])
        if facing != pin_side:
            faults.append(f"{name}: pins face {facing}, expected {pin_side}")
    # A core too narrow for the north row puts the palette at the head of the
    # east column.
    if core_width < north_row - EDGE_TOLERANCE:
        edges["palette"] = "east"
    for name, (x0, y0, x1, y1) in boxes.items():
        edge = edges[name]
        offset = {"north": abs(y1 - core[3]), "south": abs(y0 - core[1]), "east": abs(x1 - core[2])}[edge]
        if offset > EDGE_TOLERANCE:
            faults.append(f"{name}: {offset:.2f} um off the {edge} edge")
        if x0 < core[0] - EDGE_TOLERANCE or y0 < core[1] - EDGE_TOLERANCE or \
                x1 > core[2] + EDGE_TOLERANCE or y1 > core[3] + EDGE_TOLERANCE:
            faults.append(f"{name}: outside the core")
    for first in boxes:
        for second in boxes:
            a, b = boxes[first], boxes[second]
            if first < second and a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                faults.append(f"{first} overlaps {second}")
    if len(boxes) == len(MACROS):
        for name in ("icon0", "icon2"):
            if abs(boxes[name][0] - core[0]) > EDGE_TOLERANCE:
                faults.append(f"{name} must start at the west edge")
        rows = [("icon0", "icon1"), ("icon2", "icon3")]
        if edges["palette"] == "north":
            rows.append(("icon1", "palette"))
        for west, east in rows:
            if not boxes[west][2] < boxes[east][0]:
                faults.append(f"{east} must lie east of {west}")
        column = [name for name in ("palette", "line0", "line1", "fifo") if edges[name] == "east"]
        for upper, lower in zip(column, column[1:]):
            if not boxes[lower][3] < boxes[upper][1]:
                faults.append(f"{lower} must lie below {upper}")
        if boxes["line0"][1] - boxes["line1"][3] < 2 * halo:
            faults.append("no channel between line0 and line1")
    where = " (palette in the east column)" if edges["palette"] == "east" else ""
    report.line("macros", not faults, "; ".join(faults) if faults else
                f"{len(boxes)} macros on their edges, facing the logic{where}")

    # HALOS
    inside = []
    for inst, (master, x, y, _) in components.items():
        if master not in sizes or master.startswith("RM_"):
            continue
        width, height = sizes[master]
        for name, (x0, y0, x1, y1) in boxes.items():
            if x < x1 + halo and x + width > x0 - halo and y < y1 + halo and y + height > y0 - halo:
                inside.append(f"{inst} in the halo of {name}")
                break
    report.line("halos", not inside, f"{len(inside)} cells inside a {halo:g} um macro halo"
                + (f", first {inside[0]}" if inside else ""))

    # PINS
    faults = []
    south_macros_end = max((boxes[name][2] for name in ("icon2", "icon3") if name in boxes), default=core[0])
    fifo_bottom = boxes["fifo"][1] if "fifo" in boxes else core[3]
    for pin, (use, layers, position) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            if set(layers) != {SUPPLY_PIN_LAYER}:
                faults.append(f"{pin} on {sorted(set(layers))}, not {SUPPLY_PIN_LAYER}")
            continue
        expected = [side for side, patterns in PIN_SIDES
                    if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns)]
        if not expected:
            faults.append(f"{pin} has no stated side")
            continue
        if position is None:
            faults.append(f"{pin} is not placed")
            continue
        x, y = position
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(gaps, key=gaps.get)
        if side != expected[0]:
            faults.append(f"{pin} on the {side} edge, stated {expected[0]}")
        elif side == "west" and not core[1] + core_height / 3 <= y <= core[3] - core_height / 3:
            faults.append(f"{pin} is not at mid-height")
        elif side == "south" and x < south_macros_end:
            faults.append(f"{pin} is west of the south-eastern part")
        elif side == "east" and not fifo_bottom - 300 <= y <= fifo_bottom:
            faults.append(f"{pin} is not beside the FIFO's read port")
        if any(layer not in PIN_LAYERS for layer in layers):
            faults.append(f"{pin} on {layers}")
    report.line("pins", not faults, "; ".join(faults[:5]) + (f" and {len(faults) - 5} more" if len(faults) > 5 else "")
                if faults else f"{len(pins)} pins on their stated sides")

    # SCAN CHAINS
    chains = {}
    for line in read_edited(chains_file, case.get("chains", [])).splitlines():
        if line.startswith("#") or not line.strip():
            continue
        chain, position, inst, clock = line.split()
        chains.setdefault(int(chain), []).append((int(position), inst, clock))
    faults = []
    if len(chains) != CHAIN_COUNT or int(settings["scan_chain_count"]) != CHAIN_COUNT:
        faults.append(f"{len(chains)} chains (setting {settings['scan_chain_count']}), expected {CHAIN_COUNT}")
    if int(settings["scan_chain_max"]) > CHAIN_MAX:
        faults.append(f"scan_chain_max {settings['scan_chain_max']} exceeds {CHAIN_MAX}")
    stitched = {}
    for chain, members in sorted(chains.items()):
        members.sort()
        clocks = {clock for _, _, clock in members}
        if len(clocks) != 1 or not clocks <= set(SCAN_CLOCKS):
            faults.append(f"chain {chain} spans clocks {sorted(clocks)}")
        if [position for position, _, _ in members] != list(range(len(members))):
            faults.append(f"chain {chain} has gaps in its positions")
        if len(members) > CHAIN_MAX:
            faults.append(f"chain {chain} has {len(members)} flops, more than {CHAIN_MAX}")
        last = members[-1][1]
        if any(fnmatch.fnmatchcase(last, pattern) for pattern in FIRST_STAGE_PATTERNS):
            faults.append(f"chain {chain} ends on the synchronizer first stage {last}")
        for _, inst, _ in members:
            stitched[inst] = stitched.get(inst, 0) + 1
    scan_flops = {inst for inst, (master, *_) in components.items()
                  if master and re.match(r"sg13g2_sdf", master)}
    # Spare flops, which the placement stage lists by cluster, join no chain.
    spare_file = os.path.join(os.path.dirname(chains_file), "spare_clusters.txt")
    clusters = set()
    if os.path.exists(spare_file):
        clusters = {line.split()[0] for line in open(spare_file) if line.strip() and not line.startswith("#")}
    spares = {inst for inst in scan_flops if inst.split("_")[0] in clusters}
    scan_flops -= spares
    missing = scan_flops - set(stitched)
    unknown = set(stitched) - scan_flops
    repeated = [inst for inst, count in stitched.items() if count > 1]
    if missing:
        faults.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    if unknown:
        faults.append(f"{len(unknown)} chain members are no scan flop of the DEF, such as {sorted(unknown)[0]}")
    if repeated:
        faults.append(f"{len(repeated)} flops in more than one place")
    lengths = ", ".join(f"{chain}:{len(members)}:{members[0][2]}" for chain, members in sorted(chains.items()))
    report.line("scan_chains", not faults, "; ".join(faults) if faults else
                f"chain:flops:clock {lengths}, {len(spares)} spare flops on no chain")

    # LAYERS
    faults = []
    top = layer_index(TOP_ROUTING_LAYER)
    for name in ("min_routing_layer", "max_routing_layer", "pin_hor_layer", "pin_ver_layer"):
        if layer_index(settings[name]) > top:
            faults.append(f"{name} {settings[name]} lies above {TOP_ROUTING_LAYER}")
    for layer in settings["track_layers"].split():
        if layer_index(layer) > top:
            faults.append(f"tracks on {layer}")
    for layer in settings["ring_layers"].split() + [settings["supply_pin_layer"]]:
        if layer_index(layer) > layer_index(SUPPLY_PIN_LAYER):
            faults.append(f"supply on {layer}")
    if "TopMetal2" in text:
        faults.append("the DEF uses TopMetal2")
    report.line("layers", not faults, "; ".join(faults) if faults else
                f"signals {settings['min_routing_layer']} to {settings['max_routing_layer']}, "
                f"supply pins on {settings['supply_pin_layer']}, nothing on TopMetal2")

    # A bad input must fail on the check that it was made for: exit 1 then,
    # and 2 where that check passes.
    expected = case.get("fails")
    if expected and expected not in report.failed:
        print(f"CASE {args.case}: {expected} should fail and does not")
        return 2
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        status = main()
    except (AttributeError, IndexError, KeyError, ValueError, OSError) as error:
        stop(f"cannot read the inputs: {error!r}")
    sys.exit(status)
