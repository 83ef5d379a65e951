Wicklow-DBD specification
=========================

The detector ``dbd`` is the secure-ranging attack detector of an IEEE 802.15.4z HRP
UWB ranging transceiver. It sits between the receiver's STS correlator on the west
side and the ranging engine on the east side, with an AXI4-Lite register port to the
chip fabric on the south side. For every 64-chip sub-block it takes the channel impulse
response (CIR) of both antenna chains, updates per-tap statistics, looks for energy and
sidelobe patterns ahead of the first path, and emits a 32-bit verdict. A segment verdict
follows the last sub-block of each STS segment.

The block is one flat level in ASAP7, clocked at 1.0625 GHz (941 ps) at the slow corner
(SS, 0.63 V, 100 C), with about 50,000 placed cells and ten SRAM macros. Port and register
tables are in the interface document, which also gives the outcome wherever requests meet
on one address or resource.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Function
   * - Ingest
     - ``dbd_ingest``
     - Registers the stream at the west edge, admits or rejects each sub-block start,
       tags every admitted beat and tracks the segment.
   * - Statistics lanes
     - ``dbd_lane`` x8
     - Lane k owns tap 8g+k of every beat g and one 64x64 bank. Each beat does a
       read-modify-write of the tap's entry.
   * - Pre-path checker
     - ``dbd_prepath``
     - Per chain: tap magnitude, noise floor, leading-edge search, peak, energy ahead of
       the first path and the 48-tap correlation window.
   * - Sidelobe correlator
     - ``dbd_corr``, ``dbd_corr_lane`` x ``CORR_LANES``
     - Slides one 16-tap template across each chain's window and keeps the largest
       correlation.
   * - Decision unit
     - ``dbd_decision``
     - Ratio tests, the verdict, the segment verdict and the sub-block log.
   * - Register port
     - ``dbd_axi``, ``dbd_regs``
     - AXI4-Lite slave and configuration registers in the ``clk_reg`` domain.
   * - Clock control
     - ``dbd_clock_ctrl``
     - Root clock gates and their enables.

Memories, clock gates and synchronizers sit behind the wrappers ``dbd_bank_ram``,
``dbd_template_ram``, ``dbd_log_ram``, ``dbd_clock_gate`` and ``dbd_reset_sync``.

Stream and sub-block format
---------------------------

A sub-block is 64 beats on 64 consecutive cycles. Beats 0 to 31 carry chain 0 and beats
32 to 63 carry chain 1. Beat g carries taps 8(g mod 32) to 8(g mod 32)+7 of its chain, tap
8(g mod 32)+j in ``cir_data[24j+23:24j]``, with I in the upper 12 bits and Q in the lower
12 bits, both two's complement. ``cir_sob`` marks beat 0, and ``cir_seq``,
``cir_seg_first`` and ``cir_seg_last`` are read only with ``cir_sob``. ``cir_seq`` is the
sub-block number in its segment, 0 for the first.

Throughout this document a cycle is one rising edge of ``clk_core`` at which the inputs are
sampled, and a start is a cycle with ``cir_valid`` and ``cir_sob`` both high.

Ingest
------

Admission
~~~~~~~~~

The ingest keeps the cycle count since the last admitted start, whether a sub-block is
being received, whether a segment is open, the segment-valid bit, the expected sequence
number and a pending stream-error bit. At a start it acts in this order:

#. If a sub-block is being received, that sub-block is aborted (an early start).
#. If ``ENABLE`` is 0, the start is discarded, no error is counted, and the open segment,
   if any, is closed. Clearing ``ENABLE`` alone closes nothing until such a start comes.
#. If the start comes less than 136 cycles after the last admitted start, it is rejected.
#. If ``cir_seg_first`` is 0 and no segment is open, it is rejected.
#. Otherwise it is admitted.

A rejected start and the beats that follow it never reach the banks, the windows or the
log. Each rejection and each abort adds one to ``STREAM_ERR`` (saturating at 65,535), sets
the pending stream-error bit, and clears the segment-valid bit of the open segment. A core
reset clears the pending stream-error bit.

Only an admitted start begins a sub-block. While a sub-block is received, every cycle with
``cir_valid`` high and ``cir_sob`` low is its next beat. A cycle with ``cir_valid`` low
before beat 63 aborts it (a missing beat). An aborted sub-block gets no verdict, and the
remaining beats, if any arrive, are ignored. Every unit drops the sub-block at once and
goes idle, so the next start that meets the 136-cycle rule is admitted. Beats sampled
before the abort have updated their bank entries, and chain 0's floor register is loaded
if beat 31 was sampled.

Segment tracking
~~~~~~~~~~~~~~~~

