First placement of the whole block
==================================

The first run through global placement used the RTL of commit ``fd744f6``
(P = 8, the first write staging unit) with 8 threads. Synthesis gave 167,327
cells, 25,340 of them flops. ``flow/floorplan.py`` sized the L-shaped outline
from the synthesized area at 46% of the L-shaped core: die 436.32 x 218.16 um
with the north-east quarter notched, core 68,582 um2, macros 9,337 um2.

Stage times: synthesis 16.5 min, floorplan 8 min (6.6 of them in the scan
flop swap of 25,340 flops), scan stitch 10.3 min, global placement 43.7 min.

Figures at global placement (SS, placement parasitics, ideal clocks)
----------------------------------------------------------------------

::

   worst slack max -446.77
   worst slack min 19.93
   tns max -3218523.50
   Number of overflowed tiles: 64498 (22.07%)

* 173,534 placed standard cells, utilization 49.7% with the scan flops.
  Vt mix 93.4% RVT and 6.6% SLVT.
* About 19,500 endpoints fail setup. The worst paths all end at the staging
  unit's image registers. The worst starts at a line buffer strobe and runs
  through an OR tree over the 64 strobes, then a select with a fanout of 28,
  then the image mux.
* Scan: chains 0 to 13 on ``clk`` hold 1,801 or 1,802 flops each, chains 14
  and 15 on ``ring_clk`` 60 and 62. The eight asynchronous-reset flops of the
  reset synchronizers have no scan twin and stay off the chains.
* ``flow check: PASS`` and ``check_floorplan: PASS`` on this database.

=========================  =========  =========  ==========
unit                       failing    worst      
                           endpoints  (ps)       
=========================  =========  =========  ==========
staging                    6,662      -447
reorder                    4,642      -359
output_stage               4,074      -289
syndromes                  1,945      -267
search                     867        -223
slave                      551        -293
remap                      412        -108
solver                     301        -99
requests                   102        -212
=========================  =========  =========  ==========

Diagnosis
---------

The placement picture shows the logic packed into the west two thirds of the
block. Little pulls cells into the east end of the south band: only the 8
read-tag pins of the notch's south edge are there, while the AXI pins are on
the west edge and the DFI pins under the macros. Local density there is well
above the 60% target, which the 22% of overflowed tiles reflects.

The staging unit's worst path is a structure problem of the RTL (a wide OR
tree and a high-fanout select in one cycle), not of placement. The other
units' paths of 200 to 360 ps are the RTL's to shorten before the clock tree.

What follows
------------

* The staging unit was reworked for area (commit ``ffb2d93`` and after) and
  P set to 4. A rehearsal of the CI run on commit ``dcc2e7b`` synthesized
  135,660 cells.
* Timing is not within 5% of the period, which the next RTL changes must
  bring. The macro row and pin plan should spread logic over the east end
  of the south band.
* The clock tree, routing and IR drop were not run on the real design.

Second placement, in the CI rehearsal
-------------------------------------

A rehearsal of the CI run on a clean clone of commit ``dcc2e7b`` (P = 4,
reworked staging) synthesized 135,660 cells (26,812 um2, 20,684 flops,
11,615 buffers) in 9.3 minutes. Global placement took 23.7 minutes. Timed
afterwards at SS with placement parasitics and ideal clocks:

::

   worst slack max -239.81
   tns max -1179157.00
   worst slack min 20.55

=========================  =========  =========
unit                       failing    worst
                           endpoints  (ps)
=========================  =========  =========
staging                    1,210      -240
syndromes                  1,225      -240
reorder                    4,195      -227
output_stage               4,019      -209
slave                      507        -203
solver                     235        -166
remap                      374        -95
requests                   14         -4
=========================  =========  =========

* staging: a line buffer's strobe reduction (OR4, OR5, OR4, OR4) decides the
  encoder's input select in the same cycle as the encoder's first XOR tree.
* syndromes: the solver's ``active`` flag gates the syndrome pipeline's
  stall enable, which reaches about 2,300 flops through a chain of five
  repeaters of 110 to 146 ps each. A pipeline that never stalls, with its
  launches held by credits, removes the enable.
* The rehearsal's flow check failed on the eight node-number strap registers,
  which the strap's exceptions left unconstrained. That was fixed in commit
  ``4f9bd48`` by timing the strap as a ring input.

Third and fourth placements: the ready chains and wide enables
--------------------------------------------------------------

