Port-register balance and slew repair
=====================================

The closure pass was signed off with three checks open (``runs/closure_route.rst``):
port-register skew 49.0 ps against 44.45 ps, clock pin slew 78.3 ps at TT on
two pins, hold -7.4 ps at FF on six scan links into ``reorder.dfi_data_q``,
and 32 data pins over the 0.32 ns slew limit at SS. This record gives the
causes read on its databases and the fixes in the flow.

Causes
------

The port registers were found by a search from every data port through
logic to the first register or macro (``port_registers`` in
``flow/clock_balance.tcl``; the clock, reset and scan ports are left out):
1,720 registers on ``clk``, against 1,725 in the sign-off run. Their clock
arrival at SS on placement estimates of the tree stage's database, by the
subtree that clocks them:

::

   subtree                                   registers  about the mean
   main tree (DFI data, AXI queues, ...)          1164  -15.3 .. +34.3 ps
   encoder gate (staging.dfi_wrdata)               262   +1.2 .. +36.6 ps
   send gate (axi_rdata)                           287  -32.7 .. -18.1 ps
   all port registers, mean 424.1 ps                    -32.7 .. +36.6 ps

The late DFI registers along the south edge hang on leaves whose parent
buffers the tree builder put north of the macro row: ``clkbuf_6_40__f_clk_regs``
sat at (225, 62) um, 57 um from its six leaves at y = 5 um, and its net
carried about 35 ps of wire delay once routed. The same leaf clocks the
capture side of the six hold misses, which is why they lost 17 ps from global
routing to the routed database. The AXI read data registers behind the
output stage's send gate come 24 ps early on average, one gate stage less
deep than the rest.

The routed clock nets' upper levels are mostly on M4 and M5, and the leaf
nets on M2 and M3 with about 1.8 kohm each, so the layer choice is not the
cause.

Tries on the tree stage's database
----------------------------------

Scratch runs on the tree stage's database of the current netlist (the same
synthesis, floorplan and placement as the release), each reading the
arrivals again on placement estimates at SS:

::

   step                                          port registers about mean   all registers
   as built                                      -32.7 .. +36.6 ps           372.0 .. 461.0 ps
   registers > 45 um from leaf split off         -28.3 .. +35.7              372.0 .. 461.0
   + send gate delayed (BUFx16f, 19.9 ps early)  -18.9 .. +33.0              372.0 .. 461.0
   + 7 late parents to their loads' centroid     -16.3 .. +27.1              372.0 .. 452.7
   + 6 grandparents to the midpoint              -15.8 .. +23.5              372.0 .. 453.2

Hanging a late leaf on its grandparent instead, tried first, made the
latest register 53.8 ps later and was dropped. A second round of parent
moves changed nothing.

The split of distant registers moved seven registers in four nets, among
them the two of ``search.stage1_numerator`` whose clock pins missed the
slew limit.

Flow
----

The tree stage (``flow/cts_post.tcl``) now runs these steps after the
SRAM clock buffers and before the Vt swaps and hold repair, and legalizes
the moved buffers before the repairs. Its log, on the tree-stage trial
without that legalization:

::

   Clock tree as built: 1720 port registers, mean 425.0 ps, from -28.4 to +35.7 ps; 20771 registers from 372.0 to 461.0 ps
   Clock tree early gates delayed: 1720 port registers, mean 427.7 ps, from -18.9 to +32.9 ps; ...
   Clock tree late parents moved: 1720 port registers, mean 425.2 ps, from -16.4 to +26.9 ps; ...
   Clock tree balanced: 1720 port registers, mean 424.6 ps, from -15.8 to +23.6 ps; 20771 registers from 372.0 to 453.2 ps
   VT tree stage setup WNS 0.1 ps TNS 0.0 ns, hold WNS -1.8 ps, SLVT 12842 (10.2%) RVT 113319 other 0

In that trial the hold repair reached +10.0 ps, and the legalization after
it, which moved the relocated buffers off the cells they overlapped, left
-1.8 ps; hence the legalization ahead of the repairs.

Global routing (``flow/grt_post.tcl``) now runs ``repair_design`` with 20%
slew and 10% capacitance margin before its hold repair. In the same trial
it found 42 slew violations, resized 3 cells and inserted 83 buffers in 41
nets. Its hold margin is 12 ps, against 10 before (specification, Clocks,
Hold margins).

The whole run of these changes from a clean checkout is the release run
in the runs table.
