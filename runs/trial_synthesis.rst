Trial synthesis of the whole block
==================================

The first synthesis of the integrated RTL ran through ORFS (Yosys with the
slang front end, ABC speed script, RVT first with SLVT allowed, SS corner,
889 ps) with P = 8. It took 17.5 minutes on one thread.

::

   180737 3.26E+04 cells
     Chip area for module '\ibecc': 32624.003460
       of which used for sequential elements: 8104.555440 (24.84%)

Of the 180,737 cells, 27,791 were flip-flops, 20,413 XOR or XNOR gates and
15,663 buffers. The plan expects about 48,000 placed cells, so the block
came out at 3.8 times its planned size.

Cause
-----

A generic synthesis of the same RTL (124,341 cells, 26,400 flops) showed
where the area went:

* The write staging unit took 44,873 generic cells and 7,694 flops. It held
  four 576-bit line buffers with per-byte merges between them, a full
  96-byte image shifter and a 42-entry address table.
* The host descriptor queue of the reorder buffer held 64 lines of 77 bits
  in flops, about 15,000 cells.
* The correction path itself (encoder 5,577, syndrome 11,541, solver 6,770,
  search and Forney 10,562 at P = 8) is about 34,000 generic cells. Its XOR
  trees alone are close to the plan's budget for the whole block.

Fix
---

* Write staging was reworked: one slot per line, two line buffers, image
  beats built one at a time. It fell to 19,633 generic cells and 3,157
  flops. Its write rate is 28.4 cycles per 8 lines in its unit bench, which
  misses the specification's 24.
* The host descriptor queue was halved to 33 lines, which still covers
  74 cycles of read latency at the sequential rate.
* P was set to 4, the legal value nearest the planned size. The search and
  Forney unit is 6,753 generic cells at P = 4 against 10,562 at P = 8.

Not done
--------

No synthesis of the whole block after these changes is recorded here. The
placed cell count stays well above 48,000, and the README states it.
