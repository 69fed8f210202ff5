#!/usr/bin/env python3
"""Read the hand-off views back in fresh OpenROAD and OpenSTA sessions and check them against the DEF."""
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import threading
from pathlib import Path

SESSION = Path(__file__).with_name("check_views.tcl")
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
SIGNAL_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYER = "TopMetal1"
SCAN_PORTS = ("scan_in", "scan_out")
TIME_OUT_S = 1200


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


class Views:
    def __init__(self, args):
        self.args = args
        self.views = Path(args.views)
        self.work = Path(args.work)
        self.block = args.block
        self.corners = args.corners.split()
        self.results = []
        self.lock = threading.Lock()

    def record(self, passed, name, text):
        with self.lock:
            self.results.append(passed)
            print(f"{'PASS' if passed else 'FAIL'} {name}: {text}", flush=True)

    def path(self, name):
        return self.views / name

    def kit_libs(self, corner):
        libs = [KIT / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{CELL_CORNERS[corner]}.lib"]
        libs += [KIT / "sg13g2_sram" / "lib" / f"{macro}_{SRAM_CORNERS[corner]}.lib" for macro in self.args.macros.split()]
        return libs

    def session(self, tag, env):
        """Runs check_views.tcl in a fresh session; returns its output lines, or None and the reason."""
        log = self.work / f"{tag}.log"
        full = dict(os.environ, CHECK_BLOCK=self.block, **env)
        # The LEF needs OpenROAD's database; the timer alone links a netlist to Liberty.
        tool = "openroad" if env["CHECK_ITEM"] == "lef" else "sta"
        try:
            run = subprocess.run([tool, "-no_init", "-no_splash", "-threads", "1", "-exit", str(SESSION)],
                                 env=full, capture_output=True, text=True, timeout=TIME_OUT_S)
        except subprocess.TimeoutExpired:
            log.write_text("time-out\n")
            return None, f"no answer within {TIME_OUT_S} s ({log})"
        log.write_text(run.stdout + run.stderr)
        lines = run.stdout.splitlines()
        errors = [line for line in lines if line.startswith("ERROR")]
        if run.returncode != 0 or errors or "DONE" not in lines:
            reason = errors[0] if errors else f"exit {run.returncode}, no DONE"
            return None, f"{reason} ({log})"
        return lines, str(log)

    # DEF
    def def_pins(self):
        text = Path(self.args.def_file).read_text()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        section = text[text.index("\nPINS "):text.index("\nEND PINS")]
        pins = {}
        for entry in section.split(";")[1:]:
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            shapes = set()
            for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
                layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", port)
                if not layer or not placed:
                    sys.exit(f"check_views: unparsed DEF pin {name.group(1)}")
                if placed.group(3) != "N":
                    sys.exit(f"check_views: DEF pin {name.group(1)} has orientation {placed.group(3)}, which is not read")
                x, y = int(placed.group(1)), int(placed.group(2))
                x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
                shapes.add((layer.group(1), round((x + x0) / units, 3), round((y + y0) / units, 3),
                            round((x + x1) / units, 3), round((y + y1) / units, 3)))
            pins[name.group(1)] = shapes
        return die, pins

    # CHECKS
    def check_files(self):
        names = [f"{self.block}.lef", f"{self.block}.v", f"{self.block}.sdc", f"{self.block}.shift.sdc"]
        names += [self.liberty_name(corner, mode) for mode in ("func", "shift") for corner in self.corners]
        names += [f"{self.block}.{corner}.spef" for corner in self.corners]
        missing = [name for name in names if not self.path(name).is_file() or self.path(name).stat().st_size == 0]
        gds = Path(self.args.gds)
        if not gds.is_file() or gds.stat().st_size == 0:
            missing.append(str(gds))
        self.record(not missing, "files", f"missing {' '.join(missing)}" if missing else f"{len(names) + 1} views present")
        return not missing

    def check_gds(self, die):
        try:
            import klayout.db
        except ImportError:
            self.record(False, "gds", "the klayout module is missing, so the GDS cannot be read")
            return
        gds = Path(self.args.gds)
        layout = klayout.db.Layout()
        try:
            layout.read(str(gds))
        except RuntimeError as error:
            self.record(False, "gds", f"{gds} does not read: {error}")
            return
        tops = [cell.name for cell in layout.top_cells()]
        faults = []
        if tops != [self.block]:
            faults.append(f"top cells {tops}")
        else:
            box = layout.top_cell().dbbox()
            if box.width() > die[2] - die[0] + 1e-3 or box.height() > die[3] - die[1] + 1e-3:
                faults.append(f"extent {box.width():.2f} x {box.height():.2f} um beyond the die")
        self.record(not faults, "gds", "; ".join(faults) if faults else
                    f"{gds.name} reads with the one top cell {self.block} and {layout.cells()} cells, within the die")

    def check_lef(self, die, def_pins):
        lines, note = self.session("lef", {"CHECK_ITEM": "lef", "CHECK_LEF": str(self.path(f"{self.block}.lef")),
                                           "CHECK_TECH_LEF": str(KIT / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef")})
        if lines is None:
            self.record(False, "lef", note)
            return None
        macro = [line.split() for line in lines if line.startswith("MACRO ")]
        pins = {}
        directions = {}
        obstructions = set()
        for line in lines:
            fields = line.split()
            if fields[:1] == ["PIN"]:
                name, direction, use, layer = fields[1:5]
                pins.setdefault(name, set()).add((layer, *(round(float(value), 3) for value in fields[5:9])))
                if use not in ("POWER", "GROUND"):
                    directions[name] = direction
            elif fields[:1] == ["OBS"]:
                obstructions.add(fields[1])
        faults = []
        if len(macro) != 1 or macro[0][2] != "BLOCK":
            faults.append(f"macro line {macro}")
        elif abs(float(macro[0][3]) - (die[2] - die[0])) > 1e-3 or abs(float(macro[0][4]) - (die[3] - die[1])) > 1e-3:
            faults.append(f"size {macro[0][3]} x {macro[0][4]} against the die {die}")
        if set(pins) != set(def_pins):
            faults.append(f"pins differ from the DEF: {sorted(set(pins) ^ set(def_pins))[:6]}")
        layers = {}
        for name, shapes in pins.items():
            for shape in shapes:
                layers[shape[0]] = layers.get(shape[0], 0) + 1
            supply = name not in directions
            allowed = {SUPPLY_LAYER} if supply else SIGNAL_LAYERS
            if any(shape[0] not in allowed for shape in shapes):
                faults.append(f"pin {name} on {sorted({shape[0] for shape in shapes})}")
            if not supply and shapes != def_pins.get(name):
                faults.append(f"pin {name} shape {sorted(shapes)} against the DEF's {sorted(def_pins.get(name, []))}")
            if supply and {shape[0] for shape in shapes} != {shape[0] for shape in def_pins.get(name, [])}:
                faults.append(f"supply pin {name} layers differ from the DEF")
        if "TopMetal2" in layers or "TopMetal2" in obstructions:
            faults.append("shapes on TopMetal2")
        summary = ", ".join(f"{count} {layer}" for layer, count in sorted(layers.items()))
        self.record(not faults, "lef", "; ".join(faults[:5]) if faults else
                    f"{self.block} CLASS BLOCK {macro[0][3]} x {macro[0][4]} um, {len(pins)} pins with the DEF's "
                    f"layers and shapes ({summary}), obstructions on {' '.join(sorted(obstructions))}, none on TopMetal2")
        return directions

    def liberty_name(self, corner, mode):
        return f"{self.block}_{corner}.lib" if mode == "func" else f"{self.block}_{mode}_{corner}.lib"

    def check_liberty(self, corner, lef_ports, mode="func"):
        lib = self.path(self.liberty_name(corner, mode))
        label = f"liberty {corner}" if mode == "func" else f"liberty {mode} {corner}"
        lines, note = self.session(label.replace(" ", "_"), {"CHECK_ITEM": "liberty", "CHECK_LIBERTY": str(lib)})
        if lines is None:
            self.record(False, label, note)
            return
        ports = {fields[1]: fields[2] for fields in (line.split() for line in lines) if fields[:1] == ["PORT"]}
        supplies = sorted(name for name, direction in ports.items() if direction in ("power", "ground"))
        ports = {name: direction for name, direction in ports.items() if name not in supplies}
        libraries = [line.split()[1] for line in lines if line.startswith("LIBRARY ")]
        faults = []
        if libraries != [lib.stem]:
            faults.append(f"library name {libraries} in place of {lib.stem}")
        if supplies and supplies != ["VDD", "VSS"]:
            faults.append(f"supply pins {supplies}")
        if lef_ports is not None and ports != {name: direction.lower() for name, direction in lef_ports.items()}:
            faults.append(f"ports differ from the LEF's signal pins: {sorted(set(ports) ^ set(lef_ports))[:6]}")
        self.record(not faults, label, "; ".join(faults) if faults else
                    f"{lib.name} loads as library {lib.stem}, cell {self.block} with {len(ports)} ports, as in the LEF")

    def netlist_session(self, tag, corner, spef, sdc=None):
        env = {"CHECK_ITEM": "netlist", "CHECK_NETLIST": str(self.path(f"{self.block}.v")),
               "CHECK_SDC": str(sdc or self.path(f"{self.block}.sdc")), "CHECK_SPEF": str(spef),
               "CHECK_KIT_LIBS": " ".join(str(lib) for lib in self.kit_libs(corner))}
        return self.session(tag, env)

    def judge_spef(self, lines):
        """Returns (passed, text) for the annotation lines of a netlist session."""
        counts = {}
        drivers = []
        unparsed = []
        for line in lines:
            fields = line.split()
            if fields[:1] in (["UNANNOTATED"], ["PARTIAL"]):
                counts[fields[0]] = int(fields[1])
            elif fields[:1] == ["DRIVER"]:
                drivers.append((fields[1], int(fields[2])))
            elif fields[:1] == ["ANNOTATION"]:
                unparsed.append(line)
        if "UNANNOTATED" not in counts or "PARTIAL" not in counts or unparsed:
            return False, f"annotation report not understood: {unparsed[:2] or 'no count'}"
        loaded = [name for name, loads in drivers if loads > 0]
        if len(drivers) != counts["UNANNOTATED"]:
            return False, f"{counts['UNANNOTATED']} unannotated drivers counted, {len(drivers)} listed"
        if loaded or counts["PARTIAL"]:
            return False, (f"{count(len(loaded), 'unannotated driver')} with loads ({' '.join(loaded[:4])}), "
                           f"{counts['PARTIAL']} partially annotated")
        return True, (f"every net with a load annotated; {len(drivers)} drivers without a load have no "
                      f"parasitics ({self.describe(name for name, _ in drivers)})")

    def judge_sdc(self, lines, name=None):
        """Returns (passed, text) for the constraint lines of a netlist session."""
        sources = [line for line in lines if line.startswith("SOURCES ")]
        warnings = [line for line in lines if line.startswith("SDC ")]
        clocks = [line.split()[1] for line in lines if line.startswith("SDC_READ ")]
        faults = sources[:2] + warnings[:3]
        if faults or not clocks:
            return False, "; ".join(faults) or "no clock count"
        return True, (f"{name or self.block + '.sdc'} sources no file and reads without a warning on the netlist, "
                      f"{clocks[0]} clocks")

    @staticmethod
    def describe(names):
        groups = {}
        for name in names:
            groups.setdefault(re.sub(r"\[\d+\]$", "", name), []).append(name)
        return ", ".join(f"{base} x{len(items)}" if len(items) > 1 else items[0] for base, items in groups.items())

    def check_corner(self, corner, lef_ports, first):
        spef = self.path(f"{self.block}.{corner}.spef")
        lines, note = self.netlist_session(f"netlist_{corner}", corner, spef)
        if lines is None:
            self.record(False, f"netlist and spef {corner}", note)
            return
        if first:
            linked = [line.split() for line in lines if line.startswith("LINKED ")]
            unlinked = [line for line in lines if line.startswith("UNLINKED ")]
            ports = {fields[1]: fields[2] for fields in (line.split() for line in lines) if fields[:1] == ["PORT"]}
            faults = unlinked[:3]
            if lef_ports is not None and set(ports) != set(lef_ports):
                faults.append(f"ports differ from the LEF: {sorted(set(ports) ^ set(lef_ports))[:6]}")
            self.record(bool(linked) and not faults, "netlist", "; ".join(faults) if faults else
                        f"{self.block}.v links against the kit's {corner} cell and SRAM Liberty, "
                        f"{int(linked[0][1]):,} instances, {len(ports)} ports as in the LEF")
            passed, text = self.judge_sdc(lines)
            self.record(passed, "sdc", text)
        passed, text = self.judge_spef(lines)
        slack = " ".join(line.split(None, 2)[2] for line in lines if line.startswith("SLACK "))
        self.record(passed, f"spef {corner}", f"{text}; {slack}" if passed else text)

    def check_shift(self, corner):
        """The shift SDC on the netlist and SPEF, timed flat."""
        sdc = self.path(f"{self.block}.shift.sdc")
        lines, note = self.netlist_session(f"netlist_shift_{corner}", corner,
                                           self.path(f"{self.block}.{corner}.spef"), sdc)
        if lines is None:
            self.record(False, f"shift {corner}", note)
            return
        passed, text = self.judge_sdc(lines, sdc.name)
        slack = " ".join(line.split(None, 2)[2] for line in lines if line.startswith("SLACK "))
        self.record(passed, f"shift {corner}", f"{text}; flat {slack}" if passed else text)

    def write_wrapper(self):
        """A top with the block's ports and the block as its one instance; returns its path and top name."""
        text = self.path(f"{self.block}.v").read_text()
        header = re.search(rf"^module {re.escape(self.block)}\s*\([^;]*\);\n", text, re.M)
        if not header:
            return None, None
        declarations = []
        for line in text[header.end():].splitlines():
            found = re.match(r"\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+)\s*;\s*$", line)
            if found:
                declarations.append(found.groups())
            elif line.strip():
                break
        if not declarations:
            return None, None
        top = f"{self.block}_model"
        names = [name for _, _, name in declarations]
        lines = [f"module {top} ({', '.join(names)});"]
        lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
        lines += [f"  {self.block} u_block ({', '.join(f'.{name}({name})' for name in names)});", "endmodule"]
        wrapper = self.work / f"{top}.v"
        wrapper.write_text("\n".join(lines) + "\n")
        return wrapper, top

    def check_model(self, corner, wrapper, top, lef_ports, mode="shift"):
        """The mode's model linked in the wrapper and timed with the mode's SDC."""
        name = f"model {mode} {corner}"
        if wrapper is None:
            self.record(False, name, f"no module {self.block} with ports in {self.block}.v for the wrapper")
            return
        # The reference pins lie inside the block, which the model hides, so
        # here the port delays count from the clock ports. The slacks then
        # differ from the flat ones by about the insertion delay, which the
        # chip's tree takes up.
        # One file a corner, since the corners are checked side by side.
        sdc = self.work / f"{self.block}.{mode}.{corner}.model.sdc"
        text = self.path(f"{self.block}.{mode}.sdc").read_text()
        text = re.sub(r"^current_design .*\n", "", text, flags=re.M)
        sdc.write_text(re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", text))
        scan_in, scan_out = SCAN_PORTS
        lines, note = self.session(f"model_{mode}_{corner}", {
            "CHECK_ITEM": "model", "CHECK_LIBERTY": str(self.path(self.liberty_name(corner, mode))),
            "CHECK_WRAPPER": str(wrapper), "CHECK_TOP": top, "CHECK_SDC": str(sdc),
            "CHECK_KIT_LIBS": " ".join(str(lib) for lib in self.kit_libs(corner)),
            "CHECK_FROM": f"{scan_in}[*]", "CHECK_TO": f"{scan_out}[*]"})
        if lines is None:
            self.record(False, name, note)
            return
        instances = [line.split()[1:] for line in lines if line.startswith("INSTANCE ")]
        checks = {(fields[1], fields[2]): fields[3:] for fields in (line.split() for line in lines)
                  if fields[0] == "CHECK"}
        outputs = {fields[1]: fields[2:] for fields in (line.split() for line in lines) if fields[0] == "OUTPUT"}
        untimed = [line for line in lines if line.startswith("UNTIMED ")]
        slack = " ".join(line.split(None, 2)[2] for line in lines if line.startswith("SLACK "))
        warnings = [line for line in lines if line.startswith("SDC ")]
        faults = warnings[:3] + untimed[:3]
        if instances != [["u_block", self.block, "1"]]:
            faults.append(f"instances {instances[:3]}, where u_block of {self.block} is expected")
        for base, found in ((scan_in, {port for port, _ in checks}), (scan_out, set(outputs))):
            expected = {port for port in lef_ports or found if port.startswith(base + "[")}
            if not expected or found != expected:
                faults.append(f"{base} timed on {len(found)} of {len(expected)} ports")
        if not slack:
            faults.append("no worst slack")
        if faults:
            self.record(False, name, "; ".join(faults[:5]))
            return

        def spread(values):
            values = sorted(float(value) for value in values)
            return f"{values[0]:.3f} to {values[-1]:.3f} ns"
        setup = [fields[1] for (_, delay), fields in checks.items() if delay == "max"]
        hold = [fields[1] for (_, delay), fields in checks.items() if delay == "min"]
        self.record(True, name, f"{self.liberty_name(corner, mode)} links in {top} and times with "
                    f"{self.block}.{mode}.sdc from the clock ports; {scan_in} setup {spread(setup)}, "
                    f"hold {spread(hold)}; {scan_out} clock to output {spread(fields[0] for fields in outputs.values())}; "
                    f"{slack}")

    def check_bad_spef(self, corner):
        """A SPEF with one loaded net taken out must fail the same check."""
        good = self.path(f"{self.block}.{corner}.spef")
        bad_dir = self.work / "bad"
        bad_dir.mkdir(parents=True, exist_ok=True)
        bad = bad_dir / good.name
        removed = None
        skipping = False
        names = {}
        with open(good) as source, open(bad, "w") as target:
            for line in source:
                if line.startswith("*D_NET") and removed is None:
                    removed = names.get(line.split()[1], line.split()[1])
                    skipping = True
                if skipping:
                    if line.startswith("*END"):
                        skipping = False
                    continue
                if removed is None and re.match(r"\*\d+\s", line):
                    key, value = line.split()[:2]
                    names[key] = value
                target.write(line)
        if removed is None:
            self.record(False, "bad case", f"no *D_NET in {good}")
            return
        lines, note = self.netlist_session("bad_spef", corner, bad)
        if lines is None:
            self.record(False, "bad case", f"the session did not run: {note}")
            return
        passed, text = self.judge_spef(lines)
        self.record(not passed, "bad case", f"{corner} SPEF without net {removed}: "
                    + (f"fails as it must ({text})" if not passed else "passed, so the check sees nothing"))


    def check_bad_sdc(self, corner, name):
        """An SDC that names a missing port and sources a file must fail the same check."""
        bad_dir = self.work / "bad"
        bad_dir.mkdir(parents=True, exist_ok=True)
        bad = bad_dir / name
        outside = bad_dir / "outside.tcl"
        outside.write_text("")
        bad.write_text(self.path(name).read_text()
                       + f"set_load 0.020 [get_ports no_such_port]\nsource {outside}\n")
        lines, note = self.netlist_session(f"bad_{name.replace('.', '_')}", corner,
                                           self.path(f"{self.block}.{corner}.spef"), bad)
        if lines is None:
            self.record(False, "bad case", f"the session did not run: {note}")
            return
        passed, text = self.judge_sdc(lines, name)
        self.record(not passed, "bad case", f"{name} with a missing port and a source line: "
                    + (f"fails as it must ({text})" if not passed else "passed, so the check sees nothing"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--corners", default="slow typ fast")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    for tool in ("openroad", "sta"):
        if shutil.which(tool) is None:
            sys.exit(f"check_views: {tool} is not on PATH")
    views = Views(args)
    shutil.rmtree(views.work, ignore_errors=True)
    views.work.mkdir(parents=True)

    if views.check_files():
        die, def_pins = views.def_pins()
        lef_ports = views.check_lef(die, def_pins)
        wrapper, top = views.write_wrapper()
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            jobs = [pool.submit(views.check_gds, die)]
            jobs += [pool.submit(views.check_liberty, corner, lef_ports, mode)
                     for mode in ("func", "shift") for corner in views.corners]
            jobs += [pool.submit(views.check_corner, corner, lef_ports, index == 0)
                     for index, corner in enumerate(views.corners)]
            jobs += [pool.submit(views.check_shift, corner) for corner in views.corners]
            jobs += [pool.submit(views.check_model, corner, wrapper, top, lef_ports) for corner in views.corners]
            jobs.append(pool.submit(views.check_bad_spef, views.corners[0]))
            jobs += [pool.submit(views.check_bad_sdc, views.corners[0], f"{views.block}{suffix}.sdc")
                     for suffix in ("", ".shift")]
            for job in jobs:
                job.result()

    passed = sum(views.results)
    print(f"views: {passed} of {len(views.results)} checks passed")
    sys.exit(0 if views.results and passed == len(views.results) else 1)


if __name__ == "__main__":
    main()