* An admitted start with ``cir_seg_first`` opens a segment. Its segment-valid bit is set
  if ``cir_seq`` is 0, else cleared. An open segment that never saw its last sub-block is
  abandoned without a segment verdict.
* An admitted start without ``cir_seg_first`` continues the open segment. The
  segment-valid bit is cleared unless ``cir_seq`` equals the previous admitted
  ``cir_seq`` plus 1 (modulo 2,048).
* An admitted start with ``cir_seg_last`` closes the segment. That sub-block is still
  part of it.
* N, the sub-block count of the segment, is the number of admitted starts since the
  segment opened, this one included. A segment has at most 2,048 sub-blocks, the range
  of ``cir_seq``. A longer one is forbidden input.

Each admitted sub-block takes the pending stream-error bit as its own stream-error flag
and clears it. The flag therefore reports rejections and aborts since the previous
admitted start. The sub-block's segment-valid flag is the segment-valid bit as it stands
at the sub-block's beat 63.

The first sub-block of a segment overwrites the bank entries and uses the configured
initial noise floor. A core reset closes the segment and clears the spacing count, so
after the reset the port discards sub-blocks until the next segment start, and admits
that start whenever it comes. An aborted sub-block counts in N and advances the template
rotation.

Configuration snapshot
~~~~~~~~~~~~~~~~~~~~~~

At each admitted start the core latches every configuration field into shadow registers,
so a register write takes effect from the next admitted start. At beat 63 of the
sub-block the decision unit copies the shadow into its own registers, because the next
start reloads the shadow at cycle 136 while the decision on this sub-block may run until
cycle 182. The copy is held until beat 63 of the next sub-block, which comes no earlier
than cycle 199.

Statistics lanes
----------------

Bank entry
~~~~~~~~~~

Lane k owns bank k. Tap t of chain c is held in bank t mod 8 at address 32c + t/8.
The entry is block floating point:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:52
     - P
     - running peak magnitude, unsigned, unscaled
   * - 51:48
     - e
     - shared exponent
   * - 47:28
     - E
     - energy sum shifted right by 2e, unsigned
   * - 27:14
     - I
     - coherent I sum shifted right by e, two's complement
   * - 13:0
     - Q
     - coherent Q sum shifted right by e, two's complement

Update
~~~~~~

Each beat reads the entry of each of its eight taps, updates it and writes it back. A
sub-block that is the first of its segment starts from P = E = I = Q = e = 0 instead of
the stored entry. With the tap's samples i and q, the update is:

* magnitude m = max(\|i\|, \|q\|) + (min(\|i\|, \|q\|) >> 1), at most 3,072
* P' = max(P, m)
* power p = i² + q², at most 2\ :sup:`23`
* d = the 11-bit ``cir_seq`` of the sub-block with its bit order reversed (bit 0 becomes
  bit 10)
* off(n) = floor(d x 2\ :sup:`n` / 2,048), the rounding offset for a right shift by n
* rnd(x, n) = floor((x + off(n)) / 2\ :sup:`n`), for signed x
* for k = 0, 1, 2 in turn, with e' = e + k:
  I' = rnd(I, k) + rnd(i, e'), Q' = rnd(Q, k) + rnd(q, e'),
  E' = rnd(E, 2k) + rnd(p, 2e'). The first k for which I' and Q' lie in
  [-8,192, 8,191] and E' in [0, 1,048,575] is taken.

One step of k = 2 always fits, because the stored fields are already in range and a
single sample adds at most 2,048 to I and 2\ :sup:`23` to E before scaling. The exponent
stays below 12 for 2,048 full-scale sub-blocks, so it never saturates on legal input. If
e' would pass 15, e' is 15 and the fields saturate. This is unreachable from the port
and is not tested.

The offsets come from the bit-reversed sub-block number, so over any 2\ :sup:`n`
consecutive sub-blocks the remainders of a shift by n average out. Plain truncation made
a constant tap's coherent power 29% low after 2,048 sub-blocks (the ratio 27% low) and
floored small negative samples to -1. With these offsets the coherent-to-noncoherent ratio of a constant tap
stays within 1% of 1 over 2,048 sub-blocks, which the model test checks against
unscaled arithmetic.

Pipeline
~~~~~~~~

An entry is revisited only 136 cycles after its last update, so the read-modify-write
pipeline needs no forwarding. An assertion in each lane checks that spacing. SRAM read
data goes straight from the macro into a flop, and SRAM address, data and enables come
straight from flops. The square is split over two stages. The 192-bit tap bus is
registered again at each lane pair.

