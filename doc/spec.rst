=====================
ibecc specification
=====================

The ``ibecc`` block is the in-band ECC engine of one 32-bit LPDDR5X channel.
It sits between a 256-bit AXI4 port of the network-on-chip and the channel
scheduler, and it stores every 64-byte host line in DRAM as a Reed-Solomon
(72,64) codeword over GF(2^8). Eight codewords are packed into nine
consecutive 64-byte bursts of one DRAM row, so there is no separate check
region and no ECC cache. The block is hardened once as a flat ASAP7 block at
1.125 GHz, and all eight channels of the SoC use the same GDS. Nothing that
differs between channels is a parameter. The ring node number is a strap.

This document is the plan of the block. What is seen at the ports and
registers is specified in *ibecc interface*, and the SoC view is in
*ibecc integration notes*.


Code and data layout
====================

Field and code
--------------

* GF(2^8) with field polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and
  primitive element alpha = 0x02.
* Systematic RS(72,64) with generator g(x) = (x + alpha^0)(x + alpha^1) ...
  (x + alpha^7). The minimum distance is 9, so t = 4 byte errors are
  corrected.
* The check bytes are the remainder of m(x) x^8 divided by g(x), as in
  *Error Control Codes for Memories*, slide "ECC: BCH Code Encoding". The
  syndromes are S_j = r(alpha^j) for j = 0 to 7, and the decoding steps
  follow slide "ECC: BCH Code Decoding" of the same document.
* The generator follows slide "ECC: BCH/RS Code" of the same document with
  first root alpha^0 and 2t = 8 roots.
* The usual side-band arrangement, a ninth DRAM device that holds the check
  bits, is described in *Error-Correction Techniques for Data Transmission
  and Storage*, Section 6.2. This engine needs no ninth device, because the
  check bytes share the rows with the data.

Byte order
----------

Codeword byte i (i = 0 to 71) is the coefficient of x^(71 - i).

* Bytes 0 to 63 are host line bytes 0 to 63, where byte 0 has the lowest host
  address. The message polynomial is m(x) = sum of line[i] x^(63 - i).
* Bytes 64 to 71 are the check bytes, the coefficients of x^7 down to x^0 of
  (m(x) x^8) mod g(x).
* The error locator of codeword byte i is X = alpha^(71 - i). The 72 valid
  positions are alpha^0 to alpha^71.
* On internal buses codeword byte i is at bits [8i+7:8i] of the 576-bit word.

Decoder outcome
---------------

Decoding is bounded-distance. A line is correctable exactly when a codeword
lies within four byte errors of the received word, and it is then returned as
that codeword. The key-equation solver reports its register length L, which
is the degree of the locator as the algorithm tracks it. We declare a line
uncorrectable unless L <= 4 and the Chien search finds exactly L distinct
roots among the 72 valid positions.

Comparing the root count with the degree of the final locator is not enough.
The error pattern g(x) / (x + 1) gives S_0 != 0 and S_1 to S_7 = 0, the
locator ends with degree 0 and no roots, yet L = 1. With the L rule this line
is uncorrectable. The reference model applies the same rule.

Errors in check bytes are corrected as well. They count as corrected bytes,
although the host never sees those bytes. A read returns corrected data to
the host but does not write it back to DRAM.

Address remap
-------------

The AXI address is a 34-bit byte address. Host line number L is addr[33:6]
(28 bits), group g = L / 8 and position k = L mod 8. A 4 KiB DRAM row holds 64
bursts, which is seven groups of nine bursts and one spare burst.

* row = g / 7 (integer division)
* b = 9 (g mod 7) + k, the first burst of the line within its row
* burst address = {row[22:0], b[5:0]}, in units of 64-byte bursts

A line uses bursts b and b + 1. Codeword k occupies bytes 72k to 72k + 71 of
the 576 bytes of its group, which are bytes 8k to 8k + 71 of its burst pair.
Burst b + 1 is therefore shared with line k + 1 of the same group (for
k < 7), and burst b with line k - 1 (for k > 0). Burst 63 of every row is
never used. Because b + 1 <= 62, a line never crosses a row.

Every codeword touches exactly three of the four 32-byte beats of its burst
pair: beats 0 to 2 for k < 4 and beats 1 to 3 for k >= 4.

Visible capacity
----------------

One row stores 7 x 8 = 56 host lines of 64 bytes, 3,584 bytes of 4,096. The
visible capacity is therefore 7/8 of the raw channel. The loss is one ninth
for the check bytes (63 bursts carry 56 lines) and then 1/64 for burst 63,
since 8/9 x 63/64 = 7/8. Nine divides no power-of-two row, and we keep every
group in one row so that a line never needs two row activations.

Host line L lives in row L / 56. The SoC address map must not give the
engine more than 56 lines per row of the attached devices.


Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - module
     - job
   * - ``axi_slave``
     - AW, W, AR, R and B channels. Splits INCR and WRAP bursts into line
       accesses, turns narrow beats into 32-byte beats with limited strobes,
       answers FIXED bursts without a DRAM access, keeps R in AR order and B
       in AW order.
   * - ``addr_remap``
     - Line to burst pair, and read burst sharing. A read whose first burst
       is the previous read's second burst, still held or in flight and not
       written since, requests only its second burst.
   * - ``rs_encoder``
     - Beat-serial parallel encoder. Each cycle it takes 256 data bits and
       64 bits of state and gives 64 check bits, two cycles a line. Each beat
       is weighted by its place in the line, because a WRAP burst can send
       the upper half first.
   * - ``write_staging``
     - Two SRAM banks of encoded line images, packing and byte masks,
       read-modify-write merge, read-after-write lookup, DFI write data.
   * - ``read_reorder``
     - Four SRAM banks of returned bursts, read tags, reference counts,
       codeword assembly and alignment.
   * - ``syndrome``
     - Eight syndromes of each codeword in two tree stages, then a zero test
       that sends clean lines to the fast path.
   * - ``ribm_solver``
     - Reformulated inversionless Berlekamp-Massey solver with 3t + 1 = 13
       processing elements, one iteration a cycle, 2t = 8 cycles a codeword.
       Outputs the locator, the evaluator and the register length L.
   * - ``chien_forney``
     - Chien search over the 72 valid positions, P positions a cycle, and
       Forney error values in two stages behind the search. Applies the L
       rule.
   * - ``read_output``
     - Applies error values, merges the fast and corrected streams in line
       order, holds the R buffer, forms RRESP and RLAST, returns old lines to
       staging and reports error events.
   * - ``register_ring``
     - Ring node on ``ring_clk``, registers, counters, last-error log and the
       crossing to the core clock.
   * - ``sched_request``
     - Arbitrates host read, write and read-modify-write burst requests to
       the scheduler and holds the write hazard checks at the request port.

The wrappers are one module each: ``sram_64x256`` around
``fakeram7_64x256``, ``clock_gate`` around ``ICGx1_ASAP7_75t_R``,
``sync_cell`` (two-flop synchronizer) and ``reset_sync``. Shared sizes are in
``rtl/ibecc_pkg.sv``.

Read path
---------

A host line read allocates its reorder slots when its descriptor is pushed,
so DFI read data is never refused. The scheduler announces each returning
burst with its tag two cycles ahead of the first beat. This warning lets the
reorder buffer fetch the stored beats of a line before its last beat
arrives. The assembler reads one beat a cycle and keeps the shared beat of
the previous line in a register. The register holds the last beat of the
last line with data that the assembler finished, so a line whose first beat
is that beat takes it from the register also when the line enters after the
assembler has been idle, for instance waiting for an R buffer credit, or has
passed refused reads in between. After an old line of a partial write, the
register holds that line's last beat, which no host line shares.

A host line enters the assembler only when it holds a credit for one line of
the R buffer. Lines held back by RREADY therefore wait in their reorder
slots and never in the shared stages, so read-modify-write old lines can
always pass.

Clean read, cycle by cycle
--------------------------

