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

The routed block (`make picture`, generated from
`build/mizar_sdp/5_finish.def`): icon banks on the north and south edges,
palette and line buffers on the east edge, the FIFO beside the east pixel
pins, the AXI, fault, clock and scan pins in the south-east.

## Targets and results

The figures come from run R05, the release run from a clean checkout of
commit `9badf12` (`make signoff`), at the slow corner (1.08 V, 125 C) with
5% OCV unless a row says otherwise. Its sign-off verdict is
`SIGNOFF PASS mizar_sdp: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record`. The runs are recorded in `runs/`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| clk_core setup, func | 8.333 ns, slow corner | +0.795 ns worst slack (typical +1.806, fast +2.154) | R05 | met |
| clk_axi, clk_pix setup, func | 16.667 ns, 10.101 ns | included in the slack above | R05 | met |
| Hold, every mode and corner | 50 ps uncertainty | +0.061 ns worst (fast corner) | R05 | met |
| Shift mode | 40 ns | setup +14.32 ns, hold +0.260 ns at slow | R05 | met |
| Port budgets and skew at port registers | 5.4 / 4.0 / 7.5 / 4.2 ns | sign-off `sdc` and `clocks` pass, port skew 0.088 ns | R05 | met |
| Throughput | 119.9 Mpix/s | 120.00 Mpix/s | bench, R05 | met |
| Main-pipe latency | at most 7 core cycles | 5 cycles for all 1,536 pixels, each frame's first included | own check, R05 | met |
| Switchover | fallback from the first pixel of frame N+1 | bench run `switchover` passes | bench, R05 | met |
| Static IR drop | 3% per rail | 0.066% (0.80 mV) | R05 | met |
| Starting utilization | 52% | 52.0% (core 2,379.4 x 1,587.6 um, aspect 1.50) | R05 | met |
| Layers | signals Metal1 to Metal5, nothing on TopMetal2 | sign-off `routing` passes, 0 TopMetal2 shapes | R05 | met |
| Wire capacitance, mean | within 10% of extraction | -2.4% | own check, R05 | met |
| Wire capacitance, per net | 90% of nets over 20 um within 20% | 56.9% | own check, R05 | missed |
| Stage margins | 200 worst endpoints within each stage's margin | largest +0.179 / +0.020 / +0.024 ns against 0.2 / 0.1 / 0.05 ns | own check, R05 | met |
| DRC, LVS | no marker, no waiver | 0 markers (main and extra rules), LVS 13 of 13 | R05 | met |
| Coverage | 90% of lines and branches | 98.6% lines, 97.4% branches | R05 | met |
| Mutants | 26 of 30, 14 of 20 in control logic | bars passed, 4 survivors | R05 | met, survivors open |
| Gate-level bench | every run, four starts, both netlists | 22 of 22 | R05 | met |
| Instances | about 31,000 (limit 62,000 planned) | 47,528 synthesized, 62,472 placed with clock-tree, hold and repair cells | R05 | over the estimate |
| Power | none stated | 48.5 mW on the workload run | R05 | recorded |

Flat timing across a hierarchy does not apply: the block is one flat level.
The clock-path slew check does not apply either, since the constraints set
no clock-path slew limit.

## State

The RTL is frozen at commit `94f36e5`. From there on an RTL change needs a
reason from a report, a review or a failing test. The outline is fixed at a
die of 2,460.0 x 1,670.8 um with a core of 2,379.4 x 1,587.6 um.

Closed:

- The specification, the interface document, the integration notes and the
  design review table with the run that covers each row (`doc/`).
- The full RTL at full size, with all eight SRAMs and 12 regions (the trial
  synthesis gave 51,982 instances with 16 regions and 47,558 with 12).
- The reference model and the self-checking bench: eleven runs, all passing
  on RTL and on both netlists.
- Constraints for `func` and `shift`; the flow from synthesis through scan,
  clock trees, routing, fill and GDS to the hand-off views (GDS, LEF,
  Liberty at three corners, netlist, SPEF, SDC).
- The whole sign-off run on the frozen design from a clean checkout gives
  SIGNOFF PASS (R05).
- The own checks: latency, four-state reset, scan shift, TopMetal2, stage
  margins, floorplan, each seen to fail on its bad input.

Open:

- The per-net wire-capacitance correlation (56.9% against 90%), listed in
  `signoff/pending`. The per-layer R and C of the technology set-up are
  still the kit's, not fitted to this block's extraction.
- Four surviving mutants of the default draw. Three were answered with
  sharper checks (the hsync position across a pending ``PIX_UPDATE``, a
  partial-strobe region write, a core reset swept across monitor register
  accesses). Of the four left, 93 (the scaler's line width reloaded every
  cycle) can show at the ports when a committed width change meets a
  stalled last line, and needs a test the bench cannot yet drive. For 92
  (a second commit take while the acknowledgement is up), 97 (the queue
  read pointer without reset) and 99 (the fill-ready flag cleared by any
  fetch start) no port-visible change was found by reasoning; no proof was
  run.
- The kit's density rules were not run, since the block carries no metal
  fill yet.

The design is not signed off: the sign-off command passes, but one of the
project's own checks, the per-net correlation, misses its target.

## Building and testing

The project needs the machine's `signoff` command (the sign-off), the IHP
SG13G2 kit in `$PDK_ROOT`, the flow platform in `$FLOW_HOME`, OpenROAD,
KLayout and Verilator, and four team tools for synthesis, layout, simulation
and equivalence, which the tool notes in `tools/` list with their versions and
steps.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off lock, design, bench, mutants and coverage; synthesis, floorplan and placement; equivalence of the placed netlist; early sign-off in both modes; the floorplan check and its bad cases |
| `make ci-flow` | technology set-up, synthesis, floorplan and placement |
| `make finish views` | clock trees, routing, fill, GDS and hand-off views |
| `make signoff` | every stage to GDS, the whole sign-off, then the own checks |
| `make picture` | the picture above |

`build/` holds every result and is never committed.
