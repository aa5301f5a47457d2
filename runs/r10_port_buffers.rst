r10: port buffers held, hold repair at the slice egress
=======================================================

Run r10 rebuilt both levels from placement with the commit that holds only
the buffers that port buffering added (``make BUILD=build/r10 THREADS=4
top-routed slice-routed``). Setup repair removes other buffers again.

.. list-table::
   :header-rows: 1

   * - Figure
     - acm_slice r09
     - acm_slice r10
     - acm_top r09
     - acm_top r10
   * - Port buffers held
     - \-
     - 524
     - \-
     - 1,453
   * - Placed setup WNS (ideal clocks)
     - +59.2 ps
     - +76.0 ps
     - +13.0 ps
     - -33.7 ps
   * - Buffers after the clock-tree stage
     - \-
     - \-
     - 15,467
     - 10,291
   * - Setup WNS at SS, routed
     - +35.8 ps
     - +49.5 ps
     - +32.0 ps
     - +12.9 ps
   * - Hold WNS at FF, routed
     - +9.5 ps
     - +7.2 ps
     - +8.2 ps
     - +9.4 ps
   * - Cells (buffers), routed
     - 33,844 (4,864)
     - 33,930 (5,026)
     - 62,530 (21,299)
     - 64,032 (22,297)

The top's placed WNS moved from +13.0 to -33.7 ps on the crossbar's arbitration
into its output register (``next_route`` of an ingress FIFO to
``u_crossbar.out_beat``), a path of wide fanout that the clock-tree stage closes.

The top still ends with more buffers than r08 (15,242), because hold repair
at global route added 9,137 buffers against 1,701 in r08. The worst hold path
at FF before repair ran from a slice's egress outputs into the egress
registers:

.. code-block:: text

   165.8 ^ u_slice2/clk (acm_slice)
   335.4 v u_slice2/egr_chunk[13] (acm_slice)
   384.4 ^ u_egress.arrive_header[74]$_DFF_P_/CLK
   -59.8   slack (VIOLATED)

The slices' clock pins are reached earlier than the top's registers by the
slices' own insertion delay, by design, but the spine's register tree is ten
buffers deep and runs 180 um trunks on M6 and M7 along the spine. Its latency
at FF is about 60 ps later once the wires are routed than the tree stage
estimated, and hold repair pays for the difference at every slice egress bit.
The tree was not changed in this run and the count stands as an open item.

Sign-off of the r10 top ran without a sign-off run of the r10 slice, so the
checks that read the slice's report could not run:

.. code-block:: text

   ERROR power        error run: macro.report: there is no file .../r10/signoff/acm_slice/report.json
   ERROR ir           (the same)
   ERROR levels       (the same)
   ERROR record       runs/signoff.csv has no row for acm_top: run once with --record, and commit it
   SIGNOFF FAIL acm_top (not signed off): 26 passed; failed: power, ir, levels, record

Every other check passed, the electrical check's port buffer item included.
The release run r11 rebuilt the same layouts and signed off both levels.
