Wicklow-DBD interface
=====================

This document gives what is seen at the ports and registers of ``dbd``. The behaviour
behind them is in the specification. A cycle of ``clk_core`` is 941 ps and a cycle of
``clk_reg`` is 1,882 ps, and the rising edges of ``clk_reg`` fall on every second rising
edge of ``clk_core``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.0625 GHz
   * - ``clk_reg``
     - in
     - 1
     -
     - register clock, 531.25 MHz, from the same source, rising edges aligned
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low, at least 8 ``clk_core`` cycles
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register reset, active low, at least 4 ``clk_reg`` cycles
   * - ``cir_valid``
     - in
     - 1
     - core
     - beat valid; high on 64 consecutive cycles for a sub-block
   * - ``cir_data``
     - in
     - 192
     - core
     - eight taps, tap j in bits 24j+23:24j, I over Q, 12 bits each, two's complement
   * - ``cir_sob``
     - in
     - 1
     - core
     - first beat of a sub-block
   * - ``cir_seq``
     - in
     - 11
     - core
     - sub-block number in its segment, read with ``cir_sob``
   * - ``cir_seg_first``
     - in
     - 1
     - core
     - first sub-block of a segment, read with ``cir_sob``
   * - ``cir_seg_last``
     - in
     - 1
     - core
     - last sub-block of a segment, read with ``cir_sob``
   * - ``vrd_valid``
     - out
     - 1
     - core
     - verdict valid, one cycle per verdict
   * - ``vrd_data``
     - out
     - 32
     - core
     - verdict, held until the next
   * - ``vrd_seg_valid``
     - out
     - 1
     - core
     - segment verdict valid, with the ``vrd_valid`` of the segment's last sub-block
   * - ``vrd_seg_data``
     - out
     - 32
     - core
     - segment verdict, held until the next
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 
     - 
     - reg
     - AXI4-Lite slave: ``awaddr`` and ``araddr`` 12 bits, ``wdata`` and ``rdata`` 32
       bits, ``wstrb`` 4 bits, ``bresp`` and ``rresp`` 2 bits, no PROT
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift and capture; holds every clock gate open
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - shift
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift
     - chain outputs, 0 while ``test_mode`` is 0

Every output is driven by a flop, apart from ``scan_out``. Timing budgets at the ports
are 380 ps for the CIR inputs, 420 ps for the verdict outputs and 1,030 ps for the AXI
inputs and outputs, counted from the mean clock arrival at the registers.

AXI4-Lite
---------

The slave answers one write and one read at a time, independently. ``AWREADY`` and
``WREADY`` are high when no write is held and the register domain is out of reset, and the
address and data may arrive in either order. ``ARREADY`` is high when no read is held. A
response stays valid until its ready. The low two address bits are ignored. Every ready
output is low while ``rst_reg_n`` is in effect, and an outstanding response is dropped by
that reset.

.. list-table:: Address map (byte addresses)
   :header-rows: 1
   :widths: 22 18 60

   * - Range
     - Window
     - Access
   * - 0x000 to 0x0FF
     - registers
     - read and write; unlisted addresses read 0 and ignore writes, with OKAY
   * - 0x100 to 0x3FF
     - none
     - DECERR, read data 0
   * - 0x400 to 0x7FF
     - template memory
     - word 4T + u of template T at 0x400 + 4(4T + u); read and write; a write with
       ``WSTRB`` other than 0xF answers SLVERR with no effect
   * - 0x800 to 0xBFF
     - log
     - record r: low word (bits 31:0) at 0x800 + 8r, high word at 0x804 + 8r; read only,
       a write answers SLVERR with no effect
   * - 0xC00 to 0xFFF
     - none
     - DECERR, read data 0

