Slew repair on the routed database and release run
===================================================

The release run of commit ``b5ee43a`` left one check open on both
databases, ``electrical``: 4 data pins over the 0.32 ns slew limit at SS,
worst 0.3415 ns at ``_119807_/A2``, all on one two-pin net of 72 um from
an AO21x1 (``_119803_/Y``, 0.3374 ns) at (125.9, 18.9) um to (191.5, 13.0)
um (``runs/closure_balance.rst``). This record gives the cause, the fix and
the release run that carries it.

Cause
-----

The repair after global routing (``repair_design`` with 20% slew margin in
``flow/grt_post.tcl``) works on global-route parasitics. It fixed 36 pins
but read this net under 256 ps, and detailed routing put its driver at
337 ps. No repair runs on the routed database, where a buffer would need
new wires and a new detailed route; the flow's ECO routing stopped twice on
DRT-1231 (``runs/closure_route.rst``). The driver was RVT on the global
routing database of the rerun (``_119803_ AO21x1_ASAP7_75t_R`` at the same
place), and an SLVT twin has the RVT cell's footprint, pins and
obstructions, so a faster driver of the same size changes no wire.

Fix
---

Attempts so far on this item: none (32 pins over in the closure pass), the
repair with margin after global routing (4 pins), and this one.

* ``flow/slew_swap.tcl``, run by the final stage's hook after the setup
  swaps (``flow/eco.tcl``): the slew limit is tightened by 32 ps (10%) for
  the session, and the driver of every pin above it, cell pin or output
  port, moves to its SLVT twin in place. A swap that leaves a path through
  the driver missing hold is taken back. Clock-network drivers and clock
  gates are left alone. The margin covers the difference between the
  flow's extraction and the sign-off run's: the worst pin of the release
  run of ``b5ee43a`` read 0.3374 ns at the driver in both, and 4 ps more at
  the load in sign-off.
* The leakage ECO (``eco/vt_timing.tcl``) times every swap back to RVT
  against a slew limit of 288 ps, the same margin, so that it does not
  undo the repair.

The first version (``736f5a7``) lived in ``flow/vt_swap.tcl``, which the tree stage
reads too; pulling it made ``make final`` start the tree stage again, and
the run was stopped before it wrote anything. ``6bd4b92`` moved it to a
file of its own that only the final stage reads. The first final-stage run
left ``scan_out[13]`` (a port, between 288 and 320 ps) over the tightened
limit; ``4364bfb`` follows an output port to its net's driver as well.

Release run
-----------

``make cts`` and ``make route`` on a clean clone of ``34cdd5a`` with an
empty build folder under ``/var/cache``, then the clone pulled to the
commits above and ``make final``, and the remaining steps of ``make
signoff`` with the block's sign-off run beside the ECO and the views. No
file read by synthesis, floorplan, placement, the tree stage, global or
detailed routing changed between ``34cdd5a`` and the release commit, so
every stage up to detailed routing is that of a clean ``make signoff`` at
the release commit. Every figure of those stages came out as in the
release run of ``b5ee43a``:

::

   synthesis to the tree stage     47 min (8 threads)
   global routing                  [INFO RSZ-0034] Found 36 slew violations.
                                   [INFO RSZ-0038] Inserted 70 buffers in 34 nets.
                                   [INFO RSZ-0032] Inserted 985 hold buffers.
                                   worst slack max -19.98   worst slack min 11.69
   detailed routing                0 violations, 44 min 20 s on 12 threads, peak 41.7 GB
   the tree stage to routing       71 min

