r36: the 1 GHz grade from a clean checkout
==========================================

Run r36 cloned commit a36011f into an empty folder, linked ``build/`` to an
empty folder, and ran::

    make THREADS=8 SIGNOFF_THREADS=14 SIGNOFF_OPTIONS=--record signoff

It renewed ``runs/signoff.csv``, committed as 249b3c1. The same build folder,
checked out at 249b3c1, then ran::

    make THREADS=8 SIGNOFF_THREADS=14 SIGNOFF_OPTIONS=--release signoff
    make THREADS=8 handoff handoff-test checks-test

Run r38 replaced this build as release 2.0, after the slice's tree took
stronger buffers (run r37); the figures here are those of run r34b's slice.

The routed DEF files of both levels equal, byte for byte, those of the working
build from which runs r35c and the timing at 1.111 ns below were made.

Verdicts
--------

With ``--record``:

.. code-block:: text

   SIGNOFF OPEN acm_slice (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN acm_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

The slice's open goal is its clock insertion (``fail clock_latency_ns: 0.19855
(at most 0.185)``, listed in ``signoff/pending``); the top's levels check reads
the slice's verdict (``fail acm_slice: ... says OPEN``). Every goal of the top
passed:

.. code-block:: text

   goals lane_efficiency   0.99469 (at least 0.9)
   goals setup_slack_ns    0.024626 (at least 0.02)
   goals hold_slack_ns     0.006393 (at least 0.005)
   goals clock_latency_ns  0.36997 (at most 0.39)
   goals power_mw          183.55 (at most 192.5)

With ``--release``:

