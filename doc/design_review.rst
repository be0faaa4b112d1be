=============
Design review
=============

The plan was worked through with concrete cases before design work, to find
faults that could be shown with a failing case. Each row gives the case, the
fix the design adopted or the reason for none, and the bench run or check
that covers it. Bench runs are selected with ``test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - RREADY is held low during a long read and a partial write follows.
       Host lines fill the shared stages, the old line cannot pass, and B
       never comes to a master that waits for B before raising RREADY. A
       reserved slot pinned by sharing blocks the same way.
     - high
     - Host lines enter the assembler only with an R buffer credit. The
       reserved old-line slots take no part in sharing.
     - ``test=backpressure``
   * - R2
     - Core reset in mid-traffic. Bursts accepted before the reset return
       afterwards under reissued tags as the new line with OKAY, and old
       write-data requests write from cleared slots.
     - high
     - The core reset is the channel reset. Scheduler and DFI read path
       reset with ``rst_n`` and drop their queues. Unannounced DFI data is
       ignored.
     - ``test=core_reset``
   * - R3
     - Partial write to a line with five bad bytes, then a read. The slot is
       freed without a write and the read waits forever, which stops R. A
       full rewrite in two halves is refused as well.
     - high
     - A waiting read is released whenever the slot is freed. A slot with
       all 64 strobes set is encoded without the old line, with OKAY.
     - ``test=errors``
   * - R4
     - At P = 8 with two codeword buffers, the search buffer is also held
       through Forney and the root-count decision, so corrected codewords
       take 10 to 11 cycles instead of 9.
     - high
     - Three codeword contexts (solver, search, apply) and Forney in two
       stages behind the search.
     - ``test=workload`` (``corrected_cycles_per_line``)
   * - R5
     - Line k + 1's shared burst is written while line k waits in a raw
       read-modify-write slot. Raw bytes and strobes are merged over line
       k's bytes, check bytes included.
     - medium
     - Only an encoded neighbour is merged, otherwise its bytes are masked.
     - ``test=partial``
   * - R6
     - An 8-byte store (AWSIZE 3) is refused with SLVERR.
     - medium
     - Narrow beats are 32-byte beats with strobes from address and size.
       Only FIXED bursts get SLVERR.
     - ``test=narrow_wrap``
   * - R7
     - Sequential writes were claimed at 8 lines per 18 cycles, but each
       staging bank needs 24 accesses per group.
     - medium
     - The rate is stated as 8 lines per 24 cycles. DFI reads have priority
       over encoder writes.
     - ``test=workload`` (``write_cycles_per_8_lines``)
   * - R8
     - A 4 KiB row holds seven groups and a spare burst, so capacity is 7/8,
       not 8/9.
     - medium
     - Groups stay within one row. The specification states both losses.
     - model test
   * - R9
     - ``rst_n`` falls mid-cycle with AWREADY high. The handshake completes
       on the edge that clears the AW queue, and the write and its B are
       lost.
     - medium
     - Handshake outputs are gated by the domain's internal reset.
     - ``test=core_reset``, ``test=ring_reset``
   * - R10
     - A short core reset hits a ring read between acknowledge and sample.
       The reset core serves the request again, and every later read returns
       the previous register's data.
     - medium
     - Core reset reaches the ring domain through its own synchronizer. The
       core side ignores a request until it has seen it low, and the ring
       side waits for acknowledge low after an error completion.
     - ``test=core_reset``
   * - R11
     - Random read with k = 4 and back-to-back bursts. The second burst's
       first beat is written on the edge where it would be read, so the
       clean path takes 8 cycles with no room for a bank conflict.
     - low
     - The assembler takes both beats of the second burst from the DFI input
       stage.
     - ``test=latency``
   * - R12
     - A WRAP write starting at byte 32 sends the upper half first into the
       beat-serial encoder.
     - low
     - Each beat is weighted by its place in the line.
     - ``test=narrow_wrap``
   * - R13
     - The AXI output budget of 889 - 480 - 27 ps leaves about 227 ps once
       clock insertion at SS is charged.
     - low
     - None. Port budgets count from the mean clock arrival at the port
       registers, and their skew is held to 5% of the period.
     - sign-off timing, port skew
   * - R14
     - Two interleaved sequential read streams defeat the single sharing
       candidate, so each line costs two bursts.
     - low
     - None. Sharing follows one stream, as the specification states.
     - ``test=workload`` (reported only)
   * - R15
     - Error pattern g(x) / (x + 1) gives S0 nonzero and S1 to S7 zero. The
       locator has degree 0 and no roots, so comparing roots with the
       degree passes the line as correctable.
     - high
     - The solver outputs its register length L. A line is uncorrectable
       unless L <= 4 and the search finds exactly L roots in the 72 valid
       positions. The model uses the same rule.
     - ``test=errors``, model test
   * - R16
     - A read of line 1 keeps shared burst 1 and refetches burst 2 after a
       write of line 1 has passed between them, so it returns a mixed
       codeword.
     - high
     - A read reserves its slots first. From its sharing decision or first
       burst request until its last burst request is accepted, write
       requests to that line's bursts wait.
     - ``test=hazards``
   * - R17
     - A line whose bytes were merged into its neighbour's burst request
       still accepts a new write, which then reaches one of its bursts and
       not the other.
     - high
     - The merge is decided when the shared burst's request is accepted and
       kept for its data fetch. The neighbour counts as issued from then,
       and later writes wait until its slot is freed.
     - ``test=hazards``
   * - R18
     - An old-line read left over from a freed read-modify-write slot
       returns into the slot after it was reused.
     - high
     - A slot is freed only after its old-line read was withdrawn before any
       request, or has fully returned and been discarded.
     - ``test=hazards``
   * - R19
     - An asynchronously asserted reset reaches running logic and the other
       domain directly, so logic, ports and the neighbour see it on
       different edges.
     - medium
     - Each reset synchronizer is followed by two flops on the receiving
       clock. Their output drives the synchronous resets, the handshake
       gates and the other domain's indication.
     - ``test=core_reset``, ``test=ring_reset``, crossings check
   * - R20
     - Three R buffer credits, each held about 8 to 10 cycles, cannot carry
       8 lines per 18 cycles.
     - high
     - R buffer of R_LINES = 6 lines. The credit loop of 10 to 11 cycles at
       2.25 cycles a line needs 5, and the sixth covers a bank conflict.
     - ``test=workload`` (``read_cycles_per_8_lines``)
   * - R21
     - Found by the pipeline model. A write to a shared burst waits with
       ready low and is accepted inside the request window of a read of the
       neighbour, just after a full write of that neighbour was encoded. A
       merge decided at acceptance takes in the new neighbour, and the read
       gets one new and one old burst.
     - high
     - A neighbour whose read is inside its request window is not merged.
       Write staging has no logic of its own for this rule. It rests on the
       request port, which holds writes to a line's bursts from the line's
       sharing decision until its last read request is placed. A directed
       case shows the hold closing the case: a full write is encoded while
       the line's read waits at the port, and with the hold removed the
       line returns torn (SLVERR).
     - model check (``pipeline``), ``test=hazards`` (40 timings under the
       request-port window check of every run, and the directed case of a
       write encoded behind a waiting read)

