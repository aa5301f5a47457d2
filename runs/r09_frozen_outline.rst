r09: frozen outline, registered FIFO head and a grid halo around the slices
===========================================================================

Both levels were built in an empty folder from commit 357bb96 with
``make BUILD=build/r09 THREADS=8 top-routed slice-routed``. Four changes went
in together, each from a finding of r07 or r08:

- The ingress FIFO gives the crossbar its head beat number from a register
  (commit 709b626). In r08 the top's worst placed path started at the FIFO's
  read pointer and went through the storage multiplexer into the crossbar's
  arbitration, -58.5 ps.
- The slice outline is frozen at 113.184 x 169.02 um, 54% of the synthesized
  cells and SRAMs on the site grid (53.8%).
- The slices' macro grid at the top has a halo of 0.432 um east and west and
  0.54 um north and south. This is the outline that put the top's M6 VDD strap
  a spacing fault from a slice edge in r07. The first attempt, with 0.54 um on
  every side, stopped in the grid stage:

  .. code-block:: text

     [ERROR PDN-0008] slices - u_slice0 halo overlaps row ROW_812_1 (and 1255
     other row(s)); reduce the halo to at most "0.4320 0.5400 0.4320 0.5400".

- Setup repair ran with buffer removal turned off, so that the input buffer of
  ``port_down[10]``, which r08's repair had taken out, stayed in.

Results:

.. list-table::
   :header-rows: 1

   * - Figure
     - acm_slice r08
     - acm_slice r09
     - acm_top r08
     - acm_top r09
   * - Placed setup WNS (ideal clocks)
     - +91.5 ps
     - +59.2 ps
     - -58.5 ps
     - +13.0 ps
   * - Setup WNS at SS, routed
     - +44.9 ps
     - +35.8 ps
     - +26.9 ps
     - +32.0 ps
   * - Hold WNS at FF, routed
     - +6.4 ps
     - +9.5 ps
     - +10.3 ps
     - +8.2 ps
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Cells (buffers)
     - 34,213 (5,332)
     - 33,844 (4,864)
     - 57,008 (15,242)
     - 62,530 (21,299)
   * - Utilization
     - 60.0%
     - 60.2%
     - 89.1%
     - 89.4%

The registered head closed the top's placed timing. The halo kept the top's
grid clean against the smaller slice, and the die shrank to 284.688 x 349.38
um. Turning buffer removal off kept 5,200 more buffers through the top's
clock-tree stage (15,467 against 10,252 in r08), and the global-route estimate
then read -142.9 ps before repair (-16.4 ps in r08). Run r10 holds only the
port buffers instead.

Flat timing of r09 found a fault in the project's own flat timing script rather
than in the design. The script read the constraints before the tree was marked
as built, so the port budgets did not follow the registers' clock arrival and
hold at the ingress ports read -222.1 ps at FF. Fixed, it reads +49.1 ps setup
at SS and +5.6 ps hold at FF between registers across the hierarchy.

Sign-off of the r09 slice (commit 357bb96, first run with the SRAM views
without power) passed every check but record, whose figures still came from
r08:

.. code-block:: text

   FAIL  record       22 of 24 items passed, 0 s
         fail power_mw: 32.371, recorded as 52.876 (within 1.06)
         fail wire_length_um: 2.9205e+05, recorded as 2.9885e+05 (within 5.98e+03)

The slice's power fell from 52.9 to 32.4 mW, of which 24.4 mW is SRAM, the
specification's 8 x 3 mW. ``make signoff`` now takes ``SIGNOFF_OPTIONS=--record``
for a run after such a change.
