Bench and mutant runs
=====================

``signoff run signoff/ibecc.toml --only lock,design,bench`` on the first
integrated RTL passed five of the eleven bench runs. The failures led to
these fixes, each with its own commit:

* An unaligned narrow first beat kept the lanes below its start address
  (``narrow_wrap``, ``workload``, ``backpressure``). The AXI slave now masks
  the first beat of a burst from its start offset.
* Only FIXED bursts were refused, while the interface also refuses burst
  type 3, sizes 6 and 7 and WRAP lengths other than 2, 4, 8 and 16.
* ``partial`` and ``hazards`` changed DRAM through the bench's backdoor under
  a burst that the engine still held as its sharing candidate. The bench
  now preloads those lines before their neighbours are read.
* The bench's strict reset run expected no transfer on the first edge after
  a reset asserts. The specification puts the handshake gates behind the
  same two flops as the logic's reset (review row R19), so ports close on
  the third edge. The run now checks those exact edges.

After the fixes all eleven runs passed (120 s for the whole ``bench`` check,
build included). The first mutant run then caught 22 of 30 (73%, bar 85%)
and 17 of 20 in control logic (bar 70%), in 500 s at six threads:

::

   fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent, 1 set aside)

New bench steps for bursts of more than 64 beats, ring error bits behind a
train of foreign packets and the error log under a stream of corrected lines
caught three survivors. Writing them showed that INCR bursts crossing 4 KiB
wrapped inside their page, which was fixed. The second run:

::

   fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)

======================  ========  ========
run                     all       control
======================  ========  ========
first                   22 of 30  passed
after the new steps     24 of 30  passed
staging flag register   25 of 30  passed
write priority step     26 of 30  passed
======================  ========  ========

Of the six survivors of the second run, two sit in logic that no input
reaches. The read-modify-write descriptor queue never holds an entry behind
its head, because only one old-line read exists at a time, and reorder slot
41 is never allocated, because the 33-line host queue keeps at most 37 slots
of each half in use. Two change only clock-gate enables. One makes writes
wait behind reads of other rows, and one delays the assembler by a cycle
after a stall. In the third run, after the staging unit's full flag became a
register, the prover set the first of these aside and 25 of 30 were caught.

A last step in ``hazards`` checks that an encoded write to another row goes
ahead of a later host read, as the request port's arbitration states. It
catches the mutant that holds every write behind any open read window, and
the fourth run caught 26 of 30, which passes the bar. The survivors left are
reorder slot 41, two clock-gate enables and the assembler's one-cycle delay
after a stall, which no rate in the specification shows.

Fifth mutant run, after the timing rework
-----------------------------------------

``signoff run --only mutants -j 1`` on commit ``ec30fac`` took 29.6 minutes
and failed the bar:

::

   FAIL  mutants      1 of 2 items passed, 1774 s
           fail all: 83.333 % (at least 85), 25 of 30 caught

The rework changed the RTL, so the draw changed. Five of the new draw
survived:

* the RMW descriptor queue's pointers held in reset while the block runs,
  which only shows with two old-line reads queued at once,
* reorder slot 41 freed while still in use, which only shows when traffic
  fills the reorder buffer up to its high slots,
* the assembler taking a codeword only into an empty register, which halves
  a handshake rate that the sequential read rate does not show,
* the staging busy flag held high, and a window clock gate's test enable
  inverted. Both only keep a clock running, which no port shows.

Sixth mutant run, with the new bench cases
------------------------------------------

The bench gained four cases (commits ``eb2c57b`` to ``f0a60d9`` and
``fbb01af``):

* ``partial``: eight partial writes back to back with slow, reordered
  returns, so that writes wait behind an old-line read in flight,
* ``backpressure``: 160 random line reads with returns after 250 to 350
  cycles in random order, which reach 68 host bursts in flight,
* ``narrow_wrap``: 48 single-beat FIXED reads back to back, which must run at
  11 cycles per 6 lines or faster (6 R buffer credits and a credit loop of
  10 to 11 cycles); the assembler's empty-only take gives 2.00 cycles a line
  and fails,
* ``ring_reset``: a ring reset in test mode, where ``scan_mode`` bypasses
  the synchronizer and the node must stop passing packets two edges after
  the pin falls.

The workload run now also fails on a random read above 2 bursts a line or a
write rate above 24 cycles per 8 lines. Each new case was seen to fail on a
local copy of the RTL with the fault it aims at.

``signoff run --only mutants -j 1`` then passed in 374 s: 26 of 30 caught.
The survivors left are not visible at the ports:

* The RMW descriptor queue never holds more than one entry, since staging
  starts an old-line read only when none is in flight and both reserved
  slots are free.
* Reorder slots 38 to 62 and 100 to 125 are never handed out. The host
  descriptor queue caps the lines in flight at 33, and the lowest-free
  search stops below them.
* The staging busy flag and a window clock gate's test enable only keep a
  clock running.

The R buffer change of commit ``e313a55`` changed the draw again. In the CI
rehearsal on that commit the check caught 27 of 30 (90%) and 19 of 20 of
the control draw, in 1,684 s on one job.

Mutants at the RTL freeze
-------------------------

The clock gate and enable changes before the freeze moved the draw. At
commit ``89924af`` the check caught 24 of 30 (80%, bar 85%) and 19 of 20
of the control draw, in 1,898 s on one job, and it fails. Six survivors
are left, none of which changes a port:

::

   survivor 1  rtl/rob_desc_queue.sv:91  reorder.u_assembler.rst inverted ... in the logic of reorder.u_rmw_queue.count
   survivor 7  rtl/chien_forney.sv:348   search.zero_seen stuck at 0
   survivor 11 rtl/rob_slot_table.sv:120 bit 41 of '~(first_next | second_next)' stuck at 1 ... reorder.u_slots.freed
   survivor 17 rtl/ribm_solver.sv:81     solver.rst stuck at 0 in 'if (rst) begin' ... solver.slow_ready
   survivor 22 rtl/clock_gate.sv:11      test_enable inverted at pin SE of enc_gate.u_icg
   survivor 29 rtl/write_staging.sv:1224 bit 13 of 'slot_used[b]' stuck at 1, in the logic of staging.busy

* The RMW queue never holds a second entry, so its count is never read as
  full, and slot 41 is never handed out (see above).
* ``zero_seen`` carries the zero-value rule of the search from chunk to
  chunk. We searched about 45,000 error patterns and random syndromes with
  the model: a zero error value only ever came with a wrong root count,
  which already makes the line uncorrectable. If a locator of length L has
  L distinct roots, the syndromes are a sum of L terms, and a zero value
  would leave L - 1, for which the solver would have returned a shorter
  locator. The search unit bench now feeds solver results with such roots
  directly and catches the mutant; the top-level bench cannot reach it.
* The solver's ``slow_ready`` flop loads 1 on the second edge of every core
  reset whether or not its own reset acts, because the first edge clears
  what it depends on.
* The staging busy bit and the test enable of the staging gate only keep
  that clock gate on.

After the three path changes that followed the freeze, the check at commit
``156ca15`` caught 25 of 30 (83.3%), with one mutant proved equivalent and
replaced (the RMW queue count), and 19 of 20 of the control draw, in 1,852
s. The other five survivors above are left. The item stands in
``signoff/pending`` with these reasons.
