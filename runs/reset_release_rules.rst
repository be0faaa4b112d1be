Core reset release next to a ring reset: the interface's count
==============================================================

The Resets section of *ibecc interface* gave the core's release count for a
core reset alone and for one that falls while the ring reset holds in the
core domain. Next to a ring reset the design released the core at other
edges than the text gave, in two ways. In every run below the release came
no earlier than the count from the rise of ``rst_n``, so no port opened
before the 6th ``clk`` edge after that rise. Only the documents changed; the RTL, the bench and the
layout are those of release 1.2.

Cause
-----

* ``reset_control`` sets the flag that holds the core in reset at the
  first ``clk`` edge at which the ring reset reads high in the core domain,
  the 3rd edge after the fall of ``ring_rst_n``. A core reset that waits
  for its answer when the ring reset comes is therefore released from the
  1st ``clk`` edge after that fall at the latest, which can be later than
  the count from the rise of ``rst_n``.
* The ring reset clears the core's request bit, but not the two
  ``ring_clk`` flops and the two ``clk`` flops of the return. For about
  two ``ring_clk`` cycles after the ring reset stops holding in the core
  domain they can still carry a return from before it. A new request can
  then take the old return as its answer (early), or wait for the clearing
  to come back (late).

The documents now treat the clearing as a request sent at the 3rd ``clk``
edge after the fall of ``ring_rst_n``, give the count from the 1st ``clk``
edge after that fall for a reset that waits during the ring reset, and
leave the release free between the count from the rise of ``rst_n`` and
the rules' count for a fall that comes before the clearing's answer has
been seen, and for a later fall whose request waits behind such a fall's.

Runs
----

All runs simulate ``reset_control`` alone in Icarus Verilog, with ``clk``
at 889 ps and ``ring_clk`` at 5.0 ns, ``scan_mode`` low, and no input
change within 50 ps of a clock edge. The release is the edge at which
``core_rst[0]`` falls. The scratch testbench, the Python model of the
documented rules and the scenario generator were not kept in the
repository, since this change asks for no test.

Three timed cases, one for each way (times from the first fall of
``rst_n``; the read is an AXI read waiting from the 3rd edge after the
fall, accepted two ``clk`` edges after ``core_rst`` falls):

.. list-table::
   :header-rows: 1

   * - case
     - ``core_rst`` falls
     - read accepted
     - count of the earlier text
   * - ring reset while the answer is awaited
     - 7.792 ns
     - 9.57 ns
     - 7.79 ns
   * - early: an old return answers the new request
     - 15.553 ns
     - 17.33 ns
     - 25.33 ns
   * - late: the request waits for the clearing's return
     - 22.307 ns
     - 24.08 ns
     - 18.75 ns

A randomized sweep then held each release against a model of the rules,
exact where they fix the edge and within the bounds where they leave it
free. Scenarios place ring reset pulses of 0.15 to 12 ns during, before,
after and around a first core pulse, and a second core pulse 0 to 16 ns
after the ring reset stops holding in the core domain. The model's
calibration (80 pulses of each kind) was checked first.

.. list-table::
   :header-rows: 1

   * - wording
     - scenarios
     - releases
     - outside the rules
   * - first draft: free only for a fall before the clearing's answer
     - 6,000
     - 13,016
     - 12
   * - committed: also free for a fall that waits behind such a fall
     - 20,000
     - 43,889
     - 0

The 12 misses of the first draft all had one shape. A first core pulse fell
before the clearing's answer had been seen, and a second one after it. In
the one traced, the clearing had not changed the request bit, and the first
pulse's request went out at its own 1st edge, not behind the clearing. The
second pulse was released 2 to 6 ``clk`` periods before the draft's count,
never before the count from its own rise. A targeted run of that shape (3
seeds of 40 cases) gave 120 misses with the first draft and none with the
committed wording.

Of the 43,889 releases, 42,225 fell on the exact edge, 1,179 within a free
range (406 of them strictly inside it) and 485 merged into the next reset
as the model allowed.

Not checked
-----------

* Other clock periods, ``scan_mode`` high, input changes within 50 ps of a
  clock edge, and more than one ring reset pulse a scenario.
* The other copies of ``core_rst``, the ring-side outputs and the rise of
  ``core_rst``.
* The whole block: the top-level bench has no case for these sequences.