Cycle 0 is the cycle in which the last beat of the line's second burst is on
the DFI pins. The second burst is the later of the two to arrive, or the only
one requested when the first is shared. The latency runs to the cycle in
which the line's first R beat is on the AXI pins, with no earlier line
waiting for R and RREADY high. The assembler takes both beats of the second
burst from the DFI input stage, so the table holds for every k with
back-to-back or split bursts, except when the later burst is b + 1 and
k < 4. The second beat of b + 1 then holds no byte of the line, and the
first R beat comes 6 cycles after that beat.

=====  ========================================================================
cycle  stage
=====  ========================================================================
0      beat captured in the DFI input register
1      beat written to its bank, the assembler takes it and the previous DFI
       beat from the input stage, other beats were read earlier
2      codeword aligned (byte shift by 8k)
3      syndrome tree, first stage
4      syndrome tree, second stage, zero test
5      fast or corrected output register of the syndrome unit loaded
6      R output register loaded
7      first beat at the AXI pins
=====  ========================================================================

This gives 7 cycles, or 6 in that case, against the bound of 8. The spare
cycle is taken by a bank conflict between the assembler and a DFI write. No
other stage may be added on this path. The syndrome module has exactly
three register stages from its codeword input to its fast outputs.

Correction path
---------------

Lines with a nonzero syndrome go to the solver, then to the search and
Forney stages, and then to the apply stage in ``read_output``. The data bytes
of three codewords are held in flops, one in each of the solver, the search
and the apply stage. Forney runs in two stages behind the search. An order
FIFO records, for every line, whether it takes the fast or the corrected
path, and ``read_output`` merges the two streams in that order. Lines behind
a corrected line wait, because R returns in AR order.

The syndrome unit sends a line's order entry as the line enters its second
stage. The zero test is formed there from the partial syndromes of the
first stage, so the entry reaches ``read_output`` at least one cycle before
the line can reach either stream. ``read_output`` keeps the oldest entry in
a register, and its ready outputs are flops loaded from that register's
next state. Without this, the ready of the syndrome stall would pass through
the order FIFO's read port in the same cycle.

The stall of the syndrome unit is itself a register. Each consumer also
gives the ready it will have in the next cycle (``fast_ready_next`` from
``read_output``, ``slow_ready_next`` from the solver, which forms it from
``sol_ready_next`` of the search), and the syndrome unit loads its stall
from these and from the next valid of its outputs. ``cw_ready`` is then a
flop, and no consumer handshake reaches the reorder buffer within a cycle.

Write path
----------

A full line write (all 64 strobes set) is encoded straight into a staging
slot. A partial write is kept as raw bytes with their 64 strobes in its
bank's line buffer until its old line has been read, corrected and merged,
and is then encoded. Old lines use their own order queue and the two reorder slots 126
and 127, which take no part in burst sharing and need no R buffer credit.

When a line's bursts are requested, the bytes of a neighbour that shares a
burst are merged only if the neighbour is encoded in staging. Otherwise they
are masked on DFI.


Throughput
==========

===============================  =======================  =====================
traffic                          rate                     limited by
===============================  =======================  =====================
sequential read                  8 lines per 18 cycles    DFI beats, assembler
random read                      2 bursts, 3 beat reads   line layout
corrected codewords              1 per max(8, 72/P)       solver, search
sequential write                 8 lines per 24 cycles    staging banks,
                                                          write-data timing
partial write                    1 old line in flight     reserved slots
===============================  =======================  =====================

* Sequential read. Eight lines return 9 bursts, 18 beats at one beat a
  cycle. The assembler reads one beat a cycle and reuses the shared beat from
  a register, so eight lines leave every 18 cycles.
* Random read. A line costs its two bursts and three beat reads. Sharing
  follows one stream, so two interleaved sequential streams also cost two
  bursts a line.
* Corrected codewords. The solver takes 2t = 8 cycles a codeword and the
  search 72/P cycles. With three codeword contexts the slower of the two sets
  the rate, one per 18 cycles at the chosen P = 4 (9 cycles at P = 8).
* Sequential write. Per group of eight lines each staging bank holds four
  lines of three beats, so it sees 12 encoder writes and 12 DFI reads. The
  single-port banks need 24 cycles per eight lines, while DFI needs only 18.
  DFI reads have priority over encoder writes, because the scheduler's
  write-data timing cannot wait. The 24 cycles hold with a scheduler that
  is always ready and sends each write-data request 2 to 4 cycles after it
  accepts the write request (24.0 at 2 cycles, 23.4 at 3 and 4). Other
  delays give 24.8 cycles per 8 lines at 1 cycle (the earliest allowed),
  27.4 at 5, 25.8 at 6, 25.0 at 8, 24.6 at 10 and 26.0 at 20. The interface
  sets no latest delay, and the rate does not settle as the delay grows
  (25.8 at 30 and 25.0 at 40). These figures come from the ``workload`` run
  with ``+write_data_delay=N``.
* Partial write. Both reserved reorder slots serve one old-line read, so
  partial writes proceed at one line per DRAM read round trip. A second
  partial write to the same line merges into its line buffer, and a later
  one waits for the slot (see *Writes of one line and its neighbours*).

Figures the testbench measures are listed under *Verification*.


Memories
========

All six macros are ``fakeram7_64x256`` (64 words of 256 bits, one port)
behind the wrapper ``sram_64x256``. Read data appears after the rising edge
that samples ``ce_in = 1`` and ``we_in = 0`` and holds until the next read.
The macro has no bit mask. The kit ships only an abstract view of this
macro, so the project keeps its own behavioural model for simulation and
sign-off. Timing, power and IR figures that rest on that model are
estimates.

Reorder banks
-------------

Four banks have room for 128 burst slots of two beats, the 7-bit tag space.
Beat e = 2 x slot + beat lives in bank e mod 4 at entry e / 4, which is
slot / 2. Each cycle one beat is written from DFI and one is read for the
assembler. A read that meets the bank being written waits one cycle. DFI
writes are never stalled.

* Slots 0 to 74 serve host reads, and slots 126 and 127 serve
  read-modify-write old lines. Slots 75 to 125 have no state and are never
  offered, so entries 38 to 62 of each bank hold nothing. The four macros
  stay, because the banking needs four banks.
* The host descriptor queue, not the slots, bounds the reads in flight. It
  holds 33 lines (32 entries and the head register) of 77 bits in flops. A
  sequential stream issues a line each 2.25 cycles, so 33 lines cover
  33 x 2.25 = 74 cycles, less about one cycle that each line holds its queue
  entry outside the round trip. The read rate of 8 lines per 18 cycles
  therefore holds up to a round trip of 73 cycles (65 ns at 889 ps). The
  round trip runs from the cycle in which the scheduler accepts a read
  request to the cycle after the burst's last beat is on the DFI pins, so at
  73 that beat is on the pins 72 cycles after the acceptance. A longer
  round trip lowers the read rate, to about 8 x round trip / 33 cycles per
  8 lines, but is otherwise correct.
  ``test=round_trip`` runs the sequential workload at 73 cycles (18.00
  cycles per 8 lines), 74 (18.27, reported only) and 80 (19.87). A queue of 64
  lines cost about 15,000 cells, a third of the planned size of the whole
  block, so the depth was halved.
* The 75 host slots are what the queue reaches, and every one of them is
  handed out. At most 34 lines hold slots: 33 in the queue and the
  assembler's head line, or, in the cycle after a line finishes, 33 there
  and the finished line, whose release is one cycle behind. The low finder,
  which offers first, gives every line one new slot, the oldest line can
  hold one more through a shared burst, and the offered slot and the
  holding register take two: 37 busy, so the pick is at most the 38th. The
  high finder gives only the second slot of a line that shares no burst:
  34 lines and two registers, so the pick is at most the 37th. The low
  finder therefore has slots 37 to 74 and the high finder slots 0 to 36,
  and the table never runs out of free slots. The low half starts at an odd
  slot, as the high half did at 63, so the two bursts of a line that shares
  no burst lie in different bank pairs. Bench runs keep their cycle counts,
  except ``narrow_wrap`` at 24 more cycles in 11,091, where old lines meet
  host lines in other banks.
