Closure pass, routed
====================

The closure pass (``runs/closure_pass.rst``) stopped in detailed routing,
with its violations in one 20 um square at the west edge where the port
pull had put the W queue. This run restarts it from detailed placement with
the pull limited, takes it through detailed routing, the final stage with
the new hold ECO, the whole sign-off run and the leakage-recovery ECO. The
RTL is that of ``bb9a57f`` and the synthesis, floorplan and global
placement are those of the closure pass. Stages ran on 8 threads, detailed
routing on 12.

Port pull
---------

At global placement, before the resizer, every AXI input's capture path was
timed (SS, ideal clocks, placement estimates):

::

   axi_rready   9 capture registers   worst  -45.5 ps   farthest 61.4 um
   axi_awvalid  4                            +93.0               16.3
   axi_arvalid  4                            +99.0               46.0
   axi_wvalid   4                           +116.6               27.4
   axi_wstrb    2 each                      +176.9               79.3
   axi_araddr   2 each                      +184.1               64.8
   axi_wdata    2 each                      +193.2               59.4
   (the other AXI inputs have more)

The AR queue misses of the first pass are not there on this placement, and
the W data has 193 ps to spare. The pull now moves an input's capture cells
only when that input has less than 50 ps of setup slack here, and at most
eight capture registers (``flow/resize_pre.tcl``). On this placement no
input qualifies:

::

   Port registers: 0 cells of 0 inputs moved beside their pins.

``axi_rready`` misses at this stage but has nine capture registers; the
resizer repairs it and it is not among the misses after the tree.

Stages
------

=====================  =========================================================
stage                  result
=====================  =========================================================
resize                 no port pull; ``scan_en`` and ``scan_mode`` buffered
                       (11 and 7 loads on the port nets)
tree                   7,232 Vt swaps, setup -201.4 to +3.2 ps; 693 hold
                       buffers; after detailed placement setup +0.9 ps, hold
                       +9.1 ps, SLVT 10.5%
global routing         no overflow, 1.277 m; 674 hold buffers; setup
                       -20.2 ps (TNS -0.63 ns), hold +9.6 ps on global route
                       parasitics
detailed routing       0 violations after 13 iterations, 33 min 46 s on 12
                       threads, 40.3 GB peak
final                  1,289 Vt swaps (setup +15.9 ps at SS by the flow's
                       own extraction, SLVT 11.5%); hold ECO on 58 endpoints
=====================  =========================================================

Detailed routing
----------------

With the W queue where global placement put it, detailed routing converged
as the first pass had, in under half its time:

=========  ==========
iteration  violations
=========  ==========
0          35,613
1          4,658
2          2,898
3          66
4          21
5          14
6 to 11    1
12         0
=========  ==========

Hold from global routing to the routed database
-----------------------------------------------

Each endpoint's hold slack at FF after the global routing stage's repair
(``5_1_hold_slacks_repaired.tsv``) against the routed database with the
flow's own extraction (``scripts/hold_slacks.tcl``):

::

   hold_change: 43661 endpoints in both, mean -0.5 ps, sd 4.0 ps
   hold_change: percentiles 0.1% -18.1 1% -11.6 5% -6.5 50% -0.8 95% +6.7 ps, worst -33.9 ps
   hold_change: 15 endpoints below 0 in the later file, worst -7.4 ps

The change is about half that from the tree to global routing (sd 6.8 ps),
so the 10 ps margin at global routing left 15 endpoints below zero and 88
below 5 ps, nearly all of them DFI read data into ``reorder.dfi_data_q``
and scan links.

Hold ECO in the final stage
---------------------------

``flow/hold_eco.tcl`` was written to run in the final stage after the Vt
swaps, with the flow's extraction read once for each corner and the scan
links and the reset pins' removal timed as in the hold repairs before it.
It found 58 endpoints below 5 ps and gave each a delay cell: 55 took HB1,
the three worst (scan links into ``reorder.dfi_data_q``, -7.4 to -6.5 ps)
HB3 or HB4, and every one then had at least 8.6 ps of hold and more than
130 ps of setup. Its routing never finished:

* The delay cell was first sized through the timer's instance, which the
  flow's session does not give (STA-0124), and the fill list was read from
  a variable that the final stage does not carry. Both were fixed.
