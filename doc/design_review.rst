============================
Glauconite-ACM design review
============================

The plan was reviewed before any design work by readers who had no part in
writing it and were given only the requirements and the plan. They worked
concrete cases through it step by step, recomputed its budgets, and reported
only faults that they could show with a failing case. The plan was then
changed to the fixes below. Every test named here is a run of the top-level
testbench (``+test=`` followed by the run's name), and every layout run is
recorded in the run records.

Findings on the plan
====================

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Three children of a new chunk start on streams 0, 1 and 2 in one cycle.
       The third lookup reads the set before the first allocation is written,
       misses and takes a second way, so the chunk is split over two contexts.
       Two new chunks of one set in consecutive lookups both take the
       preferred way. A write also collides with a read on the single-port
       macro.
     - high
     - Every directory and job-table write takes the port for a cycle and
       holds the reads. The compare cycle and the decision cycle each take in
       the write of the cycle before, so a lookup compares set and key with
       every write since its read. An equal key is a hit and a written way
       counts as taken.
     - ``+test=lookup``, with an assertion that no two valid directory entries
       hold one key
   * - R2
     - A packet that hit context K waits at the crossbar while a port-down
       prune completes K, K drains and is freed. The late packet reopens the
       empty K with a stale live mask, and the next chunk given K is dropped.
     - high
     - A 4-bit generation per directory slot, kept across frees and advanced
       at each allocation, travels with every beat. The slice drops other
       generations and opens an empty context only for the next one.
     - ``+test=prune`` (a held packet whose context drains and is reused)
   * - R3
     - Five chunks of one set arrive on one stream ahead of their siblings.
       The fifth finds all four ways taken and stalls the stream, so the
       siblings never arrive and timeouts prune healthy children.
     - high
     - An eight-entry overflow table maps a key of a full set to the spare
       free context that the lookup holds. The stream waits only while no
       spare is held or the table is full, and the timeout scan and the
       timeouts bound the wait.
     - ``+test=overflow`` (five and thirteen chunks of one set)
   * - R4
     - About 580 wires to each far slice must cross the near slice in a third
       of a 106 um edge on M6, which holds only 552 tracks.
     - high
     - The slices are turned so that their long edge faces the spine. As
       built that edge is 169.0 um, which gives 880 corridor tracks, and the
       die is 284.69 x 349.38 um.
     - Top global route with no M6 overflow over the near slices, and the
       corridor occupancy from the congestion report
   * - R5
     - Every chunk of a job prefers way ``job[1:0]``, so one job keeps one
       slice busy (25% of the peak). Drains of two-child chunks take bank
       slots and cap the rate near 85%.
     - high
     - The preferred way is ``(job[1:0] + chunk[1:0]) mod 4``. The completing
       packet sends its sums to the egress without a write-back or drain, so
       drains remain only for prunes and timeouts.
     - ``+test=workload`` (jobs of two, three and four children and one
       single-job case), ``+test=egress`` for the completing packet's
       latency, and ``+test=random`` for the rate under random traffic
   * - R6
     - A credit or ring access in the first cycle after its domain's reset is
       lost, because the interfaces have no ready. After a core reset alone,
       credits returned for chunks sent before it overrun the parent.
     - high
     - ``crd_ready`` and ``ring_in_ready`` are low in reset. Credit counters
       reset to zero, and the switch returns one credit per free buffer after
       a reset.
     - ``+test=resets`` (each reset alone in mid-traffic, with a transfer in
       the first cycle after it), ``+test=egress`` (credits),
       ``+test=ring``
   * - R7
     - A duplicate of a completed chunk misses the directory, opens a new
       context and at its timeout sends a second, partial chunk.
     - high
     - Each job entry holds a window (base and done map). A chunk below the
       window or done in it is consumed and counted. The switch's contract
       limits a job's open chunks.
     - ``+test=window`` (duplicate after completion, late packet after a
       timeout, packet beyond the window)
   * - R8
     - The fakeram Liberty already gives each macro about 2.4 mW of clock
       power at 900 MHz, and the sign-off macro figure is added to it, so the
       SRAMs would count 1.8 to 4 times their real power.
     - medium
     - Power analysis uses SRAM timing views without internal power, made at
       run time outside the repository (``make sram-views``).
     - Sign-off's macro power in run r11: 24.4 mW in each slice (8 x 3 mW) and
       9.3 mW in the top's own SRAMs (2 x 3 + 4 x 0.8 mW), 106.7 mW over both
       levels against the 105.2 mW planned, given in the IR maps' titles
   * - R9
     - Directory writes hold the lookup for a cycle, so a four-beat ingress
       FIFO leaves no slack and the stream stalls.
     - medium
     - Six-beat ingress FIFOs, revised to five once ``LANES`` = 4. A slice
       then takes a beat every two cycles, so the FIFO fills and every slot
       adds about two cycles to the final beat's wait. At six beats the
       completion latency was exactly the bound of 16 cycles, and at five it
       is 14. The stall that the six beats were for mattered at eight lanes,
       and at four the slice, not the lookup, limits the stream.
     - ``+test=egress`` (completion latency) and ``+test=workload``
       (sustained rate)

Further cases
=============

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 24 18

   * - ID
     - Case
     - Severity
     - Outcome
     - Covered by
   * - C1
     - Thirteen chunks of one set index are open at once. The four ways and
       the eight overflow entries are taken, the thirteenth packet stalls its
       stream, and the siblings queued behind it wait for the timeouts.
     - high
     - Fixed. The switch's contract allows at most four open chunks per set
       index and holds further chunks outside the ingress streams. The
       overflow table covers a short excess.
     - ``+test=overflow``
   * - C2
     - Every child of a new chunk is pruned between its lookup and the slice.
       The first packet is dropped for its clear source bit and does not open
       the context, or the context drains words that an earlier chunk left in
       the SRAM.
     - high
     - Fixed. The first packet of the expected generation opens the context
       even when it is dropped. A ``sums_valid`` flag per context makes a
       drain of never-written sums send +0, marked partial.
     - ``+test=prune``
   * - C3
     - After reset or MBIST the directory and job SRAMs hold old data or test
       patterns, so a lookup hits a stale valid entry or uses a job that was
       never loaded.
     - high
     - Fixed. An INIT sequence writes zeros to every directory set and job
       entry after reset and after MBIST, with ``ing_ready`` and
       ``crd_ready`` low until it is done.
     - ``+test=resets``, ``+test=tap`` (MBIST, then traffic after INIT)
   * - C4
     - A child's port is already down when the chunk's first packet is looked
       up. The remaining vector never holds that child and no prune occurs in
       the slice, so the chunk leaves without the partial flag.
     - medium
     - Fixed. The lookup sends ``acc_partial`` when the live mask differs from
       the child mask, and the opening packet sets the partial flag from it.
     - ``+test=prune``
   * - C5
     - A 16-chunk window lags the switch's count of open chunks, because the
       base advances only after the free reaches the top. A chunk sent when
       the switch's count allows it falls beyond the window and is dropped as
       a protocol error.
     - high
     - Fixed. The window holds 32 chunks while the switch keeps at most 16
       open, counted to the last egress beat.
     - ``+test=window``
   * - C6
     - With ``LANES`` = 4 a beat takes two cycles, so a completing packet's
       egress beats would leave one every two cycles, and the later beats of a
       chunk would no longer follow one a cycle.
     - medium
     - Fixed. ``LANES`` = 4 is built. The slice holds a completing packet's
       egress beat 0 until ``16 - 16/PASSES`` = 8 beats are in its skid
       buffer (``PASSES`` = 2), and then sends one beat a cycle. The skid
       holds ``8 + floor((PASSES + 5) / PASSES) + 1`` = 12 beats, which covers
       the beats in the adders and the one being issued.
     - ``+test=egress`` (16 beats in 16 cycles, latency at most 16 cycles)

Findings on the release 1.1 plan
================================

The plan for release 1.1, spare cells as a new base and per-engine MBIST fail
flags made by a metal-only change, was read against the requirements, the
released design and sign-off's rules for ``frozen``, equivalence and changes
after routing. In the release 1.1 bench, ``+test=lookup,window,resets`` runs
three tests one after another in one simulation.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan had the ``[frozen]`` table list the layers that the change may
       alter. ``layers`` names what must stay unchanged, so every new wire
       would fail it, and an ``except`` entry that matches no change fails
       too.
     - high
     - Fixed. ``layers`` in ``signoff/acm_top_eco.toml`` names the layers
       that the change leaves as built (V6 to M9), with no ``except``. Each
       spare keeps its own name, since ``frozen`` counts added and removed
       cells by name.
     - the changed top's ``frozen`` check and its figures (run r25, release
       run r26)
   * - E2
     - The router moves neighbouring nets and clock trunks whatever their wire
       type. Rerouting a clock leaf also redraws it on M4 to M7, so "only the
       changed nets" and any held layer fail.
     - high
     - Fixed. The changed nets are routed in a session where every other net
       is fixed special wiring (``flow/eco_route.tcl``), on M2 to M5, and
       clock leaves are taken among those whose wires stay on M2 to M5. The
       masks that change are listed in the run record.
     - ``nets_rerouted`` of ``frozen`` (64) and the list of changed masks
       (run r25)
   * - E3
     - The top's ``STATUS[2]`` means "any engine", slices included. Reusing it
       for the top alone reads 0 on a part with a slice-only fault, where 1.0
       read 1. The 1.0 fault run can't see this, because it also plants a top
       fault.
     - high
     - Fixed. Every 1.0 bit keeps its place and meaning, the engine flags go
       in ``MBIST_STATUS[7:6]`` and ``STATUS[4:3]``, and the interface's MBIST
       section gives the 1.1 map.
     - ``+test=mbist_fault`` with a slice-only, a job-table-only and a
       directory-only fault, every bit of both registers, on the patched RTL
       and both netlists (bench and gatesim of ``acm_top_eco``)
   * - E4
     - The floorplan check counts every scan-type flop as one that must be on
       a chain, so spare flops kept off the chains fail CI. The placement stage
       can also stop on tied spare flops as unclocked registers.
     - medium
     - Fixed. The floorplan check counts spare flops apart, requires every
       spare off the chains, and checks their groups, share and reach. The
       placement stage counts a warning that lists spare pins only apart.
     - CI's floorplan check and its fault cases (``spares_chain``,
       ``spares_group`` and ``spares_share`` in ``tests/cases``)
   * - E5
     - ``make signoff`` ran the own checks (flat timing, scan shift, control
       outputs) on the base top only, so a hold miss from a new sink on a
       spine clock leaf would ship unseen.
     - medium
     - Fixed. ``make checks-eco`` runs them on the changed top's netlist,
       parasitics and chain report and on the patched RTL, and ``make
       signoff`` runs it after ``make checks``.
     - the release run's own-check lines for the changed top (run r26)

