#!/usr/bin/env python3
import argparse
import os
import re
import sys

import simulation
from simulation import CheckError, result_line

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "enables"))
import liberty  # noqa: E402
import netlist  # noqa: E402

UNITS = "u_core.u_freeze,u_core.u_regions,u_core.u_tt.u_scale"
SCAN_FLOP = "sg13g2_sdfrbpq_1"
LIBERTY = os.path.join(simulation.KIT_REF, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
MAX_TREE_DEPTH = 64
ROUNDS = 2  # each flop starts once from 0 and once from 1
RESULT = re.compile(r"CAPTURE round (\d+) flop (\d+) start ([01]) shifted ([01xz]) hold ([01xz]) load ([01xz])")

parser = argparse.ArgumentParser(description="Capture through the clock gates: a gated flop holds with its "
                                             "gate's enable low and loads with it high, in scan mode")
parser.add_argument("--sim-gates", default=os.environ.get("SIM_RUN_GATES", ""),
                    help="simulator command template for a netlist")
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--units", default=UNITS, help="one gated flop is taken from each of these units")
parser.add_argument("--tie-open", metavar="UNIT",
                    help="simulate a copy in which the gate of UNIT's flop takes scan_mode on SCE")
parser.add_argument("--liberty", default=LIBERTY)
parser.add_argument("--bench", default="tests/cases/checks/capture_tb.sv")
parser.add_argument("--work", default="build/checks/capture")
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()


def require(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing input: {path}")


def verilog_name(name, ports):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name) or (name in ports and re.fullmatch(r"[A-Za-z_]\w*\[\d+\]", name)):
        return name
    return f"\\{name} "


# TRACING
class Design:
    def __init__(self, path, library):
        self.library = library
        try:
            self.netlist = netlist.Netlist(path, [library])
        except ValueError as error:
            raise CheckError(f"unparsed netlist: {error}")
        if not self.netlist.instances:
            raise CheckError(f"unparsed netlist: {path} holds no instance")

    def cell(self, instance):
        return self.library.cells.get(self.netlist.instances[instance][0])

    def pins(self, instance):
        return self.netlist.instances[instance][1]

    def upstream(self, net):
        """The driver of a net behind buffers and inverter pairs, as (instance, pin, net, cells on the way);
        instance is None where the trace ends on a port, a constant or an odd number of inverters."""
        inverted, cells = False, 0
        for _ in range(MAX_TREE_DEPTH):
            if net not in self.netlist.driver:
                return None, None, net, cells
            instance, pin = self.netlist.driver[net]
            cell = self.cell(instance)
            kind = cell.unary() if cell else None
            if kind is None:
                return (None if inverted else instance), pin, net, cells
            inverted ^= kind == "inverter"
            cells += 1
            net = self.pins(instance)[cell.inputs[0]]
        raise CheckError(f"the net {net} is more than {MAX_TREE_DEPTH} buffers deep")

    def gate_of(self, flop):
        """The test-enabled clock gate whose GCLK reaches the flop's CLK, and the tree cells between them."""
        gate, pin, _, cells = self.upstream(self.pins(flop).get("CLK", ""))
        if gate is None:
            return None, cells
        cell = self.cell(gate)
        if cell is None or not cell.clock_gate or pin != "GCLK" or "SCE" not in cell.pins:
            return None, cells
        return gate, cells

    def logic_net(self, net):
        """A net that a force can take over: driven by a logic cell, not by a flop, a port or a tie."""
        if not net or net.startswith("1'") or net not in self.netlist.driver:
            return False
        cell = self.cell(self.netlist.driver[net][0])
        return cell is not None and not cell.sequential and bool(cell.inputs)


def choose(design, places, unit, taken):
    for flop in sorted(name for name in places if name.startswith(unit + ".")):
        if flop not in design.netlist.instances:
            raise CheckError(f"{args.chains} lists {flop}, which the netlist lacks")
        if design.netlist.instances[flop][0] != SCAN_FLOP:
            continue
        gate, tree_cells = design.gate_of(flop)
        if gate is None or gate in taken:
            continue
        pins = design.pins(flop)
        gate_net = design.pins(gate).get("GATE", "")
        if pins.get("D") == pins.get("Q") or not design.logic_net(pins.get("D")) or not design.logic_net(gate_net):
            continue
        return {"flop": flop, "gate": gate, "tree_cells": tree_cells, "gate_net": gate_net, "data_net": pins["D"],
                "q_net": pins["Q"], "chain": places[flop][0], "position": places[flop][1],
                "test_enable": design.upstream(design.pins(gate)["SCE"])[2],
                "clock": design.upstream(design.pins(gate)["CLK"])[2]}
    return None


# BAD COPY
def tie_open(path, cell, gate, copy):
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"\b" + cell + r"\s+" + re.escape(verilog_name(gate, ()).rstrip()) + r"\s*\(", text)
    if not header:
        raise CheckError(f"the gate {gate} is not found in {path}")
    end = text.index(";", header.end())
    body, count = re.subn(r"\.SCE\s*\((?:\\\S+|[^\s)]*)\s*\)", ".SCE(scan_mode)", text[header.end():end], count=1)
    if count != 1:
        raise CheckError(f"the gate {gate} has no SCE pin in {path}")
    with open(copy, "w") as handle:
        handle.write(f"// Generated by scripts/checks/check_capture.py from {path}: SCE of {gate} on scan_mode\n")
        handle.write(text[:header.end()] + body + text[end:])