Registers honour ``WSTRB`` byte by byte, and a register access answers OKAY, also while
the core is in reset. Template and log accesses, and a ``LOG_CLEAR`` write that clears,
are served by the core. A ``LOG_CLEAR`` read and a ``LOG_CLEAR`` write that does not clear
are register accesses.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 10 12 44

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``CTRL``
     - 0
     - rw
     - 0
     - ``ENABLE``: starts are admitted
   * -
     -
     - 1
     - rw
     - 0
     - ``LOG_FLAGGED_ONLY``: log only stream errors, detected attacks with bit 29 at 1 and the first verdict with bit 29 at 0 in each segment
   * -
     -
     - 4
     - rw
     - 1
     - ``EN_EE``
   * -
     -
     - 5
     - rw
     - 1
     - ``EN_SL``
   * -
     -
     - 6
     - rw
     - 1
     - ``EN_COH``
   * -
     -
     - 7
     - rw
     - 1
     - ``EN_SEG``
   * - 0x004
     - ``STATUS``
     - 0
     - ro
     - 1
     - core in reset
   * -
     -
     - 1
     - ro
     - 0
     - segment open
   * -
     -
     - 2
     - ro
     - 0
     - log wrapped
   * - 0x008
     - ``NF_CFG``
     - 4:0
     - rw
     - 24
     - ``NF_START``, first beat of the noise range
   * -
     -
     - 9:8
     - rw
     - 3
     - ``NF_LOG2``, the range is 2\ :sup:`NF_LOG2` beats
   * -
     -
     - 27:16
     - rw
     - 64
     - ``NF_INIT``, floor of a segment's first sub-block
   * - 0x00C
     - ``LE_MULT``
     - 7:0
     - rw
     - 32
     - leading-edge threshold over the floor, in eighths
   * - 0x010
     - ``EE_RATIO``
     - 15:0
     - rw
     - 256
     - early-energy ratio, in 64ths
   * - 0x014
     - ``SL_RATIO``
     - 15:0
     - rw
     - 512
     - sidelobe ratio, in 64ths
   * - 0x018
     - ``COH_THR``
     - 7:0
     - rw
     - 128
     - coherence threshold, in 256ths
   * - 0x01C
     - ``SEG_EE_RATIO``
     - 15:0
     - rw
     - 128
     - segment early-energy ratio, in 64ths
   * - 0x020
     - ``SEG_FLAG_MIN``
     - 11:0
     - rw
     - 4
     - attack sub-blocks that make a segment an attack, 0 to disable
   * - 0x024
     - ``ROT_CFG``
     - 5:0
     - rw
     - 0
     - ``ROT_BASE``, first template of the rotation
   * -
     -
     - 13:8
     - rw
     - 0
     - ``ROT_LEN_M1``, rotation length minus 1
   * - 0x028
     - ``LOG_WPTR``
     - 6:0
     - ro
     - 0
     - next log slot
   * - 0x02C
     - ``LOG_OVF``
     - 15:0
     - ro
     - 0
     - records overwritten since the last clear
   * - 0x030
     - ``STREAM_ERR``
     - 15:0
     - ro
     - 0
     - rejected starts and aborted sub-blocks since core reset
   * - 0x034
     - ``LOG_CLEAR``
     - 0
     - wo
     -
     - writing 1 to bit 0 (with ``WSTRB[0]``) clears the log pointer, wrapped bit and
       overflow count; other writes have no effect; reads 0
   * - 0x0FC
     - ``ID``
     - 31:0
     - ro
     - 0x0DBD0000 + ``CORR_LANES``
     - block identifier (0x0DBD000C at 12 lanes)

Bits that the table does not list read 0 and ignore writes. The read-only counters live
in the ``clk_core`` domain and read 0 while the core is in reset. A read returns the value
at the ``clk_reg`` edge that raises ``RVALID``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - AXI template access and template fetch
     - The fetch wins and the AXI access waits. The fetch reads its four words in four
       consecutive cycles, so each fetched word is either the old or the new value of a
       concurrent write. Which one is free.
   * - AXI log read and log write
     - The log write wins and the read waits. A read returns the whole record either
       before or after a concurrent write; which one is free.
   * - ``LOG_CLEAR`` and log write
     - The log write wins and the clear waits. Which of the two acts first is free, and
       the pointer, wrapped bit, overflow count and contents show one order.
   * - Log read of a low word, then its high word
     - Reading the low word of record r latches its high word. A read of the high word of
       r returns the latched word if the last low-word read was of r, so a record never
       tears. Otherwise the high word is read from the memory. A low-word read answered
       with SLVERR latches nothing and ends the latch, and so does a register reset.
   * - Log read and overwrite
     - A record overwritten between its two word reads still reads as one record, the one
       that the low-word read returned.
   * - AXI write and AXI read needing the core together
     - The write is served first.
   * - Threshold or configuration write during a sub-block
     - It takes effect from the next admitted start. A write is used by every start
       sampled at or after its response handshake, and by no start sampled before its
       address and data handshakes. The decision on a sub-block uses that sub-block's own
       configuration, whatever is written during it.
   * - Template write while the template is in the rotation
     - The write lands at once. A sub-block uses the words as fetched after its start, as
       in the first row.
   * - ``ENABLE`` cleared during a sub-block
     - The sub-block finishes. Later starts are discarded without counting.
   * - Any access while ``rst_reg_n`` is in effect
     - Not accepted: the ready outputs are low. A template write already handed to the
       core may or may not take effect, and gets no response.
   * - Template and log accesses, and a ``LOG_CLEAR`` write that clears, while
       ``rst_core_n`` is in effect
     - SLVERR with no effect, apart from the read of a high word that the last low-word
       read latched, which the register side answers with OKAY. An access is refused when
       its request reaches the core while the core is in reset, or when the core has not
       answered it by the time the reset begins. A request reaches the core one
       ``clk_reg`` cycle after its address and data handshakes, or one ``clk_reg`` cycle
       after the request ahead of it is answered, and then waits while the datapath holds
       its memory.
   * - CIR beats while ``rst_core_n`` is in effect or before the next segment start
     - Discarded without counting while in reset. After the reset, a start without
       ``cir_seg_first`` is rejected and counted.
   * - Access in the first cycle after a reset ends
     - A beat is seen when sampled at the third rising ``clk_core`` edge after
       ``rst_core_n`` rises, or later. The AXI ready outputs rise at the third rising
       ``clk_reg`` edge after ``rst_reg_n`` rises, and a transfer held valid from earlier
       completes its handshake at the fourth.