* The slot table was first sized to 126 host slots, of which the queue
  reached the same 75 and left slots 38 to 62 and 100 to 125 unused. Making
  all 126 reachable needs 59 lines in the queue, which would let the
  sequential rate hold up to a round trip of 59 x 2.25 = 132 cycles
  (117 ns). In a generic Yosys synthesis that costs 6,129 cells
  (``read_reorder`` 22,243 to 28,372), so the slot table was sized down
  instead: ``rob_slot_table`` 4,444 to 2,746 cells and ``read_reorder``
  22,243 to 19,973 cells, 2,270 fewer with the assembler's arrival flag
  multiplexers.
* A slot has one reference for each line that uses it. The sharing candidate
  adds one. The assembler drops a line's reference once it has read every
  beat it needs from that slot, and the slot is free at zero.

R buffer
--------

The R buffer holds R_LINES = 6 lines with one credit each. A credit is taken
when a host line enters the assembler and returned when the line leaves the
R buffer. The loop from assembler entry through align, syndrome, zero test,
R buffer and R output back to the credit count takes about 10 to 11 cycles.
At 2.25 cycles per line (8 lines per 18 cycles) the loop needs
10.5 / 2.25 = 4.7, so 5 credits. The sixth covers a bank conflict. With
three credits the stream would fall to about three lines per 10 cycles.

Staging banks
-------------

Two banks hold encoded line images. Line k of a group goes to bank k mod 2,
so the two lines that share a burst are read in the same cycle for a merged
DFI beat.

* A line image is the three beats of its burst pair that the codeword
  touches, so a bank holds 21 slots of 3 beats in 63 of its 64 words, and the
  two banks hold 42 lines.
* Each line has exactly one slot, slot (line / 2) mod 21 of its bank, so the
  slot table holds no line address. A write to a line whose slot is busy,
  with the same line or another, waits until the slot is free.
* Two line buffers in flops, one per bank, collect a line's beats and hold a
  partial line, its raw bytes and its 64 strobes, until the old line
  returns. The bytes of a line in a buffer are never merged into a
  neighbour's burst.
* A complete line goes to the encoder in the next two cycles, whatever the
  bank does. Its image beats are built one at a time by a shift of whole
  8-byte words and written whenever DFI reads leave the bank free. A tail
  register per bank keeps the words of the line that the next image beat
  still needs and the check bytes, so the next line can enter the buffer as
  soon as image beat 0 is written.
* A request queue of four encoded lines holds their addresses and which
  bursts have been requested, and finds the neighbour to merge. The
  read-after-write lookup compares eight addresses: the two buffers, the two
  tails and the four queue entries.
* In the workload run, sequential writes take 24.0 cycles per 8 lines.

Hazards and their rules
=======================

Each rule below closes a hazard of the shared bursts, the staging buffer or
the resets. The port-visible outcomes are stated in *ibecc interface*.

Reads and writes of one line
----------------------------

* B is returned once every line of the burst is encoded in staging.
* A read that hits a staged line waits until that line's bursts have been
  accepted by the scheduler, which keeps the order of requests to one burst
  address. The read then takes its data from DRAM.
* A waiting read is released when the slot is freed for any reason, for
  example when an uncorrectable old line frees it without a write.
* A read reserves all its reorder slots before its first request. From the
  cycle in which its decision stage can push it until its last burst request
  is accepted, write requests to the bursts of that line wait. The request
  port compares the pending read bursts with each write burst. Otherwise a
  write of line k + 1 could pass between the two bursts of a read of line
  k + 1 that reuses the shared burst held for line k, and the read would
  combine an old and a new burst.
* A line in the decision stage that waits for a host descriptor queue entry
  holds no write back. While it waits it looks up staging in every cycle,
  and it is pushed only in a cycle after a lookup found no staged line of its
  own with bursts still to request. The descriptor queue stays full while R
  is stalled by RREADY, so a waiting line that held writes back would keep
  the staging slots of its line and its neighbours busy, and a later write
  to one of those slots would get no B until RREADY rose. Without the new lookup, a
  write that passed the waiting line could place one burst before its read
  and the other after it.
* Any write request to a burst clears it as a sharing candidate.

Writes of one line and its neighbours
-------------------------------------

* A write is merged into its line only while that line is still in its
  bank's line buffer, where a line takes at most two writes. Once the line
  has gone to the encoder, a further write to it waits until the slot is
  free, even if none of its bursts has been requested yet.
* Only an encoded neighbour is merged into a shared burst. A raw
  read-modify-write slot's bytes are masked, because merging them would put
  raw data over the neighbour's check bytes.
* The merge of an encoded neighbour is decided when the shared burst's
  request is accepted and kept for its data fetch. From then on the
  neighbour counts as issued, and later writes to it wait until its slot is
  freed. Otherwise a new write merged into the neighbour after the decision
  would be written in one burst and not the other.

Read-modify-write
-----------------

* Old lines have their own order queue and the two reserved reorder slots.
  With the R buffer credits, no write response waits for RREADY.
* An uncorrectable old line gives BRESP SLVERR for every write merged into
  the slot, and the line is not written.
* A slot whose 64 strobes are all set is encoded without waiting for its old
  line, and every write merged into it gets OKAY. A later return of the old
  line is discarded.
* A staging slot is freed only after its old-line read was withdrawn before
  any request was made, or has fully returned and been discarded. Otherwise
  a late old line could fill a reused slot.

Resets
------

* The core reset is the channel reset. The scheduler and the DFI read path
  reset with ``rst_n`` and drop their queues, so no tag or write-data request
  from before a reset reaches the engine after it. DFI data without an
  announced tag is ignored.
* Each handshake output is gated by its domain's internal reset, so no
  transfer completes on the edge at which the logic behind it enters reset.
* After its own reset the core side of the ring crossing ignores a request
  until it has seen it low. After an error completion the ring side waits for
  the acknowledge to read low before it starts the next request.


Clocks, modes and resets
========================

Clocks
------

==============  ==========  ===========  ==========  ===============
clock           func        shift        setup unc.  hold unc.
==============  ==========  ===========  ==========  ===============
``clk``         0.889 ns    10 ns        27 ps       8 ps
``ring_clk``    5.0 ns      10 ns        150 ps      8 ps
==============  ==========  ===========  ==========  ===============

The two clocks are asynchronous. The only crossings are the ring register
handshake (request and acknowledge through ``sync_cell``, with data held
stable while they are in flight), the reset indications and the toggle by
which the ring domain acknowledges each core reset. Setup and hold
are met in both modes at SS (0.63 V, 100 C) and at FF, with 5% OCV.

Clock gates (``clock_gate``, enable forced by ``scan_mode``) stop three
groups when they are idle. Wide register groups inside the units are also
clocked through gates of their own, so that a late enable has a single load.
A gate is clocked 100 to 300 ps ahead of its flops by the tree below it, and
its enable has that much less of the cycle. A group of fewer than about 150
flops therefore holds by a multiplexer on its load condition instead. In
``read_reorder`` this applies to the head line, the finished line, the slot
release and the head entry of each descriptor queue.

=====================  ===========================================================
group                  group enable
=====================  ===========================================================
encoder and staging    staging busy, write header, write beat, returned RMW line
syndromes              syndrome busy, ``cw_valid``
solver and search      solver busy, search busy, ``slow_valid``
=====================  ===========================================================

Each group enable also includes the group's core reset copy, so a reset
clocks every register of the group.

Every clock gate takes ``clk`` itself, and no gate is clocked by a gated
clock, so the tree has a single level of gating. The encoder and staging
group has one gate at the top level. The syndrome, solver and search units
take ``clk`` and their group enable. The unit's control registers run on a
gate with the group enable alone. Every other gate of the unit is enabled by
its own condition, which can only be true while the group is busy, so the
group enable is not ANDed in. These conditions are formed from the unit's own
flops through little logic, because each gate is clocked up to 300 ps
ahead of the flops it drives.

