r12: planned size by unit
=========================

The top's own logic synthesizes to 41,760 cells, against a first estimate of
16,000. Run r12 splits both levels' cells and flops by unit, so that the plan
can carry the measured size. The production synthesis is flat and names only
its flops by unit, so each level was synthesized twice more with the
production settings, once flat and once with every module kept:

.. code-block:: text

   git archive 052dd23 rtl constraints | tar -x -C /var/cache/acm-build-docs
   make unit-sizes BUILD=/var/cache/acm-build-rel UNIT_SIZES=/var/cache/acm-build-docs/unit_sizes \
     UNIT_RTL=/var/cache/acm-build-docs/rtl UNIT_SDC=/var/cache/acm-build-docs/constraints

The sources are those of the release commit 052dd23, which r11 built, and
``BUILD`` points at the release build only to read its slice timing view and
its two production netlists. The four builds took 3 minutes 42 seconds with two
threads.

.. code-block:: text

   unit_sizes: acm_slice kept 30528 cells 7739 flops, flat 28529 cells 7739 flops
   unit_sizes: production netlist 28529 cells, equal to the flat build
   unit_sizes: acm_top kept 43103 cells 11721 flops, flat 41760 cells 11713 flops
   unit_sizes: production netlist 41760 cells, equal to the flat build

The flat top is byte for byte the release netlist. The kept builds are larger
by 1,343 cells (3.2%) at the top and 1,999 cells (7.0%) in the slice. Most of
it is inverters (9,008 flat and 10,004 kept at the top, 4,918 and 6,496 in the
slice), which synthesis cannot merge across a kept border. The kept top has
eight more flops, ``current_route[48:47]`` (the held route's slice) of each
ingress FIFO, which the crossbar reads only at beat 0 and which flat synthesis
therefore removes.

.. list-table::
   :header-rows: 1

   * - Planned size
     - First estimate
     - r12
   * - acm_top own logic, cells
     - 16,000
     - 41,760 (11,713 flops)
   * - acm_slice, cells
     - 26,000
     - 28,529 (7,739 flops)

Cells and flops by unit
-----------------------

.. list-table::
   :header-rows: 1

   * - acm_top unit
     - Cells
     - Flops
   * - ingress FIFOs (4)
     - 12,377
     - 3,388
   * - egress stores and credits
     - 11,614
     - 3,983
   * - crossbar
     - 7,961
     - 1,692
   * - lookup
     - 3,537
     - 860
   * - table access
     - 2,023
     - 599
   * - top registers
     - 1,808
     - 354
   * - overflow table
     - 1,235
     - 288
   * - ring station
     - 865
     - 253
   * - prune and timeout
     - 635
     - 174
   * - MBIST engines (2)
     - 374
     - 43
   * - table SRAM wrappers (6)
     - 366
     - 0
   * - TAP
     - 212
     - 60
   * - top glue
     - 50
     - 12
   * - MBIST control
     - 34
     - 11
   * - reset synchronizers (2)
     - 12
     - 4
   * - total, units kept
     - 43,103
     - 11,721
   * - flat (release netlist)
     - 41,760
     - 11,713

.. list-table::
   :header-rows: 1

   * - acm_slice unit
     - Cells
     - Flops
   * - context state (32)
     - 10,684
     - 2,240
   * - FP32 lanes (4)
     - 3,799
     - 440
   * - accumulate pipeline
     - 3,347
     - 1,256
   * - input buffer and issue
     - 3,051
     - 1,064
   * - egress skid buffer
     - 2,737
     - 1,669
   * - pin, egress and free registers
     - 1,985
     - 463
   * - slice registers
     - 1,598
     - 203
   * - drain and rounding
     - 1,418
     - 119
   * - ring station
     - 878
     - 253
   * - bank SRAM wrappers (8)
     - 608
     - 0
   * - MBIST engine
     - 411
     - 28
   * - reset synchronizers (2)
     - 12
     - 4
   * - total, units kept
     - 30,528
     - 7,739
   * - flat (release netlist)
     - 28,529
     - 7,739

The ingress FIFOs, the egress stores and the crossbar are 74% of the top's
cells. They store the 132- to 208-bit beat 13 times between the west edge and
the slices and back, four times over, and each stored bit costs a flop, a load
multiplexer and an inverter. The specification's planned-size section gives
what sets each unit's size.

Cells without a function
------------------------

The report script looked in both netlists of each level for cells that no
output port or macro depends on, flops with a constant data input, flops that
load the same net on the same clock, tie cells and buffers. In the flat
netlists:

.. list-table::
   :header-rows: 1

   * - Finding
     - acm_top
     - acm_slice
   * - cells that no output or macro depends on
     - 0
     - 0
   * - flops that copy another
     - 16
     - 1
   * - flops with a constant D
     - 3 (the reset synchronizers' first stages, as intended)
     - 2 (the same)
   * - tie cells
     - 2
     - 2
   * - buffers behind a tie cell
     - 4
     - 4
   * - other buffers
     - 135
     - 0

The copies are these:

* ``u_prune_timeout.tmo_ctx[s]`` for slices 1 to 3 hold the same set number as
  for slice 0 (15 flops), because every slice's timeout context is loaded from
  ``expired_set``.
* ``u_lookup.record_commit`` and ``u_lookup.record_job_we_a`` both load a ring
  job write (1 flop).
* In the slice, ``u_accumulate.drain_tag_bank[1]`` and
  ``u_drain.drain_tag_beat[0]`` load the same drain beat bit (1 flop).

The four buffers behind a tie cell drive the constant ``scan_out`` ports of each
level. The scan stitch removes them with the tie cell when it connects the
chains. Of the top's other 135 buffers, 96 drive 20 loads or more and 39 drive
1 to 19, each taking part of a larger net's load, so none is listed as without
a function. The two tie cells of each level drive the reset synchronizers'
inputs and the ``scan_out`` buffers, so there are no tie cells in bulk.

The register list that synthesis writes shows twelve RTL register bits that
nothing reads and that are therefore not in the netlist:
``u_egress.out_beat[s].partial`` (4 bits, since ``egr_partial`` comes from
``out_partial``) and the eight ``current_route`` slice bits above. The RTL is
frozen, so none of this is cut. The copies, with the inverters at their
outputs, and the tie buffers come to about 40 cells.

Checks of the script
--------------------

The report fails when the flat build does not match the production netlist,
because the units would then describe another netlist. Fed the working build's
older top netlist it failed as it should:

.. code-block:: text

   unit_sizes: production netlist 43555 cells, DIFFERENT to the flat build
   unit_sizes: the flat build has 41760 cells, the production netlist 43555

It also fails on a cell that no given Liberty view names (``no Liberty view
names the cell acm_slice of u_slice3``).

Not covered
-----------

The split is that of the kept build. The flat netlist's logic cells carry no
unit name, so its own split was not measured, and it can differ from the kept
one, whose totals are 3.2% (top) and 7.0% (slice) larger. The RTL measured
here is that of run r11. Commit f15710b has since made the reset
synchronizers' bypass one AND-OR cell, and that RTL was not synthesized in
this run. The sign-off limits still plan 32,000 cells for the top and
were not changed in this run.
