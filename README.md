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

*The routed block of release 1.5 (its release run, at `c0cce6d`), layers
M3 to M7 from its GDS, drawn by `scripts/gds_picture.py`; the picture is
the same, byte for byte, as those of the release runs of releases 1.2
to 1.4. The logic fills
the west rectangle and the middle of the south band; the SRAM macros sit
along the south edge, and the east end of the south band holds only the
power grid.*

## Releases

| release | commit | verdict | what changed |
|---|---|---|---|
| 1.0 | `526c8df` | SIGNOFF PASS for `ibecc` and `ibecc_eco` | first signed-off release: flow and leakage ECO of `44934a3`; the commits after it change only the README, `runs/` and `doc/` |
| 1.1 | `237b661` | SIGNOFF PASS for `ibecc` and `ibecc_eco`; own check `clock_tree_clk` missed (125 ps against 89 ps, in `signoff/pending`) | RTL: a ring write answered "write ignored" after a short core reset is no longer applied, and no write response waits for RREADY; the final stage ends with a routed ECO (delay cells and buffers on the routed database, only their nets routed); hold +8.94 ps at FF on both databases against +0.13 ps; the commits after it change only the README, `runs/` and `doc/` |
| 1.2 | `b031080` | SIGNOFF PASS for `ibecc` and `ibecc_eco`; own check `clock_tree_clk` missed (104 ps against 89 ps, in `signoff/pending`) | RTL: the core leaves reset only once the ring domain has acknowledged each assertion of `rst_n`, so a second core reset pulse that falls while the ring domain still holds its view of the first neither lets a ring write answered "write ignored" be applied nor opens the ports before the count of *ibecc interface*, Resets; final stage: wide Vt passes and an obstruction for a component across the edge of the routed ECO's window; leakage ECO on four sessions; the commits after it change only the README, `runs/` and `doc/` |
| 1.3 | `c1eb4cd` | SIGNOFF PASS for `ibecc` and `ibecc_eco`; own check `clock_tree_clk` missed (104 ps against 89 ps, in `signoff/pending`) | documents only: *ibecc interface*, Resets, and the specification give the core's release count next to a ring reset; RTL, bench, flow and figures are release 1.2's; its release run is the first of this design in one piece on a clean checkout; the commits after it change only the README, `runs/` and `doc/` |
| 1.4 | `c6beee6` | SIGNOFF PASS for `ibecc` and `ibecc_eco`; own check `clock_tree_clk` missed (104 ps against 89 ps, in `signoff/pending`) | bench only: the latency run holds the first beat that a line shares with the line before when it enters the idle assembler after an R buffer credit wait (`+test=shared_beat`); the specification's Read path and bench table say when that beat is reused; RTL, flow and figures are release 1.3's; the commits after it change only the README, `runs/` and `doc/` |
| 1.5 | `c0cce6d` | SIGNOFF PASS for `ibecc` and `ibecc_eco`; own check `clock_tree_clk` missed (104 ps against 89 ps, in `signoff/pending`) | documents only: *ibecc interface*, Resets, and the specification say that core reset falls whose 1st `clk` edge comes while a request waits, or at the edge that sends it, share that request, and the range next to a ring reset reaches later falls that wait for or share a covered fall's request; one comment of `reset_control` (no code line moved, the synthesized netlist equals release 1.4's but for the checkout path); RTL, bench, flow and figures are release 1.4's; the commit after it, `fb5714c`, states two readings of that text (documents only), and the later ones change only the README and `runs/` |

Release 1.0 was signed off on the release run described in
`runs/closure_slew.rst`. A later run of `make signoff` on a clean checkout
of `526c8df`, with an empty build folder and the lock beside the checkout,
gave SIGNOFF PASS for `ibecc` (29 checks passed, `lock` among them) with
setup +15.0 ps, hold +0.134 ps, 74.77 mW and 113,867 synthesized cells. It
took 6 h 41 min from synthesis to the block's verdict.

Release 1.1 holds three changes against release 1.0:

- RTL (`runs/rtl_1_1.rst`): the core leaves reset only once the ring clock
  domain has registered the core reset, so a ring write answered "write
  ignored" after a short core reset pulse is not applied; and a read line
  that waits for a host descriptor entry does not hold back writes, so no
  write response waits for RREADY. The bench has a case for each
  (`+test=pulse_writes`, `+test=rready_stall`) that fails on the RTL of
  release 1.0.
