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
floorplan, power grid and port budgets are derived in *ibecc
specification*.


Hand-off views
==============

``make views`` builds the GDS, the abstract LEF, the Liberty models at SS
and FF, the netlist, the SPEF, the SDC of both modes and the Vt-mix report
from the database of the leakage-recovery ECO (``make eco``), which takes
the routed block and moves SLVT cells that have slack to spare back to
RVT. The SDC files are written by the timer and read no other file. The
kit's extraction rules have one corner, so one SPEF serves SS and FF. The swap is made in place, so the ECO changes no pin,
placement or wire, only the threshold implants of the swapped cells.

The six SRAM macros are the kit's ``fakeram7_64x256``, which comes as an
abstract view only. Timing, power and IR figures that rest on that model are
estimates.


Pins and floorplan
==================

The outline was fixed at RTL freeze: 393.12 x 196.56 um with a 196.56 x
98.28 um notch at the north-east corner. The scheduler's footprint is that
notch, and it abuts both inner edges.

=================  ======================================  ======  ========
edge               signals                                 pins    layers
=================  ======================================  ======  ========
west               AXI, ring, strap, scan, ``ring_clk``,   829     M4, M6
                   resets
north              ``clk``, at x = 116.5 um                1       M5
south              DFI, toward the PHY                     546     M5
notch, west edge   ``sch_req_*``, ``sch_wdata_*``          47      M4
notch, south edge  ``sch_rtag_valid``, ``sch_rtag``        8       M5
=================  ======================================  ======  ========

* On the west edge the pins run from south to north in these groups: scan,
  ring and strap, AXI W, AXI AW and B, ``rst_n``, AXI AR, AXI R.
  Successive pins alternate between M4 and M6.
* On the south edge the DFI write pins (data, masks and
  ``dfi_wrdata_en``) sit under the two staging macros, and the DFI read pins
  under the four reorder macros, with ``dfi_rddata_valid`` in the middle of
  the read data.
* Signals route on M2 to M7 inside the block. M8 and M9 carry power only.

Scheduler pin order
-------------------

The scheduler's matching pins must follow the order of
``floorplan/scheduler_pins.txt``, which the floorplan script reads. Both
rows start at the notch's inner corner and run outwards at a 0.48 um pitch,
so that every connection runs straight across the abutment.

===========  ==================  ============================================
edge         direction, layer    order
===========  ==================  ============================================
notch west   south to north, M4  ``sch_req_valid``, ``sch_req_ready``,
                                 ``sch_req_write``, ``sch_req_tag[0]`` to
                                 ``[6]``, ``sch_req_addr[0]`` to ``[28]``,
                                 ``sch_wdata_valid``, ``sch_wdata_tag[0]``
                                 to ``[6]``
notch south  west to east, M5    ``sch_rtag_valid``, ``sch_rtag[0]`` to
                                 ``[6]``
===========  ==================  ============================================

A change of the order is a change of that file. It moves the block's pins,
and the block must be laid out again.


Clocks and port budgets
=======================

======================  =======================================================
input                   what the SoC provides
======================  =======================================================
``clk``                 core clock, 1.125 GHz (889 ps) in function, 100 MHz
                        in shift
``ring_clk``            ring clock, 200 MHz in function, 100 MHz in shift,
                        asynchronous to ``clk``
======================  =======================================================

Insertion delay
---------------

The insertion delay is the mean arrival of the clock at the block's
registers, measured from the clock pin. The Liberty models carry it, and the
SoC clock tree must be balanced against it.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - clock
     - SS
     - FF
     - note
   * - ``clk``
     - 392.6 ps
     - 247.9 ps
     - final database of release 1.2's release run, with its extraction
       (``scripts/clock_figures.tcl``, at FF with ``CLOCK_CORNER=FF``):
       352.3 to 456.1 ps over the sinks at SS, 217.6 to 300.7 ps at FF.
       The port registers' mean, from which the port budgets count, is
       364.3 ps at SS and 230.5 ps at FF (sign-off ``clocks``). The
       leakage ECO leaves the tree as it is.
   * - ``ring_clk``
     - 99.1 ps
     - 60.1 ps
     - as for ``clk``

Port budgets
------------

Every port is driven from or captured by a flop next to its pin. The
external delay of a port is counted from the mean clock arrival at the
block's port registers, at each corner, so the insertion delay is not
charged to the SoC's paths. A path of the SoC into the block therefore has
the external delay below, counted from the clock edge as it reaches the
block's registers, and the same holds for a path out of the block.

==========  ============  ==============  ==============================
ports       clock         external delay  left inside the block
==========  ============  ==============  ==============================
``axi_*``   ``clk``       480 ps          382 ps
``sch_*``   ``clk``       355 ps          507 ps
``dfi_*``   ``clk``       400 ps          462 ps
``ring_*``  ``ring_clk``  2.5 ns          2.35 ns
==========  ============  ==============  ==============================

* Budgets are met with 27 ps of setup uncertainty on ``clk`` and 150 ps on
  ``ring_clk``, 5% on-chip variation, a ``BUFx2_ASAP7_75t_R`` driving each
  input and 4 fF on each output.
* Hold is met with zero external delay and 8 ps of hold uncertainty.
* The skew among the port registers of one interface is held to 5% of the
  period, 44 ps on ``clk``, so that the mean arrival stands for every one of
  them.
