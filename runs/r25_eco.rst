r25: the metal-only change of release 1.1 on the base's spare cells
===================================================================

The change gives the top's two MBIST engines their own fail flags, in
``MBIST_STATUS[7:6]`` and ``STATUS[4:3]``, on the base that run r24 signed off.
It was developed in a working build whose base layouts equal run r24's (same
DEF files), and signed off there with ``--record``, which renewed the
``acm_top_eco`` rows of ``runs/signoff.csv``.

The change
----------

``eco/mbist_flags.patch`` changes four RTL files and the bench. The engines'
fail bits are registered in the ``clk`` domain in a register of their own,
beside ``fail_flags``, and cross to ``tck`` through a two-flop synchronizer of
their own. The MBIST_STATUS shift register grows from six to eight bits, and
STATUS answers the two flags in bits 3 and 4. Every register of 1.0 keeps its
name, so the equivalence check pairs the base's registers with the patched
RTL's by name.

``flow/eco_mbist_flags.tcl`` maps the change onto 33 spares of eight of the
spine's groups, most of them in g21 to g26 beside the TAP, the MBIST control and
the register block:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Part
     - Spares
     - Function
   * - Engine flags (``clk``)
     - 2 BUF, 2 flops, 2 NOR2
     - each engine's ``fail``, buffered beside its flop in the lookup (groups
       g13 and g27), with the core reset, as ``fail_flags`` does
   * - Synchronizer (``tck``)
     - 4 flops, 4 NOR2
     - two stages for each flag, with the TAP reset
   * - MBIST_STATUS bits 5 to 7
     - 2 INV, 1 NAND2, 4 NOR2, 1 AND2, 4 OR2
     - bit 5 shifts from bit 6, bit 6 from bit 7 and bit 7 from ``tdi``
       under MBIST_STATUS, and capture loads the flags into bits 6 and 7
   * - STATUS bits 3 and 4
     - 2 NOR2, 1 AND2, 1 NAND2, 3 OR2
     - the flags on a read of address ``0x0001`` with no write and no job
       acknowledge in the same cycle

The decode nets are the base's own (the address decode that STATUS bit 1
reads, the TAP's shift and capture decodes), named in the script. The flops
take their clocks from ``clknet_leaf_367_clk`` and ``clknet_leaf_358_clk``
beside the MBIST control and from ``clknet_leaf_2_tck`` and
``clknet_leaf_3_tck`` in the TAP, the nearest leaves whose wires stay on M2 to
M5. The reset inputs take the nearest buffered copies of the core and TAP
resets whose wires stay as low (``net7582`` and ``_36493_`` in place of
``net7578`` and ``net7850``, which climb to M7).

The new flops stay off the scan chains: their SE and SI pins keep their tie,
so they capture their functional next state in every mode. Joining a chain
would cut a chain's stitch and change its length and report. The cost is that
scan neither loads nor observes the 6 flops and 27 gates of the change; their
faults are covered only by the functional MBIST runs of the bench and
gatesim.

Attempts
--------

1. The first patched RTL widened the TAP's status synchronizer from 6 to 8
   bits and ``fail_flags`` from 5 to 7 bits. The equivalence check failed on
   13 registers: the synchronizer's second stage moved from ``stage[6..11]`` to
   ``stage[8..13]``, so registers of the base paired with the wrong ones by
   name, and ``any_fail`` (STATUS bit 2) took in the new bits, which differs
   from the base's function in states that only the new bits reach. The patch
   then gave the flags a register and a synchronizer of their own and left
   ``any_fail`` on ``fail_flags``. ``equiv`` and ``rtl`` then passed.
2. With ``layers = ["M1"]`` the ``frozen`` check failed: ``layer/M1: 58
   changes``, each a new ``VIA12`` whose bottom pad lies on M1. A spare's
   output is open, so its first wire needs a new via on its pin, and M1 and
   V1 cannot stay unchanged.
3. The first routing let clock leaves climb to the clock layers (M4 to M7), and
   the change joined long reset nets: 9 changed nets had wires on M5 to M7
   before or after. The change then took clock leaves and reset copies whose
   wires stay on M2 to M4 and routed every changed net on M2 to M4. Four nets
   that it must join still ran on M5 or M6 before: ``tdi``'s input buffer net,
   the directory engine's fail flag, the STATUS address decode (``_31980_``)
   and the job acknowledge (``_11647_``, to M6). Routed again, they leave M5
   and M6 with wires removed, and nothing above M6 changes.
