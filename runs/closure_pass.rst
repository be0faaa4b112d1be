Closure pass
============

This pass takes the RTL of commit ``bb9a57f`` (reorder slot table sized to
the 75 reachable host slots) through the flow with the floorplan, tree and
hold changes of the closure work. The trials that chose the placement
density, the clock pin and the tree settings are in
``runs/closure_trials.rst``. Stages ran on 8 threads, detailed routing on 12.
The flow up to global routing ran in a build folder of its own and was then
moved into ``build/flow``; every stage ran with the committed scripts of
its stamp.

Stages
------

=====================  =========================================================
stage                  result
=====================  =========================================================
synthesis              113,873 cells (2,270 fewer than with 126 host slots)
floorplan              outline unchanged, ``clk`` on the north edge at
                       x = 116.5 um, 24 bumps and 36 feed points per rail
global placement       density 0.60; WNS -180.3 ps, 721 failing endpoints
                       (SS, ideal clocks, before repair: a remap to request
                       path through an unrepaired 289 ps slew)
resize                 1,821 cells of the AXI input paths moved beside their
                       pins; ``scan_en`` and ``scan_mode`` buffered
tree                   6,897 Vt swaps, setup -208.7 to +4.9 ps; hold repair
                       of 7,789 endpoints; after detailed placement setup
                       -27.2 ps (TNS -0.05 ns), hold +7.9 ps, SLVT 10.3%
global routing         no overflow, 1.307 m; hold repaired again to 10 ps
=====================  =========================================================

Clock tree
----------

After the tree, on placement estimates at SS (``scripts/clock_figures.tcl``):

::

   clk       sinks  20771  latency min  371.6 mean  417.3 max  460.9 ps  skew   89.3 ps
   ring_clk  sinks    126  latency min   86.3 mean   88.2 max   89.8 ps  skew    3.4 ps

The first pass had 617 ps of mean insertion and 192 ps of skew on its
routed database, and about 140 ps of skew after its tree.

Global routing
--------------

Global routing of this pass first ran 30 extra iterations without clearing
the overflow, then dropped the non-default rule of a clock root net and
started again, net after net. Every congested tile lay in the corridor
between the macro row's top edge (y = 61 um) and the notch's inner corner
at x = 180 to 200 um, which carries every wire between the west rectangle
and the east end of the south band:

::

   violation type: Horizontal congestion
        comment: capacity:22 usage:24 overflow:2
        bbox = (196.0800, 97.4700) - (196.6500, 98.0400) on Layer -

* Holding the tree to M4 to M7 was not the cause: with the clocks on every
  signal layer the same tiles overflowed.
* With the clock root nets' double-spacing rule taken off, the router
  finished in under 3 minutes with 139 units of overflow (M2 43, M3 23,
  M4 44, M6 17). ``-allow_congestion`` does not help the flow, because its
  incremental routing after the power recovery step stops on the same
  overflow (GRT-0116).
* The stock reserve of 25% on M4 to M7 was then cut to 10%
  (``flow/grt_pre.tcl``). M4 to M7 carried 3 to 36% of their resource.
  Global routing then ended with no overflow and 1.307 m of wire.

Hold from the tree to global routing
------------------------------------

Each endpoint's hold slack within 150 ps at FF was written after the tree
(placement estimates) and after global routing (its estimates), and
``scripts/hold_change.py`` compared the two:

::

   hold_change: 43341 endpoints in both, mean +0.0 ps, sd 6.8 ps
   hold_change: percentiles 0.1% -35.3 1% -28.7 5% -10.3 50% +0.6 95% +8.0 ps, worst -52.3 ps
   hold_change: 393 endpoints below 0 in the later file, worst -24.9 ps

The change has no bias, but its tail is long: 1% of the endpoints lose more
than 29 ps. A margin at the tree large enough to cover that tail would have
put buffers on thousands of endpoints that gain slack later, so the tree
stage keeps a margin of 10 ps and the second repair, on global route
parasitics, takes every endpoint below 10 ps (1,249 of them) up to that
margin. A repair to 20 ps (5,797 endpoints) was started first and stopped
after 6 minutes and about 1,000 endpoints, because at that rate it would
have held the routing back by half an hour.

Detailed routing
----------------

Detailed routing started at 22:16 on 12 threads and was stopped after its
twelfth iteration, at the end of the session, with 170 violations left.
Violations by iteration:

=========  ==========  =========
iteration  violations  minutes
=========  ==========  =========
0          38,535      10.3
1          6,828       11.9
2          5,194       7.5
3          1,222       6.4
4          850         4.5
5          783         3.9
6          656         3.7
7          450         3.1
8          395         3.7
9          338         3.7
10         248         4.1
11         170         3.2
=========  ==========  =========

The first pass went from 22,428 to 0 in seven iterations. Here 781 of the
783 violations after iteration 5 (365 end-of-line keep-outs, 206 shorts)
lie in one 20 x 20 um square at the west edge, x = 0 to 20 um and y = 60 to
80 um, where the AXI W data pins enter. The port pull before the resizer put
the W queue's entries and their multiplexers beside those pins: that square
holds 250 um2 of cells (1,751 instances) against 185 um2 in the placement
of ``c337590`` without the pull, 63% of its area against 46%. The pull was
meant for the AR inputs, whose capture registers sat 45 um from their pins,
and is to be limited to inputs whose path to the capture register fails or
nearly fails at global placement, with the moved cells set some microns in
from the pins. The routed database, the final stage and the sign-off run of
this pass are therefore not in this record; they are in
``runs/closure_route.rst``.

RTL check
---------

``signoff run --only rtl -D database=4_cts`` on the tree-stage database of
this pass, the first synthesis with arrays mapped to registers before the
coarse passes (``c337590``):

::

   ports      the same port bits as the RTL
   outputs    658 of 658 outputs proved equal to the RTL
   registers  20619 of 21019 registers' next states proved equal to the RTL
   clocks     20929 of 20929 registers' clocks and edges proved equal to the RTL
   resets     20929 of 20929 registers' resets and sets proved equal to the RTL
   macros     1590 of 1590 macro inputs proved equal to the RTL
   random     0 differences from the RTL in 64 random runs of 20000 cycles
   note: not a full proof: 400 of 65125 compare points rest on 20000 random cycles

Every item passed, and the first pass's 5,784 unmatched registers are gone;
the pending row ``ibecc:rtl`` is removed. ``signoff run --only equiv`` on
the same database passed as well. The final database of this pass has not
been checked by either.
