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

The routed block (`make picture`, from `build/mizar_sdp/5_finish.def` of
runs R11 and R12): icon banks on the north and south edges, palette and line
buffers on the east edge, the FIFO beside the east pixel pins, the AXI,
fault, clock and scan pins in the south-east, and the cells spread over the
whole core.

## Release 1.0

Release 1.0 of the block and of its flow library (`flow/lib/VERSION`
1.0.0, notes in `doc/flow_lib.rst`) is commit `a07e942`, tagged
`mizar-sdp-1.0` and `flow-lib-1.0`. Later commits change documents and
checks only. Its release run R12, `make signoff` from a clean checkout of
that commit with `build/` empty, took 61 minutes:

    SIGNOFF PASS mizar_sdp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed in that run, both correlation targets included
(90.6% of the nets over 20 um within 20%, mean -4.8%), and each failed on
its bad input. The block is nevertheless not signed off: one bench run,
listed as a miss, fails on the frozen RTL (State, below), so `make signoff`
ends with an error. The views were built and read back in the same run.

## Targets and results

Run R12 (commit `a07e942`) at the slow corner (1.08 V, 125 C) with 5% OCV
unless a row says otherwise. R11, the record run of the same layout, gave
the same figures.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| clk_core setup, func | 8.333 ns, slow corner | +0.730 ns worst slack (typical +1.509, fast +1.906) | R12 | met |
| clk_axi, clk_pix setup, func | 16.667 ns, 10.101 ns | included in the slack above | R12 | met |
| Hold, every mode and corner | 50 ps uncertainty | +0.079 ns worst (fast corner) | R12 | met |
| Shift mode | 40 ns | setup +14.34 ns, hold +0.312 ns at slow | R12 | met |
| Port budgets and skew at port registers | 5.4 / 4.0 / 7.5 / 4.2 ns | sign-off `sdc` and `clocks` pass, port skew 0.103 ns | R12 | met |
| Throughput | 119.9 Mpix/s | 120.00 Mpix/s | bench, R12 | met |
| Main-pipe latency | at most 7 core cycles | 5 cycles for all 1,536 pixels | own check, R12 | met |
| Switchover | fallback from the first pixel of frame N+1 | bench run `switchover` passes | bench, R12 | met |
| Static IR drop | 3% per rail | 0.059% (0.71 mV) on VDD, 0.051% on VSS | R12 | met |
| Outline | die at most 4,110,070 um2 | 2,460.00 x 1,670.76 um, 4,110,070 um2 | R12 | met |
| Starting utilization | 52% | 52.0% (core 2,379.4 x 1,587.6 um, aspect 1.50) | R12 | met |
| Layers | signals Metal1 to Metal5, nothing on TopMetal2 | sign-off `routing` passes, 0 TopMetal2 shapes | R12 | met |
| Wire capacitance, mean | within 10% of extraction | -4.8% | own check, R12 | met |
| Wire capacitance, per net | 90% of nets over 20 um within 20% | 90.6% of 45,640 | own check, R12 | met |
| Stage margins | 200 worst endpoints within each stage's margin | largest +0.247 / +0.066 / +0.127 ns against 0.30 / 0.15 / 0.25 ns | own check, R12 | met |
| DRC, LVS | no marker, no waiver | 0 markers (main and extra rules), LVS 13 of 13 | R12 | met |
| Coverage | 90% of lines and branches | 98.6% lines, 97.4% branches | R12 | met |
| Mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 17 of 20 | R12 | met, three survivors listed |
| Gate-level bench | every run, four starts, both netlists | 24 of 24 | R12 | met |
| Bench | every run passes | 12 of 12 in the bench; the listed run `frame_size` with visible windows fails | R12 | missed |
| Instances | about 31,000 (limit 62,000 planned) | 47,438 synthesized, 62,177 placed with clock-tree, hold and repair cells | R12 | over the estimate |
| Power | none stated | 48.4 mW on the workload run | R12 | recorded |