4. Sign-off of that layout failed ``electrical``: ``slew/func/SS: 10 pins
   over; worst spare_g21_nor3/A 0.4632 ns (at most 0.32)``. Every pin over the
   limit was on the nets of the two engines' ``fail`` flops. These ran 3 and 14
   um in the base, inside the lookup, and with the change they also reach the
   MBIST control, 136 um away, driven by a scan flop's ``QN`` on M2 to M4.
   Letting those nets use M5 made it worse (534 ps in the flow's report),
   since the driver is the limit. A spare buffer now sits beside each fail flop
   and drives the long net, and the change's nets may use M5, whose mask the
   removed wires change anyway. The flow's limit report then lists no pin.

The result
----------

The routing session held 54,408 nets (1,448,178 shapes) as fixed special
wiring and routed the 64 changed nets (33 new, 23 base nets that gained or
lost a pin, four clock leaves among them, and the eight groups' tie nets) with
no violation: 1,560 um of wire, 190 on M2, 327 on M3, 451 on M4 and 591 on M5,
and 1,864 vias up to V4.

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=64
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    12 of 12 items passed

The masks that the change alters, against the base's routed top:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Layers
     - Change
   * - Wells, implants, active, gate, local interconnect, V0 (the cells)
     - none: every cell stays where it was, of the same master
   * - M1
     - new via pads only, under the new V1 vias on spare and base pins
   * - V1, M2, V2, M3, V3, M4, V4, M5
     - new and removed wires and vias of the 64 nets
   * - V5, M6
     - old wires removed from the job acknowledge's net
   * - V6, M7, V7, M8, V8, M9
     - none (``frozen`` keeps them)

Timing before and after
-----------------------

Sign-off of the base top (run r24) and of the changed top (this run), worst of
the modes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base top
     - Changed top
   * - Setup at SS, TT, FF
     - +69.5, +228.6, +297.1 ps
     - +69.3, +228.5, +297.1 ps
   * - Hold at SS, TT, FF
     - +25.8, +11.4, +2.0 ps
     - +27.5, +11.5, +2.0 ps
   * - Clock insertion at SS, skew, port skew
     - 418 ps, 25.7 ps, 15.5 ps
     - 418 ps, 25.6 ps, 15.4 ps
   * - Power at TT, IR drop VDD and VSS
     - 164.6 mW, 1.15%, 1.28%
     - 164.6 mW, 1.15%, 1.28%
   * - Flat timing, setup SS and hold FF (own check)
     - +48.2, +7.8 ps
     - +48.2, +7.8 ps

The worst paths are the base's: setup from ``u_lookup.record_job[1]`` into
``u_lookup.l3_deadline[15]``, hold from ``ing_data[417]`` into the stream 3
FIFO. ``make eco`` also times the four leaves that took the new flops, one
corner a session, before and after the change (``7_eco_clocks_*.txt``):

.. list-table::
   :header-rows: 1

   * - At FF
     - Before
     - After
   * - ``clknet_leaf_2_tck``: mean clock arrival of its 18 sinks
     - 52.8 ps
     - 54.5 ps
   * - The new ``tck`` flops' clock arrival
     - \-
     - 57.4 to 59.5 ps
   * - ``clknet_leaf_367_clk``: mean arrival of its 30 sinks
     - 249.9 ps
     - 250.2 ps
   * - The new ``clk`` flops' clock arrival
     - \-
     - 249.9 and 250.5 ps
   * - Worst hold at the four leaves' sinks (SS, FF)
     - +26.7, +7.3 ps
     - +27.4, +8.3 ps
   * - Worst hold at the new flops (SS, FF)
     - \-
     - +77.7, +30.6 ps

The new flops sit 24 um from their ``tck`` leaf buffers and 3 um from their
``clk`` ones, so they are clocked 5 ps and less than 1 ps after their leaves'
other sinks. Their own hold margins are at least 30 ps at FF.

The own checks on the changed top (``make checks-eco``) passed: scan shift
through the top's 4 and the slices' 16 chains, control outputs known after
reset on the patched RTL (7 of 7), and flat timing as above.

The region of the change is in
`doc/images/acm_top_eco_region.png <../doc/images/acm_top_eco_region.png>`_:
the spine from x = 6.6 to 39.9 um and y = 196.4 to 334.7 um, framing the 33
spares that the change took, with the cells' outlines and only the changed
nets' wires (M3 green, M4 yellow, M5 magenta), drawn by ``make doc-pictures``
from the release run r26. The job-table SRAM is at the bottom right.
