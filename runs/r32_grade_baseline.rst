r32: release 1.2's layouts timed at 1.000 ns
=============================================

This run timed the routed layouts of release 1.2 (run r31, built from commit
7695e1a) with the 1 GHz constraints, before any change of the flow. The
release 1.2 build folder was linked as ``build/r12`` and timed from this
checkout, which rebuilds nothing in it::

    make BUILD=build/r12 THREADS=2 period-timing
    make BUILD=build/r12 THREADS=2 vt-share

``make period-timing`` reads each level's routed database and its extracted
parasitics in the flow's timer, with the constraints of the checkout
(``clk`` at 1000 ps), setup at SS and hold at FF, and runs flat timing across
the hierarchy with the same constraints. ``scripts/endpoint_classes.py`` then
sorts the worst path of each failing endpoint by unit and by cause, in this
order:

- port or boundary: it starts at an input, ends at an output, or starts or
  ends at a hardened block's pin;
- SRAM access: it starts or ends at an SRAM;
- hold buffer: hold buffers on it take at least the path's negative slack;
- clock skew: the launch clock arrives later than the capture clock, less the
  common path's pessimism, by at least the negative slack;
- wire: wires take 30% or more of the data path's delay;
- logic depth: the rest.

A path with several causes is counted once, in the first class that it meets.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS (ps)
     - TNS (ps)
     - Failing endpoints
     - Hold at FF (ps)
   * - acm_slice
     - -30.0
     - -790.1
     - 81
     - +9.9
   * - acm_top
     - -48.4
     - -848.8
     - 78
     - +6.6
   * - flat
     - -48.4
     - \-
     - 404
     - +10.6 between registers

Sign-off read +91.2 and +74.5 ps at 1.111 ns, so 111 ps less would leave
-20 and -37 ps; the flow's timer reads 10 ps worse at both levels, as it did
at 1.111 ns (+81.0 and +62.6 ps in the flow). Hold does not depend on the
period, and no endpoint fails it.

.. code-block:: text

   acm_slice at SS         endpoints  worst_ps     tns_ps
   clock skew                     64     -19.5     -427.1
   logic depth                    17     -30.0     -363.1

   u_accumulate.g_lane[*]   logic depth   15   -30.0   -321.5
   u_issue                  logic depth    1   -20.8    -20.8
   u_context.g_context[*]   logic depth    1   -20.8    -20.8
   u_context.g_context[*]   clock skew    14   -19.5    -79.8
   u_accumulate.g_lane[*]   clock skew    29   -19.1   -219.7
   u_drain                  clock skew     5   -15.7    -27.1
   (slice pins' registers)  clock skew    12   -11.9    -64.4
   u_issue                  clock skew     3   -11.1    -29.4
   u_registers              clock skew     1    -6.6     -6.6

   acm_top at SS           endpoints  worst_ps     tns_ps
   port or boundary                1      -0.6       -0.6
   clock skew                     69     -32.4     -646.6
   logic depth                     8     -48.4     -201.6

   g_ingress[*].u_fifo      logic depth    7   -48.4   -182.8
   u_crossbar               clock skew    36   -32.4   -379.2
   g_ingress[*].u_fifo      clock skew     8   -26.8   -111.9
   u_lookup                 logic depth    1   -18.8    -18.8
   u_registers              clock skew     2   -14.8    -21.7
   u_egress                 clock skew    21   -13.4   -116.7
   u_lookup                 clock skew     1   -12.1    -12.1
   u_table_access           clock skew     1    -4.9     -4.9
   u_egress                 port          1    -0.6     -0.6

   flat at SS              endpoints  worst_ps     tns_ps
   port or boundary                6     -11.8      -45.7
   clock skew                    322     -32.4    -2339.5
   logic depth                    76     -48.4    -1652.7

No failing path in either level or in flat timing is a wire, an SRAM access
or a hold buffer by these rules, and none crosses the slice boundary but the
top's ``egr_*`` outputs (-0.6 ps at the top, -11.8 ps flat). The flat table
holds each slice's rows four times and the top's once; its worst paths are the
top's.

The worst slice paths are the adders of the four lanes (``u_add``, stage 1
into ``s1_small``): 23 cells from ``u_accumulate.tag_pass`` through two repair
buffers with a fan-out of 16 and 15, at -30.0 ps. The worst top path runs from
one ingress FIFO's ``next_route`` into another's ``head_beat_copy``, 23 cells
and a hold buffer of 47 ps at the end, launched 65 ps after its capture (39 ps
after the common path's credit) at -48.4 ps. The crossbar's 36 endpoints and
the egress store's 21 fail by less than the skew between their launch and
capture. Every failing path is a register-to-register path of 1.2's netlist,
synthesized and repaired for 1.111 ns.

Threshold flavours
------------------

Release 1.2 uses SLVT only in the clock trees (``make vt-share``): 450 of
33,547 slice cells (1.3%) and 375 of 51,938 top cells (0.7%), spares left out.
LVT is 2,800 slice cells (8.3%), most in ``u_accumulate`` (919) and
``u_issue`` (663), and 8,884 top cells (17.1%), most in ``u_crossbar``
(3,650) and ``u_egress`` (2,032).

Conclusion
----------

Every class is one that synthesis and repair at the new period reach before
any RTL change: the logic depth of 20 to 30 ps on paths built for a period
111 ps longer, and skew of the same size. The plan's first step, placement and
repair at 1.000 ns, comes first (run r33).
