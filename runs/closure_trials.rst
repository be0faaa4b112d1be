Closure trials: placement density, clock pin and clock tree
===========================================================

These trials decided the floorplan, the clock pin and the tree settings of
the closure pass. They ran on the synthesis of commit ``c337590`` (116,265
cells, before the reorder slot table was sized down), each in a build folder
of its own outside the repository, on 3 or 4 threads.
Placement figures are at SS with placement parasitics and ideal clocks, from
``scripts/timing_triage.py``. Tree figures are rising clock arrivals at every
register and SRAM clock pin of ``clk`` at SS, with placement parasitics and
before any timing repair, read by the scratch hook that stood in for the
repair part of ``flow/cts_post.tcl``.

Placement density
-----------------

The first full pass placed at a density of 0.60 and left the east end of the
south band, under the notch, without standard cells (``runs/placement.png``).
Two lower densities were placed from the same floorplan:

=========  ==========  ========  ==========  ===========  ==============
density    WNS (ps)    TNS (ns)  failing     GPL tiles    weighted
                                 endpoints   overflowed   congestion
=========  ==========  ========  ==========  ===========  ==============
0.60       -80.4       -4.0      270         13.5%        1.106
0.52       -84.2       -20.6     807         22.9%        1.086
0.45       -143.3      -95.5     2,012       24.9%        1.109
=========  ==========  ========  ==========  ===========  ==============

At 0.45 the cells fill the whole L, and every unit's paths grow with the
spread: the worst move from the remap stall into the AXI slave (-143 ps),
the reorder assembler (-130 ps) and the remap itself (-118 ps). At 0.52 the
placement reaches about two thirds of the band and still costs five times
the TNS of 0.60. Nothing in the east end has a pin of its own apart from the
read-return tags on the notch's south edge, so spreading only lengthens the
encoder, syndrome and reorder paths. A fence for the solver and the search in
the east end (an inclusive region from x = 252 um) stopped the global placer
with GPL-0307 (divergence) in its first placement without I/O.

We keep 0.60. The empty east end costs no timing and gives global routing
room next to the notch. The routed pass shows whether its congestion holds
(``runs/closure_pass.rst``).

Clock pin
---------

The clock sinks of the placed design (21,179 register, clock gate and SRAM
instances) have their centroid at (116.5, 113.7) um, not at the middle of an
evenly filled L, because the logic fills the west rectangle. From that point
the nearest place on an outer edge is the north edge at x = 116.5 um, 83 um
away. The middle of the west edge, where the pin was, is 120 um away, and
the south edge between the DFI read lanes 164 um. In the first pass the port
had two repair buffers (BUFx6f) in front of the tree's root, 65 ps of the
insertion delay. The pin is now on the north edge at x = 116.5 um.

Tree settings
-------------

All trials ran on the detail-placed database of the same synthesis with the
flow's tree hooks (SRAM pins held back and hung on the register tree after
it is built, stray registers moved to leaves).

===============================================  ======  ======  =======  ========
trial                                            mean    skew    p1-p99   clock
                                                 (ps)    (ps)    (ps)     buffers
===============================================  ======  ======  =======  ========
stock settings (BUFx24 RVT chosen by the tool)   553     128     96       1,705
RVT x4 to x12, clusters 24 / 40 um, 100 um       559     135     81       1,127
as above, gate copies of at most 48 sinks        666     168     111      2,329
SLVT x8 to x16f, clusters 24 / 40 um             406     118     64       1,171
SLVT, clusters 40 / 60 um, 150 um                423     113     95       718
SLVT, clusters 16 / 30 um                        400     106     66       1,705
SLVT, copies of at most 24 sinks, gated nets     420     219     125      406
unbuilt, ``-no_insertion_delay``
===============================================  ======  ======  =======  ========

* Insertion is set by the number of stages. The stock tree has 11 to 13
  stages from the port to a flop, each 35 to 50 ps in BUFx24 RVT, including
  two delay buffers that the tree builder puts in front of the ungated
  registers to match the gated branches. SLVT buffers of x8 to x16f take 22
  to 32 ps a stage, which brought the mean from 553 ps to 400 ps.
* Smaller clusters (16 sinks within 30 um) gave the lowest skew. The leaves
  are lighter, and the spread between the 1st and 99th percentile stays at
  66 ps.
* Gate copies at the leaf level did not pay in either form. Built by the
  tree builder, each copy gets a branch of its own, and the extra sinks at
  the root add a level (mean 666 ps). Left unbuilt, the copies are clocked
  like any other sink and the registers behind them one gate delay later,
  with a long tail of late leaves (skew 219 ps). The gates therefore stay
  as the RTL has them.
* With the 16 / 30 um tree, the earliest pins are the search unit's accept
  branch (356 ps) and the latest the six SRAM clock pins (446 to 461 ps).
  Hanging each SRAM's buffer two levels above its nearest leaf instead of one
  brought them into the spread of the flops and the skew from 106 ps to
  89 ps. A script that put buffers in front of early gates (four search gates,
  11 to 18 ps early) moved the earliest pins by 8 ps and the latest by
  6 ps the other way (87 ps), so it was not kept. Moving late gates one level
  up loaded the upper nets and delayed their other branches.

The flow now builds the tree from BUFx8, BUFx12 and BUFx16f SLVT cells with
a BUFx16f root, clusters of at most 16 sinks within 30 um and balanced
levels (``flow/config.mk``), and hangs each SRAM two levels above its
nearest leaf (``flow/cts_post.tcl``).

Not checked
-----------

The tree trials have no timing repair and no routed parasitics. In the first
pass the skew grew from 140 ps after the tree to 192 ps on the routed
database, so the routed figure is the one that counts
(``runs/closure_pass.rst``).
