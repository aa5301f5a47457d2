r14 to r17: top clock distribution, hold repair and correlation
===============================================================

These runs rebuilt both levels from synthesis (``make BUILD=build/rNN
THREADS=8 slice-routed top-routed``) after the reset synchronizer's bypass
became one AND-OR cell. The release layout of run r11 is the reference. Its
top added 10,326 hold buffers, and sign-off read +1.9 ps of setup at SS where
the flow's own extraction read +7.3 ps.

Causes
------

Two faults in the flow made the top's hold repair large and its setup thin.

The top's clock nets were free to take any routing layer, and 64% of their
wire went on M2 and M3 (36 to 46 ohm/um) while the tree was built with M5's
19 ohm/um. The spine's deep branches (ten levels) came out 50 to 60 ps later
once routed, against the slices' short branches. In addition the builder
balances a slice by the latest register in its view (225.3 ps at SS), while
the slice's registers sit 16 to 20 ps earlier on average. Together these put
the slices' registers 24 to 53 ps before the spine's at SS and 20 to 45 ps at
FF in flat timing of r11. Hold repair paid for that at every slice output and
at the spine registers close to it.

The flow's extraction gave the vias no resistance, since the technology LEF
states none, while the estimates at global route take the platform's via
figures, and so does sign-off's extraction. The hold repair at global route
therefore worked against a clock that the final extraction made earlier. The
worst setup path of r11, ``ing_valid[2]`` into
``g_ingress[2].u_fifo.write_slot[2]``, carried five hold buffers that the final
layout did not need: timed on the r11 database at FF, the paths through three
of them hold with 66.6, 72.1 and 81.5 ps to spare. The same missing via
resistance made the flow read setup 5.4 ps better than sign-off on r11.

Fixes
-----

- The flow's extraction gives the vias the platform's resistance (17.2 ohm for
  V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and V7, 6.3 for V8).
- The top's clock nets are routed on M4 to M7 and take no wider rule. With
  the wider rule, run r14's first attempt ended detailed routing with about 120
  shorts on M5 and M6 beside the slice pins after 20 passes.
- A whole global route follows the incremental one after repair, which had
  left 14 tracks of overflow beside the new buffers.
- Each slice pin is asked half of its registers' spread later (39.6 ps at SS
  for ``clk``), so the middle of the spread meets the spine's mean.
- The slice repairs hold to 10 ps (5 ps before), since flat timing reads
  hold inside a block a few ps worse than the block alone.

Runs
----

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (release)
     - r14
     - r15
     - r16
     - r17
   * - Change
     - \-
     - clock on M4 to M7, vias extracted, no wide rule
     - r14, slices balanced by the middle
     - r15, BUFx16f and BUFx24 in the tree
     - r15, skew limit 25 ps
   * - Hold buffers at the top
     - 10,326
     - 3,350
     - 1,934
     - \-
     - 2,451
   * - Top cells, routed
     - 64,032
     - 55,028
     - 53,986
     - \-
     - 54,060
   * - Top setup WNS at SS, flow / sign-off
     - +7.3 / +1.9 ps
     - +34.3 / +55.6 ps
     - +43.8 / +62.4 ps
     - \-
     - +38.7 ps / not run
   * - Top hold WNS at FF, flow / sign-off
     - +10.7 / +10.1 ps
     - +5.3 / +5.0 ps
     - +6.2 / +5.3 ps
     - \-
     - +10.2 ps / not run
   * - Slice registers against the spine, flat, SS
     - -53 to -24 ps
     - -68 to -49 ps
     - -14 to -1 ps
     - \-
     - not run
   * - Slice registers against the spine, flat, FF
     - -45 to -20 ps
     - -37 to -21 ps
     - -7 to -3 ps
     - \-
     - not run
   * - Flat setup / hold between registers
     - +12.0 / +3.4 ps
     - +44.9 / +9.4 ps
     - +43.8 / +9.4 ps
     - \-
     - not run

Run r16 stopped at global route with the congestion error GRT-0232, 155% of
the tracks asked for near (47.9, 133.4) um at the spine's edge beside
``u_slice2``'s pins, and its tree reached the slice pins later (245 to 250 ps
at the tree stage against 200 to 220). Run r17 needed 517 more hold buffers
than r15. Both changes were dropped, and r15's settings stand.

Hold buffers of r15 by the source of the net they delay, from its netlist:

.. code-block:: text

   732 port ing      ingress inputs, 0 ps minimum delay from the mean clock
   496 logic         after a gate, between the spine's registers
   350 flop          straight after a spine register
   256 slice egr     slice egress outputs into the spine registers
    37 slice free    slice free outputs
    35 port ring      21 port crd      7 port scan

The ingress inputs need the most. Their minimum delay of 0 counts from the
reference register at the spine's mean latency, with early derate on that
register's clock and late derate on the capturing register's, and the timer
gives an input's launch no credit for the clock path that the two share. At
FF that is about 25 ps of the 260 ps insertion, plus 8 ps of hold
uncertainty, the flop's hold time and the capturing register's skew. In r15
``ing_valid[2]`` into ``write_slot[2]`` needs no hold buffer and holds with
33.5 ps at FF in the flow's timing, and its setup at SS is +69.3 ps.

Clock balance
-------------

``make clock-balance`` (one corner a session) reads each slice pin plus the
middle of its view's register spread against the spine's flops. r11 is the
same layout as r10:

.. list-table::
   :header-rows: 1

   * - Corner
     - Spine flops, r11
     - Slices, r11
     - Spine flops, r15
     - Slices, r15
   * - SS
     - 459.0 ps
     - -56.2 to -30.9 ps
     - 437.9 ps
     - -2.3 to +10.3 ps
   * - TT
     - 342.3 ps
     - -49.3 to -25.2 ps
     - 325.0 ps
     - +3.0 to +9.5 ps
   * - FF
     - 276.2 ps
     - -45.9 to -22.1 ps
     - 260.3 ps
     - +5.5 to +8.8 ps

Flat timing of r15, with every slice copy's own parasitics, gives the true
offsets in the table above (SS -13.5 to -0.9 ps, FF -6.5 to -3.2 ps).

Correlation
-----------

The flow's final timing (``6_route_summary.txt``) against sign-off's
``--only slack`` run on the same r15 databases:

.. list-table::
   :header-rows: 1

   * - Level and check
     - Flow
     - Sign-off
     - Sign-off less flow
   * - slice setup, SS
     - +57.5 ps
     - +69.4 ps
     - +11.9 ps
   * - slice hold, FF
     - +8.1 ps
     - +8.6 ps
     - +0.5 ps
   * - top setup, SS
     - +43.8 ps
     - +62.4 ps
     - +18.6 ps
   * - top hold, FF
     - +6.2 ps
     - +5.3 ps
     - -0.9 ps

The flow's setup is pessimistic at both levels. Its worst paths at the top are
port paths (``egr_ready[3]`` into ``u_egress.out_beat`` in r14), whose reference
register the flow picks with two corners loaded, while sign-off loads one
corner at a time. Its hold is within 1 ps of sign-off's. The route stage repairs setup to 10 ps and hold to 5 ps (top)
and 10 ps (slice), which covers these gaps, so no further guard band was
added.

Not run
-------

Flat timing of r17, sign-off of r16 and r17, and a full sign-off of r14 and
r15 (only ``--only slack``) were not run. The TT corner has no flat timing,
since the flat check times SS and FF only.
