Runs
====

One row per run of the flow or of the sign-off command that decided
something. Figures are at SS (slow corner), 889 ps, unless a row says
otherwise. A dash means the run did not reach the stage that gives the
figure.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
     - record
   * - trial synthesis, P = 8
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 180,737 cells, 32,624 um2
     - `trial_synthesis.rst`