The decision unit reads back the entry at the first path of each chain after the last
write of the sub-block and before the first read of the next one. A lane's clock request
covers the read-back in flight, so the lanes' clock runs until it is done.

Pre-path checker
----------------

Each chain is handled alone, in tap order 0 to 255.

* Magnitude m(t) as in the lanes.
* Noise floor. The configured range is beats ``NF_START`` to ``NF_START`` + 2\
  :sup:`NF_LOG2` - 1 of the chain (groups past 31 contribute nothing). At the chain's
  last beat the floor register of the chain is loaded with (sum of m over the range) >>
  (3 + ``NF_LOG2``). A sub-block uses the floor register as it was at its start, and the
  first sub-block of a segment uses ``NF_INIT`` instead.
* Threshold thr = (floor x ``LE_MULT``) >> 3.
* First path fp: the first tap t with m(t) > thr. If no tap crosses, the chain has no
  first path, and fp is taken as 256 for the window.
* Window W[0..47]: W[x] = m(fp - 48 + x), and 0 where fp - 48 + x < 0. The history is
  cleared as the chain's first beat enters, so taps of earlier sub-blocks never appear.
* early = sum of W[x], path = m(fp) (0 with no first path), peak = max of m(t) over the
  chain.

The window of chain 0 is final after beat 31 and that of chain 1 after beat 63. The
window of a chain does not move again until the same chain's first beat of the next
admitted sub-block, at least 136 cycles later. An assertion checks that no window
changes while the correlator reads it.

Sidelobe correlator
-------------------

Template
~~~~~~~~

The template memory holds 64 templates of four words. Template T is at word addresses 4T
to 4T + 3, and weight w[4u + b] is bits 8b+7:8b of word u, two's complement. The
template of a sub-block is T = (``ROT_BASE`` + r) mod 64, with ``ROT_BASE`` and
``ROT_LEN_M1`` of the sub-block's own configuration. The rotation counter r is 0 at a
segment's first sub-block and wherever it exceeds ``ROT_LEN_M1``, and otherwise advances
by 1 after every admitted sub-block and returns to 0 after ``ROT_LEN_M1``.

The four words are fetched in four consecutive cycles after the admitted start into the
spare half of a double buffer. The buffers swap when chain 0 of the sub-block starts, so
a fetch never changes the weights of a running correlation.

Correlation
~~~~~~~~~~~

For each chain and each position p from 0 to 47:

   C[p] = sum over j = 0..15 of w[j] x W[p + j - 15], with W[x] = 0 outside 0..47.

The chain's result is Cmax, the largest C[p] (signed, 24 bits), and its position, the
lowest p that reaches it.

All lanes use the same weight pair (w[2s], w[2s+1]) in cycle s of a pass, so a position
takes 8 cycles and a chain takes 8 x ceil(48 / ``CORR_LANES``) cycles. Chain 0 starts as
soon as its window is final and the template is fetched. Chain 1 starts when chain 0 is
done and its own window is final. The 8x13 products are split over two stages, and the
weights are registered again at each group of four lanes.

Decision unit
-------------

Tests
~~~~~

For each chain c, with found\ :sub:`c` true if the chain has a first path, and the entry
(E, I, Q) read back at its first path, where N is the segment's sub-block count:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Test
     - Flag is set when
   * - EE\ :sub:`c`
     - found\ :sub:`c` and early x 64 > ``EE_RATIO`` x path
   * - SL\ :sub:`c`
     - found\ :sub:`c` and Cmax > 0 and Cmax x 64 > ``SL_RATIO`` x early
   * - COH\ :sub:`c`
     - found\ :sub:`c` and (I² + Q²) x 256 < ``COH_THR`` x N x E

Each flag is ANDed with its enable (``EN_EE``, ``EN_SL``, ``EN_COH``), and the verdict
reports the flags after that AND. The sub-block is a detected attack if any of them is set.
No first path is reported but is not an attack by itself. All products are exact. The ratios are tested by cross-multiplication on one
shared, sequenced 32x16 multiplier, never by division.

The coherent-to-noncoherent ratio (I² + Q²) / (N x E) is 1 for a path that keeps its phase
over the segment and falls toward 1/N for noise. The exponent cancels because I and Q are
scaled by 2\ :sup:`e` and E by 2\ :sup:`2e`.

Segment tests
~~~~~~~~~~~~~

Over the verdicts of a segment the decision unit sums early and path of every chain with
a first path (S\ :sub:`early`, 30 bits, and S\ :sub:`path`, 24 bits) and counts the
sub-blocks that were detected attacks (F, saturating at 4,095). A sub-block whose verdict
reports an attack only because its segment is not valid is not counted. At the verdict of the sub-block that
closes the segment:

