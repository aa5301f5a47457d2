r07: top grid against a shorter slice
=====================================

A rebuild from a clean folder, after the scan-port budget change, gave a slice
0.54 um shorter (169.02 um against 169.56 um), because the slice's outline
followed its synthesized area. The top's detailed route then ended with two
violations and the stage stopped:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:VDD inst:u_slice2
       bbox = (48.3840, 170.3160) - (48.6020, 170.3610) on Layer M6
   violation type: Metal Spacing
       srcs: net:VDD inst:u_slice2
       bbox = (161.4580, 170.3160) - (161.5680, 170.3610) on Layer M6

Setup (+55.9 ps) and hold (+5.5 ps at FF) were met. The top's M6 VDD strap on
its 2.7 um pitch fell next to the north edge of ``u_slice2``'s obstruction, closer
than the M6 spacing rule. With the 169.56 um slice the strap clears the edge.

Fix that followed: the slice's outline is held at 113.616 x 169.56 um, the size
that the top's grid and routing came out clean with, until the outline is frozen
for 54% utilization. A grid that keeps its M6 straps a rule's spacing from every
slice edge, whatever the outline, is still to be written.
