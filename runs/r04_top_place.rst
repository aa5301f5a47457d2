r04: top placement after the spine registers
============================================

The top was placed again after every slice output got a plain spine register,
the ingress FIFO slots were enabled from registers, and the egress store was
cut to data per beat and sideband per chunk. The slice under it was the routed
one (r05's slice), with views from the routed database.

The worst paths were then the scan ports, not the datapath:

.. code-block:: text

   -117.4  u_slice3/scan_out -> scan_out[19]       output_delay  8 buffers, 396 um
    -90.1  scan_in[18] -> u_slice3/scan_in[2]      setup         9 buffers, 401 um
    -42.9  rst_n -> u_egress.egr_valid[2]           max_delay
    -36.8  g_ingress[2].u_fifo.beat_mem -> u_crossbar.out_beat   15 gates

The scan ports had 40% of the period as their budget in every mode, so the
functional mode timed 400 um of wire from the north edge to the far slice's
chain at 900 MHz, which no functional path needs. Scan data moves only in shift
mode, at 10 ns. The scan ports now take 40% of the shift period in shift mode
and no share of the period in the functional and MBIST modes, where scan_en
holds every chain off and the tester holds the ports still.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS (ps)
     - -117.4
     - -52.9
   * - TNS (ns)
     - -0.80
     - -1.91
   * - Top cells (synthesis)
     - 41,924
     - 41,924
   * - Utilization outside the slices
     - 48.0%
     - 47.9%

WNS is now within 5% of the period. TNS grew because the repair no longer
spent its effort on the scan ports, and the worst group is the top's egress
counters (``header_count`` into ``skid_count`` and the credit counters, 17 gates),
which the clock-tree stage's repair must close. Not yet run: clock tree and
routing of the top.
