R26 release 1.2 signed off on the kit's Liberty
===============================================

Release 2.0 is judged on the kit's cell and SRAM Liberty at the three
sign-off corners, which synthesis, the layout stages and the views already
read. R26 points sign-off at the same files (a ``lib`` entry for each
corner and for the 512x64 SRAM's ``[[macro]]`` in ``signoff/mizar_sdp.toml``)
and signs release 1.2's unchanged layout off on them. It is release 2.0's
baseline, in place of R25.

The run was ``make signoff SIGNOFF_FLAGS=--record RUN_NAME=R26`` at commit
``70e80ab`` with the configuration change, in a working build that held
R25's layout stages (ECO 2's DEF md5 ``2c876a8e``). It took 59 minutes::

   PASS  slack        42 of 42 items passed
   PASS  power        5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mizar_sdp: 30 passed; not applicable: rebuilt, levels, faults, record

What the switch moved
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R25, flow platform's cells (0.1.3)
     - R26, kit's cells (0.1.4)
   * - Setup, slow corner (ns)
     - +0.729
     - +0.698
   * - Setup, typical and fast (ns)
     - +1.505, +1.902
     - +1.478, +1.880
   * - Hold, fast corner (ns)
     - +0.078
     - +0.064
   * - Shift mode, setup and hold at slow (ns)
     - +14.329, +0.312
     - +14.123, +0.280
   * - Power, typical corner (mW)
     - 54.76
     - 55.12
   * - Internal, switching, leakage (mW)
     - 45.25, 9.49, 0.017
     - 45.23, 9.87, 0.017
   * - Clock tree and gates (mW)
     - 15.10
     - 15.42
   * - IR drop on VDD
     - 0.063%
     - 0.064%

Setup fell by 31 ps and hold by 14 ps, as the integration notes (Timing
libraries) expected. The worst setup path is now the scaler's queue read
pointer into a blender (``u_core.u_tt.u_scale.q_rp[0]`` to
``u_core.u_pipe.g_channel[1].u_blend.main_part[15]``), where R25's was the
icon SRAM ``u_icon3`` into ``icon_q``. The worst hold path is still
``u_fifo.read_ptr[6]`` into the FIFO's SRAM.

Power rose by 0.37 mW, almost all of it switching power. The kit's cells
give most input pins a range of capacitance, and the timer charges the
upper end of it on every net, so the clock tree's nets (15.42 mW against
15.10 mW) take most of the rise. Internal and leakage power moved by less
than 0.05%. The power plan's statement that the change does not move power
was wrong and is corrected.

Own checks
----------

``make power-report`` and ``make power-corners`` first failed their rerun
item, because their copy of the sign-off's Liberty still named the flow
platform's file. They now take the kit's and pass: every table adds up to
55.1233 mW, and the own run at the corners gives 44.19, 55.05 and 67.38 mW
(slow, typical, fast), with the router's timer at 30.94, 38.32 and
47.02 mW. The own typical run reads the kit's SRAM files where sign-off
reads its copies of them, and comes out 0.13% under sign-off. That gap was
not traced.

``make check-stage-margins`` failed: the clock tree stage of release 1.0
reads up to +0.233 ns above R26's slack at
``u_core.u_pipe.g_channel[1].u_blend.tell_part[15]``, over the 0.150 ns
margin (R25: +0.067 ns). The stage slack comes from release 1.0's layout,
and R26's worst paths run through cells that the newer Liberty slows. The
stage margins are measured again on release 2.0's own tree, so the miss is
listed for release 1.2 and not mended. Every other own check, the checks
of releases 1.0 and 1.1, the ECO's equivalence, the models' comparison,
``make regress`` (200 of 200 seeds) and the enable report passed, and every
bad input failed as it must.