Both runs used 8 threads through global placement and the same flow settings
(commit ``af9b2c0``). Figures come from ``scripts/timing_triage.py`` on
``3_3_place_gp.odb`` (SS, placement parasitics, ideal clocks, before the
flow's buffer repair).

The first of the two (RTL of commit ``76bcc4d``, with a reset register for
each unit) was worse than the rehearsal at ``dcc2e7b``. Its worst paths
started at the R output's order register and ran through the fast path's
ready, the syndrome stall and the reorder buffer's codeword handshake in one
cycle, then through a five-repeater enable tree into 2,000 syndrome flops:

::

   output_stage.order_read[1] -> ... -> place28152 (fanout 55) -> place28151 (53)
     -> place28149 (58) -> place28148 (27) -> syndromes.stage1_partial[211]  -408.2
   output_stage.order_read[1] -> ... -> reorder.u_assembler.head_arrived[0]  -612.3

The fix (commits ``7e70311`` to ``94af40b``, ``f9600b5``, ``07287a2``) made the
syndrome stall a register, loaded from ready signals that each consumer
announces a cycle ahead, and moved wide register groups of the reorder
buffer, syndrome unit, search and R output onto clock gates, so that a late
enable has one load. The write side registered the encoder start, the remap
candidate match and the AXI slave's counts (``96cefbc`` to ``bb86924``).

=======================  ===================  ===================
                         ``76bcc4d``          ``0a1ba79``
=======================  ===================  ===================
synthesized cells        134,868              125,245
placed cells             139,397              129,619
utilization              49.2%                49.3%
die                      406.08 x 203.04 um   397.44 x 198.72 um
setup WNS                -612 ps              -232 ps
setup TNS                -2,691 ns            -215 ns
failing endpoints        12,830               6,176
SLVT share               5.7%                 2.5%
=======================  ===================  ===================

Remaining at ``0a1ba79``, by pair of units (start, end, failing endpoints,
worst slack):

=====================  ==========  =======
units                  endpoints   worst
=====================  ==========  =======
reorder, reorder       1,488       -232
reorder, unnamed       6           -206
unnamed, staging       118         -165
remap, reorder         1,051       -149
staging, staging       190         -149
remap, requests        30          -134
staging, slave         378         -93
search, output_stage   2,474       -49
=====================  ==========  =======

* The reorder buffer's longest path runs from the window's full flag through
  about 20 levels into the host queue's count.
* "unnamed" flops are registers whose names synthesis dropped, the
  encoder's beat state among them. Its select fans out to about 40 loads
  ahead of the encoder's XOR tree.
* Global placement's routability mode ended at a weighted congestion of
  1.16 ("could not reach target") in both runs, so routing is the next risk.

The ``0a1ba79`` run was taken on through the clock tree and routing as the
first full pass, at 8 threads. The ``76bcc4d`` run was stopped in its clock
tree stage.

Fifth placement: after the second rework, in the CI rehearsal
-------------------------------------------------------------

A rehearsal of the CI run on a clean clone of commit ``e313a55`` placed the
RTL after a second round of changes: a one-hot read pointer for the host
queue (synthesis had turned its pointer into the read port's address
register, the "unnamed" flops above), counts and credits formed for both
pop cases ahead of the pop, registered share and candidate compares in the
remap, one-hot encoder select copies, registered beat counts in the burst
splitter, split R ready selects and a clock gate for each R buffer entry.
Global placement ran on 4 threads beside the full pass on 8.

=======================  ===================  ===================
                         ``0a1ba79``          ``e313a55``
=======================  ===================  ===================
synthesized cells        125,245              112,972
placed cells             129,619              115,830
utilization              49.3%                49.5%
die                      397.44 x 198.72 um   388.80 x 194.40 um
setup WNS                -232 ps              -70 ps
setup TNS                -215 ns              -8.2 ns
failing endpoints        6,176                327
SLVT share               2.5%                 3.8%
=======================  ===================  ===================

::

   start unit       ending unit       failing  worst ps
   reorder          reorder                 3     -69.9
   staging          staging                64     -69.5
   remap            reorder               222     -69.2
   remap            requests                5     -34.1
   staging          requests                3     -31.3
   output_stage     output_stage           27     -31.2
   syndromes        reorder                 3      -9.0

* The worst paths now have 12 to 16 levels. ``remap.match_kept`` still
  drives the slot table's allocation (``reorder.u_slots.idle``) through
  three repeaters of a 26 fF net, and the encoder's select copies reach the
  XOR tree with 64 failing endpoints.
* Placement is 25 ps short of the -45 ps wanted before the clock tree.
* Routability ended at a weighted congestion of 1.14.
* The CI rehearsal passed in 46 minutes, with the flow on 4 threads.
* The picture (``runs/placement_trial.png``, now of this run) still shows the
  east end of the south band empty. Nothing pulls cells there, and the
  density target of 0.60 lets the rest pack tighter than the 49.5% average.

The detail-placed database of this run was written out as a netlist, with
its scan chains stitched, and the own netlist checks were run on it:

::

   scan: 20839 of 20839 scan flops on traced chains
   scan: simulation END 640 comparisons, 0 mismatches
   scan: PASS, 16 chains shift intact
   XPROP END 600 idle cycles, 0 unknown samples
   xprop: PASS on netlist

These are the placed netlist's figures. The final netlist has not been
checked yet.
