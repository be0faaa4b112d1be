Clock tree trials
=================

The first full pass ended its clock tree with 259 ps of skew on ``clk`` and
910 ps of mean insertion delay, against 89 ps of skew (runs/first_full_pass.rst).
We built the tree alone, without timing repair, on the detail-placed
database of commit ``e313a55`` (from the CI rehearsal), to find the cause
before the next RTL. Each trial ran the flow's own clock tree hooks around
``clock_tree_synthesis -sink_clustering_enable -repair_clock_nets`` in a
scratch OpenROAD session on 2 threads, and read arrivals with placement
parasitics at SS. Skew is the spread of arrival over all 20,727 register
and SRAM clock pins of ``clk``.

Results
-------

======================================================  ==========  ======  ==========  ======  ======
trial                                                   insertion   skew    p1 to p99   setup   hold
                                                        mean (ps)   (ps)    (ps)        (ps)    (ps)
======================================================  ==========  ======  ==========  ======  ======
stock tree, RTL as committed (nested gates)             945         244     --          -320    -182
nested gates folded onto ``clk``                        634         224     85          -310    -147
folded, 1,104 gate copies of at most 16 sinks           661         193     84          -427    -138
folded, 119 gate copies of at most 128 sinks            658         145     99          -310    -141
16-sink copies, gated nets unbuilt (``-clk_nets``)      587         254     112         -418    -172
the same with ``-no_insertion_delay``                   616         269     104         -356    -175
folded, ``-no_insertion_delay``                         728         399     340         -374    -304
folded, SRAM clock buffers, stray registers moved       634         116     84          -310    -146
======================================================  ==========  ======  ==========  ======  ======

The fold was made by a scratch script on the netlist. It moved each gate
that was clocked by another gate onto ``clk`` and put an AND2 of the two
enables in front of it, which is what the RTL now does in the syndrome,
solver and search units. The copies were made by a scratch script that
split each gate's sinks into placed groups by halving the longer side of
their bounding box, put a copy at each group's centre and one buffer on the
enable for each group of eight copies.

Findings
--------

* Nested gates set the depth. Folded, the gates still drive trees of their
  own, but only one level of them, and the register tree is no longer
  delayed to match a second gated tree. Mean insertion fell by 311 ps.
* Most of the remaining skew came from a few pins. The 99th percentile lay
  at 685 ps while the latest pins were the four reorder SRAMs (705 to 765
  ps), hung on leaf nets whose flops they delayed, and the earliest was one
  flop that the tree builder had left on a second-level net (541 ps).
  ``flow/cts_post.tcl`` now gives each SRAM a BUFx12 of its own, driven
  from the net above its nearest leaf, and moves registers off any net that
  also drives clock buffers. The SRAM pins then arrive at 619 to 669 ps and
  skew is 116 ps (591 to 707 ps). The latest pins left are one leaf of the
  search unit's accept gate (707 ps).
* Gate copies did not pay. With copies at the leaves, the gates' enables
  reach 8 to 210 copies each, and the added wire and buffers cost more on
  the enable paths (-427 ps) than the later gate clock gained. Copies of
  up to 128 sinks left the worst enable where it was (-310 ps). With the
  gated nets left unbuilt, the tree builder still clocked the copies up to
  250 ps before their flops unless told to ignore insertion delay, and then
  the ungated flops were early instead. No copies are made in the flow.
* The worst setup endpoints after every trial are clock gate enables
  (``reorder.u_assembler.u_head_gate``, the search accept gate, the solver
  context gate, the R output entry gates). Each gate is clocked about 300
  ps before its flops, and its enable is a handshake condition of up to 800
  ps of logic. Shorter enables are RTL work that follows this pass.

On the RTL after the freeze
---------------------------

The same scratch session then built the tree on the global placement of
commit ``e40b698`` (single-level gates and short enables in the RTL), after
a detailed placement and with the SRAM and stray-register steps of
``flow/cts_post.tcl``, again without repair:

::

   clk       sinks  21040 latency min  554.9 mean  622.0 max  694.8 skew  139.9
   clk       p1  569.6 p5  587.7 p50  622.1 p95  649.2 p99  664.8
   setup -228 ps, hold -130 ps (before any repair)

   solver.u_context_gate.u_icg/ENA     -228.27
   search.u_unit_gate.u_icg/ENA        -194.48
   syndromes.cw_ready$_SDFF_PP1_/D     -163.67
   staging.beat_select[30]$_DFF_P_/D   -139.63

Skew is 140 ps against 89 ps. The earliest pins are one leaf of the search
accept gate (555 ps) and the latest one leaf of the search unit gate (695
ps). Clock gate enables are still the worst endpoints, now by 228 ps instead
of 310 ps. The staging gate (3,362 sinks) is clocked at 280 ps, 342 ps ahead
of the mean, since its tree is the deepest.

Not checked
-----------

The trials use placement parasitics and no timing repair, so setup and hold
are before any buffering. Neither the fold script nor the copy script is
part of the flow, and their netlists were not simulated.
