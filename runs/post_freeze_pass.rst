Full pass of the post-freeze RTL
================================

We took the RTL of commit ``e40b698`` (the freeze at ``89924af`` with its
three path changes) from synthesis to GDS and hand-off views, and ran the
whole sign-off in both modes on the result. The flow is that of commit
``69d14eb``; the stages up to global routing are those of commit
``a0cd7a8`` and gave the same figures as the earlier runs of ``860cc90``
(stage hashes unchanged). Every figure below is from this run unless a line says
otherwise.

Flow
----

============================  ==========  ===========  =================================
stage                         time        peak memory  result
============================  ==========  ===========  =================================
synthesis                     4 min       0.7 GB       114,747 cells, 24,853 um2
floorplan                     2 min       1.2 GB       393.12 x 196.56 um, 48.0%
global placement              15 min      2.3 GB       WNS -68.8 ps, 770 failing (ideal)
resize, detailed placement    10 min      1.8 GB
clock tree, hold repair       12 min      2.9 GB       8,740 hold buffers, 130,038 cells
global routing                16 min      4.1 GB       no overflow, 1.29 m
detailed routing (12 thr.)    79 min      41.8 GB      0 violations, 1.05 m, 1.40 M vias
Vt ECO (fill step)            4 min       3.0 GB       setup -176 ps to +1 ps
final report, GDS             4 min       3.7 GB
============================  ==========  ===========  =================================

Stages up to detailed placement ran on 8 threads, detailed routing on 12
with jemalloc; each stage saved its database.

Global routing
~~~~~~~~~~~~~~

In the first full pass M2 and M3 carried the most global demand, and
detailed routing took 68, 85 and 53 minutes for its first three iterations
on 8 threads (44,719, 6,759 and 4,415 violations). ``flow/grt_pre.tcl``
now reserves 45% of M2 and 35% of M3 for global routing, against the
platform's 25%, so that long wires move up and the low layers are left to
pin access. Placement still sees the stock capacity.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              868920        368324           42.39%             0 /  0 /  0
   M3             1400135        562845           40.20%             0 /  0 /  0
   M4             1291292        440614           34.12%             0 /  0 /  0
   M5             1342163        248615           18.52%             0 /  0 /  0
   M6              942633        160651           17.04%             0 /  0 /  0
   M7              953385         29873            3.13%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1289625 um

Detailed routing
~~~~~~~~~~~~~~~~

The router converged in seven iterations, with no antenna repair rounds
after it (the kit has no diode cell, and global routing found no antenna
violation).

=========  ==========
iteration  violations
=========  ==========
0          22,428
1          3,780
2          2,366
3          76
4          16
5          16
6          0
=========  ==========

A first attempt bounded to four iterations was stopped after seven
minutes, once iteration 0 was seen to run several times faster than in the
first pass, and started again with the router's default of 64. We cannot
tell how much of the gain comes from the layer reservation, the four extra
threads or the allocator, since only one routing run was made.

Vt ECO
~~~~~~

``repair_timing -setup -sequence vt_swap`` crashed on the routed database
(segmentation fault in ``grt::GlobalRouter::addDirtyNet`` from
``dbInst::swapMaster``), also in a plain session without the flow's
scripts. ``flow/eco.tcl`` therefore makes the swaps itself: each pass takes
the worst path to every failing setup endpoint and moves its RVT cells to
their SLVT twins, which have the same abstract apart from the implant
layers, so no wire changes. Clock gates and the clock tree are left alone.

::

   ECO before   setup WNS -176.4 ps TNS -169.8 ns, hold WNS -69.4 ps, SLVT 4915 (3.8%) RVT 125093
   ECO pass 1   setup WNS -99.9 ps TNS -9.9 ns, hold WNS -69.4 ps, SLVT 15758 (12.1%) RVT 114250
   ECO pass 2   setup WNS -34.7 ps TNS -0.1 ns, hold WNS -69.4 ps, SLVT 17432 (13.4%) RVT 112576
   ECO pass 4   setup WNS 1.0 ps TNS 0.0 ns, hold WNS -69.4 ps, SLVT 17472 (13.4%) RVT 112536
   ECO swapped 12557 instances from RVT to SLVT

These are the flow's figures, on its own extraction with both corners
loaded. The notch of the L-shaped die is held by system obstructions that
the final report's clean-up could not delete (ODB-1111); the ECO hands
them over as ordinary obstructions.

Whole sign-off run
------------------

``signoff run signoff/ibecc.toml -j 8 --record`` on the final database,
with the hand-off views made beside it (``make views``: GDS, LEF, Liberty
at SS and FF, netlist, SPEF, SDC of both modes).

The verdict was SIGNOFF FAIL. Every check whose only failing item was a
pending row with nothing left under it ("remove the row") passed its own
items; those rows are gone from ``signoff/pending`` now.

=====================================  ==============================================
checks                                 result
=====================================  ==============================================
lock, design, size, bench, coverage    PASS
equiv, gatesim, structure, crossings   every own item passed (22 gatesim runs on the
                                       synthesized and final netlists)
placement, macros, grid, antenna,      every own item passed (the kit has no antenna
power, parasitics, corners             rules)
sdc, constrained, exceptions, goals    every own item passed
slack                                  OPEN, 35 of 45: setup -16.8 ps at SS (91
                                       endpoints), hold -45.5 / -64.9 / -72.2 ps at
                                       SS / TT / FF, removal in shift -35 to -43 ps
clocks                                 OPEN, 11 of 16: port skew 77.9 ps against
                                       44.5, clock pin slew 143.7 ps at TT on 9 pins
