r40: release 2.1 from a clean checkout
======================================

Run r40a cloned commit 98f2c40 into an empty folder, linked ``build/`` to an
empty folder, and ran::

    make THREADS=8 SIGNOFF_THREADS=14 SIGNOFF_OPTIONS=--record signoff

Its routed DEF files equal, byte for byte, those of run r39d. The slice
signed off, but the top failed one check:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 353 s
           fail slew/func/SS: 1 pins over; worst load_slew12746/A 0.331 ns (at most 0.32)
   SIGNOFF FAIL acm_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The pin is the far end of an 85 um wire from a BUFx3 (``rebuffer6603``) to a
buffer beside ``u_slice0``'s data pins, 31.7 fF of wire on a path with 327 ps
of setup slack. The flow's own extraction read 357.7 ps there, and four more
pins between 282 and 307 ps, over the layout's limit of 280 ps, but nothing
repaired them after routing. Every own check of r40a passed, the target check
with 11 of 11 items. The route stage now sizes up the driver of each such pin
on the extracted top and routes its nets again (commit 90579f3):

.. code-block:: text

   route: rebuffer6603 BUFx3_ASAP7_75t_R to BUFx12f_ASAP7_75t_R, slew at load_slew12746/A 357.7 to 290.3 ps
   route: load_slew12444 BUFx3_ASAP7_75t_R to BUFx5_ASAP7_75t_R, slew at rebuffer11254/A 307.0 to 271.0 ps
   route: rebuffer6769 BUFx3_ASAP7_75t_R to BUFx5_ASAP7_75t_R, slew at load_slew12764/A 306.6 to 267.8 ps
   route: rebuffer6745 BUFx3_ASAP7_75t_R to BUFx5_ASAP7_75t_R, slew at load_slew13016/A 305.3 to 266.8 ps
   route: max_length12069 BUFx3_ASAP7_75t_R to BUFx4_ASAP7_75t_R, slew at u_table_access.offer_gen[9]$_DFF_P_/D 282.2 to 256.6 ps
   route: 5 cells new, resized or moved (0 moved), 10 nets unrouted

After the second extraction no pin is over 280 ps in the flow, and sign-off's
electrical check passed on that build (setup +44.1 ps, hold +10.8 ps).

Run r40b cloned commit 90579f3 in the same way and ran the same command. It
renewed ``runs/signoff.csv``, committed as aa9304b, the release commit. The
same build folder, checked out at aa9304b, then ran::

    make THREADS=8 SIGNOFF_THREADS=14 SIGNOFF_OPTIONS=--release signoff
    make THREADS=8 handoff handoff-test checks-test

Verdicts
--------

With ``--record`` (r40b):

.. code-block:: text

   SIGNOFF PASS acm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS acm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   acm_slice goals: setup_slack_ns 0.041632, hold_slack_ns 0.009163, clock_latency_ns 0.18358 (at most 0.185),
                    clock_skew_ns 0.028499 (at most 0.03), power_mw 36.182 (at most 37.96), die area 19130
   acm_top goals:   lane_efficiency 0.99419, setup_slack_ns 0.044078, hold_slack_ns 0.010783,
                    clock_latency_ns 0.36683 (at most 0.39), power_mw 184.15 (at most 192.5)

With ``--release``:

.. code-block:: text

   SIGNOFF PASS acm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks (``make checks``, part of ``make signoff``), the same
in both runs:

.. code-block:: text

   scan_shift: 20 chains passed (4 in the slice's own check)
   control_outputs: 7 passed, 0 failed
   SS flat_timing: SS setup worst 34.3 ps between registers, into acm_slice 184.9 ps, out of acm_slice 119.9 ps
   FF flat_timing: FF hold worst 9.2 ps between registers, into acm_slice 60.9 ps, out of acm_slice 29.6 ps
   check_targets: PASS slvt_share: acm_slice 1.3% of 35296 cells (L 4496 R 30347 SL 453), acm_top 0.8% of 58364 cells (L 13998 R 43887 SL 479), at most 35%
   check_targets: PASS ir_drop_125: VDD (0.296 + 1.328) x 1.25 = 2.030%, VSS (0.310 + 1.392) x 1.25 = 2.127%, at most 3%
   check_targets: PASS flat_margins: setup +34.3 ps at SS (at least +15), hold +9.2 ps at FF (at least +5)
   check_targets: PASS hold_buffers: acm_slice 2471 (1.2: 2203, at most 2754), acm_top from its registers, SRAMs and slice outputs 43 (1.2: 260, at most 325), from ports 1332 of 1375
   check_targets: PASS flow_hold: acm_slice flow +9.2 ps, sign-off +9.2 ps (func), +0.0 ps, acm_top flow +10.5 ps, sign-off +10.8 ps (func), -0.3 ps, flow at most 2 ps above sign-off
   check_targets: PASS slice_pin_latency: u_slice0/clk 209.0, u_slice1/clk 197.4, u_slice2/clk 201.7, u_slice3/clk 195.4 ps at SS, at most 212.9 (1.1)
   check_targets: 11 passed, 0 failed
   check_spares: 5 passed, 0 failed (each level)

``make handoff`` wrote every view and its check passed: 2,914 figures per
corner, the worst within 1.79 ps of the routed top (``ring_out_data[7]``
output delay at SS). ``handoff-test`` found the moved edges and the missing
port. ``checks-test`` at the release commit stopped at
``control-outputs-test``: its planted fault named the ``tdo`` flop's event
control as it stood before the TAP's reset became asynchronous, so it changed
nothing. Commit a5d3a53 opens the pattern; ``make checks-test`` at a5d3a53 on
the same build found every planted fault (scan shift, control outputs, flat
timing, the target check's items and the spares of both levels). No sign-off
or layout input changed with it.

The routed DEF files of both levels equal, byte for byte, those of the
working build from the same flow, on which the timing at 1.111 ns below was
made.

Figures
-------

Both levels, against release 2.0 (run r38):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 2.0
     - Slice 2.1
     - Top 2.0
     - Top 2.1
   * - Setup at SS, hold at FF (sign-off)
     - +41.6, +9.2 ps
     - +41.6, +9.2 ps
     - +58.5, +5.6 ps
     - +44.1, +10.8 ps
   * - Insertion at SS (sign-off); own clock report, skew
     - 183.6 ps; 28.5 ps
     - 183.6 ps; 28.5 ps
     - 379.1 ps; 379.6, 57.6 ps
     - 366.8 ps; 365.7, 50.9 ps
   * - Hold buffers: all; top own paths and slices; ports
     - 2,471
     - 2,471
     - 1,353; 342; 1,011
     - 1,375; 43; 1,332
   * - Cells routed
     - 35,296
     - 35,296
     - 54,095
     - 58,364
   * - Power at the TT workload; clock network
     - 36.216; 2.282 mW
     - 36.182; 2.279 mW
     - 184.16; 6.563 mW
     - 184.15; 6.356 mW
   * - Port skew
     - 12.9 ps
     - 12.9 ps
     - 12.6 ps
     - 11.8 ps
   * - Rate at the workload
     - 15.915 per cycle
     - 15.907 per cycle
     - same
     - same

The slice's layout is release 2.0's; its power and rate follow the bench's
workload run, which passes through the repaired top.

The layouts timed at 1.111 ns with release 1.2's constraints (``make
period-timing PERIOD_SDC_COMMIT=7695e1a``, on the working build equal to
r40's), with the flow's timer; no endpoint fails:

.. code-block:: text

   acm_slice  SS setup +145.3 ps   FF hold +9.2 ps
   acm_top    SS setup +152.7 ps   FF hold +10.5 ps
   flat       SS setup +145.3 ps between registers   FF hold +9.2 ps between registers

The mean ``clk`` arrival at the top's registers is 366, 280 and 233 ps at SS,
TT and FF (release 1.2: 336, 251 and 205 ps; release 2.0: 380, 293 and 246
ps), and ``ring_clk``'s 345, 263 and 218 ps (``make clock-balance``).

Sign-off's mutant survivors are slice 9, 18 and 90 and top 103 and 105; the
top's two are release 1.2's 104 and 106 (the free pick, and an extra SRAM
enable in a slice), renumbered because the draw changed with the top's RTL.
Not run: the SBY proofs of ``tb/formal``, run by hand and not by sign-off or
CI; they read only slice RTL, which is unchanged.
