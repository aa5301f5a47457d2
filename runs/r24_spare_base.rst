r24: the release 1.1 base with spare cells, from a clean checkout, figures recorded
==================================================================================

Run r24 cloned commit 23e6911 into an empty folder, with ``build/`` linked to an
empty scratch folder, and ran::

    make THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_OPTIONS=--record signoff

It built both levels with release 1.0's RTL and flow and the spare groups of
run r23, signed off both, renewed the ``acm_slice`` and ``acm_top`` rows of
``runs/signoff.csv`` and ran the own checks, in 74 minutes (part of it beside
the sign-off of run r25). From the clone's folder the lock check found no
locked copy to compare, so it stood not applicable here; the release run r26
ran it and passed.

.. code-block:: text

   SIGNOFF PASS acm_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS acm_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   scan_shift: 4 passed, 0 failed (slice); 20 passed, 0 failed (top)
   control_outputs: 7 passed, 0 failed
   SS flat_timing: SS setup worst 48.2 ps between registers, into acm_slice 222.5 ps, out of acm_slice 133.8 ps
   FF flat_timing: FF hold worst 7.8 ps between registers, into acm_slice 67.5 ps, out of acm_slice 30.0 ps
   check_targets: PASS ir_drop_125: VDD (0.449 + 1.153) x 1.25 = 2.003%, VSS (0.230 + 1.280) x 1.25 = 1.887%, at most 3%
   check_spares: 504 spare cells in 18 groups, 7729 flops on 4 chains; 5 passed, 0 failed
   check_spares: 784 spare cells in 28 groups, 11642 flops on 4 chains; 5 passed, 0 failed

The routed DEF files of both levels equal those of the working build from which
the change of run r25 was made (sha256 ``c0fb69b6...`` for the slice and
``f36ff7c6...`` for the top).

Before and after
----------------

Release 1.0 is run r22 (the figures of run r19). Sign-off figures, worst of
the modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice r22
     - Slice r24
     - Top r22
     - Top r24
   * - Setup at SS
     - +69.4 ps
     - +53.8 ps
     - +62.4 ps
     - +69.5 ps
   * - Hold at SS, TT, FF
     - +26.1, +17.1, +8.6 ps
     - +32.3, +17.8, +7.0 ps
     - +21.3, +12.2, +5.3 ps
     - +25.8, +11.4, +2.0 ps
   * - Flat timing, setup SS and hold FF
     - \-
     - \-
     - +43.8, +9.4 ps
     - +48.2, +7.8 ps
   * - Clock insertion at SS, skew
     - 236 ps, 66 ps
     - 222 ps, 39 ps
     - 439 ps, 32 ps
     - 418 ps, 26 ps
   * - Static IR drop at the workload, VDD and VSS
     - 0.33%, 0.24%
     - 0.45%, 0.23%
     - 1.17%, 1.29%
     - 1.15%, 1.28%
   * - Both levels at 1.25 times the workload, VDD and VSS
     - \-
     - \-
     - 1.87%, 1.91%
     - 2.00%, 1.89%
   * - Power at TT, workload
     - 32.7 mW
     - 32.5 mW
     - 165.5 mW
     - 164.6 mW
   * - Cells synthesized, routed
     - 28,530, 36,896
     - 28,530, 35,418 (504 spares)
     - 42,402, 53,986
     - 40,923, 53,141 (784 spares)
   * - Utilization
     - 61.6%
     - 61.0%
     - 88.7%
     - 88.9%
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean
   * - Mutants, control mutants
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

The top's synthesis reads the slice's slow timing view, which the slice's new
layout changed, so the top synthesized to 40,923 cells (42,402 in 1.0) from the
same RTL.

Margins that the spares cost
----------------------------

* **Slice setup, +69.4 to +53.8 ps.** The worst path is the FP32 adder of lane
  2, from ``s1_subtract`` through the leading-zero count into
  ``s2_leading_zeros[3]``, 1.22 ns of data. Its launching flop sits behind the
  adder's stage 1 clock gate and is clocked 38 ps after the capturing flop,
  behind the stage 2 gate. The groups take sites in the slice's middle band,
  where the adder lanes sit, so the lanes and the gated branches of the tree
  were placed and built differently. The margin stays above every limit and
  above the flow's own figure (+48.2 ps).
* **Slice IR drop, VDD 0.33 to 0.45%.** The worst node is now the leaf buffer
  ``clkbuf_leaf_12_clk`` at the slice's west edge (1.62, 66.69 um), 3.14 mV,
  against the limit of 0.6%.
* **Top hold at FF, +5.3 to +2.0 ps.** The worst path is again an ingress
  input, ``ing_data[417]`` into the stream 3 FIFO, whose 0 ps minimum delay
  counts from the spine registers' mean clock arrival. The spine's tree, built
  around the groups, is 21 ps shallower at SS. The flow's hold repair saw +7.3
  ps at FF on its own timing and left 2.0 ps in sign-off.

The other figures moved by less than their run-to-run spread, or improved:
the top's setup margin and the slice's clock skew both did.
