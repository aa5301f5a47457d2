r01: lanes per slice
====================

The slice was synthesized at the slow corner twice from the same RTL, once with
``LANES`` = 8 and once with 4, with RVT and LVT cells, scan-ready flops and kept
register names (synthesis script in tools/).

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Flops
     - LVT cells
     - Estimated worst slack (ps)
   * - 8
     - 30,610
     - 7,616
     - 2,320
     - -24.0
   * - 4
     - 27,532
     - 7,176
     - 1,768
     - -18.7

The plan estimates 26,000 cells per slice. Four lanes come nearer (1,532 over,
against 4,610 over at eight), so ``LANES`` is 4. A beat then takes two cycles
in a slice and the sustained rate halves, in proportion to the lanes, as the
requirements allow. The rule that a completed chunk's beats still leave one per
cycle now binds, so the slice holds a completing packet's first egress beat
until eight beats are buffered (review case C6).

Most of the difference is the four adders and their pipeline registers. The
flops that remain are the context state, the read and write data registers,
the egress skid buffer and the pin registers.