================  =========================================  =======================================
unit              registers                                  gate enable
================  =========================================  =======================================
``read_reorder``  each of the three window positions         fill of that position
``read_reorder``  codeword register                          hand-off to the syndrome unit
``syndrome``      each of the three data stages              stall ``advance`` and the stage's valid
``syndrome``      stall, valid and order flags               group enable
``ribm_solver``   discrepancies, order                       load or an iteration
``ribm_solver``   theta, gamma, register length              load or a swap
``ribm_solver``   codeword context                           load
``ribm_solver``   control and step count                     group enable
``chien_forney``  search context                             accepted solver result
``chien_forney``  locator and evaluator terms                accepted result or a search step
``chien_forney``  Forney stage 1                             a search step
``chien_forney``  Forney stage 2                             stage 1 valid
``chien_forney``  codeword context at the output             search step of the last chunk
``chien_forney``  error values at the output                 last chunk out of stage 2
``chien_forney``  control, held error values                 group enable
``read_output``   R output register, read pointer, progress  a beat available to send
                  of the line being sent
``read_output``   data of each R buffer entry                host line written to that entry
================  =========================================  =======================================

No gate enable depends on a port. The registers behind the send gate hold
their value while the R output register is full and RREADY is low, so
``axi_rready`` selects that hold and drives the R valid and credit flops,
but reaches no gate. The entry and send gates read complemented copies of the
ready flops, and the entry gates a one-hot copy of the write pointer.

Tree
~~~~

Each clock has one tree from its port, with the SRAM clock pins on the
register tree and every gated branch balanced against the ungated sinks. The
skew over all sinks of one tree is held to 10% of its period at SS (89 ps on
``clk``, 500 ps on ``ring_clk``). The insertion delay is reported with it and
goes into the Liberty model of the block. Skew among the port registers of one
interface has the tighter budget given under port budgets.

* Pin. The ``clk`` pin sits on the north edge at x = 116.5 um, above the
  centroid of the clock sinks, (116.5, 113.7) um in a placed database. The
  logic fills the west rectangle, so that centroid lies there and not in the
  middle of the L. The trunk is then 83 um long, against 120 um from the
  middle of the west edge and 164 um from the south edge between the DFI read
  lanes. The notch edges belong to the scheduler and carry none of the
  engine's clocks.
* Buffers. The tree is built from BUFx8, BUFx12 and BUFx16f in SLVT with a
  BUFx16f root. Each stage takes 22 to 32 ps at SS, against 35 to 50 ps for
  the BUFx24 RVT stages that the tool picks on its own, and insertion is set
  by the number of stages. The tree's cells are about 1% of the cells, so
  they weigh little in the Vt mix, and the leakage-recovery step leaves them
  alone.
* Clusters. Leaves drive at most 16 sinks within 30 um. Against 24 sinks
  within 40 um this lowered the skew from 118 to 106 ps in the tree trials,
  for the same mean insertion.
* Layers. The tree is estimated on M5 during placement and the tree stage
  and routes on the signal layers, M2 to M7. Held to M4 to M7 with the
  tool's double-spacing rule on its root nets, it could not pass the
  corridor between the macro row and the notch's inner corner, so the rule
  is taken off before global routing (``runs/closure_pass.rst``).
* SRAMs. Their clock pins are taken off the net before the tree is built,
  since the tool would give them a tree of their own that clocks them ahead
  of their flops. Each then gets a BUFx12 of its own, driven two levels above
  the leaf nearest to its clock pin, which puts it within the spread of the
  flops around it.
* Clock gates stay where the RTL has them, one per group. Copies of each gate
  at the leaves were tried with the tree built below every copy (mean
  insertion 666 ps) and with the copies' nets left to their gates (skew
  219 ps), and neither paid (``runs/closure_trials.rst``). Each gate is
  therefore clocked one branch depth ahead of its flops, and its enable is
  formed from flops through little logic.
* Distant registers. A register more than 45 um from the leaf buffer that
  clocks it is moved to a copy of that buffer placed beside it and driven
  from the same net, so that it keeps its depth in the tree. The closure
  pass had two registers of ``search.stage1_numerator`` 73.6 um from their
  leaf, whose clock pins missed the 60 ps slew limit at TT once routed.
* Port registers. Port budgets count from the mean arrival at the port
  registers, and each port register must lie within 44.45 ps of it. The tree
  builder balances all sinks alike, and in the closure pass it left the DFI
  data registers along the south edge 49 ps late once routed, behind leaf
  parents placed north of the macro row 57 um from their leaves, and the
  AXI read data registers behind the send gate 24 ps early. After the tree
  is built, the tree stage reads every register's arrival on placement
  estimates at SS (``flow/clock_balance.tcl``) and:

  - gives a clock gate whose port registers average more than 15 ps early
    one BUFx16f ahead of its clock pin;
  - moves the buffer above each leaf of a port register more than 20 ps late
    to the centroid of its loads, so that the long wire carries one input;
  - moves the buffer above that one, for port registers still more than
    15 ps late, to the midpoint between its driver and its loads.

  The moved buffers are legalized before the tree stage's repairs. In the
  release run these steps took the port registers from -28.4 to +35.7 ps
  about their mean to -15.9 to +25.6 ps on placement estimates at SS, and
  the routed database read -16.7 to +31.4 ps with the flow's extraction
  (``runs/closure_balance.rst``).

Hold margins
~~~~~~~~~~~~

Hold is repaired twice, in ``func`` with ``scan_en`` released so that the
scan links are timed, and with the reset pins' removal at their
synchronizers, which only ``shift`` checks.

* At the tree, after the setup misses are closed by Vt swaps, because a
  hold repair adds no delay on a path that still fails setup. The margin is
  10 ps on placement estimates.
* After global routing, on its estimates, to 12 ps.

From the tree to global routing each endpoint's slack at FF changed by
+0.0 ps on average with a standard deviation of 6.8 ps, but 1% of the
endpoints lost more than 29 ps and the worst 52 ps (``runs/closure_pass.rst``).
A margin that covers that tail at the tree would buffer thousands of paths
that gain slack later. The repair on global route parasitics sees most of
the change. From there to the routed database the change was -0.5 ps on
average with a standard deviation of 4.0 ps, 1% beyond -11.6 ps
(``runs/closure_route.rst``), which left 58 endpoints below 5 ps at FF and
6 below zero, down to -7.4 ps. The margin after global routing is therefore
12 ps, three standard deviations of that change, which also covers its 1%
tail. The six endpoints below zero lost 17 ps, behind the late DFI leaves
that the port-register balancing above now moves.

Hold target
~~~~~~~~~~~

The block must hold at least 6 ps of hold slack at FF in both modes, as
the sign-off run reads it. Flat timing of a block inside its SoC has read
hold inside the block 4 to 6 ps worse than the block alone, so the 6 ps
are kept for the SoC's own timing of it. The sign-off configurations hold
the target as a goal on ``hold_slack_ns``.

The final stage works in this order on the routed database, with the scan
links and the reset pins' removal timed as above:

1. Vt swaps for setup (``flow/vt_swap.tcl``). A swap whose endpoint then
   falls below the target, and below its slack before the pass, is taken
   back.
2. Slew repair by SLVT drivers in place (``flow/slew_swap.tcl``), with the
   same guard.
3. The routed ECO (``flow/route_eco.tcl``), the last edit. Each endpoint
   below 9 ps gets the smallest delay cell (HB1 to HB4) that brings it to
   9 ps while its setup keeps 10 ps, and each pin still over the slew
   limit less its margin gets a buffer beside its driver. The 3 ps above
   the target cover the change that the new cells' own wires bring, since
   they are chosen on the extraction made before them.
