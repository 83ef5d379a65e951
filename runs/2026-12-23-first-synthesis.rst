First synthesis and the choice of CORR_LANES
=============================================

We synthesized the full RTL through the project's ORFS synthesis (``make synth``, slow
corner, LVT mapping, Yosys clock gates, hierarchy kept), first at the planned 8 correlator
lanes and then at 7.

.. list-table::
   :header-rows: 1

   * - Run
     - CORR_LANES
     - Cells
     - Area (um2, macros included)
   * - ``build/lead/syn8``
     - 8
     - 78,960
     - 12,570
   * - ``build/dbd`` (``make synth``)
     - 7
     - 77,901
     - 12,400

Cells by unit at 7 lanes, from ``synth_stat.txt``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - statistics lanes (8)
     - 34,400
   * - correlator (7 lanes of 1,653 and the sequencer)
     - 19,107
   * - pre-path checker
     - 13,269
   * - decision unit
     - 6,375
   * - ingest
     - 1,678
   * - AXI slave, registers and memory port
     - 1,857

The size target is about 50,000 placed cells. One correlator lane is 1,653 cells, so the
parameter moves the total by about 2%. Even at its lower bound the netlist is 56% above
the target. We set ``CORR_LANES`` to 7, the value nearest the target, and record the
miss. The excess lies in the statistics lanes (490 flops each against the plan's 278,
because the exponent steps k = 0, 1 and 2 are computed in parallel and the bank entry is
pipelined over four stages) and in the pre-path checker (1,764 flops, of which 1,344 hold
the two windows). The function was not cut and nothing was added to reach a size.

At 7 lanes the bench's worst verdict latency is 101 cycles (limit 136), against 84 at 8.