* In shift the scan, ``rst_n`` and ``ring_rst_n`` pins have 4 ns of the
  10 ns period, and every other port keeps its functional budget.


Resets and clock domains
========================

======================  =======================================================
input                   rule
======================  =======================================================
``rst_n``               channel reset, active low, asserted asynchronously
``ring_rst_n``          ring reset, active low, asserted asynchronously
======================  =======================================================

* ``rst_n`` must reset the channel scheduler and the DFI read path at the
  same time, because the engine forgets every outstanding tag. The NoC port
  must also be reset or drained with it, because transactions in flight are
  dropped without a response.
* ``ring_rst_n`` resets the ring node only. It is normally shared with the
  rest of the register ring.
* Both resets are synchronized inside the block, each on its own clock. The
  clock must run during a reset and for 6 cycles after its release. A pulse
  of any length that the synchronizer registers gives a full reset.
  ``ring_clk`` must also run during a core reset, because the core leaves
  reset only once the ring domain has registered it.
* The reset pins have no input delay budget. Inside, each is bounded to one
  period of its clock from the pin to its synchronizer, so the SoC's reset
  net only has to be free of glitches.
* ``clk`` and ``ring_clk`` are asynchronous. The only crossings are inside
  the block, through its own synchronizers, and the SoC must declare the two
  clocks asynchronous to each other at the top level.
* ``rst_n`` and ``ring_rst_n`` must be held high during shift, because
  ``scan_mode`` bypasses the synchronizers.


Power
=====

* One supply, VDD and VSS, without power gating or retention.
* The block's power pins are its M9 straps. The SoC grid must connect to
  every VDD and VSS strap on M9.

Feed points and IR drop
-----------------------

The block was analysed with the SoC feeding it through bumps on a 50 um
pitch for each rail, the VSS array offset by half a pitch in both directions
from the VDD array. Each bump has a 16 um pad, and every M9 strap of its own
rail under the pad is a feed point. Bumps whose pad would leave the die or
reach into the notch are left out. ``signoff/power_sources.toml`` lists the
feed points of the floorplan in use.

The block's share of static IR drop is 3% of the supply per rail (21 mV at
0.7 V), at the typical corner, measured from those feed points to every
cell and macro pin. The drop of the SoC grid and package down to the bumps
is the SoC's share, and the two add. A bump plan other than the one above
changes the block's drop and must be analysed again. With 24 bumps and 36
feed points a rail, the final database of release 1.2 drops 1.72% on VDD
and 1.62% on VSS, and the ECO's database 1.72% and 1.61% (sign-off
``ir``); the SRAM power is the specified 3 mW a macro, so the figures are
estimates.

Power at the workload
---------------------

The sign-off run's workload (sequential and random reads and writes at
889 ps) gave 74.3 mW at TT for the final database of release 1.2, before
the ECO, and 73.7 mW after it. The figure includes 3 mW for each of
the six SRAM macros, as the specification takes them. Leakage rises
steeply at the hot corner: at SS, 0.63 V and 100 C the ECO database's
standard cells leak 1.23 mW (2.00 mW before the ECO; Vt-mix report of
release 1.2's release run).


Read rate and round trip
========================

The block sustains 8 sequential host lines every 18 cycles while the read
round trip is at most 73 cycles (65 ns at 1.125 GHz). The round trip runs
from the cycle in which the scheduler accepts a read request to the cycle
after the burst's last beat is on the DFI pins, so at 73 that beat is on
the pins 72 cycles after the acceptance. The host descriptor queue holds
33 lines, so a longer round trip lowers the rate to about
8 x round trip / 33 cycles per 8 lines, with correct data (19.9 cycles at
80). The 75 host reorder slots are what that queue reaches and never bind
first.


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


Tie-offs and address map
========================

======================  ======================================================
input                   tie in function
======================  ======================================================
``scan_mode``           0
``scan_en``             0
``scan_in[15:0]``       0, or the test controller
``ring_node_id[7:0]``   node number of the channel on the register ring,
                        unique on the ring, static
======================  ======================================================

* ``scan_out`` may be left open outside test. The AXI lock, cache, prot,
  qos, region and user signals of the NoC port have no pins on the engine
  and must be tied off or left unused on the NoC side. The engine returns R
  in AR order across IDs, which the NoC may rely on.
* The engine keeps 56 host lines in each 4 KiB DRAM row, so the host sees
  7/8 of the channel's raw capacity. The SoC address map must give each
  channel no more than that, starting at host address 0 of the engine's
  34-bit space.
* The scheduler obligations (request order, write-data and read-return
  timing, reset) are in *ibecc interface*, section *Scheduler port*.


Open items
==========

The figures are those of release 1.2's final database and its ECO.

* Hold at FF is +9.05 ps on the block and +9.08 ps after the ECO, against the block's own target of
  6 ps, which is left for flat timing of the block inside the SoC: such
  timing has read hold inside a block 4 to 6 ps worse than the block
  alone.
* The IR drop above assumes the bump pattern of *Power* and the
  specified 3 mW a macro; it is the block's own share, and the SoC's grid
  adds its part at the feed points.
* The clock tree's skew over all ``clk`` sinks is 103.9 ps at SS, over
  the project's own 89 ps. The port registers' skew, which the port
  budgets rest on, is 42.8 ps at SS, inside its 44.45 ps by 1.7 ps.