4. The ECO's result is extracted again and timed again, and a second pass
   takes every endpoint still below 6 ps.

The routed ECO places its cells with every other cell locked, each with a
free site on either side, and routes only the nets that its cells split.
The router works in a session of its own on a DEF in which every other
routed net is a special net whose wiring is special wiring, so that it can
move no other wire, and clock nets least of all. Its wiring of the split
nets is then copied into the database. That router does not check a
corner spacing between its wires and special wiring, so the database with
the new wiring is checked by the router's rule checker, where every net is
regular, in boxes around the nets routed. A violation against an ordinary
signal net gives that net to the router for the next round; one against a
clock net puts an obstruction over the violation. The stage stops after
five rounds, or when a round would add neither. A clock net is never among
the nets routed again. What the ECO changed is checked against the database it
started from by ``signoff/ibecc_route_eco.toml`` (``frozen``, with the new
cells and the nets it routed under ``except``).

The leakage-recovery ECO keeps every endpoint at the target as well: its
hold margin is the target plus its 0.5 ps tolerance, and no endpoint that
met the target before it may fall below it. Its shift-mode sessions set a
case of 0 on the SE pin of every clock gate. ``scan_mode`` holds SE at 1
in shift, and OpenSTA then passes no rising edge through the gate, which
left 29,000 of 44,000 hold endpoints untimed in those sessions while the
sign-off run times them.

Modes
-----

* ``func``: ``scan_mode = 0``, ``scan_en = 0``.
* ``shift``: ``scan_mode = 1``, ``scan_en = 1``, both clocks at 100 MHz.
  Capture cycles also run at the shift clock.

Full scan uses 16 chains, chains 0 to 13 on ``clk`` and 14 and 15 on
``ring_clk``, so no chain crosses a domain. ``scan_mode`` bypasses the reset
synchronizers and forces the clock gates on.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are asynchronous active-low
inputs. Each passes through ``reset_sync`` (asynchronous assertion, release
after two flops) and then two ordinary flops on its own clock. The output of
those two flops is the domain's synchronous active-high ``rst``. It resets
the domain's logic, gates the domain's handshake outputs and forms the reset
indication for the other domain. Each domain takes the other's indication
through its own ``reset_sync`` and two flops. Because the logic, the port
gates and the indication are driven by one signal, the logic and its ports
enter reset on the same edge.

The core's release also waits for the ring domain. At the first ``clk`` edge
of each assertion of the core synchronizer, the core toggles a request bit;
the ring domain returns it through a ``sync_cell`` on ``ring_clk``, by which
time its own synchronizer has registered the reset, and the core reads the
return through a ``sync_cell`` on ``clk``. A flag that the assertion clears
is set once the return matches the request, and the core stays in reset
while the flag is clear. One toggle is on its way at a time. An assertion
that comes while one is on its way is held in a pending bit and sent once
the return has been read, and the assertions that come while it is held, or
at the edge that sends it, share that toggle. A ring reset seen on ``clk``
clears the handshake and sets the flag, so a core reset that waits for its
answer is released from then on. The clearing returns through the two
``sync_cell`` like a request, behind any toggle still on its way. A core
reset that asserts before the clearing has returned can therefore be
released earlier or later than a toggle sent at its first edge would give,
and so can some later ones. *ibecc interface*, Resets, says which and gives
the range. Without the handshake, after a pulse shorter than about two
``ring_clk`` cycles or one that falls while the ring domain still holds its
view of an earlier pulse, the ring node would raise a request that the core
serves after its own reset, and then answer that request with the reset
error.

No ASAP7 scan flop has an asynchronous reset, so every unit uses synchronous
reset behind the synchronizers. Data registers have no reset.

Core reset alone
  All queues, reorder and staging state, counters and the log are cleared.
  AXI ready and valid outputs, scheduler requests and DFI write enables are
  low. Transactions in flight are dropped without a response. The ring node
  keeps forwarding, and ring accesses to registers 1 to 6 complete with a
  fixed error value, while the ID register reads normally.

Ring reset alone
  The ring node drops its packets and its output is empty. The core keeps
  running and counting, and the core side of the ring handshake is cleared.
  AXI, scheduler and DFI traffic are not affected.

No port accepts a transfer while the logic behind it is in reset. The edge
counts at each port are given in *ibecc interface*.


Unit interfaces
===============

Every unit has ``clk`` and the synchronous active-high ``rst``. The
staging unit's ``clk`` is gated, and the syndrome, solver and search units
also take their group's clock enable. Valid and ready pairs follow the usual rule, data stable while valid
is high and ready is low.

Descriptors into ``read_reorder``
---------------------------------

``read_reorder`` owns the slot state: free list, arrival flags, reference
counts and the sharing candidate.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - signal
     - dir
     - width
     - meaning
   * - ``free_two``
     - out
     - 1
     - at least two free host slots
   * - ``free_slot0``, ``free_slot1``
     - out
     - 7
     - next two free slots, valid with ``free_two``
   * - ``hdesc_valid`` / ``hdesc_ready``
     - in / out
     - 1
     - host line descriptor, one a cycle, in AR order
   * - ``hdesc_share``
     - in
     - 1
     - first burst reuses the candidate slot (then slot0 is the candidate)
   * - ``hdesc_slot0``, ``hdesc_slot1``
     - in
     - 7
     - slots of bursts b and b + 1, which must be ``free_slot0`` and
       ``free_slot1``, or the candidate and ``free_slot0`` when shared
   * - ``hdesc_alloc``
     - in
     - 2
     - free slots taken, 1 if shared, 2 if not, 0 for no access
   * - ``hdesc_noaccess``
     - in
     - 1
     - FIXED burst, no data, SLVERR beats
   * - ``hdesc_pos``
     - in
     - 3
     - k
   * - ``hdesc_line``
     - in
     - 28
     - line number, for the error log
   * - ``hdesc_meta``
     - in
     - 34
     - R beat information, see below
   * - ``cand_drop``
     - in
     - 1
     - drop the candidate's reference now
   * - ``rmw_slots_free``
     - out
     - 1
     - both reserved slots free
   * - ``rdesc_valid`` / ``rdesc_ready``
     - in / out
     - 1
     - old-line read descriptor
   * - ``rdesc_pos``, ``rdesc_line``, ``rdesc_id``
     - in
     - 3, 28, 6
     - position, line and staging entry of the old line

After each host push with an access, slot1 becomes the candidate and gains a
reference. A push without sharing first drops the old candidate's reference.
A line whose bursts are not yet requested is still fine, because the
assembler waits for the arrival flags.

``read_reorder`` takes ``sch_rtag_valid``, ``sch_rtag``, ``dfi_rddata`` and
``dfi_rddata_valid`` from the port registers. The DFI input register lives
inside ``read_reorder``.

R meta
------

The R meta word (RMETA_W = 34) travels with a host line to ``read_output``.

========  =============  ===================================================
bits      field          meaning
========  =============  ===================================================
7:0       id             AXI ID
13:8      addr_lo        byte address within the line of the first beat
16:14     size           AXI size
25:17     count          beats from this access, 1 to 256
31:26     wrap_mask      address bits that advance within the line
32        last           the access ends the burst
33        noaccess       FIXED, count beats of zeros with SLVERR
========  =============  ===================================================

The next beat's address is ``(lo & ~mask) | ((lo + (1 << size)) & mask)``, and
a beat's half of the line is bit 5 of its address.