* SEG_EE: ``EN_SEG`` and S\ :sub:`early` x 64 > ``SEG_EE_RATIO`` x S\ :sub:`path`
* SEG_CNT: ``SEG_FLAG_MIN`` is not 0 and F >= ``SEG_FLAG_MIN``
* the segment is an attack if either is set.

The sums and the count start again at the segment's first sub-block.

Verdict
~~~~~~~

``vrd_valid`` is high for one cycle with ``vrd_data``. ``vrd_data`` holds its value until
the next verdict and is 0 after reset.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - attack: a detected attack, or segment valid (bit 29) is 0
   * - 30
     - stream error: a start was rejected or a sub-block aborted since the previous
       admitted start
   * - 29
     - segment valid so far
   * - 28
     - first sub-block of its segment
   * - 27
     - last sub-block of its segment
   * - 26:25
     - no first path, chain 1 and chain 0
   * - 24:23
     - EE, chain 1 and chain 0
   * - 22:21
     - SL, chain 1 and chain 0
   * - 20:19
     - COH, chain 1 and chain 0
   * - 18:11
     - first path tap of chain 0 (0 with no first path)
   * - 10:0
     - ``cir_seq`` of the sub-block

Segment verdict
~~~~~~~~~~~~~~~

``vrd_seg_valid`` is high with the ``vrd_valid`` of the sub-block that closes the
segment. If that sub-block is aborted, the segment gets no segment verdict.
``vrd_seg_data`` holds its value until the next segment verdict and is 0 after reset.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - segment attack: SEG_EE or SEG_CNT, or segment valid (bit 30) is 0
   * - 30
     - segment valid
   * - 29
     - SEG_EE
   * - 28
     - SEG_CNT
   * - 27:16
     - F, detected attack sub-blocks in the segment
   * - 15:4
     - N, sub-blocks in the segment
   * - 3:0
     - 0

Log
~~~

Each verdict writes a 64-bit record to the log memory. With ``LOG_FLAGGED_ONLY`` set, only
these verdicts are logged:

* a verdict with the stream-error bit (30) set
* a detected attack with segment valid (bit 29) at 1
* the first verdict with bit 29 at 0 in its segment, which need not be the segment's
  first verdict (a sequence jump clears segment valid in mid-segment).

The last rule needs one flop, which is set by every verdict with bit 29 at 0, cleared by
the first verdict of each segment and by a core reset. An untrusted segment therefore adds
one record beyond its stream-error verdicts, so it cannot lap the log however long it is.
``LOG_FLAGGED_ONLY`` is taken from the sub-block's own configuration, so a long segment
need not lap the log.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:32
     - verdict
   * - 31:24
     - first path tap of chain 1 (0 with no first path)
   * - 23:12
     - peak magnitude of chain 0
   * - 11:0
     - peak magnitude of chain 1

A record goes to the slot at the write pointer, which then advances modulo 128. The
wrapped bit is set when the pointer passes from 127 to 0. Every write to a slot already
written since the last clear adds one to the overflow count (saturating at 65,535).
``LOG_CLEAR`` and a core reset return the pointer, the wrapped bit and the count to 0.
The log contents are not reset.

Sub-block timeline
------------------

Cycle 0 is the cycle at which beat 0 is sampled at the port, and cycle 63 that of its last
tap. The verdict must leave within 136 cycles of the last tap, by cycle 199.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle (8 lanes)
   * - template fetched into the spare buffer
     - 1 to 8
   * - chain 0 window final
     - 31 + pre-path depth (about 39)
   * - chain 0 correlated
     - about 39 to 95
   * - last bank write of the sub-block
     - about 70
   * - read-back of both first-path entries
     - about 72 to 80
   * - chain 1 correlated
     - about 95 to 143
   * - verdict at the port
     - about 148 (latency about 85)

A chain takes 8 x ceil(48 / L) cycles: 56 at 7 lanes, 48 at 8 and 32 at 12, plus the
pipeline. At 7 lanes chain 1 ends near cycle 160, which leaves the decision unit and the
output register 39 cycles before cycle 199. At 7 lanes chain 1 of sub-block n is read
until about cycle 160, while chain 1's history of sub-block n + 1 is cleared only at its
beat 32, cycle 168 at the earliest. Chain 0 of n + 1 is cleared at cycle 136, long after
chain 0 of n was correlated. The frozen histories therefore serve as the windows with no
second copy, provided that starts are at least 136 cycles apart.

The bench prints ``verdict_latency_cycles``, the largest number of cycles from a
sub-block's beat 63 to its ``vrd_valid``, and the limit binds its maximum over all runs to
136. In the sustained workload the verdicts leave every 136 cycles.

