RTL of release 1.2: a second core reset pulse while the ring domain holds the first
===================================================================================

One defect at the block's reset was mended in one RTL change, which was
then laid out once in the release run.

The defect
----------

Release 1.1 held the core in reset until the ring domain's view of the core
reset, taken back to ``clk`` through a two-flop synchronizer, had read
high. A flag set while that view read high was cleared only in a cycle in
which the view read low while the core synchronizer was asserted. A second
pulse of ``rst_n`` that fell while the view still carried the first pulse
found the flag set, and when the core synchronizer released before the old
view read low the flag was never cleared: the core left reset four ``clk``
edges after the second rise, whether or not the ring domain had registered
the second pulse.

* When the ring domain's view had a one-cycle gap between the pulses, the
  ring node raised a request in the gap, the core served it after its own
  reset, and the node answered it with the reset error: a ring write
  answered "write ignored" was applied.
* When the view stayed high across the second pulse, no data went wrong,
  but the ports opened about seven cycles before the count of *ibecc
  interface*, Resets.

The test
--------

``+test=pulse_pairs`` (also at the end of the ``core_reset`` run) applies
pairs of core reset pulses. The first is 0.6 to 25 ns long; the second, of
0.42, 1.6 or 2.7 ns, falls in 21 places 0.3 to 14.3 ns after the 2nd
``ring_clk`` edge after the first rise, so across the cycles from the 2nd
to the 5th edge. At each place a ring write of CONTROL and one of
CORRECTED_LINES are taken at the 1st and at the 2nd ``ring_clk`` edge after
the second fall, 252 writes in all. Each response is held against a
read-back more than 16 ``ring_clk`` cycles after the second rise, and an
AXI read that waits at the AR port from the second fall must have its first
handshake at the release edge that *ibecc interface*, Resets, gives, as
counted from the recorded edges of both clocks.

On the RTL of release 1.1 (``reset_control.sv`` of ``5b7f281``, with the
bench of ``a548dfd`` in a copy without its stop after 30 errors, not
committed), Verilator, seed 1:

::

   BENCH FAIL 124.460 ns test=pulse_pairs: CONTROL write of 00000000 taken at ring_clk edge 1 after the fall of a 0.42 ns pulse 0.30 ns after the 2nd ring_clk edge after a 7.90 ns pulse: first AR handshake at 81.788 ns, the release edge of the interface at 92.456 ns (falls at 58.800 and 76.600 ns, rises at 66.760 and 77.020 ns)
   BENCH FAIL 13226.300 ns test=pulse_pairs: CONTROL write of 00000000 taken at ring_clk edge 1 after the fall of a 0.42 ns pulse 5.20 ns after the 2nd ring_clk edge after a 0.60 ns pulse: answered error 1 data dead0000, write ignored, reads back 00000000 (reset value 00000001)
   40321.300 ns: 252 ring writes across pairs of core reset pulses, 252 answered write ignored, 32 read back at odds with their response, 155 first AR handshakes off the release edge

All 155 handshakes came early. The 32 writes applied after an error
response (16 of CONTROL, 16 of CORRECTED_LINES) are those whose second
pulse fell 5.2 to 9.4 ns after the 2nd ``ring_clk`` edge after the first
rise, around the 3rd edge: the first case of the defect.

The mend
--------

``reset_control``: at the first ``clk`` edge of each assertion of the core
synchronizer the core toggles a request bit, which the ring domain returns
through a ``sync_cell`` on ``ring_clk``; the core reads the return through
a ``sync_cell`` on ``clk``. The flag that holds the core in reset is
cleared at each assertion and set only once the return matches the
request, so each assertion needs a return of its own, whatever the ring
domain's view of earlier pulses. One toggle is on its way at a time. A ring
reset seen on ``clk`` clears the handshake and sets the flag. The two
crossings are listed in both sign-off configurations in place of the view's
one.

On the mended RTL (``a548dfd``):

::

   92946.300 ns: 252 ring writes across pairs of core reset pulses, 252 answered write ignored, 0 read back at odds with their response, 0 first AR handshakes off the release edge

Checks on the mended RTL before layout
--------------------------------------

