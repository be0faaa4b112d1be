==================
ibecc interface
==================

The engine has three interfaces on the core clock ``clk``: an AXI4 slave
toward the network-on-chip, a burst request port toward the channel
scheduler, and the DFI data path. The register ring runs on ``ring_clk``.
Every output is driven from a flop and every input is captured by a flop
before any deep logic. Handshake inputs such as a ready may feed the enable of
the register they control.

This document gives what the testbench checks at the ports. The layout of
lines in DRAM and the reasons behind the rules are in *ibecc specification*.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 55

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core (channel) reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 200 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, bypasses the reset synchronizers and forces the clock
       gates on
   * - ``scan_in``
     - in
     - 16
     -
     - chain inputs, 0 to 13 on ``clk``, 14 and 15 on ``ring_clk``
   * - ``scan_out``
     - out
     - 16
     -
     - chain outputs, 0 in the RTL until the chains are stitched
   * - ``axi_awid``, ``axi_awaddr``, ``axi_awlen``, ``axi_awsize``,
       ``axi_awburst``
     - in
     - 8, 34, 8, 3, 2
     - ``clk``
     - write address channel, burst 0 FIXED, 1 INCR, 2 WRAP
   * - ``axi_awvalid`` / ``axi_awready``
     - in / out
     - 1
     - ``clk``
     -
   * - ``axi_wdata``, ``axi_wstrb``, ``axi_wlast``
     - in
     - 256, 32, 1
     - ``clk``
     - write data channel
   * - ``axi_wvalid`` / ``axi_wready``
     - in / out
     - 1
     - ``clk``
     -
   * - ``axi_bid``, ``axi_bresp``
     - out
     - 8, 2
     - ``clk``
     - write response, 0 OKAY, 2 SLVERR
   * - ``axi_bvalid`` / ``axi_bready``
     - out / in
     - 1
     - ``clk``
     -
   * - ``axi_arid``, ``axi_araddr``, ``axi_arlen``, ``axi_arsize``,
       ``axi_arburst``
     - in
     - 8, 34, 8, 3, 2
     - ``clk``
     - read address channel
   * - ``axi_arvalid`` / ``axi_arready``
     - in / out
     - 1
     - ``clk``
     -
   * - ``axi_rid``, ``axi_rdata``, ``axi_rresp``, ``axi_rlast``
     - out
     - 8, 256, 2, 1
     - ``clk``
     - read data channel, 0 OKAY, 2 SLVERR
   * - ``axi_rvalid`` / ``axi_rready``
     - out / in
     - 1
     - ``clk``
     -
   * - ``sch_req_valid`` / ``sch_req_ready``
     - out / in
     - 1
     - ``clk``
     - burst request
   * - ``sch_req_write``
     - out
     - 1
     - ``clk``
     - 1 write, 0 read
   * - ``sch_req_addr``
     - out
     - 29
     - ``clk``
     - burst address {row[22:0], burst[5:0]}, one unit per 64 bytes
   * - ``sch_req_tag``
     - out
     - 7
     - ``clk``
     - read: reorder slot, write: write tag
   * - ``sch_wdata_valid``, ``sch_wdata_tag``
     - in
     - 1, 7
     - ``clk``
     - write-data request with the tag of an accepted write
   * - ``sch_rtag_valid``, ``sch_rtag``
     - in
     - 1, 7
     - ``clk``
     - read return announce with the tag of the returning burst
   * - ``dfi_wrdata``, ``dfi_wrdata_mask``, ``dfi_wrdata_en``
     - out
     - 256, 32, 1
     - ``clk``
     - write data beat, mask bit n = 1 means byte n is not written
   * - ``dfi_rddata``, ``dfi_rddata_valid``
     - in
     - 256, 1
     - ``clk``
     - read data beat
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - ``ring_clk``
     - incoming ring slot
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - ``ring_clk``
     - outgoing ring slot
   * - ``ring_node_id``
     - in
     - 8
     - static
     - node number of this engine on the ring (strap)

