#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys

import klayout.db as db
import numpy

# KIT RULES
# Layer numbers, rule names and rule keys as the kit's density deck uses them.
# Metal1 to Metal5 have a window rule and a global rule; the top metals have
# only a global rule.
LAYERS = [
    ("Metal1", 8, "M1Fil", "M1", ("M1_j", "M1_k")),
    ("Metal2", 10, "M2Fil", "M2", ("Mn_j", "Mn_k")),
    ("Metal3", 30, "M3Fil", "M3", ("Mn_j", "Mn_k")),
    ("Metal4", 50, "M4Fil", "M4", ("Mn_j", "Mn_k")),
    ("Metal5", 67, "M5Fil", "M5", ("Mn_j", "Mn_k")),
    ("TopMetal1", 126, None, "TM1", ("TM1_c", "TM1_d")),
    ("TopMetal2", 134, None, "TM2", ("TM2_c", "TM2_d")),
]
GLOBAL_SUFFIXES = {"M": ("j", "k"), "T": ("c", "d")}
WINDOW_KEYS = ("MFil_h", "MFil_k", "MFil_h_w")
DRAWING, FILLER, SLIT = 0, 22, 24
BOUNDARIES = [(189, 0), (39, 4)]   # prBoundary, then EdgeSeal.boundary


def fail(message):
    print(f"ERROR density: {message}")
    sys.exit(2)


def kit_rules(pdk_root):
    klayout_dir = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout")
    default = os.path.join(klayout_dir, "tech", "drc", "rule_decks", "sg13g2_tech_default.json")
    process = os.path.join(klayout_dir, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")
    rules = {}
    # The deck takes the defaults and lets the process file override them.
    for path in (default, process):
        if not os.path.isfile(path):
            fail(f"missing rule file {path}")
        with open(path) as handle:
            rules.update(json.load(handle).get("drc_rules", {}))
    needed = set(WINDOW_KEYS)
    for layer in LAYERS:
        needed.update(layer[4])
    missing = sorted(key for key in needed if key not in rules)
    if missing:
        fail(f"the kit's rule files lack {' '.join(missing)}")
    return {key: float(rules[key]) for key in needed}


def layer_region(layout, top, number, store):
    def shapes(datatype):
        index = layout.find_layer(number, datatype)
        return None if index is None else db.Region(top.begin_shapes_rec(index), store)

    drawing, filler, slit = (shapes(datatype) for datatype in (DRAWING, FILLER, SLIT))
    if drawing is None and filler is None:
        return db.Region()
    region = drawing if filler is None else filler if drawing is None else drawing + filler
    if slit is not None:
        region -= slit
    region = region.merged()
    region.flatten()
    return region


def boundary_region(layout, top, store):
    for number, datatype in BOUNDARIES:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index), store).merged()
        if not region.is_empty():
            return region, f"{number}/{datatype}"
    return db.Region(top.bbox()), "extent"


