r39: five repairs of the top, and its scan chains stitched after the tree
==========================================================================

Five defects of ``acm_top`` were found against the requirements, IEEE 1149.1
and the interface. Each was mended in the top's RTL or constraints, each has
a test in the bench that fails on the RTL before the mend and passes after
it, and the top was laid out again once for all five. The slice's RTL and
layout are unchanged.

Defects and mends
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Defect
     - Cause
     - Mend
   * - ``ing_ready`` and ``crd_ready`` took a transfer at the first edge of a
       core reset (80 beats and 12 credits lost over 20 resets)
     - both readies were flops with a synchronous reset from the
       synchronized core reset, which asserts at once but reaches the flops
       only at the next edge
     - the ready ports are ANDed with the synchronized reset, as the ring
       station's ``ring_in_ready`` is; inside, the reset overrides a push or a
       credit at that edge
   * - A commit of a running job with its current base, as the interface
       said, lost the record of chunks that had left; from ``B+33`` on every
       packet was a protocol error
     - a ``W2`` commit wrote the window word as the written base with a clear
       done map
     - the commit reads the entry first; one that leaves an enabled job
       enabled keeps the base and done map when the written base lies at or
       up to 31 chunks below the job's base, every other commit sets the
       written base with a clear map (interface, job registers)
   * - With ``tck`` idle, ``trst_n`` did not reset the TAP, and in about half
       of the power-ups MBIST started by itself after every core reset
     - every TAP flop took ``trst_n`` synchronously on ``tck``, so the start
       flop kept its power-up value, and the MBIST control's edge detector
       was cleared by each core reset, so a start level held high started
       the engines again
     - the TAP's flops clear asynchronously from the synchronized
       ``trst_n``; the start synchronizer and edge detector take no reset, so
       a start level left high (``tck`` parked after Update-DR) starts
       nothing when a core reset ends
   * - An MBIST start during INIT ran the engines while the lookup finished
       INIT and raised the readies
     - the lookup took the start only in RUN
     - it takes the start in INIT too, and a start in BIST restarts its wait
       for the done levels
   * - The constraints allowed a fail-flag path one ``clk`` period longer
       than the ``done`` path, which removes the flags' one-period lead at
       the TAP
     - every ``clk``-to-``tck`` path was bound to one period with
       ``-ignore_clock_latency``
     - the status paths are bound to half a period; the other half covers the
       launch skew between the two registers, which is below the tree's
       insertion delay (sign-off's worst status path has 337 ps of slack)

Tests
-----

Each test was run on the RTL before the mends (commit b453888, with the model
already following the interface's commit rule) and failed there; each passes
on the mended RTL. All twelve bench runs take 14.6 s together, and every run
also passed from all-ones and random starts (Verilator's random reset, seeds
1 to 3).

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Test (run)
     - Checks
     - First failure before the mends
   * - reset monitor (every run)
     - no beat or credit taken at an edge with ``rst_n`` low
     - ``transfer at cycle 22137 with rst_n low: ingress beats on streams
       0101`` (in ``resets``)
   * - ``reset_edge`` (``lookup,window,resets,reset_edge``)
     - 20 core resets falling between edges with every stream and a credit
       offered
     - ``transfer at cycle 690 with rst_n low: ingress beats on streams 1111
       (ing_valid 1111 ing_ready 1111), credit 1``
   * - ``commit`` (``ring,commit``)
     - the defect's input as written, a base read before the window moved on
       across chunk 0, 31 below kept, and a base above, 32 below or a disable
       cleared
     - ``after a commit with the job's own base: JOB[12].W3 ... reads
       00000000, expected 00000006``
   * - ``tap_park`` (``tap,tap_park,tap_trst``)
     - MBIST started, ``tck`` stopped after leaving Update-DR, then a core
       reset: ready after INIT alone, STATUS 0x01, jobs carry traffic
     - ``JOB[188].W0 just after its load ... reads ffffffff, expected
       00004008``
   * - ``tap_trst`` (same run)
     - power-up with ``tck`` stopped and ``trst_n`` low; ``trst_n`` with
       ``tck`` stopped in Shift-DR brings ``tdo`` to 0; a held start, then
       ``trst_n`` and a core reset
     - ``tdo 1 40 ns after trst_n fell with tck stopped in Shift-DR, expected
       0 in Test-Logic-Reset``
   * - ``mbist_init`` (``prune,mbist_init``)
     - the defect's input: readies low through March C- and INIT, then
       STATUS 0x03, job entries zero, new jobs carry traffic
     - ``ing_ready and crd_ready rose 128 cycles after an MBIST start during
       INIT, expected ... at least 2560``

The ``contexts`` run reloaded running jobs with their base and reused their
chunks, which the commit rule now keeps done, so it disables its jobs between
rounds. Its timeout check now holds the interface's prune window, plus 32
cycles behind the chunk ahead on the stream (16 of completion latency, 4 of
lookup and 12 of margin that the interface does not state), and each round
checks its own egress; with a job's timeout 50 ticks longer than the check's,
it fails (``set 16 ... 11 cycles after its bound``). A prune late by less than
about 25 ticks, or late while other drains keep the stream busy, passes
unseen.

CI (``make ci``) passed on the mended RTL and bench, mutants included, in
547 s.

Layouts
-------

Every top below was routed with ``make THREADS=8 top-routed`` on the slice of
release 2.0, unchanged, except r39c, which ran at four threads on the RTL
before the mends.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Flow setup SS, hold FF (ps)
     - Insertion, skew; latest slice pin (ps)
     - Hold buffers: own paths; all
     - Cells
     - Overflow after the incremental route
   * - r38
     - release 2.0
     - +55.5, +6.5
     - 379.6, 57.6; 214.4
     - 342; 1,353
     - 54,095
     - 1,553
   * - r39a
     - first mends, chains stitched by place
     - +28.9, +9.2; sign-off +26.5, +9.2
     - 353.9, 35.1; 197.4
     - 613; 1,855
     - 54,784
     - 345
   * - r39b
     - ready gates on the ports only
     - +27.7, +10.2
     - 369.7, 55.3; 211.9
     - 291; 1,498
     - 55,908
     - 779
   * - r39c
     - RTL of release 2.0, chains stitched again after the tree, window of 6
       or 3 leaves
     - +36.3, +7.0; +34.4, +7.2
     - \-
     - 121; 1,123 and 107; 1,203
     - 54,709 and 54,048
     - 1,692 and 1,064
   * - r39d
     - mended RTL, stitched again after the tree, window of 3
     - +41.6, +10.5
     - 365.6, 50.8; 208.9
     - 43; 1,375
     - 58,364
     - 2,540

What the runs showed
--------------------

- **r39a and r39b.** The worst setup paths of both were inputs into the
  ingress FIFOs' write slots, +28.9 and +27.7 ps in the flow against r38's
  +55.5 ps, so moving the reset gate onto the ports changed nothing there.
  The hold buffers on the top's own paths moved from 613 to 291 between two
  layouts whose RTL differed by two gates. Almost all of them delay scan
  shifts: 542 of r39a's hold buffers end at a scan flop's ``SI``. The chains
  were stitched by place before the tree existed, so a shift crossed between
  leaves of the tree wherever the chain did (4,513 times in r39c's build of
  release 2.0's flow), and which of those crossings needed delay depended on
  how the tree came out.
- **r39c.** ``flow/scan_restitch.tcl``, sourced by the tree stage of the top,
  follows each chain from its port, keeps the stretches around lockup
  latches, and orders the rest leaf by leaf: a serpentine over the leaf
  centres in 10 um strips, the cheapest of the next leaves taken, a leaf
  clocked later than the last one priced at 10 um plus 20 um a ps, and the
  nearest flop next inside a leaf, with arrivals read at FF. New links longer
  than 40 um get BUFx2 repeaters, and ``scan_chains.txt`` is written again.
  Crossings fell from 4,513 to 438, 36 of them into a later leaf, and the
  flop-to-flop wire from 32.5 to 18.9 mm. A window of three leaves was kept.
  The scan shift and spare checks passed.
- **r39d.** On the mended RTL the restitch leaves 395 crossings, 41 of them
  captured over 1 ps later, and 43 hold buffers on the top's own paths, 39
  from registers and 4 from slice outputs. Every slice ``clk`` pin is reached
  within 212.9 ps. The repair on the global routes added 2,866 buffers and
  673 hold buffers, more than in r39b, and the incremental route after it
  left 2,540 overflow, which the whole pass cleared; the router ended with no
  violation. The cells rose to 58,364, 10.7% above release 1.2's 52,722.

r39d's flow is the release's. Run r40 built it from a clean checkout.
