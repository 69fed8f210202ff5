R09 correlation diagnosis
=========================

We split the per-net miss of R05 (56.9% of the nets over 20 um within 20%,
against 90%) into its two sources before changing anything. The data are
the R05 layout, rebuilt unchanged from ``9badf12`` (its route and final
DEF have the same content), and the typical-corner SPEF of the R05
sign-off run.

``make correlation-data`` reads from the route database, in one session,
both routers' lengths on each layer (``report_wire_length -verbose``), the
mean pin position of each net, and the estimate's own length on each
layer. The last comes from five more estimates, each with 1 fF/um on one
layer and next to nothing on the others, so that a net's estimated
capacitance in fF is its estimated length on that layer in um.
``scripts/correlation/diagnose.py`` then writes each net's ratio,
estimate over extraction, as a product of two parts:

* length and layer: the estimate over the detailed route's lengths, both
  priced at the same layer values;
* C per um: the detailed route's lengths priced at the layer values, over
  extraction (coupling, vias and pin shapes).

The population is the check's own: nets over 20 um of global route.

Kit values
----------

With the technology set-up's values from the kit, the length part is
within 20% on 86% of the signal nets and the C per um part on only 55%:

   ============  =====  =====  ======  ========  =============  ===============
   group         nets   total  length  C per um  length median  C per um median
   ============  =====  =====  ======  ========  =============  ===============
   20 to 50      13836  54.1%  90.4%   54.7%     1.001          1.149
   50 to 100     14756  52.2%  85.1%   41.4%     0.935          1.248
   100 to 200    10765  65.8%  84.3%   56.8%     0.950          1.146
   200 to 300    2585   61.6%  74.3%   59.1%     0.940          1.064
   300 to 600    2083   55.0%  74.9%   58.8%     0.937          0.928
   600 to 1e+09  1109   62.4%  78.4%   58.0%     1.001          0.898
   ============  =====  =====  ======  ========  =============  ===============

The causes that the earlier notes named, checked one by one:

* Pin-to-gcell segments on short nets. Ruled out as a length error. The
  estimate does not run from gcell centres: its length is within 20% of
  the detailed route's on 90% of the 20 to 50 um nets, median 1.001. The
  high median of 1.15 comes from the C per um part, because the kit gives
  Metal2 0.169 fF/um where extraction reads a median of 0.109 on nets
  routed mostly on Metal2. Note that the check's 20 um is measured on the
  global route's gcell lengths, which read about twice the detailed
  route on these nets, so some 10,000 of the 45,134 nets have under 20 um
  of routed wire. We keep the definition.
* Detours of long nets. Ruled out. Over 300 um the estimate's length has a
  median of 0.94 to 1.0 of the detailed route's. The low median (0.86)
  comes from Metal5, which the kit prices at 0.086 fF/um against a median
  of 0.142 extracted.
* Layer assignment. Confirmed, and it matters with the kit's values: the
  estimate puts 27% more length on Metal5 and 20% less on Metal2 than the
  detailed route, and the kit prices Metal5 at half of Metal2.
* Coupling. Confirmed as the limit. On nets with most of their length on
  one layer the extracted C per um spreads by a factor of about 1.6 to 2
  between the 10th and 90th percentile, and it is higher in the crowded
  middle of the core than at its edges. One value per layer cannot carry
  that.

Fitted values
-------------

``scripts/correlation/fit_layer_rc.py`` fits each layer's capacitance and
resistance to the same extraction. It minimises the sum of squared relative
errors of each signal net's wire C (and R) against its detailed-route
lengths on Metal2 to Metal5, over the 30,904 signal nets with over 20 um of
detailed route. We fit on the detailed route's lengths, not the global
route's, so that the values are the layers' own and the routers'
differences stay in the length part, where they can be seen and fixed.
Metal1 keeps the kit's value, since it carries pin shapes only. Via1 to
Via4 get one resistance, 20.1 ohm, which matches the technology LEF's 20
ohm that extraction uses (the kit's estimate gave 2 ohm). The wire
resistance comes out at 0.42 to 0.44 ohm/um on every layer, where the
kit's estimate gave 0.63 to 2.5, and fits 98 to 100% of the nets within
20%. The fitted values go into ``flow/mizar_sdp/layer_rc.tcl``, which the
technology set-up takes in place of the kit's.

On the same layout, the fitted values alone raise the figure to 77.6%
(mean -6.9%). The length part is then within 20% on 91% of the signal nets
and the C per um part on 72%:

   ============  =====  =====  ======  ========  =============  ===============
   group         nets   total  length  C per um  length median  C per um median
   ============  =====  =====  ======  ========  =============  ===============
   20 to 50      13836  67.5%  88.2%   65.7%     1.009          0.919
   50 to 100     14756  80.8%  90.6%   72.1%     0.961          1.011
   100 to 200    10765  84.6%  94.2%   80.2%     0.978          0.952
   200 to 300    2585   79.9%  93.4%   70.9%     0.971          0.970
   300 to 600    2083   80.1%  95.3%   68.3%     0.986          0.949
   600 to 1e+09  1109   84.5%  94.1%   67.0%     1.009          0.908
   ============  =====  =====  ======  ========  =============  ===============

   ======  =====  =====  ======  ========  =============  ===============
   group   nets   total  length  C per um  length median  C per um median
   ======  =====  =====  ======  ========  =============  ===============
   signal  40999  77.2%  90.8%   71.5%     0.985          0.939
   clock   4135   81.9%  95.3%   74.3%     0.966          1.128
   ======  =====  =====  ======  ========  =============  ===============

The C per um part by 250 um tile of the pins' mean position, x from the
west edge, y from the south:

   =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
   y \ x  0    1    2    3    4    5    6    7    8    9
   =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
   6      ..   ..   ..   ..   ..   ..   78%  74%  ..   ..
   5      35%  57%  65%  57%  68%  72%  81%  79%  34%  21%
   4      ..   69%  76%  60%  69%  72%  75%  77%  67%  55%
   3      17%  68%  78%  79%  81%  79%  82%  79%  ..   ..
   2      10%  77%  74%  69%  73%  78%  61%  70%  57%  29%
   1      28%  67%  74%  72%  67%  74%  68%  77%  71%  39%
   0      ..   ..   ..   ..   ..   70%  75%  72%  68%  ..
   =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

   ======  ====  =====  =====  =====  ============
   layer   nets  p10    p50    p90    value in use
   ======  ====  =====  =====  =====  ============
   Metal2  2029  0.092  0.109  0.151  0.120
   Metal3  1808  0.124  0.155  0.194  0.163
   Metal4  1375  0.099  0.144  0.204  0.137
   Metal5  941   0.100  0.142  0.202  0.132
   ======  ====  =====  =====  =====  ============

   ======  ============  ========  ==============
   layer   global route  estimate  detailed route
   ======  ============  ========  ==============
   Metal1  0             0         0
   Metal2  1088914       680981    846946
   Metal3  1549445       1062526   1269882
   Metal4  1368648       1089310   1000072
   Metal5  1411565       1301138   1025811
   ======  ============  ========  ==============

So the fitted values close most of the gap, the length and layer part is
within 20% on 91% of the nets, and what is left is the spread of C per um
between nets on the same layer. That spread is lowest in the middle of the
core and worst at the edges and in the empty band along the west edge,
where wires run alone (input port nets of 41 um read 0.08 fF/um, half the
layer's median). Clock nets extract about 11% below the values fitted
to signal nets.

Three attempts followed, recorded in R10.