Final stage (``6_1_fill.log``, the flow's extraction, both corners):

::

   VT after      setup WNS 15.0 ps TNS 0.0 ns, hold WNS 0.1 ps, SLVT 14064 (11.0%) RVT 113260 other 0
   SLEW 24 pins above 288 ps at the limit less the margin
   SLEW swapped _107198_/Y INVx1_ASAP7_75t_R for syndromes.stage1_data[323]$_DFF_P_/D
   SLEW swapped _107236_/Y INVx1_ASAP7_75t_R for syndromes.stage1_data[342]$_DFF_P_/D
   SLEW swapped _109512_/Y INVx1_ASAP7_75t_R for syndromes.fast_data[446]$_DFF_P_/D
   SLEW swapped _118495_/Y AO21x1_ASAP7_75t_R for _118500_/A2
   SLEW swapped _118618_/Y AO21x1_ASAP7_75t_R for _118622_/A2
   SLEW swapped _119163_/Y AO21x1_ASAP7_75t_R for _119168_/A2
   SLEW swapped _119803_/Y AO21x1_ASAP7_75t_R for _119807_/A2
   SLEW swapped syndromes.stage1_partial[63]$_DFF_P_/QN SDFHx1_ASAP7_75t_R for syndromes.stage1_partial[63]$_DFF_P_/QN
   SLEW swapped syndromes.stage1_data[33]$_DFF_P_/QN SDFHx1_ASAP7_75t_R for syndromes.stage1_data[33]$_DFF_P_/QN
   SLEW swapped output1416/Y BUFx2_ASAP7_75t_R for scan_out[9]
   SLEW swapped reorder.u_assembler.cw_data[229]$_SDFF_PP0_/QN SDFHx1_ASAP7_75t_R for reorder.u_assembler.cw_data[284]$_SDFF_PP0_/SI
   SLEW swapped place12825/Y BUFx3_ASAP7_75t_R for scan_out[13]
   SLEW 12 drivers moved to SLVT, 0 pins still above the limit less the margin
   VT slew       setup WNS 15.0 ps TNS 0.0 ns, hold WNS 0.1 ps, SLVT 14076 (11.1%) RVT 113248 other 0

Block sign-off
--------------

``signoff run signoff/ibecc.toml -j 8`` on the final database, 1,797 s
(``build/signoff/ibecc/report.json``):

::

   PASS  electrical   13 of 13 items passed, 460 s
           slew/func/SS: 0 pins over; worst syndromes.stage1_data[307]$_DFF_P_/D 0.2869 ns (at most 0.32)
           slew/func/FF: 0 pins over; worst place20365/A 0.2688 ns (at most 0.32)
           capacitance/func/SS: 0 pins over; worst _122895_/Y 12.98 fF (at most 23.04)
   PASS  slack        45 of 45 items passed, 468 s
           setup/func/SS: 0.015031 ns, reorder.u_assembler.cw_data[261]$_SDFF_PP0_/QN to syndromes.stage1_partial[96]$_DFF_P_/D
           hold/func/FF: 0.000134 ns, search.errors_held[83]$_DFFE_PP_/QN to search.search_data[79]$_DFF_P_/SI
           removal/shift/FF: 0.024825 ns, ring_rst_n to resets.u_ring_sync.stage1$_DFF_PN0_/RESETN
   PASS  clocks       16 of 16 items passed, 1409 s
           port_skew/func/SS/clk: 0.032617 ns (at most 0.04445); slew/func/TT: 38.164 ps (at most 60)
   PASS  ir           2 of 2 items passed, 1060 s
           drop/VDD: 1.4757 %, drop/VSS: 1.6823 % (at most 3)
   PASS  drc, lvs, routing, equiv, rtl, gatesim, mutants (27 of 30), record (26 of 26), ...
   SIGNOFF PASS ibecc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone sits outside the workspace that holds the lock's originals, so
``lock`` is not applicable there; ``signoff run --only lock`` in the
working checkout passes it for both configurations (2 of 2 items each).
The figures of ``runs/signoff.csv`` hold within the record check's 2%
(26 of 26 items): the swaps moved power and slack by less than its
rounding.

Leakage ECO
-----------

The first ECO of this run, before ``44934a3``, read the port
``scan_out[13]`` over the new 288 ps limit once its driver, which the final
stage had moved to SLVT, went back to RVT. The take-back found no culprit
for a port, and the ECO dropped the whole batch:

::

   ECO batch 2 round 4: 2 paths or pins lose their margin, 0 of 3747 swaps taken back
       func_slow max_slew {scan_out[13]} 0 0
   ECO batch 2 dropped
   standard-cell leakage at SS 1874.127 uW before, 1422.742 uW after (-24.1%), SLVT 7.00%

``44934a3`` charges a port's excess to its net's driver (design review
E4), and ``make eco`` ran again on the same final database (65 min with
extraction and GDS, 4 timing sessions of one thread):

::

   ECO before     SLVT 14076 (11.05%) RVT 113278, leakage at SS 2.6603 mW, func_slow setup 15.0 hold 9.2, func_fast setup 169.5 hold 0.1, ...
   ECO batch 1    SLVT 10132 (7.96%) ...
   ECO batch 2    SLVT 6386 (5.01%) ...
   ECO batch 3    SLVT 5554 (4.36%) ...
   ECO batch 4 round 11: 559 paths or pins lose their margin, 146 of 146 swaps taken back
   ECO batch 4 dropped
   ECO: no candidate left with 18 ps of setup slack in every view
   ECO swapped 8522 instances from SLVT to RVT in 12 timing rounds

``make eco-targets`` (``scripts/vt_mix_report.tcl`` on the ECO's database):

::

   flavour     cells   share     area um2   share    leakage uW   share
   RVT       121800  95.64%     18177.91  94.59%       199.021  16.38%
   SLVT        5554   4.36%      1038.75   5.41%      1016.138  83.62%
   total     127354             19216.66              1215.159
   macros         6                                    773.400
   PASS  leakage_recovered  standard-cell leakage at SS 1874.127 uW before, 1215.159 uW after (-35.2%)

Own checks
----------

``make xprop`` on the final netlist (600 idle cycles, 0 unknown samples),
``make scan-shift`` (16 chains intact) and ``make own-checks`` pass:
127,354 placed cells, 47.7% utilization at the floorplan, ``clk`` skew
85.3 ps over 20,771 sinks at SS with 400.5 ps mean insertion (359.8 to
445.1 ps), ``ring_clk`` 3.1 ps and 85.5 ps. The tree and wires are those
of the release run of ``b5ee43a``, and every figure came out the same.

ECO sign-off
------------

``signoff run signoff/ibecc_eco.toml -j 8`` on the ECO's database, beside
``make views``, 1,940 s (``build/signoff/ibecc_eco/report.json``):

::

   PASS  frozen       24 of 24 items passed (ports, pins, pin order, outline, placement, clock tree, logic, M1 to M9, V1 to V8: 0 changes)
   PASS  electrical   13 of 13 items passed
           slew/func/SS: 0 pins over; worst reorder.u_assembler.cw_data[148]$_SDFF_PP0_/SI 0.2877 ns (at most 0.32)
   PASS  slack        45 of 45 items passed
           setup/func/SS: 0.009896 ns, output_stage.cf_ready$_SDFF_PP0_/QN to output_stage.axi_rdata[153]$_SDFFCE_PP0P_/D
           hold/func/FF: 0.000785 ns, solver.sol_data[250]$_DFF_P_/QN to search.search_data[250]$_DFF_P_/D
   PASS  clocks       16 of 16 items passed (port-register skew 32.6 ps at SS)
   PASS  ir           2 of 2 items passed (VDD 1.4733 %, VSS 1.6531 %)
   PASS  record       26 of 26 items passed
   SIGNOFF PASS ibecc_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Figures: 8,522 cells resized in place, none added, removed or moved, no net
rerouted; power at the workload 74.2 mW at TT.

``make views`` built the GDS, LEF, Liberty at SS and FF (each from a
session of its own), netlist, SPEF and both modes' SDC from the ECO's
database into ``build/views``.