# WINDOWS
# The deck steps windows from the lower-left corner and adds a row and a
# column flush with the top and right edges where the steps fall short.
def window_origins(low, length, size, step):
    count = max(1 + int((length - size) // step), 1)
    origins = [low + index * step for index in range(count)]
    if length > size + (count - 1) * step:
        origins.append(low + max(length - size, 0))
    return origins


def area_grid(region, x, y, size, step, count_x, count_y):
    pixels = region.rasterize(db.Point(x, y), db.Vector(step, step), db.Vector(size, size), count_x, count_y)
    return numpy.array(pixels, dtype=float)


def kit_windows(material, boundary, box, size, step):
    xs = window_origins(box.left, box.width(), size, step)
    ys = window_origins(box.bottom, box.height(), size, step)
    windows = []
    for y in ys:
        for x in xs:
            area = boundary.rasterize(db.Point(x, y), db.Vector(size, size), 1, 1)[0][0]
            if area <= 0:
                continue
            covered = material.rasterize(db.Point(x, y), db.Vector(size, size), 1, 1)[0][0]
            windows.append((covered / area, x, y))
    return windows


# Windows at every step from the lower-left corner, summed from pixels of
# one step, so that a chip window at any offset is near one of them.
def scan_windows(material, boundary, box, size, step):
    per_window = size // step
    count_x = box.width() // step
    count_y = box.height() // step
    if count_x < per_window or count_y < per_window:
        return []
    covered = area_grid(material, box.left, box.bottom, step, step, count_x, count_y)
    area = area_grid(boundary, box.left, box.bottom, step, step, count_x, count_y)

    def sums(grid):
        total = numpy.zeros((grid.shape[0] + 1, grid.shape[1] + 1))
        total[1:, 1:] = grid.cumsum(axis=0).cumsum(axis=1)
        n = per_window
        return total[n:, n:] - total[:-n, n:] - total[n:, :-n] + total[:-n, :-n]

    covered_sums, area_sums = sums(covered), sums(area)
    windows = []
    for row in range(covered_sums.shape[0]):
        for column in range(covered_sums.shape[1]):
            if area_sums[row, column] > 0:
                windows.append((covered_sums[row, column] / area_sums[row, column],
                                box.left + column * step, box.bottom + row * step))
    return windows


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def percent(value):
    return f"{100.0 * value:.1f}%"


def main():
    parser = argparse.ArgumentParser(description="Metal density of a block's GDS against the kit's density rules.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", help="top cell; default the only top cell")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
    parser.add_argument("--scan-step", type=float, default=20.0, help="um")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--report", help="table of the figures, one row a layer")
    args = parser.parse_args()

    if not args.pdk_root:
        fail("PDK_ROOT is not set")
    if not os.path.isfile(args.gds):
        fail(f"missing GDS {args.gds}")
    rules = kit_rules(args.pdk_root)

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    name = args.top or (tops[0] if len(tops) == 1 else None)
    if name is None or layout.cell(name) is None:
        fail(f"no top cell {args.top or ''} among {' '.join(tops)}")
    top = layout.cell(name)
    store = db.DeepShapeStore()
    store.threads = args.threads

    boundary, boundary_source = boundary_region(layout, top, store)
    boundary = boundary.merged()
    box = boundary.bbox()
    chip_area = boundary.area()
    if chip_area <= 0:
        fail("the layout has no area")
    dbu = layout.dbu
    size = int(round(rules["MFil_h_w"] / dbu))
    step = size // 2
    scan_step = int(round(args.scan_step / dbu))
    if scan_step <= 0 or size % scan_step:
        fail(f"the scan step {args.scan_step} um does not divide the window of {rules['MFil_h_w']} um")

    print(f"density: {args.gds} (md5 {md5(args.gds)}), top {name}, area {box.width() * dbu:.2f} x "
          f"{box.height() * dbu:.2f} um from {boundary_source}")
    print(f"density: windows {size * dbu:.0f} um at a step of {step * dbu:.0f} um as the kit places them, "
          f"and at every {args.scan_step:g} um")

    rows = []
    failed_layers = set()
    for layer, number, window_rule, global_rule, global_keys in LAYERS:
        material = layer_region(layout, top, number, store)
        polygons = material.count()
        if layer == "Metal1" and polygons == 0:
            fail(f"no shapes on Metal1 ({number}/{DRAWING}), which every cell has: wrong GDS or layer numbers")
        global_density = material.area() / chip_area
        global_low, global_high = (rules[key] for key in global_keys)
        low_name, high_name = (f"{global_rule}.{suffix}" for suffix in GLOBAL_SUFFIXES[global_rule[0]])
        row = {"layer": layer, "polygons": polygons, "global": global_density,
               "global_min": global_low, "global_max": global_high}

        if global_density > global_high:
            print(f"FAIL {layer}: global {percent(global_density)} over the maximum {percent(global_high)} ({high_name})")
            failed_layers.add(layer)
        elif global_density < global_low:
            print(f"note {layer}: global {percent(global_density)} under the minimum {percent(global_low)} "
                  f"({low_name}), left to the chip's fill")

        checked = [("kit", kit_windows(material, boundary, box, size, step)),
                   ("scan", scan_windows(material, boundary, box, size, scan_step))]
        for kind, windows in checked:
            if not windows and kind == "kit":
                fail(f"{layer}: no kit window lies inside the layout")
            if not windows:
                print(f"note {layer}: no whole window fits at {args.scan_step:g} um steps, so the kit's windows "
                      f"alone are judged")
                row[kind] = None
                continue
            row[kind] = (min(windows)[0], max(windows)[0])
            if window_rule is None:
                continue
            window_low, window_high = rules["MFil_h"], rules["MFil_k"]
            over = [window for window in windows if window[0] > window_high]
            for density, x, y in sorted(over, reverse=True)[:5]:
                print(f"FAIL {layer}: {kind} window at ({x * dbu:.2f}, {y * dbu:.2f}) um holds {percent(density)}, "
                      f"over the maximum {percent(window_high)} ({window_rule}.k)")
            if over:
                print(f"FAIL {layer}: {len(over)} {kind} windows over the maximum {percent(window_high)}")
                failed_layers.add(layer)
            under = [window for window in windows if window[0] < window_low]
            if under:
                print(f"note {layer}: {len(under)} of {len(windows)} {kind} windows under the minimum "
                      f"{percent(window_low)} ({window_rule}.h), left to the chip's fill")
        row["window_min"] = rules["MFil_h"] if window_rule else None
        row["window_max"] = rules["MFil_k"] if window_rule else None
        rows.append(row)
        limit = f"max {percent(row['window_max'])}" if window_rule else "no window rule"
        scan = "none" if row["scan"] is None else f"{percent(row['scan'][0])} to {percent(row['scan'][1])}"
        print(f"{'FAIL' if layer in failed_layers else 'PASS'} {layer}: {polygons} polygons, global "
              f"{percent(global_density)} (max {percent(global_high)}), kit windows {percent(row['kit'][0])} to "
              f"{percent(row['kit'][1])}, scan windows {scan} ({limit})")

    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(f"# Generated by scripts/density/density.py from {args.gds} (md5 {md5(args.gds)})\n")
            handle.write("# layer, polygons, global, global min, global max, kit window lowest, highest, "
                         "scan window lowest, highest, window min, window max (percent)\n")
            for row in rows:
                def figures(values):
                    return ["-" if value is None else f"{100 * value:.2f}" for value in values]

                scan = row["scan"] or (None, None)
                fields = [row["layer"], str(row["polygons"])]
                fields += figures([row["global"], row["global_min"], row["global_max"], *row["kit"], *scan,
                                   row["window_min"], row["window_max"]])
                handle.write(" ".join(fields) + "\n")

    if failed_layers:
        print(f"density: {len(failed_layers)} layers over a maximum-density rule: {' '.join(sorted(failed_layers))}")
        sys.exit(1)
    print("density: no window or global figure over a maximum-density rule")


if __name__ == "__main__":
    main()
