RTL of release 1.1: ring writes across short core resets, writes beside a stalled read
======================================================================================

Two defects at the block's ports were mended in one RTL change, which was
then laid out once in the release run.

Ring write applied after a "write ignored" response
---------------------------------------------------

The ring domain registered the core reset at the 2nd ``ring_clk`` edge
after the fall of ``rst_n``, while the core left reset four ``clk`` edges
after the rise. After a pulse shorter than about two ``ring_clk`` cycles the
ring node raised a request while its view of the core reset was still low,
the core (already out of reset) served it, and the node then answered it
with the reset error because its view had risen meanwhile. The bench's new
sweep (``+test=pulse_writes``, in the ``core_reset`` run) writes CONTROL and
CORRECTED_LINES around pulses of 0.9 to 6 ns and holds each response
against a later read-back. On the RTL before the fix it stops after its
30-error limit, the first messages being of this kind:

::

   BENCH FAIL 9231.300 ns test=core_reset: CONTROL write of 00000000 taken -0.70 ns from the fall of a 0.90 ns core reset (before the fall): answered error 1 data dead0000, write ignored, reads back 00000000 (value before the pulse 00000001, reset value 00000001)

A copy of the bench without the error limit (not committed) counted 91 of
320 writes answered with the error and applied.

Fix (``reset_control``): the ring domain's view of the core reset returns
to ``clk`` through a two-flop synchronizer, and the core leaves reset only
after it has read high. For pulses longer than about two ``ring_clk``
cycles the release is unchanged; for shorter ones it comes at the 5th
``clk`` edge after the ring domain registers the reset. A scratch Icarus
run of ``reset_control`` alone (not committed) gave the core's release 3.8
to 4.4 ns after the ring view rose, and at least 5 ns before the ring view
fell, for pulses of 0.3 to 10.8 ns. After the fix:

::

   53091.300 ns: 320 ring writes across core reset pulses, 266 answered write ignored, 0 read back at odds with their response

The sweep first failed on the fixed RTL at two pulse edges that fell
exactly on a ``clk`` edge, where the bench's count of edges and the
synchronizer raced. The bench now moves a pulse edge within 30 ps of a
``clk`` edge 60 ps later; the interface counts edges for a change between
clock edges.

Write response held by a read stalled on RREADY
-----------------------------------------------

A read line waiting in the remap's decision stage held back every write to
its two bursts, and it waits there for a host descriptor entry, which
stays full while R is stalled. A staged write to that line, or to the line
before it, could then not request its bursts, its slot stayed busy and the
next write to the line or its slot got no B until RREADY rose. The bench's
new case (``+test=rready_stall``, in the ``backpressure`` run) before the
fix:

::

   BENCH FAIL 15236.571 ns test=backpressure: full write of line R+38 at cycle 400, partial write of line R+38 at cycle 500, second write: no B within 400 cycles while RREADY is low
   BENCH FAIL 8 errors

Fix (``addr_remap``): a decision line that cannot be pushed holds no write
back. It takes the staging lookup port and is pushed only after a lookup
finds no staged line of its own, so a write that passed it has placed both
bursts before its read. After the fix all 12 cases give their B within 400
cycles. The pipeline model (``make model``) carries the rule as two
switches, and each switch turned off gives its error: the deadlock with the
old rule, a read of two versions without the second lookup.

Bench, coverage and mutants
---------------------------

===================  ================================  ==========================================
check                RTL and bench of ``b0f08f3``      RTL and bench of ``619f59f``
===================  ================================  ==========================================
bench                the new cases fail (2 runs)       12 of 12 runs pass
figures line         18, 2, 2, 24, 18, 7               unchanged
coverage             pass                              pass
mutants, all         27 of 30 (release 1.0's draw)     25 of 30 before the new hazards case, 27 after
mutants, control     19 of 20                          20 of 20
===================  ================================  ==========================================

The RTL change moved the mutant draw. On it the bench first caught 25 of
30, below the bar of 26. Mutant 22, named after a window gate's test enable
but placed on the SE pin of the staging clock gate, and mutants 29 and 91,
the staging unit's busy output held high, all keep the staging clock
running. A new case of the ``hazards`` run catches them: an AW reaches the
idle engine with its W beats held back, and a read of the same line must
return. The interface leaves that order free, so the case holds the RTL's
behaviour (see the verification table of the specification). The three
survivors, by reasoning that no run has checked:

* 1, the reset of the old-line descriptor queue's count inverted: the
  queue never holds a second entry, since staging starts an old-line read
  only after the previous one has returned.
* 8, ``zero_seen`` held at 0: a Forney numerator of zero at a found root
  would need the locator and evaluator to share a root, and a zero
  derivative means a repeated root, which the root count already rejects.
* 17, the solver's ``slow_ready`` without reset: it is reloaded every
  cycle, and in the first cycle after reset nothing reads it.

What was not run
----------------

* The mended RTL was judged by the bench, the unit benches, the model
  tests and the Murphi models. Gate-level runs and equivalence come from
  the release run's sign-off.
