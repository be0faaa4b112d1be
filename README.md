# ibecc

`ibecc` is the in-band ECC engine of one 32-bit LPDDR5X channel, hardened as a
flat ASAP7 block at 1.125 GHz. It sits between a 256-bit AXI4 port of the
network-on-chip and the channel scheduler, and stores every 64-byte host line
in DRAM as a Reed-Solomon (72,64) codeword over GF(2^8) that corrects four
byte errors. Eight codewords are packed into nine bursts of one DRAM row, so
there is no separate check region and no ECC cache. Six 64x256 SRAM macros
hold returned read bursts (four) and encoded write lines (two). The die is an
L: a 2:1 rectangle with its north-east quarter notched out for the scheduler.

![routed layout, M3 to M7](runs/routed.png)

*The routed block of the release run of release 1.1 (final stage at
`2ad7744`, block sign-off PASS), layers M3 to M7 from its GDS, drawn by
`scripts/gds_picture.py`. The logic fills the west rectangle and the
middle of the south band; the SRAM macros sit along the south edge, and
the east end of the south band holds only the power grid.*

## Releases

| release | commit | verdict | what changed |
|---|---|---|---|
| 1.0 | `526c8df` | SIGNOFF PASS for `ibecc` and `ibecc_eco` | first signed-off release: flow and leakage ECO of `44934a3`; the commits after it change only the README, `runs/` and `doc/` |

Release 1.0 was signed off on the release run described below. A later run
of `make signoff` on a clean checkout of `526c8df`, with an empty build
folder and the lock beside the checkout, gave SIGNOFF PASS for `ibecc` (29
checks passed, `lock` among them) with setup +15.0 ps, hold +0.134 ps,
74.77 mW and 113,867 synthesized cells, and its final stage and leakage ECO
logged the swaps, SLVT shares and leakage of `runs/closure_slew.rst`. It
took 6 h 41 min on this 15-core machine from synthesis to the block's
verdict, the block's sign-off run alone 65 min at 8 jobs.

Release 1.1 is in preparation on main and not made. It holds three
changes against release 1.0:

- RTL (`runs/rtl_1_1.rst`): the core now leaves reset only once the ring
  clock domain has registered the core reset, so a ring write answered
  "write ignored" after a short core reset pulse is no longer applied; and
  a read line that waits for a host descriptor entry no longer holds back
  writes, so no write response waits for RREADY. The bench has a case for
  each (`+test=pulse_writes`, `+test=rready_stall`) that fails on the RTL
  of release 1.0.
- The final stage ends with a routed ECO that adds delay cells and
  buffers to the routed database and routes only the nets they split,
  with every other wire held fixed, for the block's own hold target of
  6 ps at FF (`runs/route_eco.rst`).
- The routed ECO also routes again the nets that detailed routing left in
  a violation.

The release run (`make signoff SIGNOFF_FLAGS=--record` on a clean clone of
`b10a634` with an empty build folder and the lock beside it, try 8 of
`runs/route_eco.rst`) reached the routed database in 103 min with one
spacing left against the notch's obstruction. Its final stage was started
again at later commits that mend what it met (the notch spacing, a crash
of the router's session on obstructions outside its die, and a spot where
two nets met again after an obstruction had been taken away), the last at
`2ad7744`; the commits between `b10a634` and `2ad7744` change nothing
that the stages before the final one read. There the routed ECO added 129
cells and ended its eight rounds with 0 violations in the router and in
the rule check, with hold +8.94 ps at FF and setup +15.02 ps in the flow.
The block's sign-off run on that final database gave **SIGNOFF PASS for
`ibecc`** (28 checks passed): setup +14.6 ps at SS, hold +8.94 ps at FF in
both modes, IR drop 1.60%, 0 DRC and router violations, 128,634 placed
cells, 75.25 mW, 27 of 30 mutants and 20 of 20 in control logic. One own
check fails: the clock tree skew on `clk` is 125 ps against the project's
89 ps (`clock_tree_clk` in `signoff/pending`). The leakage ECO and its
sign-off run (`ibecc_eco`) had not ended when the working session's time
for runs ran out. Release 1.1 is therefore not made, and the table below
keeps release 1.0's figures, which `make signoff` rebuilds on a checkout
of `526c8df`. The bench figures are the same on both RTLs.

