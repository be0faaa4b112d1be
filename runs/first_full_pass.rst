First full pass
===============

The first run of the whole flow used the RTL of commit ``0a1ba79`` with the
flow settings of commit ``d92a2fa``, on 8 threads from detailed placement
on (global placement ran on 4). Synthesis gave 125,245 cells and sized the
L-shaped outline at 397.44 x 198.72 um. The figures below are at SS, in the
functional mode.

Clock tree
----------

The first two attempts at the clock tree stage were stopped. Setup repair
after the tree ran for 40 minutes on 10% of the 10,671 failing endpoints,
and was stopped again after 10 minutes on 1% of them, while the worst slack
stayed at -146 ps on the R output's clock gate enable. The flow now repairs only hold
there (commit ``d92a2fa``), and setup is left to the RTL and the ECO stage.

::

   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 83 delay buffers
   [INFO RSZ-0046] Found 12198 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 4540 hold buffers.
   worst slack max -484.45
   worst slack min -173.79
   tns max -803260.12

``scripts/clock_figures.tcl`` on ``4_cts.odb`` (placement parasitics):

::

   clk       sinks  20681  latency min  770.5 mean  910.2 max 1029.8 ps  skew  259.3 ps
   ring_clk  sinks    126  latency min  134.5 mean  136.7 max  138.6 ps  skew    4.1 ps

* The tree builder made a tree for each of the 24 gated clock nets and then
  balanced the ungated register tree against the deepest of them, with a
  chain of 13 BUFx24 delay buffers at its root (430 ps). The insertion delay
  of ``clk`` is therefore longer than its period, and each path pays 5% OCV
  on the part of it that its two flops do not share.
* The skew of 259 ps is nearly three times the 89 ps that the specification
  allows. The worst hold misses (-174 ps) are scan links between flops on
  different branches (``reorder.u_slots.arrived[115]/SI``).
* The clock gate enables become the worst setup endpoints after the tree,
  since a gate is clocked several hundred ps before the flops behind it.

Global routing
--------------

Global routing needed 7 of its 30 extra iterations and ended with no
overflow. Repair after global routing is skipped (commit ``e8c06ff``).

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1254372        520809           41.52%             0 /  0 /  0
   M3             1726451        661906           38.34%             0 /  0 /  0
   M4             1326242        427087           32.20%             0 /  0 /  0
   M5             1375369        227559           16.55%             0 /  0 /  0
   M6              964220        178795           18.54%             0 /  0 /  0
   M7              976627         30331            3.11%             0 /  0 /  0
   Total          7623281       2046487           26.85%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1433023 um

Clock tree trials on the newer RTL
----------------------------------

The clock tree was then built alone, without repair, on the detail-placed
database of commit ``e313a55`` (from the CI rehearsal), by a scratch script
that runs the flow's own hooks around ``clock_tree_synthesis``. The stock
arguments and the same with ``-balance_levels`` gave identical trees:

::

   [INFO CTS-0036]  inserted 88 delay buffers
   clk       sinks  20727 latency min  838.9 mean  945.0 max 1082.4 skew  243.5
   setup -320 ps, hold -182 ps (before any repair)

   Endpoint                                                 Slack
   reorder.u_assembler.u_head_gate.u_icg/ENA               -320.31
   output_stage.g_entry[3].u_entry_gate.u_icg/ENA          -260.91
   sol_gate.u_icg/ENA                                      -258.31
   output_stage.u_send_gate.u_icg/ENA                      -242.03

The 30 clock gates are clocked between 339 ps (``syn_gate``) and 874 ps,
while the flops that launch their enables are clocked at about 945 ps. Each
gate drives a tree of its own, and the deeper that tree, the earlier the
gate must be clocked for its flops to line up with the rest. An enable
therefore has the period less up to 600 ps. The same RTL missed by 70 ps at
global placement, so the clock structure, not the logic, now sets the
worst paths.