Review of the first full pass
=============================

The first pass of the post-freeze RTL to a routed database was read against
its sign-off run, and each shortfall was traced to its cause. The rows give
the failing case, the fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - C1
     - ``clk`` skew was 192 ps and mean insertion 617 ps on the routed
       database, port-register skew 77.9 ps, and clock gate enables led the
       setup misses before the Vt swaps, because every gate was clocked 100
       to 340 ps ahead of its flops. The tree was built with the stock
       settings, and the ``clk`` pin sat 120 um from the sinks' centroid.
     - high
     - The pin moved to the north edge above the centroid of the placed
       sinks (83 um of trunk). The tree is built from SLVT BUFx8 to x16f
       with clusters of 16 sinks within 30 um, and each SRAM hangs two
       levels above its nearest leaf. After the tree, on placement
       estimates, skew 89.3 ps and mean insertion 417 ps. Gate copies at
       the leaves were tried twice and did not pay (mean 666 ps, or skew
       219 ps), so the gates stay one per group and are still clocked one
       branch ahead of their flops. The closure pass, routed and
       extracted, read skew 90.5 ps, port-register skew 49.0 ps and clock
       pin slew 78.3 ps at TT on 2 pins, all a little over their bars. The
       tree stage now splits off registers more than 45 um from their leaf
       and brings the port registers toward their mean: a buffer ahead of
       the early send gate, and the late DFI leaves' parents and
       grandparents moved toward their loads (``flow/clock_balance.tcl``).
       In the release run, port registers from -16.7 to +31.4 ps about
       their mean and all registers within 85.3 ps at SS by the flow's
       extraction; sign-off ``clocks`` passes.
     - ``runs/closure_trials.rst``, ``runs/closure_route.rst``,
       ``runs/closure_balance.rst``, own check ``clock_tree_clk`` and
       sign-off ``clocks``
   * - C2
     - Hold missed by 72.2 ps at FF on 1,292 endpoints after routing,
       mostly scan links, after a tree-stage repair that stopped at
       -27.2 ps because setup still failed; removal in ``shift`` missed by
       35 to 43 ps at the reset synchronizers.
     - high
     - The flow's constraints held ``scan_en`` at 0, so no scan link was
       ever repaired, and they false-pathed the reset pins' removal, which
       only ``shift`` checks. Both are now repaired with the case and the
       false paths lifted (``flow/hold.tcl``). The tree stage closes setup
       by Vt swaps first (-208.7 to +4.9 ps), then repairs hold to 10 ps;
       global routing repairs again to 10 ps. The margin follows the
       measured change from tree to global routing (sd 6.8 ps, 1% beyond
       -29 ps). The final stage's swaps are taken back where they worsen an
       endpoint's hold. From global routing to the routed database the
       change was sd 4.0 ps, 1% beyond -11.6 ps; sign-off then read hold
       -7.4 ps at FF on 6 endpoints, and removal passes. The hold ECO for
       those endpoints on the routed database stops in its routing
       (DRT-1231) and is off. The six lay behind the late DFI leaves that
       the port-register balance (C1) now moves, and the margin after global
       routing is 12 ps, three standard deviations of that change. The
       release run meets hold at every corner, worst +0.13 ps at FF. The
       chains are still ordered on the first placement.
     - ``runs/closure_pass.rst``, ``runs/closure_route.rst``,
       ``runs/closure_balance.rst``, sign-off ``slack``
   * - C3
     - The clock gates' test enables (SE) saw up to 2.3 ns of slew at SS,
       because ``scan_mode`` reaches them unbuffered. Port buffering and
       repair skip an input held by case analysis.
     - medium
     - After the resizer, ``scan_en`` and ``scan_mode`` are repaired with
       their case analysis lifted (``flow/test_controls.tcl``), so both get
       a buffer tree to every load: 7 loads on the ``scan_mode`` port net
       after repair (33 before), 11 on ``scan_en`` (20,883 before). No
       test enable is over the limit on the routed database. Global routing
       now repairs slew with a 20% margin (36 pins in the release run),
       which left 4 data pins on one 72 um net over, up to 0.3415 ns (32
       pins and 0.398 ns before). The final stage now moves the driver of
       every pin within 32 ps of the limit on the routed extraction to its
       SLVT twin in place (12 drivers), and the leakage ECO keeps pins under
       288 ps: no pin is over on either database, worst 0.2869 ns at SS.
     - sign-off ``electrical`` (``runs/closure_route.rst``,
       ``runs/closure_balance.rst``, ``runs/closure_slew.rst``)
   * - C4
     - Setup missed by 16.8 ps at SS on 91 endpoints from ``axi_araddr``
       into the AR queue, whose entries sat 45 um north of their pins.
     - medium
     - A hook before the resizer moves an AXI input's capture registers
       and the cells before them beside its pin, but only for an input with
       less than 50 ps of setup slack at global placement and at most eight
       capture registers. Moving every input's (1,821 cells, the whole W
       queue) raised a 20 um square at the west edge to 63% cell area, and
       detailed routing did not converge there. On the closure placement no
       input qualifies (``axi_araddr`` +184 ps, ``axi_wdata`` +193 ps), and
       detailed routing converged in 34 minutes
       (``runs/closure_route.rst``). The final swaps aim at 15 ps of slack,
       since sign-off read the first pass 17 ps below the flow.
     - sign-off ``slack``
   * - C5
     - VSS dropped 3.46% against 3%. Its feed points were 17 against 38 for
       VDD, because the lattice's origin put a VSS row across the notch
       edge at y = 98.28 um.
     - medium
     - The origin is searched for equal bump and feed point counts with
       every row at least a pad's half-width from the notch edge: origin
       (34.5, 11.0) um, 24 bumps and 36 feed points per rail
       (specification, Feed points). The SRAM power is the specified 3 mW
       a macro, so the drop is an estimate. Routed: VDD 1.48%, VSS 1.68%.
     - sign-off ``ir`` (``runs/closure_route.rst``)
   * - C6
     - The east end of the south band held no standard cells while the
       west rectangle placed at a density of 0.60.
     - low
     - Decided at global placement by WNS, TNS and congestion: 0.45 fills
       the L and costs 63 ps of WNS and 91 ns of TNS, 0.52 fills two
       thirds of the band and five times the TNS of 0.60. A fence for the
       solver and search in the east end made the placer diverge. Density
       stays 0.60 (``runs/closure_trials.rst``).
     - ``runs/closure_trials.rst``
   * - C7
     - The rtl check paired netlist registers with the wrong RTL registers;
       mutants 25 of 30 against 26; R21 not shown in the RTL.
     - medium
     - Synthesis maps arrays to registers before its coarse passes
       (``c337590``); the rtl check passes every item on the closure pass's
       tree-stage database (``runs/closure_pass.rst``). The bench gained the request-port window check, a
       directed R21 case, short resets in test mode (the ``slow_ready``
       survivor), and every host slot handed out: mutants 27 of 30. The
       zero-error-value survivor cannot be reached at the ports, since the
       solver returns the shortest locator; its unit bench catches it. A
       bench assertion on the gates' idle state reached inside the design,
       which the design check refuses, so the two staging-gate survivors
       stay.
     - sign-off ``rtl`` and ``mutants``, ``test=hazards``, ``test=core_reset``
   * - C8
     - With the host descriptor queue at 33 lines, reorder slots 38 to 62
       and 100 to 125 were never handed out.
     - low
     - The slot table holds the 75 host slots the queue reaches (2,270
       fewer cells); reaching all 126 would have cost about 6,100 cells for
       a 59-line queue. The sequential rate holds to a round trip of
       73 cycles (65 ns) from the scheduler's acceptance to assembly.
     - ``read_reorder_tb`` (every slot handed out), ``test=backpressure``
       (all 75 host tags, none above), ``test=round_trip`` (73, 74, 80)
   * - C9
     - The plan gave about 48,000 placed cells and the limits 96,000; the
       block synthesizes to about 115,000 at P = 4, the smallest legal P.
     - low
     - The specification's sizing section gives the synthesized cells and
       flops unit by unit and the corrected plan of 125,000 to 130,000
       placed cells; the own check ``placed_cells`` holds that plan. The
       size check's ceiling of 144,000 synthesized cells is met.
     - sign-off ``size``, own check ``placed_cells``
   * - C10
     - ``make ci`` took 31 minutes against an aim of 20.
     - low
     - The flow starts first in CI, the stage metrics reports are left out
       (about 5 minutes of floorplan and placement), and mutants run on
       4 jobs. A clean clone with an empty HOME took 19 min 20 s, with the
       flow on 8 threads.
     - CI rehearsal of commit ``39438a0``