Codeword and correction path
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - interface
     - signals
   * - ``read_reorder`` to ``syndrome``
     - ``cw_valid``, ``cw_ready``, ``cw_data[575:0]`` (aligned codeword),
       ``cw_rmw`` (old line for staging), ``cw_meta`` (host: line and R
       meta, old line: line and staging entry)
   * - ``syndrome`` out
     - fast stream (all syndromes zero): ``fast_valid``, ``fast_ready``,
       ``fast_data``, ``fast_rmw``, ``fast_meta``. Slow stream:
       ``slow_valid``, ``slow_ready``, ``slow_data``, ``slow_synd[63:0]``
       (S_j at [8j+7:8j]), ``slow_rmw``, ``slow_meta``. The syndrome unit
       takes ``fast_ready_next`` and ``slow_ready_next``, the consumers'
       ready of the next cycle, in place of the ready itself. Order: ``order_valid``
       and ``order_slow``, one pulse per line as it enters the second
       syndrome stage, in line order.
   * - ``ribm_solver`` out
     - ``sol_valid``, ``sol_ready`` and ``sol_ready_next`` (from the search,
       the ready of the next cycle), ``sol_lambda[39:0]`` (lambda_0 to
       lambda_4), ``sol_omega[31:0]`` (omega_0 to omega_3),
       ``sol_length[3:0]`` (L), ``sol_data``, ``sol_rmw``, ``sol_meta``
   * - ``chien_forney`` out
     - ``cf_valid``, ``cf_ready``, ``cf_data[575:0]`` (received),
       ``cf_errors[575:0]`` (error value per codeword byte),
       ``cf_uncorrectable``, ``cf_nerrors[2:0]``, ``cf_rmw``, ``cf_meta``
   * - ``read_output`` to ``write_staging``
     - ``rmw_ret_valid``, ``rmw_ret_data[511:0]`` (corrected line bytes),
       ``rmw_ret_uncorrectable``, ``rmw_ret_id[5:0]``, always accepted
   * - ``read_output`` to ``register_ring``
     - ``err_valid``, ``err_uncorrectable``, ``err_nbytes[2:0]``,
       ``err_line[27:0]``
   * - ``read_output`` to ``read_reorder``
     - ``credit_return``, one pulse per host line leaving the R buffer.
       ``read_reorder`` holds the count, initially R_LINES.
   * - ``register_ring`` core side
     - ``clk``, ``rst``, ``ring_clk``, ``ring_rst``, ``core_rst_in_ring``,
       ``ring_rst_in_core``, the error events and the ring ports

On the clean path the DFI input register is followed by at most seven
register stages to the R output flops. The plan uses six: assemble, align,
two syndrome stages, zero test and R output.


Floorplan
=========

Outline
-------

The die is an L, a 2:1 rectangle of W x W/2 with its north-east quarter
notched out for the channel scheduler. Die and core are drawn as rectilinear
shapes. The trial outline is W = 320 um (320 x 160 um with a 160 x 80 um
notch).

At RTL freeze the outline is set so that the synthesized standard cells and
macros fill 46% of the L-shaped core, as OpenROAD reports utilization. The L
has area 3W^2/8, so W = sqrt(8 A / (3 x 0.46)) for a placed area A of cells
and macros, plus the core margin of 2.16 um. W moves in steps of 4.32 um,
which keep W/2 and W/4 on the site and row grid, and the floorplan generator
takes the smallest step at which utilization is at most 46%.

The outline was fixed at RTL freeze from the synthesis of the frozen RTL:

====================================  ==================
standard cells (113,867 cells)        15,614.5 um^2
six macros, 6 x 33.25 x 46.8          9,336.6 um^2
A                                     24,951.1 um^2
W = 388.80 um                         core 54,186 um^2, 46.05%
W = 393.12 um (chosen)                core 55,425 um^2, 45.02%
====================================  ==================

The die is therefore 393.12 x 196.56 um with a 196.56 x 98.28 um notch. Its
bounding box is 77,271.7 um^2 and the L itself 57,953.8 um^2. The flow
builds this outline (``FLOORPLAN_WIDTH`` in ``flow/flow.mk``), and the
sign-off configuration holds the die area to it. Scan flops, which are
swapped in after the floorplan, and the repair buffers raise placed
utilization above this starting figure.

* The trial L was 38,400 um^2. The six macros take 6 x 33.25 x 46.8 =
  9,337 um^2, so 46% left about 8,330 um^2 for standard cells, which is
  what we expected from about 48,000 cells. The synthesized block is nearly
  twice that (see the section on the sizing parameter).
* The macro row needs W >= 248 um plus the core margin, and the band above
  the macros needs W/4 >= 12 + 46.8 + about 10 um, so W >= 280 um. Both hold
  for any outline that the 46% rule gives at the expected area.

Macro row and channels
----------------------