Findings on the release 1.2 plan
================================

The plan for release 1.2, an all-layer respin that moves the per-engine MBIST
fail flags into the RTL and spends the rest on clock and hold recovery, was
read against release 1.1's run records, the scan rules and the top's sign-off
configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The top's tree meets the middle of each slice's register spread, so the
       top's insertion falls only as far as that middle does. With the slice
       at 200 ps and 30 ps of skew, the top would reach about 396 ps, not
       380 ps.
     - high
     - Fixed. The slice's goals are at most 185 ps of insertion and 30 ps of
       skew at SS, the top's at most 390 ps with its tree to the slice pins
       no later than in release 1.1. The top meets the mean of the slice's
       flops from the slice's own clock report, and asks the slice pins later
       by the spine's growth in routing, which shortens the spine's tree.
     - the clock report of both levels and sign-off's ``clock_latency_ns``
       and ``clock_skew_ns`` goals (slice 182.9 and 23.0 ps, top 345.6 ps;
       slice pins 170.3 to 182.6 ps against 204.8 to 212.9 ps), flat timing's
       slice-against-spine lines and the target check's
       ``slice_pin_latency`` (runs r28, r29, release run)
   * - F2
     - About 730 of the top's 1,622 hold buffers are on ingress inputs with a
       0 ps minimum delay, and less insertion barely shrinks their derate
       term, so a goal on the total would need a 70% cut of the rest.
     - high
     - Fixed. Hold buffers are counted by the startpoint of their worst hold
       path at FF (``make hold-sources``), at both levels, before and after.
       The goals are a third fewer at the top on paths from its own
       registers, SRAMs and the slices, port paths counted apart, and a third
       fewer in the slice. The minimum input delays stay at 0 ps.
     - the hold buffer tables of runs r27 to r29 and the target check's
       ``hold_buffers`` (slice 2,203 against 3,460; top 260 against 840,
       ports 668 against 782)
   * - F3
     - Four of the change's six flops are the TAP's synchronizer flops on
       ``tck``. Shift mode clocks only ``clk`` and ``ring_clk``, and putting
       them on a chain would fail the scan shift.
     - high
     - Fixed. Only the two ``engine_flags`` flops on ``clk`` join the top's
       chains; the TAP's synchronizers stay off them with the rest of the
       TAP, and the MBIST runs cover them.
     - the top's chain report and ``make scan-shift``, which lists both
       flops on chain 3 and shifts every chain
   * - F4
     - The flags' crossing into the TAP was declared only in the 1.1 change's
       configuration, under the change's net names, so retiring it would fail
       the top's crossings check.
     - medium
     - Fixed. The top's own configuration lists
       ``u_mbist_control.engine_flags`` with the other MBIST status bits
       under the synchronizer scheme. Only the 1.1 change's patch, mapping
       script, configuration and patched copy are retired; the general steps
       of a metal-only fix stay, and the integration notes say how a fix on
       1.2 parts is made with them.
     - the top's crossings check, with no new ``other`` entry (release run)

