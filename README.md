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

*The routed block of commit `69d14eb` (RTL of `e40b698`), layers M3 to M7
from its GDS, drawn by `scripts/gds_picture.py`. The logic fills the west
rectangle and the middle of the south band; the SRAM macros sit along the
south edge, and the east end of the south band holds only the power grid.*

The block is **not signed off**. The RTL was frozen at commit `89924af` and
the outline at W = 393.12 um ([record](runs/rtl_freeze.rst)). The first full
pass (RTL of `e40b698`) was routed clean and signed off in both modes with
open items ([record](runs/post_freeze_pass.rst)). The closure pass, with the
reorder slot table of `bb9a57f`, a new clock pin and tree, hold repaired with
the scan links and again on global route parasitics, and feed points equal
for both rails, has reached global routing with no overflow
([record](runs/closure_pass.rst), [trials](runs/closure_trials.rst)); its
detailed routing and sign-off run are the next step, so the sign-off figures
below are still those of the first pass. `signoff/pending` lists every open
item.

| target | specification | measured | run |
|---|---|---|---|
| setup, every mode, SS and FF, 5% OCV | met at 889 ps | first pass: -16.8 ps at SS in func (91 endpoints, TNS -0.73 ns), met at TT and FF. Closure pass after the tree: -27.2 ps (TNS -0.05 ns), on global route parasitics -39.2 ps (TNS -1.14 ns), before the final Vt swaps | whole sign-off run on `69d14eb`; closure pass logs |
| hold, every mode and corner | met | first pass: -45.5 ps at SS, -64.9 ps at TT, -72.2 ps at FF (1,292 endpoints). Closure pass on global route parasitics: +9.7 ps after 1,049 more buffers | whole sign-off run on `69d14eb`; closure pass |
| static IR drop | 3% per rail | first pass: VDD within 3%, VSS 3.46% with 17 VSS feed points against 38 for VDD (an estimate: the SRAM power is the specified 3 mW a macro). The closure floorplan gives each rail 24 bumps and 36 feed points | whole sign-off run on `69d14eb`; `flow/floorplan.py sources` |
| DRC, LVS and routing | clean | first pass clean: the router reports 0 violations, and the sign-off drc (on 160 of 800 windows), lvs (metal traced to the cells' pins; the kit has no LVS deck) and routing checks pass | `signoff run --only routing,drc,lvs,slack,parasitics` on the final database of `a81f20e` |
| Vt mix of standard cells | SLVT <= 28%, RVT >= 35% | first pass 13.4% SLVT, 86.6% RVT after the Vt ECO; closure pass 10.3% SLVT after the tree | `make own-checks` on the final database of `69d14eb`; closure pass log |
| clean read latency | <= 8 cycles | 7 cycles | bench `test=latency` |
| sequential read rate | 8 lines per 18 cycles | 18.0 cycles, held up to a read round trip of 73 cycles (18.27 at 74, 19.87 at 80) | bench `test=workload`, `test=round_trip` |
| random read | 2 bursts a line | 2.0 bursts | bench `test=workload` |
| corrected codewords | one per max(8, 72/P) = 18 cycles at P = 4 | 18.0 cycles | bench `test=workload` |
| sequential write rate | 8 lines per 24 cycles | 24.0 cycles | bench `test=workload` |
| key-equation iterations | one per cycle | 8 cycles for the 8 iterations of a codeword | `tests/unit/check_units.py` |
| placed cells (an estimate) | about 48,000; the plan corrected to 125,000 to 130,000 at P = 4 | 113,873 synthesized (flat) at `bb9a57f`; 130,038 placed in the first pass | synthesis of the closure pass; final database of `69d14eb` |
| utilization of the L-shaped core | 46% at floorplan | 45.0% at the freeze synthesis, 44.9% after the slot table change (outline fixed), 48.6% at placement with scan flops | RTL freeze `89924af`; CI rehearsal of `39438a0` |
| clock tree skew | 10% of the period (89 ps on `clk`) | closure pass after the tree: 89.3 ps, mean insertion 417 ps (placement estimates). First pass routed: 192 ps, 617 ps mean; port-register skew 77.9 ps against 44.5 | `scripts/clock_figures.tcl`; sign-off run on `69d14eb` |
| bench | every run passes | 12 of 12 runs pass | CI rehearsal of `39438a0` |
| coverage | 90% of lines and branches | 99.8% of lines, 99.3% of branches | CI rehearsal of `39438a0` |
| mutants | 85% caught | 27 of 30 (90%), control 19 of 20 | CI rehearsal of `39438a0` |
| scan | full scan, 16 chains, one domain each | 16 chains, 20,883 scan flops on them at placement; a pattern shifted through every chain of the first pass's final netlist intact | `scripts/check_floorplan.py` in CI; `make scan-shift` on `69d14eb` |
| no control output unknown after reset | four-state simulation (Icarus) | 600 idle cycles, 0 unknown samples, on RTL and on the first pass's final netlist | `make xprop` |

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
| `make views` | the hand-off views from the final database: GDS, LEF, Liberty at SS and FF (each from a session of its own), netlist, SPEF and both modes' SDC, in `build/views` |
| `make signoff` | the whole flow, the views, `signoff run` and the own checks (cells, utilization, clock tree skew and insertion delay, write rate, Vt mix, scan shift, four-state reset), then the leakage-recovery ECO with its Vt-mix report and `signoff run signoff/ibecc_eco.toml`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. About 2.5 hours of flow here, detailed routing on 12 threads at up to 42 GB, then about an hour of sign-off; the ECO has not yet run on a routed database |
| `scripts/timing_triage.py DB --out PREFIX` | failing setup endpoints of a database grouped by unit, with the worst path between each pair of units |
| `make own-checks-selftest` | runs each own check on its bad input, where it must fail |
| `make eco`, `make vt-mix`, `make eco-selftest` | the leakage-recovery ECO on a copy of the final database (not yet run on a routed database), the Vt-mix report (cells, area and SS leakage by Vt), and the report's bad-input self-test |
| `scripts/hold_change.py EARLIER LATER` | the change of each endpoint's hold slack between two stages' `*_hold_slacks*.tsv` files |

The test command is `make ci`. It took 19 min 20 s on a clean clone of
commit `39438a0` with an empty HOME, the flow on 8 threads, beside the
closure pass's tree stage. Synthesis and global placement of the full-size
block are most of it.

## Open points

- Detailed routing of the closure pass converged slowly (38,535 to 170
  violations in twelve iterations, then stopped), nearly all of them in a 20 um square at
  the west edge where the AXI W data pins enter: the port pull put the W
  queue beside those pins, 63% cell area there against 46% without it
  ([record](runs/closure_pass.rst)). The pull is to be limited to the
  inputs that need it. The final stage, the sign-off run and the own checks
  of this pass are still to come, and every figure of the first pass above
  stands until then.
- Clock skew after the tree is 89.3 ps on placement estimates, at the 89 ps
  bar before routing adds its part. The gates are still clocked one branch
  ahead of their flops; copies at the leaves did not pay in two forms
  ([trials](runs/closure_trials.rst)).
- Hold: the tree-to-global-route change has a tail of 1% beyond -29 ps, so
  a scripted hold ECO on the routed database is expected to be needed.
  The scan chains are still ordered on the first placement.
- The leakage-recovery ECO (`eco/`) and its sign-off configuration
  `signoff/ibecc_eco.toml` have run only on placed test databases; the
  hand-off views are still written from the flow's final database.
- The east end of the south band stays without standard cells: densities
  that fill it cost 5 to 24 times the TNS at global placement.
- Mutants: 27 of 30; the three survivors cannot be seen at the ports (two
  keep the staging clock gate on, one is the zero-error-value rule, which
  the solver's shortest locator never exercises).
- The block is about 2.4 times the requirements' estimate of 48,000 cells
  (specification, Sizing parameter P).