There are no other ports. AXI lock, cache, prot, qos, region and user
signals are not present.

Byte lanes
----------

On AXI and DFI, bit j of a 256-bit beat is bit (j mod 8) of byte (j / 8) of
the beat. On AXI a beat holds the 32 bytes at its 32-byte aligned address, so
host line byte n (n = 0 to 63) is on lane n mod 32 of half n / 32 of the
line. On DFI beat 0 of a burst carries burst bytes 0 to 31 and beat 1 carries
bytes 32 to 63.


AXI slave
=========

Bursts
------

Beat addresses follow the AXI rules for INCR and WRAP. INCR addresses are
computed over the full 34-bit address, so a burst that crosses 4 KiB simply
continues. WRAP start addresses must be aligned to the transfer size, as AXI
requires, and the engine's behaviour is unspecified otherwise. ``wlast``
must be set on the last W beat of each burst.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - request
     - handling
   * - INCR, any length, size 0 to 5
     - line accesses as below
   * - WRAP with 2, 4, 8 or 16 beats, size 0 to 5
     - line accesses as below
   * - FIXED, burst type 3, size 6 or 7, or WRAP of another length
     - No DRAM access. A read returns len + 1 beats of zero data with RRESP
       SLVERR. A write takes all len + 1 W beats and returns BRESP SLVERR.
       No counter or log entry.

A burst is split into line accesses. Consecutive beats that fall in the same
64-byte line form one line access. A WRAP burst can visit a line twice, and
each visit is its own access.