Clocks and resets
-----------------

Clocks
~~~~~~

``clk_core`` (941 ps) clocks the datapath, all ten SRAMs and the verdict port. ``clk_reg``
(1,882 ps) is ``clk_core`` divided by two outside the block, with rising edges aligned,
and clocks the AXI slave and the configuration registers. The two are timed together as
synchronous clocks, and paths between them are single-cycle paths at the 941 ps spacing of
the nearest edges. There are no asynchronous clocks and no synchronizers between the
domains.

Every signal between the domains is a level, a toggle or a value held for a whole
``clk_reg`` cycle, because half of the ``clk_core`` edges have no ``clk_reg`` edge. No
one-cycle ``clk_core`` strobe crosses, so the core never needs the phase of ``clk_reg``.
Counters that the datapath advances live in the ``clk_core`` domain and are read across
as levels.

Requests between the domains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A template or log access, or a ``LOG_CLEAR`` write that clears, becomes a core request.
The register side holds the request's kind, address and data and flips a request toggle.
The core acts once on each change of the toggle by comparing it with its own copy,
performs the access when the datapath leaves the memory free, and then sets its copy equal
to the toggle, together with a status bit. The register side completes the AXI response
when the core's copy equals its toggle, with SLVERR if the status bit is set.

While either domain is in reset, the core's copy follows the request toggle at every cycle
without acting. When the copy moves without an access, the status bit is set. A copy that
already equals the toggle keeps its status under a core reset, so an access acknowledged
with OKAY just before the reset still reads OKAY, and a register reset clears it. A toggle
that a reset returns to 0 therefore never looks like a new request, whichever value it
had, and a request that reaches the core while it is in reset completes with SLVERR and
no effect.

Resets
~~~~~~

Each domain has an asynchronous active-low reset, ``rst_core_n`` and ``rst_reg_n``,
synchronized by two flops in its own domain and then used as a synchronous reset, because
ASAP7 has no scan flop with an asynchronous reset. Only control state is reset (valid
bits, counters, state machines and configuration registers). SRAM contents and datapath
registers are not. The synchronized reset is ORed into the enable of every clock gate, so
that a reset reaches flops behind a closed gate.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_core_n`` alone
     - 8 ``clk_core`` cycles
     - The sub-block in flight is dropped with no verdict. Verdict outputs, counters, the
       log pointer and the segment state return to 0, and configuration is kept. After
       the reset the port discards sub-blocks until the next segment start. Template
       and log accesses, and a ``LOG_CLEAR`` write that clears, complete with SLVERR and
       no effect while the core is in reset.
   * - ``rst_reg_n`` alone
     - 4 ``clk_reg`` cycles
     - Registers return to their reset values, so the detector is disabled, and the AXI
       ready outputs are low. The core sees the reset values from the third rising
       ``clk_reg`` edge after ``rst_reg_n`` falls. The core finishes the sub-block in
       flight with the configuration it latched at that sub-block's start. Later starts
       are discarded until software sets ``ENABLE``.
   * - both
     - the longer of the two
     - Both effects. Neither order of release matters.

The minimum lengths cover the two synchronizer stages, the gate-control register and the
reset edge (4 cycles), with margin for a transfer between the clocks in flight. Outputs
reach their reset values at the third rising edge of their clock after the reset input
falls. After ``rst_core_n`` rises, the core acts on the beats sampled at the third rising
edge and later, and earlier beats are ignored. After ``rst_reg_n`` rises, the AXI ready
outputs rise at the third rising edge of ``clk_reg``, so the first handshake is at the
fourth.

Clock gating
------------

``dbd_clock_ctrl`` holds one LVT ICG per unit near the clock entry: ingest body, lanes,
pre-path, correlator, decision and configuration registers. Synthesis adds leaf gates for
enabled registers below them. A unit's root gate opens from the registered ``cir_valid``
two cycles before data reaches the unit and closes when the unit's busy flag falls. The
ingest's input registers run on the free clock, so no input port reaches a root gate. Of
them only the valid bit is ungated, and the data registers sit behind a leaf gate on
``cir_valid``. The input valid bit, the sequence counter, the gate control, the AXI
handshake and the reset synchronizers run free, so more than 90% of the flops sit behind a
gate. A pending AXI
request opens the gates of the configuration registers and of the template and log
interfaces until its response completes. Every clock gate is transparent through its test
enable, which is ``test_mode``.