## Status

Release 1.0 is **signed off**. Its release run of `make signoff` from a clean clone with an empty build folder (flow and ECO of commit `44934a3`; the commits after it change only docs and `runs/`) gives SIGNOFF PASS for the block (`ibecc`, 28 checks passed) and for the leakage-recovery ECO's database (`ibecc_eco`, 29 passed, `frozen` among them: no port, cell place, clock tree or wire changed). Setup, hold, slew, clocks, IR drop, DRC, LVS, routing, equivalence, the rtl check and mutants pass on both. The ECO took SLVT from 11.05% to 4.36% of standard cells and their leakage at SS from 1,874 to 1,215 uW (-35.2%). Hold is met by only +0.13 ps at FF on the block's database (+0.79 ps after the ECO); the open points below list that and the rest. `signoff/pending` holds two own targets of main's flow, `timing_at_placement` and `clock_tree_clk`.

| target | specification | measured | run |
|---|---|---|---|
| setup, every mode, SS and FF, 5% OCV | met at 889 ps | met at SS, TT and FF in both modes, worst +15.0 ps; +9.9 ps after the ECO (estimates: the SRAM macro's only Liberty model is TT, 0.7 V and 25 C, and is read at SS and FF with a 10% derate on its delays) | release run: sign-off of `ibecc` and `ibecc_eco` on the final database of the flow of `44934a3` |
| hold, every mode and corner | met | met: +0.13 ps worst (FF); +0.79 ps after the ECO (estimates, as for setup) | as above |
| static IR drop | 3% per rail | VDD 1.48%, VSS 1.68% at 36 feed points each (an estimate: the SRAM power is the specified 3 mW a macro) | release run, sign-off of `ibecc` |
| DRC, LVS and routing | clean | clean: the router reports 0 violations; sign-off drc, lvs (metal traced to the cells' pins, the kit has no LVS deck) and routing pass | as above |
| slew, capacitance | 0.32 ns at SS | met: worst 0.2869 ns at SS, 12.98 fF against 23.04 fF; 0.2877 ns after the ECO (4 pins over, 0.3415 ns, in the release run of `b5ee43a`); estimates, as for setup | as above, `runs/closure_slew.rst` |
| clock tree: port-register skew, clock pin slew | 44.45 ps; 60 ps at TT | met (sign-off `clocks`): port-register skew 32.6 ps at SS, 26.9 ps at FF; clock pin slew 38.2 ps at TT | as above, and `runs/closure_balance.rst` |
| Vt mix of standard cells | SLVT <= 28%, RVT >= 35% | after the ECO 4.36% SLVT, 95.64% RVT (11.05% and 88.95% before it) | release run, `make eco-targets` |
| leakage at the hot corner (SS, 100 C) | recovered by the ECO | standard cells 1,874 uW before, 1,215 uW after (-35.2%) | release run, `make eco-targets` |
| clean read latency | <= 8 cycles | 7 cycles | bench `test=latency` |
| sequential read rate | 8 lines per 18 cycles | 18.0 cycles, held up to a read round trip of 73 cycles (18.27 at 74, 19.87 at 80) | bench `test=workload`, `test=round_trip` |
| random read | 2 bursts a line | 2.0 bursts | bench `test=workload` |
| corrected codewords | one per max(8, 72/P) = 18 cycles at P = 4 | 18.0 cycles | bench `test=workload` |
| sequential write rate | 8 lines per 24 cycles | 24.0 cycles, write data 2 cycles after acceptance | bench `test=workload` |
| key-equation iterations | one per cycle | 8 cycles for the 8 iterations of a codeword | `tests/unit/check_units.py` |
| placed cells (an estimate) | about 48,000; the plan corrected to 125,000 to 130,000 at P = 4 | 113,867 synthesized (flat), 127,354 placed | release run, sign-off and `make own-checks` |
| utilization of the L-shaped core | 46% at floorplan | 44.9% at synthesis (outline fixed at RTL freeze), 47.7% at the floorplan with scan flops | release run, `make own-checks` |
| clock tree skew | 10% of the period (89 ps on `clk`) | 85.3 ps at SS with extraction, over 20,771 sinks; mean insertion 400.5 ps at SS (359.8 to 445.1 ps), 251.5 ps at FF (skew 76.8 ps; read on the release run of `b5ee43a`, whose tree and wires are the same) | release run, `scripts/clock_figures.tcl` |
| bench | every run passes | 12 of 12 runs pass (16 of 16 items) | release run, sign-off |
| coverage | 90% of lines and branches | 99.8% of lines, 99.3% of branches | release run, sign-off |
| mutants | 85% caught | 27 of 30 (90%); control 19 of 20; survivors: the search's zero-value rule, a window gate's test enable, a staging slot's busy bit | release run, sign-off |
| scan | full scan, 16 chains, one domain each | 16 chains, 20,883 of 20,883 scan flops, a pattern shifted through every chain of the final netlist intact | release run, `make scan-shift` |
| no control output unknown after reset | four-state simulation (Icarus) | 600 idle cycles, 0 unknown samples, on RTL and on the final netlist | release run, `make xprop` |

The release run (`runs/closure_slew.rst`): a clean clone of `34cdd5a` with an empty build folder ran `make cts` and `make route`; no file that synthesis, placement, the tree stage or routing reads has changed since. The clone was then pulled to the commits that add the final stage's slew repair and the ECO's fix for ports, and ran `make final` and the rest of `make signoff`, with the block's sign-off run beside the ECO and the ECO's sign-off run beside the views. Every stage up to detailed routing gave the figures of the release run of `b5ee43a` (`runs/closure_balance.rst`). `make signoff` at the release commit repeats this run from an empty build folder. The lock check is not applicable in a clone outside this workspace; `signoff run --only lock` in the working checkout passes it for both configurations.

The size is the largest departure from the requirements' estimate. The
correction path's XOR trees alone (syndromes of 576 bits, the beat-serial
encoder) come near the estimate for the whole block, so P was set to 4, the
legal value that comes nearest 48,000 cells, and the specification's sizing
section gives the measured size unit by unit.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, packages `ibecc_pkg` and `gf_pkg` |
| `models/` | behavioural model of the `fakeram7_64x256` macro, for the bench and sign-off |
| `tb/` | self-checking top-level testbench (12 runs) |
| `model/` | Python reference model, its tests, the vector generator and the Murphi protocol models |
| `tests/` | vectors (`tests/cases`, generated by `model/gen_cases.py`), unit benches and the own checks' bad inputs |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS configuration, stage hooks and the floorplan generator |
| `eco/` | the leakage-recovery ECO (SLVT to RVT on the closed database) and its self-test |
| `floorplan/` | the scheduler's pin order |
| `scripts/` | the project's own checks, timing triage and the layout picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | run table, run records and report excerpts |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD and OpenROAD-flow-scripts, Yosys with the slang front end,
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. `make model` also
needs rumur (Debian package `rumur`).

## Commands

| command | what it does |
|---|---|
| `make ci` | the CI run and the test command: model tests, unit benches, sign-off function checks (lock, design, bench, coverage, mutants), the four-state reset check, the own checks' bad-input self-test, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make units` | the unit benches of the correction path, the read path and the write-side control; `UNIT_JOBS` sets the Verilator job count |
| `make model` | the Murphi protocol models, outside CI |
| `make synth`, `floorplan`, `place`, `detail_place`, `cts`, `grt`, `route`, `final` | the flow by stage; a stage is redone when the content of its inputs changes |
| `make views` | the hand-off views from the leakage ECO's database: GDS, LEF, Liberty at SS and FF (each from a session of its own), netlist, SPEF, both modes' SDC and the Vt-mix report, in `build/views` |
| `make signoff` | the whole flow, the leakage-recovery ECO, the views, `signoff run` and the own checks (cells, utilization, clock tree skew and insertion delay, write rate, Vt mix, scan shift, four-state reset), the ECO's Vt-mix targets and `signoff run signoff/ibecc_eco.toml`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. Release 1.0's clean run took 6 h 41 min from synthesis to the block's verdict, its steps one after another (47 min through the tree stage on 8 threads, 71 min of global and detailed routing, detailed routing 44 min on 12 threads at up to 41.7 GB, the block's sign-off run 65 min at 8 jobs). After the final stage, the block's sign-off run now goes beside the leakage ECO and the own checks, and the ECO's sign-off run beside the views |
| `scripts/timing_triage.py DB --out PREFIX` | failing setup endpoints of a database grouped by unit, with the worst path between each pair of units |
| `make own-checks-selftest` | runs each own check on its bad input, where it must fail |
| `make eco`, `make vt-mix`, `make eco-selftest` | the leakage-recovery ECO on a copy of the final database (SLVT to RVT in batches timed at SS and FF in both modes, with take-back), the Vt-mix report (cells, area and SS leakage by Vt), and the report's bad-input self-test |
| `signoff run signoff/ibecc_route_eco.toml --only frozen --out DIR` | what the final stage's routed ECO changed against the database it started from, with its cells and nets (listed by the ECO) excepted |
| `scripts/hold_change.py EARLIER LATER` | the change of each endpoint's hold slack between two stages' `*_hold_slacks*.tsv` files |

