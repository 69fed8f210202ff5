R08 ECO stage and metal density on the released database
=========================================================

The run took a copy of ``build/mizar_sdp``, ``build/platform`` and
``build/stamps`` as built from the release's flow inputs (unchanged from
``9badf12`` to ``8ca57b9``, with ``5_finish.def`` md5 ``e68b5622`` and
``5_finish.gds`` md5 ``0a9d9fca``). It ran the ECO stage with an empty ECO,
the ECO's own make targets and sign-off configuration, the flow library's
name check, and the new density script. Every tool ran on 2 threads.

ECO stage
---------

A first try ran ``make eco`` in the checkout with ``BUILD_DIR``,
``PLATFORM_DIR`` and ``STAMPS`` pointed at the copy. Make remade the
technology set-up, whose generator had changed in the work tree, redid
synthesis (47,497 cells), the floorplan and the placement, and was stopped
in the clock tree stage. It would have done so with an unchanged set-up
too. The stamps hold the names of their inputs as well as their contents,
and recomputed without writing them they equalled the original folders'
stamps but none of the copy's from synthesis on.

We then exported ``8ca57b9`` into a folder of its own, with the copy under
its ``build/`` in the usual names. There all eight stamps equalled the
copy's, and with ``6_eco.*`` removed ``make eco`` ran the ECO stage alone,
in 19 s::

   ECO: no endpoint fails on the extracted block, so it is written unchanged

``reports/eco/eco.txt`` gives 0 setup and 0 hold endpoints failing and 0
cells changed, and ``6_eco.def`` equals ``5_finish.def`` byte for byte.

The copy's ``platform.tcl`` and ``platform.mk`` still named the views by
absolute path in the original platform folder, which had been remade
meanwhile with fitted wire values in ``setRC.tcl``. The copy's synthesis
through them gave 47,497 cells against the release's 47,536. With both
files pointed at the copy (``make eco -o build/mizar_sdp/5_finish.odb``, so
that the changed platform files redid nothing), the ECO stage gave the same
result, and ``make eco-synth`` gave a netlist equal byte for byte to the
release's, 47,536 cells.

The stage wrote no netlist when nothing failed, so the ECO's equivalence
had no input. ``flow/lib/eco.tcl`` now writes ``6_eco.v`` in that case too,
and it equals ``5_finish.v``. ``make eco-equivalence`` then proved it equal
to the patched copy of the RTL in 4.0 minutes::

   Verdict: EQUIVALENT (exit 0)

Sign-off of the ECO
-------------------

``signoff validate signoff/mizar_sdp.eco.toml``::

   The keys, types and limits are valid. No check was run.

Groups run on the ECO database (``make eco-signoff`` with
``ECO_SIGNOFF_FLAGS=--only ...``, and ``lock`` from the checkout):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design
     - pass, 1 of 1 and 14 of 14
   * - structure, placement, grid, macros
     - pass, 7, 3, 7 and 19 items
   * - equiv
     - pass, 6 of 6 (scan_en and scan_mode at 0)
   * - slack
     - pass, 42 of 42, setup +0.795 ns and hold +0.061 ns, as in R05
   * - frozen
     - error: ``frozen.start is the final layout itself``, since an empty
       ECO leaves ``6_eco.def`` equal to ``5_finish.def``
   * - goals
     - error, as the groups that measure its two figures did not run

Not run on the ECO: the bench, coverage, mutants, gate-level runs, rtl,
crossings, routing, antennas, power, IR drop, DRC, LVS and the timing checks
other than slack, which would judge a layout equal to R05's.

Flow library
------------

``make check-flow-lib`` finds no block name, instance name or outline size
in ``flow/lib``. It fails on 13 places in ``cts.tcl`` that name the clocks
``clk_axi`` and ``clk_core`` (lines 149 to 155, 200, 210 and 235), the
hold-cell count between them and the comments of the balance step::

   FAIL flow/lib/cts.tcl:210: clock clk_axi: [lsort [list $launch $capture]] eq {clk_axi clk_core}} {

This miss stands until ``cts.tcl`` takes the balanced pair from the
block's ``clock.tcl``. ``make check-flow-lib-bad`` passed: the check failed
on the planted ``u_fifo`` line of its copy.

Metal density
-------------

``make density`` on ``5_finish.gds`` (61 s), and the same figures on
``6_eco.gds``. Windows are 800 um square at a 400 um step as the kit's deck
places them (24 on this die), and at every 20 um from the lower-left
corner (3,696). The block carries no metal fill.

.. list-table::
   :header-rows: 1

   * - Layer
     - Global
     - Kit windows, lowest to highest
     - 20 um steps, lowest to highest
     - Kit minimum, window and global
     - Kit maximum, window and global
   * - Metal1
     - 24.5%
     - 20.8 to 29.8%
     - 19.9 to 30.9%
     - 25%, 35%
     - 75%, 60%
   * - Metal2
     - 13.2%
     - 6.0 to 16.2%
     - 5.1 to 19.9%
     - 25%, 35%
     - 75%, 60%
   * - Metal3
     - 15.9%
     - 8.0 to 20.4%
     - 7.0 to 22.4%
     - 25%, 35%
     - 75%, 60%
   * - Metal4
     - 15.5%
     - 6.4 to 20.3%
     - 4.5 to 22.1%
     - 25%, 35%
     - 75%, 60%
   * - Metal5
     - 15.0%
     - 10.9 to 21.0%
     - 10.4 to 21.6%
     - 25%, 35%
     - 75%, 60%
   * - TopMetal1
     - 6.3%
     - 5.6 to 6.8%
     - 5.6 to 7.0%
     - global only, 25%
     - global only, 70%
   * - TopMetal2
     - 0.0%
     - 0
     - 0
     - global only, 25%
     - global only, 70%

No window and no global figure is over a maximum, so the block's own
shapes break no maximum-density rule. Every layer is under its global
minimum, and every window of Metal2 to Metal5 and 9 of the 24 on Metal1
under the window minimum, which the chip's fill must make up.

The kit's own density deck (``run_drc.py --density_only``, 616 s) on the
same GDS gave the same global figures to 0.01 points and no marker of a
maximum. It marked 105 windows under the minimum (all 24 on each of Metal2
to Metal5, the same 9 on Metal1), whose densities the script's equal within
0.01 points. It also gave Activ 29.4% (minimum 35%) and GatPoly 20.4%, which
the script does not judge. On the bad input (``make density-bad``, a
1,000 um layout whose Metal3 fills 90% of the lower-left window) the script
failed as it must::

   FAIL Metal3: kit window at (0.00, 0.00) um holds 90.0%, over the maximum 75.0% (M3Fil.k)

The deck, on that same layout, evaluated only the three windows flush with
the top or right edge and left out the lower-left one, so it passed the
90% window. The script places the deck's windows plus that one.

Not checked
-----------

* A functional ECO: the ECO stage has no place for edits to the routed
  database, and no trial ECO was routed.
* The frozen check on a changed layout, and the whole sign-off run on the
  ECO.
* Density after fill, and how the chip's windows fall over the block.
  Activ and GatPoly are given as the deck reported them, not judged.
* ``make eco-views`` and the read-back of the ECO's views.
