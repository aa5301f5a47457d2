r38: release 2.0 from a clean checkout
======================================

Run r38 cloned commit 2a70821 into an empty folder, linked ``build/`` to an
empty folder, and ran::

    make THREADS=8 SIGNOFF_THREADS=14 SIGNOFF_OPTIONS=--record signoff

It renewed ``runs/signoff.csv``, committed as 731b91d, the release commit.
The same build folder, checked out at 731b91d, then ran::

    make THREADS=8 SIGNOFF_THREADS=14 SIGNOFF_OPTIONS=--release signoff
    make THREADS=8 handoff handoff-test checks-test

The routed DEF files of both levels equal, byte for byte, those of the working
build of run r37b, on which the timing at 1.111 ns and the SLVT count below
were made.

Verdicts
--------

With ``--record``:

.. code-block:: text

   SIGNOFF PASS acm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS acm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   acm_slice goals: setup_slack_ns 0.041632, hold_slack_ns 0.009163, clock_latency_ns 0.18358 (at most 0.185),
                    clock_skew_ns 0.028499 (at most 0.03), power_mw 36.216 (at most 37.96), die area 19130
   acm_top goals:   lane_efficiency 0.99469, setup_slack_ns 0.058509, hold_slack_ns 0.00558,
                    clock_latency_ns 0.3791 (at most 0.39), power_mw 184.16 (at most 192.5)

With ``--release``:

.. code-block:: text

   SIGNOFF PASS acm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``--release`` allows no failed or pending check; the record check passed at
both levels, so the release build repeated the ``--record`` build's figures.
The own checks of the release run gave the same results as those below.

The project's own checks (``make checks``, part of ``make signoff``), from
the ``--record`` run:

.. code-block:: text

   scan_shift: 20 passed, 0 failed
   control_outputs: 7 passed, 0 failed
   SS flat_timing: SS setup worst 34.3 ps between registers, into acm_slice 188.3 ps, out of acm_slice 184.9 ps
   FF flat_timing: FF hold worst 9.2 ps between registers, into acm_slice 62.7 ps, out of acm_slice 27.0 ps
   check_targets: PASS slvt_share: acm_slice 1.3% of 35296 cells (L 4496 R 30347 SL 453), acm_top 0.9% of 54095 cells (L 12611 R 40972 SL 512), at most 35%
   check_targets: PASS ir_drop_125: VDD (0.297 + 1.295) x 1.25 = 1.990%, VSS (0.310 + 1.427) x 1.25 = 2.171%, at most 3%
   check_targets: PASS flat_margins: setup +34.3 ps at SS (at least +15), hold +9.2 ps at FF (at least +5)
   check_targets: FAIL hold_buffers: acm_slice 2471 (1.2: 2203, at most 2754), acm_top from its registers, SRAMs and slice outputs 342 (1.2: 260, at most 325), from ports 1011 of 1353
   check_targets: PASS flow_hold: acm_slice flow +9.2 ps, sign-off +9.2 ps (func), +0.0 ps, acm_top flow +6.5 ps, sign-off +5.6 ps (func), +0.9 ps, flow at most 2 ps above sign-off
   check_targets: FAIL slice_pin_latency: u_slice0/clk 214.4, u_slice1/clk 205.3, u_slice2/clk 212.3, u_slice3/clk 201.3 ps at SS, at most 212.9 (1.1)
   check_targets: 9 passed, 2 failed

The other six items of the target check (slice utilization and outline,
channels, pin sides, slice orientation) passed. The target check stops
``make checks`` when it fails, so the spare check, which comes after it, was
run on its own in the same build (``make check-spares``): 5 passed, 0 failed (784 spares, 1.45% of 54,095
placed cells, worst reach 25.9 um).

The slice pin latency item holds the top's tree to the slices' ``clk`` pins
to release 1.1's 212.9 ps at SS. The slice's faster tree of run r37 puts its
flops 166.3 ps behind the pin instead of 181.4 ps, and the top's tree, which
meets the slices' flops with the spine's, asks the pins that much later:
``u_slice0`` at 214.4 ps. One attempt after the release (r38a, not released)
asked the slice pins 20 ps later for routing instead of 24 ps, in a build
folder of its own from run r38's top placement (``make THREADS=8
top-routed``). Its global routing after the repair ended with overflow, 10,856
after the incremental pass and not cleared by the whole pass, at the spine's
east edge beside ``u_slice2``'s upper pins (x 45 to 49 um, y 141 to 154 um),
where release 1.2's top runs overflowed too (run r29). The stage stopped
there, so the attempt gave no timing.

Hand-off
--------

``make handoff`` wrote both levels' views and checked the top's abstract and
timing model against the routed top: 2,914 figures passed at each of SS, TT
and FF, the worst difference 1.47 ps (``ring_out_data[31]``, output delay at
SS). ``make handoff-test`` found the moved edges and the missing port, and
``make checks-test`` found every planted fault of the scan shift, control
output, flat timing, target and spare checks.

Figures against release 1.2
---------------------------