* The router reroutes the whole block from its first iteration (43 to
  46 GB on 8 threads) and left 2,637 violations after it. In its second
  iteration it stopped on a pin without an access point (DRT-1231) on a
  net that no change had touched:

  ::

     [ERROR DRT-1231] Pin reorder.u_host_queue.write_index\[4\]$_DFF_P_/D does not have access point

  The script then took that net's wires off and ran the router again,
  which stopped in the same way on a scan enable pin
  (``search.cf_errors[254]``, SE). Each try costs about 25 minutes. The
  same two stops came with the fillers put back before routing and after
  it, so the fillers are not the cause. The first stop is reproducible.
* Run under jemalloc, the ECO's detailed placement did not leave its grid
  set-up in 15 minutes, while the same command on the same database took
  one second in a session of its own with either allocator. The final
  stage runs with the stock allocator.

The hold ECO is therefore off (``HOLD_ECO_TARGET`` empty in
``flow/flow.mk``), and the final database below has no delay cells from it.
Computing the pin access of every instance before the router starts, or
routing the whole block again from its guides, are the next tries.

Final database
--------------

The final stage ran with the hold ECO off (commit ``71c464e``): 1,289 Vt
swaps took setup from -37.3 to +15.9 ps by the flow's own extraction, with
every swap checked against hold, and left 14,601 SLVT cells (11.5%).
127,239 standard cells are placed.

Whole sign-off run
------------------

``signoff run signoff/ibecc.toml -j 8 --record`` on the final database took
27 minutes. The verdict was SIGNOFF FAIL: 24 checks passed, ``ir`` failed
only because its pending row had nothing left under it, and three stayed
open.

=====================================  ==============================================
checks                                 result
=====================================  ==============================================
lock, design, size, bench, coverage,   PASS
mutants, rtl, equiv, gatesim
structure, crossings, placement,       PASS
macros, grid, power, parasitics,
corners, routing, drc, lvs
sdc, constrained, exceptions, goals    PASS
ir                                     every own item passed: VDD 1.48%, VSS 1.68%
                                       at 36 feed points each (an estimate: the SRAM
                                       power is the specified 3 mW a macro)
slack                                  OPEN, 43 of 45: setup met in both modes at
                                       every corner (+11.5 ps at SS); hold -7.4 ps
                                       at FF on 6 endpoints (30 ps in all)
clocks                                 OPEN, 11 of 16: port-register skew 49.0 ps
                                       at SS against 44.45 (56 of 1,725 port
                                       registers); clock pin slew 78.3 ps at TT on
                                       2 pins
electrical                             OPEN, 11 of 13: 32 pins over the 0.32 ns
                                       slew limit at SS, worst 0.398 ns
=====================================  ==============================================

The first pass had setup -16.8 ps, hold -72.2 ps on 1,292 endpoints, port
skew 77.9 ps, clock pin slew 143.7 ps on 9 pins, test-enable slew of 2.3 ns,
VSS drop 3.46%, and fails in drc, lvs, routing and rtl.

The six hold misses are scan links into ``reorder.dfi_data_q``, whose clock
arrives 100 ps after the launching solver registers':

::

   solver.theta[10][0]$_SDFF_PN0_/QN  ->  place22524/Y (BUFx3_ASAP7_75t_R)
     -> reorder.dfi_data_q[177]$_DFF_P_/SI      arrival 0.3037, required 0.3112 ns
                                                slack -0.0074 ns (VIOLATED)

Every cell on these paths is RVT already, so no swap can slow them; they
need the delay cells of the hold ECO.

The slew misses sit on nets that the resizer left before routing, led by
the solver context gate's enable net (``_164660_/Y``, 0.398 ns), and the
port-register skew on the DFI read data capture registers, whose leaf nets
are up to 49 ps later than the mean. Neither is repaired after routing.

Own checks
----------

``make xprop`` on ``6_final.v``: PASS, 600 idle cycles, 0 unknown samples.
``make scan-shift``: PASS, 16 chains, 20,883 of 20,883 scan flops, 640
comparisons without a mismatch. ``make own-checks``:

::

   PASS  placed_cells               127,239 placed standard cells, -0.2% from the corrected plan of 127,500 (band +-10%)
   PASS  floorplan_utilization      47.7% of the L-shaped core (55,425 um2) at the floorplan, +1.7 points from the starting 46% (reported)
   PASS  slvt_share                 SLVT 11.5% of standard cells (at most 28%)
   PASS  rvt_share                  RVT 88.5% of standard cells (at least 35%)
   PASS  write_cycles_per_8_lines   24 cycles per 8 written lines (at most 24)
   FAIL  clock_tree_clk             skew 90 ps over 20,771 sinks (at most 89 ps), insertion delay 401 ps mean, 452 ps max
   PASS  clock_tree_ring_clk        skew 4 ps over 126 sinks (at most 500 ps), insertion delay 87 ps mean, 89 ps max

