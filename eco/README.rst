Mizar-SDP ECO procedure
=======================

An ECO changes the released block in place. It starts from the released
database (``build/mizar_sdp/5_finish.odb`` with the finish stage's
extraction in ``build/mizar_sdp/finish/``), never reruns the stages before
it, and leaves the ECO's database in ``6_eco.odb``, ``6_eco.def`` and
``6_eco.v``. The RTL stays frozen at ``94f36e5`` and the flow scripts stay
as released: a change of RTL or bench is a patch in this folder, applied to
a copy, and the change to the layout is made on the routed database.

No ECO is open. ``rtl.patch`` and ``bench.patch`` are empty.

Where the ECO runs
------------------

We make an ECO in a checkout of the release commit whose ``build/`` holds
the release build under its own names (``build/mizar_sdp``,
``build/platform``, ``build/stamps``). Make then finds every stage up to
the finish stage current and runs the ECO stage alone. Two things break
this in a copy:

* A stage's stamp holds the names of its inputs, so a copy run with
  another ``BUILD_DIR``, ``PLATFORM_DIR`` or ``STAMPS`` redoes every stage
  from synthesis.
* ``build/platform/platform.tcl`` and ``platform.mk`` name the kit's views
  by absolute path into the folder where the platform was made. A copy reads
  that folder, whatever has been made there since, until both files are
  pointed at the copy. Make then sees new platform files, so
  ``make eco -o build/mizar_sdp/5_finish.odb`` is needed to keep it from
  redoing the layout.

Steps
-----

#. Timing ECO. Set the margins and the delay cell in
   ``flow/mizar_sdp/eco.tcl`` and run ``make eco``. The stage reads the
   finished block's extraction, repairs setup and then hold, puts a delay
   cell in front of each endpoint still short of hold, legalizes, routes the
   changed nets again, refills and extracts. Where nothing fails it writes
   the block unchanged. ``reports/eco/eco.txt`` counts the failing endpoints
   before and after, the changed cells and the antenna violations.
#. RTL or bench change. Write the change from the project's root as a patch
   of ``rtl/`` and ``design.json`` into ``rtl.patch``, and of ``tb/`` and
   ``model/`` into ``bench.patch`` (``git diff`` output, applied with
   ``patch -p1``), and undo it in the work tree. ``make eco-sources`` copies
   the frozen sources to ``build/mizar_sdp/eco_sources`` and applies both
   patches. A patch that does not apply stops make. ``make eco-synth``
   synthesizes the copy into ``build/mizar_sdp/eco_synth``. The edits to the
   routed database must then be scripted, and flow library 1.0 has no place
   in its ECO stage for such a script (Flow library 1.0, section Known limits
   of 1.0).
#. ``make eco-equivalence`` proves ``6_eco.v`` equal to the patched RTL,
   with the inner stages of ``eco_synth``.
#. ``make eco-gds`` streams ``6_eco.gds``, ``make eco-views`` writes the
   ECO's timing and abstract views to ``build/mizar_sdp/eco_views`` so that
   the released views stay, and ``make density FINAL=6_eco`` measures its
   metal density.
#. ``make eco-signoff`` runs the sign-off on the ECO.

Sign-off of the ECO
-------------------

``signoff/mizar_sdp.eco.toml`` includes the same locked limits as the
block's own configuration and repeats its modes, macros, scan, crossing and
structure entries, which must be kept equal to those of
``signoff/mizar_sdp.toml`` by hand. Its files are the ECO's:

.. list-table::
   :header-rows: 1

   * - Entry
     - File
   * - ``design``
     - ``build/mizar_sdp/eco_sources/design.json``, the patched copy
   * - ``files.synth``
     - ``build/mizar_sdp/eco_synth/mizar_sdp.v``
   * - ``files.def``, ``files.gds``
     - ``build/mizar_sdp/6_eco.def``, ``6_eco.gds``
   * - ``frozen.start``
     - ``build/mizar_sdp/5_finish.def``, the released layout

``-D build=FOLDER`` points every one of these at another build folder.

The ``[frozen]`` table keeps the ports, pin shapes, pin order, outline,
logic and clock trees of the released layout, and every shape on
TopMetal1 and TopMetal2. A timing ECO may only resize cells, add buffers
and delay cells and reroute signal wires. A functional ECO changes logic,
so its changed registers go under ``except`` with their reason. The ECO
stage legalizes without locking the unchanged cells, so a clock buffer that
moves there fails ``clock_tree``.

With no ECO, ``6_eco.def`` equals ``5_finish.def`` and the frozen check
stops with ``frozen.start is the final layout itself``. ``make eco-signoff``
therefore fails until an ECO changes the layout.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make eco``
     - the ECO stage on ``5_finish``
   * - ``make eco-sources``
     - the patched copy of the frozen sources and its ``design.json``
   * - ``make eco-synth``
     - synthesis of the copy
   * - ``make eco-equivalence``
     - ``6_eco.v`` against the patched RTL
   * - ``make eco-gds``, ``make eco-views``
     - the ECO's GDS and views
   * - ``make eco-signoff``
     - ``signoff run signoff/mizar_sdp.eco.toml``, with options such as
       ``--only`` in ``ECO_SIGNOFF_FLAGS``
   * - ``make check-flow-lib``, ``make check-flow-lib-bad``
     - the flow library names no part of the block, and its bad case
