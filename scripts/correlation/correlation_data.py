import os

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
UNITS_FF = {"FF": 1.0, "PF": 1e3, "NF": 1e6}


class DataError(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise DataError(f"missing or empty {path}")
    return path


def unescape(name):
    return name.replace("\\", "")


def read_spef(path, resistance=False):
    """Each net's total capacitance in fF and, if asked, the sum of its resistors in ohm."""
    names = {}
    caps = {}
    sums = {}
    scale = None
    r_scale = 1.0
    in_map = False
    in_res = False
    net = None
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * UNITS_FF[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                in_res = False
                fields = line.split()
                net = unescape(names.get(fields[1], fields[1]))
                caps[net] = float(fields[2])
                sums[net] = 0.0
            elif in_map and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                else:
                    in_map = False
            elif resistance and net is not None:
                if line.startswith("*RES"):
                    in_res = True
                elif line.startswith("*"):
                    in_res = False
                elif in_res:
                    fields = line.split()
                    if len(fields) == 4:
                        sums[net] += float(fields[3]) * r_scale
    if scale is None:
        raise DataError(f"{path} has no *C_UNIT")
    if not caps:
        raise DataError(f"{path} has no *D_NET")
    caps = {name: value * scale for name, value in caps.items()}
    return (caps, sums) if resistance else caps


def read_lengths(path):
    """report_wire_length -verbose: global and detailed route lengths by layer, and via counts."""
    with open(need(path)) as handle:
        header = handle.readline().split()
        wanted = ["total_wl", "#pins", "#vias"] + [f"{layer}_wl" for layer in LAYERS]
        missing = [name for name in wanted if name not in header]
        if header[:2] != ["tool", "net"] or missing:
            raise DataError(f"{path}: unexpected header {' '.join(header)}")
        columns = [header.index(name) for name in wanted]
        routes = {"grt:": {}, "drt:": {}}
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if not fields:
                continue
            if fields[0] not in routes or len(fields) < len(header):
                raise DataError(f"{path}:{number}: unparsed line")
            routes[fields[0]][unescape(fields[1])] = [float(fields[index]) for index in columns]
    return routes["grt:"], routes["drt:"]


def read_nets(path):
    places = {}
    with open(need(path)) as handle:
        header = handle.readline().strip().split(",")
        if header != ["net", "clock", "pins", "x_um", "y_um"]:
            raise DataError(f"{path}: unexpected header {','.join(header)}")
        for line in handle:
            name, clock, pins, x, y = line.strip().split(",")
            places[unescape(name)] = (int(clock), int(pins), float(x), float(y))
    return places


def net_table(folder, extracted_spef):
    """One row a net found in every source, as a dict of numpy arrays."""
    extracted, resistance = read_spef(extracted_spef, resistance=True)
    estimate = read_spef(os.path.join(folder, "estimate.spef"))
    by_layer = {layer: read_spef(os.path.join(folder, f"estimate_{layer}.spef")) for layer in LAYERS}
    global_route, detailed_route = read_lengths(os.path.join(folder, "lengths_by_layer.csv"))
    places = read_nets(os.path.join(folder, "nets.csv"))
    names = sorted(set(extracted) & set(estimate) & set(global_route) & set(detailed_route) & set(places))
    if not names:
        raise DataError("no net is in every source")
    table = {"net": np.array(names),
             "extracted": np.array([extracted[name] for name in names]),
             "resistance": np.array([resistance[name] for name in names]),
             "estimate": np.array([estimate[name] for name in names])}
    global_rows = np.array([global_route[name] for name in names])
    detailed_rows = np.array([detailed_route[name] for name in names])
    table["global"] = global_rows[:, 0]
    table["detailed"] = detailed_rows[:, 0]
    table["pins"] = detailed_rows[:, 1]
    table["vias"] = detailed_rows[:, 2]
    table["global_vias"] = global_rows[:, 2]
    for index, layer in enumerate(LAYERS):
        table[f"global_{layer}"] = global_rows[:, 3 + index]
        table[f"detailed_{layer}"] = detailed_rows[:, 3 + index]
        table[f"estimated_{layer}"] = np.array([by_layer[layer][name] for name in names])
    place_rows = np.array([places[name] for name in names])
    table["clock"] = place_rows[:, 0].astype(bool)
    table["x"] = place_rows[:, 2]
    table["y"] = place_rows[:, 3]
    return table