At FF (``CLOCK_CORNER=FF``) the ``clk`` tree has 83.6 ps of skew and 253 ps
of mean insertion. The first pass had 192 ps and 617 ps at SS.

Leakage-recovery ECO
--------------------

A first end-to-end trial on a copy of the closure pass's global routing
database (placement estimates) found two faults. The candidate filter took
the timer's ``is_clock`` property to mark the tree, which it did not, so
508 clock buffers were swapped; and the take-back compared the timer's
register names with the database's escaped ones, so no register was ever
found on a failing path and three of four batches were dropped. The tree is
now traced in the database, names are compared in the database's form, and
losses under 0.5 ps (a swapped register's clock pin moving its leaf) are
not counted. The trial then went from 10.17% to 3.79% SLVT in 13 rounds.

``make eco`` with 4 timing sessions on the final database, with a fresh
extraction, took 14 minutes:

::

   ECO before     SLVT 14601 (11.48%) RVT 112638, leakage at SS 2.6933 mW, func_slow setup 11.5 hold 19.0, func_fast setup 148.7 hold -7.4, ...
   ECO after      SLVT 5219 (4.10%) RVT 122020, leakage at SS 1.9840 mW, func_slow setup 9.6 hold 19.5, func_fast setup 145.4 hold -7.4, ...
   ECO swapped 9382 instances from SLVT to RVT in 14 timing rounds

``make eco-targets`` (``scripts/vt_mix_report.tcl``, standard cells, SS,
0.63 V, 100 C):

=======  ===============  ================  ==================
flavour  cells before     cells after       leakage after
=======  ===============  ================  ==================
RVT      112,638 (88.5%)  122,020 (95.9%)   199.2 uW
SLVT     14,601 (11.5%)   5,219 (4.1%)      998.8 uW
total    127,239          127,239           1,197.9 uW
=======  ===============  ================  ==================

Standard-cell leakage at SS went from 1,907.1 to 1,197.9 uW (-37.2%); the
six macros add 773.4 uW. Every target of the ECO passes: SLVT at most 28%,
RVT at least 35%, no cell of another flavour, and every cell with a view.

ECO sign-off run
----------------

``signoff run signoff/ibecc_eco.toml -j 6`` on the ECO database, beside the
views, took 34 minutes. It passed 26 checks, among them ``frozen`` (24 of
24 items: ports, pins and their order, outline, placement, clock tree,
logic up to swaps, and every layer from M1 to M9 and V1 to V8 unchanged),
``drc``, ``lvs``, ``routing``, ``ir`` and ``mutants``. It failed the same
three checks as the block's run with the same figures (hold -7.4 ps at FF
on 6 endpoints, 32 pins over the slew limit at SS, port-register skew and
2 clock pins at TT), which had no ``ibecc_eco`` rows in
``signoff/pending`` yet, and ``record``, since ``runs/signoff.csv`` had no
row for ``ibecc_eco``. With the rows listed, a second run,
``signoff run signoff/ibecc_eco.toml -j 12 --record``, took 26 minutes on
the same database:

::

   SIGNOFF OPEN ibecc_eco (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record

Setup stays met after the ECO: the ECO's sessions read +9.6 ps at SS in
func against +11.5 ps before it, within the 10 ps margin it keeps, and
sign-off's ``slack`` has no setup item open.

Views
-----

``make views`` built ``build/views`` from the ECO database in 4 minutes:
``ibecc.gds``, ``ibecc.lef``, ``ibecc_slow.lib``, ``ibecc_fast.lib`` (each
from a session of its own), ``ibecc.v``, ``ibecc.spef``,
``ibecc_func.sdc``, ``ibecc_shift.sdc`` and ``ibecc_vt_mix.txt``. Neither
SDC holds a ``source`` line. The views were not read back into another
tool.

What was not run
----------------

* The release run, ``make signoff`` from a clean checkout with an empty
  build folder. The stages here ran one at a time in one build folder.
* The hold ECO to its end (see above).
* A repair of the slew and port-register skew misses on the routed
  database.