A third trial split each gate with more than 40 sinks into copies that
drive groups of nearby sinks (halving the longer side of their bounding
box), 420 copies for the 30 gates, before the tree was built. It made
matters worse:

::

   [INFO CTS-0036]  inserted 302 delay buffers
   clk       sinks  20727 latency min  813.1 mean 1008.8 max 1143.9 skew  330.8
   setup -2198 ps at enc_gate.u_icg_split13/ENA

The enables of the copies were left unbuffered (no repair ran after the
split), and the tree builder still balanced every gated tree against the
register tree, now with 302 delay buffers. The split is not kept. A split
needs its enable nets buffered, and the balancing must stop adding delay to
the register tree, before it can be judged.

What follows
------------

* The clock structure must change before the next pass. The trial's gate
  arrivals show where the depth comes from. ``syn_gate`` (339 ps) and
  ``sol_gate`` (378 ps) each feed further gates in the syndrome unit (592
  ps), the solver and the search (616 to 741 ps), so their flops sit behind
  two gates and two gated trees, and the register tree is delayed to match
  that path. ``enc_gate`` alone drives 3,362 sinks. The next RTL therefore
  folds each nested enable into a single gate per register group (the unit
  gate's enable ANDed with the top enable), and splits the widest groups
  into gates of a few hundred flops, before the flow is asked to balance
  them.
* Detailed routing of the first pass took 72.5 minutes for its first
  iteration on 8 threads and ended it with 44,719 violations, at a peak of
  44.2 GB of the machine's 47. It was in its second iteration when this
  record was written, so the GDS, the views and the whole ``signoff run``
  are still to come. The next pass should run detailed routing alone on
  the machine.

::

   [INFO DRT-0199]   Number of violations = 44719.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0267] cpu time = 09:09:56, elapsed time = 01:12:31, memory = 42377.57 (MB), peak = 44198.19 (MB)

Detailed routing, second attempt
--------------------------------

Detailed routing was started again from the saved global route
(``5_1_grt.odb``, RTL ``0a1ba79``) with the stock router settings and the
end iteration set to 30. A first start on 12 threads with the C library's
malloc arenas capped at 4 (to curb the memory growth) ran its pin access
2.5 times slower than before, with a fifth of the CPU time in the kernel, and
was stopped after 40 minutes. The second start ran on 8 threads without the
cap, alone with small jobs; a 16 GB swap file was added by hand when free
memory fell below 2 GB.

===========  ==========  ==========  ================
iteration    minutes     violations  peak memory (GB)
===========  ==========  ==========  ================
0            68          44,719      43.4
1            85          6,759       44.9
2            53          4,415       44.9
3            stopped     3,242 at    --
                         30%
===========  ==========  ==========  ================

::

   [INFO DRT-0199]   Number of violations = 6759.
   [INFO DRT-0267] cpu time = 10:41:19, elapsed time = 01:24:43, memory = 42072.32 (MB), peak = 45978.54 (MB)
   [INFO DRT-0199]   Number of violations = 4415.
   [INFO DRT-0267] cpu time = 06:43:55, elapsed time = 00:53:17, memory = 40919.89 (MB), peak = 45978.54 (MB)

Most of the violations left after the second iteration were end-of-line
keep-outs and spacing on M2 and M3 (2,337 eolKeepOut and 1,017 M3 metal
spacing after the first). At 30 to 50 minutes an iteration and a third fewer
violations each time, the router would have needed several more hours, and
the antenna repair after it reruns detailed routing. We stopped it in the
fourth iteration, so the first full pass has no GDS, no views and no whole
``signoff run``.

The block as built, at 2.4 times the planned cell count, takes about seven
hours from synthesis to a routed database on this machine, so a pass no
longer fits in one working session. Global routing is now a stage of its
own (commit ``ff30b62``), and the next pass starts detailed routing from a
global route saved in the build folder. A global-route layer adjustment on
M2 and M3, which moves wires to M4 and above, is the first candidate for
shorter detailed routing; it has not been tried.