.. code-block:: text

   SIGNOFF FAIL acm_slice (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL acm_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

   acm_slice  FAIL goals   fail clock_latency_ns: 0.19855 (at most 0.185) [open: ...]
   acm_top    FAIL levels  fail acm_slice: build/signoff/acm_slice/report.json says FAIL
   acm_slice  PASS record  24 of 24 items passed
   acm_top    PASS record  25 of 25 items passed

``--release`` allows no pending row, so the slice's listed insertion goal
fails, and the top's levels check with it. Every other check passed at both
levels, the recorded figures among them, so the release build repeated the
``--record`` build's figures. The target check failed again on the top's
hold buffers (374 against 325), as in the ``--record`` run.

The project's own checks (``make checks``, part of ``make signoff``):

.. code-block:: text

   scan_shift: 20 passed, 0 failed
   control_outputs: 7 passed, 0 failed
   SS flat_timing: SS setup worst 27.2 ps between registers, into acm_slice 171.1 ps, out of acm_slice 117.5 ps
   FF flat_timing: FF hold worst 9.1 ps between registers, into acm_slice 53.7 ps, out of acm_slice 35.7 ps
   check_targets: PASS ir_drop_125: VDD (0.328 + 1.293) x 1.25 = 2.026%, VSS (0.303 + 1.425) x 1.25 = 2.160%, at most 3%
   check_targets: PASS flat_margins: setup +27.2 ps at SS (at least +15), hold +9.1 ps at FF (at least +5)
   check_targets: FAIL hold_buffers: acm_slice 2137 (1.2: 2203, at most 2754), acm_top from its registers, SRAMs and slice outputs 374 (1.2: 260, at most 325), from ports 1055 of 1429
   check_targets: PASS flow_hold: acm_slice flow +9.4 ps, sign-off +9.5 ps (func), -0.1 ps, acm_top flow +6.7 ps, sign-off +6.4 ps (func), +0.3 ps, flow at most 2 ps above sign-off
   check_targets: 10 passed, 1 failed

The target check stops ``make checks`` when it fails, so the spare check,
which comes after it, was run on its own in the same build (``make
check-spares``): 5 passed, 0 failed (784 spares, 1.40% of 55,879 placed
cells, worst reach 25.9 um).

Hand-off
--------

``make handoff`` wrote both levels' views and checked the top's abstract and
timing model against the routed top: 2,914 figures passed at each of SS, TT
and FF, the worst difference 1.41 ps (``scan_out[0]``, output delay at SS).
``make handoff-test`` found the moved edges and the missing port, and ``make
checks-test`` found every planted fault of the scan shift, control output,
flat timing, target and spare checks.

Figures against release 1.2
---------------------------

Release 1.2's figures come from its release run r31, at 1.111 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.2
     - Slice 2.0
     - Top 1.2
     - Top 2.0
   * - Setup at SS (sign-off; flow)
     - +91.2; +81.0 ps
     - +39.3; +32.4 ps
     - +74.5; +62.6 ps
     - +24.6; +24.6 ps
   * - Hold at FF (sign-off; flow)
     - +9.7; +9.9 ps
     - +9.5; +9.4 ps
     - +6.2; +6.4 ps
     - +6.4; +6.7 ps
   * - Flat timing, setup SS, hold FF
     - \-
     - \-
     - +62.6, +10.6 ps
     - +27.2, +9.1 ps
   * - Clock insertion at SS (sign-off), skew
     - 182.9, 23.0 ps
     - 198.6, 23.8 ps
     - 345.6, 35.2 ps
     - 370.0 ps; 42.6 ps in the own clock report
   * - Port skew, worst corner (limit 55.6 ps in 1.2, 50.0 ps in 2.0)
     - 11.0 ps
     - 13.0 ps
     - 23.3 ps
     - 26.4 ps
   * - Hold buffers by source at FF
     - 2,203
     - 2,137
     - 260 own paths and slices, 668 ports
     - 374 own paths and slices, 1,055 ports
   * - Cells routed
     - 34,051
     - 34,768
     - 52,722
     - 55,879
   * - SLVT share (the clock trees only)
     - 1.3%
     - 1.4%
     - 0.7%
     - 0.8%
   * - Power at the TT workload; clock network
     - 32.539 mW; 1.976 mW
     - 36.158 mW; 2.215 mW
     - 164.98 mW; 5.579 mW
     - 183.55 mW; 6.244 mW
   * - IR drop at the workload, VDD, VSS
     - 0.31%, 0.23%
     - 0.33%, 0.30%
     - 1.16%, 1.28%
     - 1.29%, 1.43%
   * - Both levels at 1.25 times the workload, VDD, VSS (own check)
     - \-
     - \-
     - 1.84%, 1.89%
     - 2.03%, 2.16%
   * - LVS
     - 0 of 34,552 nets open
     - 0 of 35,240 nets open
     - 0 of 54,027 nets open
     - 0 of 57,174 nets open, 1,468 of 1,468 port labels
   * - Coverage, lines and branches; mutants, all and control
     - 99.7%, 99.0%; 28 of 30, 19 of 20
     - 99.7%, 99.0%; 28 of 30, 19 of 20
     - 99.0%, 96.4%; 30 of 30, 18 of 20
     - 99.1%, 96.5%; 30 of 30, 18 of 20

Threshold flavours by unit
--------------------------

``make vt-share`` on the same layouts. SLVT is used by the clock trees alone.

.. code-block:: text

   acm_slice         cells     RVT     LVT    SLVT
   clock tree          485       0       0     485
   ports              1555    1135     420       0
   u_accumulate       8657    7129    1528       0
   u_context         10979    9917    1062       0
   u_drain            4867    4459     408       0
   u_issue            4583    3566    1017       0
   u_registers        1752    1583     169       0
   other units        1386    1315      71       0
   level             34264   29104    4675     485   SLVT 1.4%

   acm_top           cells     RVT     LVT    SLVT
   clock tree          457       0       0     457
   g_ingress[*]      13457   10875    2582       0
   ports              1013     285     728       0
   u_crossbar        10732    6231    4501       0
   u_egress          17538   14381    3157       0
   u_lookup           5189    4556     633       0
   u_table_access     2531    2160     371       0
   u_registers        1855    1636     219       0
   other units        2323    2079     244       0
   level             55095   42203   12435     457   SLVT 0.8%

The clock network's power is sign-off's ``clock_power_mw`` at the TT
workload; the top's is its own tree's, without the slices'. Release 1.2's
comes from a rebuild of 7695e1a in an empty build folder, signed off with
sign-off's power check alone (``--only power``): it gave 32.539 mW for the
slice and 34.824 mW for the top without its slices, equal to run r31's
(164.98 mW less four slices). Scaled by 1000/900, release 1.2's clock networks
would draw 2.196 and 6.199 mW at 1 GHz, against 2.215 and 6.244 mW.

The vt-share count leaves out the spare cells, which the sign-off cell counts
include.

The 2.0 layouts at 1.111 ns
---------------------------

``make THREADS=2 period-timing PERIOD_SDC_COMMIT=7695e1a`` timed the routed
levels with release 1.2's constraints, setup at SS and hold at FF, with the
flow's timer, at each level and flat. No endpoint fails in any class:

.. code-block:: text

   acm_slice  SS setup +143.4 ps   FF hold +9.4 ps
   acm_top    SS setup +134.8 ps   FF hold +6.7 ps
   flat       SS setup +138.2 ps between registers   FF hold +9.1 ps between registers

This covers the block's side only: the mean clock arrival at the top's port
registers moved (``clk`` 372, 281 and 231 ps at SS, TT and FF, against 336,
251 and 205 ps in release 1.2), so a chip re-times its side with release
2.0's own views (integration notes, "Release 2.0 at the chip").