The six macros form one row 12 um above the south core edge. Each pair is
mirrored so that the pin edges (the macro's west edge in R0) face a 16 um
channel between the two macros, and neighbouring pairs abut back to back.
Staging bank S0 is flush with the west core edge.

::

   y=160 +--------------------------------+
         | AXI W, AW   encoder    solver, |   notch: scheduler
         | ring        R output   search  |   (pins on both inner edges)
         | AXI AR, R   remap, requests    |
   y=80  |                                +--------------------------------+
         |   band above the macros: syndrome, assembler, reorder control   |
         | [S0>|<S1][R0>|<R1][R2>|<R3]            tags, read return        |
         |  DFI write regs     DFI read regs                               |
   y=0   +-----------------------------------------------------------------+
         x=0                             x=160                       x=320

* x positions from the core edge: S0 0 to 33.25, channel, S1 49.25 to 82.5,
  R0 82.5 to 115.75, channel, R1 131.75 to 165, R2 165 to 198.25, channel,
  R3 214.25 to 247.5. The row spans 247.5 um and its top is at 58.8 um.
* The staging channel carries write data from the encoder to the banks and
  merged beats down to the DFI write registers. The reorder channels carry
  DFI read data up into the banks and bank beats north to the assembler.
* The DFI input register sits under the back-to-back edge of R1 and R2,
  between the two reorder channels.
* The encoder sits next to the west AXI W pins and drives the staging
  channel. The syndrome unit and assembler sit above the reorder channels,
  and the solver and search between them and the R output.
* S0, R0 and R2 are placed MY and S1, R1 and R3 in R0, which puts every pin
  edge on a channel.

Pin edges
---------

=================  ====================================  ======  ========
edge               signals                               pins    layers
=================  ====================================  ======  ========
west               ``axi_*``, ``ring_*``, ``scan_*``,    829     M4, M6
                   ``ring_clk``, resets
north              ``clk``                               1       M5
south              ``dfi_*``                             546     M5
notch, west edge   ``sch_req_*``, ``sch_wdata_*``        47      M4
notch, south edge  ``sch_rtag*``                         8       M5
=================  ====================================  ======  ========

* On the west edge the order from south to north is scan, ring and strap,
  W data and strobes by byte lane, W control, AW, B, ``rst_n``, AR, then R.
  The pins alternate between M4 and M6 at 0.43 and 0.45 um on each layer.
* ``clk`` sits on the north edge at x = 116.5 um (Clocks, Tree).
* DFI write pins (289) sit under the staging pair, 82.5 um wide, at 0.24 um,
  and DFI read pins (257) under the two reorder pairs at 0.48 um.
* Request and write-data request pins run along the notch's west edge next to
  remap. Read-return tag pins run along the notch's south edge next to the
  reorder control. On both edges the pins start at the notch's inner corner
  and follow the scheduler pin order file ``floorplan/scheduler_pins.txt``,
  at 0.48 um.

Layers
------

Signals route on M2 to M7. M8 and M9 carry only power, and the block's power
pins are on M9. M1 is used inside cells and for the cell rails.

Port budgets
------------

Every port is driven from or captured by a flop next to its pin. Port
drivers are modelled as ``BUFx2_ASAP7_75t_R`` and loads as 4 fF. The budget
left inside the block is the period less the external delay and the setup
uncertainty.

==========  ============  ==============  ======================================
ports       clock         external delay  left inside the block
==========  ============  ==============  ======================================
``axi_*``   ``clk``       480 ps          889 - 480 - 27 = 382 ps
``sch_*``   ``clk``       355 ps          889 - 355 - 27 = 507 ps
``dfi_*``   ``clk``       400 ps          889 - 400 - 27 = 462 ps
``ring_*``  ``ring_clk``  2.5 ns          5000 - 2500 - 150 = 2350 ps
==========  ============  ==============  ======================================

The same figure holds in and out. Port budgets count from the mean clock
arrival at the port registers, so clock insertion delay is not charged to
them. Instead the skew among the port registers of one clock is held to 5%
of the period (44 ps on ``clk``). With 382 ps, an AXI port flop must sit
within a buffered stub of its pin, which is why the AXI flops are placed in
a column along the west edge. Hold is met with zero external delay and 8 ps
of uncertainty at FF.


Power grid
==========

Intent
------

The block has one supply, VDD and VSS, without power gating.

* M1 and M2 followpin rails on every standard cell row.
* M5 vertical straps over the standard cell area, connected down to M2.
  Over each macro the M5 straps cross the macro's M4 supply pins and connect
  to them.
* M8 horizontal and M9 vertical straps over the whole die, power only. The
  M9 straps are the block's power pins.
* M5 is joined to M8 by via stacks at the strap crossings only, so M6 and M7
  stay free for signals apart from the via landings.

Feed points
-----------

The SoC feeds the block through bumps on a 50 um pitch for each rail, with
the VSS lattice offset by half a pitch in both directions from the VDD
lattice. Bump rows therefore alternate between the rails every 25 um, and so
do the columns within a row. Each bump has a 16 um pad, and every M9 strap of
its own rail under the pad is a feed point. Bumps whose pad would leave the
die or reach into the notch are left out.

The lattice's origin on the block decides how many bumps of each rail land
inside the L. With the origin that the first grid used, the VDD rows fell at
y = 25 and 75 um in the full-width south band, while a VSS row at y = 100 um
straddled the notch edge at y = 98.28 um and kept only 3 bumps, so VSS had 13
bumps (17 feed points) against 24 for VDD (38). A plain square checkerboard
at 50 um would leave each rail about 12 bumps.

``flow/floorplan.py sources`` now searches the origin on a 0.5 um grid. It
keeps the origins for which both rails get the same number of bumps and of
feed points and no row lies within a pad's half-width (8 um) of the notch
edge, and of those takes the one whose rows stand farthest from that edge.

* Origin (34.5, 11.0) um: VDD rows at y = 11, 61, 111 and 161 um, VSS rows
  at y = 36, 86, 136 and 186 um. The rows nearest the notch edge lie 12.3 um
  below it and 12.7 um above it.
* The two lower rows of each rail cross the whole south band and hold 8
  bumps each. The two upper rows stop at the notch and hold 4 each. That is
  24 bumps per rail.
* The M9 straps of one rail stand 10.8 um apart, so a 16 um pad covers one
  or two of them. This gives 36 feed points per rail.

``signoff/power_sources.toml`` holds the list that the floorplan gives, and
``make signoff`` stops when the two differ. The pattern is a uniform
staggered lattice, so the SoC's bump plan can give it to every instance of
the engine by placing the block on the lattice with this offset.

IR budget
---------

Static IR drop is held to 3% of the supply per rail at the typical corner,
21 mV at 0.7 V, measured from the M9 feed points to every cell and macro
pin. Every SRAM macro is taken as active at 3 mW, 18 mW for the six, and the
logic power comes from the activity of the workload run. The SoC's own grid
down to the M9 straps has its own share of the chip budget, since the drops
of the two levels add.


Budgets to hold
===============

* Clean read latency 7 cycles, 8 allowed. No stage may be added on the clean
  path.
* Solver iteration in one cycle, one general GF multiply and add after the
  discrepancy broadcast to 13 elements.
* Static IR drop 3% per rail at 3 mW per macro.
* Slew: Liberty's 320 ps at every pin, at SS. The repair after global
  routing keeps 20% of slew margin on its estimates. On the routed database
  the final stage moves the driver of every pin within 32 ps of the limit
  to its SLVT twin, in place (``flow/slew_swap.tcl``), since global routing's
  estimate once read a 72 um net from an AO21x1 under its margin that the
  routed extraction put at 337 ps. The leakage ECO takes back any swap that
  brings a pin above 288 ps. A pin whose driver is SLVT already, or left
  over for hold, gets a buffer (BUFx4f, SLVT) beside its driver from the
  routed ECO, which then drives the net's loads.
* Vt mix: SLVT at most 28% and RVT at least 35% of standard cells, not
  counting tap, fill and decap cells. The flow closes with RVT first and
  SLVT kept near 20%, so that the recovery ECO has room. The encoder and
  syndrome trees and the solver iteration are where SLVT is expected.
* Cells: about 115,000 synthesized and 125,000 to 130,000 placed at P = 4
  (Sizing parameter P below). The requirements estimate about 48,000 placed
  cells.


Sizing parameter P
==================

P (``CHIEN_POSITIONS`` in ``rtl/ibecc_pkg.sv``) is the number of positions the
Chien search covers per cycle. It sets the size of the correction path more
than anything else. The legal values divide 72.

====  ==================  ===============================
P     search cycles       corrected codeword every
====  ==================  ===============================
4     18                  18 cycles
6     12                  12 cycles
8     9                   9 cycles
9     8                   8 cycles
12    6                   8 cycles (solver bound)
====  ==================  ===============================

P was planned at 8 and is chosen after trial synthesis, as the value that
brings the placed cells nearest the planned 48,000. The first synthesis of
the whole block (ORFS, P = 8) gave 180,737 ASAP7 cells, 15,663 of them
buffers, so every legal P leaves the block above the plan and the smallest
one comes nearest. The search and Forney unit alone, synthesized to generic
gates, gives:

====  ==============
P     generic cells
====  ==============
4     6,753
8     10,562
12    14,390
====  ==============

We set P = 4. Corrected codewords then run at one per 18 cycles, which meets
the specification's bound of max(8, 72/P). Clean lines are not affected.

The planned size is therefore corrected to the measured one. A synthesis of
the RTL of this revision that keeps the units apart (``SYNTH_HIERARCHICAL``,
otherwise the flow's settings) gives the table below. The flow's flat
synthesis of the same RTL gives 113,873 cells, 6% fewer, because logic is
shared across unit boundaries once they are flattened. Placement adds the
tree, the hold buffers and the port and repair buffers, 10 to 15% in the
passes so far, so the plan is 125,000 to 130,000 placed cells.

==================  ==========  =========
unit                cells       flops
==================  ==========  =========
``staging``         29,607      3,390
``reorder``         26,685      5,234
``output_stage``    16,952      4,158
``syndromes``       13,144      2,309
``slave``           10,146      1,674
``search``          9,966       2,749
``solver``          8,871       873
``remap``           2,868       526
``ring``            1,273       268
``requests``        1,179       172
``resets`` and top  99          28
total               120,790     21,381
==================  ==========  =========

The staging buffer and the reorder buffer hold most of the flops, in their
line and descriptor queues, and the encoder and syndrome XOR trees most of
the logic. The sign-off size check takes the locked figure of 96,000 cells,
twice the requirements' estimate, and bars synthesized cells above 1.5 times
it (144,000), which the design meets.


Verification
============

The reference model in ``model/`` is bit-exact for encoding, remap,
decoding (with the L rule) and group packing, and ``model/test_model.py``
tests it. The testbench is self-checking against it and is written from
this document and *ibecc interface*. Its runs are selected as ``test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it must exercise
   * - ``workload``
     - Sustained sequential and random reads and writes with checked data.
       Prints the throughput figures and gives the activity for power. Also
       runs two interleaved read streams and reports their bursts per line.
   * - ``errors``
     - Lines with 1 to 4 byte errors in data and check bytes, 5 or more
       errors, and the g(x) / (x + 1) pattern. Uncorrectable old lines of
       partial writes followed by a read of the line, and a full rewrite of
       an uncorrectable line in two halves.
   * - ``partial``
     - Partial and narrow writes as read-modify-writes, including a partial
       write to line k pending while line k + 1's shared burst is written,
       and eight partial writes back to back behind slow old-line reads.
   * - ``backpressure``
     - RREADY held low on long reads while a partial write waits for B,
       BREADY held low, scheduler ready held low, and random reads on long,
       reordered returns that keep the descriptor queue full. With RREADY
       low from the start of an 88-beat read, full and partial writes to
       lines 38 and 39 of it, then partial writes to the same line, to the
       line 42 on (the same staging slot) and to an unrelated line, each
       B within 400 cycles (``+test=rready_stall`` alone).
   * - ``core_reset``
     - ``rst_n`` asserted between edges in mid-traffic with valid high, the
       scheduler model reset with it, ring reads running across short core
       reset pulses, and an access in the first cycle after release. Ring
       writes of CONTROL and CORRECTED_LINES taken before, during and after
       core reset pulses of 0.9 to 6 ns, each response checked against a
       later read-back (``+test=pulse_writes`` alone). Pairs of pulses whose
       second, of 0.42 to 2.7 ns, falls in 21 places from the 2nd to the 5th
       ``ring_clk`` edge after the first rise, each followed by ring writes
       of CONTROL and CORRECTED_LINES checked against a read-back and by an
       AXI read whose first handshake is checked against the release edge of
       *ibecc interface*, Resets (``+test=pulse_pairs`` alone).
   * - ``ring_reset``
     - ``ring_rst_n`` asserted in mid-traffic and during a ring access while
       the core keeps counting, and a ring access in the first cycle after
       release.
   * - ``ring``
     - Every register, forwarding, requests to other nodes, a request while
       the node is busy, invalid addresses, counter saturation and writes.
   * - ``hazards``
     - A write passing between the two bursts of a read, writes to a line
       whose bytes were merged into a neighbour's burst, leftover old-line
       reads and staging slot reuse, and reads after B. A read of a line
       whose AW has reached the idle engine, with the W beats held back,
       returns without waiting for them. The interface leaves this free;
       the case holds the RTL's behaviour, in which the write waits in the
       remap stages until its first W beat starts the staging clock gate,
       and a design that staged the write at once would fail it.
   * - ``latency``
     - Clean read latency for k = 0 to 7 with back-to-back and split
       bursts. For k = 1 to 7, line k - 1 and five single-beat FIXED reads
       take the six R buffer credits while RREADY is low, so line k enters
       the idle assembler with all its beats stored. After RREADY rises,
       its first R beat must come one cycle sooner than that of line k of a
       group whose line k - 1 was not read, since its first beat is taken
       from the register, and at the same cycle for k = 4, which shares no
       beat. With a FIXED read between the two lines the count must not
       change (``+test=shared_beat`` alone).
   * - ``narrow_wrap``
     - Narrow reads and writes of every size, WRAP bursts at both half-line
       offsets and visiting a line twice, and FIXED bursts. Single-beat
       FIXED reads back to back are limited only by the R buffer credits, so
       they must run at 6 lines per 11 cycles or faster.

Figures
-------

The workload and latency runs print these lines, and the specification's
limits hold the first five as goals under ``bench_`` names.

=================================  ====================================
figure                             target
=================================  ====================================
``read_cycles_per_8_lines``        18 or less
``random_read_bursts_per_line``    2 or less
``clean_read_latency``             8 or less (planned 7)
``corrected_cycles_per_line``      max(8, 72/P) or less
``chien_positions``                P
``write_cycles_per_8_lines``       24 expected (write data 2 cycles
                                   after acceptance)
=================================  ====================================

The write rate, cell count, utilization, clock tree skew and insertion delay,
and the Vt mix are measured by the project's own scripts. Port-register skew
is measured by the sign-off clock check.

Protocol models
---------------

The Murphi models in ``model/murphi`` are run by ``make model`` outside CI.
The figures are from one ``make model`` run on this machine with rumur
2025.02.02 and four threads:

=============  ===========  ============  ======  ========
model          states       rules fired   time    result
=============  ===========  ============  ======  ========
``messages``   3,784,057    13,575,459    13 s    no error
``pipeline``   9,281,748    35,058,173    69 s    no error
=============  ===========  ============  ======  ========

The message model covers lines 0 and 1 of one group (bursts 0 to 2 with
burst 1 shared), two writes, two reads and a small scheduler queue, with line
data abstracted to the version of the last write. It runs one
read-modify-write at a time and leaves out R credits, RREADY and the
descriptor queue. The pipeline model adds staging slots, reorder slots with
reference counts and the sharing candidate, the read-modify-write order
queue (two entries) and the R-buffer credits. Its three reads pass through
the decision stage of ``addr_remap`` into a host descriptor queue of one
line, which the assembler empties. With three host slots the reorder slots
never ran short before that queue (a run with the slot check turned into an
error found none), so the queue bounds the reads in flight, as in the RTL.
The model shortens the read-return and write-data latencies to zero and one
cycle with one write-data request in flight, and treats the correction path
as one stage that may hold a line for any number of cycles. It leaves out
bank conflicts, narrow and WRAP bursts, resets and the read request queue of
``sched_request``. It also looks up the next read only once the decision
stage is empty, whereas the RTL wait stage looks up while the decision line
can be pushed.

Each adopted rule of *Hazards and their rules* is a switch in the models, and
``make counterexample MODEL=pipeline RULE=NAME`` in ``model/`` rebuilds a
model with that rule off and expects its error trace. Writing the models
settled these points. The RTL follows them, except for the request port's
arbitration, as noted:

* An old-line read can be withdrawn only before its first burst request is
  presented. Once the request is valid it cannot be taken back, so the read
  must then return in full and be discarded.
* Writes enter staging in AW order. A write to an issued slot holds up every
  write behind it.
* Host reads are looked up in AR order, and a read that waits on a staged line
  holds up the lookups behind it.
* The models give the request port a fixed priority: read-modify-write
  reads, then writes, then host reads. The RTL arbitrates differently. A host
  read whose first burst request has been accepted sends its second burst
  next, ahead of every other request, which keeps its read window short.
  Otherwise host reads and writes alternate: after each host read line, one
  pending write burst request goes before the next host read. Both orders
  keep the rules above, but only the fixed priority was model-checked.
* Every host read makes its second slot the sharing candidate.
* The read window blocks writes to every burst of the read line. Only writes
  that carry the line's bytes need to wait, so the rule is wider than needed
  but safe.

The pipeline model found one case that the review rules did not close. A
write to a shared burst is presented, waits with ready low, and is accepted
inside the request window of a read of line k+1, just after a full write of
line k+1 was encoded. If the merge is decided at acceptance, it takes in the
new line k+1, and the read gets one new and one old burst. We adopted this
rule: a neighbour whose read is inside its request window is not merged. Its
bytes in that burst are masked, and its own burst requests write them later.

The rule for a decision line that waits for a descriptor entry has two
switches. With ``PUSHABLE_BLOCKS`` off, the line holds writes back from the
cycle it enters the decision stage, and the pipeline model reports a
deadlock: one read sits in the R buffer with RREADY low (the model's master
holds RREADY low while a B is outstanding), the next waits in the
descriptor queue for a credit, and the third waits in the decision stage
over the second burst of a staged write, while a second write to that
staging slot waits without a B. With ``LOOKUP_BEFORE_PUSH`` off, the line is
pushed as soon as an entry is free, without a new lookup. A write that
passed it then places one burst before the read and the other after it, and
the model reports that a read returned a mix of two versions. Each of these
runs ends within 10 s. With ``MERGE_AT_ACCEPT`` off the pipeline model
finds no error, in this version and in the version before the decision
stage was added, so that rule has no trace in these models.

The counterexamples of the earlier rules are directed cases of
``test=hazards`` or ``test=partial``, and the deadlock of
``PUSHABLE_BLOCKS`` is the case that the ``rready_stall`` cases of
``test=backpressure`` check (see *Verification*). We have not matched the
trace of ``LOOKUP_BEFORE_PUSH`` to a bench case.
