#!/usr/bin/env python3
import argparse
import sys

import numpy as np

from correlation_data import DataError, LAYERS, net_table

MIN_LENGTH_UM = 20.0
NET_LIMIT = 0.20
TILE_UM = 250.0

parser = argparse.ArgumentParser(description="Splits each net's wire-capacitance error into length and C per um")
parser.add_argument("--data", required=True, help="folder written by route_data.tcl")
parser.add_argument("--spef", required=True, help="the typical-corner sign-off extraction of the same layout")
parser.add_argument("--layer-rc", required=True, help="set_layer_rc lines with the values in use")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def layer_capacitance(path):
    """fF per um of each layer, from set_layer_rc in pF per um."""
    values = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:2] == ["set_layer_rc", "-layer"] and "-capacitance" in fields:
                values[fields[2]] = float(fields[fields.index("-capacitance") + 1]) * 1e3
    missing = [layer for layer in LAYERS if layer not in values]
    if missing:
        raise DataError(f"{path} gives no capacitance for {' '.join(missing)}")
    return values


def within(ratio):
    return 100 * np.mean(np.abs(ratio - 1) <= NET_LIMIT) if len(ratio) else float("nan")


def rst_table(title, header, rows):
    """A reStructuredText simple table under a title line."""
    cells = [header] + rows
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def table_rows(title, groups, parts):
    rows = []
    for name, chosen in groups:
        if chosen.sum() == 0:
            continue
        total, length, per_um = (part[chosen] for part in parts)
        rows.append([name, str(chosen.sum()), f"{within(total):.1f}%", f"{within(length):.1f}%",
                     f"{within(per_um):.1f}%", f"{np.median(length):.3f}", f"{np.median(per_um):.3f}"])
    return rst_table(title, ["group", "nets", "total", "length", "C per um", "length median", "C per um median"],
                     rows)


def tile_map(title, table, chosen, values):
    columns = np.floor(table["x"][chosen] / TILE_UM).astype(int)
    rows_index = np.floor(table["y"][chosen] / TILE_UM).astype(int)
    picked = values[chosen]
    rows = []
    for row in range(rows_index.max(), -1, -1):
        cells = [str(row)]
        for column in range(columns.max() + 1):
            here = (rows_index == row) & (columns == column)
            cells.append(f"{within(picked[here]):.0f}%" if here.sum() >= 20 else "..")
        rows.append(cells)
    return rst_table(title, ["y \\ x"] + [str(column) for column in range(columns.max() + 1)], rows)


def diagnose():
    table = net_table(args.data, args.spef)
    capacitance = layer_capacitance(args.layer_rc)
    chosen = (table["global"] > MIN_LENGTH_UM) & (table["extracted"] > 0)
    if chosen.sum() == 0:
        raise DataError(f"no net over {MIN_LENGTH_UM:.0f} um of global route")
    estimated = sum(capacitance[layer] * table[f"estimated_{layer}"] for layer in LAYERS)
    detailed = sum(capacitance[layer] * table[f"detailed_{layer}"] for layer in LAYERS)
    valid = chosen & (detailed > 0)
    total = np.where(valid, estimated / np.where(table["extracted"] > 0, table["extracted"], 1), np.nan)
    length = np.where(valid, estimated / np.where(detailed > 0, detailed, 1), np.nan)
    per_um = np.where(valid, detailed / np.where(table["extracted"] > 0, table["extracted"], 1), np.nan)
    check = estimated[chosen] / table["extracted"][chosen]
    parts = (total, length, per_um)

    lines = [f"Nets over {MIN_LENGTH_UM:.0f} um of global route: {chosen.sum()}, "
             f"{within(check):.1f}% within 20% of extraction with the layer values of {args.layer_rc}; "
             f"mean {100 * (estimated[chosen].sum() / table['extracted'][chosen].sum() - 1):+.1f}%.",
             "Each net's ratio, estimate over extraction, is the product of two parts: length and layer "
             "(estimate over the detailed route's lengths priced at the same values) and C per um "
             "(the detailed route's lengths priced at the values, over extraction).", ""]
    lines += table_rows("By global-route length (um)",
                        [(f"{low:g} to {high:g}", valid & (table["global"] > low) & (table["global"] <= high))
                         for low, high in [(20, 50), (50, 100), (100, 200), (200, 300), (300, 600), (600, 1e9)]],
                        parts)
    lines += table_rows("By pins", [(f"{low + 1:g} to {high:g}", valid & (table["pins"] > low) &
                                     (table["pins"] <= high))
                                    for low, high in [(1, 2), (2, 3), (3, 5), (5, 9), (9, 1e9)]], parts)
    dominant = np.argmax(np.column_stack([table[f"detailed_{layer}"] for layer in LAYERS]), axis=1)
    lines += table_rows("By the layer with most of the detailed route",
                        [(layer, valid & (dominant == index)) for index, layer in enumerate(LAYERS)], parts)
    lines += table_rows("By net type", [("signal", valid & ~table["clock"]), ("clock", valid & table["clock"])],
                        parts)
    lines += tile_map(f"Total within 20% by {TILE_UM:.0f} um tile of the pins' mean position (.. under 20 nets)",
                      table, valid, total)
    lines += tile_map(f"C per um within 20% by {TILE_UM:.0f} um tile", table, valid, per_um)

    # LAYER ASSIGNMENT
    lines += rst_table("Length by layer over these nets (um)", ["layer", "global route", "estimate", "detailed route"],
                       [[layer, f"{table[f'global_{layer}'][valid].sum():.0f}",
                         f"{table[f'estimated_{layer}'][valid].sum():.0f}",
                         f"{table[f'detailed_{layer}'][valid].sum():.0f}"] for layer in LAYERS])

    # C PER UM BY LAYER AND PLACE
    rows = []
    for layer in LAYERS[1:]:
        mostly = valid & (table[f"detailed_{layer}"] >= 0.8 * table["detailed"]) & (table["detailed"] > 40)
        if mostly.sum() == 0:
            continue
        per_length = table["extracted"][mostly] / table["detailed"][mostly]
        rows.append([layer, str(mostly.sum())] + [f"{value:.3f}" for value in np.percentile(per_length, [10, 50, 90])]
                    + [f"{capacitance[layer]:.3f}"])
    lines += rst_table("Extracted C per um (fF) of nets over 40 um with 80% or more of their length on one layer",
                       ["layer", "nets", "p10", "p50", "p90", "value in use"], rows)

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))


try:
    diagnose()
except DataError as error:
    print(f"ERROR: {error}")
    sys.exit(1)
