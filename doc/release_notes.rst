============================
Glauconite-ACM release notes
============================

Release 2.2
===========

Release 2.2 is release 2.1 with the commit of a running job mended. The
slice's RTL, flow and constraints are those of release 2.0; the top's RTL
changes in the table access alone, and the top is laid out again from synthesis with
release 2.1's flow and constraints. Both levels were built from a clean
checkout into an empty build folder and signed off with ``--release`` in run
r41, and every target of release 2.0, the project's own included, is met.
Release 2.1 is replaced: it has the defect below.

What changed
------------

* **Commit of a running job.** A ``W2`` commit that leaves an enabled job
  enabled keeps the job's base and done map, whatever base it writes. A
  commit that enables a disabled job, disables a job or leaves it disabled
  sets the written base with a clear done map, so a running job gets a new
  base through a disable. Release 2.1 kept the window only when the written
  base lay at or up to 31 chunks below the job's base. At rated clocks the
  ring's read of ``W2`` and the three writes take about 600 ``clk`` cycles,
  in which a job under traffic can move on by more than 31 chunks; the job
  then took back its stale base with a clear done map, and every later chunk
  was consumed as a protocol error.
* **Bench.** The ``commit`` test checks the new rule, and the new
  ``commit_traffic`` test commits a running job under traffic with the base
  read 41 chunks before the write lands; both fail on release 2.1's RTL. The
  ``overflow`` test and the random job loads disable a job before giving it
  a new base.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (2.1: run r40; 2.2: run r41)
     - Slice 2.1 and 2.2
     - Top 2.1
     - Top 2.2
   * - Setup at SS (goal +20 ps)
     - +41.6 ps
     - +44.1 ps
     - +31.2 ps
   * - Hold at FF (goal +5 ps)
     - +9.2 ps
     - +10.8 ps
     - +6.0 ps
   * - Flat timing, setup SS and hold FF (goals +15 and +5 ps)
     - \-
     - +34.3, +9.2 ps
     - +30.9, +9.2 ps
   * - Insertion at SS (sign-off), skew between flops
     - 183.6 ps, 28.5 ps
     - 366.8 ps, 50.9 ps in the clock report
     - 342.9 ps, 32.6 ps (clock report 344.0, 39.6 ps)
   * - Slice ``clk`` pins at SS (target at most 212.9 ps)
     - \-
     - 195.4 to 209.0 ps
     - 188.1 to 198.6 ps
   * - Port skew, worst corner
     - 12.9 ps
     - 11.8 ps
     - 19.6 ps
   * - Hold buffers: slice all; top own paths and slices, ports
     - 2,471
     - 43; 1,332
     - 28; 1,279
   * - Cells routed
     - 35,296
     - 58,364
     - 57,090
   * - SLVT share, the clock trees alone
     - 1.3%
     - 0.8%
     - 0.8%
   * - Power at the TT workload (goals 37.96 and 192.5 mW); clock network
     - 36.182 mW; 2.279 mW
     - 184.15 mW; 6.356 mW
     - 183.85 mW; 6.249 mW
   * - Both levels at 1.25 times the workload, VDD and VSS (limit 3%)
     - \-
     - 2.03%, 2.13%
     - 1.98%, 2.16%
   * - Sustained rate, completion latency
     - 15.907 per cycle, 14 cycles
     - same
     - same

Known limits
------------

* **Thin hold margin at the top.** Hold at FF is +6.0 ps against the goal of
  +5 ps, on a ``ring_clk`` input path into the ring station.
* **Congestion beside the slice pins.** The incremental global route after
  the repair leaves overflow at the top (2,442), which the whole pass clears.
* **Not a drop-in for release 1.2's views.** The top's ``clk`` reaches its
  port registers 8 ps later at SS and 14 ps later at FF than in release 1.2,
  and 22 ps earlier at SS than in release 2.1; a chip re-times its side with
  release 2.2's views (integration notes, "Release 2.x at the chip"). Inside
  the block, the 2.2 layouts meet 1.111 ns with release 1.2's constraints.
