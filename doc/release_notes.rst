=================================
Glauconite-ACM release notes, 1.0
=================================

Release 1.0 is the first hand-off of Glauconite-ACM to chip integration. It
is commit 58c5f5e, built from a clean checkout and signed off at both levels
with ``--release`` in run r22. Its layouts equal those of run r19, which
recorded the sign-off figures. The release contains one hard block, ``acm_top`` (284.69 x 349.38 um), with four
``acm_slice`` copies (113.184 x 169.02 um) inside.

Contents
========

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
=======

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
================================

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
============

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
