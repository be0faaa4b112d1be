Clock tree skew on ``clk`` in release 1.1
=========================================

The own check ``clock_tree_clk`` failed on the final database of the
release run of release 1.1 (a clean clone of ``b10a634`` with its final
stage at ``2ad7744``): 124.6 ps of skew over 20,775 sinks at SS with
extraction, against 89 ps (10% of the period). Release 1.0 had 85.3 ps.
The flow's tree stage (``flow/cts_pre.tcl``, ``flow/cts_post.tcl``,
``flow/clock_balance.tcl``, the tree builder's settings) has not changed
since release 1.0; the RTL of release 1.1 changed the placement, and the
tree builder made another tree on it. This record traces the spread and
lists the trials made at the tree stage. None of them entered the flow.

Where the spread lies
---------------------

Arrivals at every ``clk`` sink of that final database, read as
``scripts/clock_figures.tcl`` reads them (SS, the database's SPEF,
``constraints/func.sdc``, latest rising arrival):

::

   clk  sinks 20775  latency min 379.7 mean 441.1 max 504.3 ps  skew 124.6 ps
   earliest: staging.bank[0].memory.u_macro/clk 379.7, staging.bank[1] 380.0,
             reorder.g_bank[3] 390.2, then staging.buffer_data flops from 398.4
   latest:   search.search_meta[*] 501 to 504.3 (behind search.u_accept_gate)
   by 10 ps: 370 2 | 390 24 | 400 940 | 410 978 | 420 4656 | 430 5061 |
             440 2852 | 450 2469 | 460 2010 | 470 1038 | 480 427 | 490 292 | 500 26

Grouped by the net each sink hangs below (same database):

::

   net                          sinks  mean   min    max
   clknet_0_clk_regs (ungated)   7168  436.5  390.2  477.5
   clknet_0_enc_clk              3390  423.4  379.7  456.6
   clknet_leaf_3_clk             2440  469.3  437.5  504.3
   clknet_leaf_2_clk              533  472.8  459.1  495.8
   clknet_leaf_7_clk             1091  464.5  451.7  487.0

``clknet_leaf_3_clk`` feeds the clock gates of the search and the solver
(``search.u_accept_gate``, ``solver.u_context_gate`` among them), behind
four delay buffers that the tree builder put in for balance
(``delaybuf_26``, ``_27``, ``_10``, ``_9``). The worst capture clock path
(``search.search_meta[55]``) spends 47 ps in one wire: from
``clkbuf_2_2_0_search.accept_clk``, which drives 8 leaves with 67 fF, to
``clkbuf_leaf_42_search.accept_clk``, whose input slew is 159 ps.

Nets of the tree whose wire to the farthest load takes more than 35 ps,
same database (``wire`` is the arrival at the load less the arrival at the
driver's output):

::

   net                                   fanout  wire (ps)  slew (ps)
   clknet_2_2_0_search.accept_clk             8     56.0      170.2
   clknet_4_6_0_enc_clk                      15     46.4      144.5
   clknet_2_0_0_solver.context_clk            8     45.5      143.6
   clknet_4_4_0_enc_clk                      14     45.2      140.0
   clknet_2_1_0_search.accept_clk            16     42.4      135.6
   clknet_2_3_0_syndromes.out_clk            11     41.7      127.5
   clknet_6_47__leaf_clk_regs                 7     39.8      121.3
   clknet_2_0_0_reorder.u_assembler.codeword_clk  13  39.3    125.7

The clock gates' registers spread over most of the die. On the placed
database (``3_place.odb``) of that run:

::

   gate                                       registers  x (um)     y (um)
   enc_gate.u_icg                                  3390  2..142     3..194
   syndromes.u_stage1_gate.u_icg                    831  95..269    9..169
   syndromes.u_stage2_gate.u_icg                    640  89..270    8..170
   syndromes.u_out_gate.u_icg                       639  85..266    8..170
   reorder.u_assembler.u_codeword_gate.u_icg        639  97..252    8..168
   search.u_accept_gate.u_icg                       587  77..272    9..174
   solver.u_context_gate.u_icg                      575  76..262    8..174
   search.u_handoff_gate.u_icg                      575  76..162    9..174

So each gated tree starts at one gate and reaches registers up to 100 um
away through a few upper nets, whose wires make its registers the latest
of the block. The tree builder's delay buffers, placed from its own
estimates, add to that branch rather than take from it.

Trials at the tree stage
------------------------

Each trial ran the tree stage (``make cts``, 4 threads) in a scratch
checkout on the placed database of that run, and was judged on the tree
stage's own figures (placement estimates, SS, printed by
``flow/cts_post.tcl``). The tree as built was the same as in the release
run in trials 1 and 2: ``20775 registers from 392.3 to 510.0 ps``.

1. Take out a delay buffer when every register below it stays at least
   10 ps later than the earliest register of the tree after losing the
   buffer's delay, and its latest register lies within 20 ps of the
   latest of the tree; one a round, the latest first. Two were taken out
   (``delaybuf_9_clk``, ``delaybuf_25_clk``, 22.3 ps each): 392.3 to
   499.1 ps.
2. First move each clock buffer whose output wire takes more than 30 ps
   to the midpoint between the buffer above it and the centroid of its
   loads (19 buffers, 7.6 to 47.9 um), then trial 1: 392.3 to 508.0 ps
   after the moves, 392.3 to 497.0 ps after three delay buffers were
   taken out. The gated nets' loads lie on all sides of their driver, so
   a move shortens little.
3. Before the tree, a copy of each clock gate for each region of at most
   70 um of its registers (recursive halving, regions of at least 96
   registers), with the same clock, enable and test enable, at the
   region's centroid: 66 copies. As built, 346.2 to 505.3 ps; balanced,
   346.7 to 505.3 ps. The tree builder balanced the many gated branches
   coarsely, and the spread widened.

None reaches the 89 ps target on estimates (about 80 ps would be needed
there, since the routed spread came out 7 ps wider than the tree stage's
on this database). The target stays in ``signoff/pending``; the sign-off
``clocks`` check (port-register skew, clock pin slew) passes.
