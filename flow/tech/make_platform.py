#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

KIT = "ihp-sg13g2"
CELLS = "sg13g2_stdcell"
CELL_CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
# The SRAM views have no -40 C corner, so the fast corner takes the -55 C view.
MACRO_CORNERS = {
    "slow_1p08V_125C": "slow_1p08V_125C",
    "typ_1p20V_25C": "typ_1p20V_25C",
    "fast_1p32V_m40C": "fast_1p32V_m55C",
}
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
MIN_ROUTING_LAYER = "Metal2"
MAX_ROUTING_LAYER = "Metal5"
TOP_GRID_LAYER = "TopMetal1"
GRID_LAYERS = ROUTING_LAYERS + [TOP_GRID_LAYER]

# Kept away from synthesis on top of the PDK's own list. The scan flops are
# left for scan insertion, so that every flop it finds is one to swap; the
# delay cells are left for hold repair.
SYNTH_ONLY_DONT_USE = ["sg13g2_sdfrbp_*", "sg13g2_sdfrbpq_*", "sg13g2_dlygate4sd*"]


def view(ref, group, kind, name):
    """A LEF comes from the installed flow's platform where it has one, since sign-off reads that one.
    Liberty always comes from the kit: the platform's copy of the 512x64 SRAM view gives max_capacitance
    as the string "6.4e-14", which reads as a limit of zero pF."""
    flow = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", KIT, kind, name)
    if kind == "lef" and os.path.isfile(flow):
        return flow
    return os.path.join(ref, group, kind, name)


def read_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def kit_inputs(ref, tech, macros):
    files = [view(ref, CELLS, "lef", name) for name in ("sg13g2_tech.lef", f"{CELLS}.lef")]
    files += [os.path.join(ref, CELLS, "gds", f"{CELLS}.gds"), os.path.join(ref, CELLS, "verilog", f"{CELLS}.v")]
    files += [view(ref, CELLS, "lib", f"{CELLS}_{corner}.lib") for corner in CELL_CORNERS]
    for macro in macros:
        sram = os.path.join(ref, "sg13g2_sram")
        files += [view(ref, "sg13g2_sram", "lef", f"{macro}.lef"), os.path.join(sram, "gds", f"{macro}.gds")]
        files.append(os.path.join(sram, "verilog", f"{macro}.v"))
        files += [view(ref, "sg13g2_sram", "lib", f"{macro}_{corner}.lib") for corner in MACRO_CORNERS.values()]
    files += [os.path.join(tech, name) for name in (
        "config.tcl", f"{CELLS}/config.tcl", f"{CELLS}/tracks.info", f"{CELLS}/pnr_exclude.cells",
        f"{CELLS}/synth_exclude.cells", "openrcx/IHP_rcx_patterns.rules")]
    return files


def copy(source, target_dir):
    if not os.path.isfile(source):
        sys.exit(f"make_platform: missing PDK file {source}")
    os.makedirs(target_dir, exist_ok=True)
    target = os.path.join(target_dir, os.path.basename(source))
    shutil.copyfile(source, target)
    return target


def layer_rc(config_text):
    layers = {}
    for layer, kind, value in re.findall(
        r'^dict set ::env\(LAYERS_RC\) "\*" (\S+) (res|cap) (\S+)', config_text, re.M
    ):
        layers.setdefault(layer, {})[kind] = value
    vias = dict(
        re.findall(r'^dict set ::env\(VIAS_R\) "\*" (\S+) res (\S+)', config_text, re.M)
    )
    cts_root = re.search(r'^set ::env\(CTS_ROOT_BUFFER\) (\S+)', config_text, re.M)
    cts_buffers = re.search(r'^set ::env\(CTS_CLK_BUFFERS\) "([^"]+)"', config_text, re.M)
    return layers, vias, cts_root.group(1), cts_buffers.group(1).split()


def tracks(tracks_info):
    pitches = {}
    for line in read_lines(tracks_info):
        layer, axis, offset, pitch = line.split()
        pitches.setdefault(layer, {})[axis] = (offset, pitch)
    return pitches


