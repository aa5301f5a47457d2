r18: prune run traffic through the port toggles
==============================================

The prune run's last part starts random traffic on eight jobs and toggles a
random child port down and up twelve times. Its traffic was seen to stop in
the middle of that part, so that the later toggles could meet an idle engine.

Cause
-----

The engine does what the specification says, and the testbench's traffic
generator was what stalled. With ``+seed=8`` at the top:

.. code-block:: text

   job 78: one child (port 1), timeout 60 ticks, parent 30
   cycle 9591 to 9823: port_down[1] high (round 1)
   cycle 9697 to 9716: packet of job 78, chunk 65207, from port 1, on ingress stream 2
   cycle 12860: last ingress beat of the part
   cycle 13090 to 13963: rounds 9 to 11 toggle ports 11, 14 and 5 on an idle engine

The packet met its port down at the lookup, which consumes it and counts it
in ``DROP_COUNT`` (Lookup section of the interface). The chunk never opened,
so it never timed out and was never freed, and the job's window stayed at
chunk 65207 (Window section) while chunks 65208 to 65214 left. The generator
counts each job's open window span against a total of eight, and job 78's span
reached eight on its own, so no job got a new chunk. Nine of the first 80
seeds stalled in this way. Seed 1, which sign-off runs, did not: its traffic
ran until the part ended at cycle 13810.

Fix
---

After each round's first wait, and once more after the last toggle, the run
finds traffic chunks whose packets, one from every child, all met their port
down at the lookup, and sends them again with the same data. Where the port
was down for only part of the lookup's window, the resend waits until a
context that the lookup might have opened would have timed out and left (the
job's timeout, one tick and 1,024 cycles). The 1,024 cycles are a margin of
the testbench, not a figure of the specification.

A new check fails the run unless every toggle takes at least one ingress beat
while its port is down, and at least one chunk leaves between a toggle and the
next (after the last one, until the traffic has drained).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``+test=prune +seed=8``, top
     - ``BENCH FAIL prune: no ingress beat taken while port 11 was down (round 9)``
       (new check, resends removed)
     - pass
   * - Seeds 1 to 80, top
     - 9 stall
     - all pass
   * - Seeds 1 to 120, top, final margin
     - \-
     - all pass, at least 15 beats while down and 1 chunk after a toggle
   * - Seed 1, sign-off's bench check
     - slice 16 of 16, top 17 of 17
     - slice 16 of 16, top 17 of 17; prune run 11 checks, 322 chunks, 22,706 cycles (10, 319, 22,643 before)

No bench figure moved. A lull in which every open chunk waits on a timeout
could still trip the new check on a seed that was not run, and a chunk whose
lookup outcome is uncertain and still waits when the traffic stops is not
sent again, which no check needs since the final idle wait skips chunks that
never opened.
