r27: release 1.1 measured again for the release 1.2 comparison
==============================================================

Run r27 cloned commit 16c2376 (release 1.1) into an empty folder with an empty
build folder and ran ``make THREADS=8 slice-routed top-routed``. The routed DEF
files equal those that release 1.1 signed off in runs r24 and r26 (sha256
``c0fb69b6...`` for the slice and ``f36ff7c6...`` for the base top), so the
figures below are release 1.1's. The metal-only change of release 1.1 adds no
hold buffer and moves no clock cell, so the base top stands for the changed one
here.

The release 1.2 scripts were run on these layouts: the clock report
(``flow/clock_balance.tcl``, one corner a session) and the hold buffer count by
source (``flow/hold_sources.tcl``, at FF), each in the layout tool from the
release 1.2 checkout. Sign-off's power check ran on both levels (``--only
power``) for the clock network's power, and its slack check on the top
(``--only slack``) for the comparison of the flow's hold with sign-off's.

Clocks at SS
------------

.. code-block:: text

   acm_slice  clk insertion 223.5 ps, skew 40.0 ps between flops
   acm_slice  clk gated flops 5388 mean 221.1 ps, ungated flops 2188 mean 229.5 ps
   acm_slice  clk srams 8 mean 217.9 min 207.6 max 226.0 ps
   acm_top    clk insertion 418.9 ps, skew 28.6 ps between flops
   acm_top    clk slice u_slice0/clk pin 212.9 inside 203.0, flops 415.9 against the top's -3.1 ps
   acm_top    clk slice u_slice1/clk pin 208.4 inside 203.0, flops 411.5 against the top's -7.5 ps
   acm_top    clk slice u_slice2/clk pin 204.8 inside 203.0, flops 407.8 against the top's -11.1 ps
   acm_top    clk slice u_slice3/clk pin 208.9 inside 203.0, flops 411.9 against the top's -7.0 ps

The report's insertion is the mean latency of the flops, which sign-off gives
as ``clock_latency_ns`` (222 ps and 418 ps in run r26), and its skew the spread
between the earliest and latest flop (39 ps and 26 ps in sign-off). The
slice's tree has five levels of buffers to every flop, and the gated flops sit
behind a level-one buffer, an RVT ICGx1 and two or three more levels. The
slice's worst setup path, the lane 2 adder, launches behind the stage 1 gate
and captures behind the stage 2 gate. Both branches run 120 to 130 ps past
the last shared buffer, and the 5% derates on that unshared part, early on the
capture and late on the launch, make up most of the 38 ps by which the launch
came after the capture in sign-off.

Hold buffers by source at FF
----------------------------

Each hold buffer is counted under the startpoint of the worst hold path
through it.

.. code-block:: text

   acm_slice                        acm_top
     2749  register                   810  register
      579  port acc                   689  port ing
       70  port port_down              61  port ring
       29  port tmo                    28  block egr
       16  port scan                   16  port crd
       12  port ring                    8  port scan
        2  port free                    7  port egr
        2  port bist                    2  block free
        1  port egr                     1  port tdi
     3460  all                       1622  all

The top's hold buffers on paths from its own registers, SRAMs and the slices'
outputs number 840, and 782 lie on port paths. Most of the slice's register
paths end at SRAM inputs, which need 50 ps of hold at every corner, and at
flops whose data comes straight from another flop across a branch of the tree.

Power at the TT workload
------------------------

.. code-block:: text

   acm_slice  power_mw=32.474  clock_power_mw=1.873  macro_power_mw=24.381
   acm_top    power_mw=164.6 (run r26)

Flow and sign-off hold at FF
----------------------------

The flow's final report read +7.3 ps of hold at FF on the top, from ``tdi``
into ``u_tap.ir_shift[3]``, where sign-off read +2.0 ps, from
``ing_data[417]`` into ``g_ingress[3].u_fifo.data_mem[4][33]``. On that path
the flow's timer, in a session at FF alone with the flow's parasitics, read
+12.7 ps. The inputs' minimum delay counts from the clock arrival at a
reference register, the one nearest the mean arrival, which the constraints
pick when they are read. The route stage read them at the start of its
session, before any wire had parasitics, and kept the pick to the end:
``u_crossbar.out_beat[474]``, whose clock arrives at 233.7 ps at FF. Sign-off
reads the constraints on the extracted layout and picks
``u_egress.skid_count[11]`` at 227.3 ps. Read again after the routed
parasitics, the constraints pick ``u_egress.arrive_body[367]`` at 224.8 ps,
and the flow's worst hold at FF becomes +3.9 ps on the same path, within 1.9
ps of sign-off. The rest is extraction: with sign-off's own parasitics loaded
in the flow's timer the capturing register's clock arrives 4.0 ps later.

.. code-block:: text

   session                                   reference register, FF     path slack
   flow, constraints read before parasitics   out_beat[474]  233.7 ps    +12.7 ps
   flow, constraints read after routing       arrive_body[367] 224.8 ps  +3.9 ps
   sign-off                                   skid_count[11] 227.3 ps    +2.0 ps

The route stage of release 1.2 reads the constraints again after extraction,
before its final report (run r29 says why not before the repair on the global
routes).
