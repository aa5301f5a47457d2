r26: release 1.1, sign-off with --release from a clean checkout
===============================================================

Run r26 cloned commit 16c2376 into an empty folder, with
``build/`` linked to an empty scratch folder, and ran::

    make THREADS=8 SIGNOFF_THREADS=14 SIGNOFF_OPTIONS=--release signoff
    make THREADS=8 handoff handoff-test checks-test

on 15 cores. ``make signoff`` built both levels, made the metal-only change,
signed off the slice and then the base top and the changed top side by side
with 7 threads each, and ran the own checks on the base and on the changed
top. ``--release`` refuses ``--record``, so the ``record`` checks compared the
figures with ``runs/signoff.csv`` of runs r24 and r25.

The run took 60 minutes: 7 for both layouts and the change, 12 for the slice's
sign-off, 39 for the two tops' side by side, 1 for the own checks on both
tops, and 2 for the hand-off views and the fault tests.

.. code-block:: text

   SIGNOFF PASS acm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS acm_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   scan_shift: 4 passed, 0 failed (slice); 20 passed, 0 failed (top), on the base and on the changed top
   control_outputs: 7 passed, 0 failed (RTL of 1.0, and the patched RTL)
   SS flat_timing: SS setup worst 48.2 ps between registers, into acm_slice 222.5 ps, out of acm_slice 133.8 ps
   FF flat_timing: FF hold worst 7.8 ps between registers, into acm_slice 67.5 ps, out of acm_slice 30.0 ps
   check_targets: PASS ir_drop_125: VDD (0.449 + 1.153) x 1.25 = 2.003%, VSS (0.230 + 1.280) x 1.25 = 1.887%, at most 3%
   check_spares: 504 spare cells in 18 groups, 7729 flops on 4 chains; 5 passed, 0 failed
   check_spares: 784 spare cells in 28 groups, 11642 flops on 4 chains; 5 passed, 0 failed
   check_views: SS output_max     712 figures, worst difference +1.26 ps at scan_out[19] against clk/rise (view 1070.49, routed 1069.23 ps)
   check_views: SS 2914 passed, 0 failed
   check_views: TT 2914 passed, 0 failed
   check_views: FF 2914 passed, 0 failed
   make: hand-off views in build/handoff
   make: the view check found the moved edges and the missing port
   checks: the scan shift found the inverted chain
   checks: the control output check found tdo unknown
   checks: flat timing found the slow net into u_slice2
   checks: the target check found the wide channel and the mirrored slice
   checks: the spare check found the chained spare, the lost group and the short share on both levels

The routed DEF files of the slice and the base top equal those of run r24
(sha256 ``c0fb69b6...`` and ``f36ff7c6...``), so the base rebuilds exactly from
committed files, and the changed top's equals run r25's (``ae3f0cc1...``).
Every figure of the three sign-off reports equals those of runs r24 and r25,
except the RTL simulation time. The top's hand-off views were written from the
changed layout, and the view check compared them with it.

The figures of release 1.1 against release 1.0 are in
`r24 <r24_spare_base.rst>`_ for the base and in `r25 <r25_eco.rst>`_ for the
change. The CI run on commit 4be072f (``.ci/run``, empty ``HOME``) passed in
9 min 48 s while this run's slice sign-off ran on the same cores.
