r31: release 1.2, figures recorded and sign-off with --release from a clean checkout
===================================================================================

Run r31 cloned commit 8f59b52 into an empty folder, with ``build/`` linked to
an empty scratch folder, and ran on 15 cores::

    make THREADS=8 SIGNOFF_THREADS=14 SIGNOFF_OPTIONS=--record signoff
    git commit runs/signoff.csv                     # 7695e1a, release 1.2
    make THREADS=8 SIGNOFF_THREADS=14 SIGNOFF_OPTIONS=--release signoff
    make THREADS=8 handoff handoff-test checks-test

The first ``make signoff`` built both levels, signed off the slice and then
the top, renewed ``runs/signoff.csv`` and ran the own checks; it took 45
minutes (8 for both layouts). The renewed file was committed as 7695e1a, which
differs from 8f59b52 in ``runs/signoff.csv`` alone, and the second ``make
signoff`` signed off that commit in the same build folder with ``--release``,
which redid no stage of the flow: 39 minutes. The hand-off views, their check
and every fault test took 1.5 minutes.

.. code-block:: text

   SIGNOFF PASS acm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record    (--record)
   SIGNOFF PASS acm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record              (--record)
   SIGNOFF PASS acm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults            (--release)
   SIGNOFF PASS acm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                      (--release)
   scan_shift: acm_top chain 3 flop 2045 of 2911: u_mbist_control.engine_flags[0]$_SDFF_PP0_
   scan_shift: acm_top chain 3 flop 2046 of 2911: u_mbist_control.engine_flags[1]$_SDFF_PP0_
   scan_shift: 4 passed, 0 failed (slice); 20 passed, 0 failed (top)
   control_outputs: 7 passed, 0 failed
   SS flat_timing: SS setup worst 62.6 ps between registers, into acm_slice 250.0 ps, out of acm_slice 168.6 ps
   FF flat_timing: FF hold worst 10.6 ps between registers, into acm_slice 49.4 ps, out of acm_slice 43.8 ps
   check_targets: PASS flat_margins: setup +62.6 ps at SS (at least +45), hold +10.6 ps at FF (at least +5)
   check_targets: PASS hold_buffers: acm_slice 2203 (1.1: 3460, at most 2306), acm_top from its registers, SRAMs and slice outputs 260 (1.1: 840, at most 560), from ports 668 of 928
   check_targets: PASS slice_pin_latency: u_slice0/clk 182.6, u_slice1/clk 170.8, u_slice2/clk 182.6, u_slice3/clk 170.3 ps at SS, at most 212.9 (1.1)
   check_targets: 10 passed, 0 failed
   check_spares: 5 passed, 0 failed (slice); 5 passed, 0 failed (top)
   check_views: SS output_max     712 figures, worst difference +1.53 ps at scan_out[18] against clk/rise (view 1002.37, routed 1000.84 ps)
   check_views: SS 2914 passed, 0 failed
   check_views: TT 2914 passed, 0 failed
   check_views: FF 2914 passed, 0 failed
   make: the view check found the moved edges and the missing port
   checks: the scan shift found the inverted chain
   checks: the control output check found tdo unknown
   checks: flat timing found the slow net into u_slice2
   checks: the target check found the thin flat margin, the hold buffers and the late slice pin
   checks: the target check found the wide channel and the mirrored slice
   checks: the spare check found the chained spare, the lost group and the short share on both levels

Goals of each configuration, as sign-off gave them:

.. code-block:: text

   acm_slice  setup_slack_ns 0.091182 (at least 0.06)     hold_slack_ns 0.009709 (at least 0.005)
              clock_latency_ns 0.18294 (at most 0.185)    clock_skew_ns 0.023036 (at most 0.03)
              placed_cells 34051 (at most 35417)          power_mw 32.539 (recorded, no bound)
   acm_top    setup_slack_ns 0.07445 (at least 0.06)      hold_slack_ns 0.006233 (at least 0.005)
              clock_latency_ns 0.34558 (at most 0.39)     placed_cells 52722 (at most 53140)
              power_mw 164.98 (recorded, no bound)

The routed DEF files equal those that run r30 signed off (sha256
``9c18a77e...`` for the slice and ``feb87ee3...`` for the top), and every
figure of both sign-off reports equals r30's except the RTL simulation time, so
r30's comparison with release 1.1 holds for the release. The power goals are
missed and listed in ``signoff/pending`` (``slice_power``, ``top_power``),
with mutant 90 of the slice as before. The pictures and IR-drop maps in
``doc/images`` were drawn from this run's build (``make doc-pictures``, ``make
ir-maps IR_SIGNOFF=build/signoff``).