The test command is `make ci`. It took 17 min 45 s on a clean clone of
commit `6bd4b92` with an empty HOME, the flow on 8 threads, beside the
release run's final stage, and 25 min 44 s at `62f5c81`, alone on the
machine (runs table); the aim is 20 minutes. Synthesis and global placement of the full-size
block are most of it.

## Open points

- Release 1.0 meets hold with +0.13 ps at FF, on paths into
  `search.search_data`, with no margin for the SoC's flat timing. The
  flow on main adds the routed ECO and the 6 ps target (see above). No
  run of it has yet ended its rounds with 0 violations in the router and
  in the rule check: the release run at `81be653` failed sign-off on the
  ECO's corner spacings, later runs stopped in the rounds, and the
  release run of release 1.1 left one violation after its eighth round
  (try 8 of `runs/route_eco.rst`).
- The clock tree skew on `clk` in the release run of release 1.1 is 125 ps
  over 20,775 sinks (insertion 441 ps mean, 504 ps max), against the
  project's 89 ps and release 1.0's 85.3 ps. Its cause has not been traced.
- A clean `make signoff` took 103 min to the routed database in the
  release run of release 1.1, and 165 min on the slower machine of try 7.
  With the final stage (about 45 min when the routed ECO ends in a few
  rounds), the leakage ECO and both sign-off runs, it is longer than what
  a working session leaves after the work that precedes the run.
- `make signoff` runs the own checks after the block's sign-off run
  since `47c0c4d`; that order has not run in a clean run yet.
- The east end of the south band stays without standard cells: densities
  that fill it cost 5 to 24 times the TNS at global placement.
- The scan chains are ordered on the placement made before global
  placement, not on the final one.
- On main's RTL the mutant draw moved. The bench catches 27 of 30 and 20
  of 20 in control logic (`signoff run --only mutants`), after a new
  `hazards` case that holds a behaviour the interface leaves free (a read
  beside a write whose W beats are held back returns first). Three
  mutants survive, each unobservable at the ports by the reasoning in
  `runs/rtl_1_1.rst`, which no run has checked: the old-line descriptor
  queue's count reset, the search's zero-value rule and the solver's
  `slow_ready` reset.
- The block is about 2.6 times the requirements' estimate of 48,000 cells
  (specification, Sizing parameter P).
- Setup at global placement misses the project's own target of about
  -45 ps before the clock tree (`timing_at_placement` in
  `signoff/pending`); the tree stage's Vt swaps close it.
- A slew violation whose driver is SLVT already now gets a buffer from the
  routed ECO; no final database has needed one yet, so that path has run
  only in a trial (`runs/route_eco.rst`, try 2).
