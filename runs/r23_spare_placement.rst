r23: spare cells in the top's spine, and the global route overflow they caused
=============================================================================

The first builds with spare cells placed the slice's groups without trouble
(18 groups, 504 cells, placed utilization 59.0% against 58.6% in 1.0, +48.2 ps
of setup at SS in the flow after routing). The top's first two placements made
global routing stop with congestion, where 1.0 routed with none.

First placement: groups over the whole spine
---------------------------------------------

The groups stood on a 28 um grid over the spine up to the slices' edge
(x up to 47.3 um), 1.08 um clear of every SRAM: 27 groups, 756 cells. The
placement's setup estimate fell to -103.3 ps (-14.3 ps in 1.0), and global
routing stopped:

.. code-block:: text

   M4              696361        189518           27.22%             1 /  0 / 194
   M6             1127747        275599           24.44%             1 /  0 / 242
   Total          5930198       1322779           22.31%             3 /  3 / 466
   [WARNING GRT-9012] 4% of the die asks for more than detailed routing can fill, up to 204% near (47.9, 167.6) um.
   [ERROR GRT-0232] Routing congestion too high.

The congestion report put the crowded edges in one column at x 45.0 to 45.6 um,
over the east side of the job-table SRAMs from y 137 to 205 um, all of them
horizontal. That is where the nets of the spine cross the job tables toward the
slices' west pins, on M4 and M6. Groups stood in the strip east of the job
tables and in the 2.7 um gap between them.

Second placement: groups 8 um clear of the slices
-------------------------------------------------

The region ended at x = 40 um, the grid became 20 by 28 um so that two columns
still fit, and the SRAMs' keep-out grew to 2.7 um in y, which closes the gap
between the job tables. One group was added beside the register block: 29
groups, 812 cells. The estimate was -43.7 ps, and global routing still
stopped, at the same place with less overflow (276 edges, 123 on M4 and 141 on
M6, up to 188%). Three groups (g11, g13, g15 at x = 24.9 um) now stood in the
channel between the directory SRAMs and the job tables, where both SRAM
columns have their pins and the nets toward the slices start.

Fix
---

The keep-out around SRAMs became one pin channel in x (4.32 um), as in the
slice, so no group stands between the lookup's SRAMs. The top then has 28
groups and 784 cells (1.5% of its routed cells). Global routing ended without
overflow, the router left no violation, and the flow's figures after routing
were +60.4 ps of setup at SS and +7.3 ps of hold at FF, against +43.8 and
+6.2 ps in the flow for 1.0 (the same layout inputs rebuilt). The slice's were
+48.2 and +7.8 ps, against +57.5 and +8.1 ps. This placement is the base of
release 1.1, built again from a clean checkout and signed off in run r24.
