Shared beat after an idle assembler: a case for the latency run
===============================================================

A fault that leaves the last-beat tag register of ``rob_assembler`` never
loaded (the statement ``last_tag <= head_tag[2];`` of
``rtl/rob_assembler.sv`` emptied) passed every bench run. This record gives
what the fault changes at the ports, why no run caught it, and the case
that now does. The RTL and the flow are unchanged; the bench and the
specification's Read path and bench table changed.

What the fault changes
----------------------

The assembler takes the first beat of a line from a register when it is
the last beat of the line before. Two compares decide it: one against the
line finishing in the same cycle, and one against the last line finished,
through ``last_tag``. Only the second is lost. A line then reads its first
beat again from the banks, one beat read more, when it enters the
assembler after the assembler has been idle (waiting for an R buffer
credit) or after a refused read. Data and order stay right: the beat is
still in its slot, which the sharing line holds. What changes is the cycle
at which the line leaves the assembler, the cycle at which its slots are
released, and so the tags chosen later.

Runs
----

Scratch runs, not kept in the repository: the bench of ``1ac1d07`` built
with the sign-off command's Verilator line, once on the RTL and once on a
copy with the statement emptied, with a module bound into ``ibecc`` that
writes every output port at each ``clk`` edge; and a copy of the RTL with
a message at each load that takes the beat from the register while no
line finishes in that cycle.

.. list-table::
   :header-rows: 1

   * - run
     - loads that use the register after an idle spell or a refused read
     - port traces, RTL against the fault
   * - ``workload``
     - 69
     - differ from cycle 1,477 (``sch_req_tag`` only at first)
   * - ``hazards``
     - 2
     - differ from cycle 16,105 (R and request timing)
   * - ``backpressure``
     - 17
     - differ from cycle 5,481
   * - ``narrow_wrap``
     - 10
     - differ from cycle 8,224
   * - ``partial``
     - 1
     - differ from cycle 10,192
   * - ``errors``
     - 366
     - equal: the corrected path, at 18 cycles a line, hides the beat read
   * - ``latency``, ``round_trip``, ``rready_stall``
     - 0
     - equal
   * - ``core_reset``, ``reset_edges``, ``ring_reset``, ``ring``,
       ``pulse_writes``, ``pulse_pairs``
     - not counted
     - equal

Every run passed on the fault: no run held a cycle count for a line that
enters the idle assembler and shares its first beat with the line before.
The latency run reads lines of different groups, none of which shares a
beat, and in the workload run's sequential streams each line enters as the
one before finishes, where the other compare still holds. Two scratch
streams show the throughput cost: 48 pairs of a sequential line and a single-beat
FIXED read took 207 cycles on the RTL and 239 on the fault, and 48
sequential lines with RREADY high in half the cycles at random took 179
and 203.

The case
--------

The latency run now ends with ``test_shared_beat`` (``+test=shared_beat``
alone). For k = 1 to 7, five single-beat FIXED reads and line k - 1 take
the six R buffer credits while RREADY is low; line k waits for a credit
and its bursts return. RREADY then rises, and the case counts the cycles
from the first R beat to the first beat of line k. The count is held
against that of line k of a group whose line k - 1 was not read: one cycle
fewer where line k starts with the last beat of line k - 1 (Address
remap: k = 1 to 3 and 5 to 7), the same count for k = 4. A third run puts
a FIXED read between the two lines (four FIXED reads, line k - 1, one
FIXED read, line k) and must give the shared count. A run in which R did
not wait for line k fails, since it measures nothing.

.. list-table::
   :header-rows: 1

   * - RTL
     - counts (shared, not shared, FIXED between), k = 1 to 3 and 5 to 7
     - k = 4
     - result
   * - as committed
     - 11, 12, 11
     - 12, 12, 12
     - BENCH PASS
   * - statement emptied
     - 12, 12, 12, except k = 1: 11, 12, 11
     - 12, 12, 12
     - BENCH FAIL at k = 2, 3, 5, 6, 7

With the register never loaded, its flops keep their start value, 0 in this
simulator. For k = 1 the shared burst was in slot 0 with line position 0,
so the stale tag matched and the beat was taken from the register as on
the RTL.

Runs on the committed bench, at ``c6beee6``:

* ``signoff run signoff/ibecc.toml --only lock,design,bench,coverage -j 4``:
  PASS, figures unchanged (``bench_clean_read_latency`` 7).
* ``signoff run signoff/ibecc.toml --only mutants -j 4``: PASS, 27 of 30,
  the same three survivors as before.
* ``signoff run signoff/ibecc.toml --only design,bench -j 3`` on a copy of
  the sources with the statement emptied: ``bench`` FAIL, run
  ``test=latency``: "shared beat, k 2: line k 12 cycles after the first R
  beat, 12 with a FIXED read between, expected 11 (12 where line k - 1 was
  not read)". (``design`` failed too, since the copy left out the flow
  configuration and the constraints.)

Not covered
-----------

* The register after an old line of a partial write: the specification
  says that no host line shares that beat. No case holds it.
* The case runs at one scheduler latency (24 cycles) and with RREADY high
  after the release; the other stall lengths were not run.
