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

Release run
-----------

``make signoff`` ran on a clean clone of ``e1810e2`` with an empty build
folder, flow stages on 8 threads and detailed routing on 12. Its block
sign-off run stopped in the checks that read the final netlist with Yosys
(rtl, structure, crossings, equiv, power, ir):

::

   ERROR: Cannot add cell `\output_stage.u_send_gate.u_icg_clock_delay' because a signal with the same name ...

The tree stage had given the send gate's delay buffer and its new net the
same name, which a Verilog netlist cannot hold. ``b5ee43a`` names the net
``_clock_delay_net``. The same clone was then pulled to that commit, and
the flow restarted at the tree stage, the first whose inputs changed.
Every figure of the tree stage and global routing came out as in the first
try. Its logs:

::

   Clock tree: 2 registers of clknet_4_8_0_search.stage1_clk more than 45.0 um from clkbuf_4_8_0_search.stage1_clk moved to clkbuf_4_8_0_search.stage1_clk_far
   Clock tree as built: 1720 port registers, mean 425.0 ps, from -28.4 to +35.7 ps; 20771 registers from 372.0 to 461.0 ps
   Clock tree balanced: 1720 port registers, mean 424.6 ps, from -15.9 to +25.6 ps; 20771 registers from 372.0 to 452.7 ps
   [INFO RSZ-0032] Inserted 477 hold buffers.
   VT tree stage setup WNS -0.7 ps TNS -0.0 ns, hold WNS 9.4 ps, SLVT 12837 (10.2%) RVT 113312 other 0
   (global routing)
   [INFO RSZ-0034] Found 36 slew violations.
   [INFO RSZ-0038] Inserted 70 buffers in 34 nets.
   [INFO RSZ-0032] Inserted 985 hold buffers.
   worst slack max -19.98   worst slack min 11.69
   (detailed routing: 0 violations after 8 iterations, 44 min on 12 threads, peak 41.7 GB)
   (final stage, the flow's extraction)
   VT after      setup WNS 15.0 ps TNS 0.0 ns, hold WNS 0.1 ps, SLVT 14064 (11.0%) RVT 113260 other 0

On the final database with the flow's extraction, the port registers'
arrivals read (``port_registers`` and ``register_arrivals`` in a scratch
session, func constraints, scan links timed):

::

   SS: 1720 port registers, mean 406.5 ps, from -16.7 to +31.4 ps; 20771 registers from 359.8 to 445.1 ps; hold WNS +9.25 ps
   FF: 1720 port registers, mean 258.1 ps, from -15.8 to +24.0 ps; 20771 registers from 219.0 to 295.9 ps; hold WNS +0.13 ps

The late side grew by 5.8 ps from placement estimates to the routed
database, against 12.4 ps in the closure pass. The worst hold endpoints at
FF are now scan links into ``search.search_data`` and ``search.cf_errors``
(+0.13 to +1.7 ps); no DFI capture register is among the eight worst.

Sign-off
--------

The block's sign-off run (``signoff run signoff/ibecc.toml -j 8
--record``) first gave SIGNOFF FAIL with 24 checks passed: ``slack`` and
``clocks`` failed only because their pending rows had nothing left under
them. With those rows removed (``5945e57``) the same run on the same
database gave:

::

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 4 pins over; worst _119807_/A2 0.3415 ns (at most 0.32), _119803_/Y 0.3374 ns (at most 0.32)
   SIGNOFF OPEN ibecc (not signed off): 26 passed; open: electrical

Figures (``runs/signoff.csv``): setup +15.0 ps and hold +0.13 ps worst,
VDD 1.48% and VSS 1.68% of drop, 1.050 m of wire, 74.8 mW. The four slew
pins lie on one two-pin net of 72 um driven by an AO21x1 (``_119803_/Y`` at
(125.9, 18.9) um to ``_119807_/A2`` at (191.5, 13.0) um), which the repair
after global routing read under its target.

Own checks (``make own-checks`` and ``make scan-shift``, ``make xprop`` on
the final netlist) all pass: 127,354 placed cells, 47.7% utilization at
the floorplan, ``clk`` skew 85.3 ps over 20,771 sinks at SS with 400.5 ps
mean insertion (76.8 ps and 251.5 ps at FF), 16 chains with 20,883 scan
flops shifted intact, and no unknown output in 600 idle cycles.

The leakage-recovery ECO swapped 8,541 cells from SLVT to RVT (11.04% to
4.34% SLVT), and standard-cell leakage at SS went from 1,873 to 1,214 uW
(-35.2%). Its sign-off run (``signoff run signoff/ibecc_eco.toml -j 8
--record``) gave SIGNOFF OPEN (27 passed, ``frozen`` among them; ``electrical`` open on the same 4 pins).
