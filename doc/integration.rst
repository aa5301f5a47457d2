==================================
Glauconite-ACM integration notes
==================================

Glauconite-ACM is delivered as one hard block, ``acm_top``, 284.69 x 349.38 um,
with four copies of the hardened slice ``acm_slice`` inside it. Switch traffic
enters and leaves on the west edge. The ring, the TAP and the test ports are on
the north edge. This note tells you what the switch and the chip must provide
around the block. The ports, registers and rules are specified in the
Glauconite-ACM interface.

Switch contract
===============

The engine cannot hold back a chunk that arrives too early, and drops it
instead, so the switch must keep the contract given in the Glauconite-ACM
interface (Switch contract section). In practice this means:

* The switch numbers each job's chunks in the order the children send them and
  tracks, per job, which chunks are open until their last egress beat has left
  the engine. It sends a new chunk only when no chunk 16 or more below it is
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

A packet that needs the overflow table can also stall its stream for a while
when the lookup holds no spare context, even though the table has room. Keeping
to four open chunks per set index avoids it.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 1.111 ns
     - 10 ns in scan shift. Every west-edge port and the scan ports are timed
       to it.
   * - ``ring_clk``
     - 10 ns
     - Register ring, both levels. Asynchronous to ``clk``.
   * - ``tck``
     - 20 ns
     - TAP only. Asynchronous to both other clocks.

The three clocks come from the chip as ports and need no phase relation.
``port_down`` comes from the link monitors and must be synchronous to
``clk``. The block's timing assumes an input delay of 550 ps on the ingress
ports, 450 ps on ``port_down``, an output delay of 500 ps on the egress ports,
4 ns on the ring ports and 8 ns on ``tms``, ``tdi``, ``tdo`` and ``trst_n``.

``rst_n``, ``ring_rst_n`` and ``trst_n`` are active low and may be asserted
asynchronously. The block synchronizes their release to its own clock in each
domain, so you need not align them. Each reset can be applied alone. Hold a
reset for at least four cycles of its clock with the clock running, because
every flop except the synchronizers takes the reset synchronously. While a
domain is in reset its ready outputs are low, so you may keep offering
transfers. After a core reset the engine initializes its memories for 256
cycles before ``ing_ready`` and ``crd_ready`` rise, and every job must be
reloaded before its packets are used. After ``trst_n`` rises, hold ``tms`` high
for five ``tck`` cycles before the first instruction.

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

Scan and test
=============

Each slice has four scan chains and the top has four. They share the
``scan_in[19:0]`` and ``scan_out[19:0]`` ports as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Chains
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - top
   * - ``scan_in[4+4*s +: 4]``, ``scan_out[4+4*s +: 4]``
     - slice ``s`` (0 to 3)

The slice chains pass straight through the top to these ports. Shift with
``scan_en`` = 1 and ``test_mode`` = 1, with ``clk`` and ``ring_clk`` at
100 MHz. In test mode the reset synchronizers pass the reset ports through.
The TAP is not on the chains. Hold
``scan_en`` and ``test_mode`` at 0 in functional use and during MBIST.

TAP
===

The TAP follows IEEE 1149.1 and has no boundary-scan register, because the
pads are outside this block. Chain it with the chip's other TAPs as a 4-bit
instruction register. IDCODE reads ``0x0ACE0001``. To run MBIST, stop all
traffic, load MBIST_CTRL and update a 1, then poll MBIST_STATUS until the done
bit is set and read the fail bits. The run takes about 2,600 ``clk`` cycles.
After MBIST the block initializes its memories again and the jobs must be
reloaded. The start crosses to ``clk`` as a level, so keep the ``tck`` period
at least two ``clk`` periods.

Power
=====

The block is powered only from bumps at a 50 um pitch, VDD and VSS
alternating, landing on M9 over the whole block. It uses every layer from M1
to M9 (signals up to M7, power on M8 and M9), so the chip routes no wires
over it.

The static IR drop of the block stays within 3% per rail at 1.25 times its
peak workload power. The peak workload is the sustained testbench run, with
every slice accumulating. The hand-off IR maps give the drop and the
power figures at that workload.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - View
     - Use
   * - slice abstract (LEF) and timing model (Liberty)
     - the slice as a macro for top-level work, with its M6 corridors open
   * - top and slice GDS
     - the merged layout of each level
   * - top and slice netlists, SPEF and SDC
     - timing of the block in the chip
   * - IR maps with their power figures
     - drop per rail at the peak workload for the top and each slice
   * - pin order
     - the position and layer of every pin of both levels, committed as
       ``doc/pin_order_acm_top.csv`` and ``doc/pin_order_acm_slice.csv``

``make handoff`` gathers the routed views of both levels into
``build/handoff``, and ``make ir-maps`` draws the IR maps into ``doc/images``
from the last sign-off run of each level.
