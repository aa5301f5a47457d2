r02: slice placement
====================

First placement of the slice from the full RTL, with scan flops swapped after
the floorplan and chains stitched after a first global placement.

The outline came from the synthesized cell area: cells 4,343.7 um2 plus SRAMs
5,617.9 um2, divided by 0.54, gives 18,447 um2, so the core is 111.0 x 166.9 um
and the die 113.2 x 169.0 um. After scan swap, taps and placement buffering the
utilization is 58.4%, above the 54% target, because the outline was sized from
the netlist before those cells existed.

Setup at the slow corner with ideal clocks met with 88.6 ps to spare. The worst
path is the FP32 adder's normalize stage into the write-data register, 18 levels
of logic with little wire. The global-route estimate shows no overflow. Each SRAM
pin channel holds 200 to 300 cells, about 20% full, which leaves room for hold
buffers.

Open after this run: the outline must grow by the scan, tap and buffer area to
reach 54% after placement, and the outline is fixed only at RTL freeze.