- The final stage ends with a routed ECO that adds delay cells and
  buffers to the routed database and routes only the nets they split,
  with every other wire held fixed, for the block's own hold target of
  6 ps at FF in both modes (`runs/route_eco.rst`). It also routes again
  the nets that detailed routing left in a violation.
- The Vt swaps and the slew repair before it, and the leakage ECO after
  it, keep every endpoint's hold at that target.

Its release run, on a clean clone of `237b661` and stopped once by the
machine for memory in the final stage, is in `runs/README.rst` and
`runs/route_eco.rst`.

Release 1.2 holds one RTL change against release 1.1, and three changes
of the flow that its release run needed:

- RTL (`runs/rtl_1_2.rst`): at the first `clk` edge of each assertion of
  the core reset synchronizer, the core toggles a request that the ring
  domain returns through two-flop synchronizers, and the core leaves reset
  only once the return matches. A second pulse that falls while the ring
  domain still holds its view of the first therefore needs its own
  acknowledge. The Resets section of *ibecc interface* gives the count.
  The bench's `+test=pulse_pairs` (252 ring writes across pairs of pulses,
  each held against a read-back, and the first AR handshake after each
  pair held against the release edge) fails on the RTL of release 1.1
  (32 writes applied after a "write ignored" response, 155 handshakes
  early) and passes on this one.
- Final stage: after the swap passes, wide passes take the ten worst
  paths to each endpoint; and the routed ECO's router session obstructs a
  component that reaches its window but crosses its die's edge, on its
  master's layers (`runs/rtl_1_2.rst`, design review H14 and H15).
- The leakage ECO runs four timing sessions, one for each view, kept open
  between rounds.

No ECO script or metal patch is tied to one layout: the routed ECO and
the leakage ECO run in every flow run, so none was set aside.

Its release run: `make signoff SIGNOFF_FLAGS=--record` on a clean clone of
`a548dfd` (the RTL change) with an empty build folder and the lock beside
it, through the routed database (111 min). The first final stage ended its
swap passes at -13.5 ps and met a router fault in the routed ECO, and was
stopped; both were mended in the final stage's files alone, the clone was
pulled to `118068c` and `make signoff` started again in the same build
folder, which kept every earlier stage, since their inputs are unchanged.
That final stage took 98 min (setup +8.9 ps after 10 wide passes; the
routed ECO 96 cells, 0 violations). The clone was pulled to `b031080`,
which among the flow's inputs changes only the leakage ECO's session
count, and `make signoff` started again: the block's verdict came 40 min later, beside the ECO
(27 min, 10,571 swaps) and then its sign-off run (36 min) beside the views. `make signoff` ends with
an error, from the own check `clock_tree_clk` alone.

Release 1.3 changes only the documents (`runs/reset_release_rules.rst`).
Next to a ring reset, the core's release did not follow the count that
*ibecc interface*, Resets, gave: a core reset that waits for its answer
when the ring reset comes is released from the 1st `clk` edge after the
fall of `ring_rst_n` at the latest, and the ring reset's clearing of the
handshake returns through the same synchronizers as a request, so a core
reset shortly after it can be released earlier or later than the text
said, never before the count from its own rise. The Resets section and
the specification now state that. A randomized simulation of
`reset_control` alone put 0 of 43,889 releases outside the new text (12 of
13,016 outside a first draft of it).

Its release run: `make signoff SIGNOFF_FLAGS=--record` on a clean clone of
`c1eb4cd` with an empty build folder and the lock beside it, in one piece:
9 min synthesis, 31 min to the tree stage, 54 min to global routing, 98
min to the routed database (detailed routing 43 min 35 s on 12 threads,
peak 39.9 GB), 67 min of final stage, the block's verdict 33 min after it
beside the leakage ECO (18 min, 10,571 swaps), and the ECO's sign-off run
(36 min) beside the views; 3 h 43 min in all. Every figure of the two
sign-off reports and of the own checks equals release 1.2's, except the
bench's simulation time, and
`runs/signoff.csv` came out unchanged. `make signoff` ends with an error,
from the own check `clock_tree_clk` alone.

Release 1.4 changes only the bench and the specification
(`runs/shared_beat.rst`). A fault that left the assembler's last-beat tag
register never loaded passed every bench run: a line that enters the
assembler after it has been idle then reads its shared first beat again
from the banks, and leaves one cycle later, which no run measured. The
latency run now ends with a case that measures that cycle: it fails on
the fault and passes on the RTL. The specification's Read path says when
the register's beat is reused.

