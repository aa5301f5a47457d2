r19: clean build, sign-off and recorded figures
==============================================

Commit b52529a was cloned into an empty folder, with ``build/`` linked to an
empty scratch folder, and run as::

    make THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_OPTIONS=--record signoff

The run took 87 minutes on 15 free cores: 7 for both layouts, 26 for the
slice's sign-off, 53 for the top's and 2 for the project's own checks. The
routed DEF files of both levels equal those of a build of commit 430e98a
made before it, whose layout inputs are the same.

.. code-block:: text

   SIGNOFF PASS acm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS acm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   scan_shift: 4 passed, 0 failed (slice); 20 passed, 0 failed (top)
   control_outputs: 7 passed, 0 failed
   SS flat_timing: SS setup worst 43.8 ps between registers, into acm_slice 207.2 ps, out of acm_slice 183.1 ps
   FF flat_timing: FF hold worst 9.4 ps between registers, into acm_slice 67.8 ps, out of acm_slice 23.6 ps
   check_targets: PASS ir_drop_125: VDD (0.326 + 1.167) x 1.25 = 1.866%, VSS (0.236 + 1.288) x 1.25 = 1.905%, at most 3%
   check_targets: 7 passed, 0 failed

``--record`` renewed ``runs/signoff.csv``, which until then held the figures of
run r11. The release run refuses ``--record`` and compares its figures with
this file, so the file was committed from this run (commit 8a6a1b4). The
pictures and IR maps in ``doc/images`` were drawn from this run's layouts and
sign-off folder (``make doc-pictures``, ``make ir-maps IR_SIGNOFF=build/signoff``).

The bench of b52529a has the test processes of the bench but not the resends
of run r18, which change no bench figure. Sign-off gave its reasons for the checks
that did not apply: ``record`` wrote 22 (slice) and 23 (top) figures instead
of comparing them, no ``[[rebuilt]]`` view or ``[[fault]]`` is listed, the
configuration freezes nothing, and the kit has no antenna rules. The top's ``levels`` check read the slice's passing
report of this run.

Two more commands ran on the same build. ``make clock-balance`` gave the
figures of run r15 at every corner, and the integration notes take their
insertion delays from it. ``make unit-sizes`` synthesized both levels again,
flat and with every module kept, in 2 minutes:

.. code-block:: text

   unit_sizes: acm_slice kept 30376 cells 7739 flops, flat 28530 cells 7739 flops
   unit_sizes: production netlist 28530 cells, equal to the flat build
   unit_sizes: acm_top kept 42852 cells 11721 flops, flat 42402 cells 11713 flops
   unit_sizes: production netlist 42402 cells, equal to the flat build

This is the RTL of the release, with the reset synchronizers' AND-OR bypass,
synthesized against the routed slice's views. The plan's size tables now come
from it in place of run r12's, which measured the RTL of run r11 against that
run's slice views (41,760 cells at the top).
