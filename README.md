# Glauconite-ACM

Glauconite-ACM is the reduction-tree aggregation context manager of a 32-port AI
fabric switch. Children of a reduction job send 128-element BF16 chunks, the
engine sums each chunk in FP32 across the job's children, and the rounded BF16
result leaves toward the job's parent port once every live child has arrived
or been pruned. It is built in ASAP7 at 900 MHz as one top level (`acm_top`)
with four identical hardened slices (`acm_slice`, four FP32 lanes each), 38
SRAM macros in all.

![Routed top](doc/images/acm_top_routed.png)

*The routed top of release 1.1: the spine of top logic and six SRAMs along the
west edge, and the four slices east of it. The routed slice is in
[doc/images/acm_slice_routed.png](doc/images/acm_slice_routed.png), the region
of the metal-only change in
[doc/images/acm_top_eco_region.png](doc/images/acm_top_eco_region.png), and the
IR-drop maps of both levels beside them. They were drawn from the release run
r26 (`make doc-pictures`, `make ir-maps IR_SIGNOFF=build/signoff`).*

## Release 1.1

Release 1.1 is commit **16c2376**; the commits after it change documents,
pictures and how they are drawn, and the CI script only. It is release 1.0's RTL and flow with
spare-cell groups in both levels, the base, and one metal-only change on the
base's routed top, which gives the top's two MBIST engines their own fail flags
(`MBIST_STATUS[7:6]` and `STATUS[4:3]`, every 1.0 bit in place). Run r26
cloned the commit into an empty folder, with an empty build folder, and ran

    make THREADS=8 SIGNOFF_THREADS=14 SIGNOFF_OPTIONS=--release signoff
    make THREADS=8 handoff handoff-test checks-test

With `--release` no sign-off check may fail or stand pending. The slice, the
base top and the changed top are signed off, every one of the project's own
checks passed on the base and on the changed top, and `make handoff` wrote and
checked every hand-off view, the top's from the changed layout:

    SIGNOFF PASS acm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS acm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS acm_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The base was first built from a clean checkout of commit 23e6911 in run r24,
which signed it off and recorded its figures in `runs/signoff.csv`; run r26
rebuilt the same routed DEF files. The change was signed off and its figures
recorded in run r25. The runs are recorded in
[runs/r24_spare_base.rst](runs/r24_spare_base.rst),
[runs/r25_eco.rst](runs/r25_eco.rst) and
[runs/r26_release.rst](runs/r26_release.rst), the release notes are in
[doc/release_notes.rst](doc/release_notes.rst), and the integration notes,
with how to make and sign off a metal-only fix on the spares, in
[doc/integration.rst](doc/integration.rst).

Release 1.0 is commit **58c5f5e** (run r22). To build it, clone that commit
into an empty folder and run the same two commands; its README gives its
figures. Release 1.1's base and change leave the RTL of 1.0 as it is: the
change's RTL and bench are the patch `eco/mbist_flags.patch`, which
`make eco` applies to a copy.

## Targets against results

Figures come from the release run r26 (sign-off, worst of the modes func,
shift and mbist). The top's are those of the changed top, which is what 1.1
hands off; the base top's are in [runs/r24_spare_base.rst](runs/r24_spare_base.rst)
with release 1.0's beside them.