def fitted_rc(path, kit_lines):
    """set_layer_rc lines of a fit, each with the comment lines above it; the file's first lines are its header."""
    fitted = {}
    header = []
    notes = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip()
            fields = line.split()
            if fields[:1] == ["set_layer_rc"] and len(fields) >= 5 and fields[1] in ("-layer", "-via"):
                if fields[2] not in kit_lines:
                    sys.exit(f"make_platform: {path} sets {fields[2]}, which the kit's set-up has no line for")
                fitted[fields[2]] = (notes, line)
                notes = []
            elif line.startswith("#"):
                notes.append(line)
            elif not line:
                if not fitted:
                    header += notes
                notes = []
            else:
                sys.exit(f"make_platform: {path}: unparsed line '{line}'")
    if not fitted:
        sys.exit(f"make_platform: {path} has no set_layer_rc line")
    return fitted, header


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--layer-rc", help="fitted set_layer_rc lines that replace the kit's values")
    parser.add_argument("--list-inputs", action="store_true")
    args = parser.parse_args()

    pdk = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT)
    ref = os.path.join(pdk, "libs.ref")
    tech = os.path.join(pdk, "libs.tech", "librelane")
    if args.list_inputs:
        print(" ".join(kit_inputs(ref, tech, args.macro)))
        return
    if not args.out:
        sys.exit("make_platform: --out is needed")
    # Resolved, because the equivalence checker refuses paths through links
    out = os.path.realpath(args.out)
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)

    # VIEWS
    tech_lef = copy(view(ref, CELLS, "lef", "sg13g2_tech.lef"), f"{out}/lef")
    cell_lef = copy(view(ref, CELLS, "lef", f"{CELLS}.lef"), f"{out}/lef")
    gds = [copy(os.path.join(ref, CELLS, "gds", f"{CELLS}.gds"), f"{out}/gds")]
    copy(os.path.join(ref, CELLS, "verilog", f"{CELLS}.v"), f"{out}/verilog")
    libs = {corner: [copy(view(ref, CELLS, "lib", f"{CELLS}_{corner}.lib"), f"{out}/lib")]
            for corner in CELL_CORNERS}
    macro_lefs = []
    for macro in args.macro:
        sram = os.path.join(ref, "sg13g2_sram")
        macro_lefs.append(copy(view(ref, "sg13g2_sram", "lef", f"{macro}.lef"), f"{out}/lef"))
        gds.append(copy(os.path.join(sram, "gds", f"{macro}.gds"), f"{out}/gds"))
        copy(os.path.join(sram, "verilog", f"{macro}.v"), f"{out}/verilog")
        for corner, macro_corner in MACRO_CORNERS.items():
            libs[corner].append(copy(view(ref, "sg13g2_sram", "lib", f"{macro}_{macro_corner}.lib"), f"{out}/lib"))
    rcx = copy(os.path.join(tech, "openrcx", "IHP_rcx_patterns.rules"), out)

    # CELLS NOT TO USE
    dont_use = []
    for name in ("pnr_exclude.cells", "synth_exclude.cells"):
        for cell in read_lines(os.path.join(tech, CELLS, name)):
            if cell not in dont_use:
                dont_use.append(cell)
    synth_dont_use = dont_use + SYNTH_ONLY_DONT_USE

    # CLOCK TREE CELLS
    config_text = ""
    for name in ("config.tcl", f"{CELLS}/config.tcl"):
        with open(os.path.join(tech, name)) as handle:
            config_text += handle.read()
    layers, vias, cts_root, cts_buffers = layer_rc(config_text)

    # WIRE R AND C
    # The kit's values are written alone for the fit to compare with, and
    # then with each fitted value in place of the kit's, its notes above it.
    source = f"$PDK_ROOT/{KIT}/libs.tech/librelane/config.tcl"
    kit_lines = {}
    for layer in ROUTING_LAYERS:
        rc = layers.get(layer)
        if not rc or "res" not in rc or "cap" not in rc:
            sys.exit(f"make_platform: {source} gives no R and C for {layer}")
        note = "PDK LAYERS_RC"
        if float(rc["cap"]) < 1e-8:
            note += ", whose Metal1 capacitance is a placeholder (only pins use Metal1)"
        kit_lines[layer] = ([f"# {layer}: {note}"],
                            f"set_layer_rc -layer {layer} -resistance {rc['res']} -capacitance {rc['cap']}")
    # Only the vias between the layers in use
    for via, resistance in vias.items():
        if via == "Cont" or via == "TopVia2":
            continue
        kit_lines[via] = ([f"# {via}: PDK VIAS_R"], f"set_layer_rc -via {via} -resistance {resistance}")
    wire_layers = ["",
                   "# Signals are estimated on the lower layers and clocks on the upper ones",
                   "set_wire_rc -signal -layers {Metal2 Metal3}",
                   "set_wire_rc -clock -layers {Metal4 Metal5}", ""]
    header = [f"# Generated by flow/tech/make_platform.py from {source}.",
              "# Units are those of the Liberty files: kilohm and pF per um.", ""]
    kit_text = list(header)
    for notes, line in kit_lines.values():
        kit_text += notes + [line]
    with open(f"{out}/setRC_kit.tcl", "w") as handle:
        handle.write("\n".join(kit_text + wire_layers))

    fitted = {}
    if args.layer_rc:
        fitted, fitted_header = fitted_rc(args.layer_rc, kit_lines)
        header = [header[0][:-1] + f" and {args.layer_rc}.", header[1]] + fitted_header + [""]
    lines = list(header)
    for name, kit_line in kit_lines.items():
        notes, line = fitted.get(name, kit_line)
        lines += notes + [line]
    with open(f"{out}/setRC.tcl", "w") as handle:
        handle.write("\n".join(lines + wire_layers))

    # TRACKS
    pitches = tracks(os.path.join(tech, CELLS, "tracks.info"))
    lines = ["# Generated by flow/tech/make_platform.py from the PDK's"
             f" libs.tech/librelane/{CELLS}/tracks.info.",
             "# TopMetal2 gets no tracks, since neither signals nor the grid use it.", ""]
    for layer in GRID_LAYERS:
        (x_offset, x_pitch), (y_offset, y_pitch) = pitches[layer]["X"], pitches[layer]["Y"]
        lines.append(f"make_tracks {layer} -x_offset {x_offset} -x_pitch {x_pitch}"
                     f" -y_offset {y_offset} -y_pitch {y_pitch}")
    with open(f"{out}/make_tracks.tcl", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # SETTINGS
    settings = {
        "PLATFORM": KIT,
        "PLATFORM_DIR": out,
        "TECH_LEF": tech_lef,
        "SC_LEF": cell_lef,
        "ADDITIONAL_LEFS": " ".join(macro_lefs),
        "SLOW_LIB_FILES": " ".join(libs["slow_1p08V_125C"]),
        "TYP_LIB_FILES": " ".join(libs["typ_1p20V_25C"]),
        "FAST_LIB_FILES": " ".join(libs["fast_1p32V_m40C"]),
        "LIB_FILES": " ".join(libs["slow_1p08V_125C"]),
        "GDS_FILES": " ".join(gds),
        "DONT_USE_CELLS": " ".join(dont_use),
        "SYNTH_DONT_USE_CELLS": " ".join(synth_dont_use),
        "CTS_BUF_LIST": " ".join(cts_buffers),
        "CTS_ROOT_BUFFER": cts_root,
        "PLACE_SITE": "CoreSite",
        "MIN_ROUTING_LAYER": MIN_ROUTING_LAYER,
        "MAX_ROUTING_LAYER": MAX_ROUTING_LAYER,
        "TOP_GRID_LAYER": TOP_GRID_LAYER,
        "MAKE_TRACKS": f"{out}/make_tracks.tcl",
        "LAYER_PARASITICS_FILE": f"{out}/setRC.tcl",
        "RCX_RULES": rcx,
        "TIEHI_CELL_AND_PORT": "sg13g2_tiehi L_HI",
        "TIELO_CELL_AND_PORT": "sg13g2_tielo L_LO",
        "MIN_BUF_CELL_AND_PORTS": "sg13g2_buf_1 A X",
        "FILL_CELLS": "sg13g2_fill_1 sg13g2_fill_2",
        "DIODE_CELL": "sg13g2_antennanp",
    }
    with open(f"{out}/platform.tcl", "w") as handle:
        handle.write("# Generated by flow/tech/make_platform.py.\n")
        for name, value in settings.items():
            handle.write(f"set ::env({name}) {{{value}}}\n")
    with open(f"{out}/platform.mk", "w") as handle:
        handle.write("# Generated by flow/tech/make_platform.py.\n")
        for name, value in settings.items():
            handle.write(f"export {name} = {value}\n")
    for name, cells in (("dont_use.txt", dont_use), ("synth_dont_use.txt", synth_dont_use),
                        ("clock_cells.txt", [cts_root] + cts_buffers)):
        with open(f"{out}/{name}", "w") as handle:
            handle.write("\n".join(cells) + "\n")


if __name__ == "__main__":
    main()
