R04 second sign-off run
=======================

The layout of commit ``94f36e5`` (the palette channel of R03, the clear-bit
fix in the bus-side registers) went through the whole sign-off run, 46
minutes, with the bench as it stood then. The checks that the later bench
fixes touch were run again on their own at commit ``e55f7a0``.

.. list-table::
   :header-rows: 1

   * - Check
     - R04 full run (``94f36e5``)
     - later run (``e55f7a0``)
   * - lock, design, size, structure, placement, antenna, grid, crossings,
       equiv, parasitics, electrical, corners, slack, macros, clocks,
       constrained, exceptions, sdc, power, ir, routing, rtl, lvs, drc,
       goals
     - pass
     - not rerun
   * - bench
     - 15 of 16: reset_min failed
     - 16 of 16
   * - coverage
     - not run (a bench run failed)
     - lines 98.6%, branches 97.4%
   * - mutants
     - not run (a bench run failed)
     - pass, 7 survivors
   * - gatesim
     - 16 of 22: resets_mid, reset_min and axi failed on both netlists
     - 22 of 22
   * - record
     - no ``runs/signoff.csv``
     - written with ``--record`` from this layout

Figures of the full run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow / typical / fast
     - 0.795 / 1.806 / 2.154 ns
   * - hold slack, func, fast / slow
     - 0.061 / 0.260 ns
   * - setup and hold slack, shift, slow
     - 14.32 / 0.260 ns
   * - clock latency, skew, slew at typical
     - 1.733 ns, 0.149 ns, 57 ps
   * - mean insertion, fast corner, clk_core / clk_axi
     - 0.723 / 0.716 ns
   * - power, workload run
     - 48.5 mW (clock 15.0, sequential 32.4, switching 8.7)
   * - static IR drop
     - 0.066% (0.80 mV)
   * - die, core
     - 2,460.0 x 1,670.8 um, 2,379.4 x 1,587.6 um
   * - placed cells, cell area, utilization
     - 62,472, 1,195,227 um2, 55.6%
   * - router violations, DRC, LVS
     - 0, 0 (main and extra rules), 13 of 13 items

The three failures and their causes:

* reset_min: the model set fallback from the region enables in force when
  the bench read ERROR, up to 4,000 cycles after a pixel-side event, and a
  commit applied in between made it expect a fallback that the design
  rightly never set. The model now opens one history for each enable set
  the event may have met (``8360a44``).
* resets_mid and axi at gate level: the bench drove the AXI inputs at the
  very edge that samples them. In a zero-delay netlist the clocks reach the
  flops through buffers after the bench has run, so the slave took a read
  before a waiting write, and a core-side read with the core in reset::

     BENCH FAIL read accepted at 11022 before the write at 11030
     BENCH FAIL a core-side read was accepted with the core in reset

  The bench now drives every input 1 ns after the edge through clocking
  blocks (``e55f7a0``). The design was unchanged.

The own checks on this layout: main-pipe latency 5 cycles, four-state reset
clean on RTL and the synthesized netlist, scan shift through all 12 chains
of the final netlist, no TopMetal2 shape, stage margins within 0.2, 0.1 and
0.05 ns. The wire-capacitance correlation meets its mean (-2.4% against
10%) and misses its per-net target: 56.9% of the nets over 20 um lie within
20%, against 90%.
