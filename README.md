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

![Placed block](doc/images/mizar_sdp.png)

The picture is the placed block of the trial run (`make picture`, generated
from `build/mizar_sdp/2_place.def`): icon banks on the north and south
edges, palette and line buffers on the east edge, the FIFO beside the east
pixel pins.

## Targets and results

Figures are from commit `6d86df3` (trial netlist, placement, run R02), at
the slow corner (1.08 V, 125 C) with 5% OCV, unless the row says otherwise.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| clk_core setup at placement | 8.333 ns | +0.333 ns worst slack, ideal clocks | R02 | met at placement |
| clk_axi setup at placement | 16.667 ns (16.666 in the SDC) | +3.06 ns | R02 | met at placement |
| clk_pix setup at placement | 10.101 ns | +3.45 ns | R02 | met at placement |
| Instances | about 31,000 (cells limit 62,000) | 47,697 with 12 regions | R01 | over the estimate, within the limit |
| Starting utilization | 52% | 52.0% (core 2,380.3 x 1,587.6 um, aspect 1.50) | R02 | met |
| Throughput | 119.9 Mpix/s | not yet measured | | open |
| Main-pipe latency | at most 7 core cycles | 5 by design, not yet measured | | open |
| Switchover | fallback from the first pixel of frame N+1 | not yet measured | | open |
| Static IR drop | 3% per rail | not yet measured | | open |
| Wire capacitance correlation | mean 10%, 90% of nets over 20 um within 20% | not yet measured | | open |
| Stage margins | 200 worst endpoints within each stage's margin | not yet measured | | open |
| Sign-off | SIGNOFF PASS | not run past placement | | open |

## State

Closed:

- The specification, the interface document and the design review table
  (doc/).
- The full RTL at full size, with all eight SRAMs. Trial synthesis and
  NUM_REGIONS (run R01).
- Constraints for the modes `func` and `shift`. `signoff run --early` on the
  placed DEF passes lock, sdc, constrained and exceptions in both modes.
- Floorplan, power grid, scan swap and stitching (12 chains), placement, the
  floorplan check (seen to fail on each bad case in tests/cases), and the
  placed netlist proved equal to the RTL.

Open:

- The testbench against the RTL, then coverage and mutants.
- Clock trees, routing, GDS, hand-off views and the whole sign-off.
- The project's own checks past the floorplan check: latency, four-state
  reset, scan shift, correlation, stage margins and TopMetal2.

The sign-off is not passed; `signoff/pending` lists what is not met yet.

## Building and testing

The project needs the machine's `signoff` command (the sign-off), the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD and KLayout, and four team tools for
synthesis, layout, simulation and equivalence, which `tools/README.rst`
lists with their versions and steps.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: bench sign-off checks, flow through placement, equivalence of the placed netlist, early sign-off, floorplan check |
| `make ci-flow` | technology set-up, synthesis, floorplan and placement |
| `make signoff` | every stage to GDS, then the whole sign-off |
| `make picture` | the picture above |

`build/` holds every result and is never committed.
