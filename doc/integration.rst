==================================
Glauconite-ACM integration notes
==================================

Glauconite-ACM is delivered as one hard block, ``acm_top``, 284.69 x 349.38 um,
with four copies of the hardened slice ``acm_slice`` inside it. Switch traffic
enters and leaves on the west edge. The ring, the TAP and the test ports are on
the north edge, and both supplies come from bumps over the whole block. This
note tells you what the switch and the chip must provide around the block. The
ports, registers and rules are specified in the Glauconite-ACM interface.
Figures measured on a build are collected once, under Release figures, with
the run that made them.

Switch contract
===============

The engine cannot hold back a chunk that arrives too early, and drops it
instead, so the switch must keep the contract given in the Glauconite-ACM
interface (Switch contract section). In practice this means:

* The switch numbers each job's chunks in the order the children send them and
  tracks, per job, which chunks are open until their last egress beat has left
  the engine or, for a chunk discarded at egress, until ``W2`` or ``W3`` shows
  it done. It sends a new chunk only when no chunk 16 or more below it is
  still open.
* The switch tracks the open chunks per set index ``job[4:0] ^ chunk[4:0]``
  and holds the packets of a fifth chunk of one set in its own buffers, not in
  an ingress stream of the engine.
* The switch sends every packet whole, beats 0 to 15 in order, with the same
  job, chunk and source on every beat.
* The switch returns a credit on ``crd_port`` for each buffer that a parent
  port frees. After a core reset of the engine it returns one credit for each
  free buffer of each parent port, because the engine's counters start at
  zero.
* The switch takes each result chunk from egress stream ``i`` (slice ``i``)
  in 16 beats, which may have gaps, and routes it by ``egr_parent``.
* The switch reloads every job after a core reset and after an MBIST run.

The counters ``DROP_COUNT``, ``STALE_COUNT`` and ``PROTO_ERR_COUNT`` show
packets that the engine consumed without using them. A rising
``PROTO_ERR_COUNT`` means the switch broke the window rule.

A new chunk whose set is full goes through the overflow table and takes the
spare context that the lookup holds. Without a spare its stream waits, at most
one timeout-scan sweep of 512 cycles while any directory slot is free, and
otherwise until the next free. With four open chunks per set index at most, a
set is full only until the free of a chunk that has already left clears its
slot, so the wait is short.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 18 22 48

   * - Clock
     - Period
     - Pin
     - Logic
   * - ``clk``
     - 1.000 ns (releases 2.0 to 2.2; 1.111 ns in release 1.2), 10 ns in scan
       shift
     - west edge, M4, y = 222.444 um
     - datapath, lookup, slices, MBIST, scan
   * - ``ring_clk``
     - 10 ns
     - north edge, M5, x = 23.196 um
     - register ring of both levels
   * - ``tck``
     - 20 ns
     - north edge, M5, x = 5.052 um
     - TAP

The three clocks are asynchronous to each other and need no phase relation.
Each has its own tree inside the block, and the top's ``clk`` and
``ring_clk`` trees are balanced to the slices' clock pins with the slices' own
insertion delay. Seen from the chip, each clock pin therefore has one
insertion delay per corner, the mean arrival at the block's port registers,
listed under Release figures. The slice's timing views state it as the clock
pin's ``max_clock_tree_path``, and the top's are to do the same.

You must balance the chip's clock to each pin as to a sink with that latency.
For ``clk`` that means the switch registers that drive the block's inputs and
take its outputs must see the edge when the block's registers do, because the
port budgets count from that arrival. The same holds for the ring controller
or the neighbouring ring station on ``ring_clk``, and for the chip's TAP chain
on ``tck``. The block's port registers lie close to the mean arrival (the port
register spread under Release figures, against a limit of 5% of the period,
50.0 ps at ``clk`` in releases 2.0 to 2.2 and 55.6 ps in release 1.2).

Port budgets
============