Segment that lost its first sub-block
-------------------------------------

The first sub-block of a segment overwrites the bank entries, and the later ones add to
them. If that first sub-block is aborted, or its start is rejected while the previous
segment is still open, the later sub-blocks of the segment are still admitted and add to
entries that the segment never overwrote. These are entries of the previous segment, or
unknown SRAM contents after power-up. A start rejected while no segment is open leaves
none open, so the rest of that segment is rejected as well and gets no verdict.

Every verdict of such a segment, and its segment verdict, reports segment valid as 0.
Every abort and every rejected start clears the segment-valid bit, and only an admitted
start with ``cir_seg_first`` and ``cir_seq`` 0 sets it again, so it stays 0 up to the
next segment start. A core reset clears it too, and no start is admitted after the reset
before a segment start, so no verdict leaves before one.

The other bits of these verdicts are defined as follows. The first verdict of the segment
means the first one after the lost sub-block. Instead of ``NF_INIT`` it uses the floor
registers as the lost sub-block left them, which may still hold the floor of the previous
segment, or an unknown value after power-up.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Output
     - Bits
     - In a segment that lost its first sub-block
   * - ``vrd_data``
     - 30, 28, 27, 10:0
     - defined as usual
   * - ``vrd_data``
     - 29
     - 0
   * - ``vrd_data``
     - 20:19 (COH)
     - unspecified
   * - ``vrd_data``
     - 26:21, 18:11
     - unspecified in the first verdict of the segment, defined from the second on
   * - ``vrd_data``
     - 31 (attack)
     - 1
   * - ``vrd_seg_data``
     - 30
     - 0
   * - ``vrd_seg_data``
     - 31 (segment attack)
     - 1
   * - ``vrd_seg_data``
     - 29:16
     - unspecified
   * - ``vrd_seg_data``
     - 15:4 (N)
     - defined after an aborted first sub-block, which counts in N; unspecified after a
       rejected first start, because the later sub-blocks continue the count of the
       previous segment
   * - ``vrd_seg_data``
     - 3:0
     - 0
   * - log record
     - 63:24
     - as ``vrd_data``, with the first path tap of chain 1 (31:24) treated as bits 18:11
   * - log record
     - 23:0
     - defined (the peak magnitudes of the sub-block)

Bit 31 of these verdicts is 1 because bit 29 is 0, and a reader takes bit 29 at 0 as its
cause. The flags that the table leaves unspecified are no evidence of detection, even
where they read 1. The segment count F and SEG_CNT count detected attacks only, and a
forced attack is not one.

With ``LOG_FLAGGED_ONLY`` set, such a segment logs its first verdict and every verdict
with the stream-error bit set, and no other. Here the first verdict is also the first
with bit 29 at 0. The records are exactly the emitted
verdicts, so bit 63 of each is 1.

Release 1.0
-----------

This document describes release 1.1. Release 1.0 has the same ports, registers and
timing, and differs in three rules:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Output
     - Release 1.0
     - Release 1.1
   * - ``vrd_data[31]`` and log bit 63
     - detected attack only, unspecified where bit 29 is 0
     - detected attack, or bit 29 is 0
   * - ``vrd_seg_data[31]``
     - SEG_EE or SEG_CNT, unspecified where bit 30 is 0
     - SEG_EE or SEG_CNT, or bit 30 is 0
   * - ``log_wr`` with ``LOG_FLAGGED_ONLY`` set
     - verdicts with bit 31 or bit 30 set
     - verdicts with bit 30 set, detected attacks with bit 29 at 1, and the first verdict
       with bit 29 at 0 in each segment
