Mizar-SDP integration notes
===========================

The block is delivered as a hardened macro with its GDS, LEF, Liberty at the
slow, typical and fast corners, the netlist, SPEF and SDC. The SoC holds
two copies, one per display output.

Clocks
------

* ``clk_axi`` must be ``clk_core`` divided by two, with rising edges
  aligned. The block times paths between them as synchronous, so the chip
  must keep the skew between the two ports within 100 ps in either
  direction, at every corner. The block's constraints add this 100 ps to
  the inter-clock setup and hold uncertainty. The chip must check it,
  because the paths inside the block cannot be seen in the Liberty view.
* ``clk_pix`` is asynchronous to both.
* In shift mode every clock runs at 40 ns.

Resets
------

Each reset must be held low for at least 200 ns. Resets may be asserted in
any order, alone or together, at any time.

Ports
-----

Every input expects a driver no weaker than ``sg13g2_buf_4`` (clocks
``sg13g2_buf_8``) and every output is timed into 20 fF. The budgets are
counted from the mean clock arrival at the block's registers:

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget outside the block
   * - ``in_*`` inputs, ``in_ready``
     - west
     - 5.4 ns on clk_core
   * - ``out_*``
     - east
     - 4.0 ns on clk_pix
   * - ``s_axi_*``
     - south
     - 7.5 ns on clk_axi, both ways
   * - ``fault_crc``, ``fault_frozen``
     - south
     - 4.2 ns on clk_core
   * - scan ports
     - south
     - 16 ns in shift mode, 1 ns on clk_core in functional mode

Power
-----

The supply pins VDD and VSS are on TopMetal1. The chip grid connects to them
from TopMetal2, which the block leaves empty. The static IR drop limit of 3%
is shared between the block and the chip, so the block must be fed at the
straps of its TopMetal1 pins.
