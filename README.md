# Mizar-SDP

Mizar-SDP is the safety display path of an instrument cluster SoC, built as
one hardened block (`mizar_sdp`) on IHP SG13G2. It takes 24-bit RGB pixels on
a valid/ready stream at 120 MHz, blends a telltale plane of eight scaled
icon windows over them, checks twelve screen rectangles by CRC-32 against
expected values, watches the picture for frozen frames, forces the telltale
plane opaque over a region that fails, and hands the pixels through a
two-port FIFO to a 99 MHz, 1920x720 panel timing generator. Configuration
and status use AXI4-Lite at 60 MHz, and two level outputs report faults to
the safety island.

![Routed block](doc/images/mizar_sdp.png)

The routed block (`make picture`, from `build/mizar_sdp/6_eco.def` of run
R17): icon banks on the north and south edges, palette and line buffers on
the east edge, the FIFO beside the east pixel pins, the AXI, fault, clock
and scan pins in the south-east, and the cells spread over the whole core.

## Release 1.1

Release 1.1 is release 1.0's routed layout with one functional ECO (run
R16d), and flow library 1.1.0 (`flow/lib/VERSION`, notes in
`doc/flow_lib.rst`). The ECO fixes two faults of the telltale plane that
the bench found in release 1.0: the line skip after a frame restart whose
pixel, or the pixel after it, ends its line (design review R3-1), and the
discard after an early `in_eol`, which the pixels accepted before `in_ready`
fell disturbed (R3-2). Chip integration keeps release 1.0's pins, outline,
clock trees and straps: the sign-off command's `frozen` check holds them
against release 1.0's layout.

| Release | Commit | RTL of its netlist | Layout |
|---|---|---|---|
| 1.0 | `a07e942` (tags `mizar-sdp-1.0`, `flow-lib-1.0`) | `rtl/` at `a07e942`, which is the repository's RTL with `eco/rtl.patch` reversed | `5_finish`, rebuilt from that RTL by every clean checkout and checked against release 1.0's digest (`make check-base`) |
| 1.1 | `29a6bc4`, judged in R18 (tags `mizar-sdp-1.1`, `flow-lib-1.1` on the head of main, which adds records and documents) | the repository's `rtl/` | `6_eco`: `5_finish` with the netlist edit of `flow/mizar_sdp/eco_edit.tcl` |

The ECO adds 73 cells (five of them the new scan flops `cut[1:0]`,
`passes[1:0]` and `one`), removes 2, resizes and moves none, and routes 113
nets again; signal wire grows by 12.9 mm, the route closes on its second
call, and no endpoint fails before or after it. `make eco-equivalence`
proves `6_eco.v` equal to the RTL (exit 0, no difference). Run R17, `make
signoff` from a clean checkout of `a2be4b3` with `build/` empty, wrote
`runs/signoff.csv` (`--record`) and ended without an error:

    SIGNOFF PASS mizar_sdp: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Run R18 added the bench case that kills mutant 93 and ran `make signoff
SIGNOFF_FLAGS=--release` at `29a6bc4` on R17's build, with the record check
comparing against R17's figures:

    SIGNOFF PASS mizar_sdp: 31 passed; not applicable: rebuilt, levels, faults

Release 1.1 is signed off by that run. `make signoff` ended without an
error in both runs, with every own check passing and failing on its bad
input (run records R16 and R17).

## Targets and results

