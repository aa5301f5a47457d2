r37: the slice's clock tree with stronger buffers
=================================================

These runs rebuilt the slice at 1.000 ns from placement (``make THREADS=8
slice-routed``) in a build folder of their own, with the flow of commit
02f7450 and one setting changed, judged it with the project's clock report at
SS and the hold buffers by source, and signed off the chosen slice with
sign-off's slack, clock, electrical, power and goal checks alone (``signoff
run signoff/acm_slice.toml --only slack,clocks,electrical,power,goals``). The
top was then rebuilt on that slice (``make THREADS=8 top-routed``) and timed by
sign-off's slack, clock and electrical checks alone. Run r34b's slice (the
release 2.0 build of run r36) is the reference.

Cause
-----

The tree builder made every flop of the slice five stages deep, the root, a
first level, the clock gate or a buffer that balances the free flops against
it, a third level and the leaf, at 30 to 40 ps a stage, from BUFx4, BUFx8 and
BUFx12 cells. No option tried in runs r33 and r34 took out a stage. The
builder's fanout distribution showed 358 leaf buffers of 20 sinks or so.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change against r34b
     - Tree (builder's log)
     - Insertion, skew, clock report (ps)
     - Setup SS, hold FF, flow (ps)
     - Hold buffers
   * - r34b
     - \-
     - 5 levels, 358 leaf buffers, 186.4 to 206.3 ps
     - 200.2, 26.6; sign-off 198.6, 23.8
     - +32.4, +9.4
     - 2,137
   * - r37a
     - leaf clusters of up to 40 flops (about 20 before)
     - 5 levels, 328 leaf buffers, 187.2 to 205.2 ps
     - 194.3, 34.3
     - +38.0, +8.0
     - \-
   * - r37b
     - BUFx16f and BUFx24 (SLVT) added to the tree's cells
     - 6 levels, 332 leaf buffers, 183.9 to 201.7 ps
     - 186.2, 30.0; sign-off 183.6, 28.5
     - +34.3, +9.2; sign-off +41.6, +9.2
     - 2,471

r37a kept the five levels and widened the skew past the goal; rejected. In
r37b the builder used the stronger cells on the upper levels, whose stages are
shorter even with one level more; sign-off read 183.6 ps against the goal of
at most 185 ps, with 28.5 ps of skew against at most 30 ps, and 36.216 mW at
the TT workload. The slice has 35,296 cells, of which the tree's SLVT
buffers and gates are the only SLVT cells. The hold buffers rose by 334, within
the 2,754 allowed.

The top on the r37b slice
-------------------------

The slice's flops now sit 166.3 ps behind its clock pin at SS in the top's
clock report (181.4 ps before), and the top's tree meets their new mean: the flow read +55.5 ps of setup and +6.5 ps of
hold at FF after routing, with no endpoint for the repair on the extracted
layout. Sign-off's slack check read +58.5 ps of setup at SS and +5.6 ps of
hold at FF. The project's clock report gave an insertion of 379.6 ps with 57.6
ps of skew between the top's flops; the slices' flops sit 11.9 ps before to
1.1 ps after the spine's. The top's hold buffers on its own paths and the
slices' outputs are 342 (276 from its registers, 66 from slice outputs),
against 325 allowed; on port paths 1,011.

The full sign-off of these layouts is run r38, from a clean checkout.
