Mizar-SDP ECO procedure
=======================

An ECO changes the released block in place. Chip integration already holds
release 1.0's pins, outline, clock trees and supply straps, so a change of
function after release 1.0 is made on its routed database and never by a
new layout. Release 1.1 is such an ECO: the fixes of the line skip after a
restart and of the discard after an early ``in_eol`` (design review R3-1 and
R3-2), run R16d, judged in runs R17 and R18.

Sources
-------

The repository's RTL, bench and model are release 1.1's. Release 1.0's RTL
is the repository's with ``rtl.patch`` reversed, and the layout stages
build release 1.0 from that copy:

.. list-table::
   :header-rows: 1

   * - Build
     - RTL
     - Made by
   * - ``build/mizar_sdp/base_sources``
     - release 1.0 (commit ``a07e942``), the RTL of the released netlist
       ``5_finish.v``
     - ``eco_sources.py``, which copies the RTL files of ``design.json`` and
       reverses ``rtl.patch`` on the copy
   * - ``build/mizar_sdp/synth``, ``1_floorplan`` to ``5_finish``
     - release 1.0
     - the layout stages, as released
   * - ``build/mizar_sdp/eco_synth``
     - release 1.1, the repository's
     - ``make eco-synth``, for the ECO's equivalence and sign-off
   * - ``build/mizar_sdp/6_eco``
     - release 1.1
     - the ECO stage: ``5_finish`` with the netlist edit

``make check-base`` compares the rebuilt ``5_finish.def`` with the digest
of release 1.0's in ``release_1.0.md5`` (run R12), so a clean checkout is
seen to start from the released layout. ``rtl.patch`` is generated from git
by ``make eco-patch`` after each RTL change.

Steps of an ECO
---------------

#. Change the RTL and the bench in the repository, run the bench, and run
   ``make eco-patch``.
#. Write the netlist edit in ``flow/mizar_sdp/eco_edit.tcl``. It finds its
   cells and nets by name, with the ECO stage's procedures
   (``eco_inst``, ``eco_pin_net``, ``eco_new_net``, ``eco_add_cell``,
   ``eco_connect``, ``eco_sweep``), adds and rewires only the cells of the
   fix, and says by each edit which RTL statement it implements. A
   register's old next-state net is read from its D pin and kept, and the
   new terms go in front of the pin. Where an old term must go, its input
   is tied off and the old gates stay (release 1.0's skip), or the loads of
   a register move to a new net that adds the term (``abort``). A new flop
   joins a scan chain right ahead of a flop of the same clock. A net that
   must cross a macro is driven by a gate of at least twice the minimum
   drive, anchored beside the group it starts from by one of its inputs.
#. ``make eco`` runs the ECO stage. It places each new cell at the mean
   place of the cells it connects to and legalizes it with every other cell
   locked, routes the changed nets inside an incremental global route
   (detailed route up to three calls while violations remain), puts the
   fill back and extracts the DEF as sign-off does. It fails where an
   unchanged cell moved, a router or antenna violation remains or an
   endpoint fails afterwards.
#. ``make eco-equivalence`` proves ``6_eco.v`` equal to the repository's
   RTL, with the inner stages of ``eco_synth``. Only exit 0 passes.
#. ``make signoff`` judges ``6_eco`` with ``signoff/mizar_sdp.toml``,
   whose ``[frozen]`` table names the changed registers and added flops
   under ``except``, and runs the own checks on it.

The ECO stage also repairs timing where endpoints fail on the finished
block's extraction (margins and delay cell in ``flow/mizar_sdp/eco.tcl``).

Records of the stage
--------------------

.. list-table::
   :header-rows: 1

   * - File in ``build/mizar_sdp/reports/eco``
     - Contents
   * - ``eco.txt``
     - cells added, removed, resized and moved, nets routed again, wire
       length before and after, detailed route calls and violations left,
       failing endpoints before and after, times
   * - ``eco_cells.txt``, ``eco_nets.txt``
     - each changed cell with its master and place, each net routed again
       with its length
   * - ``timing_before.txt``, ``timing_after.txt``
     - endpoints, failing endpoints, worst slack and TNS of every scene and
       group
   * - ``scan_chains.txt``
     - the chains traced back from every scan flop to its ``scan_in`` port,
       which the scan-shift check reads
   * - ``6_eco_cells.png``
     - the ECO's cells and nets over the placement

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
   * - ``make eco``
     - the ECO stage on ``5_finish``
   * - ``make eco-patch``
     - ``rtl.patch`` from git, against release 1.0
   * - ``make eco-synth``
     - synthesis of the repository's RTL
   * - ``make eco-equivalence``
     - ``6_eco.v`` against the repository's RTL
   * - ``make check-base``, ``make check-base-bad``
     - the rebuilt ``5_finish.def`` against release 1.0's, and its bad case
   * - ``make check-flow-lib``, ``make check-flow-lib-bad``
     - the flow library names no part of the block, and its bad case