Its release run: `make signoff SIGNOFF_FLAGS=--record` on a clean clone of
`c6beee6` with an empty build folder and the lock beside it: 6 min
synthesis, 24 min to the tree stage, 49 min to global routing, 93 min to
the routed database (detailed routing 43 min 33 s on 12 threads, peak
39.1 GiB), 71 min of final stage, the block's verdict 45 min after it,
beside the leakage ECO (27 min, 10,571 swaps) and the views. The ECO's
sign-off run, started beside the block's, was killed by the kernel for
memory 6 min in (one sign-off process at 14 GB), and `make` ended with
that and the own check `clock_tree_clk`. `make signoff-eco
SIGNOFF_FLAGS=--record`, run alone in the same clone and build folder,
kept every stage and the ECO (their inputs unchanged) and gave the ECO's
verdict in 41 min (peak 19.7 GB). The figures compared with release
1.3's (setup, hold, IR drop, clock skew and slew, cells, coverage,
mutants, the own checks and the ECO's swaps, Vt mix and leakage) are
equal, and `runs/signoff.csv` and the layout picture came out unchanged.

Release 1.5 changes only the documents and one comment
(`runs/reset_sharing.rst`). For three or more core reset pulses in close
succession, the Resets section gave each fall a request of its own. The
design lets falls whose 1st `clk` edge comes while a request waits, or at
the edge that sends it, share that request, and next to a ring reset a
later fall could wait for a fall that the range covered only because it
waited itself. The Resets section and the specification now state both.
A randomized simulation of `reset_control` alone against a model of the
text then put 99 of 253,022 releases outside the text read literally, and
none with two readings: a fall whose 1st `clk` edge comes while the ring
reset holds in the core domain sends no request, and the falls that the
range covers are found in the count with a request of its own for each.
The commit after the release, `fb5714c`, states both readings in the
Resets section.

Its release run: `make signoff SIGNOFF_FLAGS=--record` on a clean clone of
`c0cce6d` with an empty build folder and the lock beside it, in one piece:
7 min synthesis, 30 min to the tree stage, 56 min to global routing, 101
min to the routed database (detailed routing 44 min 20 s on 12 threads,
peak 39.0 GiB), 67 min of final stage, the block's verdict 35 min after
it beside the leakage ECO (17 min, 10,571 swaps), and the ECO's sign-off
run (38 min) beside the views; 3 h 49 min in all. The two sign-off runs
overlapped for 11 min, and the memory in use, sampled every 30 s, peaked
at 44.8 GB of the machine's 48 GB; neither run was killed. Every figure of
the two sign-off reports and of the own checks equals release 1.4's, and
`runs/signoff.csv` and the layout picture came out unchanged. `make
signoff` ends with an error, from the own check `clock_tree_clk` alone.

## Status

Release 1.5 is **signed off**: its release run gives SIGNOFF PASS for the
block (`ibecc`, 28 checks passed) and for the leakage-recovery ECO's
database (`ibecc_eco`, 29 passed, `frozen` among them: no port, cell
place, clock tree or wire changed). Setup, hold, slew, clocks, IR drop,
DRC, LVS, routing, equivalence, the rtl check and mutants pass on both,
and hold keeps the block's own 6 ps at FF in both modes on both. One own
target is missed: the clock tree skew on `clk` (`clock_tree_clk`, 104 ps
against 89 ps), so `make signoff` ends with an error from the own checks
after both verdicts. It stands in `signoff/pending` with its cause, beside
`timing_at_placement`. The figures below are from release 1.5's release
run, unless a row says otherwise; they equal those of releases 1.2 to 1.4.