* Every known limit of release 1.2 below still holds, but for the power goal,
  which release 2.0 replaced.


Release 2.1
===========

Release 2.1 is replaced by release 2.2, which mends its commit of a running
job. It is the 1 GHz grade with five repairs of the top. The slice's RTL
and layout are those of release 2.0; the top's RTL, constraints and layout
are new, and its scan chains are stitched again once its clock tree is built.
Both levels were built from a clean checkout into an empty build folder and
signed off with ``--release`` in run r40, and every target of release 2.0,
the project's own included, is met. Release 2.0 is replaced: it has the
defects below.

What changed
------------

* **Readies in a core reset.** ``ing_ready`` and ``crd_ready`` are low from
  the moment ``rst_n`` is asserted, so no beat or credit is taken at the edge
  that resets the FIFOs and the credit path. Release 2.0 took one at the first
  edge of a core reset.
* **Commit of a running job.** A ``W2`` commit that leaves an enabled job
  enabled keeps the job's base and done map when the written base lies at or
  up to 31 chunks below the job's base; every other commit sets the written
  base with a clear done map. Release 2.0 cleared the map on every commit, so
  the documented commit of a running job with its current base lost its later
  chunks.
* **TAP reset.** ``trst_n`` resets the TAP, ``tdo`` and the MBIST start at
  once, whether or not ``tck`` runs, as IEEE 1149.1 requires of TRST*. A start
  level left high by a parked ``tck`` no longer starts MBIST again after a core
  reset. In release 2.0, with ``tck`` idle, MBIST could start by itself after
  every core reset.
* **MBIST start during INIT.** It is taken as in normal running: the readies
  stay low until MBIST and then INIT are done. In release 2.0 the readies
  rose while the engines still owned the SRAMs.
* **MBIST status crossing.** The constraints bound every ``clk``-to-``tck``
  status path to half a ``clk`` period, so that the fail flags keep their
  one-period lead over ``done`` at the TAP.
* **Scan chains of the top.** The chains are stitched by place at placement
  and again by clock leaf after the tree, which takes most of the hold buffers
  off the top's scan shifts (run r39).
* **Bench.** Six new tests cover the repairs (run r39), each seen to fail on
  release 2.0's RTL.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (2.0: run r38; 2.1: run r40)
     - Slice 2.0
     - Slice 2.1
     - Top 2.0
     - Top 2.1
   * - Setup at SS (goal +20 ps)
     - +41.6 ps
     - +41.6 ps
     - +58.5 ps
     - +44.1 ps
   * - Hold at FF (goal +5 ps)
     - +9.2 ps
     - +9.2 ps
     - +5.6 ps
     - +10.8 ps
   * - Flat timing, setup SS and hold FF (goals +15 and +5 ps)
     - \-
     - \-
     - +34.3, +9.2 ps
     - +34.3, +9.2 ps
   * - Insertion at SS (sign-off), skew between flops
     - 183.6 ps, 28.5 ps
     - 183.6 ps, 28.5 ps
     - 379.1 ps, 57.6 ps in the clock report
     - 366.8 ps, 50.9 ps in the clock report
   * - Slice ``clk`` pins at SS (target at most 212.9 ps)
     - \-
     - \-
     - 201.3 to 214.4 ps
     - 195.4 to 209.0 ps
   * - Port skew, worst corner
     - 12.9 ps
     - 12.9 ps
     - 12.6 ps
     - 11.8 ps
   * - Hold buffers: slice all; top own paths and slices, ports
     - 2,471
     - 2,471
     - 342; 1,011
     - 43; 1,332
   * - Cells routed
     - 35,296
     - 35,296
     - 54,095
     - 58,364
   * - SLVT share, the clock trees alone
     - 1.3%
     - 1.3%
     - 0.9%
     - 0.8%
   * - Power at the TT workload (goals 37.96 and 192.5 mW); clock network
     - 36.216 mW; 2.282 mW
     - 36.182 mW; 2.279 mW
     - 184.16 mW; 6.563 mW
     - 184.15 mW; 6.356 mW
   * - Both levels at 1.25 times the workload, VDD and VSS (limit 3%)
     - \-
     - \-
     - 1.99%, 2.17%
     - 2.03%, 2.13%
   * - Sustained rate, completion latency
     - 15.915 per cycle, 14 cycles
     - 15.907 per cycle, 14 cycles
     - same
     - same

