r34: slews, the slice's outputs and the top at 1 GHz
=====================================================

These runs built both levels at 1.000 ns with the skew bound of run r33 at
20 ps (``make THREADS=8 slice-routed top-routed`` in the working build, tree
experiments in a second build folder with ``THREADS=4`` or ``6``), and signed
off the working build with ``make THREADS=8 SIGNOFF_THREADS=14 signoff``.
Insertion is the mean flop latency at SS from the project's clock report,
skew the spread between flops; hold buffers are counted by source (``make
hold-sources``).

Causes and changes
------------------

- **Scan enable slews.** The flow's timer gives no slew to a net that
  ``set_case_analysis`` holds, and ``scan_en`` and ``test_mode`` are held in
  every mode, so repair saw no limit on the scan enable tree, which setup
  repair had partly rebuilt with a BUFx2 driving 27 loads (327 ps at
  sign-off, 320 ps allowed). Placement repair now runs with the test controls
  free and reads the constraints again after it. Sign-off's electrical check
  passes at both levels.
- **Slew limit in layout.** Detailed routing added up to 9% to the slews that
  the global routes promised on the top's repaired nets (348 ps after routing
  on nets that met the limit before). Placement, the tree and routing now hold
  slews to 280 ps, 87.5% of the cells' 320 ps.
- **Slice outputs.** With the 280 ps limit the flow read up to 407 ps on the
  slice's ``egr_data`` outputs: each output's port buffer, held against
  removal, stood about 90 um from its pin, and its wire to the pin took 134 ps.
  The same driver reached the top's egress registers at 330 ps in flat timing.
  Output port buffers are now BUFx6f and are moved to the core's edge beside
  their pins after timing-driven placement; the long wire from the register
  becomes an inner net that repair buffers. No output fails the limit.
- **Top hold margin.** A hold margin of 8 ps at the top put two hold buffers
  (57 ps) behind the input buffers of ``egr_ready`` and ``ing_valid``, and
  those input paths then left +9.3 ps of setup at sign-off against the goal of
  +20 ps; it also took the hold buffers on the top's own paths to 360 against
  the 325 allowed. The margin is back at 5 ps, which with the skew bound at
  20 ps had left +9.0 ps of hold at FF in the flow (run r34g). On the r34b
  slice it left +24.6 ps of setup and +4.0 ps of hold at sign-off (run r34i,
  sign-off's slack, clock, electrical, power and goal checks alone), and 374
  hold buffers on the top's own paths: neither margin meets both the setup and
  the hold goal on this placement, and both miss the hold-buffer rule.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Level and change
     - Setup SS, hold FF (ps)
     - Insertion, skew (ps)
     - Cells
     - Hold buffers
   * - 1.2
     - slice, release 1.2 at 1.111 ns (run r31)
     - sign-off +91.2, +9.7
     - sign-off 182.9, 23.0
     - 34,051
     - 2,203
   * - r34a
     - slice: r33b, test controls free in placement repair, 280 ps limit,
       BUFx6f output buffers where placement puts them
     - +46.2, +7.1; 17 outputs over 280 ps, up to 407 ps
     - \-
     - 35,483
     - \-
   * - r34b
     - slice: r34a with the output buffers at their pins
     - +32.4, +9.4; sign-off +39.3, +9.5
     - 200.2, 26.6; sign-off 198.6
     - 34,768
     - 2,137
   * - r34c
     - slice: r34b, the scan enable tree held unchanged in place of freeing
       the test controls
     - +41.3, +7.8
     - 203.8, 43.8
     - 35,831
     - 2,680
   * - r34d
     - slice: r34b without BUFx4 in the tree
     - +44.2, +11.4
     - 198.1, 35.1
     - 35,382
     - 2,797
   * - r34e
     - slice: r34b, leaves aimed at a 55 ps slew (37.5 ps before)
     - +31.3, +9.2
     - 225.3, 34.5
     - \-
     - 2,510
   * - r34f2
     - slice: r34b, leaves aimed at a 28 ps slew
     - +38.5, +9.1
     - 197.0, 35.3
     - \-
     - 2,742
   * - 1.2
     - top, release 1.2 at 1.111 ns (run r31)
     - sign-off +74.5, +6.2
     - sign-off 345.6
     - 52,722
     - 260 own, 668 ports
   * - r34f
     - top: release 1.2's flow at 1.000 ns, skew bound 40 ps
     - +51.0, +4.9; sign-off +51.1, +3.4
     - 345.3, 37.2; sign-off 349.1
     - 54,612
     - 513 own
   * - r34g
     - top: r34f with the skew bound at 20 ps
     - +30.4, +9.0; 9 nets at 348 ps after routing
     - 348.3, 30.9
     - 54,851
     - 206 own
   * - r34h
     - top: r34g with the 280 ps limit and hold margin 8 ps, on the r34b
       slice
     - +15.0, +8.6; sign-off +9.3, +9.1
     - 374.6, 39.9
     - 54,620
     - 360 own, 972 ports
   * - r34i
     - top: r34h with hold margin 5 ps (the committed flow)
     - +24.6, +4.5; sign-off +24.6, +4.0
     - 372.2, 42.6
     - 55,877
     - 374 own, 1,053 ports

r34f's sign-off also failed the electrical check on two pins (330 ps into
``u_egress.arrive_body[104]``, from ``u_slice0/egr_data[100]``), which
r34b's output buffers remove. The top's tree comes later in r34h than in r34f
because the top meets the mean of the slices' flops, which the slice's tree
moved from 189 to 200 ps.

r34b's sign-off passed every check but two: the slice's clock insertion goal
(198.6 ps against at most 185 ps) and the figures recorded for release 1.2,
which ``--record`` renews. Power at the TT workload was 36.158 mW (goal at
most 37.96 mW), port skew 11.5 ps (limit 50 ps). r34h's top sign-off passed
every check but the setup goal (+9.3 ps), the record, and the levels check,
which reads the slice's failed goal; its power was 183.48 mW (goal at most
192.5 mW).

The slice's insertion
---------------------

No attempt brought the slice's insertion back to 185 ps at 1 GHz. Every flop
sits five levels below the clock pin: the root, a first level, the clock gate
or a buffer that balances the free flops against it, a third level and the
leaf, at 30 to 40 ps each, and the tree builder does not take out a level for
any of the options tried. The attempts, each on a cause that a report showed:
the skew bound (run r33, 201.6 to 189.7 ps on one placement, 200.2 ps on the
final one), the tree built without the data paths (r33g, 221.7 ps), the clock
nets on M4 to M6 (r33h, no change), the tree without its weakest buffer
(r34d, 198.1 ps with 35.1 ps of skew and hold buffers over the limit), duller
(r34e, 225.3 ps) and sharper edges at the leaves (r34f2, 197.0 ps with
35.3 ps of skew), and
the scan enable tree held (r34c, 203.8 ps). The goal stays open with its own
row in ``signoff/pending``.
