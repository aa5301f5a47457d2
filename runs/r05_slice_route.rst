r05: slice routed
=================

The slice was taken through clock tree, repair at the slow and fast corners,
global and detailed routing, fill and GDS merge, from the RTL with the context
fix. Figures from the flow's own reports on the routed database:

.. code-block:: text

   setup_wns_SS_ps 32.7     hold_wns_SS_ps 28.5
   setup_wns_FF_ps 436.0    hold_wns_FF_ps 5.9
   cells 34676              buffers 5354
   utilization_pct 60.2     router_violations 0

Placement had 68.1 ps of setup slack. The clock tree and the hold buffers took
35 ps of it. Utilization rose from 58.1% after placement to 60.2%, above the 54%
target, because the outline is still sized from the synthesized netlist and not
from the routed one. The outline is fixed only at RTL freeze.

Not run yet: sign-off's timing and layout checks on this database.
