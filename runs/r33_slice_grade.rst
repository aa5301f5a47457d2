r33: the slice at 1 GHz, and the clock tree's skew bound
=========================================================

These runs built the slice from synthesis at 1.000 ns (``make THREADS=6
slice-routed``), each in a build folder of its own, and judged it with the
flow's routed summary, the project's clock report at SS (``make
build/acm_slice/clock_balance_SS.txt``), the hold buffers by source (``make
hold-sources``) and, where marked, sign-off's slack, clock and electrical
checks alone (``signoff run signoff/acm_slice.toml --only
slack,clocks,electrical,power,goals``). Release 1.2 (runs r30 and r31, at
1.111 ns) is the reference. Insertion is the mean flop latency at SS, skew the
spread between flops.

Causes
------

Release 1.2's flow, with nothing changed but the period (run r33a), closed
setup and hold, but its clock tree came out 18 ps later and 16 ps wider than
release 1.2's: 201.6 ps and 39.8 ps in the clock report. The tree builder
looks at the data paths and spends skew on them up to its bound, which the flow
gave as 40 ps; at 1 GHz more paths ask for it. With the bound at 20 ps (run
r33b) the tree came out 12 ps earlier and 12 ps narrower.

Sign-off's electrical check also failed in r33a, on 28 scan flops' ``SE``
pins at 326.7 ps, over the cells' 320 ps. They hang on a BUFx2 that setup
repair put into the scan enable tree. The flow's timer gives no slew to a net
that ``set_case_analysis`` holds, and ``scan_en`` is held in every mode, so
no repair stage sees a limit there; sign-off's timer gives the real slew. With
the case analysis lifted, the flow's timer read 334 ps on the same pins. Run
r34 takes that further.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup SS, hold FF (ps)
     - Insertion, skew (ps)
     - Cells
     - Hold buffers
   * - 1.2
     - release 1.2 at 1.111 ns (run r31)
     - +81.0, +8.3; sign-off +91.2, +9.7
     - 184.9, 23.7; sign-off 182.9, 23.0
     - 34,051
     - 2,203
   * - r33a
     - release 1.2's flow at 1.000 ns
     - +30.3, +5.6; sign-off +37.6, +5.4
     - 201.6, 39.8; sign-off 199.1, 33.9
     - 35,087
     - 2,516
   * - r33b
     - r33a, skew bound 20 ps
     - +54.8, +9.0
     - 189.7, 28.0
     - 34,681
     - 2,080
   * - r33c
     - r33b, and global-route slew repair with a margin
     - +39.0, +8.3; sign-off +50.3, +8.2
     - 187.8, 30.6; sign-off 186.3, 27.6
     - \-
     - \-
   * - r33d
     - r33b's placement, skew bound 10 or 15 ps (tree only)
     - \-
     - 211.3, 35.7 (both the same layout)
     - \-
     - \-
   * - r33e
     - r33b's placement, skew bound 18, 25 or 30 ps (tree only)
     - \-
     - 18 as 20; 25 and 30 as 40
     - \-
     - \-
   * - r33f
     - r33c with the test controls freed for placement repair
     - \-
     - 206 to 207.5 at bounds of 20 and 30 ps, without useful skew, and
       with no skew on purpose
     - \-
     - \-
   * - r33g
     - r33f, tree built without looking at the data paths (``-no_timing``)
     - \-
     - 221.7, 70.9
     - \-
     - \-
   * - r33h
     - r33f, clock nets on M4 to M6 in place of M2 to M6
     - \-
     - 205.2, 38.7 (M2 to M6: 206.8, 39.2)
     - \-
     - \-

r33c's sign-off still failed the 28 ``SE`` pins, and r33c's global-route
repair margin was dropped again. Below 18 ps the builder no longer meets its
bound and builds a deeper tree; at 25 ps and above it builds r33a's. Built
without the data paths (r33g), the builder does not balance the gated branches
against the free ones. Neither the bound, the data paths nor the clock layers
brought the insertion back under 185 ps once the placement changed: in r33f the
latest flops sit behind a BUFx4 at the tree's second level that takes 62.7 ps,
under a root BUFx12 that drives 59.7 fF.

The flow keeps the bound at 20 ps (``clock_skew`` in the slice's settings).
Run r34 gives the placement that the release uses.
