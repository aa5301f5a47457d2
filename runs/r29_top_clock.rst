r29: the top's clock tree and hold repair for release 1.2
=========================================================

These runs rebuilt the top on the slice of run r28l (``make THREADS=8
top-routed``), each in a folder of its own, with the per-engine flags in the
RTL. Figures are the flow's at the routed stage unless marked; the clock
report gives the mean flop latency (insertion) and the spread between flops at
SS, and the hold buffers are counted by the startpoint of their worst hold
path at FF. Release 1.1 (run r27) is the reference.

Causes
------

With release 1.1's flow the 1.2 RTL placed differently (r29a): global routing
took 107 ps off the spine's worst setup path, and the repair on the global
routes could win back only to +6 ps. The flow's final report also kept the
inputs' reference register that the constraints picked before any wire had
parasitics (run r27).

The top's tree must reach the slice pins first, by the slice's own latency,
so its depth is set by the slowest path to a slice pin plus the slice's mean.
With SLVT buffers and the slice 40 ps shallower the builder built the spine's
flops at 365 ps, but once routed they came 31 ps later, while the trunks to
the slice pins grew by about 8 ps. The slices' flops then sat 10 to
32 ps before the spine's in flat timing at SS (r29b), and hold repair padded
the ingress inputs and the slice outputs. Asking the slice pins that much
later again (``block_clock_allowance``) lets the builder make the spine's tree
shorter, as the pins are the deeper branch.

Five of the tops below stopped at global routing after the repair, at 160 to
189% of the tracks at (47.9, 130 to 167) um, the spine's east edge beside the
upper pins of ``u_slice2``, where the spine's wires turn into the slice and
the buses to the far slices enter the channel.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Insertion, skew (ps)
     - Setup, hold (ps)
     - Cells
     - Hold buffers: all, own and slices, ports
   * - 1.1
     - release 1.1 (run r27)
     - 418.9, 28.6
     - +60.4, +7.3; sign-off +69.5, +2.0
     - 53,141
     - 1,622, 840, 782
   * - r29a
     - release 1.1's flow on the 1.2 RTL
     - 433.2 (both derates' mean)
     - +6.0, -2.1; sign-off +18.8, +1.1
     - 54,071
     - 2,236, 397, 1,839
   * - r29b
     - SLVT tree, slices balanced by their flops' mean, SRAMs 30 ps early
     - 396.7, 80.2
     - -2.6, +6.2
     - 55,491
     - 1,436, 363, 1,073
   * - r29c
     - r29b, setup repair after the tree aims at +50 ps
     - 394.2, \-
     - +66.2, +7.1
     - 53,910
     - 1,437, 356, 1,081
   * - r29d
     - r29c, ingress registers asked 20 ps early
     - stopped at global route after repair, 175% at (47.9, 165.3) um
     - \-
     - \-
     - \-
   * - r29e
     - r29b, SRAMs at the flops' mean
     - stopped at global route after repair, 189% at (49.0, 167.6) um
     - \-
     - \-
     - \-
   * - r29f
     - r29c, skew limit 25 ps
     - stopped at global route after repair, twice
     - \-
     - \-
     - \-
   * - r29g
     - r29c, SRAM clock copies beside the buffer that they copy
     - stopped at global route after repair, twice
     - \-
     - \-
     - \-
   * - r29h
     - r29c, slice pins asked 24 ps (``clk``) and 4 ps (``ring_clk``) later
     - 335.7, 36.6
     - +62.6, +10.1 (+6.6 at FF with the constraints read on the extracted wires)
     - 52,722
     - 928, 260, 668
   * - r29i
     - r29c, 14 ps and 0 ps later
     - 346.3, \-
     - +56.4, +6.7
     - 52,803
     - 1,047, 282, 765
   * - r29j
     - r29h, constraints read again before the repair on the global routes
     - stopped at global route after repair, 169% at (47.9, 156.2) um; with the
       last pass free to overflow, detailed routing left 2,371 violations; with
       that repair aiming at +10 ps, stopped again
     - \-
     - \-
     - \-

Run r29h is release 1.2's top. Its slice pins are reached at 170.3 to 182.6 ps
at SS, against 204.8 to 212.9 ps in release 1.1, and the spine's flops at
335.7 ps. In flat timing at SS the slices' flops sit 4.8 to 19.1 ps after the
spine's, and 10.4 to 15.4 ps after them at FF; flat setup is +62.6 ps and
flat hold +10.6 ps. The allowance was set from r29b's growth; on r29h's
shallower spine it overshoots by about 10 ps, and 14 ps (r29i) gave a later
spine and thinner margins, so 24 ps stands.

Hold buffers of r29h by source at FF:

.. code-block:: text

   566  port ing
   260  register
    81  port ring
    11  port crd
     6  port scan
     3  port egr
     1  port tdi
   928  all

No hold buffer is left on a path from a slice output (30 in release 1.1), and
those from the top's own registers fall from 810 to 260. The ingress inputs
need 566 against 689.

The repair on the global routes keeps the inputs' reference register that the
constraints pick at the start of the session. Read again before that repair
(r29j), the constraints picked the reference on the estimated wires, the worst
hold at FF before the repair fell from +0.5 to -5.1 ps, the repair padded more
input paths, and the top overflowed beside the slice pins; the same change
left the slice's inputs 3.7 ps of hold (run r28o). The flow reads the
constraints again after extraction, for its final report only.
