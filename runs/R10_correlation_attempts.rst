R10 correlation attempts
========================

R09 found that, once the layer values are fitted, the spread of extracted C
per um between nets on one layer limits the per-net figure. We made three
attempts, each judged on a routed layout extracted as sign-off extracts it
(``make correlation-extract``, OpenRCX on the routed DEF, which gives the
sign-off SPEF's capacitance net for net; checked on R10d). The figures are
the check's own: nets over 20 um of global route within 20%, and the mean
over every net. Slack is the finish stage's at the slow (setup) and fast
(hold) corners. Each run used 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Values
     - Nets within 20%
     - Mean
     - Setup / hold (ns)
     - Detailed route (m)
   * - R05
     - ``9badf12``
     - kit
     - 56.9%
     - -2.4%
     - +0.750 / +0.043
     - 4.26
   * - R10a
     - ``112d07a``
     - fitted to R05
     - 78.4%
     - -6.6%
     - +0.714 / +0.058
     - 4.21
   * - R10b
     - ``112d07a``, uniform density
     - fitted to R05
     - 79.0%
     - -5.4%
     - +0.641 / +0.055
     - 4.83
   * - R10c
     - ``c54974e``
     - fitted to R05
     - 88.6%
     - -2.8%
     - +0.552 / +0.030
     - 5.30
   * - R10d
     - ``5a7e430``
     - fitted to R10c
     - 88.6%
     - -6.3%
     - +0.635 / +0.054
     - 5.27
   * - R10e
     - ``8ee9aab``
     - fitted to R10d
     - 90.5%
     - -5.0%
     - +0.613 / +0.071
     - 5.28
   * - R10f
     - ``18e4099``
     - fitted to R10d
     - 90.6%
     - -4.8%
     - +0.695 / +0.065
     - 5.28

Attempt 1: fitted layer values
------------------------------

The values fitted to R05's extraction on detailed-route lengths took the
figure from 56.9% to 78.4%. Resistance fell from the kit's 0.63 to 2.5
ohm/um to 0.42 to 0.44 ohm/um, so repair added fewer buffers (59,920 cells
against 62,472). What was left is the C per um part: within 20% on 72% of
the signal nets.

Attempt 2: cells spread evenly
------------------------------

With ``place_density uniform`` in place of 0.60 the cells fill the core, the
empty band along the west edge included. The edge tiles, where lone wires
had read half the C per um of the middle, came up from 10 to 35% of nets
with their C per um within 20% to 67 to 79%. The figure rose only to 79.0%,
because within each tile the spread stayed as it was, and the wires grew by
15%. The placed slack rose from +0.485 to +0.847 ns.

Attempt 3: signal wires at twice the spacing
--------------------------------------------

The spread is coupling, so we made it small and alike: a non-default rule
keeps every signal net at twice the layers' spacing (``signal_spacing`` in
the block's set-up, applied by the route stage). Signal wire filled about a
fifth of the tracks before, so the routing resources allow it. The extracted
C per um of nets on one layer then spans 0.094 to 0.112 fF/um on Metal2
(10th to 90th percentile, R10c) where it spanned 0.092 to 0.151.

Two things followed from the runs:

* The detailed route now runs a median 1.22 times the estimate's length
  (1.15 on 20 to 50 um nets, 1.28 over 400 um), since the spaced wires jog
  round each other. The estimate cannot see that, so fitted on the detailed
  route's lengths the values priced R10c at 56.6%. The capacitance is now
  fitted on the estimate's own lengths on each layer, so that the values
  price what the estimate sees, lengthening included. The resistance stays
  fitted on the detailed route's lengths and via counts, because the global
  route's via counts do not follow the detailed route's. The fit leaves out
  the nets that a first pass misses by more than a factor of two (251 of
  42,540 in R10c, whose extraction holds little of their routed wire).
* Global routing overflowed by one to four tracks in vertical gcells along
  the SRAMs' pin edges, in two tries between R10c and R10d. The SRAM pins
  stand closer than the wider spacing allows, so the 1,987 nets on macro
  pins keep the default rule, and global routing then ends with no overflow.

R10d also failed the sign-off slew check at the slow corner on two pins
(2.535 ns against 2.507 on a repair buffer, 0.615 against 0.595 on an SRAM
read enable), which the finish stage's repair had not seen. The route,
finish and ECO stages extracted with the layout tool's own extractor, which
reads some long nets 5 to 6% under OpenRCX (R07). They now extract the
written DEF as sign-off does (``flow/lib/extract.tcl``), and in R10e the
finish repair changed 11 cells and sign-off timing passed with no slew or
capacitance violation (setup +0.653 ns slow, hold +0.092 ns fast).

R10e, with the values fitted to R10d, meets both targets on its own
extraction:

.. code-block:: text

   Nets over 20 um of global route: 45633, 90.5% within 20% of extraction; mean -5.0%.

By global-route length and by pins (length and C per um are the two parts
of each net's ratio, priced at the values in use, which carry the
lengthening):

.. code-block:: text

   group         nets   total  length  C per um  length median  C per um median
   20 to 50      12947  84.9%  70.0%   74.4%     0.865          1.143
   50 to 100     12215  89.3%  67.1%   64.9%     0.839          1.163
   100 to 200    11856  94.2%  60.6%   69.0%     0.821          1.161
   200 to 300    3663   94.4%  54.0%   65.7%     0.810          1.164
   300 to 600    3133   95.9%  44.5%   66.3%     0.792          1.164
   600 to 1e+09  1819   97.4%  34.0%   63.4%     0.780          1.173
   2 pins        15974  85.8%  70.8%   67.6%     0.858          1.154
   signal        41887  90.2%  59.3%   67.1%     0.822          1.162
   clock         3746   94.2%  96.4%   87.3%     0.933          1.103

What still limits the figure is the detailed route's lengthening, which
differs from net to net and is smallest on short two-pin nets: nets of 20
to 50 um of global route are within 20% on 85% and nets over 300 um on
96%. The nets on macro pins keep the default spacing, and on Metal2, where
most of them run, the extracted C per um still spans 0.098 to 0.150 fF/um.

Costs: the detailed route is 24% longer than R10a's (5.28 m against 4.21
m), the route stage takes about 10 minutes where it took 40 seconds, and
the sign-off setup slack at the slow corner is +0.653 ns where R05 had
+0.795 ns.

The stage margins were then measured on R10e: over the 200 worst endpoints
at the slow corner, the stage slack read up to 0.276 ns (placement), 0.141
ns (clock tree) and 0.206 ns (global route) above sign-off slack, against
margins of 0.2, 0.1 and 0.05 ns. The margins are now 0.3, 0.15 and 0.25 ns.
The clock-tree and global-route repairs take them as setup targets, so the
layout moved a little. On R10f the largest differences are 0.247, 0.066 and
0.127 ns, sign-off timing gives setup +0.730 ns at the slow corner and hold
+0.079 ns at the fast one, and the correlation reads 90.6% and -4.8%.

The figures of the record and closing runs are in R11.