Every input and output delay below is measured from the mean arrival of its
clock at the block's port registers at each corner, not from the clock pin.
The constraints set it with the sign-off helper's reference to the mean clock
arrival. A maximum delay is the share of the period that the chip may use
outside the block. Every minimum delay is 0, so an input must not change
before the block's mean clock arrival, and an output changes no earlier than
it.

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 28

   * - Ports
     - Clock
     - Direction
     - Maximum delay outside
   * - ``ing_*``, ``egr_ready``, ``crd_valid``, ``crd_port``
     - ``clk``
     - in
     - 550 ps
   * - ``port_down``
     - ``clk``
     - in
     - 450 ps
   * - ``ing_ready``, ``crd_ready``, ``egr_*``
     - ``clk``
     - out
     - 500 ps
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - ``clk``
     - in, out
     - 4 ns in shift, 111 ps in the functional and MBIST modes
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_ready``
     - ``ring_clk``
     - in
     - 4 ns
   * - ``ring_in_ready``, ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - out
     - 4 ns
   * - ``tms``, ``tdi``
     - ``tck``
     - in
     - 8 ns
   * - ``tdo``
     - ``tck``
     - out
     - 8 ns, launched on the falling edge
   * - ``rst_n``, ``ring_rst_n``, ``trst_n``
     - none
     - in
     - asynchronous

The block assumes that each input is driven by a ``BUFx4`` and that each
output drives 10 fF, about 50 um of wire and one cell input. ``port_down``
must be synchronous to ``clk``. In the functional and MBIST modes the tester
holds the scan ports still, which is why they get only a tenth of the period.

Resets
======

``rst_n``, ``ring_rst_n`` and ``trst_n`` are active low and may be asserted
asynchronously. The block releases each one synchronously to its own clock,
in the top and again in each slice, so you need not align them. Hold
``rst_n`` and ``ring_rst_n`` for at least four cycles of their clocks with the
clocks running, because their flops take the reset synchronously. ``trst_n``
resets the TAP at once, whether or not ``tck`` runs, and the TAP leaves
Test-Logic-Reset only on ``tck`` edges after the release. While a domain is in
reset its ready outputs are low, so you may keep offering transfers.

At power-up, start ``clk`` and ``ring_clk``, assert the three resets together
for four cycles of ``ring_clk`` (40 ns) and release them in any order.
``tck`` may be left idle until the first TAP access. Wait until ``ing_ready`` and ``crd_ready`` rise (``STATUS.init_done``
on the ring), return one credit for each free parent buffer, load the jobs
over the ring, and then send traffic.

Each reset can also be applied alone.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset alone
     - Effect
     - After the release
   * - ``rst_n``
     - clears the ``clk`` state of the top and the slices: FIFOs, lookup,
       overflow table, free queue, credit counters (to 0), counters,
       ``TICK_PERIOD`` and the slices' contexts. The SRAMs keep their
       contents. Ring frames to the core wait in the stations and are not
       lost.
     - INIT writes zeros to every directory set and job entry for 256
       cycles, then ``ing_ready`` and ``crd_ready`` rise. Return the credits
       and reload every job.
   * - ``ring_rst_n``
     - clears the ring stations of both levels. A frame in flight on the
       ring is lost, and an access already handed to the core completes with
       its answer dropped. The core keeps running.
     - ``ring_in_ready`` rises two ``ring_clk`` cycles after the release.
       Resend any request that was not answered.
   * - ``trst_n``
     - puts the TAP in Test-Logic-Reset with IDCODE selected. An MBIST run
       in progress continues.
     - Hold ``tms`` high for five ``tck`` cycles before the first
       instruction.

In test mode (``test_mode`` = 1) the synchronizers pass the reset ports
straight through, so the tester controls every reset directly.

Register ring
=============

The ring enters at ``ring_in``, passes the top's station and the four slices
(slice 0 to slice 3), and leaves at ``ring_out``. Connect ``ring_out`` to the
next block of the chip's ring, or back to the ring controller. Address the top
as station 0 and slice ``s`` as station ``s + 1``. A slice's response always
carries station field 1, so your controller must remember whom it asked. A
frame to station 5, 6 or 7 comes out of ``ring_out`` unanswered with its
station field reduced by 4.

A station holds the ring while it waits for the core, so a request to a block
whose core is in reset or initializing delays the frames behind it but loses
none of them.

Test access
===========

TAP and MBIST
-------------

The TAP follows IEEE 1149.1 and has no boundary-scan register, because the
pads are outside this block. Chain it with the chip's other TAPs as a 4-bit
instruction register. IDCODE reads ``0x0ACE0001``, and the instructions are
listed in the Glauconite-ACM interface (TAP instructions section).

