r30: sign-off of the release 1.2 layouts in the working build
==============================================================

Run r30 signed off the layouts of runs r28l and r29h in the working build with
``make THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_OPTIONS=--record signoff``, before
the power goals were listed as missed. The routed DEF files equal those that
the release run rebuilt from a clean checkout (sha256 ``9c18a77e...`` for the
slice and ``feb87ee3...`` for the top). The figures it wrote to
``runs/signoff.csv`` were not kept; the release run recorded them again.

.. code-block:: text

   SIGNOFF FAIL acm_slice (not signed off): 27 passed; failed: goals
           fail power_mw: 32.539 (at most 32.5)
   SIGNOFF FAIL acm_top (not signed off): 27 passed; failed: levels, goals
           fail acm_slice: build/signoff/acm_slice/report.json says FAIL
           fail power_mw: 164.98 (at most 164.6)

Every other check passed at both levels, and so did every goal but power. The
own checks, run by ``make checks`` on the same build, all passed:

.. code-block:: text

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

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures are those of runs r26 and r27.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.1
     - Slice 1.2
     - Top 1.1
     - Top 1.2
   * - Setup at SS, sign-off (flow)
     - +53.8 ps (+48.2)
     - +91.2 ps (+81.0)
     - +69.5 ps (+60.4)
     - +74.5 ps (+62.6)
   * - Hold at SS, TT, FF, sign-off
     - +32.3, +17.8, +7.0 ps
     - +31.0, +19.2, +9.7 ps
     - +25.8, +11.4, +2.0 ps
     - +29.7, +17.7, +6.2 ps
   * - Hold at FF, flow's final report
     - +7.8 ps
     - +9.9 ps
     - +7.3 ps
     - +6.4 ps
   * - Flat timing, setup SS and hold FF
     - \-
     - \-
     - +48.2, +7.8 ps
     - +62.6, +10.6 ps
   * - Insertion at SS (sign-off), skew
     - 222 ps, 39 ps
     - 182.9 ps, 23.0 ps
     - 418 ps, 26 ps
     - 345.6 ps (``ring_clk``; ``clk`` 336.3 ps), 35.2 ps
   * - Insertion at SS and skew, own clock report
     - 223.5 ps, 40.0 ps
     - 184.9 ps, 23.7 ps
     - 418.9 ps, 28.6 ps
     - 335.7 ps, 36.6 ps
   * - Slice clk pins at SS, own clock report
     - \-
     - \-
     - 204.8 to 212.9 ps
     - 170.3 to 182.6 ps
   * - Hold buffers (own paths and slices; ports)
     - 3,460 (2,749; 711)
     - 2,203 (1,541; 662)
     - 1,622 (840; 782)
     - 928 (260; 668)
   * - Routed cells
     - 35,418
     - 34,051
     - 53,141
     - 52,722
   * - Power at TT, workload; clock network
     - 32.474 mW; 1.873 mW
     - 32.539 mW; 1.976 mW
     - 164.6 mW; 5.430 mW
     - 164.98 mW; 5.579 mW
   * - SLVT share
     - 0%
     - 1.3% (450 cells)
     - 0%
     - 0.7% (375 cells)
   * - Static IR drop at the workload, VDD and VSS
     - 0.45%, 0.23%
     - 0.31%, 0.23%
     - 1.15%, 1.28%
     - 1.16%, 1.28%
   * - Mutants, control mutants
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

The top's clock network power counts its own tree; each slice's is in the
slice's column. The top's power counts each slice at the slice's own figure,
so 0.26 mW of the top's 0.38 mW over release 1.1 is the slices'. The
survivors are the mutants of release 1.1: 9, 18 and 90 at the slice, 104 and
106 at the top, settled as run r13 records, and mutant 90 still listed in
``signoff/pending``.

Sign-off's insertion is the later of a level's clocks' mean arrivals. At the
top that is now ``ring_clk``'s (345.6 ps); ``clk``'s is 336.3 ps, where the
clock report's mean of the ``clk`` flops reads 335.7 ps.