Release 1.2's figures come from its release run r31, at 1.111 ns, and its
clock network power from a rebuild of 7695e1a signed off with sign-off's
power check alone (``--only power``), which gave run r31's totals: 32.539 mW
for the slice and 34.824 mW for the top without its slices.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.2
     - Slice 2.0
     - Top 1.2
     - Top 2.0
   * - Setup at SS (sign-off; flow)
     - +91.2; +81.0 ps
     - +41.6; +34.3 ps
     - +74.5; +62.6 ps
     - +58.5; +55.5 ps
   * - Hold at FF (sign-off; flow)
     - +9.7; +9.9 ps
     - +9.2; +9.2 ps
     - +6.2; +6.4 ps
     - +5.6; +6.5 ps
   * - Flat timing, setup SS, hold FF
     - \-
     - \-
     - +62.6, +10.6 ps
     - +34.3, +9.2 ps
   * - Clock insertion at SS (sign-off), skew
     - 182.9, 23.0 ps
     - 183.6, 28.5 ps
     - 345.6, 35.2 ps
     - 379.1 ps; 57.6 ps in the own clock report
   * - Port skew, worst corner (limit 55.6 ps in 1.2, 50.0 ps in 2.0)
     - 11.0 ps
     - 12.9 ps
     - 23.3 ps
     - 12.6 ps
   * - Hold buffers by source at FF
     - 2,203
     - 2,471
     - 260 own paths and slices, 668 ports
     - 342 own paths and slices, 1,011 ports
   * - Cells routed
     - 34,051
     - 35,296
     - 52,722
     - 54,095
   * - SLVT share (the clock trees only)
     - 1.3%
     - 1.3%
     - 0.7%
     - 0.9%
   * - Power at the TT workload; clock network (the top's own)
     - 32.539 mW; 1.976 mW
     - 36.216 mW; 2.282 mW
     - 164.98 mW; 5.579 mW
     - 184.16 mW; 6.563 mW
   * - IR drop at the workload, VDD, VSS
     - 0.31%, 0.23%
     - 0.30%, 0.31%
     - 1.16%, 1.28%
     - 1.30%, 1.43%
   * - Both levels at 1.25 times the workload, VDD, VSS (own check)
     - \-
     - \-
     - 1.84%, 1.89%
     - 1.99%, 2.17%
   * - LVS
     - 0 of 34,552 nets open
     - 0 of 35,773 nets open
     - 0 of 54,027 nets open
     - 0 of 55,392 nets open, 1,468 of 1,468 port labels
   * - Coverage, lines and branches; mutants, all and control
     - 99.7%, 99.0%; 28 of 30, 19 of 20
     - 99.7%, 99.0%; 28 of 30, 19 of 20
     - 99.0%, 96.4%; 30 of 30, 18 of 20
     - 99.1%, 96.5%; 30 of 30, 18 of 20

Scaled by 1000/900, release 1.2's clock networks would draw 2.196 and 6.199 mW
at 1 GHz, against 2.282 and 6.563 mW; the slice's stronger tree buffers and the
top's later tree account for the rest.

Threshold flavours by unit
--------------------------

``make vt-share`` on the same layouts. SLVT is used by the clock trees alone;
the count leaves out the spare cells, which the sign-off cell counts include.

.. code-block:: text

   acm_slice
   unit                           cells     RVT     LVT    SLVT SLVT_pct
   clock tree                       453       0       0     453   100.0
   ports                           1394    1108     286       0     0.0
   u_accumulate                    8424    6871    1553       0     0.0
   u_context                      11369   10406     963       0     0.0
   u_core_reset_sync                  7       2       5       0     0.0
   u_drain                         4865    4467     398       0     0.0
   u_egress_gate                     35      12      23       0     0.0
   u_issue                         5045    4008    1037       0     0.0
   u_mbist                          432     431       1       0     0.0
   u_registers                     1849    1662     187       0     0.0
   u_ring_reset_sync                  9       5       4       0     0.0
   u_station                        910     871      39       0     0.0
   level                          34792   29843    4496     453     1.3

   acm_top
   unit                           cells     RVT     LVT    SLVT SLVT_pct
   clock tree                       512       0       0     512   100.0
   g_ingress[*]                   13391   10384    3007       0     0.0
   ports                           1085     357     728       0     0.0
   u_core_reset_sync                  9       4       5       0     0.0
   u_crossbar                     10096    5919    4177       0     0.0
   u_directory_mbist                197     195       2       0     0.0
   u_egress                       16797   13531    3266       0     0.0
   u_job_mbist                      170     166       4       0     0.0
   u_lookup                        4981    4363     618       0     0.0
   u_mbist_control                   38      35       3       0     0.0
   u_prune_timeout                  682     516     166       0     0.0
   u_registers                     1763    1552     211       0     0.0
   u_ring_reset_sync                  9       7       2       0     0.0
   u_station                        924     887      37       0     0.0
   u_table_access                  2425    2047     378       0     0.0
   u_tap                            232     225       7       0     0.0
   level                          53311   40188   12611     512     1.0

The 2.0 layouts at 1.111 ns
---------------------------

``make THREADS=2 period-timing PERIOD_SDC_COMMIT=7695e1a`` timed the routed
levels with release 1.2's constraints, setup at SS and hold at FF, with the
flow's timer, at each level and flat. No endpoint fails in any class:

.. code-block:: text

   acm_slice  SS setup +145.3 ps   FF hold +9.2 ps
   acm_top    SS setup +166.3 ps   FF hold +6.5 ps
   flat       SS setup +145.3 ps between registers   FF hold +9.2 ps between registers

This covers the block's side only: the mean clock arrival at the top's port
registers moved (``clk`` 380, 293 and 246 ps at SS, TT and FF, against 336,
251 and 205 ps in release 1.2), so a chip re-times its side with release
2.0's own views (integration notes, "Release 2.0 at the chip").