The slice's layout is release 2.0's; its power and rate move with the bench's
workload run, which now passes through the repaired top.

Known limits
------------

* **Commit of a running job under traffic.** A job whose base moves 32 or
  more chunks between the ring's read of ``W2`` and the write of ``W2`` takes
  back the stale base with a clear done map and stalls until it is disabled
  and loaded again. Release 2.2 mends it.
* **Congestion beside the slice pins.** The incremental global route after
  the repair leaves overflow at the top (2,540), which the whole pass clears;
  the route stage sizes up the drivers of long routed wires whose slew exceeds
  the layout's limit (five in run r40).
* **Not a drop-in for release 1.2's views.** The top's ``clk`` reaches its
  port registers 30 ps later at SS and 28 ps later at FF than in release 1.2;
  a chip re-times its side with release 2.1's views (integration notes,
  "Release 2.x at the chip"). Inside the block, the 2.1 layouts meet 1.111 ns
  with release 1.2's constraints.
* Every known limit of release 1.2 below still holds, but for the power goal,
  which release 2.0 replaced.


Release 2.0
===========

Release 2.0 is replaced by release 2.1, which repairs five defects of its top.
It is the 1 GHz speed grade of the same block: ``clk`` at 1.000 ns
in ``func`` and ``mbist``, every other target as in release 1.2. It has the
same RTL, register map, outline, floorplan, spare groups and bench as release
1.2. Both levels were built from a clean checkout into an empty build folder
and signed off with ``--release`` in run r38. Two of the project's own targets
are missed and listed: the hold buffers on the top's own paths (342 against
325, in ``signoff/pending``) and the top's tree to one slice ``clk`` pin
(214.4 ps against 212.9 ps). Release 1.2 remains the 900 MHz part.

What changed
------------

* **Period and goals.** The locked limits, both levels' constraints and the
  plan carry 1.000 ns; the boundary split is 0.400 ns outside the slice,
  0.030 ns uncertainty and 0.570 ns inside, and the port skew limit 50.0 ps.
  The SRAM power is the 1 GHz workload's, 3.333 mW per 256x64 and 0.889 mW per
  32x46 macro. The goals of release 2.0 stand in each level's sign-off
  configuration and in the target check.
* **No RTL change.** The baseline (release 1.2's layouts at 1.000 ns: -30.0 ps
  in the slice, -48.4 ps at the top and flat, run r32) showed clock skew and
  logic depth, both of which the layout closed.
* **Clock trees.** The tree builder's skew bound is 20 ps at both levels, down
  from 40, which it spent on data paths at 1 GHz (run r33). The slice's tree
  also takes BUFx16f and BUFx24 (SLVT), whose shorter stages bring its
  insertion from 198.6 to 183.6 ps at SS (run r37).
* **Slews.** Placement, the tree and routing hold slews to 280 ps, 87.5% of
  the cells' 320 ps, for what detailed routing adds; placement repair runs
  with the test controls free, so that the scan enable tree is repaired too
  (run r34).
* **Slice outputs.** The output port buffers are BUFx6f and stand beside
  their pins (run r34).