| Target (specification) | acm_slice | acm_top |
|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | +53.8 ps (+48.2 ps in the flow) | +69.3 ps (+60.4 ps in the flow); TNS 0 at both levels |
| Hold at SS, TT, FF, 8 ps uncertainty | +32.3, +17.8, +7.0 ps | +27.5, +11.5, +2.0 ps |
| Flat timing across the hierarchy, registers and SRAMs (own check) | \- | +48.2 ps setup at SS, +7.8 ps hold at FF |
| Port budgets: 550 ps `ing_*`, 450 ps `port_down`, 500 ps `egr_*`, 4 ns ring, 8 ns TAP | 40% of the period outside the slice on every pin (derived in the plan); port skew 12.9 ps (limit 55.6 ps) | as specified; port skew 15.4 ps |
| Clock insertion at SS (sign-off), skew between registers | 222 ps, 39 ps | 418 ps, 26 ps |
| Cells, planned 28,530 per slice and 42,402 in the top (synthesis of run r19) | 28,530 synthesized, 35,418 routed, of which 504 spares | 41,429 synthesized from the patched RTL (40,923 for the base), 53,141 routed, of which 784 spares (33 used by the change) and 1,622 hold buffers |
| SLVT at most 35% of cells at each level | 0% (RVT and LVT only) | 0% |
| Slice utilization 54%, outline 113.184 x 169.02 um (die area goal 19,129 to 19,131 um2) | 53.8% at synthesis, die 19,130.4 um2; 61.0% after routing | \- |
| Channels between slices at most 12 um | \- | 8.64 and 8.96 um |
| Routing: slice M1 to M6 with a third of M6 left to the top; top to M7; M8 and M9 power | M2 to M6, two M6 corridors of a sixth of the height each | M2 to M7, clock on M4 to M7, M8 and M9 power only |
| Power at the peak workload (sign-off, TT, `+test=workload`) | 32.5 mW, of which 24.4 mW in the eight SRAMs | 164.6 mW, of which 139.1 mW in the slices and SRAMs |
| Static IR drop at 1.25 x peak power, 3% per rail (0.6% slice and 1.8% top at the peak workload) | VDD 0.45%, VSS 0.23% | VDD 1.15%, VSS 1.28% from the bump sources; both levels added and scaled to 1.25x: VDD 2.00%, VSS 1.89% (own check) |
| Sustained rate at least 90% of 4 x LANES (LANES = 4) | 15.90 elements per cycle, 99% | 15.90 elements per cycle, 99% |
| First egress beat within 16 cycles of the last child's final beat | 14 cycles | 14 cycles |
| DRC and LVS | 0 DRC violations (markers of the rules that stock blocks break too are not judged); LVS 0 shorts, 0 of 35,920 nets open | 0 DRC violations; LVS 0 shorts, 0 of 54,478 nets open, 1,468 of 1,468 port labels |
| Coverage and mutants | lines 99.7%, branches 99.0%; mutants 28 of 30, control 19 of 20 | patched RTL: lines 99.0%, branches 96.4%; mutants 30 of 30, control 18 of 20 |
| Scan shift through every chain, final netlist (own check) | 4 chains pass | 20 chains pass (4 top, 16 in the slices), on the base and on the changed top |
| MBIST names the failing engine (bench `+test=mbist_fault`) | RTL and both netlists | a slice-only, a job-table-only and a directory-only fault, every bit of MBIST_STATUS and STATUS, on the patched RTL and both netlists |
| Metal-only change (`frozen` against the base's routed top) | \- | 0 cells added, removed, resized or moved; 64 nets routed again; V6 to M9 and every cell layer unchanged |
| CI (`.ci/run`, empty build folder, 15 cores), aim 20 minutes | \- | 9 min 48 s on 4be072f, passed, with a release sign-off running beside it on the same cores (8 min 21 s on the 1.0 release commit) |
| Sign-off verdict, `--release` | SIGNOFF PASS | SIGNOFF PASS, base and changed top |

The SRAM power is the specification's 3 mW for each 256x64 and 0.8 mW for
each 32x46 macro, since sign-off times the SRAMs from views without their
Liberty power (review finding R8). The SRAM timing views are typical only, so
paths through the SRAMs are estimates with a 10% derate. ASAP7 has no LVS
deck, so sign-off traces the GDS metal to the cell pins and extracts no
devices.

## Building

You need the installed tools named in [tools/README.rst](tools/README.rst)
(synthesis, place and route, simulation and equivalence) and the sign-off
command `signoff`, which judges every level. The ASAP7 platform is read in
place from `$FLOW_HOME/platforms/asap7`. Make `build/` a link to a scratch
folder before you start, since a full build takes several gigabytes.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks on both levels, the bench and coverage of the patched sources of the metal-only change, the slice flow through placement with its checks, equivalence of the placed netlist, early sign-off of both levels and the floorplan check with its spare cells, in lanes side by side (see tools/README.rst for its time) |
| `make signoff` | both levels from synthesis to GDS, the metal-only change of release 1.1, sign-off of the slice, the base top and the changed top, and the project's own checks on the base and on the changed top (`SIGNOFF_OPTIONS=--release` for a release, `--record` to renew `runs/signoff.csv`) |
| `make eco` | the metal-only change on the routed base top: the patch of `eco/` applied to a copy of the sources, the patched RTL synthesized, the change mapped onto spare cells and its nets routed with every other net held, in `build/acm_top_eco` |
| `make slice-routed` | the slice from synthesis to GDS, with its abstract and timing views |
| `make top-routed` | the top from synthesis to GDS, with the slice's views |
| `make checks` | the project's own checks: scan shift through every chain, control outputs known after reset, flat timing across the hierarchy, the spare cells of both levels, and the targets that sign-off does not measure (`make checks-eco` runs scan shift, control outputs and flat timing on the changed top) |
| `make checks-test` | each own check fed a known fault from `tests/cases`, which it must find |
| `make handoff` | the hand-off views of the slice and of the changed top in `build/handoff`, with the check of the top's abstract and timing model against the routed top (`make handoff-test` shows the check failing on planted faults; `HANDOFF_TOP=build/acm_top` hands off the base top) |
| `make clock-balance` | each level's clock balance per corner, and for the top each slice pin against the spine |
| `make unit-sizes` | cells and flops by unit, from a synthesis that keeps every module |
| `make ir-maps IR_SIGNOFF=FOLDER` | the IR-drop maps of both levels from a sign-off run |
| `make pin-order` | the committed pin order in `doc/` from the routed layouts |

Every stage saves a database in `build/LEVEL/` and is redone only when the
content of its inputs changes. `-D build=FOLDER` points sign-off at another
build folder. With the thread count pinned the flow repeats exactly: run r19
gave the same routed DEF files as an earlier build of the same layout inputs.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking and the derived sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, registers and the rules at every boundary
- [doc/integration.rst](doc/integration.rst): integration notes for a chip team, with the hand-off views
- [doc/release_notes.rst](doc/release_notes.rst): what releases 1.0 and 1.1 contain and their known limits
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [runs/runs.rst](runs/runs.rst): the run table and the record of each run that decided something

## Closed in release 1.1

- **Spare cells.** Both levels carry groups of 28 spare cells, the slice 18
  groups (504 cells, 1.4% of its cells) on a 28 um grid between and beside its
  SRAM rows, the top 28 groups (784 cells, 1.5%) in its spine, with groups
  beside the TAP, the MBIST control, the register block, the ring station and
  the lookup. Every point of the standard-cell area lies within 30 um of a
  group (19.9 and 25.9 um at worst). Inputs, clock pins included, are tied low
  on M2 and above, outputs are open, and the cells are fixed, off every chain
  and named `spare_*`. The plan gives why each kind and count. The floorplan
  check and `make checks` count them apart from the chained flops and check
  their groups, share and reach, and fail on a spare on a chain, a lost group
  and a short share (`tests/cases/spares_*`).
- **Per-engine MBIST fail flags, as a metal-only change.** The patch in
  `eco/` adds `MBIST_STATUS[7:6]` and `STATUS[4:3]` and keeps every 1.0 bit.
  `make eco` maps it onto 33 spares of the routed base top and routes its 64
  nets with every other net held. The changed top signs off in
  `signoff/acm_top_eco.toml` with `frozen` (no cell added, removed, resized or
  moved; V6 to M9 unchanged), `equiv` against the patched RTL synthesized and
  `rtl` against the patched RTL, and the bench's three single-fault MBIST runs
  name each engine on the patched RTL and both netlists.
- **The base rebuilds exactly.** Run r26 rebuilt from a clean checkout the
  routed DEF files that run r24 signed off.
- **Wording.** Outside `tools/`, the README, `signoff/pending` and the run
  records speak of the equivalence checker and the simulator.

## Closed for release 1.0, since the first sign-off

- **Outline in the limits.** The locked limits hold the slice's die area as a
  goal (19,129 to 19,131 um2), and the release run measures 19,130.4 um2.
- **Top clock distribution.** Clock wires of the top are routed on M4 to M7,
  each slice pin is balanced by the middle of its register spread, and the
  flow's extraction counts via resistance. Hold repair at the top adds 1,934
  buffers (10,326 in r11), and the routed top has 53,986 cells (64,032). In
  flat timing the slices' registers sit 1 to 14 ps before the spine's at SS
  and 3 to 7 ps at FF (24 to 53 and 20 to 45 ps before). The derivation is in
  the plan's clocking section, the runs in
  [runs/r14_top_clock.rst](runs/r14_top_clock.rst).
- **Top setup margin.** The cause of the thin margin was hold repair at global
  route against a clock that the final extraction, lacking via resistance,
  made earlier: the five hold buffers on `ing_valid[2]` held with 66 to 81 ps
  to spare. Setup at SS is now +62.4 ps at the top and +69.4 ps in the slice,
  and +43.8 ps in flat timing; hold at FF +5.3, +8.6 and +9.4 ps. The flow's
  timing lies within 1 ps of sign-off's for hold and is pessimistic for setup,
  which the route stage's margins cover.
- **Reset bypass.** The test-mode bypass of `acm_reset_sync` is an
  instantiated AND-OR cell, so the raw resets reach only their synchronizers,
  and the `other` entry for it is gone. The crossings check passes at both
  levels. The top lists the raw resets into the slices' reset pins as an
  entry of their own, since a block pin is no flip-flop for the check; each
  enters the slice's own synchronizer, which the slice's check verifies.
- **Mutants and MBIST that can fail.** Mutants 9 (the rounder's tiny-result test) and 106 (an extra SRAM
  read enable) rest on properties proved in `tb/formal` with SBY (commit
  2555e67), each shown to fail on a planted fault. Mutant 90 (the snapshot read
  at a context's opening) is not settled, see the open items. The two outcomes that the specification
  left open are settled in the interface as free: a prune that meets a
  child's final beat may or may not mark the chunk partial (mutant 18), and
  held frees are served in an unspecified order (mutant 104). A new run,
  `+test=mbist_fault`, plants a stuck bit in one SRAM of slice 2 and one of the
  top in the memory models and checks through the TAP that MBIST names exactly
  those two; it passes on RTL and on both netlists of both levels in r22.
  Sign-off catches 28 of 30 mutants and 19 of 20 in control logic at the
  slice, 30 of 30 and 18 of 20 at the top (r22).
- **Planned size.** The plan gives the planned size as the synthesized size
  of the frozen RTL (42,402 cells at the top, 28,530 in the slice), and the
  size of each unit from a synthesis that keeps every module (`make
  unit-sizes` on the build of run r19), and says what sets the size of each
  large unit. The only cells without a function of their own are 16
  duplicated flops at the top and one in the slice, and none was cut. The
  locked limits still plan 32,000 cells for the top, so the size check allows
  48,000.
- **Specification wording.** The overflow table's spare-context rule is the
  design's own, with its bound: a stream waits at most one timeout-scan sweep
  of 512 cycles while a directory slot is free, else until the next free.
- **CI time.** `.ci/run` passed in 8 min 52 s on 15 cores from an empty
  build folder (commit 8a6a1b4), and in 8 min 21 s on the release commit,
  with coverage added to what it judges. Its
  parts run in lanes side by side, with each level's bench and mutant checks
  as separate sign-off runs. Each bench test now runs in a process of its
  own: the bench with every test in `main` was one 5 MB C++ function, whose
  build took 710 s on one core, and the slice's bench check now takes 77 s.
  [tools/README.rst](tools/README.rst) says what takes the time.
- **Prune run traffic.** The random traffic of the prune run could stall
  behind a chunk that the lookup consumed whole while its child's port was
  down, which the specification allows, so that later port toggles met an
  idle engine (9 of the first 80 seeds; not seed 1, which sign-off runs). The
  run now sends such chunks again, and fails unless every toggle meets
  traffic ([runs/r18_prune_traffic.rst](runs/r18_prune_traffic.rst)).
- **Hand-off views.** `make handoff` writes the top's LEF with its M8 and M9
  supply pins, its Liberty at SS, TT and FF (one corner a session), the SPEF
  of each level (one set of RC rules serves every corner), and resolved SDC
  per mode for both levels, and checks the top's model against the routed top
  (worst difference 3.19 ps at SS, limit 1% or 5 ps).

## Open items

- **Top hold at FF is +2.0 ps** (+5.3 ps in 1.0). The worst path is an
  ingress input, `ing_data[417]` into the stream 3 FIFO, whose 0 ps minimum
  delay counts from the spine registers' mean clock arrival with no credit for
  the shared clock path. The spine's tree, built around the spare groups, is
  21 ps shallower at SS than in 1.0, and the flow's hold repair saw +7.3 ps on
  its own timing (run r24). The top has 1,622 hold buffers (1,934 in 1.0).
- **The slice's setup margin at SS is +53.8 ps** (+69.4 ps in 1.0), on the
  FP32 adder of lane 2, whose launching flop behind the stage 1 clock gate is
  clocked 38 ps after the capturing flop behind the stage 2 gate. The spare
  groups take sites in the middle band among the adder lanes (run r24).
- **The top's insertion delay is 418 ps at SS** (439 ps in 1.0). The slice pins
  sit five buffer levels from the root and the slices' own trees add about
  220 ps at SS, so the spine is built that much deeper. Larger buffers reached
  the pins later and overflowed at global route (run r16).
- **The change reroutes each base net that it joins.** The router cannot add a
  branch to a net and keep the rest of its wires, so the 23 base nets that the
  change joins were routed again whole. Four of them ran on M5 or M6, so those
  masks changed by removed wires, and only V6 and up are kept (run r25). The
  groups' tie nets were routed again too, so the spare inputs' vias did not
  stay where the tie wires left them; M1 and V1 change in any case, since the
  spares' open outputs need new vias.
- **The change's flops are off the scan chains.** Scan neither loads nor
  observes the change's 6 flops and 27 gates; the MBIST runs of the bench and
  gate-level simulation cover them.
- **The top's crossing entry for the slices' reset pins** is taken on its
  reason by the top's check; the slice's own check verifies the synchronizer
  behind each pin.
- **Mutant 90 of the slice is neither proved equivalent nor killed**, after
  four attempts by three methods (runs r13 and r20), and stands in
  `signoff/pending` under the project's own key `mutant90`. It reads the sums
  of a context that is not open, which differs from the RTL only if such a
  context holds `sums_valid`. A bounded run of the whole slice with free pins
  reached that state at step 32, after a packet whose beats name different
  contexts, which the interface's packet rules forbid. The equivalence check of the
  mutated slice gave no answer in 3,404 s, a bounded run with one packet rule
  assumed was clean to step 33, and a model of the issue stage and the
  context state with its other inputs free fails (task `snapshot_open` in
  `tb/formal`, kept as a failing task). The
  bench drives the slice through the top only, so no test can give the slice
  that packet; the random run samples the fact behind the mutant, that no
  closed context holds sums.
- **Mutant survivors** in r26: slice 9, 18 and 90, top 104 and 106, the same
  on the patched RTL of the change. Mutants 9 and 106 rest on the SBY proofs,
  18 and 104 on interface rules
  ([runs/r13_mutants_mbist.rst](runs/r13_mutants_mbist.rst)), and sign-off
  counts all five as survivors. The SBY proofs are run by hand, not by
  sign-off or CI.
- **MBIST names a failing engine, not a memory**: each engine has its own flag
  from release 1.1, so a failure names the slice or the top's job-table or
  directory SRAMs, but not the SRAM within them.