# BENCH INPUTS
def write_targets(path, targets, ports):
    count = len(targets)

    def array(key):
        return ", ".join(str(target[key]) for target in targets)

    def hierarchical(target, key):
        return "capture_tb.dut." + verilog_name(target[key], ports)

    lines = [f"// Generated by scripts/checks/check_capture.py from {args.netlist}",
             "package capture_targets_pkg;",
             f"  localparam int ROUNDS = {ROUNDS};",
             f"  localparam int FLOPS = {count};",
             f"  localparam int CHAIN [FLOPS] = '{{{array('chain')}}};",
             f"  localparam int POSITION [FLOPS] = '{{{array('position')}}};",
             "endpackage",
             "",
             "module capture_forces (",
             "  input  logic forcing,",
             f"  input  logic [{count - 1}:0] gate_value,",
             f"  input  logic [{count - 1}:0] data_value,",
             f"  output logic [{count - 1}:0] flop_value);"]
    for index, target in enumerate(targets):
        lines.append(f"  assign flop_value[{index}] = {hierarchical(target, 'q_net')};")
    lines += ["", "  always @(forcing)", "    if (forcing) begin"]
    for index, target in enumerate(targets):
        lines.append(f"      force {hierarchical(target, 'gate_net')} = gate_value[{index}];")
        lines.append(f"      force {hierarchical(target, 'data_net')} = data_value[{index}];")
    lines += ["    end else begin"]
    for target in targets:
        lines.append(f"      release {hierarchical(target, 'gate_net')};")
        lines.append(f"      release {hierarchical(target, 'data_net')};")
    lines += ["    end", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# JUDGEMENT
def judge(target, start, shifted, hold, load):
    flop = target["flop"]
    loaded = str(1 - int(start))
    passed = result_line(shifted == start, f"capture {flop} start from {start}",
                         f"Q {shifted} after the shift to chain {target['chain']} position {target['position']}")
    if shifted != start:
        return False
    if hold == start:
        passed &= result_line(True, f"capture {flop} hold from {start}", f"held {hold} with its enable low")
    elif hold == loaded:
        passed &= result_line(False, f"capture {flop} hold from {start}", f"loaded with its enable low (Q {hold})")
    else:
        passed &= result_line(False, f"capture {flop} hold from {start}", f"Q {hold} with its enable low")
    passed &= result_line(load == loaded, f"capture {flop} load from {start}",
                          f"Q {load} with its enable high, {loaded} expected")
    return passed


def check():
    for path in (args.netlist, args.liberty, args.bench):
        require(path)
    places = {flop: (chain, position) for chain, position, flop, _ in simulation.read_chains(args.chains)}
    design = Design(args.netlist, liberty.Library(args.liberty))
    ports = design.netlist.ports

    passed, targets, taken = True, [], set()
    for unit in args.units.split(","):
        target = choose(design, places, unit, taken)
        if target is None:
            passed &= result_line(False, f"capture {unit}", "no scan flop behind a clock gate")
            continue
        if f"scan_in[{target['chain']}]" not in ports:
            raise CheckError(f"the netlist has no scan_in[{target['chain']}] for chain {target['chain']}")
        taken.add(target["gate"])
        target["unit"] = unit
        targets.append(target)
        print(f"flop {target['flop']}: chain {target['chain']} position {target['position']}, CLK from "
              f"{target['gate']} through {target['tree_cells']} tree cells, GATE net {target['gate_net']}, "
              f"SCE from {target['test_enable']}, gate clock {target['clock']}")
    if not targets:
        raise CheckError("no gated flop found in any unit")

    os.makedirs(args.work, exist_ok=True)
    netlist_path = args.netlist
    if args.tie_open:
        opened = [target for target in targets if target["unit"] == args.tie_open]
        if not opened:
            raise CheckError(f"--tie-open {args.tie_open} is not one of the units with a chosen flop")
        netlist_path = os.path.join(args.work, "netlist_open.v")
        gate = opened[0]["gate"]
        tie_open(args.netlist, design.netlist.instances[gate][0], gate, netlist_path)
        print(f"copy {netlist_path}: SCE of {gate} on scan_mode")

    package = os.path.join(args.work, "capture_targets.sv")
    write_targets(package, targets, ports)
    file_list = os.path.join(args.work, "files.f")
    kit = simulation.kit_models(simulation.design()["macros"])
    simulation.write_file_list(file_list, [netlist_path] + kit + [package, args.bench])
    lines = simulation.run(args.sim_gates, file_list, "capture_tb", os.path.join(args.work, "sim.log"), args.timeout)

    reported = 0
    for line in lines:
        match = RESULT.match(line)
        if not match:
            continue
        reported += 1
        index = int(match.group(2))
        if index >= len(targets):
            raise CheckError(f"the bench reported flop {index} of {len(targets)}")
        passed &= judge(targets[index], *match.groups()[2:])
    if reported != ROUNDS * len(targets):
        raise CheckError(f"the bench reported {reported} of {ROUNDS * len(targets)} captures, see {args.work}/sim.log")
    print(f"FIGURE capture_flops_checked {len(targets) if passed else 0}")
    print(f"netlist {netlist_path}")
    return passed


simulation.main(check)
