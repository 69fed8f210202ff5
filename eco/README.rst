Mizar-SDP ECO procedure
=======================

An ECO changes the released block in place. Chip integration already holds
release 1.0's pins, outline, clock trees and supply straps, so a change of
function after release 1.0 is made on its routed database and never by a
new layout. Release 1.1 is such an ECO: the fixes of the line skip after a
restart and of the discard after an early ``in_eol`` (design review R3-1 and
R3-2), run R16d, judged in runs R17 and R18. Release 1.2 is a second ECO,
made on release 1.1's routed database in a stage of its own: the fixes of
the fetch's descriptor set at a sample point that comes during a fill of
its own frame (R4-1, R4-2), of the x count's wrap on a long line (R4-3)
and of the regions' forced flags after a frame without a frame end (R4-5),
runs R20 and R22, judged in runs R22 and R23.

Release 2.0 is a new layout from synthesis, inside release 1.2's pins and
straps, and not an ECO of it. Its last slew and timing misses on the
extraction are repaired by a timing ECO with no netlist edit
(``6_timing`` from ``5_finish``, settings ``flow/mizar_sdp/timing.tcl``),
which is release 2.0's released stage. It needs none of the ECO scripts
and patches below. They stay in the repository and run at commit
``f692643``, the last one whose build ran them: ``make release-1.2-block``
checks that commit out in a worktree under ``build/release_1.2_tree``,
with a build folder of its own, and runs ``make RELEASE=1.2 eco2 views``
and ``make release-1.2`` there. That rebuilds release 1.0 from the
commit's RTL with ``eco/rtl.patch`` reversed, then ECO 1 and ECO 2, each
checked against its digest, and the pin table against ECO 2's block.
Release 2.0's ``frozen`` check and model comparison read that block. To
sign release 1.2 off again, check out its tag ``mizar-sdp-1.2`` (or commit
``6c6f95a``) and run ``make signoff``; that commit's configuration reads
the flow platform's cell Liberty, and run R26 gives the same layout's
figures on the kit's. Release 1.2's own RTL, which release 2.0's RTL
checks read, comes from ``eco/release_1.2.patch`` reversed (``make
release-1.2-rtl``), and that patch is written again from git after each
RTL change (``make release-1.2-patch``).

.. list-table::
   :header-rows: 1

   * - ECO
     - Stage
     - Starts from
     - Settings and edit
     - Spacing rule, held wires
   * - 1 (release 1.1)
     - ``6_eco``
     - ``5_finish``
     - ``flow/mizar_sdp/eco.tcl``, ``eco_edit.tcl``
     - off, so that release 1.1's layout is rebuilt exactly
   * - 2 (release 1.2)
     - ``7_eco2``
     - ``6_eco``
     - ``flow/mizar_sdp/eco2.tcl``, ``eco2_edit.tcl``
     - on, and the new cells keep off clock, port, reset and scan enable
       nets

Sources
-------

In the rebuild at commit ``f692643``, release 1.0's RTL is that commit's
with ``rtl.patch`` reversed, and the layout stages build release 1.0 from
that copy. The folders are under the worktree's ``build/release_1.2``:

.. list-table::
   :header-rows: 1

   * - Build
     - RTL
     - Made by
   * - ``mizar_sdp/base_sources``
     - release 1.0 (commit ``a07e942``), the RTL of the released netlist
       ``5_finish.v``
     - ``eco_sources.py``, which copies the RTL files of ``design.json`` and
       reverses ``rtl.patch`` on the copy
   * - ``mizar_sdp/synth``, ``1_floorplan`` to ``5_finish``
     - release 1.0
     - the layout stages, as released
   * - ``mizar_sdp/eco_synth``
     - the commit's
     - ``make eco-synth``, for the ECO's equivalence and sign-off
   * - ``mizar_sdp/6_eco``
     - release 1.1
     - the first ECO stage: ``5_finish`` with the netlist edit
   * - ``mizar_sdp/7_eco2``
     - release 1.2
     - the second ECO stage: ``6_eco`` with its netlist edit

Release 2.0 is proved against release 1.2's RTL (power plan, Equivalence
with release 1.2). That RTL is the repository's with ``release_1.2.patch``
reversed, in ``build/mizar_sdp/release_1_2_sources``, so neither git
history nor another checkout is needed. ``make release-1.2-patch``
regenerates the patch from git after each RTL change, like ``make
eco-patch``. ``make check-release-1.2`` compares the rebuilt tree with the
RTL of commit ``70e80ab`` file by file, and fails where that commit is not
in the clone's history.

``make check-base`` compares the rebuilt ``5_finish.def`` with the digest
of release 1.0's in ``release_1.0.md5`` (run R12), and ``make check-eco1``
the rebuilt ``6_eco.def`` with release 1.1's in ``release_1.1.md5`` (run
R17), so a clean checkout is seen to start from the released layouts.
``rtl.patch`` (``make eco-patch``) holds every change from release 1.0 to
commit ``f692643``, so that reversing it on that commit's RTL gives release
1.0's RTL. It is not written again for later RTL, since the rebuild runs
at that commit.

Steps of an ECO
---------------

#. Change the RTL and the bench in the repository, run the bench, and run
   ``make eco-patch``.
