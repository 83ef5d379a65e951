Runs
====

Each row is one run of the flow or of the sign-off command, with the stage it reached.
Figures come from the run's own reports. Timing at placement is at the slow corner (SS,
0.63 V, 100 C) with placement parasitics, 5% OCV and the specified uncertainty, and rests
on the SRAMs' typical-only Liberty, so it is an estimate. Hold, overflow and DRC need
stages that are not built yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - ``syn8``: synthesis at CORR_LANES 8
     - synthesis
     -
     -
     -
     -
     -
     - 78,960 cells, 12,570 um2
     - first synthesis
   * - ``dbd-l7``: ``make place`` at CORR_LANES 7
     - placement
     - 0 (worst slack +21.0)
     - 0
     - not run
     - not run
     - not run
     - 13,218 um2 at 56%, 78,784 instances
     - first placement
   * - ``ci-default``: ``make place`` in a clean checkout, default settings
     - placement
     - 0 (worst slack +19.4)
     - 0
     - not run
     - not run
     - not run
     - 13,553 um2 at 58%
     - first placement

Records:

* first synthesis and the choice of CORR_LANES: ``2026-12-23-first-synthesis.rst``
* first placement: ``2026-12-23-first-placement.rst``
