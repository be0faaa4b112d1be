Closure pass, routed
====================

The closure pass (``runs/closure_pass.rst``) stopped in detailed routing,
with its violations in one 20 um square at the west edge where the port
pull had put the W queue. This run restarts it from detailed placement with
the pull limited, takes it through detailed routing, the final stage with
the new hold ECO, the whole sign-off run and the leakage-recovery ECO. The
RTL is that of ``bb9a57f`` and the synthesis, floorplan and global
placement are those of the closure pass. Stages ran on 8 threads, detailed
routing on 12.

Port pull
---------

At global placement, before the resizer, every AXI input's capture path was
timed (SS, ideal clocks, placement estimates):

::

   axi_rready   9 capture registers   worst  -45.5 ps   farthest 61.4 um
   axi_awvalid  4                            +93.0               16.3
   axi_arvalid  4                            +99.0               46.0
   axi_wvalid   4                           +116.6               27.4
   axi_wstrb    2 each                      +176.9               79.3
   axi_araddr   2 each                      +184.1               64.8
   axi_wdata    2 each                      +193.2               59.4
   (the other AXI inputs have more)

The AR queue misses of the first pass are not there on this placement, and
the W data has 193 ps to spare. The pull now moves an input's capture cells
only when that input has less than 50 ps of setup slack here, and at most
eight capture registers (``flow/resize_pre.tcl``). On this placement no
input qualifies:

::

   Port registers: 0 cells of 0 inputs moved beside their pins.

``axi_rready`` misses at this stage but has nine capture registers; the
resizer repairs it and it is not among the misses after the tree.

Stages
------

=====================  =========================================================
stage                  result
=====================  =========================================================
resize                 no port pull; ``scan_en`` and ``scan_mode`` buffered
                       (11 and 7 loads on the port nets)
tree                   7,232 Vt swaps, setup -201.4 to +3.2 ps; 693 hold
                       buffers; after detailed placement setup +0.9 ps, hold
                       +9.1 ps, SLVT 10.5%
global routing         no overflow, 1.277 m; 674 hold buffers; setup
                       -20.2 ps (TNS -0.63 ns), hold +9.6 ps on global route
                       parasitics
detailed routing       0 violations after 13 iterations, 33 min 46 s on 12
                       threads, 40.3 GB peak
final                  1,289 Vt swaps (setup +15.9 ps at SS by the flow's
                       own extraction, SLVT 11.5%); hold ECO on 58 endpoints
=====================  =========================================================

Detailed routing
----------------

With the W queue where global placement put it, detailed routing converged
as the first pass had, in under half its time:

=========  ==========
iteration  violations
=========  ==========
0          35,613
1          4,658
2          2,898
3          66
4          21
5          14
6 to 11    1
12         0
=========  ==========

Hold from global routing to the routed database
-----------------------------------------------

Each endpoint's hold slack at FF after the global routing stage's repair
(``5_1_hold_slacks_repaired.tsv``) against the routed database with the
flow's own extraction (``scripts/hold_slacks.tcl``):

::

   hold_change: 43661 endpoints in both, mean -0.5 ps, sd 4.0 ps
   hold_change: percentiles 0.1% -18.1 1% -11.6 5% -6.5 50% -0.8 95% +6.7 ps, worst -33.9 ps
   hold_change: 15 endpoints below 0 in the later file, worst -7.4 ps

The change is about half that from the tree to global routing (sd 6.8 ps),
so the 10 ps margin at global routing left 15 endpoints below zero and 88
below 5 ps, nearly all of them DFI read data into ``reorder.dfi_data_q``
and scan links.

Hold ECO in the final stage
---------------------------

``flow/hold_eco.tcl`` was written to run in the final stage after the Vt
swaps, with the flow's extraction read once for each corner and the scan
links and the reset pins' removal timed as in the hold repairs before it.
It found 58 endpoints below 5 ps and gave each a delay cell: 55 took HB1,
the three worst (scan links into ``reorder.dfi_data_q``, -7.4 to -6.5 ps)
HB3 or HB4, and every one then had at least 8.6 ps of hold and more than
130 ps of setup. Its routing never finished:

* The delay cell was first sized through the timer's instance, which the
  flow's session does not give (STA-0124), and the fill list was read from
  a variable that the final stage does not carry. Both were fixed.
* The router reroutes the whole block from its first iteration (43 to
  46 GB on 8 threads) and left 2,637 violations after it. In its second
  iteration it stopped on a pin without an access point (DRT-1231) on a
  net that no change had touched:

  ::

     [ERROR DRT-1231] Pin reorder.u_host_queue.write_index\[4\]$_DFF_P_/D does not have access point

  The script then took that net's wires off and ran the router again,
  which stopped in the same way on a scan enable pin
  (``search.cf_errors[254]``, SE). Each try costs about 25 minutes. The
  same two stops came with the fillers put back before routing and after
  it, so the fillers are not the cause. The first stop is reproducible.
* Run under jemalloc, the ECO's detailed placement did not leave its grid
  set-up in 15 minutes, while the same command on the same database took
  one second in a session of its own with either allocator. The final
  stage runs with the stock allocator.

The hold ECO is therefore off (``HOLD_ECO_TARGET`` empty in
``flow/flow.mk``), and the final database below has no delay cells from it.
Computing the pin access of every instance before the router starts, or
routing the whole block again from its guides, are the next tries.
