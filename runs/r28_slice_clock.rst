r28: the slice's clock tree and hold repair for release 1.2
===========================================================

These runs rebuilt the slice from its placed database of release 1.1's flow
(``make THREADS=8 route``, or ``cts`` where only the tree was judged), each in
a folder of its own, and judged the tree from the routed layout with the
project's clock report at SS and the hold buffers by source at FF. Release
1.1 (run r27) is the reference: 223.5 ps of mean insertion and 40.0 ps of skew
between flops at SS, and 3,460 hold buffers.

Causes
------

Every flop sits five buffer levels from the clock pin, and a gated flop sits
behind a level-one buffer, an RVT ICGx1 and two or three more levels. At SS
each LVT level takes 40 to 50 ps on wires of 30 to 60 um, and the weak gate
40 ps. The SRAM clock buffers, copies of tree buffers placed at the SRAM pins,
hang 40 to 100 um of wire on the tree nets that feed them, which made those
branches up to 90 ps slower per level than their neighbours: the latest flops
sat under such a net. Most hold buffers are on paths into the SRAMs, whose
inputs need 50 ps of hold at every corner, and on flop-to-flop paths between
branches, where the 5% derates act on 120 ps and more of unshared tree.

The lane 2 adder path of release 1.1 launches behind the adder's stage 1 gate
and captures behind its stage 2 gate. Both branches share the tree only up to
the first level, so 130 ps of each is derated apart (late on the launch, early
on the capture), and the stage 1 branch ended in a weaker leaf buffer with
more load. That made the launch 38 ps later than the capture in sign-off.

Runs
----

Figures are the flow's at the routed stage unless marked: insertion is the
mean flop latency at SS, skew the spread between flops, setup at SS and hold at
FF the flow's worst.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Insertion, skew (ps)
     - SRAMs (ps)
     - Setup, hold (ps)
     - Cells
     - Hold buffers
   * - 1.1
     - release 1.1 (run r27)
     - 223.5, 40.0
     - 207.6 to 226.0
     - +48.2, +7.8
     - 35,418
     - 3,460
   * - r28a
     - SRAM clock copies beside the buffer that they copy
     - 223.2, 31.4
     - 152.1 to 214.7
     - +26.5, +6.0
     - 35,671
     - 3,374
   * - r28b
     - r28a and the gates as LVT ICGx2 (tree only)
     - builder 210.0 to 234.1 (223.3 to 247.7 before)
     - \-
     - \-
     - \-
     - \-
   * - r28c
     - r28a, sink clusters of 40 within 30 um (tree only)
     - builder 233.7 to 263.2
     - \-
     - \-
     - \-
     - \-
   * - r28d
     - r28a, sink clusters of 64 within 40 um (tree only)
     - builder 217.8 to 245.3, 62.7 ps of slew at a flop
     - \-
     - \-
     - \-
     - \-
   * - r28e
     - r28a, 100 um between tree buffers, or gate copies (tree only)
     - no change
     - \-
     - \-
     - \-
     - \-
   * - r28f
     - SLVT tree buffers, SLVT ICGx2 gates, copies beside the buffer
     - 183.9, 22.8
     - 130.1 to 189.6
     - +43.7, +7.0
     - 34,755
     - 2,776
   * - r28g
     - r28f with LVT ICGx2 gates
     - 190.6, 25.3
     - 141.5 to 192.1
     - +58.9, +9.3
     - 34,490
     - 2,787
   * - r28h
     - r28f without skew on purpose (``clock_skew`` 0)
     - same as r28f
     - \-
     - \-
     - \-
     - \-
   * - r28i
     - SLVT tree and gates, copies at the SRAM pins
     - 184.3, 29.6; sign-off 182.5, 29.5
     - 157.4 to 188.1
     - +55.8, +9.7; sign-off +62.8, +10.0
     - 34,127
     - 2,430
   * - r28j
     - r28i with SLVT ICGx4 gates
     - 205.4, 49.5
     - \-
     - +34.8, +8.5
     - 34,741
     - 3,108
   * - r28k
     - r28i with BUFx16f in the tree
     - 193.0, 47.6
     - \-
     - +45.4, +4.1
     - 35,155
     - 3,253
   * - r28l
     - r28i, SRAMs hung 30 ps before the flops' mean
     - 184.9, 23.7; sign-off 182.9, 23.0
     - 149.3 to 174.0
     - +81.0, +8.3; sign-off +91.2, +9.7
     - 34,051
     - 2,203
   * - r28m
     - r28i, SRAMs hung 50 ps before
     - 204.0, 38.6
     - 119.4 to 196.2
     - +31.2, +5.6
     - 34,828
     - 3,093
   * - r28n
     - r28l, setup repair free to use SLVT cells
     - 183.9, 22.8
     - \-
     - +31.4, +8.9
     - 34,491
     - 2,226
   * - r28o
     - r28l, constraints read again before the repair on the global routes
     - 184.3, 23.5
     - 148.7 to 173.4
     - +75.1, +3.7
     - 33,913
     - 2,064
   * - r28p
     - r28o with a hold margin of 16 ps
     - 183.9, 24.1
     - \-
     - +62.8, +11.9
     - 35,217
     - 3,353

