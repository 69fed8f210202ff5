Runs
====

One row per run that decided something. Slack figures are at the slow
corner (1.08 V, 125 C) with 5% OCV and the specification's uncertainty;
before the clock tree the clocks are ideal and wires are estimated.
``runs/signoff.csv`` holds the figures that the sign-off command's record
check compares; it is written by ``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Record
   * - R01
     - ``dbf7064`` to ``6d86df3``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 994,572 (16 regions), 897,428 (12)
     - R01 trial synthesis
   * - R02
     - ``04e345d``
     - placement
     - 0.000 (clk_core +0.333)
     - 0.000
     - +0.78
     - 27 edges at placement estimate
     - not routed
     - 1,094,981 placed
     - R02 first placement
   * - R03
     - ``c616c66`` stages, RTL before ``ab23f46``
     - detailed route, sign-off
     - 0.000 (clk_core +0.739)
     - 0.000
     - +0.012
     - 0
     - 0
     - 1,179,837
     - R03 first full pass and sign-off
   * - R04
     - ``94f36e5``, bench ``e55f7a0``
     - sign-off
     - 0.000 (+0.795)
     - 0.000
     - +0.061
     - 0
     - 0
     - 1,195,227
     - R04 second sign-off run
   * - R05
     - ``9badf12``
     - sign-off from a clean checkout
     - 0.000 (+0.795)
     - 0.000
     - +0.061
     - 0
     - 0
     - 1,195,227
     - R05 release run from a clean checkout
   * - R06
     - ``bff4727`` to ``344b757``
     - bench, mutants, proofs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - R06 mutant survivors
   * - R07
     - ``836c19d``, R05 layout
     - views and read-back
     - 0.000 (+0.770 flat)
     - 0.000
     - +0.045
     - n/a
     - n/a
     - 1,195,227
     - R07 hand-off views
   * - R08
     - ``8ca57b9``, R05 layout
     - ECO stage, density
     - 0.000 (+0.795)
     - 0.000
     - +0.061
     - n/a
     - n/a
     - 1,195,227
     - R08 ECO stage and metal density
   * - R09
     - ``9badf12``, R05 layout
     - correlation diagnosis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - R09 correlation diagnosis
   * - R10a to R10f
     - ``112d07a`` to ``18e4099``
     - finish (own extraction); R10d to R10f sign-off timing
     - 0.000 (finish +0.552 to +0.714)
     - 0.000
     - +0.030 to +0.071
     - 0 (4 and 1 in two tries between R10c and R10d)
     - 0
     - 1,172,634 (R10a) to 1,190,825
     - R10 correlation attempts
   * - R11
     - ``9e6ece3``
     - sign-off from a clean checkout, with record
     - 0.000 (+0.730)
     - 0.000
     - +0.079
     - 0
     - 0
     - 1,189,851
     - R11 record run
   * - R12
     - ``a07e942``
     - release run from a clean checkout, record compared
     - 0.000 (+0.730)
     - 0.000
     - +0.079
     - 0
     - 0
     - 1,189,851
     - R12 release run
   * - R13
     - ``2e5f9bd``
     - functional ECO 1 on release 1.0's layout, from a clean checkout
     - 0.000 (+0.695, the stage's own timing)
     - 0.000
     - +0.068
     - 0
     - 0
     - 1,190,332
     - R13 ECO
   * - R14
     - ``428f61f``
     - release 1.1 run from a clean checkout, with record
     - 0.000 (+0.730)
     - 0.000
     - +0.088
     - 0
     - 0
     - 1,190,332
     - R14 release run
   * - R15
     - ``93cadcf``
     - sign-off of R14's build, record compared
     - 0.000 (+0.730)
     - 0.000
     - +0.088
     - 0
     - 0
     - 1,190,332
     - R14 release run

   * - R16a
     - ``b0ebf2b`` RTL, first edit
     - functional ECO 2 on release 1.0's layout
     - 0.000 (+0.695, the stage's own timing)
     - 0.000
     - +0.068
     - 0
     - 171 router, 2 antenna
     - n/a
     - R16 ECO
   * - R16b
     - edit with anchored crossing gates
     - functional ECO 2
     - -1.493
     - -85.508
     - +0.068
     - 0
     - 0
     - n/a
     - R16 ECO
   * - R16c
     - ``31c67d9``
     - functional ECO 2, stopped during sign-off
     - 0.000 (+0.695, the stage's own timing)
     - 0.000
     - +0.068
     - 0
     - 0
     - n/a
     - R16 ECO
   * - R16d
     - ``a2be4b3``
     - functional ECO 2
     - 0.000 (+0.695, the stage's own timing)
     - 0.000
     - +0.068
     - 0
     - 0
     - 1,190,850
     - R16 ECO
   * - R17
     - ``a2be4b3``
     - release 1.1 run from a clean checkout, with record
     - 0.000 (+0.731)
     - 0.000
     - +0.078
     - 0
     - 0
     - 1,190,850
     - R17 release run
   * - R18
     - ``29a6bc4``
     - sign-off of R17's build with ``--release``, record compared
     - 0.000 (+0.731)
     - 0.000
     - +0.078
     - 0
     - 0
     - 1,190,850
     - R17 release run
   * - R19
     - ``e0de8e1``
     - release 1.1's edit with the signal spacing and held wires, in a
       scratch build
     - 0.000 (+0.696, the stage's own timing)
     - 0.000
     - +0.064
     - 0
     - 0
     - 1,190,850
     - R19 ECO stage with the signal spacing and held wires
   * - R20
     - ``0160be6``
     - ECO 2 on release 1.1's ``6_eco`` (``7_eco2``), stage's own timing
     - 0.000 (+0.679)
     - 0.000
     - +0.064
     - 0
     - 0
     - n/a
     - R20 functional ECO 2 of release 1.2
   * - R21
     - ``30c41d4``
     - clean checkout, release 1.0, ECO 1 and ECO 2 (R20b), views and
       ``make signoff --record``: SIGNOFF PASS, 30 checks
     - 0.000 (+0.728)
     - 0.000
     - +0.078
     - 0
     - 0
     - 1,191,221
     - R21 record run of release 1.2
   * - R22
     - ``d3aef41``
     - ECO 2 again from ``6_eco`` with the region checkers' fix (R4-5) and
       protected nets, views and ``make signoff --record`` in the working
       build: SIGNOFF PASS, 30 checks
     - 0.000 (+0.729)
     - 0.000
     - +0.078
     - 0
     - 0
     - 1,191,237
     - R22 ECO 2 with the region checkers' fix
   * - R23
     - ``6c6f95a``
     - clean checkout, release 1.0, ECO 1 and ECO 2, views and ``make
       signoff --release``: SIGNOFF PASS, 31 checks
     - 0.000 (+0.729)
     - 0.000
     - +0.078
     - 0
     - 0
     - 1,191,237
     - R23 release run of release 1.2
   * - R24
     - ``68195df``
     - working build with R23's layout stages, the product-level
       workload and ``make signoff --record``: SIGNOFF PASS, 30 checks
     - 0.000 (+0.729)
     - 0.000
     - +0.078
     - 0
     - 0
     - 1,191,237
     - R24 power baseline on release 1.2's layout
   * - R25
     - ``77d2c23``
     - clean checkout, release 1.0, ECO 1 and ECO 2, views and ``make
       signoff --release`` on the product-level workload: SIGNOFF PASS,
       31 checks
     - 0.000 (+0.729)
     - 0.000
     - +0.078
     - 0
     - 0
     - 1,191,237
     - R25 release run of release 1.2 on the product-level workload
   * - R26
     - ``70e80ab`` with the kit's Liberty
     - release 1.2's layout, ``make signoff --record`` on the kit's cell
       and SRAM Liberty: SIGNOFF PASS, 30 checks; stage margins missed
     - 0.000 (+0.698)
     - 0.000
     - +0.064
     - 0
     - 0
     - 1,191,237
     - R26 release 1.2 signed off on the kit's Liberty
   * - R27
     - ``049cdcc``
     - circuit simulation of one ``sg13g2_sdfrbpq_1`` (``make flop-spice``),
       no layout stage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - R27 circuit simulation of one scan flop
   * - R28
     - ``d63e4f8``
     - release 2.0 from synthesis to the timing ECO, release 1.2 rebuilt,
       ``make signoff --record``: SIGNOFF PASS, 30 checks; three own checks
       missed
     - 0.000 (+0.628)
     - 0.000
     - +0.075
     - 0
     - 0
     - 1,188,965
     - R28 record run of release 2.0
   * - R29a
     - ``89e10ff``
     - release 2.0 with the mends of R6-1 to R6-5 from synthesis; the timing
       ECO stopped on 3 pins over the slew limit (2.57 ns against 2.51 ns)
     - +0.505 (global route)
     - 0.000
     - +0.052
     - 0
     - 0
     - n/a
     - R29 record run of release 2.0 with the mends
   * - R29
     - ``c7a451b``
     - release 2.0 with the mends from synthesis to the timing ECO (slew
       margin 30%), release 1.2 rebuilt, ``signoff run --record`` and the
       own checks: SIGNOFF PASS, 30 checks; four own targets missed
     - 0.000 (+0.458)
     - 0.000
     - +0.052
     - 0
     - 0
     - 1,179,502
     - R29 record run of release 2.0 with the mends
   * - R30a
     - ``2c2c446``
     - trial: R30's settings and, not committed, routability-driven
       placement at a crowding target of 0.8, stopped after the clock tree
       stage: the gated latency check read 0.114 ns at fast against
       0.10 ns
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - R30 record run of release 2.0 with corner-scaled estimates
   * - R30
     - ``ea3e992``
     - release 2.0 from placement with corner-scaled estimates and the
       clock balance at slow and fast, release 1.2 rebuilt at ``f692643``,
       ``signoff run --record`` and the own checks: SIGNOFF PASS, 30
       checks; the stage margins, gated latency and wire correlation met,
       the enable report missed
     - 0.000 (+0.664)
     - 0.000
     - +0.046
     - 0
     - 0
     - 1,205,663
     - R30 record run of release 2.0 with corner-scaled estimates
