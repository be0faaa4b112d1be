Routed ECO and hold target
==========================

Release 1.0 met hold by +0.13 ps at FF, and the flow could not add a cell
to the routed database: the hold ECO of the final stage stopped in its
detailed routing on DRT-1231 (``runs/closure_route.rst``). This run
replaces that ECO with one whose router sees only the nets it must route,
and closes the block's own hold target of 6 ps (specification, Hold
target). The flow ran from synthesis in an empty build folder at the
commits of this record, synthesis to the tree stage on 8 threads and
detailed routing on 12. Every stage up to detailed routing gave release
1.0's figures (477 hold buffers at the tree stage, 985 after global
routing with +11.69 ps on its estimates, 0 routing violations, peak
40.8 GB).

Cause
-----

The old ECO opened the global router's incremental mode in the final
stage's session and then ran ``detailed_route`` on the whole database. In a
session that did not route the block itself, the detailed router starts
from nothing it knows: it computes pin access for every instance, assigns
tracks for every net's guides and works over every net of the block. On a
small routed block (the flow's ``gcd`` example on this kit) a plain ECO of
one delay cell done that way ran track assignment on all 2,382 guide wires
and gave 7 of 441 nets new wiring, the buffer's two and five that it had
not touched. On this block the same command held 43 to 46 GB from its first
iteration, left 2,637 violations after it and stopped on pins of untouched
nets without an access point. The stop is therefore a consequence of the
router taking the whole block as its own; which pin access it lost on
those nets was not traced further.

Fix
---

The routed ECO (``flow/route_eco.tcl``) gives the router only the nets
that its cells split:

* The new cells are placed with every other cell locked, a free site on
  either side.
* The database is written as DEF, and ``flow/def_eco.py`` turns every other
  routed net into a special net whose wiring is special wiring (each
  segment and patch as a rectangle, each via in place; an odd side is
  widened by one unit, since a special wire's centre must be on the grid).
* ``flow/route_eco_scratch.tcl`` reads that DEF in a session of its own,
  routes globally and in detail, and writes the result. Special wiring is
  fixed for the router, so it can move no other wire.
* The split nets' wiring is read from that DEF and encoded into the
  database, path by path, as the database's own DEF reader does.
* Where the router leaves a violation against the fixed wiring, the nets
  in it are given to the router too, for at most three rounds (five, with
  the rule check of the section below).

Tries
-----

=====  ==========================================================  =================================================
try    what ran                                                    result
=====  ==========================================================  =================================================
1      ``gcd``, 5 delay cells                                      0 violations in 4 s; ``drt::check_drc`` found the
                                                                   same 5 violations as on the database before
2      final stage, 188 delay cells and 22 slew buffers            pin access of all 127,000 instances without
                                                                   DRT-1231; 436, 46, 26, 10, then 6 violations
                                                                   from the fifth iteration on, 5 shorts and one
                                                                   spacing on M2 beside new cells; stopped
3      final stage, 188 delay cells, neighbour rounds              round 1: 1 violation left (M2 spacing against
                                                                   ``_084422_``); round 2 with that net: 0 after 3
                                                                   iterations; pass 2: 1 cell, 0 violations
=====  ==========================================================  =================================================

Try 2 also showed two faults of the final stage, fixed before try 3. The
slew repair compared the timer's slack in seconds with a guard in
picoseconds, so every swap was taken back ("misses hold through it
(0.0 ps)") and 24 pins were left for buffers. The buffer step took its
pins one by one, so a second pin of a net already buffered got a second
buffer behind the first; it now takes one buffer for each driver.

Router's lines of try 3, pass 1:

::

   [INFO DRT-0166] Complete pin access.
   [INFO DRT-0267] cpu time = 00:16:29, elapsed time = 00:02:04, memory = 1836.02 (MB), peak = 3830.29 (MB)
   Number of violations = 258, 32, 14, 1, 1, ... (round 1, 20 iterations)
   Number of violations = 252, 26, 18, 0 (round 2)

Final stage
-----------

``reports/6_route_eco.txt`` of the final stage:

::

   pass 1: 188 endpoints below 9 ps of hold
   pass 1: 0 pins above 288 ps of slew
   round 1: 376 nets, 1 violations; 393 nets routed against 129164 special nets, 668 s in this session
   round 1: neighbour _084422_ given to the router
   round 2: 377 nets, 0 violations; 394 nets routed against 129163 special nets, 613 s in this session
   routed 377 nets in 1323 s, router's peak 17.4 GB, 0 violations
   pass 2: 1 endpoints below 6 ps of hold
   round 1: 2 nets, 0 violations; 19 nets routed against 129539 special nets, 54 s in this session
   nets routed again: 379
   result: 189 cells added in 1777 s, hold worst 6.70 ps with scan links timed, 0 endpoints below 6 ps, setup worst 15.02 ps

186 endpoints took HB1 and 2 took HB2; the worst before the ECO was
``search.search_data[250]`` at +0.8 ps on its D input. The 17 nets beside
the 377 in each round are nets of one pin, which the router is given but
which have no wiring to copy. No clock net was among the nets routed
again: the stage stops on one.

========================================  ===========  ==============================
final stage, flow's extraction            release 1.0  this run
========================================  ===========  ==============================
Vt swaps for setup                        1,228        1,226 (23 taken back for hold)
drivers moved to SLVT for slew            12           12
hold worst at FF, scan links timed (ps)   \-           +6.70
setup worst at SS (ps)                    +15.0        +15.02
cells added after routing                 0            189
========================================  ===========  ==============================

Sign-off of the final database
------------------------------

``signoff run signoff/ibecc.toml --only slack,clocks,electrical -j 8`` on
the final database: slack passed 45 of 45 items, clocks 16 of 16 and
electrical 13 of 13 (figures: setup_slack_ns 0.015022, hold_slack_ns
0.006703). Worst slack by mode and corner, from the run's ``sta.tsv`` files:

=====  ======  ==========  ==========
mode   corner  setup (ns)  hold (ns)
=====  ======  ==========  ==========
func   SS      0.015022    0.016870
func   FF      0.169558    0.006703
shift  SS      5.171850    0.016870
shift  FF      5.542303    0.006703
=====  ======  ==========  ==========

Hold at FF is +6.70 ps in both modes, the flow's own reading to the
hundredth of a picosecond, and the target is held by a goal on
``hold_slack_ns`` in both sign-off configurations.

``signoff run signoff/ibecc_route_eco.toml --only frozen`` against the
database written just before the routed ECO: 25 of 25 items passed
(ports, pins and their order, outline, placement, clock tree, logic, and
every layer from M1 to M9 and V1 to V8), with the ECO's cells and its 379
nets excepted. The changed shapes lie on M1 to M7 (379 nets on M1 and M2,
3 on M7). A first run failed only because its list also excepted the
fillers, which the ECO puts back where they were.

In a shift-mode session on the placed database, 15,019 endpoints had a
hold check; with a case of 0 on the SE pins of the 27 clock gates, 44,053
did, against 44,055 in ``func``. The leakage ECO's shift sessions now set
that case, and its first report read hold +6.7 ps at FF in shift as in
func.

Release run at 81be653
----------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of
``81be653`` with an empty build folder and the lock beside the clone,
started at 18:43. A first start at ``54bbf5f`` stopped at once: run side
by side, the leakage ECO had no prerequisite on the final stage and found
no final database, so ``81be653`` makes the ECO depend on it.

=====================================  ========  ======================================
step                                   minutes   result
=====================================  ========  ======================================
synthesis to the tree stage            28        477 hold buffers, as before
global and detailed routing            98        985 hold buffers, 0 routing violations
final stage                            144       189 cells, 379 nets, hold +6.70 ps
block's sign-off run (beside the ECO)  186       SIGNOFF FAIL: ``routing``, ``drc``
leakage ECO                            218       SLVT 11.03% to 4.31%, -35.2% leakage
views                                  223       written
ECO's sign-off run                     \-        stopped at about 240 min
=====================================  ========  ======================================

Every stage through the final stage gave the figures of the run above,
line for line in ``reports/6_route_eco.txt``. The block's sign-off run
passed 26 checks, ``slack`` among them (setup +15.02 ps, hold +6.703 ps at
FF in both modes, goals 6 of 6), and failed two:

::

   FAIL  routing      5 of 7 items passed, 2568 s
           fail rules/Corner_Spacing/M2: 9 in .../routing/violations.txt: _009068_ and _009069_ at 67.020 5.841 um, ...
           fail rules/Corner_Spacing/M3: 20 in .../routing/violations.txt: _009772_ and _050813_ at 90.063 108.331 um, ...
   FAIL  drc          3 of 5 items passed, 2354 s
           fail rule/M2.S.6: 3 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...; stock blocks have none
           fail rule/M3.S.6: 11 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...; stock blocks have none

In each of the 29 routing markers one net is a net of the routed ECO
and the other a net it held, once the clock net
``clknet_2_2__leaf_solver.context_clk``. The own checks passed 6 of 7:
run beside the block's sign-off run, they found no bench log for the
write rate. ``47c0c4d`` runs them after that run and gives them its bench
log. The leakage ECO read hold +6.67 ps at FF and setup +9.89 ps at SS
by its own timing. The ECO's sign-off run was stopped after the block's
verdict, to free memory and cores for the fix below, so its rows of
``runs/signoff.csv`` were not written; the block's rows written by the
clone were not copied, since the run failed.

Cause of the corner spacings
----------------------------

The router's rule checker (``drt::check_drc``) was run on the same
15 x 12 um box around the first marker, once on the router's output DEF of
the ECO, where the held nets are special wiring, and once on the final
database, where every net is regular. It found 0 markers on the first
and the corner spacing between ``_009068_`` and ``_009069_`` on the
second. The detailed router therefore does not check a corner spacing
between its new wires and fixed special wiring, and its count of 0
violations says nothing about that rule. A check of the whole final
database in one session held 38 GB and was stopped by the kernel.

Fix: a rule check on the database after each round
---------------------------------------------------

After a round in which the router leaves no violation, its wiring is now
copied into the database and written, and a session of its own
(``flow/route_eco_check.tcl``) runs the router's rule checker on it,
where every net is regular. It checks boxes: the die is cut into strips
55 um wide, and in each strip the box around the new wiring and the cells
on its nets, grown by 3 um. Without the routing guides and with global
cells of 1.86 um, six boxes of 32,226 um2 in all took 130 to 202 s and
12.8 GB. A violation that touches a net routed gives the other net to the
router for the next round if it is an ordinary signal net; against a
clock or special net, an obstruction over the violation, grown by 30 nm,
keeps the router's wire away in the next round. At most five rounds.

Try 4, on the final stage of the build of ``c4ba198`` with this check:

::

   round 1: 376 nets, 0 obstructions, 1 violations; ... 850 s in this session
   round 2: 377 nets, 0 obstructions, 0 violations; ... 669 s in this session
   round 2 check: 355 markers in 6 boxes of 32226 um2 in all, 28 on the nets routed, 130 s
   round 3: 399 nets, 6 obstructions, 1 violations; 416 nets routed against 129141 special nets and 6 obstructions, 893 s

The check found the 28 corner spacings of pass 1 that sign-off had found
(the 29th was pass 2's). It gave 22 neighbours to the router and put 6
obstructions, one for the clock net and five for signal nets whose
names hold brackets: read from the report through a Tcl list, a name
loses the escapes of its brackets, the database did not find it, and it
was taken for a net that may not move. In round 3 the router left one
spacing on M2 between such an obstruction and the new net
``route_eco_hold_1_58_net35301`` beside it, and the next rounds would
have repeated round 3. The stage was stopped there. The net lookup now
escapes brackets again, a net the check cannot give to the router is
logged with the reason, and a round that adds neither a net nor an
obstruction stops the stage.

Try 5, with those fixes, on the same build (``f954d98``):

::

   round 1: 376 nets, 0 obstructions, 1 violations; ... 728 s in this session
   round 2: 377 nets, 0 obstructions, 0 violations; ... 587 s in this session
   round 2 check: clknet_2_2__leaf_solver.context_clk stays: route ECO: net clknet_2_2__leaf_solver.context_clk is CLOCK, not an ordinary signal net
   round 3: 404 nets, 1 obstructions, 0 violations; 421 nets routed against 129136 special nets and 1 obstructions, 670 s in this session
   round 3 check: 341 markers in 6 boxes of 36005 um2 in all, 15 on the nets routed, 125 s

Round 2's check gave 27 neighbours to the router and one obstruction, for
the clock net. Round 3 cleared every one of round 2's 28 corner
spacings, but 15 new ones came up between the neighbours' new wiring and
the nets held beside them (for example ``_009069_`` and ``net20498`` on
M2). The rounds therefore move the fault outward one ring of neighbours
at a time: 28, then 15. Round 4 was still running when the session's time
ran out, so whether five rounds reach 0 is not known, and no database of
this try was judged by sign-off. A router that checks corner spacing
against special wiring, or held nets near the ECO kept as regular fixed
wiring that the router sees with every rule, would end this at its
cause; neither was tried.

Fix: an obstruction for every violation of the check
----------------------------------------------------

Since ``7fb0a3d``, every violation that the check finds on a net routed
puts an obstruction over the violation, grown by 30 nm on its layer, for
the next round, whatever the other net is. The corner spacing on M2 and
M3 is 20 nm, and the router keeps its wires clear of an obstruction with
its ordinary spacing, so the rerouted net cannot come back within the
rule there, and the held net keeps its wiring. The set of nets routed no
longer grows with the check's findings, so the fault cannot move outward.
Where the router then leaves a violation against an obstruction (as in
try 4, an obstruction beside a new cell's pin), the obstructions within
200 nm of it are taken away and the ordinary signal nets they kept clear
are given to the router in their place (``a7b398c``; at ``7fb0a3d`` only
when the round named no new net). At most eight rounds. The rule of the
rounds was run in ``tclsh`` against stubs of the router and the check
(one neighbour from the router, check violations against signal nets and
a clock net, then try 6's round-3 router report below): the rounds gave
the neighbour, one obstruction a violation, then took away the three
obstructions that the router's report names and routed their signal
nets, kept the clock net's, and stopped when the stubbed check returned
nothing. The stubs say nothing of the router; that run is not committed.

Try 6: clean run at 7fb0a3d
---------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of
``7fb0a3d`` with an empty build folder and the lock beside it, started at
02:43, on a machine of the same kind on which every step took 1.8 to 2.2
times as long as in the run at ``81be653``:

=====================================  ==========  ======================================
step                                   ends after  result
=====================================  ==========  ======================================
synthesis                              11 min
placement                              40 min
tree stage                             52 min
global routing                         85 min
detailed routing (12 threads)          178 min     0 violations, 92 min, peak 41.8 GB
final stage before the routed ECO      216 min     188 endpoints below 9 ps, 0 slew pins
=====================================  ==========  ======================================

The routed ECO's first rounds repeated the run at ``81be653`` and try 5
line for line:

::

   round 1: 376 nets, 0 obstructions, 1 violations; 393 nets routed against 129164 special nets and 0 obstructions, 1499 s in this session
   round 1: neighbour _084422_ given to the router
   round 2: 377 nets, 0 obstructions, 0 violations; 394 nets routed against 129163 special nets and 0 obstructions, 1310 s in this session
   round 2 check: 355 markers in 6 boxes of 32226 um2 in all, 28 on the nets routed, 225 s
   round 3: 377 nets, 28 obstructions, 4 violations; 394 nets routed against 129163 special nets and 28 obstructions, 1743 s in this session
   round 3: neighbour _084423_ given to the router

Round 3 cleared 24 of the 28 spots with the obstructions alone. The
router left four violations, flat from its sixth iteration on:

::

   Metal Spacing  obstruction and route_eco_hold_1_58_net35301   (105.046, 134.046) on M2
   Metal Spacing  obstruction and net24702                       (90.571, 170.730) on M2
   Metal Spacing  obstruction and _009804_                       (24.691, 114.654) on M2
   Short          _084423_ and net24702                          (90.603, 170.712) on M2

At these three spots the router found no wiring for the rerouted net
clear of the obstruction; why (a pin's access points, the tracks beside
the held wire) was not traced. The short names a held net, which round 4 gets. At
``7fb0a3d`` the obstructions are swapped for their nets only in a round
that names no new net, so round 4 was to route ``_084423_`` with the
three obstructions still in place; ``a7b398c`` swaps them in the same
round.

Round 4, at ``7fb0a3d``'s rule:

::

   round 4: 378 nets, 28 obstructions, 3 violations; 395 nets routed against 129162 special nets and 28 obstructions, 1667 s in this session
   round 4: obstruction M2 24653 114576 24716 114654 taken away, _009799_ given to the router
   round 4: obstruction M2 90533 170736 90596 170814 taken away, _084425_ given to the router
   round 4: obstruction M2 105046 134052 105109 134130 taken away, output_stage.line_data\[161\] given to the router

The short was gone and the same three spacings against obstructions
stayed (252, 21, 12, then 3 from the fourth iteration on), so the round
named no new net and the three obstructions gave way to their held nets.

Round 5:

::

   round 5: 381 nets, 25 obstructions, 0 violations; 398 nets routed against 129159 special nets and 25 obstructions, 1232 s in this session
   round 5 check: 330 markers in 6 boxes of 32251 um2 in all, 4 on the nets routed, 223 s
   round 5 check: Corner Spacing on M3 at 24.570 93.929 24.588 93.931 um between net:_009799_ and net:_050345_
   round 5 check: Corner Spacing on M3 at 91.674 80.254 91.692 80.257 um between net:net19615 and net:net21747
   round 5 check: Corner Spacing on M2 at 91.067 171.504 91.070 171.522 um between net:net24702 and net:_084420_
   round 5 check: Corner Spacing on M3 at 164.754 115.373 164.772 115.373 um between net:net21081 and net:route_eco_hold_1_116_net35359

The router left none (266, 18, 9, 0), and the check found 4 corner
spacings on the nets routed, against 28 after round 2 and 15 after
try 5's round 3. Two lie beside nets that the rounds gave to the router
(``_009799_``, ``net24702``), two at spots that no earlier round
reported. Each got an obstruction for round 6, which was running when
the working session's time for runs ended; the run was stopped there, so
whether the rounds reach 0 within eight is not known, and no database of
this try was judged by sign-off.

Each round of the router's session took 22 to 29 min here (668 to 850 s
before). Pin access of every instance took 4 min and the first two
iterations 6 and 8 min: they sweep the whole die, although only the 377
nets are routed. A DEF cut to windows around the nets routed would take
most of that away; it has not been written.

Try 7: windows and rounds of the named nets only
------------------------------------------------

Two changes at ``6ec3110``:

* After the first round, a round routes only the nets of the ECO that the
  rule check or the router named; the others keep the wiring copied in
  and are held like every other wire. The check still judges every net of
  the ECO after each round.
* ``flow/def_eco.py`` cuts the router's DEF to windows: each net to route
  gets the box of its cells and ports grown by 5 um, on 1 um tiles inside
  the die's polygon. The die, rows, tracks and global cells are cut to the
  box of the windows on the global cell lines; components, ports and
  wiring outside are left out with their connections, the wiring kept is
  clipped, and every metal is obstructed outside the windows.

On try 6's round-6 input (381 nets, 29 obstructions) the windowed
session routed the nets to 0 violations (263, 17, 9, 0) in 1248 s against
1232 s for round 5 on the whole block. Pin access took 4 min 6 s against
5 min 43 s, and the first iteration 6 min 29 s against 5 min 55 s. For a
round of a few hundred nets spread over the die the window gains nothing:
the first two iterations cost what the global cells that the nets cross
cost, not what the die holds elsewhere. The gain is in the later rounds.

The final stage of try 6's build (same routed database, stage hashes
unchanged) ran at ``6ec3110``:

::

   round 1: 376 of the ECO's 376 nets, 0 obstructions, 1 violations; 376 nets routed against 75463 special nets, 0 obstructions and 999 outside the windows, 1327 s in this session
   round 1: neighbour _084422_ given to the router
   round 2: 377 of the ECO's 377 nets, 0 obstructions, 0 violations; 377 nets routed against 75462 special nets, 0 obstructions and 999 outside the windows, 943 s in this session
   round 2 check: 350 markers in 6 boxes of 32240 um2 in all, 24 on the nets routed, 207 s
   def_eco: windows of 8421 um2 around 23 nets in a die of 259.9 x 179.6 um, 28702 components and 568 ports kept, 91207 nets left out, 50 obstruction boxes outside the windows on each metal
   round 3: 23 of the ECO's 377 nets, 24 obstructions, 4 violations; 23 nets routed against 38327 special nets, 24 obstructions and 450 outside the windows, 954 s in this session
   Error: density_fill.tcl, 18 route ECO: net clknet_leaf_24_search.accept_clk is CLOCK, not an ordinary signal net

Round 3 routed the 23 nets that round 2's check had named, with 24
obstructions. Its pin access took 6 s. The router's four violations:

::

   Short          clknet_leaf_24_search.accept_clk and route_eco_hold_1_58_net35301  (104.967, 133.992) on M2
   Short          _084423_ and net24702                                               (90.603, 170.712) on M2
   Metal Spacing  obstruction and net24702                                            (90.571, 170.730) on M2
   Metal Spacing  obstruction and _009804_                                            (24.691, 114.654) on M2

They lie at try 6's four spots of round 3. At the first, where try 6's
router left a spacing against the obstruction, it now left a short
against a clock net, which may not move, and the stage stopped on it. The four violations
stayed from the fifth iteration to the twentieth, and each of the
router's "stubborn tiles" iterations took about 2 min, 13 of the round's
16 min.

``4f966d6`` puts an obstruction over a router violation whose other net
may not move, as the check's violations get, instead of stopping; reads
the router's report violation by violation and stops if a violation is
not read; and ends the router's session after eight iterations, leaving
what stays to the next round. The rule of the rounds was run in tclsh
against stubs of the router and the check, with a clock net in a router
report; that stub run is not committed and says nothing about the router.

Clean run at ``6ec3110``, started at 10:59 on an empty build folder in a
clone beside the lock, beside the final stage above until 12:16:

=====================================  ==========  ======================================
step                                   ends after  result
=====================================  ==========  ======================================
synthesis                              16 min
placement                              49 min
tree stage                             61 min
global routing                         97 min
detailed routing (12 threads)          165 min     0 violations, 67 min 41 s, peak 41.8 GB
final stage before the routed ECO      178 min     188 endpoints below 9 ps, 0 slew pins
=====================================  ==========  ======================================

Its detailed routing gave try 6's iterations line for line (the
violation counts, wire length 1,049,870 um and via counts of the log), so
the routed database is the same. Since its routed ECO would have stopped
on the same clock net, it was stopped in its first round. ``85bf9ae``
then copies in, after a round in which the router leaves violations, the
wiring of the nets it names in none, so that only the named nets are
routed again (round 2 above routed all 377 nets again, 943 s, for one
violation of round 1). The final stage was started again at ``85bf9ae``
on the same routed database, at 14:13:

::

   round 1: 376 of the ECO's 376 nets, 0 obstructions, 6 violations; 376 nets routed against 75463 special nets, 0 obstructions and 999 outside the windows, 1220 s in this session
   round 1: neighbour _084422_ given to the router
   round 1: net of the ECO net24702 given to the router
   round 1: wiring of 375 nets that the router named in no violation copied in
   round 2: 2 of the ECO's 377 nets, 0 obstructions, 0 violations; 2 nets routed against 2059 special nets, 0 obstructions and 36 outside the windows, 42 s in this session
   round 2 check: 350 markers in 6 boxes of 32240 um2 in all, 24 on the nets routed, 251 s

The routed ECO began 20 min into the stage. With eight iterations, round 1
left 6 violations on two nets, where twenty had left 1; round 2 routed
those two in 42 s, against 943 s for all 377. Round 2's check found the
24 corner spacings on the nets routed that it had found at ``6ec3110``.
Round 3 was running at 15:02 and the run was stopped there, at the end of
the working session's time for runs. Whether the rounds reach 0 within
eight, and the rest of the final stage, are not known.

Try 8: the release run of release 1.1
-------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of ``b10a634``
(the RTL of release 1.1, ``runs/rtl_1_1.rst``) with an empty build folder
and the lock beside it, from 00:27, on a machine on which every step took
about as long as in the run at ``81be653``. The clone was pulled to later
commits that changed only the bench, documents and, from the final stage
on, the flow's final stage.

=====================================  ==========  ======================================
step                                   ends after  result
=====================================  ==========  ======================================
synthesis                              7 min
placement                              22 min      timing-driven placement's worst slack -480 ps
tree stage                             about 40    setup -0.2 ps, hold +9.5 ps, SLVT 12.8%
global routing                         55 min      0 overflow, setup -44.5 ps, hold +11.7 ps on estimates
detailed routing (12 threads)          103 min     1 violation, 47 min 49 s, peak 41.5 GB
=====================================  ==========  ======================================

Detailed routing ended with one spacing it did not mend over its last
iterations:

::

   violation type: Metal Spacing
           srcs: obstruction: ... net:net17200
           bbox = (196.5470, 115.6680) - (196.5600, 115.6860) on Layer M2

The obstruction is the notch's, whose west edge lies at x = 196.56 um, and
the wire of ``net17200`` ran 13 nm from it. Since ``677f079`` the final
stage reads the detailed router's report, which must be read whole, and
the routed ECO's first pass routes the signal nets it names again, with
the others held. The router's session did not see the notch: its DEF
carries no system obstruction, and a window tile whose centre lies in the
die reached past its edge. ``flow/def_eco.py`` now adds obstructions over
the die's box outside its polygon.

The final stage at ``677f079``:

::

   nets left in violations by detailed routing: 1 net17200
   pass 1: 127 endpoints below 9 ps of hold
   pass 1: 2 pins above 288 ps of slew
   round 1: 257 of the ECO's 257 nets, 0 obstructions, 1 violations; 258 nets routed against 85234 special nets, 0 obstructions and 1179 outside the windows, 697 s in this session
   round 2: 2 of the ECO's 258 nets, 0 obstructions, 0 violations; 2 nets routed against 2456 special nets, 0 obstructions and 54 outside the windows, 24 s in this session
   round 2 check: 431 markers in 6 boxes of 43649 um2 in all, 22 on the nets routed, 167 s
   round 3: 22 of the ECO's 258 nets, 22 obstructions, 3 violations; 22 nets routed against 46078 special nets, 22 obstructions and 369 outside the windows, 330 s in this session
   round 4: 4 of the ECO's 260 nets, 21 obstructions, 0 violations; 4 nets routed against 7300 special nets, 21 obstructions and 72 outside the windows, 42 s in this session
   round 4 check: 412 markers in 6 boxes of 43668 um2 in all, 6 on the nets routed, 160 s

``net17200`` was routed clear of the notch; the check then found corner
spacings of its new wiring on M3, which the rounds treat like the others.
Round 5's router session crashed in the global router:

::

   [WARNING GRT-0037] Found blockage outside die area.
   Signal 11 received
    2# grt::FastRouteCore::getEdgeCapacity(int, int, int, int, int) in /usr/local/bin/openroad.bin
    4# grt::GlobalRouter::findObstructions(odb::Rect&) in /usr/local/bin/openroad.bin

The obstructions of earlier rounds are kept for the whole block, and round
5's DEF held only the windows' box (1.7 to 290.1 um by 74.7 to 123.1 um),
so some lay outside its die. Since ``4427e45`` the session cuts each
obstruction to its die and drops the rest. Round 5's session, run again by
hand on its saved DEF with that script, ended without a crash and with 1
violation, in 326 s. The final stage was started again at ``4427e45``.

At ``4427e45`` rounds 1 to 4 repeated the lines above, and round 5
went through with 1 violation. The rounds then turned on one spot:

::

   round 5: obstruction M2 11734 110058 11797 110136 taken away, _026174_ given to the router
   round 6 check: Corner Spacing on M3 at 13.518 103.811 13.536 103.814 um between net:_003758_ and net:net20200
   round 7 check: Corner Spacing on M2 at 11.764 110.088 11.767 110.106 um between net:_026174_ and net:net20200
   round 8: 2 of the ECO's 261 nets, 28 obstructions, 1 violations; 2 nets routed against 2994 special nets, 2 obstructions and 36 outside the windows, 62 s in this session
   Error: route ECO: 1 violations left after round 8

Round 5 had taken the obstruction at (11.76, 110.09) away and routed the
held ``_026174_``; in round 7 it met ``net20200`` at the same spot, each
routed in its round against the other's fixed wiring, and the obstruction
came back. Since ``2ad7744`` a spot whose obstruction was taken away before
gets no obstruction again, and both nets are routed in one session, where
the router checks the corner spacing between them; at most twelve rounds.
The final stage started again at ``2ad7744``:

::

   round 7 check: Corner Spacing on M2 at 11.764 110.088 11.767 110.106 um between net:_026174_ and net:net20200
   round 7 check: the spot of an obstruction taken away before, both nets routed in one session
   round 8: 2 of the ECO's 261 nets, 27 obstructions, 0 violations; 2 nets routed against 2994 special nets, 1 obstructions and 36 outside the windows, 30 s in this session
   round 8 check: 406 markers in 6 boxes of 43638 um2 in all, 0 on the nets routed, 158 s
   routed 261 nets in 8 rounds in 2321 s, router's peak 15.6 GB, 0 violations in the router and in the rule check

This is the first run in which the routed ECO's rounds ended with 0
violations in the router and in the rule check. The check after each
round takes 150 to 185 s, and rounds after the second 24 to 330 s.

Release run of release 1.1
--------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``237b661``
with an empty build folder and the lock beside it. The tree stage's
figures equal those of the clone of ``b10a634`` above, compared line by
line, and detailed routing (44 min on 12 threads, peak 41.6 GB) left the
same violation against the notch. The
final stage's router session was killed for memory in its first round
(the machine's OOM killer, at 15.8 GB of its own, while the ECO sign-off
run of the earlier clone worked beside it); ``make signoff`` was started
again in the same clone and build folder, with the final stage's results
removed, and redid the final stage from the routed database:

::

   VT swapped 2530 instances from RVT to SLVT (68 taken back for hold), setup WNS 15.3 ps
   ROUTE ECO: nets left in violations by detailed routing: 1 net17200
   ROUTE ECO: pass 1: 127 endpoints below 9 ps of hold
   ROUTE ECO: pass 1: 2 pins above 288 ps of slew
   ROUTE ECO: round 1: 257 of the ECO's 257 nets, 0 obstructions, 1 violations; 258 nets routed against 85234 special nets, 0 obstructions and 1179 outside the windows, 602 s in this session
   ROUTE ECO: round 2 check: 431 markers in 6 boxes of 43649 um2 in all, 22 on the nets routed, 153 s
   ROUTE ECO: round 7 check: the spot of an obstruction taken away before, both nets routed in one session
   ROUTE ECO: round 8: 2 of the ECO's 261 nets, 27 obstructions, 0 violations; 2 nets routed against 2994 special nets, 1 obstructions and 36 outside the windows, 22 s in this session
   ROUTE ECO: routed 261 nets in 8 rounds in 2172 s, router's peak 15.8 GB, 0 violations in the router and in the rule check
   ROUTE ECO: pass 2: 0 endpoints below 6 ps of hold
   ROUTE ECO: pass 2: 1 pins above 288 ps of slew
   ROUTE ECO: routed 2 nets in 2 rounds in 106 s, router's peak 5.0 GB, 0 violations in the router and in the rule check

The rounds are those of the final stage at ``2ad7744`` above, round for
round. Pass 2 buffered one slew pin that pass 1's hold cell drove, and
its two nets met a held net at one corner spacing in round 1, cleared in
round 2. The block's sign-off run gave SIGNOFF PASS for ``ibecc`` (28
checks; setup +14.6 ps at SS, hold +8.94 ps at FF in both modes, IR drop
1.60%, 0 DRC and router violations), and the leakage ECO's database
SIGNOFF PASS for ``ibecc_eco`` (29 checks, ``frozen`` among them; setup
+9.8 ps, hold +8.94 ps). The own checks passed 6 of 7; ``clock_tree_clk``
failed at 124.6 ps (``runs/clock_skew.rst``).

What was not run
----------------

* The windowed DEF was judged only by the rule check on the whole
  database after each round, not by a separate comparison with the
  session on the whole block.
* The old ECO's DRT-1231 was not reproduced on this block; the cause
  above rests on its earlier logs and on the small block.
