Mizar-SDP wire correlation report
=================================

The layout stages of Mizar-SDP repair timing on estimated wires: at
placement from the cells' positions, and from the clock tree on from the
global route. Sign-off times the extracted layout. This report compares the
global-route estimate of each net's wire capacitance with the sign-off
extraction, gives the per-layer values that the estimate uses and where
they come from, and gives the stage margins that the repairs allow for the
difference. Every figure names its run. The runs are recorded in ``runs/``.

Method
------

The estimate is the layout tool's ``estimate_parasitics -global_routing``
on the route stage's database (``4_route``), with the per-layer values of
the technology set-up (``setRC.tcl`` in ``build/platform``). It prices each
layer's length of a net at that layer's capacitance per um. The extraction
is the sign-off command's typical-corner SPEF of the finished block
(OpenRCX with the kit's ``IHP_rcx_patterns.rules``, which hold one model,
on the DEF). Both count the wire's capacitance alone, coupling included,
without pin capacitance.

The specification asks for two targets:

* the mean: the summed estimate over every net within 10% of the summed
  extraction;
* per net: 90% of the nets over 20 um within 20% of extraction, where a
  net's length is its global-route length (``report_wire_length
  -global_route``).

``make check-correlation`` measures both (``scripts/checks``). It fails on a
missing database or SPEF and on its bad input (``make
check-correlation-bad``).

``make correlation-data`` and ``make correlation-diagnosis``
(``scripts/correlation``) split each net's ratio, estimate over extraction,
into a length part (the estimate over the detailed route's lengths, both
priced at the same values) and a C per um part (the detailed route's
lengths at those values, over extraction). The estimate's own length on
each layer comes from five more estimates, each with 1 fF/um on one layer
and next to nothing on the others.

Layer values
------------

``scripts/correlation/fit_layer_rc.py`` (``make fit-layer-rc``) fits the
values to one run's extraction and writes ``flow/mizar_sdp/layer_rc.tcl``,
which the technology set-up takes in place of the kit's values, each with
its run, commit and residual. The set-up itself is still generated from the
installed kit at build time.

* Capacitance is fitted by least squares on the relative error of each
  signal net's wire capacitance, against the estimate's own length on each
  layer, over the signal nets with over 20 um of global route. We use the
  estimate's lengths, not the detailed route's, because the values serve
  the estimate: the detailed route runs a median 1.21 times the estimate's
  length (R10d), and the values carry that. Nets that a first fit misses by
  more than a factor of two (201 of 41,994) are left out of the second.
* Resistance is fitted the same way on each net's resistor sum, against its
  detailed-route lengths and via count, since the global route's via
  counts do not follow the detailed route's. Via1 to Via4 take one value.
* Metal1 keeps the kit's value, as it carries pin shapes and no routed
  wire. TopMetal1 and TopMetal2 carry no signal wire.
* Clock nets take the same values, because the estimate prices every net by
  its layers. Their residual is listed below.

Fitted to run R10d (commit ``5a7e430``), in use from commit ``8ee9aab``:

.. list-table::
   :header-rows: 1

   * - Layer
     - C (fF/um)
     - Kit C (fF/um)
     - C on detailed-route lengths (fF/um)
     - R (ohm/um)
     - Kit R (ohm/um)
     - C residual, nets mostly on the layer
   * - Metal2
     - 0.1312
     - 0.1691
     - 0.1129
     - 0.428
     - 2.535
     - median +2.2%, 80% within 20%
   * - Metal3
     - 0.1433
     - 0.1828
     - 0.1194
     - 0.462
     - 1.543
     - median -5.7%, 88% within 20%
   * - Metal4
     - 0.1390
     - 0.1665
     - 0.1210
     - 0.448
     - 0.631
     - median -7.7%, 93% within 20%
   * - Metal5
     - 0.1310
     - 0.0857
     - 0.1069
     - 0.445
     - 0.684
     - median -4.9%, 97% within 20%

The via resistance is 20.1 ohm (kit estimate 2 ohm, technology LEF 20 ohm).
Over all fitted nets the capacitance residual has a median of -3.5% with
90% within 20%, and the resistance residual +0.2% with 99% within 20%. On
the clock nets the capacitance residual is +4.2%, with 94% within 20%.

Layout for the estimate
-----------------------

Two layout choices make one value a layer enough (R10):

* The cells spread evenly over the core (``place_density uniform``), so
  that no wire runs through an empty band along a core edge.
* Every signal net keeps twice the layers' spacing (``signal_spacing``),
  except the nets on SRAM pins, which stand closer than the rule allows.
  Coupling then stays small and alike from net to net: the extracted C per
  um of nets on one layer spans 0.097 to 0.131 fF/um on Metal2 (10th to 90th
  percentile, R11), where it spanned 0.092 to 0.151 with the default rule
  (R05).

Results
-------

Record run R11 (commit ``9e6ece3``), whose layout equals R10f's:

.. code-block:: text

   PASS mean: -4.8%, limit 10%
   PASS nets: 90.6% of 45,640 nets over 20 um within 20%, at least 90%