Modes and scan
--------------

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift`` both
clocks run at 100 MHz and ``test_mode`` and ``scan_en`` are 1. Every flop is a scan flop
except the first stage of each reset synchronizer. The 16 chains are stitched by
placement, each in one clock domain and balanced within it. ASAP7's scan flop has only an
inverted output, so each chain inverts at every stage. ``scan_out`` is the last flop of
its chain ANDed with ``test_mode``, so it is constant in ``func``.

Floorplan
---------

The outline is fixed at RTL freeze. It was sized from the synthesized area at freeze,
9,845 um2 of standard cells and 2,585 um2 of macros, at 53% starting utilization and a
1.5:1 die.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 192.942 x 128.520 um, 24,797 um2
   * - Core
     - 188.622 x 124.200 um (3,493 sites by 460 rows), 23,427 um2
   * - Margin
     - 2.16 um on every side
   * - Starting utilization
     - 53.06%
   * - Aspect ratio of the die
     - 1.501

The eight banks stand in mirrored pairs along the north edge, the template and log
memories on the south edge with their pins facing west. The seven root clock gates are
fixed in a row beside the clock ports at the centre of the south edge. The power grid has
rails on M1 and M2, straps on M5 and M6 over the macros, and a mesh on M8 and M9 that is
fed only at both ends of each M9 strap at the block edge.

Clock tree
----------

The clock ports enter at the centre of the south edge, and the seven root gates (LVT)
stand in a row beside them, driven straight from the port. They are placed as ICGx8DC;
after routing, every ``clk_core`` root gate but the one above the latest sink takes
ICGx5, whose clock pin (2.1 fF against 5.7 fF) loads the port's driver less. Below each
root gate the tree builder makes a buffered tree of LVT BUFx4 to BUFx12 with M5 wire
estimates, which lie above what the routed tree gives. Each leaf gate is upsized to ICGx4
where it drives the next level itself. The builder's padding buffers are kept only where
the sinks below them would otherwise arrive early, and leaf nets that still arrive more
than 20 ps early get a buffer at their head. Each SRAM has its own buffer beside its
clock pins, on the net whose arrival fits the flops' mean.
``clk_reg`` gets buffers at its root until its mean arrival is within 10 ps of
``clk_core``'s.

Clock nets route on M6 and M7. Trunk nets, which drive only buffers, gates and macros,
take double spacing there; leaf nets take the default rule. Double width is not used:
M5 to M7 accept only the widths of their width tables (on M5, 0.024 um and then 0.12 um).
M6 and M7 carry less capacitance per um than M5, which has a power strap every 2.7 um,
and the tree's delay follows its wire capacitance.

The tree is balanced again on the routed database, on extracted parasitics, since
extraction moves its branches by different amounts. Leaf nets whose earliest sink
arrives more than 72 ps before the latest ``clk_core`` sink get a buffer at their head,
unless that would make their latest sink the block's latest, and ``clk_reg`` gets buffers
at its root until its mean is within 8 ps of ``clk_core``'s. The aims keep 8 ps of the
skew limit and 12 ps of the mean limit for the estimates that stand in for the changed
nets until the final extraction.

The budget is 350 ps of insertion delay and 80 ps of skew at SS over every flop and SRAM
clock pin, and the baseline aims at 330 ps, keeping 20 ps for the kit update. A root gate
driven from the port is clocked about 300 ps before the flops, so its enable has that much
less of the cycle. The enables come from registers in the units, and timing repair buffers
their wires to the south edge.

RTL freeze
----------

The RTL is frozen from the first full pass. The outline above is fixed with it. A later
RTL change needs a reason from a report, a review or a failing test, and the run record
that follows it names that reason.

Sizing
------

The size parameter is ``CORR_LANES``, accepted from 7 to 12. The requirements give about
50,000 placed cells as an estimate. The first synthesis gave 78,960 cells at 8 lanes and
77,889 at 7, the bound nearest the estimate, so ``CORR_LANES`` is 7 and the planned size
is about 78,000 synthesized cells.

The excess over the estimate sits in two units, both of which the function needs:

* The statistics lanes. Each of the eight lanes squares two 12-bit values over two
  stages, aligns a block floating point entry and rounds it with dither, and registers the
  192-bit tap bus again at each lane pair.
* The pre-path windows. Each chain keeps a history of 56 taps of 12 bits, which is
  shifted by one, three or eight taps a cycle and frozen at the first path (1,344
  flops with their shift muxes).

Nothing is padded or cut to reach a count. The placed count adds the clock tree, the
port buffers and the timing repair, hold buffers among them, to the synthesized count.
The figure of the frozen database, with its run, is in the README. The record of the
choice of ``CORR_LANES`` is in the runs.

Kit update
----------

