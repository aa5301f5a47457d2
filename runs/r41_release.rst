r41: release 2.2 from a clean checkout
======================================

Release 2.1's table access kept a running job's base and done map on a ``W2``
commit only when the written base lay at or up to 31 chunks below the job's
base. The interface's procedure for changing a running job writes back the
base read from ``W2``, and one ring read and three ring writes take some 600
``clk`` cycles at rated clocks, in which a job under traffic can move on by
more than 31 chunks. The commit then wrote the stale base with a clear done
map: the chunks from that base up to the old one had left but were no longer
marked done, the base stayed there, and every later chunk lay beyond the
window and was consumed as a protocol error. Commit c807a5e keeps the window
on every commit that leaves an enabled job enabled, whatever base it writes;
the written base takes effect when a commit enables a disabled job.

The bench's ``commit`` test now expects the window kept with a written base
31 and 32 chunks below, 8 above, 20000 below and half the chunk space away,
and cleared by a disable. The new ``commit_traffic`` test sends 200 chunks of
a two-child job from chunk 0xffc0 under the switch contract, reads ``W0`` to
``W2`` over the ring, waits until the base has moved more than 40 chunks past
the one read, and writes the three words back. On release 2.1's RTL (c807a5e's
parent, in Verilator and in the simulator):

.. code-block:: text

   BENCH FAIL test commit_traffic: commit_traffic: chunk 16 of job 14 did not leave within 4000 cycles, JOB[14].W2 reads base 65501, PROTO_ERR_COUNT 31

On c807a5e it passes in 9,365 cycles, with the base 41 chunks past the one
read when the writes were sent and 13 chunks further on when they were
answered. The revised ``commit`` test fails on release 2.1's RTL at the
commit 32 chunks below. Two more bench changes follow the rule: ``overflow``
gave enabled jobs a new base and now disables them first, and the random job
loads disable a job that an earlier section left enabled (with the bench's
seed none is). A stream index in the ``commit`` test's send task reached 4 at 32
bits; it is now taken modulo 4.

The test's two children finish a chunk every 34 to 47 cycles on streams 0
and 1, slower than rated traffic on four streams, so the 41-chunk lag comes
from its wait before the write, not from the ring's own latency.

Build
-----

The working build of c807a5e (r41a) and the clean clone of 7564d6f (r41b)
gave the same routed DEF files at both levels. Run r41b ran::

    make THREADS=8 SIGNOFF_THREADS=14 SIGNOFF_OPTIONS=--record signoff

and renewed ``runs/signoff.csv``, committed as f6a87b9, the release commit.
The same build folder, checked out at f6a87b9, then ran::

    make THREADS=8 SIGNOFF_THREADS=14 SIGNOFF_OPTIONS=--release signoff
    make THREADS=8 handoff handoff-test checks-test

The top's route stage:

.. code-block:: text

   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 2442. Rerouting them with the nets around the congestion, in up to 50 passes.
   route: 0 router violations in 6_route_drc.rpt
   6_route: setup_wns_SS_ps 29.8
   6_route: hold_wns_FF_ps 7.2
   6_route: cells 57090

No routed pin was over the layout's slew limit, so the route stage's driver
sizing changed nothing.

Verdicts
--------

With ``--record``:

.. code-block:: text

   SIGNOFF PASS acm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS acm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   acm_top goals: lane_efficiency 0.99419, setup_slack_ns 0.031194, hold_slack_ns 0.006042,
                  clock_latency_ns 0.34287 (at most 0.39), power_mw 183.85 (at most 192.5)
   survivor 103 (control): rtl/acm_table_access.sv:151: '!free_found' stuck at 1
   survivor 105 (control): rtl/acm_slice_accumulate.sv:160: u_slice1.u_accumulate.write_claim[0] stuck at 1

With ``--release``, the figures recorded again (25 items at the top, 24 in
the slice):

.. code-block:: text

   SIGNOFF PASS acm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks (``make checks``, part of ``make signoff``):