#. Write the netlist edit in the ECO's edit script (``eco2_edit.tcl`` for
   release 1.2). It finds its cells and nets by name, with the ECO stage's
   procedures (``eco_inst``, ``eco_q``, ``eco_d``, ``eco_gate``,
   ``eco_drive_d``, ``eco_loads``, ``eco_move_loads``, ``eco_add_flops``,
   ``eco_connect``, ``eco_sweep``), adds and rewires only the cells of the
   fix, and says by each edit which RTL statement it implements. A
   register's old next-state net is read from its D pin and kept, and the
   new terms go in front of the pin. Where an old term must go, its input
   is tied off and the old gates stay (release 1.0's skip), or the loads of
   a register move to a new net that adds the term (``abort``). A new flop
   joins a scan chain right ahead of a flop of the same clock. A net that
   must cross a macro is driven by a gate of at least twice the minimum
   drive, anchored beside the group it starts from by one of its inputs.
   Where a register's load enable changes and a buffer tree carries the
   old one, the tree's branches move to the new enable, and the loads on
   them that are not the register's go back to the old net (release 1.2's
   fetch set).
#. ``make eco2`` (``make eco`` for ECO 1) runs the ECO stage. It places
   each new cell at the mean place of the cells it connects to and
   legalizes it with every other cell locked, routes the changed nets
   inside an incremental global route (detailed route up to three calls
   while violations remain), puts the fill back and extracts the DEF as
   sign-off does. In ECO 2 the changed nets take the signal spacing and
   every other net keeps its wires, but for the nets whose wire lies over a
   new cell. It fails where an unchanged cell moved, a held net's wiring
   changed, a router or antenna violation remains or an endpoint fails
   afterwards.
#. ``make eco-equivalence`` proves the last ECO's netlist (``FINAL``,
   ``7_eco2.v``) equal to the repository's RTL, with the inner stages of
   ``eco_synth``. Only exit 0 passes.
#. ``make signoff`` builds release 1.0, ECO 1 and ECO 2 in turn and judges
   the layout that ``signoff/mizar_sdp.toml`` names, whose ``[frozen]``
   table names the changed registers and added flops under ``except``, and
   runs the own checks on it. For release 1.2 its ``def`` and ``gds`` name
   ``7_eco2``, and ``[frozen]`` starts from release 1.1's ``6_eco.def`` and
   excepts the registers and flops of ECO 2 alone.

The ECO stage also repairs timing where endpoints fail on the extraction of
the stage it starts from (margins and delay cell in the ECO's settings).

Records of the stage
--------------------

.. list-table::
   :header-rows: 1

   * - File in ``build/mizar_sdp/reports/eco`` (``reports/eco2``)
     - Contents
   * - ``eco.txt``
     - cells added, removed, resized and moved, nets routed again, nets
       given the spacing rule, held and cleared, nets routed again and other
       nets whose wiring changed, wire length before and after, detailed
       route calls and violations left, failing endpoints before and after,
       times
   * - ``moved_nets.txt``
     - the cleared nets, and the nets whose wiring changed although they
       were not routed again
   * - ``eco_cells.txt``, ``eco_nets.txt``
     - each changed cell with its master and place, each net routed again
       with its length
   * - ``timing_before.txt``, ``timing_after.txt``
     - endpoints, failing endpoints, worst slack and TNS of every scene and
       group
   * - ``scan_chains.txt``
     - the chains traced back from every scan flop to its ``scan_in`` port,
       which the scan-shift check reads
   * - ``6_eco_cells.png`` (``7_eco2_cells.png``)
     - the ECO's cells and nets over the placement, where the edit adds
       cells

Sign-off of the ECO
-------------------

The ``[frozen]`` table keeps the ports, pin shapes, pin order, outline,
logic and clock trees of release 1.0, and every shape on TopMetal1 and
TopMetal2. A timing ECO may only resize cells, add buffers and delay cells
and reroute signal wires. A functional ECO changes logic, so its changed
registers, and its added flops, which the clock trees gain as sinks, go
under ``except`` with their reason.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make eco``, ``make eco2``
     - ECO 1 on ``5_finish``, ECO 2 on ``6_eco``
   * - ``make eco-patch``
     - ``rtl.patch`` from git, against release 1.0
   * - ``make eco-synth``
     - synthesis of the repository's RTL
   * - ``make eco-equivalence``
     - the netlist of ``FINAL`` against the repository's RTL
   * - ``make check-base``, ``make check-base-bad``
     - the rebuilt ``5_finish.def`` against release 1.0's, and its bad case
   * - ``make check-eco1``, ``make check-eco1-bad``
     - the rebuilt ``6_eco.def`` against release 1.1's, and its bad case
   * - ``make release-1.2-patch``
     - ``release_1.2.patch`` from git, against release 1.2
   * - ``make release-1.2-rtl``
     - release 1.2's RTL rebuilt from the patch
   * - ``make check-release-1.2``, ``make check-release-1.2-bad``
     - the rebuilt RTL against commit ``70e80ab``, and its bad case
   * - ``make check-flow-lib``, ``make check-flow-lib-bad``
     - the flow library names no part of the block, and its bad case