* **Hold on the extracted top.** The route stage times the extracted layout
  and puts a buffer before each endpoint still under 6 ps of hold at FF, with
  +20 ps of setup kept (run r35); the release top needed none.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (1.2: run r31 at 1.111 ns; 2.0: run r38 at 1.000 ns)
     - Slice 1.2
     - Slice 2.0
     - Top 1.2
     - Top 2.0
   * - Setup at SS (goal +20 ps)
     - +91.2 ps
     - +41.6 ps
     - +74.5 ps
     - +58.5 ps
   * - Hold at FF (goal +5 ps)
     - +9.7 ps
     - +9.2 ps
     - +6.2 ps
     - +5.6 ps
   * - Flat timing, setup SS and hold FF (goals +15 and +5 ps)
     - \-
     - \-
     - +62.6, +10.6 ps
     - +34.3, +9.2 ps
   * - Insertion at SS (sign-off), skew between flops
     - 182.9 ps, 23.0 ps
     - 183.6 ps (goal 185), 28.5 ps (goal 30)
     - 345.6 ps, 35.2 ps
     - 379.1 ps (goal 390), 57.6 ps in the clock report
   * - Slice ``clk`` pins at SS (target at most 212.9 ps)
     - \-
     - \-
     - 170.3 to 182.6 ps
     - 201.3 to 214.4 ps
   * - Port skew, worst corner
     - 11.0 ps
     - 12.9 ps
     - 23.3 ps
     - 12.6 ps
   * - Hold buffers: slice all; top own paths and slices, ports
     - 2,203
     - 2,471 (at most 2,754)
     - 260; 668
     - 342 (at most 325); 1,011
   * - Cells routed
     - 34,051
     - 35,296
     - 52,722
     - 54,095
   * - SLVT share, by unit: the clock trees alone
     - 1.3%
     - 1.3%
     - 0.7%
     - 0.9%
   * - Power at the TT workload (goals 37.96 and 192.5 mW); clock network
     - 32.539 mW; 1.976 mW
     - 36.216 mW; 2.282 mW
     - 164.98 mW; 5.579 mW
     - 184.16 mW; 6.563 mW
   * - IR drop at the workload, VDD and VSS
     - 0.31%, 0.23%
     - 0.30%, 0.31%
     - 1.16%, 1.28%
     - 1.30%, 1.43%
   * - Both levels at 1.25 times the workload (limit 3%)
     - \-
     - \-
     - 1.84%, 1.89%
     - 1.99%, 2.17%
   * - Sustained rate, completion latency
     - 15.90 per cycle, 14 cycles
     - 15.915 per cycle (15.9 G elements/s), 14 cycles
     - same
     - same

The SLVT share and the LVT cells of each unit are in run r38's record. The
top's clock network is its own tree's, without the slices'; release 1.2's
clock networks come from a rebuild of its commit whose total power equals run
r31's, and scaled to 1 GHz they would draw 2.196 and 6.199 mW. The energy of a
cycle is 0.2% above release 1.2's in the slice (36.216 mW at 1 GHz against
36.154 mW scaled from 900 MHz) and 0.5% above it at the top (184.16 against
183.31 mW).

Known limits
------------

* **The top's hold buffers and its tree to one slice pin** miss the target
  check, as above; run r35's record gives the attempts and causes.
* **Not a drop-in for release 1.2's views.** The top's ``clk`` reaches its
  port registers 44 ps later at SS and 41 ps later at FF than in release 1.2;
  a chip re-times its side with release 2.0's views (integration notes,
  "Release 2.x at the chip"). Inside the block, the 2.0 layouts meet 1.111 ns
  with release 1.2's constraints (run r38).
* Every known limit of release 1.2 below still holds.

Release 1.2
===========

Release 1.2 is an all-layer respin of release 1.1. It keeps 1.1's function,
register map, outline, floorplan, spare groups and targets. The per-engine
MBIST fail flags, a metal-only change in 1.1, are now part of the RTL, and the
rest of the respin goes into the clock trees and hold repair. Both levels were
built from a clean checkout into an empty build folder and signed off with
``--release`` in run r31.

What changed
------------

* **Per-engine fail flags in the RTL.** ``MBIST_STATUS[7:6]`` and
  ``STATUS[4:3]`` come from the MBIST control's ``engine_flags`` register and
  the TAP's own two-flop synchronizer, as the 1.1 register map gives. The two
  ``engine_flags`` flops are on the top's scan chain 3; the four synchronizer
  flops on ``tck`` stay off the chains with the rest of the TAP, and the MBIST
  runs cover them. The bench is release 1.1's patched bench.