Review of the leakage ECO and hand-off
======================================

The leakage-recovery ECO and the hand-off views were read against the
databases and views they must serve. The rows give the failing case, the
fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - An ECO that swaps SLVT to LVT leaves cells in the database that the
       GDS stream, ``flow/views.tcl`` and the Vt-mix script do not know: a
       Liberty view built without the LVT libraries drops every path
       through them, and the GDS lacks their layouts.
     - high
     - The ECO swaps SLVT to RVT only, both flavours that every view
       reads. The Vt-mix report fails on any cell of neither flavour.
     - ``make eco-selftest`` (an LVT cell fails the report), ``make eco``
       on the closure pass's final database (``runs/closure_route.rst``)
   * - E2
     - A swap back to RVT reopens a path closed at SS or FF. In the first
       trial on the tree-stage database, 508 clock buffers were among the
       candidates and swapped, and the take-back found no culprit on the
       failing paths, because the timer named registers without the
       database's escapes; whole batches were dropped.
     - high
     - Each batch is timed in four sessions (both modes at SS and FF) on
       the extraction; a path or pin that loses its margin (10 ps, or its
       slack before the ECO where that was less, with 0.5 ps of
       delay-calculation noise) gets the batch's swaps on it, loading it or
       driving its side inputs taken back. The clock network is traced in
       the database and left alone, and names are compared in the
       database's form.
     - ``make eco`` on the tree-stage copy and on the final database
       (``runs/closure_route.rst``), sign-off ``slack`` of ``ibecc_eco``
   * - E3
     - A hand-off SDC that sources a file of the sign-off installation
       cannot be read at the SoC.
     - medium
     - ``make views`` writes each mode's SDC from a timing session with
       ``write_sdc``, so the file holds the constraints' values and no
       ``source`` line; the views come from the ECO's database.
     - ``make views`` (``build/views/ibecc_func.sdc``,
       ``ibecc_shift.sdc``)
   * - E4
     - With the slew margin added to the ECO (288 ps), the port
       ``scan_out[13]`` went over it when its driver was swapped back to
       RVT, and the take-back charged a pin's excess only to cells on the
       pin itself or its net's driver, skipping ports: with no culprit the
       ECO dropped a whole batch of 3,747 swaps and ended at 7.00% SLVT and
       -24.1% leakage, against 4.34% and -35.2% in the run before.
     - medium
     - A port over its limit is charged to its net's driver
       (``limit_culprits`` in ``eco/vt_timing.tcl``).
     - ``make eco`` of the release run (``runs/closure_slew.rst``)