=====================================  =========================================================
check                                  result at ``a548dfd``
=====================================  =========================================================
lock, design, bench, coverage          PASS: bench 16 of 16 items (12 runs), coverage 3 of 3;
                                       figures line 18, 2, 2, 24, 18, 7, 18, 18.27, 19.87
``signoff --only mutants``             PASS: 27 of 30, the same three survivors as release 1.1
``make units``                         PASS
``make xprop-rtl``                     PASS on RTL
=====================================  =========================================================

Gate-level runs, equivalence and crossings on the netlist come from the
release run's sign-off.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``a548dfd``
with an empty build folder and the lock beside it. Synthesis to the routed
database took 111 min: synthesis 7 min, the tree stage ended at 26 min
with setup -26.9 ps and hold +9.5 ps on placement estimates (6,616 hold
buffers), global routing at 56 min with 0 overflow and setup -47.5 ps on
its estimates, and detailed routing took 53 min 42 s on 12 threads (peak
40.9 GB) to 0 violations. Release 1.1's run had -0.2 ps at the tree stage
and -44.5 ps at global routing.

Its final stage showed two faults of the flow, and was stopped in the
routed ECO's 9th round:

* The Vt swap passes ended at setup -13.5 ps (-50.6 ps before them, 2,987
  swaps in the first pass, then 4 or 5 a pass). A pass takes the worst
  path to each endpoint only, and the endpoints left had few RVT cells on
  it.
* The routed ECO's router session did not see the SRAM macro
  ``staging.bank[0].memory.u_macro``, which crosses its die's edge, and
  routed ``net23968`` over it on M3 in every round from the 3rd; the rule
  check found the short each time (``Short on M3 at 23.904 14.352 23.922
  61.152 um between net:net23968 and inst:staging.bank[0].memory.u_macro``),
  with the wire a few hundred nm aside.

Both were mended in the final stage alone (``9a8b1ef``): wide passes with
the ten worst paths to each endpoint follow the swap passes, and a
component that reaches a window but crosses the edge of the router's die is
obstructed on its master's layers. The clone was pulled to ``118068c`` and
``make signoff`` started again in the same build folder; every stage before
the final one has unchanged inputs and was kept. The wide passes took
setup from -13.5 ps to +2.6 ps at this stage in 7 passes (11, 8 and then 2
or 3 swaps each).

The final stage then went on as in release 1.1's run: the slew swaps, and
the routed ECO with 96 cells (hold worst 9.05 ps with the scan links timed,
0 endpoints below 6 ps, setup worst 8.88 ps), its router and rule check at
0 violations after 5 rounds of 192 nets and 1 round of 6. The macro across
the window's edge was obstructed and met no short.

The clone was pulled to ``b031080`` (the leakage ECO on four sessions) and
``make signoff`` started again; results:

=====================================  =========================================================
check                                  result
=====================================  =========================================================
block's sign-off run                   SIGNOFF PASS, 28 passed: setup +8.88 ps at SS (func),
                                       hold +9.05 ps at FF; IR 1.72% VDD, 1.62% VSS; slew
                                       0.2855 ns; port-register skew 42.8 ps at SS (44.45);
                                       clock pin slew 50.9 ps at TT; 74.3 mW at TT
own checks                             6 of 7: ``clock_tree_clk`` 103.9 ps over 20,778 sinks
                                       at SS (352.3 to 456.1 ps) against 89 ps
four-state reset, scan shift           PASS: 600 idle cycles, 0 unknown samples; 16 chains,
                                       20,892 scan flops, 640 comparisons, 0 mismatches
leakage ECO (27 min, 4 sessions)       10,571 swaps in 16 timing rounds; SLVT 12.80% to 4.51%;
                                       standard-cell leakage at SS 1,996 to 1,226 uW (-38.6%)
ECO's sign-off run                     SIGNOFF PASS, 29 passed (``frozen``
                                       24 of 24): setup +9.04 ps, hold +9.08 ps;
                                       IR 1.72% VDD, 1.61% VSS; 73.7 mW at TT
=====================================  =========================================================

The insertion delay at FF (247.9 ps mean over the ``clk`` sinks, 217.6 to
300.7 ps) comes from ``scripts/clock_figures.tcl`` run by hand on the
final database with ``CLOCK_CORNER=FF``.
