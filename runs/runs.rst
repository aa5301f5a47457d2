Runs
====

Each row is one run of the flow that decided something. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps of setup uncertainty.
Before the clock tree, clocks are ideal. A dash means the stage was not reached
or the figure was not measured in that run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - r01
     - acm_slice
     - synthesis, LANES 4 and 8
     - -18.7 / -24.0 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 27,532 / 30,610
     - \-
   * - r02
     - acm_slice
     - placement
     - +88.6
     - 0
     - \-
     - 0 (estimate)
     - \-
     - 30,301 + 3,926 taps
     - 58.4%
   * - r03
     - acm_top
     - placement
     - -661.9
     - -918.5
     - \-
     - 1 crowded gcell
     - \-
     - 58,210 + 6,821 taps
     - 48.2% outside the slices

   * - r04
     - acm_top
     - placement
     - -52.9
     - -1.91
     - \-
     - \-
     - \-
     - 53,829 + 6,836 taps
     - 47.9% outside the slices
   * - r05
     - acm_slice
     - routing and GDS
     - +32.7
     - 0
     - +5.9 (FF)
     - 0
     - 0 (router)
     - 34,676
     - 60.2%

   * - r06
     - acm_top
     - routing and GDS
     - +4.4
     - 0
     - +9.2 (FF)
     - 0
     - 0 (router)
     - 55,382
     - 88.8% (48.3% outside the slices)
   * - r07
     - acm_top
     - detailed routing, stopped
     - +55.9
     - 0
     - +5.5 (FF)
     - 0
     - 2 (router)
     - 52,514
     - 88.7%

   * - r08
     - both
     - GDS and sign-off
     - +44.9 / +26.9
     - 0 / 0
     - +6.4 / +10.3 (FF)
     - 0 / 0
     - 0 / 0 (router)
     - 34,213 / 57,008
     - 60.0% / 89.1%

   * - r09
     - both
     - GDS
     - +35.8 / +32.0
     - 0 / 0
     - +9.5 / +8.2 (FF)
     - 0 / 0
     - 0 / 0 (router)
     - 33,844 / 62,530
     - 60.2% / 89.4%
   * - r10
     - both
     - GDS, sign-off of the top without a slice run
     - +49.5 / +12.9
     - 0 / 0
     - +7.2 / +9.4 (FF)
     - 0 / 0
     - 0 / 0 (router)
     - 33,930 / 64,032
     - 60.3% / 89.5%
   * - r11
     - both
     - GDS and sign-off, release
     - +72.0 / +1.9 (sign-off)
     - 0 / 0
     - +3.7 / +10.1 (FF, sign-off)
     - 0 / 0
     - 0 / 0 (sign-off)
     - 33,930 / 64,032
     - 60.3% / 89.5%
   * - r12
     - both
     - synthesis with every module kept, and flat
     - \-
     - \-
     - \-
     - \-
     - \-
     - 28,529 / 41,760 flat (30,528 / 43,103 kept)
     - \-
   * - r13
     - both
     - bench, coverage, mutants and gatesim (no layout)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r14
     - both
     - GDS, sign-off of the top's slack
     - +57.5 / +34.3 (flow); top +55.6 (sign-off)
     - 0 / 0
     - +8.1 / +5.3 (FF, flow); top +5.0 (sign-off)
     - 0 / 0
     - 0 / 0 (router)
     - 36,896 / 55,028
     - 61.6% / 88.8%
   * - r15
     - both
     - GDS, sign-off of both levels' slack
     - +69.4 / +62.4 (sign-off)
     - 0 / 0
     - +8.6 / +5.3 (FF, sign-off)
     - 0 / 0
     - 0 / 0 (router)
     - 36,896 / 53,986
     - 61.6% / 88.7%
   * - r16
     - acm_top
     - global route, stopped by congestion
     - \-
     - \-
     - \-
     - 155% near (47.9, 133.4) um
     - \-
     - \-
     - \-
   * - r17
     - acm_top
     - GDS
     - +38.7 (flow)
     - 0
     - +10.2 (FF, flow)
     - 0
     - 0 (router)
     - 54,060
     - 88.7%
   * - r18
     - both
     - bench, prune run traffic (no layout)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r19
     - both
     - clean build, GDS and sign-off, figures recorded
     - +69.4 / +62.4 (sign-off)
     - 0 / 0
     - +8.6 / +5.3 (FF, sign-off)
     - 0 / 0
     - 0 / 0 (sign-off)
     - 36,896 / 53,986
     - 61.6% / 88.7%
   * - r20
     - acm_slice
     - mutant 90, equivalence and model checks (no layout)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r21
     - both
     - clean build, GDS and sign-off with --release (624028f)
     - +69.4 / +62.4 (sign-off)
     - 0 / 0
     - +8.6 / +5.3 (FF, sign-off)
     - 0 / 0
     - 0 / 0 (sign-off)
     - 36,896 / 53,986
     - 61.6% / 88.7%
   * - r22
     - both
     - clean build, GDS and sign-off with --release, release 1.0 (58c5f5e)
     - +69.4 / +62.4 (sign-off)
     - 0 / 0
     - +8.6 / +5.3 (FF, sign-off)
     - 0 / 0
     - 0 / 0 (sign-off)
     - 36,896 / 53,986
     - 61.6% / 88.7%
   * - r23
     - acm_top
     - global route with spare cells, stopped twice
     - -103.3 / -43.7 (placement)
     - \-
     - \-
     - 466 / 276 gcell edges
     - \-
     - 54,134 / 54,155 (756 / 812 spares)
     - 48.8% / 48.9% outside the slices
   * - r24
     - both
     - clean build, GDS and sign-off of the 1.1 base with spares, figures recorded (23e6911)
     - +53.8 / +69.5 (sign-off)
     - 0 / 0
     - +7.0 / +2.0 (FF, sign-off)
     - 0 / 0
     - 0 / 0 (sign-off)
     - 35,418 / 53,141
     - 61.0% / 88.9%
   * - r25
     - acm_top
     - metal-only change on spares, sign-off of the changed top, figures recorded
     - +69.3 (sign-off)
     - 0
     - +2.0 (FF, sign-off)
     - 0
     - 0 (sign-off)
     - 53,141, 33 spares used
     - 88.9%
   * - r26
     - both
     - clean build, GDS, change and sign-off with --release, release 1.1 (16c2376)
     - +53.8 / +69.5 / +69.3 (sign-off, changed top last)
     - 0 / 0 / 0
     - +7.0 / +2.0 / +2.0 (FF, sign-off)
     - 0 / 0 / 0
     - 0 / 0 / 0 (sign-off)
     - 35,418 / 53,141 / 53,141
     - 61.0% / 88.9% / 88.9%
   * - r27
     - both
     - release 1.1 rebuilt (16c2376), clock report, hold buffers by source, power and slack
     - +69.5 (top, sign-off)
     - \-
     - +2.0 (top, FF, sign-off)
     - \-
     - \-
     - 35,418 / 53,141
     - 61.0% / 88.9%
   * - r28
     - acm_slice
     - clock tree and hold repair, 19 runs to GDS or tree
     - +81.0 (r28l, flow)
     - 0
     - +8.3 (r28l, FF, flow)
     - 0
     - 0 (router)
     - 34,051 (r28l)
     - 60.4%
   * - r29
     - acm_top
     - clock tree and hold repair, 10 runs, 5 stopped at global route after repair
     - +62.6 (r29h, flow)
     - 0
     - +10.1 (r29h, FF, flow)
     - 0
     - 0 (router)
     - 52,722 (r29h)
     - 88.7%
   * - r30
     - both
     - sign-off of r28l and r29h in the working build
     - +91.2 / +74.5 (sign-off)
     - 0 / 0
     - +9.7 / +6.2 (FF, sign-off)
     - 0 / 0
     - 0 / 0 (sign-off)
     - 34,051 / 52,722
     - 60.4% / 88.7%
   * - r31
     - both
     - clean build, GDS, figures recorded and sign-off with --release, release 1.2
     - +91.2 / +74.5 (sign-off)
     - 0 / 0
     - +9.7 / +6.2 (FF, sign-off)
     - 0 / 0
     - 0 / 0 (sign-off)
     - 34,051 / 52,722
     - 60.4% / 88.7%
   * - r32
     - both
     - release 1.2's routed layouts timed at 1.000 ns
     - -30.0 / -48.4 (flow), -48.4 flat
     - -0.79 / -0.85
     - +9.9 / +6.6 (FF, flow)
     - \-
     - \-
     - 33,547 / 51,938
     - \-
   * - r33
     - acm_slice
     - routed at 1.000 ns, the tree's skew bound
     - +30.3 to +54.8
     - 0
     - +5.6 to +9.0 (FF)
     - 0
     - 0
     - 34,681 to 35,087
     - \-
   * - r34
     - both
     - routed at 1.000 ns and signed off in the working build (r34b, r34h)
     - +39.3 / +9.3 (sign-off)
     - 0 / 0
     - +9.5 / +9.1 (FF, sign-off)
     - 0 / 0
     - 0 / 0 (sign-off)
     - 34,768 / 54,620
     - 61.0% / 88.8%
   * - r35
     - acm_top
     - routed at 1.000 ns: hold repair on the extracted layout (r35c; r35a and
       r35b rejected)
     - +24.6
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 55,879
     - 88.9%
   * - r36
     - both
     - release 2.0 build from a clean checkout, signed off with --record and
       --release (not signed off: the slice's insertion goal)
     - +39.3 / +24.6 (sign-off)
     - 0 / 0
     - +9.5 / +6.4 (FF, sign-off)
     - 0 / 0
     - 0 / 0 (sign-off)
     - 34,768 / 55,879
     - 61.0% / 88.9%
   * - r37
     - both
     - the slice's tree with BUFx16f and BUFx24 (r37b; r37a rejected), and the
       top on it
     - +34.3 / +55.5
     - 0 / 0
     - +9.2 / +6.5 (FF)
     - 0 / 0
     - 0 / 0
     - 35,296 / 54,095
     - \-
   * - r38
     - both
     - release 2.0 from a clean checkout: SIGNOFF PASS with --record and
       --release
     - +41.6 / +58.5 (sign-off)
     - 0 / 0
     - +9.2 / +5.6 (FF, sign-off)
     - 0 / 0
     - 0 / 0 (sign-off)
     - 35,296 / 54,095
     - \-
   * - r39
     - acm_top
     - routed on the repaired RTL, chains stitched by place (r39a, r39b) and
       again after the tree (r39c on release 2.0's RTL, r39d)
     - +28.9, +27.7, +34.4, +41.6
     - 0
     - +9.2, +10.2, +7.2, +10.5 (FF)
     - 345, 779, 1,064, 2,540 after the incremental pass; 0 after the whole
     - 0
     - 54,784, 55,908, 54,048, 58,364
     - \-
   * - r40
     - both
     - release 2.1 from a clean checkout: r40a failed electrical (one pin's
       slew), r40b SIGNOFF PASS with --record and --release
     - +41.6 / +44.1 (sign-off)
     - 0 / 0
     - +9.2 / +10.8 (FF, sign-off)
     - 0 / 0
     - 0 / 0 (sign-off)
     - 35,296 / 58,364
     - \-
   * - r41
     - both
     - release 2.2 from a clean checkout, the top's commit of a running job
       mended: SIGNOFF PASS with --record and --release
     - +41.6 / +31.2 (sign-off)
     - 0 / 0
     - +9.2 / +6.0 (FF, sign-off)
     - 0 / 0
     - 0 / 0 (sign-off)
     - 35,296 / 57,090
     - \-

Records: `r01 lanes <r01_lanes.rst>`_, `r02 slice placement <r02_slice_place.rst>`_,
`r03 top placement <r03_top_place.rst>`_,
`r04 top placement <r04_top_place.rst>`_, `r05 slice routed <r05_slice_route.rst>`_,
`r06 top routed <r06_top_route.rst>`_, `r07 top grid <r07_top_grid.rst>`_,
`r08 clean build and sign-off <r08_final_build.rst>`_,
`r09 frozen outline <r09_frozen_outline.rst>`_, `r10 port buffers <r10_port_buffers.rst>`_,
`r11 release <r11_release.rst>`_, `r12 planned size <r12_planned_size.rst>`_,
`r13 mutant survivors and MBIST <r13_mutants_mbist.rst>`_,
`r14 to r17 top clock <r14_top_clock.rst>`_, `r18 prune traffic <r18_prune_traffic.rst>`_,
`r19 clean build and recorded figures <r19_record.rst>`_,
`r20 mutant 90 <r20_mutant90.rst>`_, `r21 and r22 release 1.0 <r21_release.rst>`_,
`r23 spare placement <r23_spare_placement.rst>`_, `r24 spare base <r24_spare_base.rst>`_,
`r25 metal-only change <r25_eco.rst>`_, `r26 release 1.1 <r26_release.rst>`_,
`r27 release 1.1 measured again <r27_baseline.rst>`_, `r28 slice clock <r28_slice_clock.rst>`_,
`r29 top clock <r29_top_clock.rst>`_, `r30 sign-off of the 1.2 layouts <r30_signoff.rst>`_,
`r31 release 1.2 <r31_release.rst>`_,
`r32 release 1.2 at 1 GHz <r32_grade_baseline.rst>`_,
`r33 the slice at 1 GHz <r33_slice_grade.rst>`_,
`r34 slews, outputs and the top at 1 GHz <r34_grade_layout.rst>`_,
`r35 the top's last hold misses <r35_top_hold.rst>`_,
`r36 the 1 GHz grade from a clean checkout <r36_grade_release.rst>`_,
`r37 the slice's clock tree with stronger buffers <r37_slice_tree.rst>`_,
`r38 release 2.0 <r38_release.rst>`_,
`r39 the top's repairs and its scan chains stitched after the tree <r39_top_repairs.rst>`_,
`r40 release 2.1 <r40_release.rst>`_, `r41 release 2.2 <r41_release.rst>`_.
From r08 on the slice figure comes first.