| target | specification | measured | run |
|---|---|---|---|
| setup, every mode, SS and FF, 5% OCV | met at 889 ps | met at SS, TT and FF in both modes, worst +8.88 ps at SS; +9.04 ps after the ECO (estimates: the SRAM macro's only Liberty model is TT, 0.7 V and 25 C, and is read at SS and FF with a 10% derate on its delays) | release run: sign-off of `ibecc` and `ibecc_eco` |
| hold, every mode and corner | met; own target 6 ps at FF in both modes | met: +9.05 ps worst (FF, both modes) on the block, +9.08 ps after the ECO (estimates, as for setup) | as above |
| static IR drop | 3% per rail | VDD 1.72%, VSS 1.62% at 36 feed points each; 1.72% and 1.61% after the ECO (an estimate: the SRAM power is the specified 3 mW a macro) | release run, sign-off |
| DRC, LVS and routing | clean | clean: the router and the routed ECO's rule check report 0 violations; sign-off drc, lvs (metal traced to the cells' pins, the kit has no LVS deck) and routing pass | as above |
| slew, capacitance | 0.32 ns at SS | met: worst 0.2855 ns at SS, 11.41 fF against 23.04 fF; 0.2875 ns after the ECO (estimates, as for setup) | as above |
| clock tree: port-register skew, clock pin slew | 44.45 ps; 60 ps at TT | met (sign-off `clocks`): port-register skew 42.8 ps at SS, 36.5 ps at FF; clock pin slew 50.9 ps at TT | as above |
| Vt mix of standard cells | SLVT <= 28%, RVT >= 35% | after the ECO 4.51% SLVT, 95.49% RVT (12.80% and 87.20% before it) | release run, `make eco-targets` |
| leakage at the hot corner (SS, 100 C) | recovered by the ECO | standard cells 1,996 uW before, 1,226 uW after (-38.6%) | release run, `make eco-targets` |
| clean read latency | <= 8 cycles | 7 cycles | bench `test=latency` |
| sequential read rate | 8 lines per 18 cycles | 18.0 cycles, held up to a read round trip of 73 cycles (18.27 at 74, 19.87 at 80) | bench `test=workload`, `test=round_trip` |
| random read | 2 bursts a line | 2.0 bursts | bench `test=workload` |
| corrected codewords | one per max(8, 72/P) = 18 cycles at P = 4 | 18.0 cycles | bench `test=workload` |
| sequential write rate | 8 lines per 24 cycles | 24.0 cycles, write data 2 cycles after acceptance | bench `test=workload` |
| key-equation iterations | one per cycle | 8 cycles for the 8 iterations of a codeword | `tests/unit/check_units.py` |
| placed cells (an estimate) | about 48,000; the plan corrected to 125,000 to 130,000 at P = 4 | 114,204 synthesized (flat), 127,511 placed | release run, sign-off and `make own-checks` |
| utilization of the L-shaped core | 46% at floorplan | 47.7% at the floorplan with scan flops | release run, `make own-checks` |
| clock tree skew (own target) | 10% of the period (89 ps on `clk`) | **missed**: 103.9 ps at SS with extraction over 20,778 sinks (352.3 to 456.1 ps, mean 392.6 ps); release 1.1 had 124.6 ps and release 1.0 85.3 ps, each from another placement. Cause and trials in `runs/clock_skew.rst` | release run, `scripts/clock_figures.tcl` |
| bench | every run passes | 12 of 12 runs pass (16 of 16 items), the core reset run with 252 ring writes across pairs of pulses | release run, sign-off |
| coverage | 90% of lines and branches | 99.8% of lines, 99.3% of branches | release run, sign-off |
| mutants | 85% caught | 27 of 30 (90%); control 20 of 20; survivors: the old-line descriptor queue's count reset, the search's zero-value rule, the solver's `slow_ready` reset | release run, sign-off |
| scan | full scan, 16 chains, one domain each | 16 chains, 20,892 of 20,892 scan flops, a pattern shifted through every chain of the final netlist intact | release run, `make scan-shift` |
| no control output unknown after reset | four-state simulation (Icarus) | 600 idle cycles, 0 unknown samples, on RTL and on the final netlist | release run, `make xprop` |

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
| `make signoff` | the whole flow, the leakage-recovery ECO, the views, `signoff run` and the own checks (cells, utilization, clock tree skew and insertion delay, write rate, Vt mix, scan shift, four-state reset), the ECO's Vt-mix targets and `signoff run signoff/ibecc_eco.toml`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. Release 1.5's release run took 101 min to the routed database and 67 min of final stage; the block's verdict came 35 min later, beside the leakage ECO (17 min on four sessions), and the ECO's verdict 27 min after that, 3 h 49 min in all. After the final stage, the block's sign-off run goes beside the leakage ECO and the own checks, and the ECO's sign-off run beside the views and the block's sign-off run: on release 1.4's run the two sign-off runs together went over the machine's 48 GB and the ECO's was killed (open points) |
| `scripts/timing_triage.py DB --out PREFIX` | failing setup endpoints of a database grouped by unit, with the worst path between each pair of units |
| `make own-checks-selftest` | runs each own check on its bad input, where it must fail |
| `make eco`, `make vt-mix`, `make eco-selftest` | the leakage-recovery ECO on a copy of the final database (SLVT to RVT in batches timed at SS and FF in both modes, with take-back), the Vt-mix report (cells, area and SS leakage by Vt), and the report's bad-input self-test |
| `signoff run signoff/ibecc_route_eco.toml --only frozen --out DIR` | what the final stage's routed ECO changed against the database it started from, with its cells and nets (listed by the ECO) excepted |
| `scripts/hold_change.py EARLIER LATER` | the change of each endpoint's hold slack between two stages' `*_hold_slacks*.tsv` files |

