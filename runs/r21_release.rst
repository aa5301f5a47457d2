r21 and r22: release 1.0, sign-off with --release from a clean checkout
=====================================================================

Each release run cloned its commit into an empty folder, with ``build/``
linked to an empty scratch folder, and ran::

    make THREADS=8 SIGNOFF_THREADS=14 SIGNOFF_OPTIONS=--release signoff
    make THREADS=8 handoff handoff-test checks-test

on 15 otherwise idle cores. ``--release`` refuses ``--record``, so the
``record`` check compared the run's figures with ``runs/signoff.csv`` of run
r19.

Run r21, commit 624028f
-----------------------

The first run took 57 minutes for the layouts and sign-off (6 for both
layouts, 15 for the slice's sign-off, 35 for the top's, 1 for the own checks)
and 2 minutes for the hand-off views and the fault tests.

.. code-block:: text

   SIGNOFF PASS acm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       25 of 25 items passed, 0 s      (acm_top)
   scan_shift: 4 passed, 0 failed (slice); 20 passed, 0 failed (top)
   control_outputs: 7 passed, 0 failed
   SS flat_timing: SS setup worst 43.8 ps between registers, into acm_slice 207.2 ps, out of acm_slice 183.1 ps
   FF flat_timing: FF hold worst 9.4 ps between registers, into acm_slice 67.8 ps, out of acm_slice 23.6 ps
   check_targets: PASS ir_drop_125: VDD (0.326 + 1.167) x 1.25 = 1.866%, VSS (0.236 + 1.288) x 1.25 = 1.905%, at most 3%
   check_targets: 7 passed, 0 failed
   check_views: SS 2914 passed, 0 failed
   check_views: TT 2914 passed, 0 failed
   check_views: FF 2914 passed, 0 failed
   make: hand-off views in build/handoff
   make: the view check found the moved edges and the missing port
   checks: the scan shift found the inverted chain
   checks: the control output check found tdo unknown
   checks: flat timing found the slow net into u_slice2
   checks: the target check found the wide channel and the mirrored slice

The routed DEF files of both levels equal those of run r19, and the GDS files
differ only in their date records (BGNLIB and BGNSTR). Every figure of both
sign-off reports equals run r19's, except the RTL simulation time.

Run r22, commit 58c5f5e, the release
------------------------------------

Commit 58c5f5e adds to 624028f the row ``mutant90`` of ``signoff/pending``
(the project's own key), the proof task ``snapshot_open`` of run r20, and
documents. Its run took 55 minutes for the layouts and sign-off (7 for both
layouts, 18 for the slice's sign-off, 29 for the top's, 1 for the own checks)
and 2 minutes for the hand-off views and the fault tests. Its lines are those
of run r21, word for word, apart from the times:

.. code-block:: text

   SIGNOFF PASS acm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   check_views: SS setup          749 figures, worst difference -3.19 ps at egr_ready[0] against clk/rise (view -11.24, routed -8.05 ps)
   check_views: TT setup          749 figures, worst difference -0.97 ps at egr_ready[0] against clk/rise (view -24.01, routed -23.04 ps)

Its routed DEF files equal those of runs r19 and r21, and every figure of its
sign-off reports equals run r19's, apart from the RTL simulation time. The
``gatesim`` check ran ``+test=mbist_fault`` on the synthesized and the final
netlist of each level from four starts, and every run passed. The own-key row
of ``signoff/pending`` did not stop ``--release``.

``.ci/run`` on a clean checkout of 58c5f5e, with an empty build folder and an
empty ``HOME``, passed in 8 min 21 s on 15 cores; the top's mutant lane ended
last, at 501 s.

Figures before and after the closure work
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r11, acm_slice
     - r22, acm_slice
     - r11, acm_top
     - r22, acm_top
   * - Verdict, sign-off
     - PASS
     - PASS (--release)
     - PASS
     - PASS (--release)
   * - Setup slack at SS
     - +72.0 ps
     - +69.4 ps
     - +1.9 ps
     - +62.4 ps
   * - Hold slack at SS, TT, FF
     - +27.7, +13.2, +3.7 ps
     - +26.1, +17.1, +8.6 ps
     - +38.6, +20.2, +10.1 ps
     - +21.3, +12.2, +5.3 ps
   * - Flat setup / hold between registers
     - \-
     - \-
     - +12.0 / +3.4 ps
     - +43.8 / +9.4 ps
   * - Clock latency and skew at SS
     - 227 ps, 33 ps
     - 236 ps, 66 ps
     - 456 ps, 27 ps
     - 439 ps, 32 ps
   * - Hold buffers
     - \-
     - \-
     - 10,326
     - 1,934
   * - Cells synthesized / routed
     - 28,529 / 33,930
     - 28,530 / 36,896
     - 41,760 / 64,032
     - 42,402 / 53,986
   * - Power at TT, workload (SRAMs, slices)
     - 32.4 mW (24.4)
     - 32.7 mW (24.4)
     - 165.1 mW (138.9)
     - 165.5 mW (140.0)
   * - IR drop VDD, VSS
     - 0.40%, 0.22%
     - 0.33%, 0.24%
     - 1.16%, 1.28%
     - 1.17%, 1.29%
   * - DRC violations, LVS shorts and opens
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - Lines and branches covered
     - 99.7%, 98.6%
     - 99.7%, 99.0%
     - 99.0%, 96.3%
     - 99.0%, 96.4%
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 30 of 30, 17 of 20
     - 30 of 30, 18 of 20

Not run
-------

- The SBY proofs are run by hand (run r20), not in these runs.
- Flat timing at TT: the flat check times SS and FF only.
