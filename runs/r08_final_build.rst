r08: clean build of both levels and sign-off
============================================

Both levels were built from commit 579cc2b in an empty build folder with
``make BUILD=build/final top-routed`` (the slice first, then the top with the
routed slice's views), and each level was then run through every sign-off
check with the configuration of the later commits, which changed no input of
the layout.

Flow figures from the routed databases:

.. list-table::
   :header-rows: 1

   * - Figure
     - acm_slice
     - acm_top
   * - Setup WNS at SS
     - +44.9 ps
     - +26.9 ps
   * - Hold WNS at FF
     - +6.4 ps
     - +10.3 ps
   * - Placed setup WNS (ideal clocks)
     - +91.5 ps
     - -58.5 ps
   * - Router violations
     - 0
     - 0
   * - Cells (buffers)
     - 34,213 (5,332)
     - 57,008 (15,242)
   * - Utilization
     - 60.0%
     - 89.1% (48.7% outside the slices)

The top's placed WNS moved from -52.9 ps (r04) to -58.5 ps after the scan ports
got 10% of the period in the functional modes. The worst path is the ingress
FIFO's read pointer into the crossbar's output register, where the pointer's
fanout costs 495 ps of buffers. The clock-tree stage's repair closes it.

Sign-off of the slice, in the order the checks ended:

.. code-block:: text

   PASS  size         2 of 2      PASS  structure    7 of 7
   PASS  design      14 of 14     PASS  equiv        6 of 6
   PASS  lvs          7 of 7      PASS  placement    4 of 4
   PASS  crossings   10 of 10     PASS  grid         7 of 7
   PASS  electrical  19 of 19     PASS  parasitics   3 of 3
   PASS  slack       63 of 63     PASS  corners     14 of 14
   PASS  macros       7 of 7      PASS  routing      6 of 6
   PASS  constrained 26 of 26     PASS  clocks      24 of 24
   PASS  sdc         30 of 30     PASS  rtl          7 of 7
   PASS  bench       14 of 14

.. code-block:: text

   PASS  exceptions   3 of 3      PASS  drc          3 of 3
   PASS  coverage     3 of 3      PASS  gatesim     20 of 20
   PASS  power        4 of 4      PASS  ir           2 of 2
   FAIL  mutants      1 of 2
         fail all: 83.333 % (at least 85), 25 of 30 caught
   SIGNOFF FAIL acm_slice (not signed off): 26 passed; failed: mutants

Sign-off's figures: setup slack +52.6 ps and hold slack +5.2 ps over every mode
and corner, clock latency 229 ps and skew 53 ps, power 52.9 mW of which 44.8 mW
is SRAM, IR drop 0.38% (2.63 mV). The SRAM figure counts the macros' Liberty
clock power on top of the specification's 3 mW a macro, so power and IR drop
are over-counts. The mutant survivors got a new run (``+test=contexts``), seen to
catch two of them on a scratch copy of the RTL. ``--record`` wrote the figures to
runs/signoff.csv.

The top's run passed lock, size, structure, design, placement, grid, lvs and
equiv, and failed crossings (8 of 11): its crossing list had been drafted from
an older build, in which other ring-station flops ended the scan chains and the
station had no busy level. The list now names those flops by pattern, and a
separate crossings run on the same build passes 11 of 11.

The top's run had also passed slack (63 of 63), corners, coverage, macros,
power, bench, routing and IR drop, and failed electrical on one port,
``port_down[10]``, with no buffer before the logic. The IR drop from the bump
sources reads 1.78% on VDD and 1.39% on VSS against the top's 1.8% share, with
the same SRAM power over-count as the slice, so the margin is thin and the
figure an estimate. Its DRC, gate-level simulation, mutants, sdc, clocks and
exceptions had not finished when this record was written.

CI on commit f1c0fd2: the top's mutants passed (at least 26 of 30 over all
modules), the slice's caught 25 of 30, one short of the 26 needed, and that
miss now stands in the pending list. The slice flow through placement and the
equivalence of its placed netlist passed.