The test command is `make ci`. It took 18 min 16 s on a clean clone of
commit `f0dfbb4` with an empty HOME, the flow on 8 threads, beside the
release run's synthesis and placement, and 25 min 44 s at `62f5c81`,
alone on the machine (runs table); the aim is 20 minutes. Synthesis and global placement of the full-size
block are most of it.

## Open points

- The clock tree skew on `clk` is 103.9 ps at SS over 20,778 sinks
  against the project's 89 ps (release 1.1: 124.6 ps, release 1.0: 85.3
  ps, each from another placement). The registers behind the clock gates
  of the search, the solver and the syndromes were the latest on release
  1.1's database: each gate
  clocks 500 to 830 registers spread over most of the die through long
  upper nets, and the tree builder's delay buffers pad that branch. Three
  trials at the tree stage (taking out late delay buffers, moving
  long-wire buffers, a copy of each gate per region) did not bring it
  under the target (`runs/clock_skew.rst`). The sign-off clock checks
  pass; the port-register skew, 42.8 ps at SS against 44.45 ps, leaves
  1.7 ps.
- The core reset's release after pulses in close succession and next to
  a ring reset (*ibecc interface*, Resets) was checked by scratch
  simulations of `reset_control` alone (`runs/reset_release_rules.rst`,
  `runs/reset_sharing.rst`), not kept in the repository, at one pair of
  clock periods and with `scan_mode` low; the top-level bench has no case
  for these sequences. The text in release 1.5 needs two readings that the
  commit after it states; no release run has been made of that commit,
  which changes only documents.
- The detailed placement stage's hash takes in the checkout's path (the
  resizer hook is passed by absolute path), so a checkout in another
  folder runs the flow again from detailed placement even when no input
  changed. The result is the same: release 1.3's run gave release 1.2's
  figures.
- `make signoff` lets the ECO's sign-off run start while the block's
  is still running. On release 1.4's run, on a machine of 48 GB, the
  kernel killed the ECO's run for memory 6 min in, and it was run again
  alone (`make signoff-eco`). The runs of releases 1.3 and 1.5, with the
  same overlap, were not killed; on release 1.5's the memory in use
  peaked at 44.8 GB.
- The bench's shared-beat case holds the register's beat after an R
  buffer credit wait only. A line whose first beat is the last beat of
  an old line of a partial write (which no host line shares) has no
  case, nor has a refused read before a sharing line; the case runs at
  one scheduler latency.
- Setup after the final stage is +8.88 ps at SS, less than release 1.1's
  +14.6 ps: the tree stage of this placement read -26.9 ps, and the wide
  Vt passes closed it on the routed database.
- The east end of the south band stays without standard cells: densities
  that fill it cost 5 to 24 times the TNS at global placement.
- The scan chains are ordered on the placement made before global
  placement, not on the final one.
- Three mutants survive (27 of 30, 20 of 20 in control logic), each
  unobservable at the ports by the reasoning in `runs/rtl_1_1.rst`, which
  no run has checked: the old-line descriptor queue's count reset, the
  search's zero-value rule and the solver's `slow_ready` reset. The bench's
  `hazards` case holds a behaviour that the interface leaves free (a read
  beside a write whose W beats are held back returns first).
- The block is about 2.6 times the requirements' estimate of 48,000 cells
  (specification, Sizing parameter P).
- Setup at global placement misses the project's own target of about
  -45 ps before the clock tree (`timing_at_placement` in
  `signoff/pending`); the tree stage's Vt swaps close it.
- A slew violation whose driver is SLVT already gets a buffer from the
  routed ECO; no final database has needed one yet, so that path has run
  only in a trial (`runs/route_eco.rst`, try 2).