MBIST tests all 38 SRAMs at speed with March C-, in six engines at once. To run
it, stop all traffic, load MBIST_CTRL and update a 1, then poll MBIST_STATUS
until the done bit is set and read the fail bits: one for either top engine,
one per slice and, from release 1.1, one each for the job-table and directory
engines (bits 6 and 7). A 1.0 test program that shifts six bits reads the same
bits as before. The run takes about 2,600 ``clk`` cycles. The start crosses to ``clk`` as a level,
so keep the ``tck`` period at least two ``clk`` periods. After MBIST the block
initializes its memories again, and the jobs must be reloaded.

Scan
----

The scan chains are stitched in the layout. Each slice has four chains and the
top has four, 20 in all, on the ``scan_in`` and ``scan_out`` ports.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Chains
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - top
   * - ``scan_in[4+4*s +: 4]``, ``scan_out[4+4*s +: 4]``
     - slice ``s`` (0 to 3)

The slice chains pass straight through the top to these ports. The chain
lengths are under Release figures. Each level has one chain that runs from
``clk`` flops into ``ring_clk`` flops through a lockup latch, so that a skew
between the two shift clocks cannot break hold. The TAP, the reset
synchronizers and the first stage of each clock-crossing synchronizer are not
on the chains.

To shift, set ``scan_en`` = 1 and ``test_mode`` = 1, and run ``clk`` and
``ring_clk`` at 100 MHz. ``test_mode`` also opens every clock gate and passes
the reset ports through the synchronizers. ``scan_en`` fans out inside the
block through buffer trees. Hold ``scan_en`` and ``test_mode`` at 0 in
functional use and during MBIST.

Power
=====

The block is powered only from bumps in a 5 x 6 array at a 50 um pitch,
centred on the die. Each bump is a 16 um pad on the M9 straps of its own net,
and VDD and VSS alternate in both directions, 15 of each. The block uses every
layer from M1 to M9 (signals up to M7, power on M8 and M9), so the chip routes
no wires over it.

.. list-table:: Bump centres in um, rows at y, columns at x, north row first
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - y
     - 42.344
     - 92.344
     - 142.344
     - 192.344
     - 242.344
   * - 299.690
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 249.690
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 199.690
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 149.690
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 99.690
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 49.690
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

The grid expects its supply exactly there. M9 and M8 straps, 1.6 um wide at a
5.4 um pitch for each net, carry it down through M7 to the slices' M6 straps
and to the spine's followpins. Each pad covers three M9 straps of its net, and
the IR analysis feeds each pad at three points on each of them, 135 points per
net, as ideal sources. Any drop in your bumps and package comes on top of the
block's own drop. The bump sources are committed in
``signoff/acm_top.bumps.toml``, made from the grid by ``flow/bumps.tcl``.

The peak workload is the sustained testbench run, with every slice
accumulating. The same current enters through VDD and leaves through VSS, so
each rail carries the block's whole power. The power, the rail current and
the static IR drop at that workload are under Release figures. The static drop
of both levels together must stay within 3% per rail at 1.25 times the peak
workload power. The SRAMs count at the specified 3 mW (256x64) and 0.8 mW
(32x46) each, because the power analysis reads them from views without their
Liberty power, so the power and drop are estimates in that part.

Metal-only fixes
================

Both levels carry spare cells for a fix after tape-out, listed by ``spare_*``:
18 groups (504 cells) in the slice and 28 groups (784 cells) in the top's
spine, each of four scan-type flops, four NOR2, three OR2, two each of AND2,
NAND2, AO21, OA21, INV and BUF, one each of AO22, OA22 and XOR2, and a tie-low
and tie-high cell. The placement and the reasons for each kind are in the
Glauconite-ACM specification (Spare cells section). Every input of a spare,
clock pins included, is tied low through its group's net ``spare_gNN_low``
on M2 and above, and every output is open, so a fix needs no new cell and no
change below V1.

A fix is made on the routed top of the release that it mends, so that every
cell and every wire that the fix does not touch stays as built. To make a fix
on a release 1.2 top:

1. Build the release from its own commit into a build folder of its own, as
   the README describes, and keep that folder. Its routed top
   (``acm_top/6_final.def``, ``6_route.odb`` and ``6_final.spef``) and chain
   report are the base of the fix.
2. Commit the RTL and bench change in a checkout of the release's commit, and
   write a change script (``flow/eco_NAME.tcl``). It sources
   ``flow/eco.tcl``, calls ``eco_read_base``, and names each gate of the fix by
   its role and kind with ``eco_gate``, each flop with ``eco_flop``, the pins
   that it moves with ``eco_rewire`` and the terms that it adds to a next
   state with ``eco_merge``. Base nets are found by name (``eco_net``,
   ``eco_pin_net``, ``eco_driver``), and each role takes the free spare of its
   kind nearest to the cells that it joins. It ends with ``eco_write``.
