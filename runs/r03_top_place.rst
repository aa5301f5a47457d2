r03: top placement
==================

First placement of the top with the placed slice's abstract and timing views.

The first attempt spread top logic into the channels between the slices, and the
global-route estimate found 13.5% of the die over capacity (530 gcell edges short,
about 300 gcells on M6). Soft placement blockages over the channels and a spine
width derived from its cell area at 50% reduced that to one crowded gcell.

Setup then missed by 661.9 ps (TNS -918.5 ns, 41 failing registers). Nearly all
of it is the egress: the top's egress logic and the discard counter take the
slices' outputs directly, with 400 to 850 ps of logic and up to 780 ps of
buffering over 190 to 390 um of wire. The slice's constraints assume that the
top takes every slice output into a plain register in the spine. A second group
(-107 ps) is the ingress FIFO write enable, which comes straight from the
``ing_*`` pins after their 550 ps input delay.

.. code-block:: text

   wns_ps -661.9
   tns_ps -918534.6
   cells 58210
   utilization_outside_partitions_pct 48.2

Fix that followed: a plain spine register on every slice output, and an input
register stage on the ingress, in the RTL. The top also synthesized to 46,323
logic cells against 48,000 that the size check allows, so the egress storage is
to be cut at the same time.
