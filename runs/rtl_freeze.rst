RTL freeze
==========

The RTL is frozen at commit ``89924af``. From here on an RTL change needs a
reason from a report, a review or a failing test, given in its commit
message. The outline was fixed at the same point (commit ``850bee4``,
W = 393.12 um, derived in the specification under Floorplan, Outline).

Changes the first full pass called for
--------------------------------------

The first full pass and the clock tree trials on the placement of
``e313a55`` (runs/first_full_pass.rst, runs/clock_tree_trials.rst) showed
two faults of the clock structure and three long paths. The RTL changes
that followed:

* Single-level gates. The syndrome unit, the solver and the search had
  gates clocked by the unit gate's output. Every gate is now clocked by
  ``clk``, with the unit enable ANDed into the group enables where needed
  (commit ``328f6ec``). In the trials this cut the mean insertion delay from
  945 to 634 ps.
* Enables that survive the tree. A gate is clocked 100 to 300 ps before
  its flops, and the enables were handshake conditions of up to 800 ps.
  The solver, search, syndrome and R output gates now take their enables
  from their own flops (``d4094e3``, ``0393c11``, ``5e42d58``), and no gate
  enable depends on a port (``axi_rready`` only selects the R output hold).
  Groups under about 150 flops (the assembler head and finished-line
  fields, the head entries of both descriptor queues) now hold by a
  multiplexer instead of a gate (``b233148``, ``296e7d0``). The window gates
  compare the DFI beat with the head tags a cycle early (``1e704d8``), and
  the staging gate reads a copy of ``wbeat_valid`` of its own (``86f8bc8``).
* The three worst paths at global placement of ``e313a55``: the encoder's
  beat select copies are kept as eight registers (synthesis had merged them
  into one, ``4a51b2c``), the head line's arrival flags are looked up per
  source (``a186d89``), and the slot table decodes its allocation from its
  own output registers, off the share decision (``c9171a8``).

Function checks at the freeze
-----------------------------

===============================  ==========================================
check                            result
===============================  ==========================================
bench (``signoff --only``)       15 of 15 items, figures unchanged
coverage                         99.8% of lines, 99.3% of branches
unit benches (``make units``)    all pass, with the new zero-value cases
model tests                      19 passed
four-state reset (``xprop``)     600 idle cycles, 0 unknown samples
===============================  ==========================================