By global-route length, pins and net type. Length and C per um are the two
parts of each net's ratio at the values in use, which carry the detailed
route's lengthening, so their medians sit near 0.82 and 1.16 while their
product sits near 1:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Within 20%
     - Length part within 20%
     - C per um part within 20%
   * - 20 to 50 um
     - 12,913
     - 85.3%
     - 70.8%
     - 74.6%
   * - 50 to 100 um
     - 12,215
     - 89.7%
     - 66.8%
     - 64.8%
   * - 100 to 200 um
     - 11,888
     - 94.1%
     - 61.0%
     - 68.5%
   * - 200 to 300 um
     - 3,614
     - 93.8%
     - 53.4%
     - 65.5%
   * - 300 to 600 um
     - 3,179
     - 95.3%
     - 44.7%
     - 67.3%
   * - over 600 um
     - 1,831
     - 97.1%
     - 34.6%
     - 63.7%
   * - 2 pins
     - 15,966
     - 86.2%
     - 71.2%
     - 67.4%
   * - signal
     - 41,892
     - 90.3%
     - 59.6%
     - 67.1%
   * - clock
     - 3,748
     - 94.4%
     - 95.8%
     - 87.2%

By the layer that holds most of a net's detailed route:

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets
     - Within 20%
     - Global route (m)
     - Estimate (m)
     - Detailed route (m)
     - Extracted C per um, 10th / 50th / 90th percentile (fF/um)
   * - Metal2
     - 12,197
     - 86.5%
     - 1.383
     - 0.839
     - 1.059
     - 0.097 / 0.110 / 0.131
   * - Metal3
     - 17,104
     - 91.1%
     - 1.917
     - 1.099
     - 1.313
     - 0.102 / 0.116 / 0.128
   * - Metal4
     - 9,842
     - 91.7%
     - 2.025
     - 1.145
     - 1.408
     - 0.107 / 0.120 / 0.135
   * - Metal5
     - 6,497
     - 95.6%
     - 1.790
     - 1.107
     - 1.381
     - 0.100 / 0.109 / 0.120

The lengths are summed over the nets of the per-net target. The C per um
percentiles are of nets over 40 um with 80% or more of their length on the
layer.

Release 2.0
-----------

Release 2.0's layouts use the same values. The per-net figure sits within
half a point of the target and moves with the placement:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Nets over 20 um
     - Within 20%
     - Mean
   * - R28
     - ``d63e4f8``
     - 44,674
     - 90.4%
     - -4.6%
   * - R29
     - ``c7a451b``
     - 44,594
     - 89.9%
     - -4.3%
   * - R30
     - ``ea3e992``
     - 45,086
     - 90.4%
     - -4.4%

R28's figures are those of its layout rebuilt at its commit. On R29 the
values were at their best: every layer's capacitance scaled by 0.98 or
1.02 gave 89.6%, a fit to R29's own extraction left only 78% of its fitted
nets within 20% (Metal5 fell to 0.083 fF/um), and the router's estimate
from the extraction rules gave 84.6%. The nets that miss split evenly
between estimates over and under extraction (2,408 and 2,097 in R29), and
they gather in the tiles where the global route is most crowded. In R29
three tiles of the column from x 1,500 to 1,750 um, round the blenders,
held 81% of their nets within 20%, where R28's held 89 to 92% and most
other tiles 88 to 94%. R30 holds 82 to 86% there and meets the target on
the other tiles. A trial with routability-driven placement (R30a), which
lowered the placer's crowding, moved the tree's balance past the gated
latency bound at the fast corner, so it was not routed.

What limits the per-net figure
------------------------------

* The detailed route's lengthening of spaced wires. It is a median of 1.21
  times the estimate's length, but it differs from net to net and by
  length: 1.15 on nets of 20 to 50 um and 1.28 over 400 um (R10c). The
  values carry its mean, so short nets read high and long ones low.
* Short nets: of the nets with 20 to 50 um of global route, and of the
  two-pin nets, 85 to 86% are within 20%.
* The 1,945 nets on SRAM pins, which keep the default spacing and the wider
  coupling spread that comes with it.

With the default spacing, fitted values reach 78 to 79% (R10a, R10b),
because coupling between wires at minimum spacing spreads the C per um of
nets on one layer by a factor of 1.6 to 2.

Stage margins
-------------

Each stage's setup slack over the 200 worst endpoints at the slow corner is
compared with sign-off's slack at the same endpoints (``make
check-stage-margins``). A stage may read optimistic by at most its margin,
which the clock-tree and global-route repairs also take as their setup
targets. The margins are set in ``flow/mizar_sdp/setup.tcl``, and release
2.0 raises the clock tree stage's to 0.25 ns (``release_2.tcl``).

Sign-off's slow extraction carries 1.12 times the typical capacitance and
its fast one 0.88 times. Release 2.0's stages estimate wires with the same
scale for the corner that each step judges (``wire_values_by_corner``).
Before that, paths whose delay lies mostly in wires read too well: in R29
the blender's telltale registers fed from the scaler's queue
(``u_core.u_pipe.g_channel[1].u_blend.tell_part``), through weak drivers
on 30 to 50 fF nets, read 0.370 ns over sign-off at the clock tree stage.
R29's databases timed again on the slow values read +0.211, +0.217 and
+0.120 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin (ns)
     - Largest, stage over sign-off (ns): R10f, R29, R30
     - Mean (ns), R30
   * - placement
     - 0.30
     - +0.247, +0.295, +0.280
     - +0.081
   * - clock tree
     - 0.15, 0.25 in release 2.0
     - +0.066, +0.370, +0.083
     - +0.010
   * - global route
     - 0.25
     - +0.127, +0.260, +0.084
     - +0.002

In R30 the largest differences are at the icon fetch registers at
placement (``u_core.u_tt.u_fetch.icon_q``), which is timed with ideal
clocks, and at the blender's telltale registers at the clock tree and
global route stages.