A narrow beat (size below 5) is treated as a 32-byte beat. Its strobes are
``axi_wstrb`` limited to the lanes that the beat's address and size select,
which are lanes (A mod 32) up to (A' mod 32) + 2^size - 1, where A is the beat
address and A' is A aligned down to 2^size. The same limit applies to an
unaligned first beat of size 5. Strobes outside those lanes are ignored.

Writes
------

* A write line access whose 64 strobes (after the limit above, over all its
  beats) are set is encoded directly.
* Any other write line access is a partial write, including one with no
  strobe set. The old line is read from DRAM, corrected, merged under the
  strobes, encoded and written. A partial write of a correctable line also
  rewrites its corrected bytes.
* W beats may arrive before their AW. ``axi_wready`` may stay low until the
  burst's AW has been accepted.

B responses
-----------

* B is returned once every line access of the burst is encoded in staging
  (a posted write). ``axi_bid`` is ``axi_awid``.
* B responses are returned in AW order.
* BRESP is SLVERR if the burst is refused as in the table above, or if the
  old line of any of its partial writes was uncorrectable. That line is then
  not written, while the other lines of the burst are written. Otherwise
  BRESP is OKAY.

R responses
-----------

* R data is returned in AR order across all IDs, without interleaving, and
  ``axi_rid`` is ``axi_arid``. ``axi_rlast`` is set on the last of the
  len + 1 beats.
* Each beat carries the whole 32-byte half of the line that holds the beat's
  address, on all 32 lanes, also for narrow and unaligned beats.
* RRESP is given per beat and is the same for all beats of one line access.
  It is OKAY for clean and corrected lines. It is SLVERR for uncorrectable
  lines, whose beats carry the data bytes as received from DRAM without
  correction.
* A line is uncorrectable when no codeword lies within four byte errors of
  what was read. The rule the decoder uses is given in *ibecc specification*.

Accesses that meet on one line
------------------------------

AR and AW are independent. The table gives the data that a read line access
returns when a write to the same line is in progress, and the outcome of two
writes to one line. "New" means the line after the write, and "old" the line
before it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - case
     - outcome
   * - The read's AR handshake is in a later cycle than the write's B
       handshake.
     - New. If that write's line got SLVERR, the line as it was, which reads
       SLVERR again.
   * - The read's last beat from the line is returned before the write's AW
       handshake.
     - Old.
   * - Any other overlap.
     - Old or new, order free, never a mix of the two.
   * - Two writes to one line (including two visits of one WRAP burst).
     - They take effect in AW order, byte by byte under their strobes.
   * - A write to line k and a read or write of a neighbour line k + 1
       (they share a DRAM burst).
     - Independent. Neither changes the other's bytes.
   * - Two reads of one line.
     - Each returns one whole version of the line, in AR order.

Partial writes that meet an uncorrectable line
----------------------------------------------

Writes to a line that wait in one staging slot for the old line share its
outcome.

* If the strobes of the waiting writes together cover all 64 bytes before
  the old line returns, the line is encoded without it and every one of
  those writes gets OKAY. This is certain when the last W beat that
  completes the strobes is accepted before the scheduler accepts the
  old-line read request.
* If the old line returns uncorrectable while the strobes are still
  incomplete, every write in the slot gets SLVERR and the line keeps its
  DRAM contents. A read waiting for that line is released and returns the
  old line with SLVERR.
* A write whose AW handshake follows the B of the refused writes starts a
  new read-modify-write.
* Between those cases the outcome depends on the decode latency and is free,
  but writes are never partly applied.


Scheduler port
==============

Requests
--------

* ``sch_req_valid`` stays high until the request is accepted, and
  ``sch_req_write``, ``sch_req_addr`` and ``sch_req_tag`` are stable while it
  waits.
* A host line read requests bursts b and b + 1 of its line, or only b + 1
  when it reuses burst b from the previous host read. An old-line read for a
  partial write requests both bursts.
* Read tags are reorder slots. Host reads use tags 0 to 74, old-line reads
  126 and 127. A read tag is not issued again until both beats of its return
  have been received.
* Write tags are opaque. A write tag is not issued again until the second DFI
  beat of its write data has been driven.

Write data
----------

After a write request is accepted, the scheduler asserts
``sch_wdata_valid`` for one cycle with that request's tag. When
``sch_wdata_valid`` is high in cycle n, the engine drives beat 0 of the
burst in cycle n + 4 and beat 1 in cycle n + 5 (WDATA_LATENCY = 4), with
``dfi_wrdata_en`` high in exactly those two cycles.

* The earliest write-data request for a write is in the cycle after its
  request was accepted. There is no latest.
* Write-data requests are at least 2 cycles apart, so beats can run back to
  back.
* Each accepted write request gets exactly one write-data request. Among
  different writes their order is free.

Read return
-----------

``sch_rtag_valid`` is high for one cycle with the burst's tag exactly 2
cycles before its first beat (RTAG_LEAD = 2). When ``sch_rtag_valid`` is high
in cycle n, ``dfi_rddata_valid`` is high in cycles n + 2 (beat 0) and n + 3
(beat 1).

* The earliest announce for a read is in the cycle after its request was
  accepted.
* Returns may come in any order and back to back, one announce every 2
  cycles.
* DFI read data without an announced tag is ignored.

Rules the engine keeps
----------------------

* A read of a line whose write is staged is requested only after that
  line's write requests have been accepted. The exception is an old-line
  read that was not withdrawn. It can be presented and accepted after later
  writes have completed the strobes of the line's staging slot, while the
  line is encoded in staging and before its write requests are accepted.
  Its data is then discarded.
* For every line returned to the host or used as an old line, no write
  request to either of its bursts is accepted between the acceptance of the
  two read requests whose data it uses. When a read reuses burst b, no write
  to burst b is accepted between the earlier read of b and the read of
  b + 1, and writes to b + 1 are accepted only before the line's sharing
  decision.
* The unmasked bytes of a write burst belong to lines that are encoded in
  staging. Bytes of any other line are masked.
* No request addresses burst 63 of a row.

Rules the scheduler keeps
-------------------------

* Requests to the same burst address take effect in acceptance order. A read
  accepted after a write to that burst returns the new data, and a write
  accepted after a read does not change that read's data. Two writes to one
  burst take effect in acceptance order.
* The scheduler resets with ``rst_n`` and drops every queued request. No tag
  or write-data request from before a reset reaches the engine after it.


DFI
===

* ``dfi_wrdata_en`` is high for exactly the two beats of a written burst and
  low otherwise. ``dfi_wrdata`` and ``dfi_wrdata_mask`` are only meaningful
  while it is high.
* ``dfi_wrdata_mask`` bit n = 1 means byte n of the beat is not written. In
  a written burst the bytes of the requesting line are unmasked, the bytes of
  a neighbour that shares the burst are unmasked only if that neighbour is
  encoded in staging, and burst 63 of a row is never written.
* ``dfi_rddata_valid`` is high for the two beats of an announced burst, in
  the cycles given under *Read return*.


Register ring
=============

Packets
-------

A packet is ``ring_*_data[47:0]`` in a slot with ``ring_*_valid`` high.

========  =========  ==========================================================
bits      field      meaning
========  =========  ==========================================================
47:46     kind       0 read request, 1 write request, 2 read response,
                     3 write response
45        error      set in a response when the access failed, ignored in
                     requests
44:37     node       target node of a request, responding node of a response
36:32     address    register word address
31:0      data       write data, or read data in a read response
========  =========  ==========================================================

Node behaviour
--------------

* A packet that is not a request to this node (node equal to
  ``ring_node_id``) is forwarded with one ``ring_clk`` cycle of latency.
  Responses are forwarded whatever their node.
* A request to this node is taken off the ring, so the output slot is empty
  in the next cycle. Its response has the same node and address, and kind
  plus 2. It is inserted in the first cycle whose incoming slot is empty once
  the response is ready. If ``ring_in_valid`` is low in cycle m, the
  response can appear on ``ring_out`` in cycle m + 1.
* The response is ready at most 16 ``ring_clk`` cycles after the request was
  taken. It is never placed in the empty slot left by its own request.
* The node serves one request at a time. From the cycle after it takes a
  request until the cycle before its response is on ``ring_out``, a further
  request to this node is forwarded unchanged, and the ring master sees it
  come back and sends it again. A request that arrives in the cycle in which
  the response is on ``ring_out`` is taken.
* ``ring_out_data`` is not defined while ``ring_out_valid`` is low.

Registers
---------

Registers 1 to 6 live in the core clock domain and count at the core rate.
Ring access to them crosses by a request and acknowledge handshake with held
data. A write response is sent after the register holds the new value.

.. list-table::
   :header-rows: 1
   :widths: 6 22 8 14 50

   * - word
     - name
     - access
     - reset
     - contents
   * - 0
     - ID
     - RO
     - 0x1BEC_C001
     - constant
   * - 1
     - CONTROL
     - RW
     - 0x0000_0001
     - [0] count_enable, counters count only when 1. Other bits read 0.
   * - 2
     - CORRECTED_LINES
     - RW
     - 0
     - [15:0] lines with 1 to 4 corrected bytes
   * - 3
     - UNCORRECTABLE_LINES
     - RW
     - 0
     - [15:0] uncorrectable lines
   * - 4
     - CORRECTED_BYTES
     - RW
     - 0
     - [15:0] corrected bytes, check bytes included
   * - 5
     - LAST_ERROR_LINE
     - RO
     - 0
     - [27:0] line number (host address >> 6) of the logged error
   * - 6
     - LAST_ERROR_INFO
     - RW
     - 0
     - [31] valid, [30] uncorrectable, [2:0] bytes corrected (0 when
       uncorrectable). A write of any value clears valid.
   * - 7 to 31
     - none
     -
     -
     - error response

Reset values of registers 1 to 6 are loaded by the core reset. The ring reset
does not change them. Bits not listed read 0.

Counters and log
----------------

* Counters count host line reads and old lines of partial writes. Each host
  line access of a burst counts once, and a line read again is counted
  again. An old line counts once for each read, also when several partial
  writes wait in its slot. An old line that returns after its slot's strobes
  were completed is discarded, but it is still decoded, counted and logged.
* A corrected line adds 1 to CORRECTED_LINES and its number of corrected
  bytes to CORRECTED_BYTES. An uncorrectable line adds 1 to
  UNCORRECTABLE_LINES.
* Counters are 16-bit and saturate at 0xFFFF. CORRECTED_BYTES saturates at
  0xFFFF when an addition would pass it.
* A write sets a counter to bits 15:0 of the written data, for test.
* The log takes an error event (corrected or uncorrectable) only while valid
  is 0, and then sets valid. After a clear it therefore holds the first
  error that follows, in the order in which lines leave the decoder. That is
  AR order among host lines, with each old line placed by its return.
  LAST_ERROR_LINE and the other fields of LAST_ERROR_INFO keep their values
  when valid is cleared, until the next event is logged.
* The log records events whatever the value of count_enable.

Responses
---------

.. list-table::
   :header-rows: 1
   :widths: 34 34 10 22

   * - request
     - condition
     - error
     - data
   * - read of word 0
     - always
     - 0
     - 0x1BEC_C001
   * - read of words 1 to 6
     - core not in reset
     - 0
     - register value
   * - write of word 0
     - always
     - 0
     - 0, write ignored
   * - write of word 5
     - core not in reset
     - 0
     - 0, write ignored
   * - write of words 1 to 4 or 6
     - core not in reset
     - 0
     - 0, write applied
   * - read or write of words 1 to 6
     - core in reset
     - 1
     - 0xDEAD_0000, write ignored
   * - read or write of words 7 to 31
     - always
     - 1
     - 0, write ignored

Accesses that meet in the registers
-----------------------------------

* A ring write to a counter that meets an error event ends at the written
  value or the written value plus the event, and both are accepted. In the
  RTL the write wins in the core cycle in which they meet.
* A write to LAST_ERROR_INFO that meets an error event leaves valid clear or
  logs the event, and both are accepted. In the RTL the clear wins.
* Events within a few core cycles of a CONTROL write take the old or the new
  count_enable.
* A request taken before the fall of ``rst_n`` whose handling overlaps the
  assertion of the core reset gets either its normal response or the error
  response. A request taken at or after the fall, while ``rst_n`` is low,
  gets the error response. A request taken within 16 ``ring_clk`` cycles
  after ``rst_n`` rises may get either, and later ones are served normally.
* An error response to a write means that the write was ignored. The
  register holds the value it had before, or its reset value where the core
  reset has loaded it.


Resets
======

Each reset input is asynchronous. Inside, it passes a reset synchronizer and
two more flops on its own clock before it resets the logic and closes the
ports. The table counts rising edges of the domain's clock after the reset
input changes, for a change between edges and with no synchronizer delay
beyond its two flops, as in simulation. In silicon each synchronizer can add
one edge.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - event
     - edges
     - behaviour
   * - reset asserted
     - 1st and 2nd
     - A transfer can still complete at these edges. It is then lost with
       everything else in flight.
   * - reset asserted
     - 3rd and later
     - No transfer. Ready and valid outputs of the domain are low, inputs
       are ignored.
   * - reset released
     - 1st to 5th
     - No transfer, except on ``ring_in`` at the 5th (*Ring reset alone*).
   * - reset released
     - 6th and later
     - Normal operation. A request waiting at release is accepted.

A low pulse of any length that the synchronizer flops register gives a full
reset, even one shorter than a clock cycle. The clock must run during the
reset and for at least 6 cycles after release.

The core leaves reset only once the ring clock domain has acknowledged the
core reset, except next to a ring reset as below. At the 1st ``clk`` edge
after a fall of ``rst_n`` the core sends the ring domain a request, and the
ring domain answers it at the 2nd ``ring_clk`` edge after that ``clk`` edge,
by which time its own synchronizer has registered the reset. The core's
release edges count from the rise of ``rst_n`` or, when it is later, from
the first ``clk`` edge after that answering ``ring_clk`` edge. The later
start applies to pulses shorter than about two ``ring_clk`` cycles, and
``ring_clk`` must run during a core reset.

Each fall of ``rst_n`` after the 3rd ``clk`` edge after the previous rise
needs an answer of its own or shares a waiting request, also when it comes
while the ring domain still holds its view of an earlier pulse. A fall at or
before that edge continues the earlier reset: the release then counts from
the new rise or, when it is later, from the earlier pulse's answer. One
request is on its way at a time. A fall whose 1st ``clk`` edge comes before
the previous request has been answered has its request wait, and the request
is sent at the 3rd ``clk`` edge after the ``ring_clk`` edge that answered
the previous one. Falls whose 1st ``clk`` edge comes while a request waits,
or at the edge that sends it, share that request, and its answer starts the
count for each of them. While the ring reset holds in the core domain, from
the 2nd ``clk`` edge after the fall of ``ring_rst_n`` to the 4th after its
rise, a fall whose 1st ``clk`` edge comes in that time sends no request, no
answer is needed, and the release counts from the rise of ``rst_n`` or, when
it is later, from the 1st ``clk`` edge after the fall of ``ring_rst_n``.

The ring reset also clears the handshake at the 3rd ``clk`` edge after the
fall of ``ring_rst_n``, and the clearing counts as a request sent at that
edge: the ring domain answers it like any other, and the rule of one request
on its way applies to it. The falls that follow the clearing closely are
covered by a range. A fall of ``rst_n`` whose 1st ``clk`` edge comes before
the 3rd ``clk`` edge after the ``ring_clk`` edge that answers the clearing
is covered, and so is each later fall whose request, with a request of its
own for each covered fall, waits for the request of a covered fall. For a
covered fall the release comes no earlier than the count from the rise of
``rst_n`` and no later than the count that these rules give with a request
of its own for each covered fall. Such a release can come before the ring
domain has registered that fall, or later than a request sent at the fall's
1st ``clk`` edge would give. No port opens before the 6th ``clk`` edge after
the rise of ``rst_n`` in either case.

For a pulse shorter than two cycles, the first asserted row and the first
released row cover the same edges. A transfer can then complete at the 1st
and 2nd edges after the fall, and none is made from the 3rd edge after the
fall to the 5th edge after the release, apart from ``ring_in`` as above.

Core reset alone
----------------

* ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``,
  ``axi_rvalid``, ``sch_req_valid`` and ``dfi_wrdata_en`` are low.
  ``axi_*valid``, ``axi_bready``, ``axi_rready``, ``sch_req_ready``,
  ``sch_wdata_valid``, ``sch_rtag_valid`` and ``dfi_rddata_valid`` are
  ignored.
* Every AXI transaction accepted before the reset is dropped without a
  response. The NoC side must be reset or drained with the channel.
* Write-data beats that would fall after the reset are not driven.
* Reorder, staging, counters, CONTROL and the log return to their reset
  state.
* The ring node keeps forwarding. Register accesses respond as in
  *Responses* above.

Ring reset alone
----------------

* ``ring_out_valid`` is low and packets arriving on ``ring_in`` are dropped,
  forwarded ones included. After the release, packets on ``ring_in`` are
  dropped up to the 4th ``ring_clk`` edge and are taken or forwarded from
  the 5th. ``ring_out_valid`` stays low through the 5th edge.
* A request in service is abandoned without a response. The core side of the
  handshake is cleared. An abandoned write may or may not take effect, and
  no other register changes.
* The core keeps running and counting. Registers 1 to 6 keep their values.
  AXI, scheduler and DFI traffic are not affected.

Both resets together reset the whole block.


Scan and strap
==============

* In functional mode ``scan_mode`` and ``scan_en`` are 0 and ``scan_in`` is
  ignored.
* In shift mode ``scan_mode`` and ``scan_en`` are 1 and both clocks run at
  100 MHz. ``scan_in[k]`` shifts into chain k and ``scan_out[k]`` is its end.
  Chains 0 to 13 are clocked by ``clk`` and 14 and 15 by ``ring_clk``.
* ``ring_node_id`` must be static while ``ring_rst_n`` is high.
