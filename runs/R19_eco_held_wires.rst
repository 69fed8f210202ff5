R19 ECO stage with the signal spacing and held wires
====================================================

Release 1.1's ECO left two weaknesses. Its new nets kept the default
spacing, while every other signal net carries the block's signal spacing
(twice the spacing on Metal2 to Metal5). And the router moved neighbouring
wires to make way for the 113 nets that it routed again, so that 1,263
other nets came out with changed wiring. A second ECO for release 1.2 will
start from release 1.1's routed block, so flow library 1.2.0 adds two
settings to the ECO stage, ``eco_spacing_rule`` and ``eco_keep_wires``, and
a second ECO stage, ``7_eco2``, turns them on.

We tested them on release 1.1's own edit (``eco_edit.tcl``), run from
release 1.0's ``5_finish`` in a scratch build beside the project's, with
``flow/mizar_sdp/eco.tcl`` and both settings at 1, on 8 threads (flow
library at ``e0de8e1``). Two runs gave the same DEF. The project's build at the same commit redid every
layout stage once, since the ECO scripts now count for the ECO stages
alone. Release 1.0 came back with its digest, and ECO 1 with both settings
off rebuilt release 1.1's layout exactly::

   PASS release 1.0: build/mizar_sdp/5_finish.def 51617654613dc99841763fa548ebd7f6, release 1.0 51617654613dc99841763fa548ebd7f6
   PASS release 1.1: build/mizar_sdp/6_eco.def 952909ed20c296e53dfa1cca1e6f794f, release 1.1 952909ed20c296e53dfa1cca1e6f794f

Held wires
----------

The router moves other nets' wires whatever their wire type or
``dont_touch``, but it leaves a special net's special wires alone. The
stage therefore makes every net that it does not route again a special net
for the detailed route, with a special wire for each shape of its wire, and
detaches the net's own wire meanwhile. After the route the special wires
are removed and each wire is attached to its net again. The stage does
this itself on its database, in under a second for 62,584 nets. Routed
wires cannot be read back from a DEF into a loaded database (the
incremental DEF reader takes no routing), and holding the wires in the
stage itself needs no such splice.

The first try held every other net and stopped in the router: 22 pins of
new cells had no access point, since the held wires of other nets ran over
them on Metal1 and Metal2. The stage now routes again the nets with wire on
the lowest routing layer or below within one track of a new or resized
cell, and lists them as cleared. With no margin 63 nets were cleared, with
one track 90 and with two tracks 120, and all three routed clean. We kept
one track.

Results
-------

.. list-table::
   :header-rows: 1

   * - Release 1.1's edit
     - Both settings off (release 1.1)
     - Both settings on
   * - detailed route calls, time
     - 2, 391 s
     - 1, 24 s
   * - stage time
     - 471 s
     - 107 s
   * - nets routed again
     - 113
     - 203 (113 changed, 90 cleared)
   * - nets routed again that take the signal spacing
     - 0
     - 73, every new net among them
   * - existing nets routed again whose wiring changed
     - 40
     - 128
   * - other nets whose wiring changed
     - 1,263
     - 0
   * - wire added
     - 12,912 um
     - 10,762 um
   * - router and antenna violations
     - 0
     - 0
   * - worst setup, slow corner (stage's timing)
     - +0.695 ns
     - +0.696 ns
   * - worst hold, fast corner (stage's timing)
     - +0.064 ns
     - +0.064 ns
   * - failing endpoints, every scene
     - 0
     - 0

The stage's record of the run with both settings on:

.. code-block:: text

   nets_rerouted 203
   nets_spacing_rule 73
   nets_held 62584
   nets_cleared 90
   rerouted_nets_moved 128
   other_nets_moved 0
   detailed_route_calls 1
   router_violations 0
   hold_wires_s 0.8
   detailed_route_s 24.0

``scripts/reports/route_changes.py``, which compares the DEF texts, agrees:
``128 routed differently, of which 128 intended and 0 moved by the router``.
On release 1.1's own layout it counts 1,269 other nets, six more than the
stage, whose shapes are the same but written in another order. The netlist
``6_eco.v`` and every cell's place equal release 1.1's, since only the
route differs.

All 68 new nets of the edit in the DEF carry ``NONDEFAULTRULE
signal_spacing``. Where the router cannot keep a rule's spacing it writes
the wire at the default spacing (``TAPER``): 330 of the new nets' 9,183 um
(3.6%), against 6.6% of the rule's wire in the route stage.

The check of held wires was seen to fail once. An edit that also destroyed
the wire of ``net1000``, which it leaves alone otherwise, stopped the
stage::

   ECO: wiring changed on 128 nets routed again and 1 other nets
   ERROR: wiring changed on 1 nets that hold their wires, listed in .../reports/eco/moved_nets.txt

The router's own count stayed at 0 there, since a special net left open is
not counted, and no endpoint failed.

Sign-off of the test layout
---------------------------

The sign-off command ran ``slack``, ``lvs`` and ``drc`` on the test's DEF
and a GDS merged from it, with the project's configuration. The first
``drc`` was killed while two other DRC runs shared the machine, and it
passed when run again alone (36 minutes).

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 (R17)
     - Both settings on
   * - slack, worst setup (func, slow)
     - +0.731 ns
     - +0.729 ns
   * - slack, worst hold (func, fast)
     - +0.078 ns
     - +0.078 ns
   * - lvs
     - pass
     - pass, 13 of 13 items
   * - drc
     - pass
     - pass, 3 of 3 items (density not checked)

ECO 2
-----

``7_eco2`` ran on the rebuilt ``6_eco`` with its edit that changes nothing:
76 s, no net routed again, and ``7_eco2.def`` equals ``6_eco.def``.

Not checked: ``make signoff`` from a clean checkout through ``7_eco2``, the
rest of sign-off on the test layout (``frozen``, ``antenna`` and the
others), and the held wires on an edit that resizes cells or on delay
cells of a timing repair. The views, the scan-shift check and the
TopMetal2 check passed on ``7_eco2``.