The kit owner's update is applied by a Python script at build time. It writes an updated
copy of the ASAP7 platform under the build folder, which the flow reads through
``DBD_PLATFORM``, and it never writes the installed kit. Every entry of the copy is a link
to the installed platform except the layer RC script and the OpenRCX extraction rules,
which are rewritten.

Wire capacitance
~~~~~~~~~~~~~~~~

The platform's technology LEF carries no resistance or capacitance, so the LEF-level RC
that the flow uses before extraction is the layer RC script. The script multiplies
capacitance per unit length by 1.12 in these places:

- the ``set_layer_rc`` line of each layer from M1 to M7
- both ``set_wire_rc`` lines (``-signal`` and ``-clock``)
- the coupling and fringe columns of every OVER, UNDER, DIAGUNDER and OVERUNDER table of
  metals 1 to 7 in the extraction rules

Resistance, vias, M8 and M9 are left as they are. M1's capacitance in the kit is a
placeholder of 1e-10, and it is scaled to 1.12e-10 like the others. In the rules a table
belongs to the metal of the wire it describes, so a metal 8 table that couples down to M7
is not scaled. The RESOVER tables hold spacings and resistance only and are not changed.
The script stops with an error on any line it cannot parse and when one of M1 to M7 is
missing from either file.

We extracted the frozen routed database once with the kit's rules and once with the
updated rules. The total net capacitance rose from 82.76 pF to 92.69 pF, a ratio of
1.1200, and all 731,525 resistances in the two SPEF files were identical.

Banned cells
~~~~~~~~~~~~

The banned cells are found by pattern in the cell names of every Liberty file of the kit,
at all three corners. SRAM-Vt cells are left out because the flow never reads them. Some
cells fall under two rules, and the list names each cell once.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Rule
     - Cells
     - Cells banned
   * - ``xp33``
     - 90
     - every xp33 drive in LVT, RVT and SLVT (30 cell types)
   * - ``slvt_icg``
     - 10
     - every SLVT ICG
   * - ``slvt_aoi_oai_3``
     - 20
     - every SLVT AOI or OAI with a 3 among the digits of its input groups (for example
       AOI31xp67, AOI322xp5 and OAI333xp33). 17 of them are xp33 cells as well.
   * - all rules
     - 103
     -

The script writes the list as ``banned_cells.txt``, one cell and its first rule per line,
and a ``set_dont_use`` command on the same cells for the ECO.

ECO checks
~~~~~~~~~~

The ECO database must hold no instance of a banned cell, which a check counts per rule.

A second check compares the ECO database with the frozen one by instance name. Its base is
the number of standard-cell instances of the frozen database, without fill, tap and decap
cells, which the ECO refills as it likes. An instance counts once, as added, removed,
resized (its master changed) or moved (its location or orientation changed). These
changes are banned replacements and are not counted:

- an instance whose frozen master is banned and whose new master is allowed, of the same
  cell family and with the same pins
- a removed instance whose frozen master is banned
- a new instance whose name begins with ``eco_banned_``, the prefix that the ECO gives to
  the cells of a decomposed banned cell, provided that banned instances were removed

Cells that legalization moves out of the way of a replacement are counted. The sum of the
counted changes must be at most 10% of the base.

ECO stage
~~~~~~~~~

The ECO starts from a copy of the frozen routed database and times it on parasitics
extracted with the updated rules, with placement estimates on the nets that it changes.
It works in this order:

1. Banned instances are replaced by an allowed cell of the same function and footprint,
   or decomposed into allowed cells where none exists.
2. Setup at SS is mended by VT swaps. The L, R and SL flavours of a cell share their
   outline and pins, so a swap keeps every wire and its extracted parasitics, and the
   slack seen before routing holds after it. Cells with less than 15 ps of hold slack
   and the clock tree's cells keep their VT.
3. On paths that are SLVT already, drivers are sized up one at a time where that gives
   the endpoint slack.
4. Slew is repaired by the resizer. On a net whose routed wire still leaves a load over
   320 ps, the slow loads go behind new buffers placed at the centre of each cluster.
5. The resizer's own setup repair follows only where setup is still under +5 ps, and
   hold is repaired at FF with a 5 ps margin.

Only new, resized and moved cells are legalized. The nets of cells that changed their
outline or pins, and those of the cells that abut them, are routed again, and every
other wire is kept.

Release 1.1
-----------

Release 1.1 makes a segment that is not valid fail closed. In release 1.0 bit 31 of the
verdict was the detected attack alone, so a verdict computed from another segment's bank
entries, or from unknown SRAM contents after power-up, could read as clean. Release 1.1
changes four registers of the decision unit and adds one flop, all in the ``clk_core``
domain:

- ``vrd_data[31]`` and log bit 63 take the detected attack ORed with segment valid at 0
- ``vrd_seg_data[31]`` takes SEG_EE or SEG_CNT ORed with segment valid at 0
- ``log_wr`` takes the logging rule of the Log section, with ``LOG_FLAGGED_ONLY`` set
- the new flop marks that a verdict of the open segment had bit 29 at 0.

Each new term sits inside the reset term of its register, because the decision unit's
copy of segment valid has no reset and every output must read 0 in and after reset. F,
SEG_CNT and the flags keep their meaning. In release 1.0 ``LOG_FLAGGED_ONLY`` logged
every verdict with bit 31 or bit 30 set.

Functional ECO stage
~~~~~~~~~~~~~~~~~~~~

Release 1.1 is made on the kit-update ECO database, under the updated kit, by
``flow/failsafe.tcl`` and ``scripts/failsafe_cone.py``:

1. The patch is applied to a copy of the sources, and the copy's RTL is synthesized with
   the frozen synthesis script and settings.
2. Synthesis restructures some modules whose RTL did not change, so the changed registers
   are found by function. Every net of the frozen netlist, the resynthesized netlist and
   the database gets a signature from random simulation, keyed by the names of registers,
   ports and macro pins. A register whose next-state signature differs between the two
   netlists, or that only the new netlist has, is changed.
3. Each changed register's cone is walked back from its D pin in the resynthesized
   netlist. A cone net whose signature exists in the database joins the database net
   driven nearest to the register, and only the cells behind the other nets are copied.
   No banned cell may be copied. Cells of the old cones that nothing reads afterwards are
   removed.
4. A new flop is a scan flop on the clock leaf of the gate that its enable selects. It is
   placed beside a chained flop of that leaf and follows it in its chain, and the chain
   list of the new database says so.
5. New cells start at the mean of their loads and are legalized with every other cell
   locked. Nets whose pins changed, and the signal nets of the cells that abut a new
   cell, lose their wires and are routed again. Every other wire is kept, clock nets
   included.
6. The database is extracted with the updated rules in a session of its own, and the
   changed registers' paths are timed before and after at SS and FF in both modes.

``equiv`` of ``signoff/dbd_failsafe.toml`` proves the edited database against the
resynthesized netlist, and ``rtl`` against the patched RTL.

Release 1.4
-----------

Release 1.4 keeps every sub-block's template inside its own rotation. In releases 1.0 to
1.3 the ingest used the stored counter as it stood and reset it only when it equalled
``ROT_LEN_M1``. A ``ROT_CFG`` write during a segment that lowered ``ROT_LEN_M1`` below the
counter, or a register reset with ``ENABLE`` set again within the segment, then let the
counter run on to 63 and wrap, so up to 63 sub-blocks were tested against templates
outside the rotation. Release 1.4 takes the counter as 0 where it exceeds ``ROT_LEN_M1``,
at the point where it is used, as the Template section states. The rotation counter is the
only running count of the block that meets a limit which software can lower while it runs.
The noise range and ``SEG_FLAG_MIN`` are compared as ranges, and the log pointer and the
segment count run against fixed limits.

The change is a patch in ``eco/`` on the release 1.1 sources, in the ``clk_core`` domain of
the ingest. It adds one 6-bit compare of the counter against ``ROT_LEN_M1`` ahead of the
existing clear, and no register. Resynthesized, it changes the next state of the six
counter flops and of the six ``sb_template`` flops, and of no other register.

ECO stage
~~~~~~~~~

Release 1.4 is made on the release 1.3 database as a functional ECO, by the release 1.1
stage (``flow/failsafe.tcl``, Functional ECO stage above) with the edit worked out by
``scripts/rotation_cone.py``. The spare flops of release 1.3 are left out of the
comparison with the release 1.1 netlist, the new cells are named ``rotation_N``, and the
spares stay as they are. Before the database is kept, its registers' next-state functions
are compared with the resynthesized netlist's by the same random simulation
(``scripts/rotation_check.py``). Exactly the twelve registers above may change, and every
register must then equal the resynthesized one.

The change is not made from the spares in metal alone. Built from the spare mix, the
compare is a chain of seven RVT gates in at least four groups about 16 um apart, ahead of
the counter's existing cone, on paths from the counter and from the ``ROT_LEN_M1`` flops of
the ``clk_reg`` domain. Release 1.2 moved to RVT every cell whose paths kept 20 ps of setup
slack, and a metal-only change cannot size or swap a cell afterwards. An estimate at SS
puts the chain at about 540 ps and the path 83 to 250 ps short with the cone in RVT (design
review, DR-37). The resynthesized cone, about 88 LVT cells placed beside their loads, has
no such chain.
