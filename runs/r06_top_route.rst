r06: top routed
===============

The top was taken through clock tree, repair at SS and FF, global and detailed
routing and GDS merge, with the routed slice's abstract and timing views. The
tree balances the top's registers against each slice's clock pin plus the
slice's own insertion delay, read from the slice's timing view.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS
     - Hold WNS / TNS at FF
     - Cells
   * - Placement, ideal clocks
     - -81.9 ps / -0.73 ns
     - \-
     - 54,984
   * - Clock tree, before repair
     - -101.8 ps / -4.01 ns
     - -42.2 ps / -1.22 ns
     - 55,512
   * - Clock tree, repaired
     - +58.7 ps / 0
     - +5.1 ps / 0
     - 52,419
   * - Global route, repaired
     - +11.7 ps / 0
     - +5.9 ps / 0
     - 55,382
   * - Detailed route, extracted
     - +4.4 ps / 0
     - +9.2 ps / 0
     - 55,382

Global routing had no overflow and detailed routing ended with no violations
after seven iterations (757,770 um of wire). Sign-off's timing on this database
read +11.6 ps of setup slack and +8.7 ps of hold slack. Clock arrival at SS:
top registers 393 ps on average, the slices' registers 377 to 400 ps.

Hold repair added 3,278 buffers, 2,777 of them at global route, mostly on the
slices' ``egr_*`` paths into the spine's egress registers at FF.

One sign-off item failed here: sdc, because the scan ports had a zero budget
in the functional and MBIST modes. They now take 10% of the period there.