3. Run ``make eco ECO_SCRIPT=flow/eco_NAME.tcl ECO_BASE=FOLDER/acm_top``. It
   synthesizes the changed RTL for the equivalence check, maps the fix onto the
   spares of the base, routes the changed nets on M2 to M5 with every other
   net held as fixed wiring, splices them into the base's layout, and writes
   the changed layout, netlist and parasitics and the clock reports of the
   new flops' leaves before and after the fix into ``build/acm_top_eco``.
   ``make build/acm_top_eco/7_eco_region.png`` draws the spares that the fix
   took and the nets that it routed.
4. Sign it off with a configuration of its own that includes the top's
   limits, bumps and common files, names the changed files, and carries a
   ``[frozen]`` table that starts at the base's routed DEF, keeps the base
   layers, ports, pins, pin order and outline and the layers above the fix,
   and goals that allow no cell added, removed, moved or resized. Its
   ``equiv`` check then compares the changed netlist with the changed RTL
   synthesized, and its ``rtl`` check with the changed RTL. Run ``make
   checks-eco`` for flat timing, scan shift and control outputs on the
   changed top, and ``make handoff HANDOFF_TOP=build/acm_top_eco`` for its
   views.

A spare flop that a fix takes stays off the scan chains, with its scan enable
and scan input tied, so the fix's flops are covered by functional tests
only. The layers that a fix changes depend on the nets that it joins: a net
whose old wires climb above M5 loses them when it is routed again, so that
mask changes too. Release 1.1's fix, which gave the MBIST engines their own
fail flags, changed V1 to M6 and kept V6 to M9 and every base layer; release
1.2 has those flags in its RTL.

Hand-off views
==============

``make handoff`` writes the views of both routed levels into
``build/handoff`` and checks the top's abstract and timing views against the
routed top. Each timing view is written in a session of its own with one
corner loaded, from the constraints without input drivers.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Use
   * - ``acm_top.gds``, ``acm_slice.gds``
     - the merged layout of each level, with the slice's cells in the top's
   * - ``acm_top.v``, ``acm_slice.v``
     - the routed netlist of each level, scan chains stitched
   * - ``acm_top.spef``, ``acm_slice.spef``
     - the parasitics of each level. The kit's extraction rules hold one
       model, so one file serves SS, TT and FF
   * - ``acm_top.func.sdc``, ``.shift.sdc``, ``.mbist.sdc`` and the same for
       the slice
     - the constraints of each mode, read on the routed level with the tree
       built and written out, with every port delay as a number. They name
       internal register clock pins as the ports' reference pins, so they
       read against the netlist, not against the abstract alone
   * - ``acm_top.lef``
     - the top's abstract for the chip's floorplan, with the M8 and M9 straps
       as pins of ``VDD`` and ``VSS``
   * - ``acm_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the top's timing model at each corner, with the clock insertion delays
       and the resets as recovery and removal checks
   * - ``acm_slice.lef``, ``acm_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the slice as a macro for top-level work, with its M6 corridors open
   * - ``acm_top.pins.csv``, ``acm_slice.pins.csv``
     - the position and layer of every pin of both levels, also committed as
       ``doc/pin_order_acm_top.csv`` and ``doc/pin_order_acm_slice.csv``

The check loads the top's LEF and Liberty as a chip would and compares every
port's setup and hold checks and clock-to-output times with the routed top's
own timing at the same corner. A figure may differ by 1% or 5 ps, whichever
is larger. ``make handoff-test`` feeds the check a view with moved arcs and a
constraint file with a renamed port, and both must fail.

When you time the top through its model, note the following:

* Time the model with propagated clocks. With ideal clocks the timer counts the
  view's clock insertion as a negative network delay (-357 ps on ``clk`` at SS
  in run r11).
* The model's delay arcs carry no derate, while its check values include the
  top's. Apply the same 5% cell derate as the top's constraints.
* A ``set_max_delay -ignore_clock_latency`` bound on a reset through the model
  cannot take out the top's internal clock arrival.
* ``write_timing_model`` leaves out exceptions given with ``-to``, such as the
  top's bound on ``u_slice*/rst_n``.

``make ir-maps IR_SIGNOFF=FOLDER`` draws the IR maps of both levels into
``doc/images`` from a sign-off run, each titled with its worst drop and the
level's power at the workload.