electrical                             OPEN, 7 of 13: test enable slew up to 2.3 ns
ir                                     OPEN, 1 of 2: VSS 3.46%, VDD within 3%
routing                                OPEN, 5 of 22: 40,075 min-area and 12,323
                                       corner-spacing markers on M2 to M6, no
                                       open, no short; no wire had a patch
drc                                    OPEN, 2 of 10: V1.M2.EN.2 47,263, M3.S.6
                                       3,253, M2.S.6 415, a few more
lvs                                    OPEN, 6 of 7: 12 M2 shapes missing from
                                       the GDS
rtl                                    OPEN, 3 of 6: registers paired by name,
                                       see below
mutants                                OPEN, 25 of 30
record                                 21 figures written to ``runs/signoff.csv``
rebuilt, levels, faults                N/A
=====================================  ==============================================

The run took 71 minutes on 8 jobs; the routing check, the last to end, ran for 69 of them.

The routing check noted that no wire had a patch, since ``extract_parasitics``
drops them, and the Vt ECO had extracted in the session that wrote the
database. The ECO now reads parasitics extracted in a session of its own
(``flow/eco_extract.tcl``); see the rerun below.

Own checks on the final database (``make xprop``, ``make scan-shift``,
``make own-checks``):

===========================  ==================================================
check                        result
===========================  ==================================================
four-state reset             PASS on ``6_final.v``, 0 unknown samples
scan shift                   PASS, 16 chains shift intact
placed cells                 FAIL, 130,038 against about 48,000
SLVT and RVT shares          PASS, 13.4% and 86.6%
write rate                   PASS, 24 cycles per 8 lines
clock tree on clk            FAIL, skew 192 ps against 89, insertion 617 ps mean
clock tree on ring_clk       PASS, skew 7 ps
===========================  ==================================================

Rerun with the router's patches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the extraction moved out (commit ``a81f20e``), the final stage was run
again on the same routed database: the same 12,557 swaps, and 222,919 patch
rectangles in the final DEF. ``signoff run --only
routing,drc,lvs,slack,parasitics`` on it:

=====================  ==========================================  ==============
check                  result                                      before
=====================  ==========================================  ==============
routing                PASS, 6 of 6 (no open, no short, no rule)   52,439 markers
drc                    every own item passed, on 160 of 800        50,952 markers
                       windows
lvs                    every own item passed; metal and vias       12 M2 shapes
                       traced to the cells' pins                   missing
parasitics             PASS                                        PASS
slack                  unchanged, to the picosecond                \-
=====================  ==========================================  ==============

So every DRC, routing and LVS failure of the whole run came from the lost
patches. The other checks were not run again; this database has the same
netlist, placement and swaps as the one the whole run judged.

The rtl check
~~~~~~~~~~~~~

The rtl check compares the final netlist with the RTL register by register,
pairing them by name. It failed on 5,784 of 20,990 registers while equiv
(final against synthesized netlist) and gatesim (the bench on both
netlists) passed. The synthesized netlist was read against the synthesis
log. Synthesis kept the solver's ``delta`` and ``theta`` arrays and nine
small staging arrays as memories, and ``opt_mem_widen`` packed several
words into one, so that the netlist register ``solver.delta[1][0]`` holds
the RTL's ``delta[8][0]``. The check therefore compared different
registers. Pointer registers were also folded into read ports and rebuilt
under anonymous names (``_200803_`` to ``_200816_``).

Mapping the arrays to registers before the coarse passes
(``flow/synth_canonicalize.tcl``: ``memory_collect``, ``memory_map``) gave
an rtl check with no failing item on the synthesized database of a scratch
build, with 385 of 65,888 compare points resting on random cycles. The same
synthesis through global placement, in a scratch clone, passed the flow's
CI checks: 116,265 cells (+1.3%), 45.4% utilization at synthesis, 21,138
scan flops on 16 chains, and WNS -80.4 ps, TNS -4.0 ns with 270 failing
endpoints at global placement (against -68.8 ps, -20.5 ns, 770). It is
committed after this pass, so the next pass is the first to use it.

Hold repair on the routed database
----------------------------------

A scratch script (not part of the flow) tried to repair hold on the final
database: remove the fillers, start an incremental global route,
``repair_timing -hold`` with a 10 ps margin, legalize, destroy the wires of
the touched nets and route them again. The repair added 4,691 BUFx2 and
touched 11,345 nets (2,404 wires destroyed); on the stale parasitics its
own estimate left -27 ps at FF on 27 endpoints. The incremental detailed
route did not finish: in its first pass the router grew by 3.5 to 4.5 GB a
minute on 3 and 6 threads and was stopped at the 20 GB that could be spared
beside the sign-off run. Hold therefore stays open, and the next pass should
repair it before detailed routing, with a margin that covers the 70 ps seen
at FF after routing.

What is open
------------

* Hold misses at every corner, mostly scan links between neighbouring
  registers (``syndromes.stage1_data`` to ``syndromes.fast_data`` SI).
  They need buffers, so an ECO with incremental routing.
* Setup at SS misses by 17 ps on 91 endpoints, led by AXI read address
  inputs into the AR queue.
* Removal in the shift mode from ``rst_n`` into the reset synchronizers,
  by 35 to 43 ps.
* Slew on the test enables of the clock gates (``SE``), up to 2.3 ns: the
  scan enable net is not buffered out to the gates.
* VSS drops 3.46% against 3%, at the south edge; VDD passes.
* The rtl check, until the next pass uses the synthesis of ``c337590``.
* Clock skew of 192 ps against 89.