.. code-block:: text

   scan_shift: 20 chains passed (4 in the slice's own check)
   SS flat_timing: SS setup worst 30.9 ps between registers, into acm_slice 148.2 ps, out of acm_slice 95.3 ps
   FF flat_timing: FF hold worst 9.2 ps between registers, into acm_slice 57.5 ps, out of acm_slice 46.1 ps
   check_targets: PASS slvt_share: acm_slice 1.3% of 35296 cells (L 4496 R 30347 SL 453), acm_top 0.8% of 57090 cells (L 12889 R 43755 SL 446), at most 35%
   check_targets: PASS ir_drop_125: VDD (0.296 + 1.288) x 1.25 = 1.980%, VSS (0.310 + 1.416) x 1.25 = 2.157%, at most 3%
   check_targets: PASS flat_margins: setup +30.9 ps at SS (at least +15), hold +9.2 ps at FF (at least +5)
   check_targets: PASS hold_buffers: acm_slice 2471 (1.2: 2203, at most 2754), acm_top from its registers, SRAMs and slice outputs 28 (1.2: 260, at most 325), from ports 1279 of 1307
   check_targets: PASS flow_hold: acm_slice flow +9.2 ps, sign-off +9.2 ps (func), +0.0 ps, acm_top flow +7.2 ps, sign-off +6.0 ps (func), +1.2 ps, flow at most 2 ps above sign-off
   check_targets: PASS slice_pin_latency: u_slice0/clk 192.3, u_slice1/clk 188.7, u_slice2/clk 198.6, u_slice3/clk 188.1 ps at SS, at most 212.9 (1.1)
   check_targets: 11 passed, 0 failed
   check_spares: 5 passed, 0 failed (each level)

``make handoff`` wrote every view and its check passed: 2,914 figures per
corner, the worst within 1.26 ps of the routed top (``ring_out_data[2]``
output delay at TT). ``handoff-test`` found the moved edges and the missing
port, and ``checks-test`` found every planted fault (scan shift, control
outputs, flat timing, the target check's items and the spares of both
levels).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 2.1 (r40)
     - Top 2.2 (r41)
   * - Setup at SS, hold at FF (sign-off)
     - +44.1, +10.8 ps
     - +31.2, +6.0 ps
   * - Insertion at SS (sign-off); own clock report, skew
     - 366.8 ps; 365.7, 50.9 ps
     - 342.9 ps; 344.0, 39.6 ps
   * - Hold buffers: all; own paths and slices; ports
     - 1,375; 43; 1,332
     - 1,307; 28; 1,279
   * - Cells routed
     - 58,364
     - 57,090
   * - Power at the TT workload; clock network
     - 184.15; 6.356 mW
     - 183.85; 6.249 mW
   * - Port skew
     - 11.8 ps
     - 19.6 ps

The slice's figures are release 2.1's. The worst hold path at FF is
``ring_in_data[1]`` into ``u_station.access_wdata[1]``, +6.0 ps, a port path
with one hold buffer; the flow read it at +7.2 ps.

The layouts timed at 1.111 ns with release 1.2's constraints (``make
period-timing PERIOD_SDC_COMMIT=7695e1a``, on the working build r41a, equal
to r41b's), with the flow's timer; no endpoint fails:

.. code-block:: text

   acm_slice  SS setup +145.3 ps   FF hold +9.2 ps
   acm_top    SS setup +140.7 ps   FF hold +7.2 ps
   flat       SS setup +141.9 ps between registers   FF hold +9.2 ps between registers

The mean ``clk`` arrival at the top's registers is 344, 263 and 219 ps at SS,
TT and FF (release 2.1: 366, 280 and 233 ps; release 1.2: 336, 251 and 205
ps), and ``ring_clk``'s 322, 257 and 222 ps (``make clock-balance`` on r41a).

Not run: the SBY proofs of ``tb/formal``, run by hand and not by sign-off or
CI; they read only slice RTL, which is unchanged.