Three more runs tried to bring the slice's power at the TT workload back under
release 1.1's 32.474 mW, since r28l draws 32.539 mW in sign-off (run r30): its
clock network draws 0.10 mW more (SLVT buffers 0.064 mW, SLVT gates 0.024 mW,
the SRAMs' clock buffers 0.014 mW), and its hold buffers 0.04 mW less.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Insertion, skew (ps)
     - Power (sign-off, TT workload)
   * - r28q
     - r28l and power recovery after the repair on the global routes
     - 184.7, 22.6
     - 32.534 mW
   * - r28r
     - r28l with SLVT ICGx1 gates
     - 198.8, 33.6
     - not run
   * - r28s
     - r28l with LVT leaf buffers (``-sink_clustering_buffer``)
     - 213.0, 45.0
     - not run

None is used, and the power goal stays open (``slice_power`` in
``signoff/pending``).

Run r28l is release 1.2's slice. With SLVT buffers and gates each level of the
tree is about 15% faster at SS, and the gated and ungated flops meet within
3 ps (184.1 and 186.9 ps of mean). The copies placed beside their buffers
(r28a, r28f) kept the long SRAM wires off the tree and cut the skew between
flops, but the placement estimate of the SRAMs' own latency missed by up to
55 ps once routed, and the early SRAM of r28f pulled the view's earliest
register down to 111 ps, which the top read as the middle of the slice. The
copies stay at the pins. Hanging each SRAM 30 ps before the flops takes most
hold buffers off the SRAM inputs and gives the SRAMs' 218 ps read paths the
same time; 50 ps (r28m) unbalanced the tree. Larger gates (r28j), larger
buffers (r28k), larger sink clusters (r28c, r28d) and SLVT cells in setup
repair (r28n) all made the tree or the timing worse.

In r28l the lane 2 adder path launches behind the stage 1 gate at 198.9 ps and
captures behind the stage 2 gate at 169.2 ps (late and early derates); the two
branches differ by 5 ps before derates, and the path meets setup with more
than 80 ps.

Reading the constraints again before the repair on the global routes (r28o,
see run r29 for why it was tried) picks the inputs' reference register on
the estimated wires. The repair then padded fewer input paths, and after
extraction the inputs ``acc_data*`` kept 3.7 ps of hold at FF. A hold margin
of 16 ps on top of that (r28p) left 11.9 ps but cost 1,290 more hold buffers.
Neither is used.

Hold buffers of r28l by source at FF:

.. code-block:: text

   1541  register
    537  port acc
     64  port port_down
     29  port tmo
     14  port scan
     13  port ring
      2  port free
      2  port bist
      1  port egr
   2203  all

Against release 1.1, register paths fall from 2,749 to 1,541 and port paths
from 711 to 662.
