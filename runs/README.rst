Runs
====

One row per run of the flow or of the sign-off command that decided
something. Figures are at SS (slow corner), 889 ps, unless a row says
otherwise. A dash means the run did not reach the stage that gives the
figure.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
     - record
   * - trial synthesis, P = 8
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 180,737 cells, 32,624 um2
     - `trial_synthesis.rst`
   * - first placement, RTL ``fd744f6``, P = 8
     - global placement
     - -447
     - -3,219
     - +20 (ideal clocks)
     - 22% of tiles
     - \-
     - 173,534 cells, 27,785 um2, 49.7%
     - `placement_trial.rst`
   * - CI rehearsal, commit ``dcc2e7b``, P = 4
     - global placement
     - -240
     - -1,179
     - +21 (ideal clocks)
     - \-
     - \-
     - 135,660 cells synthesized, 26,812 um2
     - flow check failed on the unconstrained strap register, fixed in ``4f9bd48``
   * - function checks
     - bench and mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - 11 of 11 runs, 24 of 30 mutants
     - `function_checks.rst`
   * - CI rehearsal, commit ``9792b05``
     - global placement and CI checks
     - \-
     - \-
     - \-
     - \-
     - \-
     - 136,805 placed cells, 49.1%
     - ``make ci`` passed in 60 minutes on a clean clone with an empty HOME; flow check, floorplan check and ``signoff --early`` (placement, sdc, constrained, exceptions) pass
   * - placement, RTL ``76bcc4d``
     - global placement (stopped in the clock tree stage)
     - -612
     - -2,691
     - \-
     - congestion 1.13
     - \-
     - 139,397 placed cells, 49.2%
     - `placement_trial.rst`
   * - placement, RTL ``0a1ba79``
     - global placement
     - -232
     - -215
     - \-
     - congestion 1.16
     - \-
     - 129,619 placed cells, 49.3%
     - `placement_trial.rst`
   * - mutants, RTL ``ec30fac``
     - mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - 25 of 30 caught (83.3%, 85% needed)
     - `function_checks.rst`
   * - mutants, commit ``fbb01af``
     - mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - 26 of 30 caught (86.7%)
     - `function_checks.rst`
   * - CI rehearsal, commit ``e313a55``
     - global placement and CI checks
     - -70
     - -8.2
     - \-
     - congestion 1.14
     - \-
     - 115,830 placed cells, 49.5%
     - ``make ci`` passed in 46 minutes (flow on 4 threads), mutants 27 of 30; `placement_trial.rst`
   * - first full pass, RTL ``0a1ba79``, flow ``d92a2fa``
     - detailed routing, stopped in the fourth iteration (44,719, 6,759 and 4,415 violations after the first three)
     - -484 after the tree
     - -803 after the tree
     - -174 after hold repair
     - 0 (global route)
     - 4,415 (router)
     - 1.43 m of global route wire
     - `first_full_pass.rst`
   * - clock tree trials on the placement of ``e313a55``
     - clock tree, no repair (scratch sessions)
     - -310 (folded gates)
     - \-
     - -146
     - \-
     - \-
     - skew 116 ps, insertion 634 ps mean
     - `clock_tree_trials.rst`
   * - RTL freeze, commit ``89924af``
     - global placement
     - -234
     - -324.1
     - \-
     - congestion 1.09
     - \-
     - 115,305 placed cells, 48.3%, W = 393.12 um
     - mutants 24 of 30; `rtl_freeze.rst`
   * - path changes after the freeze, commit ``e40b698``
     - global placement
     - -69
     - -20.5
     - \-
     - congestion 1.11
     - \-
     - 116,344 placed cells, 48.6%
     - `rtl_freeze.rst`
   * - clock tree trial on the placement of ``e40b698``
     - clock tree, no repair (scratch session)
     - -228
     - \-
     - -130
     - \-
     - \-
     - skew 140 ps, insertion 622 ps mean
     - `clock_tree_trials.rst`
   * - clock tree of the post-freeze RTL, commit ``860cc90`` (RTL of ``e40b698``)
     - clock tree with hold repair (``make cts``)
     - -190
     - -152.0
     - -27 after 8,740 hold buffers
     - \-
     - \-
     - skew 157 ps, insertion 625 ps mean
     - `rtl_freeze.rst`
   * - global routing of the post-freeze RTL, commit ``860cc90``
     - global routing (``make grt``)
     - -183
     - -241.4
     - \-
     - 0
     - \-
     - 1.26 m of global route wire
     - `rtl_freeze.rst`
   * - full pass of the post-freeze RTL, flow of ``69d14eb`` (RTL of ``e40b698``)
     - GDS, views and a whole sign-off run in both modes
     - -16.8 after the Vt ECO (-176 before)
     - -0.73
     - -72.2 at FF
     - 0
     - router 0; deck and routing check open (`post_freeze_pass.rst`)
     - 130,038 cells, 1.05 m of wire, SLVT 13.4%
     - `post_freeze_pass.rst`
   * - placement densities 0.45 and 0.52 on the synthesis of ``c337590``
     - global placement (scratch builds)
     - -143 and -84 (-80 at 0.60)
     - -95.5 and -20.6 (-4.0 at 0.60)
     - \-
     - 24.9% and 22.9% of GPL tiles (13.5% at 0.60)
     - \-
     - density 0.60 kept
     - `closure_trials.rst`
   * - clock tree settings, seven trials on the placement of ``c337590``
     - clock tree, no repair (scratch sessions)
     - \-
     - \-
     - \-
     - \-
     - \-
     - skew 128 ps stock to 89 ps (SLVT, 16-sink clusters, SRAMs two levels up), insertion 553 to 400 ps mean
     - `closure_trials.rst`
   * - CI rehearsal, commit ``39438a0``
     - ``make ci`` on a clean clone, empty HOME
     - \-
     - \-
     - \-
     - \-
     - \-
     - 19 min 20 s, every step passed; mutants 27 of 30
     - this table
   * - closure pass, RTL ``bb9a57f``, flow of ``3556ed1``
     - global routing, with the hold repair on its parasitics
     - -39.2 (-27.2 after the tree)
     - -1.14
     - +9.7 at FF after 1,049 more buffers (+7.9 after the tree)
     - 0 (139 before the M4 to M7 reserve was cut)
     - \-
     - 113,873 synthesized cells, 1.307 m of global route wire, SLVT 10.3%, skew 89.3 ps after the tree
     - `closure_pass.rst`
   * - closure pass, detailed routing
     - detailed routing, stopped after 12 iterations on 12 threads
     - \-
     - \-
     - \-
     - \-
     - 170 after iteration 11 (38,535 after iteration 0), 781 of 783 at iteration 5 in one 20 um square at the west edge
     - \-
     - `closure_pass.rst`
   * - closure pass routed, from detailed placement with the port pull limited, flow of ``71c464e``
     - final database and whole sign-off run (27 min, 8 jobs)
     - +11.5 (sign-off, SS); -20.2 on global route parasitics
     - 0.0
     - -7.4 at FF on 6 endpoints (sign-off); +9.6 on global route parasitics after 674 buffers
     - 0, 1.277 m
     - 0 after 13 iterations (35,613 after iteration 0), 34 min on 12 threads; sign-off drc, lvs, routing pass
     - 127,239 placed cells, 19,200.7 um2, SLVT 11.5%; ``clk`` skew 90.5 ps, 401 ps mean insertion; VDD 1.48%, VSS 1.68%
     - `closure_route.rst`
   * - hold ECO in the final stage, three tries
     - final stage, stopped in the ECO's detailed routing
     - \-
     - \-
     - 58 endpoints below 5 ps given delay cells, all then at 8.6 ps or more
     - \-
     - DRT-1231 on an untouched net in the router's second iteration, twice; 2,637 violations after its first
     - \-
     - `closure_route.rst`
   * - leakage-recovery ECO on the final database
     - ``make eco`` (14 min, 4 sessions) and ``signoff run signoff/ibecc_eco.toml --record`` (26 min, 12 jobs): SIGNOFF OPEN, 26 passed, open slack, clocks, electrical
     - +9.6 by the ECO's sessions (SS, func)
     - 0.0
     - -7.4 at FF, unchanged
     - \-
     - unchanged wires (sign-off ``frozen`` passes)
     - 9,382 swaps, SLVT 11.5% to 4.1%, standard-cell leakage at SS 1,907 to 1,198 uW
     - `closure_route.rst`
   * - tree-stage trial of the port-register balance, RTL ``bb9a57f``, commit ``e1810e2`` without the legalization ahead of the repairs
     - global routing
     - -20.5 on global route parasitics
     - -0.36
     - +11.0 at FF after 1,050 buffers (-1.8 after the tree)
     - 0
     - \-
     - port registers -15.8 to +23.6 ps about their mean after the tree (-28.4 to +35.7 as built); 42 slew violations repaired with 83 buffers
     - `closure_balance.rst`
   * - CI rehearsal, commit ``e1810e2``
     - ``make ci`` on a clean clone, empty HOME, beside the release run's ECO
     - \-
     - \-
     - \-
     - \-
     - \-
     - 17 min 17 s, every step passed; mutants 27 of 30
     - this table
   * - release run, first try, commit ``e1810e2``
     - ``make signoff`` from a clean clone with an empty build folder, stopped in the sign-off run
     - +15.0 by the flow's extraction after 1,228 swaps
     - 0.0
     - +0.1 by the flow's extraction
     - 0
     - 0 after detailed routing
     - rtl, structure, crossings, equiv, power and ir stopped: the netlist named the send gate's delay buffer and its net alike, which Yosys refuses; fixed in ``b5ee43a``
     - `closure_balance.rst`
   * - release run, commit ``b5ee43a`` (same clone and build folder, restarted at the tree stage), and the block's sign-off again at ``5945e57``
     - final database, leakage ECO, views, own checks and both sign-off runs; flow from the tree stage 77 min, detailed routing 44 min on 12 threads (peak 41.7 GB), ECO 52 min beside the block's sign-off run (33 min, 8 jobs)
     - +15.0 worst (sign-off, every mode and corner); +9.9 ps after the ECO
     - 0.0
     - +0.13 at FF (sign-off); +11.7 on global route parasitics after 985 buffers
     - 0
     - 0 after 8 iterations; sign-off drc, lvs and routing pass
     - 127,354 placed cells, 19,216.7 um2; ``clk`` skew 85.3 ps, 400.5 ps mean insertion at SS; port registers -16.7 to +31.4 ps; VDD 1.48%, VSS 1.68%; 4 pins over the slew limit; block SIGNOFF OPEN (26 passed, electrical open); ECO 8,541 swaps, SLVT 11.04% to 4.34%, leakage 1,873 to 1,214 uW, SIGNOFF OPEN (27 passed, ``frozen`` among them; ``electrical`` open on the same 4 pins)
     - `closure_balance.rst`
   * - CI rehearsal, commit ``6bd4b92``
     - ``make ci`` on a clean clone, empty HOME, beside the release run's final stage
     - \-
     - \-
     - \-
     - \-
     - \-
     - 17 min 45 s, every step passed
     - this table
   * - release run, flow and ECO of commit ``44934a3`` (a clean clone of ``34cdd5a`` with an empty build folder through detailed routing, whose inputs are unchanged since; then pulled for the final stage, the ECO, the views, the own checks and both sign-off runs)
     - final database, leakage ECO, views, own checks and both sign-off runs; 47 min to the tree stage, 71 min to the routed database (detailed routing 44 min on 12 threads, peak 41.7 GB), final stage 10 min, ECO 65 min, block sign-off 30 min (8 jobs) beside the own checks
     - +15.0 worst (sign-off); +9.9 after the ECO
     - 0.0
     - +0.13 at FF (sign-off); +0.79 after the ECO
     - 0
     - 0 after 8 iterations; sign-off drc, lvs and routing pass
     - 127,354 placed cells, 19,216.7 um2; 12 drivers moved to SLVT for slew, worst slew 0.2869 ns at SS; ``clk`` skew 85.3 ps; VDD 1.48%, VSS 1.68%; block SIGNOFF PASS (28 passed); ECO 8,522 swaps, SLVT 11.05% to 4.36%, leakage 1,874 to 1,215 uW (-35.2%), worst slew 0.2877 ns, SIGNOFF PASS (29 passed, ``frozen`` among them)
     - `closure_slew.rst`
   * - CI rehearsal, commit ``62f5c81``
     - ``make ci`` on a clean clone, empty HOME, alone on the machine
     - \-
     - \-
     - \-
     - \-
     - \-
     - 25 min 44 s, every step passed; global placement was the last step to end
     - this table
   * - routed ECO and hold target, flow of ``c4ba198`` (empty build folder, stage by stage)
     - final database; frozen check of the routed ECO; sign-off ``slack``, ``clocks`` and ``electrical``; leakage ECO started
     - +15.02 (sign-off, every mode and corner)
     - 0.0
     - +6.70 at FF in both modes (sign-off); +0.8 before the routed ECO by the flow's extraction
     - 0
     - 0 after detailed routing (peak 40.8 GB); routed ECO 0 in two rounds, one neighbour net given to the router
     - 189 cells added after routing, 379 nets routed again, no other wire moved (``frozen`` 25 of 25); 12 drivers moved to SLVT for slew, 1,226 setup swaps (23 taken back for hold)
     - `route_eco.rst`
   * - CI rehearsal, commit ``b641ef0``
     - ``make ci`` on a clean clone, empty HOME, beside the leakage ECO
     - \-
     - \-
     - \-
     - \-
     - \-
     - 22 min 34 s, every step passed
     - this table
   * - release run of release 1.1, ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``81be653`` with an empty build folder and the lock beside it
     - final database, the block's sign-off run, leakage ECO, views, four-state and scan checks; the ECO's sign-off run stopped before its verdict; 28 min to the tree stage, 98 min to the routed database, final stage at 144 min, the block's verdict at 186 min (beside the ECO), views at 223 min
     - +15.02 (sign-off); +9.89 after the ECO (flow's reading)
     - 0.0
     - +6.70 at FF in both modes (sign-off); +6.67 after the ECO (flow's reading)
     - 0
     - router 0; sign-off ``routing`` fails on 29 corner spacings on M2 and M3 and ``drc`` on 14 in the windows it drew (M2.S.6, M3.S.6); every routing marker lies between a net of the routed ECO and a held one
     - block SIGNOFF FAIL (26 passed; ``routing``, ``drc``); own checks 6 of 7, the write rate unjudged (no bench log yet); 189 cells added after routing as in the run of ``c4ba198``; ECO SLVT 11.03% to 4.31%, leakage 1,872 to 1,212 uW (-35.2%)
     - `route_eco.rst`
   * - try 6 of the routed ECO, ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``7fb0a3d`` with an empty build folder and the lock beside it
     - routed database, then the final stage up to the routed ECO's sixth round, stopped at the end of the working session; 52 min to the tree stage, 178 min to the routed database (detailed routing 92 min on 12 threads, peak 41.8 GB), about twice the times of the run at ``81be653`` on a machine of the same kind
     - \-
     - \-
     - \-
     - 0
     - 0 after detailed routing; routed ECO: round 2's check found the 28 corner spacings of the run at ``81be653``, round 3's 28 obstructions cleared 24 of them and the router left 4 violations (3 against obstructions, 1 short against a held net); round 5: router 0, check 4 corner spacings
     - 188 endpoints below 9 ps before the routed ECO, as before
     - `route_eco.rst`
   * - try 7 of the routed ECO: the final stage of try 6's build at ``6ec3110``, and ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``6ec3110`` with an empty build folder and the lock beside it, its final stage started again at ``85bf9ae``
     - final stage at ``6ec3110`` to the routed ECO's third round, which stopped on a clock net; clean run: 61 min to the tree stage, 165 min to the routed database (detailed routing 67 min 41 s on 12 threads, peak 41.8 GB, the same iterations as try 6), then the final stage at ``85bf9ae`` to the routed ECO's third round, stopped at the end of the working session
     - \-
     - \-
     - \-
     - 0
     - 0 after detailed routing; routed ECO at ``6ec3110``: round 2's check 24 corner spacings on the nets routed, round 3 (23 nets, set-up 6 s) 4 router violations, one against a clock net; at ``85bf9ae``: round 1 (376 nets, 8 iterations) 6 violations on 2 nets, 1220 s; round 2 the 2 nets in 42 s, 0; its check 24 corner spacings on the nets routed
     - 188 endpoints below 9 ps before the routed ECO, as before
     - `route_eco.rst`
   * - release run of release 1.1: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``b10a634`` with an empty build folder and the lock beside it, the final stage started again at ``677f079``, ``4427e45`` and ``2ad7744``
     - block sign-off; the leakage ECO and its sign-off run stopped with the working session and were run again in the same clone in the next one (ECO 88 min, then its sign-off run beside the views, held while another run's detailed routing used the memory); 7 min synthesis, 55 min to global routing, 103 min to the routed database (detailed routing 47 min 49 s on 12 threads, peak 41.5 GB), final stage at ``2ad7744`` 59 min, the block's sign-off run 36 min (8 jobs)
     - +14.6
     - 0
     - +8.94 (FF)
     - 0
     - 1 after detailed routing (M2 spacing against the notch), mended by the routed ECO; routed ECO 0 after 8 rounds; sign-off ``routing`` and ``drc`` pass
     - 128,634 placed cells; SIGNOFF PASS for ``ibecc`` (28 checks); own checks 6 of 7, ``clock_tree_clk`` 125 ps against 89 ps; ECO 12,707 swaps, SLVT 14.56% to 4.68%, leakage 2,299 to 1,277 uW (-44.5%), SIGNOFF PASS for ``ibecc_eco`` (29 checks, ``frozen`` among them), setup +9.8 ps, hold +8.94 ps
     - `route_eco.rst`, `rtl_1_1.rst`
   * - clock tree skew trials 1 to 3: the tree stage (``make cts``, 4 threads) in a scratch checkout on the placed database of the clone of ``b10a634``
     - tree stage, stopped after the tree's figures
     - \-
     - \-
     - \-
     - \-
     - \-
     - tree stage's estimates at SS: as built 392.3 to 510.0 ps; late delay buffers taken out 392.3 to 499.1; long-wire buffers moved, then delay buffers taken out 392.3 to 497.0; a copy of each clock gate per region (66 copies) 346.2 to 505.3; none in the flow
     - `clock_skew.rst`
   * - release run of release 1.1: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``237b661`` with an empty build folder and the lock beside it; the final stage's router session killed for memory once, ``make signoff`` started again in the same clone and build folder
     - final database, leakage ECO, views, own checks and both sign-off runs; 6 min synthesis, 25 min to the tree stage, 45 min to global routing, 89 min to the routed database (detailed routing 44 min on 12 threads, peak 41.6 GB); after the stop: final stage 55 min, block's verdict 36 min later, ECO 113 min beside it, ECO's sign-off run and views 40 min; 297 min in all
     - +14.6 (sign-off); +9.8 after the ECO
     - 0.0
     - +8.94 at FF in both modes, on both databases (sign-off)
     - 0
     - 1 after detailed routing (M2 spacing against the notch), mended by the routed ECO; routed ECO 0 after 8 rounds (261 nets) and 2 rounds (2 nets); sign-off ``routing`` and ``drc`` pass on both
     - 128,634 placed cells; the tree stage's figures, the routed ECO's rounds, the ECO's swaps and both sign-off runs' figures as in the clone of ``b10a634`` at ``2ad7744``; SIGNOFF PASS for ``ibecc`` (28 checks) and ``ibecc_eco`` (29, ``frozen`` among them); own checks 6 of 7, ``clock_tree_clk`` 124.6 ps against 89 ps; ECO 12,707 swaps, SLVT 14.56% to 4.68%, leakage 2,299 to 1,277 uW (-44.5%)
     - `route_eco.rst`, `clock_skew.rst`
   * - RTL of ``a548dfd`` (core reset acknowledge): ``signoff --only lock,design,bench,coverage`` and ``--only mutants`` (4 jobs each), ``make units``, ``make xprop-rtl``; the new ``+test=pulse_pairs`` also on the RTL of ``5b7f281`` in an uncommitted bench copy without the 30-error stop
     - RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `rtl_1_2.rst`
   * - ``signoff --only crossings`` with ``-D database=3_place`` on the release run's placed database of ``a548dfd``
     - global placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - crossings 11 of 11, the toggle's two synchronizers among them
     - `rtl_1_2.rst`
   * - ``.ci/run`` on a clean clone of ``f0dfbb4``, empty HOME, beside the release run's synthesis and placement
     - global placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - passed in 1,096 s
     - \-
   * - release run of release 1.2: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``a548dfd`` with an empty build folder and the lock beside it; the final stage stopped and started again at ``118068c``, the ECO and both verdicts at ``b031080``, in the same clone and build folder
     - final database, leakage ECO, views, own checks and both sign-off runs; 7 min synthesis, 26 min to the tree stage, 56 min to global routing, 111 min to the routed database (detailed routing 53 min 42 s on 12 threads, peak 40.9 GB); final stage at ``118068c`` 98 min; block's verdict 40 min after it, ECO 27 min beside it (four sessions), ECO's sign-off run 36 min beside the views
     - +8.88 (sign-off); +9.04 after the ECO
     - 0.0
     - +9.05 at FF in both modes (sign-off); +9.08 after the ECO
     - 0
     - 0 after detailed routing; routed ECO 0 after 5 rounds (192 nets) and 1 round (6 nets); sign-off ``routing`` and ``drc`` pass on both
     - 114,204 synthesized and 127,511 placed cells; SIGNOFF PASS for ``ibecc`` (28 checks) and ``ibecc_eco`` (29, ``frozen`` among them); own checks 6 of 7, ``clock_tree_clk`` 103.9 ps against 89 ps; ECO 10,571 swaps, SLVT 12.80% to 4.51%, leakage 1,996 to 1,226 uW (-38.6%)
     - `rtl_1_2.rst`
   * - ``.ci/run`` on a clean clone of ``6167b09``, empty HOME, alone on the machine
     - global placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - passed in 1,233 s
     - \-
   * - scratch simulation of ``reset_control`` alone (Icarus): three timed cases and a randomized sweep of core and ring reset pulses against a model of the Resets section's rules
     - RTL simulation
     - \-
     - \-
     - \-
     - \-
     - \-
     - first draft of the rules: 12 releases of 13,016 outside them; committed wording: 0 of 43,889 (20,000 scenarios)
     - `reset_release_rules.rst`
   * - ``.ci/run`` on a clean clone of ``c1eb4cd``, empty HOME, beside the release run's synthesis and placement
     - global placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - passed in 1,314 s
     - \-
   * - release run of release 1.3: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``c1eb4cd`` with an empty build folder and the lock beside it, in one piece
     - final database, leakage ECO, views, own checks and both sign-off runs; 9 min synthesis, 31 min to the tree stage, 54 min to global routing, 98 min to the routed database (detailed routing 43 min 35 s on 12 threads, peak 39.9 GB), final stage 67 min; block's verdict 33 min after it, ECO 18 min beside it, ECO's sign-off run 36 min beside the views; 3 h 43 min in all
     - +8.88 (sign-off); +9.04 after the ECO
     - 0.0
     - +9.05 at FF in both modes (sign-off); +9.08 after the ECO
     - 0
     - 0 after detailed routing; routed ECO 0 after 5 rounds (192 nets) and 1 round (6 nets); sign-off ``routing`` and ``drc`` pass on both
     - 114,204 synthesized and 127,511 placed cells; SIGNOFF PASS for ``ibecc`` (28 checks) and ``ibecc_eco`` (29); own checks 6 of 7, ``clock_tree_clk`` 103.9 ps against 89 ps; ECO 10,571 swaps, SLVT 12.80% to 4.51%, leakage 1,996 to 1,226 uW (-38.6%); every figure equal to release 1.2's run except the bench's simulation time, ``runs/signoff.csv`` unchanged
     - `reset_release_rules.rst`
   * - ``.ci/run`` on a clean clone of ``96c1edf``, empty HOME, alone on the machine
     - global placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - passed in 1,211 s
     - \-
   * - scratch bench runs of ``1ac1d07`` on the RTL and with ``last_tag <= head_tag[2];`` of ``rob_assembler`` emptied, port traces compared; the new ``shared_beat`` case on both
     - RTL simulation
     - \-
     - \-
     - \-
     - \-
     - \-
     - old bench: every run passes on the fault, port traces differ in 5 of 15 runs; new case: passes on the RTL, fails on the fault at k = 2, 3, 5, 6, 7
     - `shared_beat.rst`
   * - ``signoff --only lock,design,bench,coverage`` and ``--only mutants`` (4 jobs each) on the bench of ``c6beee6``; ``--only design,bench`` on a copy with the statement emptied
     - RTL simulation
     - \-
     - \-
     - \-
     - \-
     - \-
     - PASS, figures unchanged; mutants 27 of 30, the same survivors; on the fault ``bench`` fails in ``test=latency``
     - `shared_beat.rst`
   * - ``.ci/run`` on a clean clone of ``c6beee6``, empty HOME, beside the release run's synthesis and placement
     - global placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - passed in 1,277 s
     - \-
   * - release run of release 1.4: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``c6beee6`` with an empty build folder and the lock beside it; the ECO's sign-off run killed by the kernel for memory beside the block's and run again alone by ``make signoff-eco SIGNOFF_FLAGS=--record`` in the same clone and build folder
     - final database, leakage ECO, views, own checks and both sign-off runs; 6 min synthesis, 24 min to the tree stage, 49 min to global routing, 93 min to the routed database (detailed routing 43 min 33 s on 12 threads, peak 39.1 GiB), final stage 71 min; block's verdict 45 min after it, ECO 27 min and the views beside it; ECO's sign-off run killed 6 min in (a sign-off process at 14 GB), run again alone: 41 min, peak 19.7 GB
     - +8.88 (sign-off); +9.04 after the ECO
     - 0.0
     - +9.05 at FF in both modes (sign-off); +9.08 after the ECO
     - 0
     - 0 after detailed routing; routed ECO 0 after 5 rounds (192 nets) and 1 round (6 nets), 96 cells; sign-off ``routing`` and ``drc`` pass on both
     - 114,204 synthesized and 127,511 placed cells; SIGNOFF PASS for ``ibecc`` (28 checks) and ``ibecc_eco`` (29); own checks 6 of 7, ``clock_tree_clk`` 103.9 ps against 89 ps; ECO 10,571 swaps, SLVT 12.80% to 4.51%, leakage 1,996 to 1,226 uW (-38.6%); setup, hold, IR drop, clock skew and slew, cells, coverage, mutants, own checks and the ECO's figures equal to release 1.3's run; ``runs/signoff.csv`` and the layout picture unchanged
     - `shared_beat.rst`
   * - ``.ci/run`` on a clean clone of ``c58d404``, empty HOME, alone on the machine
     - global placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - passed in 1,390 s
     - \-
   * - release run of release 1.5: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``c0cce6d`` with an empty build folder and the lock beside it, in one piece
     - final database, leakage ECO, views, own checks and both sign-off runs; 7 min synthesis, 30 min to the tree stage, 56 min to global routing, 101 min to the routed database (detailed routing 44 min 20 s on 12 threads, peak 39.0 GiB), final stage 67 min; block's verdict 35 min after it, ECO 17 min and the views beside it; ECO's sign-off run 38 min, 11 min of it beside the block's, memory in use at most 44.8 GB (sampled every 30 s); 3 h 49 min in all
     - +8.88 (sign-off); +9.04 after the ECO
     - 0.0
     - +9.05 at FF in both modes (sign-off); +9.08 after the ECO
     - 0
     - 0 after detailed routing; routed ECO 0 after 5 rounds (192 nets) and 1 round (6 nets), 96 cells; sign-off ``routing`` and ``drc`` pass on both
     - 114,204 synthesized and 127,511 placed cells (synthesized netlist equal to release 1.4's but for the checkout path); SIGNOFF PASS for ``ibecc`` (28 checks) and ``ibecc_eco`` (29); own checks 6 of 7, ``clock_tree_clk`` 103.9 ps against 89 ps; ECO 10,571 swaps, SLVT 12.80% to 4.51%, leakage 1,996 to 1,226 uW (-38.6%); every figure equal to release 1.4's run; ``runs/signoff.csv`` and the layout picture unchanged
     - `reset_sharing.rst`
   * - ``.ci/run`` on a clean clone of ``ce3cba9``, empty HOME, alone on the machine
     - global placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - passed in 1,400 s
     - \-
