r11: release build and sign-off from a clean checkout
=====================================================

Commit 052dd23 was cloned into an empty folder and built with ``make THREADS=8
slice-routed top-routed`` (11 minutes for both levels), then signed off with
``make SIGNOFF_THREADS=10 SIGNOFF_OPTIONS=--record signoff``: the slice, then
the top, then the project's own checks. The layouts came out identical to
those of run r10 (the routed DEF files of both levels compare equal), so the
flow repeats exactly with the thread count pinned.

.. code-block:: text

   SIGNOFF PASS acm_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS acm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   check_targets: 7 passed, 0 failed

Sign-off took 55 minutes for the slice and 82 minutes for the top on a shared
machine. The record check is not applicable in a run that writes
``runs/signoff.csv``, and that file, committed after this run, holds its
figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - acm_slice
     - acm_top
   * - Setup slack at SS, worst mode
     - +72.0 ps
     - +1.9 ps
   * - Hold slack at SS, TT, FF
     - +27.7, +13.2, +3.7 ps
     - +38.6, +20.2, +10.1 ps
   * - Clock latency and skew (sign-off)
     - 227 ps, 33 ps
     - 456 ps, 27 ps
   * - Power at TT, workload run (SRAMs and slices)
     - 32.4 mW (24.4 mW)
     - 165.1 mW (138.9 mW)
   * - IR drop VDD, VSS
     - 0.40%, 0.22%
     - 1.16%, 1.28%
   * - DRC violations, LVS shorts and opens
     - 0, 0, 0
     - 0, 0, 0
   * - Lines and branches covered
     - 99.7%, 98.6%
     - 99.0%, 96.3%
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 30 of 30, 17 of 20
   * - Cells synthesized, routed
     - 28,529, 33,930
     - 41,760, 64,032

The project's own checks on the same build:

.. code-block:: text

   scan_shift: 4 chains, 2029 shift cycles          4 passed, 0 failed
   scan_shift: 20 chains, 3007 shift cycles         20 passed, 0 failed
   control_outputs: 7 passed, 0 failed
   SS flat_timing: SS setup worst 12.0 ps between registers, into acm_slice 204.6 ps, out of acm_slice 51.0 ps
   FF flat_timing: FF hold worst 3.4 ps between registers, into acm_slice 67.3 ps, out of acm_slice 42.7 ps
   check_targets: PASS slice_utilization: 53.80% of the 111.024 x 166.860 um core
   check_targets: PASS channels: gaps ... 8.640 ... 8.964 um, at most 12 um
   check_targets: PASS ir_drop_125: VDD (0.398 + 1.159) x 1.25 = 1.946%, VSS (0.222 + 1.277) x 1.25 = 1.874%, at most 3%

The top's worst setup path runs from ``ing_valid[2]`` (550 ps budget) into
``g_ingress[2].u_fifo.write_slot[2]`` through five hold buffers, and meets by
1.9 ps. The flow's own extraction read +12.9 ps for the same database. Flat
timing reported the ports' own paths for information (+27.6 ps setup from the
inputs, +8.7 ps hold), since the top's sign-off judges them against the top's
own registers.

``make checks-test`` ran afterwards on the same build, and each own check
failed on its planted fault:

.. code-block:: text

   checks: the scan shift found the inverted chain
   checks: the control output check found tdo unknown
   checks: flat timing found the slow net into u_slice2
   checks: the target check found the wide channel and the mirrored slice

The testbench change of commit 64218ca came after this run, and CI ran
separately on the later commits.

With the ring check of commit 64218ca, the checks that read the testbench were
run again on the release build with ``--only bench,coverage,gatesim,mutants``
(a partial run, not a sign-off). All four passed at both levels: the slice's
mutants 28 of 30 and 19 of 20 in control logic, the top's 30 of 30 and 18 of
20. ``make ci`` on commit 85cf63a passed in 39 minutes from an empty folder
and an empty HOME (sign-off checks 1,811 s, early checks 463 s).