Findings on the release 2.0 plan
================================

The plan for release 2.0, the 1 GHz grade of release 1.2's block, was read
against the requirements, the locked limits and release 1.2's records. Its
budgets for the grade were recomputed: the boundary split, the port budgets,
the SRAM read, power, IR drop, the SLVT share and the latency.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The port budgets count from the mean clock arrival at the top's port
       registers, 336 ps at SS and 205 ps at FF for ``clk`` in release 1.2.
       The rebuilt trees may move it as far as the 390 ps insertion goal.
       With the arrival at 360 ps at SS and 220 ps at FF, a chip that kept
       1.2's figures sees ``egr_*`` 24 ps late and loses 15 ps of hold on
       every input at FF, where the top's worst hold is +6.2 ps. The planned
       run at 1.111 ns times only the inside of the block and passes.
     - high
     - Fixed. The plan no longer calls the grade a drop-in for 1.2's timing
       views, and names the run at 1.111 ns as the block's side only. The
       integration notes give the arrivals of ``clk`` and ``ring_clk`` at
       the port registers at SS, TT and FF for 1.2 and 2.0 side by side, and
       say that a chip takes the grade with its own views and re-times its
       side to them.
     - the table of the port-register arrivals per corner, 1.2 (run r31)
       against 2.0, 2.1 and 2.2 (runs r38, r40 and r41, ``make
       clock-balance``), in the integration notes' section "Release 2.x at
       the chip": ``clk`` at the top 380, 293 and 246 ps in 2.0, 366, 280
       and 233 ps in 2.1 and 344, 263 and 219 ps in 2.2 against 336, 251
       and 205 ps; and the 2.x layouts timed at 1.111 ns with 1.2's
       constraints (runs r38, r40 and r41), the block's side only
   * - G2
     - Release 1.2's commit holds the 900 MHz limits. With the 1 GHz limits
       locked beside it, its rebuild and any fix on a 1.2 part fail the lock
       check, and copying the new limits into it fails the constraints
       check, because its constraints set 1.111 ns. The checkout's lock check
       fails until the grade's first commit.
     - medium
     - Fixed. Release 1.2 and fixes on 1.2 parts are signed off against the
       900 MHz limits, which are put back in the locked limits for any later
       work on 1.2 parts. The grade's first commit copies the new limits and
       moves the constraints' period with them.
     - CI's lock check on the grade's first commit, d7d8813, where sign-off's
       lock check passes