Flat timing across a hierarchy does not apply: the block is one flat level.
The clock-path slew check does not apply either, since the constraints set
no clock-path slew limit. The sign-off equivalence of the final netlist
with the RTL notes that 123 of its 35,161 compare points rest on 20,000
random cycles rather than a proof.

## State

The RTL is frozen at commit `94f36e5`. From there on an RTL change needs a
reason from a report, a review or a failing test. The outline is fixed at a
die of 2,460.0 x 1,670.8 um with a core of 2,379.4 x 1,587.6 um.

Closed:

- The specification, the interface document, the integration notes, the
  correlation report, the flow library's release notes and the design
  review table with the run that covers each row (`doc/`).
- The RTL at full size, the reference model and the self-checking bench
  (twelve runs), passing on RTL and on both netlists.
- Constraints for `func` and `shift`; the flow from synthesis through scan,
  clock trees, routing, fill and GDS to the hand-off views, each view read
  back (`make views`).
- Per-layer wire R and C fitted to the block's own extraction
  (`flow/mizar_sdp/layer_rc.tcl`, from run R10d), and both correlation
  targets met in one run (R11, and again in R12). The layout spreads the cells evenly and
  keeps signal wires at twice the layers' spacing, which makes coupling
  small and alike (R09, R10, `doc/correlation.rst`).
- The own checks: latency, four-state reset, scan shift, TopMetal2,
  correlation, stage margins, floorplan, flow library names, metal
  density, each seen to fail on its bad input.
- The ECO stage reaches `6_eco` on the released database with an empty ECO,
  with patches, resynthesis, equivalence and its own sign-off configuration
  in `eco/` and `signoff/mizar_sdp.eco.toml` (R08).
- Mutant survivors: 99 is killed by the `frame_size` run, and 92 and 97
  are proven equivalent at their scopes' outputs by `make formal` (R06).

Open:

- An RTL fault, shown by `make bench-misses` (the run `+test=frame_size
  +dot_windows`, listed in `signoff/pending`): after a frame restart whose
  first pixel also carries `in_eol`, or an `in_eol` on the pixel after it,
  the rest of line 0's telltale pixels are not discarded, and later frames
  show the telltale plane a line late until the next restart. Fixing it
  needs an RTL change, for which this failing run is the reason.
- Mutant 93 (the scaler's line width reloaded every cycle) survives. It
  differs at the ports only in the frames of the fault above, where the
  unmutated RTL already disagrees with the model (R06).
- Mutants 92 and 97 stay survivors in the sign-off command's count, whose
  own proof gives up after about a minute; our proofs are in `formal/`.
- The ECO's sign-off configuration cannot run its `frozen` check on an
  empty ECO, whose layout equals its start; no functional ECO has been
  routed (R08).
- Metal fill and the kit's density rules are the chip's. The block's own
  metal breaks no maximum (`make density`, integration notes); Activ and
  GatPoly densities were not judged.

## Building and testing

The project needs the machine's `signoff` command (the sign-off), the IHP
SG13G2 kit in `$PDK_ROOT`, the flow platform in `$FLOW_HOME`, OpenROAD,
KLayout, Yosys with its formal tools, and Verilator, and four team tools for
synthesis, layout, simulation and equivalence, which the tool notes in
`tools/` list with their versions and steps.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off lock, design, bench, mutants and coverage; synthesis, floorplan and placement; equivalence of the placed netlist; early sign-off in both modes; the floorplan and flow library checks and their bad cases; the mutant proofs and their bad cases |
| `make ci-flow` | technology set-up, synthesis, floorplan and placement |
| `make finish views` | clock trees, routing, fill, GDS and the hand-off views, read back |
| `make signoff` | every stage to GDS and the views, the whole sign-off, then the own checks, their bad inputs and the listed bench misses |
| `make eco`, `make eco-signoff` | the ECO stage and its sign-off (`eco/README.rst`) |
| `make correlation-data`, `make fit-layer-rc`, `make correlation-diagnosis` | the per-layer fit and the correlation split (`doc/correlation.rst`) |
| `make density`, `make formal`, `make bench-misses` | metal density, mutant proofs, listed bench misses |
| `make picture` | the picture above |

`build/` holds every result and is never committed.
