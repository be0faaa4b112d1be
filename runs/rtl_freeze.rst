RTL freeze
==========

The RTL is frozen at commit ``89924af``. From here on an RTL change needs a
reason from a report, a review or a failing test, given in its commit
message. The outline was fixed at the same point (commit ``850bee4``,
W = 393.12 um, derived in the specification under Floorplan, Outline).

Changes the first full pass called for
--------------------------------------

The first full pass and the clock tree trials on the placement of
``e313a55`` (runs/first_full_pass.rst, runs/clock_tree_trials.rst) showed
two faults of the clock structure and three long paths. The RTL changes
that followed:

* Single-level gates. The syndrome unit, the solver and the search had
  gates clocked by the unit gate's output. Every gate is now clocked by
  ``clk``, with the unit enable ANDed into the group enables where needed
  (commit ``328f6ec``). In the trials this cut the mean insertion delay from
  945 to 634 ps.
* Enables that survive the tree. A gate is clocked 100 to 300 ps before
  its flops, and the enables were handshake conditions of up to 800 ps.
  The solver, search, syndrome and R output gates now take their enables
  from their own flops (``d4094e3``, ``0393c11``, ``5e42d58``), and no gate
  enable depends on a port (``axi_rready`` only selects the R output hold).
  Groups under about 150 flops (the assembler head and finished-line
  fields, the head entries of both descriptor queues) now hold by a
  multiplexer instead of a gate (``b233148``, ``296e7d0``). The window gates
  compare the DFI beat with the head tags a cycle early (``1e704d8``), and
  the staging gate reads a copy of ``wbeat_valid`` of its own (``86f8bc8``).
* The three worst paths at global placement of ``e313a55``: the encoder's
  beat select copies are kept as eight registers (synthesis had merged them
  into one, ``4a51b2c``), the head line's arrival flags are looked up per
  source (``a186d89``), and the slot table decodes its allocation from its
  own output registers, off the share decision (``c9171a8``).

Function checks at the freeze
-----------------------------

===============================  ==========================================
check                            result
===============================  ==========================================
bench (``signoff --only``)       15 of 15 items, figures unchanged
coverage                         99.8% of lines, 99.3% of branches
unit benches (``make units``)    all pass, with the new zero-value cases
model tests                      19 passed
four-state reset (``xprop``)     600 idle cycles, 0 unknown samples
===============================  ==========================================

Global placement of the frozen RTL
----------------------------------

The flow ran through global placement on the frozen RTL (``make place`` on
4 threads, beside the detailed routing of the first full pass). Synthesis
gave 113,867 cells, and the floorplan generator chose W = 393.12 um
(45.0% of the core). ``scripts/timing_triage.py`` on ``3_3_place_gp.odb``,
SS, ideal clocks:

::

   ending unit       failing  worst ps    TNS ns
   reorder              3361    -233.9   -285.11
   requests               27    -200.5     -2.37
   remap                 364    -126.5    -22.19
   slave                 118     -93.3     -6.78

The worst paths ran from ``reorder.u_assembler.window_full`` into the host
queue's head entries, which the freeze had moved from a clock gate to a
hold multiplexer on a consume condition of 9 to 11 levels (one OA211 took
265 ps behind an AND2 with a fanout of 15), and from the remap's share
decision through a BUFx5 with 34 loads into the request port and the host
queue store (306 ps on one AND2 at the end of that wire). The same logic
had missed by 70 ps at ``e313a55``, and a placement of the fold alone
(commit ``328f6ec``) by 207 ps, so these paths also move with placement.

Changes after the freeze
------------------------

Three RTL changes followed, each with the path above as its reason:

* ``578b50f``: the descriptor queue registers the entry that a consume
  would take and the current head, and picks between them after the flops
  with registered copies of the consume; an accepted entry is written to
  the store a cycle later from a register of its own.
* ``3aed897``: the assembler's pops read their own copy of the window check.
* ``e40b698``: the slot table's ``free_two`` is a register.

A side-by-side simulation of the old and new ``read_reorder`` with random
stimulus and resets (7 seeds of 200,000 cycles, not committed) gave no
mismatch at its ports, and failed on a planted fault. The same placement run
on commit ``e40b698``:

::

   ending unit       failing  worst ps    TNS ns
   staging               158     -68.8     -3.23
   output_stage          348     -68.4    -13.32
   slave                 137     -41.8     -1.44
   remap                  72     -33.4     -1.95
   reorder                51     -29.1     -0.54

=====================  ============  ===========  =========  ==========
run                    setup WNS     setup TNS    failing    placed
                       (ps)          (ns)         endpoints  cells
=====================  ============  ===========  =========  ==========
``e313a55``            -70           -8.2         327        115,830
``328f6ec`` (fold)     -207          -165.5       3,766      --
``89924af`` (freeze)   -234          -324.1       4,313      115,305
``e40b698``            -69           -20.5        770        116,344
=====================  ============  ===========  =========  ==========

The worst paths left are a stall condition of the staging remap that drives
three BUFx5 in a row (fanouts 30, 46 and 60, 363 ps), ``axi_rready`` into
the R output hold (its 480 ps input budget leaves 380 ps), and the write
beat's half flag into the encoder's beat select. Synthesis gave 114,747
cells, the outline stayed at W = 393.12 um, and placed utilization is 48.6%
with 3.7% SLVT.

Clock tree of the post-freeze RTL
---------------------------------

``make cts`` then ran on this placement (commit ``860cc90``, RTL of
``e40b698``, 4 threads): the flow's clock tree with the hooks of
``flow/cts_pre.tcl`` and ``flow/cts_post.tcl`` and hold repair only.

::

   [INFO CTS-0036]  inserted 30 delay buffers
   Clock tree: 2 registers moved from mixed nets to leaves.
   [INFO RSZ-0046] Found 10222 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 8740 hold buffers.
   worst slack max -190.48
   worst slack min -27.20
   tns max -151955.47

``scripts/clock_figures.tcl`` on ``4_cts.odb`` (placement parasitics):

::

   clk       sinks  21040  latency min  582.2 mean  625.3 max  739.3 ps  skew  157.1 ps
   ring_clk  sinks    126  latency min  130.9 mean  133.2 max  135.3 ps  skew    4.3 ps

``scripts/timing_triage.py --propagated`` on the same database, by ending
unit:

::

   ending unit       failing  worst ps    TNS ns
   search                332    -190.5    -15.38
   solver                 12    -179.0     -0.56
   output_stage          933    -170.1    -57.89
   syndromes               1    -163.7     -0.16
   staging               803    -136.6    -34.54
   reorder               547    -131.1    -17.33
   slave                 453    -106.4    -20.50

=======================  ================  ===================
after the clock tree     first full pass   post-freeze RTL
                         (``0a1ba79``)     (``e40b698``)
=======================  ================  ===================
setup WNS                -484 ps           -190 ps
setup TNS                -803 ns           -152 ns
hold WNS after repair    -174 ps           -27 ps
hold buffers             4,540             8,740
clk skew                 259 ps            157 ps
clk insertion, mean      910 ps            625 ps
delay buffers            83                30
=======================  ================  ===================

The worst setup endpoints are still two clock gate enables (the search unit
gate and the solver context gate, from the syndrome unit's hand-off) and
``axi_rready`` into the R output registers, whose input budget of 480 ps
counts from the mean clock arrival. Hold repair inserted nearly twice as
many buffers as in the first pass; we have not yet looked at which paths
take them. Skew is 157 ps against 89 ps. The database and its stamp are kept in the build
folder.

Global routing (``make grt``, 8 threads, 24 minutes, 4.7 GB) then ended
with no overflow and 1.26 m of wire, against 1.43 m in the first pass.
Antenna repair found no violation. With global-route parasitics, setup is
-183 ps with a TNS of -241 ns.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1215967        463302           38.10%             0 /  0 /  0
   M3             1680400        612908           36.47%             0 /  0 /  0
   M4             1291292        372828           28.87%             0 /  0 /  0
   M5             1342163        178743           13.32%             0 /  0 /  0
   M6              942633        135792           14.41%             0 /  0 /  0
   M7              953385         17449            1.83%             0 /  0 /  0
   Total          7425840       1781022           23.98%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1263465 um

The next pass starts detailed routing from this global route.
