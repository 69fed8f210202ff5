R02 first placement
===================

The trial netlist (12 regions, 47,697 instances after the platform change
below) was floorplanned at 52% starting utilization and placed. The core is
2,380.3 x 1,587.6 um (aspect 1.50) in a 2,461.0 x 1,670.8 um die. All eight
macros sit on their planned edges with their pins facing the logic, and the
north row fits with 40 um halos, so the palette stays there.

Timing after placement, ideal clocks, estimated wires:

.. list-table::
   :header-rows: 1

   * - Clock
     - Endpoints
     - Worst slack (ns)
     - TNS (ns)
   * - clk_core
     - 18,597
     - +0.333
     - 0
   * - clk_axi
     - 3,588
     - +3.062
     - 0
   * - clk_pix
     - 783
     - +3.447
     - 0

Utilization after placement is 53.5%. The placement-stage global route
estimate left 27 overflowing gcell edges out of 3.9 million tracks, the
tightest area at 96% near the FIFO.

Two faults were found and fixed in this run:

- ``signoff run --early`` could not read the placed DEF::

     [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
     [ERROR ODB-0421] DEF parser returns an error!

  The technology set-up had copied the kit's technology LEF, whose via rules
  are named differently from those of the flow platform's LEF that sign-off
  reads. The set-up now takes every LEF from the flow platform where it has
  one, and the early run passes lock, sdc, constrained and exceptions in
  both modes.
- The flow platform's Liberty of the 512x64 SRAM gives its output
  ``max_capacitance`` as the string ``"6.4e-14"``, read as zero pF, so every
  icon bank output showed as overloaded. Liberty now comes from the kit,
  whose view gives 0.064 pF. Twelve palette outputs stay up to 0.03 pF over
  their limit at placement, because the palette's capture registers are
  placed away from its pins across a narrow channel.

The placed netlist, with scan flops and stitched chains, was proved equal to
the RTL with scan_en and scan_mode held at 0.

Not checked in this run: anything after placement, and the bench.