Release 1.1 was read as a block owner reads a block before hand-off, for
the margins it leaves to the SoC and for the edits it can still take. The
rows give the failing case, the fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - H1
     - A delay cell added to the routed database cannot be routed: the
       hold ECO's detailed routing in a new session took every net of the
       block as its own (43 to 46 GB from its first iteration, 2,637
       violations after it) and stopped on a pin without an access point
       (DRT-1231) on nets that no change had touched.
     - high
     - The router gets only the nets that the ECO split. It runs in a
       session of its own on a DEF in which every other routed net is a
       special net with its wiring as special wiring, and its wiring of
       the split nets is copied back into the database
       (``flow/route_eco.tcl``, ``flow/def_eco.py``).
     - final stage of ``runs/route_eco.rst``: 377 nets routed with 0 violations by the router, one neighbour given to it; sign-off then found the corner spacings of H10
   * - H2
     - Hold is met by +0.13 ps at FF on the block (+0.79 ps after the
       leakage ECO). Flat timing inside the SoC has read hold inside a
       block 4 to 6 ps worse than the block alone, so the block would miss
       there.
     - high
     - Own target of 6 ps at FF in both modes (specification, Hold
       target), reached by the routed ECO, aimed at 9 ps, with a second
       pass on a fresh extraction; kept by a goal on ``hold_slack_ns``.
     - final stage of ``runs/route_eco.rst`` (+6.70 ps by the flow's extraction); the sign-off figure is in that record
   * - H3
     - A pin over the slew limit whose driver is SLVT already cannot be
       repaired by a swap in place.
     - medium
     - The routed ECO puts a buffer beside such a driver and routes its
       two nets.
     - not exercised: the final stage of ``runs/route_eco.rst`` left no pin over the limit after the swaps; try 2 there buffered 22 drivers
   * - H4
     - The Vt swaps and the slew repair after a hold repair protect only
       0 ps of hold, so they can eat the margin that the repair left.
     - medium
     - Both take back a swap that brings an endpoint below the hold
       target (and below its slack before), with the scan links timed.
     - final stage of ``runs/route_eco.rst`` (23 swaps taken back for hold)
   * - H5
     - The router of an ECO moves neighbours and clock trunks even where
       their wires are fixed, and a rerouted clock net moves hold at every
       sink below it; nothing measured what the ECO moved.
     - high
     - No other net is given to the router, a clock net among the nets
       to route stops the stage, and ``signoff/ibecc_route_eco.toml``
       compares the result with the database before the ECO, layer by
       layer, with only the ECO's cells and nets excepted.
     - ``signoff run signoff/ibecc_route_eco.toml --only frozen`` in ``runs/route_eco.rst``
   * - H6
     - The ECO picks endpoints on an extraction made before its own cells
       and wires exist, so its new wires can take an endpoint back under
       the target.
     - medium
     - It aims 3 ps above the target, extracts its result again and runs
       a second pass for any endpoint still below the target.
     - final stage of ``runs/route_eco.rst`` (pass 2 took one endpoint)
   * - H7
     - In a session loaded with ``constraints/shift.sdc``, ``scan_mode``
       holds every ICG's SE at 1 and OpenSTA passes no rising edge through
       the gate, so the registers behind ``u_accept_gate`` and
       ``u_unit_gate`` (``search.search_data`` among them) are untimed in
       the leakage ECO's shift sessions, while sign-off times them.
     - medium
     - The ECO's shift sessions set a case of 0 on every ICG's SE pin;
       the flow's hold sessions time ``func`` with ``scan_en`` free. The
       shift-mode verdict is taken from ``signoff run --only slack``.
     - hold endpoints in a shift session on the placed database: 15,019 before, 44,053 after (``runs/route_eco.rst``)
   * - H8
     - ``SIGNOFF_FLAGS`` reached only the block's sign-off run, so the
       ECO's rows of ``runs/signoff.csv`` kept release 1.0's figures.
     - low
     - ``make signoff`` passes ``SIGNOFF_FLAGS`` to both runs.
     - release run of release 1.1 (clean ``make signoff SIGNOFF_FLAGS=--record`` at ``237b661``): the rows of both configurations were written to ``runs/signoff.csv``
   * - H9
     - A clean ``make signoff`` ran about eight hours step after step,
       longer than a working session.
     - medium
     - After the final stage, the block's sign-off run goes beside the
       leakage ECO and the own checks, and the ECO's sign-off run beside
       the views.
     - release run of release 1.1 at ``237b661``: 89 min to the routed database, final stage 55 min, the block's verdict 36 min later, the ECO's sign-off run and the views 153 min after the final stage: 297 min in all, in two parts, since the machine killed the final stage's router session once for memory (``runs/route_eco.rst``)
   * - H10
     - The routed ECO's wiring passed its own router with 0 violations
       and failed sign-off: 29 corner spacings on M2 and M3 between a
       rerouted net and a held one (sign-off ``routing``; the ``drc``
       deck's M2.S.6 and M3.S.6). The detailed router does not check a
       corner spacing between its new wires and fixed special wiring.
     - high
     - After each round the wiring is copied into the database, where
       every net is regular again, and the router's rule checker runs
       there in boxes around the nets routed
       (``flow/route_eco_check.tcl``). Each violation it finds puts an
       obstruction over the spot, grown by 30 nm, for the next round;
       where the router then leaves a violation against an obstruction,
       the held signal net is routed in its place (``7fb0a3d``,
       ``a7b398c``). Giving every such net to the router (try 5) moved
       the fault outward a ring of neighbours a round. Since
       ``6ec3110`` a later round routes only the nets named, in a DEF
       cut to windows around them; since ``4f966d6`` a router violation
       against a clock net gets an obstruction too, and since
       ``85bf9ae`` only the nets that the router names are routed again
       after a round with router violations.
     - release run of release 1.1, final stage at ``2ad7744`` (try 8 of ``runs/route_eco.rst``): 22 corner spacings after round 2, 0 in the router and the rule check after round 8, and the block's sign-off run passed ``routing`` and ``drc`` on its final database
   * - H11
     - Run side by side, ``make signoff`` started the leakage ECO before
       the final stage had made its database (the ECO had no prerequisite
       on it), and ran the own checks before the block's sign-off run had
       written the bench log that the write-rate check reads.
     - medium
     - The ECO depends on the final stage when it starts from the final
       database (``81be653``); the own checks run after the block's
       sign-off run and are given its bench log (``47c0c4d``).
     - the first by the clean run at ``81be653``; the second by the release run of release 1.1, whose own checks read the write rate (24 cycles per 8 lines) from its block sign-off run's bench log
   * - H12
     - Detailed routing of the release run ended with one spacing on M2
       between ``net17200`` and the notch's obstruction, unchanged over
       its last iterations. The routed ECO's router did not see the notch:
       its DEF carries no system obstruction, and a window tile whose
       centre lies in the die reached 440 nm past the notch's edge.
     - high
     - The final stage reads the detailed router's report, and the routed
       ECO's first pass routes the signal nets it names again with the
       others held (``677f079``). The router's session obstructs the die's
       box outside its polygon.
     - release run, try 8 of ``runs/route_eco.rst``: ``net17200`` routed clear of the notch in round 1
   * - H13
     - Round 5 of the routed ECO crashed in the global router (signal 11
       in its capacity adjustments) on obstructions of earlier rounds that
       lay outside the DEF's die, which holds only the windows' box.
     - high
     - The router's session cuts each obstruction to its die and drops
       the rest (``4427e45``).
     - round 5's session run again by hand on its saved DEF: no crash, 1 violation left to the next round
   * - H14
     - The routed ECO's router session keeps only the components wholly
       inside its die. An SRAM macro that crossed the die's edge and
       reached a window was left out, and the router took a net over it
       on M3; the rule check found the short in every round, with the
       wire a few hundred nm aside each time, until the rounds ran out.
     - high
     - Each such component is obstructed, within the die, on the routing
       layers of its master's obstructions and pins (``9a8b1ef``).
     - the DEF of the failing round written again: the macro's box, the short's span, obstructed on M1 to M4; the release run of release 1.2
   * - H15
     - The final stage's swap passes take the worst path to each endpoint.
       On the layout of release 1.2 they ended at -13.5 ps with 4 or 5
       swaps a pass, the worst paths having few RVT cells left.
     - high
     - Wide passes, with the ten worst paths to each endpoint, follow
       until a pass keeps no swap (``9a8b1ef``).
     - release run of release 1.2: +8.9 ps at the final stage after 10 wide passes

Three defects were found at the block's ports after release 1.0, each with
a case worked through the RTL. P1 and P2 are mended in the RTL of release
1.1, P3 in that of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - P1
     - A ring write of CONTROL taken at the first ``ring_clk`` edge after
       the fall of a 5.4 ns core reset pulse. The ring domain registers
       the core reset only at the 2nd ``ring_clk`` edge after the fall,
       after the core has left reset, so the node raises the request, the
       core serves it, and the node then answers with the reset error.
       CONTROL reads 0 after a "write ignored" response. The R10 fix
       covered reads only.
     - high
     - The core leaves reset only once the ring domain has registered
       the core reset (``reset_control``), in release 1.2 by the
       acknowledge of P3. The core's release is later after a pulse
       shorter than about two ``ring_clk`` cycles (*ibecc interface*,
       Resets).
     - bench ``test=core_reset`` (``+test=pulse_writes``): 320 ring writes of CONTROL and CORRECTED_LINES around pulses of 0.9 to 6 ns, each response held against a read-back; on the RTL before the fix, a copy of the bench without its stop after 30 errors counted 91 writes answered with the error and applied
   * - P2
     - RREADY low from the start of an 88-beat read, then a write and a
       second, partial write to line 38 of it or to the line 42 on (the
       same staging slot). Line 39 waits in the remap's decision stage
       for a descriptor entry, which stays full while R is stalled, and
       holds back every write to its two bursts. The staged write of line
       38 cannot request its bursts, its slot stays busy, and the second
       write gets no B until RREADY rises.
     - high
     - A decision line that cannot be pushed holds no write back. It
       looks up staging itself and is pushed only after a lookup finds
       no staged line of its own, so a write that passed it has placed
       both bursts before the read's requests (``addr_remap``).
     - bench ``test=backpressure`` (``+test=rready_stall``): 12 cases, every second B within 400 cycles with RREADY low; before the fix the 8 cases with the same line or slot had no B
   * - P3
     - Two core reset pulses: 7.9 ns, then 0.42 ns falling 21.9 ns after
       the first fall, 2.7 ns after the 3rd ``ring_clk`` edge after the
       first rise. The core took the ring domain's view of the core reset
       back as a level, two ``clk`` flops late; it still read the first
       pulse's view when the second came, so the flag that holds the core
       in reset was never cleared, and the core left reset four edges
       after the second rise. In the view's one-cycle gap between the
       pulses the node raised a request for a write of CONTROL, the core
       served it, and the node answered it with the reset error. With a
       second pulse of 1.6 ns falling after the 2nd ``ring_clk`` edge
       after an 18.3 ns pulse, the view stayed high throughout and no
       data went wrong, but the ports opened about seven cycles before
       the count of *ibecc interface*, Resets.
     - high
     - The core toggles a request at the first ``clk`` edge of each
       assertion of its synchronizer, and the ring domain returns it
       through a two-flop synchronizer on ``ring_clk``; the core leaves
       reset only once the return, synchronized back on ``clk``, matches
       the request. One toggle is on its way at a time. The Resets
       section states the count (``reset_control``).
     - bench ``test=core_reset`` (``+test=pulse_pairs``): 252 pairs of pulses, the second of 0.42 to 2.7 ns in 21 places from the 2nd to the 5th ``ring_clk`` edge after the first rise, each with a ring write held against a read-back and the first AR handshake held against the release edge
