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

*The routed block of the closure pass (flow of commit `71c464e`, RTL of
`bb9a57f`), layers M3 to M7 from its GDS, drawn by `scripts/gds_picture.py`.
The leakage ECO changes no shape on these layers. The logic fills the west
rectangle and the middle of the south band; the SRAM macros sit along the
south edge, and the east end of the south band holds only the power grid.*

The block is **not signed off**. The closure pass was routed clean and
signed off in both modes ([record](runs/closure_route.rst)): setup, IR
drop, DRC, LVS, routing, equivalence, the rtl check and mutants pass, and
three checks stay open, each by a few picoseconds or one class of pins:
hold at FF on 6 endpoints, port-register skew and the clock pin slew on 2
pins, and data slew on 32 pins. The leakage-recovery ECO then took SLVT
from 11.5% to 4.1% with the wires unchanged (sign-off `frozen` passes),
and its own sign-off run gives the same three open checks (SIGNOFF OPEN,
26 passed). `signoff/pending` lists every open item.

| target | specification | measured | run |
|---|---|---|---|
| setup, every mode, SS and FF, 5% OCV | met at 889 ps | met: +11.5 ps at SS in func, met at TT and FF; the same after the ECO | whole sign-off runs of `ibecc` and `ibecc_eco` on the final database of `71c464e` |
| hold, every mode and corner | met | -7.4 ps at FF on 6 of 43,379 endpoints (30 ps in all), scan links into the DFI capture registers; met at SS and TT | as above |
| static IR drop | 3% per rail | VDD 1.48%, VSS 1.68% at 36 feed points each (an estimate: the SRAM power is the specified 3 mW a macro) | sign-off run of `ibecc` on `71c464e` |
| DRC, LVS and routing | clean | clean: the router reports 0 violations; sign-off drc, lvs (metal traced to the cells' pins, the kit has no LVS deck) and routing pass | as above |
| Vt mix of standard cells | SLVT <= 28%, RVT >= 35% | after the ECO 4.1% SLVT, 95.9% RVT (11.5% and 88.5% before it) | `make eco-targets` on the ECO database of `71c464e` |
| leakage at the hot corner (SS, 100 C) | recovered by the ECO | standard cells 1,907 uW before, 1,198 uW after (-37.2%); macros 773 uW | `make eco-targets` |
| clean read latency | <= 8 cycles | 7 cycles | bench `test=latency` |
| sequential read rate | 8 lines per 18 cycles | 18.0 cycles, held up to a read round trip of 73 cycles (18.27 at 74, 19.87 at 80) | bench `test=workload`, `test=round_trip` |
| random read | 2 bursts a line | 2.0 bursts | bench `test=workload` |
| corrected codewords | one per max(8, 72/P) = 18 cycles at P = 4 | 18.0 cycles | bench `test=workload` |
| sequential write rate | 8 lines per 24 cycles | 24.0 cycles | bench `test=workload` |
| key-equation iterations | one per cycle | 8 cycles for the 8 iterations of a codeword | `tests/unit/check_units.py` |
| placed cells (an estimate) | about 48,000; the plan corrected to 125,000 to 130,000 at P = 4 | 113,867 synthesized (flat), 127,239 placed | sign-off run and `make own-checks` on `71c464e` |
| utilization of the L-shaped core | 46% at floorplan | 44.9% at synthesis (outline fixed at RTL freeze), 47.7% at the floorplan with scan flops | `make own-checks` on `71c464e` |
| clock tree skew | 10% of the period (89 ps on `clk`) | 90.5 ps at SS, 83.6 ps at FF, with extraction; mean insertion 401 ps at SS, 253 ps at FF. Port-register skew 49.0 ps against 44.45; clock pin slew at TT 78.3 ps on 2 pins against 60 | `scripts/clock_figures.tcl` and the sign-off run on `71c464e` |
| bench | every run passes | 12 of 12 runs pass (16 of 16 items) | sign-off run on `71c464e` |
| coverage | 90% of lines and branches | 99.8% of lines, 99.3% of branches | sign-off run on `71c464e` |
| mutants | 85% caught | 27 of 30 (90%); survivors: the search's zero-value rule, a window gate's test enable, a staging slot's busy bit | sign-off run on `71c464e` |
| scan | full scan, 16 chains, one domain each | 16 chains, 20,883 of 20,883 scan flops, a pattern shifted through every chain of the final netlist intact | `make scan-shift` on `71c464e` |
| no control output unknown after reset | four-state simulation (Icarus) | 600 idle cycles, 0 unknown samples, on RTL and on the final netlist | `make xprop` on `71c464e` |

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
| `make signoff` | the whole flow, the leakage-recovery ECO, the views, `signoff run` and the own checks (cells, utilization, clock tree skew and insertion delay, write rate, Vt mix, scan shift, four-state reset), the ECO's Vt-mix targets and `signoff run signoff/ibecc_eco.toml`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. About 2 hours of flow here (detailed routing on 12 threads at up to 41 GB), 15 minutes of ECO and about 30 minutes for each sign-off run |
| `scripts/timing_triage.py DB --out PREFIX` | failing setup endpoints of a database grouped by unit, with the worst path between each pair of units |
| `make own-checks-selftest` | runs each own check on its bad input, where it must fail |
| `make eco`, `make vt-mix`, `make eco-selftest` | the leakage-recovery ECO on a copy of the final database (SLVT to RVT in batches timed at SS and FF in both modes, with take-back), the Vt-mix report (cells, area and SS leakage by Vt), and the report's bad-input self-test |
| `scripts/hold_change.py EARLIER LATER` | the change of each endpoint's hold slack between two stages' `*_hold_slacks*.tsv` files |

The test command is `make ci`. It took 16 min 22 s on a clean clone of
commit `6826b3b` with an empty HOME, the flow on 8 threads, beside the
closure pass's final stage. Synthesis and global placement of the full-size
block are most of it.

## Open points

- Hold misses by up to 7.4 ps at FF on 6 scan links into the DFI capture
  registers, whose clock comes about 100 ps after the launching registers'.
  Every cell on them is RVT, so only delay cells can fix them. The final
  stage's hold ECO (`flow/hold_eco.tcl`) places them, but its detailed
  routing stopped twice on a pin without an access point (DRT-1231) on a
  net no change had touched, so it is off (`HOLD_ECO_TARGET`,
  [record](runs/closure_route.rst)).
- Port-register skew is 49.0 ps against 44.45 (56 of 1,725 port
  registers, led by the DFI read data registers), and two clock pins see
  78.3 ps of slew at TT. The tree balances every sink alike; the port
  registers are not held to the mean.
- 32 data pins exceed the 0.32 ns slew limit at SS (worst 0.398 ns), since
  no repair runs after detailed routing.
- `clk` skew is 90.5 ps against the own check's 89 ps; the clock gates are
  still clocked one branch ahead of their flops.
- The release run, `make signoff` from a clean checkout with an empty build
  folder, has not been made. The figures above come from one build folder
  run stage by stage: synthesis to global placement with the scripts of
  `3556ed1`, detailed placement to detailed routing with `237027a`, and the
  final stage with `71c464e`, each stage's inputs checked by its content
  hash.
- The east end of the south band stays without standard cells: densities
  that fill it cost 5 to 24 times the TNS at global placement.
- The scan chains are ordered on the placement made before global
  placement, not on the final one.
- The block is about 2.6 times the requirements' estimate of 48,000 cells
  (specification, Sizing parameter P).