* **Clock trees.** The trees of both levels take SLVT buffers, and the slice's
  clock gates become SLVT ICGx2 cells; SLVT is used for nothing else (1.3% of
  the slice's cells, 0.7% of the top's). Each SRAM is clocked 30 ps before the
  flops around it. The top meets the mean of each slice's flops, read from the
  slice's own clock report, and asks the slice pins 24 ps later for the
  spine's growth in routing, which shortens the spine's tree.
* **Hold repair.** The slice needs 36% fewer hold buffers, mostly on SRAM
  inputs, and the top 69% fewer on paths from its own registers and the
  slices. Setup repair after the top's tree aims at +50 ps.
* **Flow against sign-off.** The flow's final report reads the constraints
  again on the extracted wires, so that the inputs' reference register is the
  one sign-off picks, and its hold at FF agrees with sign-off's within 0.2 ps
  at both levels (it read 5.3 ps better at the top in 1.1, run r27).
* **Metal-only fixes.** The 1.1 change's patch, mapping script and
  configuration are retired; the general steps stay (``make eco`` with a
  change script and the released top's build folder), as the integration
  notes describe.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (1.1: runs r26 and r27; 1.2: run r31)
     - Slice 1.1
     - Slice 1.2
     - Top 1.1
     - Top 1.2
   * - Setup at SS
     - +53.8 ps
     - +91.2 ps
     - +69.5 ps
     - +74.5 ps
   * - Hold at FF
     - +7.0 ps
     - +9.7 ps
     - +2.0 ps
     - +6.2 ps
   * - Flat timing, setup SS and hold FF
     - \-
     - \-
     - +48.2, +7.8 ps
     - +62.6, +10.6 ps
   * - Insertion at SS (sign-off), skew
     - 222 ps, 39 ps
     - 182.9 ps, 23.0 ps
     - 418 ps, 26 ps
     - 345.6 ps (``ring_clk``; ``clk`` 336.3 ps), 35.2 ps
   * - Slice clk pins at SS
     - \-
     - \-
     - 204.8 to 212.9 ps
     - 170.3 to 182.6 ps
   * - Hold buffers: own paths and slices; ports
     - 2,749; 711
     - 1,541; 662
     - 840; 782
     - 260; 668
   * - Routed cells
     - 35,418
     - 34,051
     - 53,141
     - 52,722
   * - Power at TT, workload; clock network
     - 32.474 mW; 1.873 mW
     - 32.539 mW; 1.976 mW
     - 164.6 mW; 5.430 mW
     - 164.98 mW; 5.579 mW

Runs r28 and r29 record how the clock and hold settings were chosen, failed
attempts included, and run r30 the comparison in full.

Known limits of release 1.2
---------------------------

Those of release 1.1 stand, except the three that the respin removes: the
flags' flops are in the RTL and the ``engine_flags`` flops are scan-tested,
the top's hold margin at FF is +6.2 ps, and the slice's adder path has
+91.2 ps of setup. In addition:

* Power at the TT workload is 0.065 mW over release 1.1 in the slice and
  0.38 mW at the top, 0.26 mW of that the slices'. The SLVT clock network
  draws 0.10 mW more in each slice, which the fewer hold buffers pay back only
  in part. Three attempts on the slice did not close it (run r28); both are
  listed in ``signoff/pending``.
* The four ``tck`` synchronizer flops of the engine flags are off the scan
  chains, covered only by the MBIST runs.
* The slices' flops sit 5 to 19 ps after the spine's at SS in flat timing, as
  the allowance for routing was measured on a deeper spine.
* The general steps of a metal-only fix have not been run on a 1.2 top.

Release 1.1
===========

Release 1.1 is the block's first change after release 1.0, made as a chip team
makes one after tape-out. Its base is release 1.0's RTL and flow with spare-cell
groups in both levels, and on that base one metal-only change gives the top's
two MBIST engines their own fail flags. It is commit 16c2376, built from
a clean checkout and signed off with ``--release`` in run r26: the slice, the
base top and the changed top. The hand-off views of the top come from the
changed layout.

What changed
------------

* **Spare cells.** Both levels carry groups of 28 spare cells (four scan-type
  flops, the gates of the control logic, a tie-low and a tie-high cell), tied
  low on M2 and above, outputs open, placed and fixed off every chain, named
  ``spare_gNN_KIND``. The base was signed off and its figures recorded in run
  r24.
* **Per-engine MBIST fail flags.** ``MBIST_STATUS`` is eight bits long: bit 6
  is the job-table engine and bit 7 the directory engine. The top's
  ``STATUS`` gives them in bits 3 and 4. Every 1.0 bit keeps its place and
  meaning (``MBIST_STATUS[1]`` either top engine, ``STATUS[2]`` any engine,
  slices included). The RTL and bench change is ``eco/mbist_flags.patch``.
* **The change is metal-only.** It takes 33 spares of the top's spine and no
  other cell: no cell of the base is added, removed, moved or resized, and
  every layer from V6 up is unchanged.

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - Kind
     - Each group
     - ``acm_slice`` (18 groups)
     - ``acm_top`` (28 groups)
   * - ``SDFHx1`` flop
     - 4
     - 72
     - 112
   * - ``NOR2x1``
     - 4
     - 72
     - 112
   * - ``OR2x2``
     - 3
     - 54
     - 84
   * - ``AND2x2``, ``NAND2x1``, ``AO21x1``, ``OA21x2``, ``INVx1``,
       ``BUFx2``
     - 2 each
     - 36 each
     - 56 each
   * - ``AO22x1``, ``OA22x2``, ``XOR2x2``, ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - 18 each
     - 28 each
   * - All
     - 28
     - 504, 1.4% of the routed cells
     - 784, 1.5% of the routed cells

Every point of each level's standard-cell area lies within 30 um of a group
(19.9 um at worst in the slice, 25.9 um in the top's spine). The release 1.1
change took 33 of the top's: 6 flops, 12 NOR2, 7 OR2, 2 each of AND2, NAND2,
INV and BUF.

The change
----------

.. list-table::
   :header-rows: 1

   * - Figure of ``frozen`` (run r26)
     - Value
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - Nets routed again
     - 64 (33 new, 23 of the base, 8 tie nets)
   * - Masks changed
     - M1 (via pads only), V1, M2, V2, M3, V3, M4, V4, M5, V5 and M6 (wires
       removed only)
   * - Masks kept
     - every layer of the cells, V6, M7, V7, M8, V8 and M9

.. list-table::
   :header-rows: 1

   * - Figure (run r26)
     - ``acm_slice``
     - ``acm_top`` base
     - ``acm_top`` changed
   * - Sign-off, ``--release``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - Setup at SS
     - +53.8 ps
     - +69.5 ps
     - +69.3 ps
   * - Hold at SS, TT, FF
     - +32.3, +17.8, +7.0 ps
     - +25.8, +11.4, +2.0 ps
     - +27.5, +11.5, +2.0 ps
   * - Power at TT, workload run
     - 32.5 mW
     - 164.6 mW
     - 164.6 mW
   * - IR drop, VDD and VSS
     - 0.45%, 0.23%
     - 1.15%, 1.28%
     - 1.15%, 1.28%
   * - DRC, LVS
     - clean
     - clean
     - clean
   * - Cells routed
     - 35,418 (504 spares)
     - 53,141 (784 spares)
     - 53,141 (784 spares, 33 of them used)

Known limits of release 1.1
---------------------------

Those of release 1.0 stand, except that MBIST now names the failing engine of
the top as well. In addition:

* MBIST names the engine, and so the group of SRAMs, but not the SRAM.
* The change's six flops and 27 gates are off the scan chains, so scan
  neither loads nor observes them. Their faults are covered only by the MBIST
  runs of the bench and gate-level simulation.
* The change joined four base nets that ran on M5 or M6 (``tdi``, the
  directory engine's fail flag, a STATUS address decode and the job
  acknowledge). Routed again on M2 to M5, they changed the M5 and M6 masks by
  wires removed.
* The top's hold margin at FF is +2.0 ps (+5.3 ps in 1.0), on an ingress input
  as before (see run r24).
* The slice's setup margin at SS is +53.8 ps (+69.4 ps in 1.0), on an adder
  path whose launching clock arrives 38 ps late (see run r24).

Release 1.0
===========

Release 1.0 is the first hand-off of Glauconite-ACM to chip integration. It
is commit 58c5f5e, built from a clean checkout and signed off at both levels
with ``--release`` in run r22. Its layouts equal those of run r19, which
recorded the sign-off figures. The release contains one hard block, ``acm_top`` (284.69 x 349.38 um), with four
``acm_slice`` copies (113.184 x 169.02 um) inside.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, frozen
     - ``rtl/``, with the SRAM behavioural models in ``models/``
   * - Specification and interface
     - ``doc/plan.rst``, ``doc/interface.rst``
   * - Integration notes
     - ``doc/integration.rst``
   * - Hand-off views of both levels
     - ``make handoff``: GDS, routed netlist, SPEF, per-mode SDC (func, shift,
       mbist), LEF, Liberty at SS, TT and FF, and the pin order
   * - Testbench and checks
     - ``tb/``, ``tests/``, ``scripts/``; ``make ci``, ``make checks``
   * - Sign-off configuration and record
     - ``signoff/``, ``runs/signoff.csv`` (recorded in run r19), and the run
       records in ``runs/``

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (run r22)
     - ``acm_slice``
     - ``acm_top``
   * - Sign-off, ``--release``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - Setup slack at SS
     - +69.4 ps
     - +62.4 ps
   * - Hold slack at FF
     - +8.6 ps
     - +5.3 ps
   * - Clock insertion at SS
     - 236 ps
     - 439 ps
   * - Power at TT, workload run
     - 32.7 mW
     - 165.5 mW
   * - IR drop, VDD and VSS
     - 0.33%, 0.24%
     - 1.17%, 1.29%
   * - DRC, LVS
     - clean
     - clean
   * - Cells routed
     - 36,896
     - 53,986 outside the slices

Changes since the first sign-off
--------------------------------

The first full sign-off (run r11) passed at both levels with thin margins. For
1.0 the following changed, each with its run record:

* The top's clock is routed on M4 to M7, each slice is balanced by the middle
  of its register spread, and the flow's extraction counts via resistance
  (runs r14 to r17). Hold repair at the top fell from 10,326 buffers to
  1,934, and the top's setup margin at SS rose from +1.9 to +62.4 ps.
* The slice repairs hold to 10 ps, for +8.6 ps at FF in sign-off.
* The reset synchronizer's test bypass is one instantiated AND-OR cell, so
  the raw resets reach only their synchronizers and the slices' reset pins.
* The testbench plants stuck SRAM bits and checks that MBIST names exactly
  the faulty memories, on RTL and on both netlists.
* The slice outline is a goal of the locked limits.
* ``make ci`` runs in lanes side by side, with coverage, in 9 minutes on 15
  cores. Each bench test runs in a process of its own, so the bench builds in
  about a minute.
* The prune run resends traffic that its port toggles dropped whole, and
  checks that every toggle meets traffic (run r18).
* The top's own abstract, timing model and per-mode constraints are written
  and checked by ``make handoff``.

Known limits
------------

* The SRAM timing views are typical only, so every path through an SRAM is an
  estimate with a 10% derate instead of 5%.
* ASAP7 has no LVS deck. Sign-off traces the GDS metal to the cell pins and
  compares the nets with the database, but extracts no devices.
* The SRAM power is the specification's figure per macro, not a measured one.
* The top's timing model and per-mode SDC name internal register clock pins as
  the ports' reference. Time the model with propagated clocks and the top's 5%
  cell derate (see the integration notes).
* Five mutants survive. Two rest on proofs and two on outcomes that the
  interface leaves free. Mutant 90 of the slice differs from the RTL only
  after a packet that breaks the packet rules, and under those rules is
  neither proved equivalent nor killed (``signoff/pending``, key
  ``mutant90``).
* The slice's clock skew is 66 ps at SS, from one late branch, within every
  limit.
* MBIST names the failing engine, not the SRAM, and the top's two engines
  share one flag.
