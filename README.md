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

The block is **not signed off**. The RTL is frozen at commit `89924af` and
the outline at W = 393.12 um ([record](runs/rtl_freeze.rst)). The RTL of
commit `e40b698` has been taken to GDS and hand-off views, and the whole
sign-off has run on it in both modes ([record](runs/post_freeze_pass.rst)):
the routing is clean, setup is within 17 ps after a Vt ECO, and hold, the
clock skew, the scan enable's slew and the VSS drop are open. The table gives each target against its
latest measured figure and the run that made it. `signoff/pending` lists
every open item.

| target | specification | measured | run |
|---|---|---|---|
| setup, every mode, SS and FF, 5% OCV | met at 889 ps | -16.8 ps at SS in func (91 endpoints, TNS -0.73 ns), met at TT and FF | whole sign-off run on `69d14eb`, after the Vt ECO (-176 ps before it) |
| hold, every mode and corner | met | -45.5 ps at SS, -64.9 ps at TT, -72.2 ps at FF (1,292 endpoints) | whole sign-off run on `69d14eb` |
| static IR drop | 3% per rail | VDD within 3%, VSS 3.46% (an estimate: the SRAM power is the specified 3 mW a macro) | whole sign-off run on `69d14eb` |
| DRC, LVS and routing | clean | clean: the router reports 0 violations, and the sign-off drc (on 160 of 800 windows), lvs (metal traced to the cells' pins; the kit has no LVS deck) and routing checks pass | `signoff run --only routing,drc,lvs,slack,parasitics` on the final database of `a81f20e` |
| Vt mix of standard cells | SLVT <= 28%, RVT >= 35% | 13.4% SLVT, 86.6% RVT after the Vt ECO (12,557 swaps) | `make own-checks` on the final database of `69d14eb` |
| clean read latency | <= 8 cycles | 7 cycles | bench `test=latency` |
| sequential read rate | 8 lines per 18 cycles | 18.0 cycles | bench `test=workload` |
| random read | 2 bursts a line | 2.0 bursts | bench `test=workload` |
| corrected codewords | one per max(8, 72/P) = 18 cycles at P = 4 | 18.0 cycles | bench `test=workload` |
| sequential write rate | 8 lines per 24 cycles | 24.0 cycles | bench `test=workload` |
| key-equation iterations | one per cycle | 8 cycles for the 8 iterations of a codeword | `tests/unit/check_units.py` |
| placed cells (an estimate) | about 48,000 | 130,038 placed, 114,747 synthesized, at P = 4 | final database of `69d14eb`, `make own-checks` |
| utilization of the L-shaped core | 46% at floorplan | 45.0% at the freeze synthesis (W = 393.12 um; one grid step less gives 46.05%), 48.0% at the floorplan with scan flops | RTL freeze `89924af`; floorplan of `69d14eb` |
| clock tree skew | 10% of the period (89 ps on `clk`) | 192 ps, insertion delay 617 ps mean, with extracted parasitics; port-register skew 77.9 ps against 44.5 | final database of `69d14eb`, `scripts/clock_figures.tcl` and the sign-off run |
| bench | every run passes | 11 of 11 runs pass, also on the synthesized and final netlists (gatesim) | whole sign-off run on `69d14eb` |
| coverage | 90% of lines and branches | 99.8% of lines, 99.3% of branches | `signoff run --only coverage` at `89924af`; passed again in the whole run |
| mutants | 85% caught | 25 of 30 (83.3%), control 19 of 20; no survivor changes a port (`signoff/pending`) | whole sign-off run on `69d14eb` |
| scan | full scan, 16 chains, one domain each | 16 chains, 21,152 scan flops; a pattern shifts through every chain intact | `make scan-shift` on the final netlist of `69d14eb` |
| no control output unknown after reset | four-state simulation (Icarus) | 600 idle cycles, 0 unknown samples, on RTL and on the final netlist | `make xprop` on the final netlist of `69d14eb` |

The size is the largest departure from the plan. The correction path's XOR
trees alone (syndromes of 576 bits, the beat-serial encoder) come near the
plan's budget for the whole block, so P was set to 4, the legal value that
comes nearest 48,000 cells. The specification's section on the sizing
parameter gives the figures.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, packages `ibecc_pkg` and `gf_pkg` |
| `models/` | behavioural model of the `fakeram7_64x256` macro, for the bench and sign-off |
| `tb/` | self-checking top-level testbench (11 runs) |
| `model/` | Python reference model, its tests, the vector generator and the Murphi protocol models |
| `tests/` | vectors (`tests/cases`, generated by `model/gen_cases.py`), unit benches and the own checks' bad inputs |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS configuration, stage hooks and the floorplan generator |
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
| `make signoff` | the whole flow, the views, `signoff run` and the own checks (cells, utilization, clock tree skew and insertion delay, write rate, Vt mix, scan shift, four-state reset); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. About 2.5 hours of flow here, detailed routing on 12 threads at up to 42 GB, then about an hour of sign-off |
| `scripts/timing_triage.py DB --out PREFIX` | failing setup endpoints of a database grouped by unit, with the worst path between each pair of units |
| `make own-checks-selftest` | runs each own check on its bad input, where it must fail |

The test command is `make ci`. It took 31 minutes on a clean clone of
commit `c1d6d09` with an empty HOME (the flow on 4 threads), most of it in
synthesis and global placement of the full-size block and in the mutant
check on one job.

## Open points

- Hold misses at every corner (-72 ps at FF on 1,292 endpoints), mostly
  scan links between neighbouring registers. The Vt ECO only swaps masters
  and cannot add delay; hold needs an ECO with buffers and incremental
  routing.
- Setup misses by 17 ps at SS on 91 endpoints, led by the AXI read address
  inputs into the AR queue. At global placement the same RTL misses by
  69 ps, 24 ps short of the -45 ps wanted before the clock tree.
- The clock tree has 192 ps of skew (89 ps allowed), and 194 port
  registers lie outside the 44.5 ps port window. A gate is clocked ahead of
  its flops by the depth of its own tree ([trials](runs/clock_tree_trials.rst)).
- The scan enable net is not buffered out to the clock gates' test enables
  (slew up to 2.3 ns).
- VSS drops 3.46% against 3%; VDD passes.
- The rtl check paired netlist registers with the wrong RTL registers,
  because synthesis packed array words. Commit `c337590` maps arrays to
  registers first; the next pass is the first to use it.
- Mutants: 25 of 30, below the bar of 26. None of the five survivors
  changes a port (`signoff/pending` gives each reason).
- The block is about 2.7 times the planned cell count (`placed_cells`).
- Reorder slots 38 to 62 and 100 to 125 are never handed out, because the
  host descriptor queue caps the lines in flight at 33. Their part of the
  slot table serves no traffic.
- Review row R21 (a merge inside a neighbour's read window) rests on the
  request port's write hold and is not shown closed in the RTL.
