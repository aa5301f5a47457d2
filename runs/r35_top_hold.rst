r35: the top's last hold misses, and its hold buffers
=====================================================

These runs rebuilt the top at 1.000 ns on run r34b's slice, each from
placement (``make THREADS=8 top-routed``) in a build folder of its own, and
judged it with the flow's routed summary, the project's clock report at SS and
the hold buffers by source (``make hold-sources``). The chosen run, r35c, was
then signed off in full from a clean checkout in run r36. Run r34i, the
committed flow before these runs, rebuilt exactly in an empty build folder
(the same summary and cell count), is the reference.

Causes
------

- **The last hold misses.** Sign-off's worst hold in r34i was +4.0 ps at FF,
  from ``tdi`` into ``u_tap.dr_shift[31]`` (``tck``), then +6.4 ps on ``tdi``
  into ``u_tap.ir_shift[3]`` and +7.9 ps from ``ing_data[494]`` into an
  ingress FIFO register; everything else had more. The flow read +4.5 ps on
  the first path after extraction: the hold repair on the global routes aims
  at 5 ps, and detailed routing moved two endpoints a few tenths of a ps below
  it. A higher margin for the whole repair (8 ps, run r34h) met hold but put
  hold buffers behind the input buffers of ``ing_valid`` and ``egr_ready`` and
  cost the setup goal.
- **The hold buffers on the top's own paths.** Of r34i's 374, 354 delay a scan
  shift, from a flop's ``QN`` into the next flop's ``SI``: 130 in the ingress
  FIFOs, 102 in the egress, 45 in the crossbar, the rest spread over the
  lookup, registers and table access. 16 end at a ``D`` pin and 4 at
  ``egr_data`` outputs. They sit on 299 paths, 245 of them with one buffer,
  41 with two, 5 with three and 8 with four. The chains are stitched by
  place before the tree is built, so a shift crosses from one leaf to the
  next wherever the chain does, and the top's tree spreads its flops by 42 ps
  at SS (35 ps in release 1.2, 31 ps in run r34g on the r34a slice).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change against r34i
     - Setup SS, hold FF (ps)
     - Insertion, skew (ps)
     - Cells
     - Hold buffers: own paths; all
   * - r34i
     - the committed flow: hold margin 5 ps
     - +24.6, +4.5; sign-off +24.6, +4.0
     - 372.2, 42.6
     - 55,877
     - 374; 1,427
   * - r35a
     - hold margin 8 ps; hold repair keeps every path at +20 ps of setup or
       more; the kit's hold cells (HB1xp67 to HB4xp67, R and L) allowed in hold
       repair
     - after the tree +32.8, +8.1; routed +10.6, +9.6
     - 378.4, 41.7
     - 54,677
     - 396; 1,376
   * - r35b
     - after extraction, ``repair_timing -hold`` at 6 ps with +20 ps of setup
       kept, on the extracted wires
     - +24.6, +13.7
     - \-
     - 56,494
     - 478; 2,044
   * - r35c
     - after extraction, up to three BUFx2 before each endpoint under 6 ps,
       each timed on the extracted wires and taken out again if it leaves less
       than +20 ps of setup (the committed flow)
     - +24.6, +6.7; sign-off +24.6, +6.4 (run r36)
     - 372.2, 42.6; sign-off 370.0
     - 55,879
     - 374; 1,429

What each run showed
--------------------

- **r35a.** Hold repair with the setup bound and the higher margin met hold
  (+9.6 ps), but the routed top's worst setup path, from ``ing_valid[1]`` into
  ``g_ingress[1].u_fifo.count[1]``, carried no hold buffer: ten cells of logic
  after the input buffer, with the input delay counted from a reference
  register whose clock arrived 28 ps after the capturing flop's. The repair
  took HB1xp67 for 1,097 of its 1,376 buffers, the cell with the most delay per
  area, which delays about as much as a BUFx2, so the count on the top's own
  paths did not fall (396). Rejected.
- **r35b.** After extraction the flow found two endpoints under 6 ps, and the
  repair, re-estimating the nets that it changed, went on to insert 617
  buffers and resize 129 cells before it stopped: hold +13.7 ps, setup
  unchanged, 478 buffers on the top's own paths. Rejected.
- **r35c.** The two endpoints took one BUFx2 each, and every other cell stayed
  in place; the router joined the new nets with no violation:

  .. code-block:: text

     route: hold 4.5 ps on the extracted layout, under 6.0 ps: repair
     route: hold26926 before g_ingress[3].u_fifo.data_mem[4][110]$_DFFE_PP_/D: hold 5.8 to 17.1 ps, setup 218.9 to 190.2 ps
     route: hold26927 before u_tap.dr_shift[31]$_SDFFE_PP0P_/D: hold 4.5 to 16.1 ps, setup 11868.3 to 11841.6 ps
     route: 0 router violations in 6_route_drc.rpt

  The flow's next worst hold endpoint is at +6.7 ps.

The hold buffers on the top's own paths
---------------------------------------

No run brought them to the 325 allowed: 360 with a hold margin of 8 ps (run
r34h), 374 with 5 ps (r34i, and r35c, which adds none there), and 396 with the
kit's hold cells (r35a). Each of the three changed the repair; none changed
what the repair is asked to mend, which is scan shifts that cross between
leaves of a tree with 42 ps of spread. Stitching each chain after the tree,
in the order of its flops' clock arrival within a region, would take that
cause away, and is the next step; it was not tried. The figure stands in
``signoff/pending`` under the project's own key ``top_hold_buffers``, and the
target check reports it as failed.