Run R18 (commit `29a6bc4`, R17's build) at the slow corner (1.08 V, 125 C)
with 5% OCV unless a row says otherwise. The sign-off figures are the ECO
layout's; the stage margins compare release 1.0's layout stages, which the
ECO keeps, with the ECO's sign-off slack.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| clk_core setup, func | 8.333 ns, slow corner | +0.731 ns worst slack (typical +1.509, fast +1.905) | R18 | met |
| clk_axi, clk_pix setup, func | 16.667 ns, 10.101 ns | included in the slack above | R18 | met |
| Hold, every mode and corner | 50 ps uncertainty | +0.078 ns worst (fast corner) | R18 | met |
| Shift mode | 40 ns | setup +14.34 ns, hold +0.312 ns at slow | R18 | met |
| Port budgets and skew at port registers | 5.4 / 4.0 / 7.5 / 4.2 ns | sign-off `sdc` and `clocks` pass, port skew 0.103 ns | R18 | met |
| Throughput | 119.9 Mpix/s | 120.00 Mpix/s | bench, R18 | met |
| Main-pipe latency | at most 7 core cycles | 5 cycles for all 1,536 pixels | own check, R18 | met |
| Static IR drop | 3% per rail | 0.059% (0.71 mV) on VDD, 0.051% on VSS | R18 | met |
| Outline | die at most 4,110,070 um2 | 2,460.00 x 1,670.76 um, 4,110,070 um2 | R18 | met |
| Layers | signals Metal1 to Metal5, nothing on TopMetal2 | sign-off `routing` passes, 0 TopMetal2 shapes | R18 | met |
| Released layout kept | pins, outline, clock trees, straps of release 1.0 | sign-off `frozen` 9 of 9, with 164 changed registers and 5 added flops excepted | R18 | met |
| Wire capacitance, mean | within 10% of extraction | -4.9% | own check, R18 | met |
| Wire capacitance, per net | 90% of nets over 20 um within 20% | 90.5% of 45,638 | own check, R18 | met |
| Stage margins | 200 worst endpoints within each stage's margin | largest +0.246 / +0.065 / +0.128 ns against 0.30 / 0.15 / 0.25 ns | own check, R18 | met |
| DRC, LVS | no marker, no waiver | 0 markers (main and extra rules), LVS 13 of 13 | R18 | met |
| Bench | every run passes | 12 of 12 runs | R18 | met |
| Coverage | 90% of lines and branches | 99.2% lines, 98.2% branches | R18 | met |
| Mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 18 of 20 | R18 | met |
| Gate-level bench | every run, four starts, both netlists | 24 of 24 | R18 | met |
| Instances | about 31,000 (62,000 planned in the limits, at most 93,000 logic cells) | 44,093 logic cells without buffers and ties (47,552 synthesized), 62,248 placed with clock-tree, hold and repair cells | R18 | met, over the estimate |
| Power | none stated | 48.5 mW on the workload run | R18 | recorded |

Flat timing across a hierarchy does not apply: the block is one flat level.
The clock-path slew check does not apply either, since the constraints set
no clock-path slew limit. The stage margins in `flow/mizar_sdp/setup.tcl`
state the spread of runs R10e and R10f to R13; R14, R17 and R18 measured
the same figures within 1 ps.

## State

The RTL was frozen at commit `94f36e5` for release 1.0. Release 1.1 changes
`pix_in` and `tt_scale` for the failing bench runs that design review R3-1
and R3-2 name. The outline is fixed at a die of 2,460.0 x 1,670.8 um with a
core of 2,379.4 x 1,587.6 um.

Closed:

- The fix of the restart whose pixel, or the pixel after it, ends its line
  (R3-1), and of the discard after an early `in_eol` (R3-2): specification
  (Frame errors) and interface document, RTL, model, the 16 line-end cases
  of the bench run `frame_size`, each seen to fail before its fix, the
  functional ECO on release 1.0's routed layout (R16d), its equivalence
  with the RTL and its sign-off against release 1.0's layout.
- Mutant 93 (the line context's width loaded every cycle) is killed by the
  bench case `commit_short_line0`, which commits a narrower frame at (0, 1)
  after a line 0 of three pixels, while the scaler still drains line 0.
- Flow library 1.1.0: the ECO stage takes a scripted netlist edit,
  legalizes with every other cell locked, routes the changed nets inside an
  incremental global route with up to three detailed route calls, fails on
  any violation left, and records and draws the change.
- Shift-mode timing models and a shift-mode SDC written by the timer among
  the views, so the chip's scan timing needs no file of the sign-off
  tool's installation; every view read back (23 of 23).
- The own checks on the ECO's layout, each seen to fail on its bad input:
  latency, four-state reset on the RTL and both netlists, scan shift
  through every chain of `6_eco.v`, TopMetal2, both correlation targets,
  the three stage margins, the floorplan, metal density, release 1.0's
  rebuilt layout, and the flow library names.
- Mutants 92 and 97 (the queue read pointer's reset) are proven equivalent
  at their scopes' outputs by `make formal`.

Open:

- Mutants 92 and 97 stay survivors in the sign-off command's count, whose
  own proof gives up after about a minute; the proofs of `make formal` rest
  on scopes with constraints taken from the RTL, not on the whole block.
- Not confirmed by any run: where a commit becomes pending in the one cycle
  between a restart and a sample point right after it (the pixel after a
  restart pixel that ends line 0 of a two-line frame), reading the fetch
  and shadow logic suggests that the restarted frame's line fills take the
  set staged for the next frame while the pipe and regions keep the old
  one, against the specification's rule that every line of a frame is
  drawn with the set in force for it.
- The router moved neighbouring wires to make way for the ECO's nets, and
  the new nets keep the default spacing, not the signal spacing rule.
- Metal fill and the kit's density rules are the chip's. The block's own
  metal breaks no maximum (`make density`); Activ and GatPoly densities
  were not judged.
- The flow and views use the kit's cell Liberty while sign-off reads the
  flow platform's copy, whose flat timing differs by about 37 ps setup and
  10 ps hold (integration notes).
- The sign-off equivalence of the final netlist with the RTL rests on
  random simulation for 125 of its 35,176 compare points.

## Building and testing

The project needs the machine's `signoff` command (the sign-off), the IHP
SG13G2 kit in `$PDK_ROOT`, the flow platform in `$FLOW_HOME`, OpenROAD,
KLayout, Yosys with its formal tools, and Verilator, and four team tools for
synthesis, layout, simulation and equivalence, which the tool notes in
`tools/` list with their versions and steps.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off lock, design, bench, mutants and coverage; synthesis, floorplan and placement of release 1.0; equivalence of the placed netlist; early sign-off in both modes; the floorplan and flow library checks and their bad cases; the mutant proofs and their bad cases |
| `make ci-flow` | technology set-up, release 1.0's RTL, synthesis, floorplan and placement |
| `make signoff` | release 1.0's layout, the ECO, GDS and views, the whole sign-off on the ECO's layout, then release 1.0's layout check, the own checks and their bad inputs, the ECO's equivalence and the comparison of the models with release 1.0's |
| `make eco`, `make eco-equivalence`, `make eco-patch` | the ECO stage, its equivalence, and the RTL patch against release 1.0 (`eco/README.rst`) |
| `make views`, `make compare-models` | the hand-off views of the ECO's layout, read back, and their timing tables against release 1.0's |
| `make correlation-data`, `make fit-layer-rc`, `make correlation-diagnosis` | the per-layer fit and the correlation split (`doc/correlation.rst`) |
| `make density`, `make formal` | metal density, mutant proofs |
| `make picture`, `make eco-picture` | the picture above, and the ECO's cells (`doc/images/mizar_sdp_eco.png`) |

`build/` holds every result and is never committed.
