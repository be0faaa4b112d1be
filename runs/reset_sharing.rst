Core reset pulses in close succession: a shared request
=======================================================

For three or more core reset pulses in close succession, two rules of the
Resets section of *ibecc interface* did not match the design. Nothing went
wrong in the data or at a protocol: no port opened before the 6th ``clk``
edge after the rise of ``rst_n``, and every request that released a fall
was sent at or after that fall's 1st ``clk`` edge. Only the documents and
one comment of ``reset_control`` changed; the RTL's logic, the bench and
the layout are those of release 1.4.

Cause
-----

``reset_control`` keeps one pending bit (``ack_pending``). At the edge at
which the return matches the request it sends one toggle for every
assertion that is pending or starts at that edge, and the flag that holds
the core in reset is set once that toggle has returned. So:

* A fall whose 1st ``clk`` edge comes while another fall's request waits,
  or at the edge that sends it, shares that request. The text gave each
  such fall a request of its own, sent after the previous answer.
* Next to a ring reset, the free range of the release covered a later fall
  only when its request waited for a fall of the first kind. In the case
  below, the last fall waits for a fall that is covered only because it
  waits itself, and the text's upper end could not be counted together
  with the sharing rule.

The Resets section now says that falls whose 1st ``clk`` edge comes while
a request waits, or at the edge that sends it, share that request, and the
free range next to a ring reset reaches each later fall whose request waits
for, or shares, the request of a covered fall, with the upper end counted
with a request of its own for each of these falls. The specification's
handshake paragraph names the pending bit and the sharing and refers to the
Resets section for the range.

Runs
----

All runs simulate ``reset_control`` alone in Icarus Verilog 13, with
``clk`` at 889 ps and ``ring_clk`` at 4.986 ns, ``scan_mode`` low. The
release is the edge at which ``core_rst[0]`` falls, and the read is an AXI
read waiting from the 3rd ``clk`` edge after the last fall of ``rst_n``,
accepted two ``clk`` edges after ``core_rst`` falls.

Times are from the first fall of ``rst_n`` (cases 1 to 3) or from the fall
of ``ring_rst_n`` (case 4).

.. list-table::
   :header-rows: 1

   * - case
     - requests sent
     - read accepted
     - earlier text
   * - 1: three pulses, falls at 0, 3.322 and 7.463 ns, no ring reset
     - 0.284, 11.841 ns
     - 25.176 ns
     - 34.96 ns (third fall's own request at 21.620 ns)
   * - 2: as 1, the third fall's 1st ``clk`` edge is the edge that sends
       the waiting request (fall at 11.700 ns)
     - 0.284, 11.841 ns
     - 25.176 ns
     - no rule for two requests at one edge
   * - 3: two pulses, the second's 1st ``clk`` edge (10.063 ns) after the
       ``ring_clk`` edge that answers the first (9.387 ns)
     - 0.284, 11.841 ns
     - 25.176 ns
     - 25.176 ns
   * - 4: a core pulse from -2.812 ns, a ring reset at 0 ns, then three
       core pulses falling at 7.975, 15.750 and 20.236 ns
     - -2.588, 8.969, 18.748, 28.527 ns
     - 41.862 ns
     - 47.196 ns if the last fall is not covered by the free range

Case 3 shows that a request held back to the 3rd ``clk`` edge after the
answer is answered at the same ``ring_clk`` edge as one sent at the fall's
1st ``clk`` edge, because three ``clk`` periods are shorter than one
``ring_clk`` period, so the text needs no rule for that fall. In case 4,
before the ring reset, one earlier core pulse had left the request bit
high, so the request at -2.588 ns took it low; the clearing found it low
and the return of that request was taken as the clearing's answer. The
ring reset held in the core domain from 0.968 to 4.524 ns, and the first
core pulse was released with a read at 8.080 ns. With the new text the
upper end for the last fall is 47.196 ns and the lower end is the 6th
``clk`` edge after its rise (26.749 ns), so 41.862 ns is inside the range.
The first run of case 4 applied the ring reset pulse with zero width,
because the scratch testbench's timing task skipped times already past; it
gave the same requests and read, and the figures above are from the run
with the pulse in place.

Randomized sweep
----------------

A second scratch testbench and a Python model of the Resets text, written
from the text and not from the RTL, held each release against the text:
exact where the text fixes the edge, and within the range where it leaves
it free. The scenarios have 2 to 5 core reset pulses in close succession
(0.15 to 12 ns wide, with gaps that put many falls on a waiting request and
on the edge that sends it), a ring reset pulse of 0.15 to 12 ns before,
during or among them in three scenarios of four, random clock phases, and
the request bit at 0 or 1 at the start. No input changes within 50 ps of a
clock edge. Of 125,000 scenarios, one is not valid (a rise after the next
fall) and is left out.

.. list-table::
   :header-rows: 1

   * - text
     - scenarios
     - releases
     - outside the text
   * - release 1.5, read literally
     - 124,999
     - 253,022
     - 99
   * - release 1.5 with two readings, which the text after it states
     - 124,999
     - 253,022
     - 0
   * - the latter, on a copy of ``reset_control`` that never sets
       ``ack_pending``
     - 5,000
     - \-
     - 928 scenarios
   * - the latter, on a copy that sets the flag while a request waits
     - 5,000
     - \-
     - 948 scenarios

The 99 misses have two shapes. In 95, a fall's 1st ``clk`` edge comes while
the ring reset holds in the core domain. The design sends no request for
it, but the text's first sentence has one sent, so the next fall waits for
it in the text and was released 0.9 to 5.3 ns earlier in the design. In
4, the clearing did not change the request bit, so a fall soon after it
sent its own request and the next fall waited for it. In the text's count
the second fall shares the first's request, so the third does not wait
for a covered fall and gets an exact edge, 5.3 ns before the design's
release. With a request of its own for each covered fall, the third fall
waits for a covered one and its range (30.920 to 48.700 ns) holds the
release.

The text after release 1.5 therefore says that a fall whose 1st ``clk``
edge comes while the ring reset holds in the core domain sends no request,
and decides which later falls the range covers in the count with a request
of its own for each covered fall. The specification's handshake paragraph
refers to the Resets section for which falls these are. Of the 253,022
releases, 146,251 fell on an exact edge and 106,771 within a range (63,660
of those of zero width). None came before the 6th ``clk`` edge after the
rise of ``rst_n``.

Not checked
-----------

* Other clock periods, ``scan_mode`` high, input changes within 50 ps of a
  clock edge, and more than one ring reset pulse a scenario.
* The other copies of ``core_rst``, the ring-side outputs and the ports:
  the read is taken as accepted two ``clk`` edges after ``core_rst[0]``
  falls.
* The whole block: the top-level bench has no case for these sequences.
* The scratch testbenches, the model and the generator are not kept in the
  repository, since this change asks for no test.
