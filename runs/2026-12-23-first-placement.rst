First placement at CORR_LANES 7
===============================

Run ``dbd-l7``: ``make place`` (4 threads) on the RTL at ``CORR_LANES`` 7, from the
synthesized netlist through the floorplan, the power grid, global placement with the scan
flop swap, chain stitching by location, repair and detailed placement. Global placement
was timing-driven in this run (now ``DBD_PLACE_TIMING=1``). Stage times were
206 s (synthesis), 11 s (floorplan), 63 s (power grid) and 878 s (placement).

Outline and density, from ``floorplan.rpt``:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 192.996 x 128.520 um (24,804 um2)
   * - core
     - 188.676 x 124.200 um (23,434 um2), aspect ratio 1.502
   * - starting utilization (cells and macros over the core)
     - 53.05%
   * - utilization after repair and scan
     - 56%
   * - placed instances
     - 78,784, of which 10 macros and 3,577 tap cells
   * - scan chains
     - 15 in ``clk_core`` of 621 or 622 flops, 1 in ``clk_reg`` of 269 flops

Timing after placement at SS with placement parasitics, scan flops, clock gates, 5% OCV
and the specified uncertainty, with ideal clocks (lines from ``place.rpt``)::

    wns max 0.00
    tns max 0.00
    worst slack max 21.01
    Design area 13218 um^2 56% utilization.

The worst path runs from the decision unit's multiplier operand register through two
placement buffers into the first partial-product stage (21.0 ps of slack). The next one is
the pre-path checker's early-energy sum (21.2 ps). Both sit inside the single-cycle stage
budget that the RTL was written to, so no RTL change was needed for the 5% target of
the period. The figures rest on the SRAMs' typical-only Liberty and ideal clocks, so they
are estimates until the clock tree and extraction.

Not run here: the clock tree, routing, hold, congestion and DRC. The picture is
``place.png`` beside this record.

The default placement is now routability-driven only, because timing-driven global
placement took 805 s of the CI budget against 32 s. Run ``ci-default`` (``make place``
in a clean checkout at commit 1c12f15, with the M5 straps at 2.7 um pitch) gave::

    wns max 0.00
    tns max 0.00
    worst slack max 19.38
    Design area 13553 um^2 58% utilization.

.. list-table::
   :header-rows: 1

   * - Run
     - Global placement
     - Worst slack (ps)
     - Area (um2)
     - Placement stage (s)
   * - ``dbd-l7``
     - timing-driven
     - +21.0
     - 13,218
     - 878
   * - ``ci-default``
     - routability-driven
     - +19.4
     - 13,553
     - 144
