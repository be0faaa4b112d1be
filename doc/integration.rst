=======================
ibecc integration notes
=======================

Each LPDDR5X channel of the SoC gets one ``ibecc`` instance between its
network-on-chip AXI port and its channel scheduler. All eight instances use
the same GDS and views. The only thing that differs between them is the
``ring_node_id`` strap. The block is flat, on one supply, and fits into the
L-shaped space left by the scheduler, which sits in the notch at the block's
north-east corner.

The ports and their protocols are specified in *ibecc interface*, and the
floorplan, power grid and port budgets in *ibecc specification*.


Hand-off views
==============

``make views`` builds the hand-off views from the routed block. They are
written to the build folder and are not kept in the repository.

==========  ================================================================
view        content
==========  ================================================================
GDS         layout of the block, with the SRAM macros as kit abstracts
LEF         abstract with the L-shaped outline, pins and obstructions
Liberty     timing model of the block at the SS and FF sign-off corners
netlist     Verilog netlist after routing, with scan chains stitched
SPEF        extracted parasitics of the routed block
SDC         constraints of the ``func`` and ``shift`` modes
==========  ================================================================

The six SRAM macros are the kit's ``fakeram7_64x256``, which comes as an
abstract view only. Timing, power and IR figures that rest on that model are
estimates. The README states which targets have been signed off and
with what figures.


Clocks and resets
=================

======================  =======================================================
input                   what the SoC provides
======================  =======================================================
``clk``                 core clock, 1.125 GHz in function, 100 MHz in shift
``ring_clk``            ring clock, 200 MHz in function, 100 MHz in shift,
                        asynchronous to ``clk``
``rst_n``               channel reset, active low, asserted asynchronously
``ring_rst_n``          ring reset, active low, asserted asynchronously
======================  =======================================================

* ``rst_n`` is the channel reset. It must reset the channel scheduler and the
  DFI read path at the same time, because the engine forgets every
  outstanding tag. The NoC port must also be reset or drained with it,
  because transactions in flight are dropped without a response.
* ``ring_rst_n`` resets the ring node only. It is normally shared with the
  rest of the register ring.
* Both resets are synchronized inside the block. The clock must run during a
  reset and for 6 cycles after its release.
* Port budgets count from the mean clock arrival at the port registers. The
  SoC clock tree must deliver the block's clock pin at the insertion delay
  given in the Liberty model, so that the external delays of the
  specification hold at the boundary.


Scheduler obligations
=====================

The scheduler is part of the engine's correctness. It must:

* accept burst requests on valid and ready, with 29-bit burst addresses in
  units of 64 bytes (row in bits 28:6, burst within the row in bits 5:0),
* keep requests to the same burst address in acceptance order, for reads and
  writes alike,
* give each accepted write one write-data request with its tag, no earlier
  than the cycle after acceptance and at least 2 cycles after the previous
  one, and take the two beats from DFI 4 and 5 cycles later,
* announce each read return with its tag exactly 2 cycles before the first
  beat, at most one announce every 2 cycles, and then deliver both beats on
  consecutive cycles with ``dfi_rddata_valid``,
* reset with ``rst_n`` and drop every queued request, so that no tag or
  write-data request from before a reset reaches the engine after it,
* place its matching pins in the order of ``floorplan/scheduler_pins.txt``
  along the notch edges.

The exact cycle rules are in *ibecc interface* under *Scheduler port*.


Address map
===========

The engine keeps 56 host lines in each 4 KiB DRAM row, so the host sees 7/8
of the channel's raw capacity. The SoC address map must give each channel no
more than that, starting at host address 0 of the engine's 34-bit space. The
DRAM row of a host line is its line number divided by 56. The engine never
uses burst 63 of a row.


Pins and floorplan
==================

======================  ===================================  =================
edge                    signals                              layers
======================  ===================================  =================
west                    AXI, ring, strap, scan, clocks,      M4, M6
                        resets
south                   DFI, toward the PHY                  M5, M7
notch, west edge        scheduler requests, write-data       M4, M6
                        requests
notch, south edge       scheduler read-return tags           M5, M7
======================  ===================================  =================

* The scheduler abuts the notch. Its pin order on both inner edges is the
  file ``floorplan/scheduler_pins.txt``, which the floorplan script reads. The
  scheduler block must use the same order so that the connections run
  straight across the abutment.
* Signals route on M2 to M7 inside the block. M8 and M9 carry power only.
* The outline was fixed at RTL freeze: 393.12 x 196.56 um with a 196.56 x
  98.28 um notch at the north-east corner, so the scheduler's footprint is
  that notch. The LEF gives the same outline.


Power
=====

* One supply, VDD and VSS, without power gating or retention.
* The block's power pins are its M9 straps. The SoC grid must connect to
  every VDD and VSS strap on M9. The feed points are listed in the
  power-grid section of *ibecc specification*.
* The block holds static IR drop to 3% per rail measured from its M9 straps.
  The drop of the SoC grid down to those straps is the SoC's share and adds
  to it.


Scan
====

==============  =====  =========================================================
port            width  use
==============  =====  =========================================================
``scan_mode``   1      1 in test, bypasses the reset synchronizers and forces
                       the clock gates on
``scan_en``     1      1 during shift
``scan_in``     16     chain inputs, 0 to 13 on ``clk``, 14 and 15 on
                       ``ring_clk``
``scan_out``    16     chain outputs, same assignment
==============  =====  =========================================================

Shift runs at 100 MHz on both clocks, and capture runs at the shift clock.
No chain crosses a clock domain. The chain lengths come with the netlist.
``rst_n`` and ``ring_rst_n`` must be held high during shift.


Tie-offs
========

======================  ======================================================
input                   tie in function
======================  ======================================================
``scan_mode``           0
``scan_en``             0
``scan_in[15:0]``       0, or the test controller
``ring_node_id[7:0]``   node number of the channel on the register ring,
                        unique on the ring, static
======================  ======================================================

``scan_out`` may be left open outside test. The AXI lock, cache, prot, qos,
region and user signals of the NoC port have no pins on the engine and must
be tied off or left unused on the NoC side. The engine returns R in AR order
across IDs, which the NoC may rely on.
