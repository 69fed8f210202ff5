#!/usr/bin/env python3
import argparse
import os
import sys

LAYER = "TopMetal2"
KIT_MAP = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                       "sg13g2.map")

parser = argparse.ArgumentParser(description="No TopMetal2 in the final layout")
parser.add_argument("--gds", default="build/mizar_sdp/5_finish.gds")
parser.add_argument("--def", dest="def_file", default="build/mizar_sdp/5_finish.def")
parser.add_argument("--layer-map", default=KIT_MAP)
args = parser.parse_args()


def result_line(passed, name, text):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    return passed


def gds_layers(path):
    """GDS layer numbers that the kit's layer map gives TopMetal2, on every purpose."""
    numbers = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 4 and fields[0] == LAYER:
                numbers.add(int(fields[2]))
    return numbers


def gds_shapes(path, numbers):
    """Shapes on those layers as drawn under each top cell, with the first one found."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    counts = {}
    first = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        for top in layout.top_cells():
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                key = f"{info.layer}/{info.datatype}"
                counts[key] = counts.get(key, 0) + 1
                if first is None:
                    box = shapes.shape().dbbox().transformed(shapes.dtrans())
                    first = f"{box} um in {layout.cell(shapes.cell_index()).name} under {top.name}"
                shapes.next()
    return counts, first


def def_uses(path):
    """Lines of the DEF that name TopMetal2: wires, vias, pins or blockages.
    A non-default rule may list every layer of the stack without drawing on
    it, so the NONDEFAULTRULES section is not counted."""
    found = []
    in_rules = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if words[:1] == ["NONDEFAULTRULES"]:
                in_rules = True
            elif words[:2] == ["END", "NONDEFAULTRULES"]:
                in_rules = False
            elif LAYER in words and not in_rules:
                found.append(number)
    return found


def check():
    passed = True
    for path in (args.gds, args.def_file, args.layer_map):
        if not os.path.isfile(path):
            return result_line(False, "input", f"missing {path}")

    numbers = gds_layers(args.layer_map)
    if not numbers:
        return result_line(False, "layer map", f"{args.layer_map} gives {LAYER} no GDS layer")
    counts, first = gds_shapes(args.gds, numbers)
    total = sum(counts.values())
    text = f"{total} shapes on GDS layer {', '.join(str(number) for number in sorted(numbers))} in {args.gds}"
    if total:
        text += " (" + ", ".join(f"{key}: {value}" for key, value in sorted(counts.items())) + f"), first {first}"
    passed &= result_line(total == 0, "gds", text)

    lines = def_uses(args.def_file)
    text = f"{len(lines)} lines name {LAYER} in {args.def_file}"
    if lines:
        text += f", first at line {lines[0]}"
    passed &= result_line(not lines, "def", text)

    if total == 0:
        print(f"note: TM2.bR (spacing beside {LAYER} lines over 5 um wide) is met trivially, with no {LAYER} shape")
    print(f"FIGURE tm2_shapes {total + len(lines)}")
    return passed


try:
    sys.exit(0 if check() else 1)
except Exception as error:
    print(f"FAIL {type(error).__name__}: {error}")
    sys.exit(1)