Release figures
===============

These figures come from the release run r31 of release 1.2. The insertion
delays per corner come from ``make clock-balance`` on the same layouts: the
mean latency of each level's flops (``tck``'s from sign-off). Rows marked r11
were not measured again. Corners are SS (0.63 V, 100 C), TT (0.7 V) and FF.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure (r31)
     - ``acm_top``
     - ``acm_slice``
   * - ``clk`` insertion delay, SS, TT, FF
     - 336, 251, 205 ps
     - 185, 139, 115 ps
   * - ``ring_clk`` insertion delay, SS, TT, FF
     - 340, 265, 224 ps
     - 68, 51, 42 ps
   * - ``tck`` insertion delay, SS, TT, FF
     - 92, 68, 56 ps
     - \-
   * - ``clk`` skew between registers
     - 35 ps
     - 23 ps
   * - Port register spread from the mean arrival, worst corner
     - 23.3 ps
     - 11.0 ps
   * - Setup slack at SS, hold slack at FF
     - +74.5 ps, +6.2 ps
     - +91.2 ps, +9.7 ps
   * - Power at TT on the workload run
     - 165.0 mW, of which 139.4 mW in the slices and the top's SRAMs
     - 32.5 mW, of which 24.4 mW in the SRAMs
   * - Current in each of VDD and VSS at 0.7 V (power over voltage)
     - 236 mA, about 16 mA per bump
     - 46 mA
   * - Static IR drop at the workload, VDD and VSS
     - 1.16% (8.14 mV), 1.28% (8.98 mV), bumps to the slices' pins
     - 0.31% (2.15 mV), 0.23% (1.60 mV), pins to cells
   * - Both levels added, at 1.25 times the workload power
     - VDD 1.84%, VSS 1.89%
     - \-
   * - Scan chain lengths in flops
     - 2,911, 2,911, 2,911, 2,911
     - 1,933, 1,933, 1,933, 1,930
   * - ``scan_en`` buffers (r11)
     - 1,092 in three levels
     - 546 in three levels

Release 2.x at the chip
-----------------------

The 1 GHz grade is not a drop-in for release 1.2's timing views. Its rebuilt
clock trees move the mean arrival at the port registers, from which every
port budget counts. The table gives that arrival for the releases side by
side: release 1.2 from the release run r31, releases 2.0, 2.1 and 2.2 from
``make clock-balance`` on the layouts of their clean-checkout builds, runs r38,
r40 and r41.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Mean arrival at the port registers
     - Release 1.2 (r31), SS, TT, FF
     - Release 2.0 (r38), SS, TT, FF
     - Release 2.1 (r40), SS, TT, FF
     - Release 2.2 (r41), SS, TT, FF
   * - ``clk``, ``acm_top``
     - 336, 251, 205 ps
     - 380, 293, 246 ps
     - 366, 280, 233 ps
     - 344, 263, 219 ps
   * - ``ring_clk``, ``acm_top``
     - 340, 265, 224 ps
     - 360, 282, 240 ps
     - 345, 263, 218 ps
     - 322, 257, 222 ps
   * - ``clk``, ``acm_slice``
     - 185, 139, 115 ps
     - 186, 140, 116 ps
     - 186, 140, 116 ps
     - 186, 140, 116 ps
   * - ``ring_clk``, ``acm_slice``
     - 68, 51, 42 ps
     - 64, 48, 40 ps
     - 64, 48, 40 ps
     - 64, 48, 40 ps

In release 2.2 the top's ``clk`` reaches the port registers 8 ps later at SS
and 14 ps later at FF than in release 1.2, and ``ring_clk`` 18 ps earlier at
SS and 2 ps earlier at FF. A chip that kept release 1.2's views would see the
``egr_*`` outputs up to 8 ps later than it expects at SS, and would lose up to
14 ps of hold on every ``clk`` input at FF; one that kept release 2.1's would
see ``clk`` 22 ps earlier at SS and 14 ps earlier at FF. Take release 2.2 with
its own views (``make handoff`` in its commit) and time your side again
against them; balance the chip's ``clk`` to the top's pin as to a sink with
release 2.2's insertion delay. The run at 1.111 ns with release 1.2's
constraints (``make period-timing PERIOD_SDC_COMMIT=7695e1a``, runs r38, r40
and r41) shows only that the inside of the block meets 900 MHz, not that the
grade fits a 1.2 chip.
