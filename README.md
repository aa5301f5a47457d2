# Glauconite-ACM

Glauconite-ACM is the reduction-tree aggregation context manager of a 32-port AI
fabric switch. Children of a reduction job send 128-element BF16 chunks, the
engine sums each chunk in FP32 across the job's children, and the rounded BF16
result leaves toward the job's parent port once every live child has arrived
or been pruned. It is built in ASAP7 as one top level (`acm_top`) with four
identical hardened slices (`acm_slice`, four FP32 lanes each), 38
SRAM macros in all. Release 2.2 is the 1 GHz speed grade and release 1.2 the
900 MHz part, each signed off in its own commit.

![Routed top](doc/images/release_2_2/acm_top_routed.png)

*The routed top of release 2.2: the spine of top logic and six SRAMs along the
west edge, and the four slices east of it, drawn from the build of run r41
(`make doc-pictures PICTURE_DIR=doc/images/release_2_2`), with the IR-drop
maps of both levels from its sign-off (`make ir-maps IR_SIGNOFF=build/signoff
IR_MAP_DIR=doc/images/release_2_2`). The slice is release 2.0's, in
[doc/images/release_2_0](doc/images/release_2_0). Release 2.1's pictures are
in [doc/images/release_2_1](doc/images/release_2_1), release 1.2's layouts in
[doc/images](doc/images), and the region of release 1.1's metal-only change in
[doc/images/acm_top_eco_region.png](doc/images/acm_top_eco_region.png).*

## Release 2.2, the 1 GHz grade

Release 2.2 is commit **f6a87b9**: release 2.1 with the commit of a running
job mended. A `W2` commit that leaves an enabled job enabled keeps the job's
base and done map whatever base it writes, as the interface's job registers
say, so a running job changed over the ring keeps every chunk however far its
base moves before the write lands. A commit that enables a disabled job sets
the written base with a clear done map. The bench's `commit` test checks the
rule, and `commit_traffic` commits a running job with the base read before it
moved 41 chunks on, under traffic; both fail on release 2.1's RTL (run r41).
The slice's RTL, flow and constraints are release 2.0's. The top is laid out
again from synthesis with release 2.1's flow and constraints. Release 2.1
(commit aa9304b) is replaced, and release 1.2 (commit 7695e1a, below) remains
the 900 MHz part. The commits after f6a87b9 change documents and pictures
only.

Run r41 cloned 7564d6f into an empty folder with an empty build folder and
renewed `runs/signoff.csv`; the renewed file is the release commit, which the
same build then signed off with `--release`:

    make THREADS=8 SIGNOFF_THREADS=14 SIGNOFF_OPTIONS=--record signoff
    git commit runs/signoff.csv
    make THREADS=8 SIGNOFF_THREADS=14 SIGNOFF_OPTIONS=--release signoff
    make THREADS=8 handoff handoff-test checks-test

With `--release` no sign-off check may fail or stand pending. Both levels are
signed off at 1.000 ns, every one of the project's own checks passed (the
target check with 11 of 11 items), `make handoff` wrote and checked every
hand-off view (2,914 figures per corner within 1.26 ps of the routed top),
and `handoff-test` and `checks-test` found every planted fault.

    SIGNOFF PASS acm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS acm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

| Figure, release 2.0 goal (run r41) | acm_slice | acm_top |
|---|---|---|
| Setup at SS, at least +20 ps (flat +15 ps) | +41.6 ps (flow +34.3 ps) | +31.2 ps (flow +29.8 ps); flat +30.9 ps |
| Hold at FF, at least +5 ps (flat too) | +9.2 ps (flow +9.2 ps) | +6.0 ps (flow +7.2 ps); flat +9.2 ps |
| The flow's hold within 2 ps of sign-off's, or pessimistic | +0.0 ps | +1.2 ps |
| Clock insertion at SS; slice at most 185 ps and 30 ps of skew, top at most 390 ps | 183.6 ps, skew 28.5 ps | 342.9 ps, skew 32.6 ps |
| Power at the TT workload, at most 37.96 and 192.5 mW | 36.182 mW, clock network 2.279 mW | 183.85 mW, the top's own clock network 6.249 mW |
| Hold buffers by source at FF, slice at most 2,754, top own paths and slices at most 325 (own check) | 2,471 | 28 from registers, SRAMs and slice outputs; 1,279 on port paths |
| The top's tree to the slices' `clk` pins at SS, at most 212.9 ps as in release 1.1 (own check) | \- | 188.1 to 198.6 ps |
| Port skew, at most 50.0 ps | 12.9 ps | 19.6 ps |
| SLVT at most 35% of cells, by unit | 1.3% (the clock tree only) | 0.8% (the clock tree only) |
| IR drop at 1.25 times the 1 GHz workload, 3% per rail (own check) | VDD 0.30%, VSS 0.31% at the workload | VDD 1.29%, VSS 1.42% at the workload; both levels at 1.25x: VDD 1.98%, VSS 2.16% |
| Cells routed | 35,296 | 57,090 (release 1.2: 52,722) |
| Sustained rate, at least 90% of 4 x LANES; latency at most 16 cycles | 15.907 elements per cycle (99.4%), 15.9 G elements/s; completion 14 cycles (14 ns) | same |
| Every other check of sign-off (design, bench, equivalence, electrical, crossings, clocks, DRC, LVS, IR, mutants, coverage, gate-level MBIST) and the own checks (scan shift through all 20 chains, control outputs, flat timing, spares) | pass | pass |
| The 2.2 layouts at 1.111 ns with release 1.2's constraints (flow's timer) | setup +145.3 ps, hold +9.2 ps | setup +140.7 ps, hold +7.2 ps; flat +141.9 ps, +9.2 ps |

Open for release 2.2:

- **The top's hold margin at FF is thin**: +6.0 ps at sign-off against the
  goal of +5 ps (release 2.1: +10.8 ps), on a `ring_clk` input path into the
  ring station. The layout was not tuned for it.
- **The top's congestion beside the slice pins was not fixed at its cause.**
  The incremental global route after the repair on the global routes leaves
  overflow (2,442 in run r41), which the whole pass that follows clears, as in
  releases 1.2 to 2.1, and the router ends with no violation.
- **Routed cells rose** to 57,090 at the top (release 2.0: 54,095; 1.2:
  52,722). The repair on the global routes of the restitched top adds more
  buffers than release 2.0's did; their cause was not traced.
- **The grade is not a drop-in for release 1.2's timing views**: the top's
  `clk` reaches its port registers 8 ps later at SS and 14 ps later at FF
  than in 1.2, and 22 ps earlier at SS than in 2.1 (the integration notes give
  the table, finding G1).
- **The bench's `commit_traffic` test moves slower than rated traffic**: its
  two children on streams 0 and 1 finish a chunk every 34 to 47 cycles, so the
  base moves 41 chunks past the one read because the test waits for it before
  the write, not because the ring is slow. It does not drive all four streams.
- **The bench's timeout check** in the `contexts` run allows 32 cycles behind
  the chunk ahead on a stream, of which 12 are a margin that the interface
  does not state; a prune late by less than about 25 ticks, or late while
  other drains keep the stream busy, passes it unseen (run r39).
- **Mutant survivors** in run r41: slice 9, 18 and 90, top 103 and 105, as in
  release 2.1. The top's two are the mutants numbered 104 and 106 in release
  1.2 (the free pick and an extra SRAM enable in a slice). The SBY proofs in
  `tb/formal` read only slice RTL, which is unchanged, and were not run again;
  sign-off counts all five as survivors.
- **CI takes longer**: `.ci/run` passed with an empty HOME in 12 min 57 s
  on the release commit f6a87b9 (15 otherwise idle cores), against 7 min
  40 s for release 2.1. The bench lanes took 749 and 777 s (about 480 s
  before) and the top's mutant check 629 s (460 s), but the lanes that run
  no bench took longer too (the early checks 544 and 586 s), so the growth
  is not the bench's alone; its cause was not traced.

The run record is [runs/r41_release.rst](runs/r41_release.rst); the release
notes have a 2.2 section.

## Release 2.1

Release 2.1 is commit **aa9304b** (run r40), replaced by release 2.2. It is
the 1 GHz grade of release 2.0 with five repairs of the top: the readies low
from the moment a core reset is asserted, the commit of a running job, the
TAP's reset, an MBIST start during INIT, and the MBIST status crossing into
the TAP. Its commit of a running job keeps the window only when the written
base lies at or up to 31 chunks below the job's base, so a job whose base
moves 32 or more chunks between the ring's read of `W2` and its write stalls
for good. Its run records are [runs/r39_top_repairs.rst](runs/r39_top_repairs.rst)
and [runs/r40_release.rst](runs/r40_release.rst), and its figures are in the
release notes. The commits after aa9304b up to 2452c53 change documents,
pictures and one planted-fault test case (a5d3a53) only.

## Release 2.0

Release 2.0 is commit **731b91d** (run r38), the first 1 GHz grade: the same
block as release 1.2 with `clk` at 1.000 ns in the `func` and `mbist` modes,
every other target as in release 1.2. The plan's section "Release 2.0: the
1 GHz speed grade" derives its figures (the boundary split of 0.400 ns outside
the slice, 0.030 ns uncertainty and 0.570 ns inside; a port skew limit of 50.0
ps), and its goals stand in each level's sign-off configuration and in the
target check; releases 2.1 and 2.2 keep them. Release 2.0 has the five defects that
release 2.1 repairs, and two of its own targets were missed: 342 hold buffers
on the top's own paths against 325, and the top's tree to `u_slice0`'s `clk`
pin at 214.4 ps against 212.9 ps. Its runs are recorded in
[runs/r32_grade_baseline.rst](runs/r32_grade_baseline.rst) to
[runs/r38_release.rst](runs/r38_release.rst), and its figures in the release
notes.

## Release 1.2

Release 1.2 is commit **7695e1a**, an all-layer respin of release 1.1
with the same function, register map, outline, floorplan, spare groups and
targets. The per-engine MBIST fail flags, a metal-only change in 1.1, are part
of the RTL, and the respin goes into the clock trees and hold repair: the
slice's clock insertion at SS falls from 222 to 183 ps, the top's from 418 to
346 ps, and the top's hold margin at FF rises from +2.0 to +6.2 ps. Until the 1 GHz work began (d7d8813), the commits after it changed documents,
pictures and the CI script only. Run r31
cloned its parent 8f59b52 into an empty folder, with an empty build folder,
and renewed `runs/signoff.csv`; the renewed file is the release commit, which
the same build then signed off with `--release`:

    make THREADS=8 SIGNOFF_THREADS=14 SIGNOFF_OPTIONS=--record signoff
    git commit runs/signoff.csv
    make THREADS=8 SIGNOFF_THREADS=14 SIGNOFF_OPTIONS=--release signoff
    make THREADS=8 handoff handoff-test checks-test

To build release 1.2, clone 7695e1a into an empty folder, link `build/` to
an empty scratch folder and run the four commands above. Its commit holds the
900 MHz limits and constraints, and it is signed off against the 900 MHz
limits: sign-off compares the project's copy of the limits with the locked
ones, so work on a 1.2 part needs the 900 MHz limits back in the lock, as the
plan's section on release 2.0 says (review finding G2).

With `--release` no sign-off check may fail or stand pending. Both levels are
signed off, every one of the project's own checks passed, and `make handoff`
wrote and checked every hand-off view:

    SIGNOFF PASS acm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS acm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The runs are recorded in [runs/r31_release.rst](runs/r31_release.rst), the
decision runs in [runs/r28_slice_clock.rst](runs/r28_slice_clock.rst) and
[runs/r29_top_clock.rst](runs/r29_top_clock.rst), release 1.1's figures in
[runs/r27_baseline.rst](runs/r27_baseline.rst), and the comparison in full in
[runs/r30_signoff.rst](runs/r30_signoff.rst). The release notes are in
[doc/release_notes.rst](doc/release_notes.rst), and the integration notes,
with how to make and sign off a metal-only fix on a 1.2 top, in
[doc/integration.rst](doc/integration.rst).

### Earlier releases

Release 1.1 is commit **16c2376** (run r26) and release 1.0 commit
**58c5f5e** (run r22). To build either, clone its commit into an empty folder,
link `build/` to an empty scratch folder and run the commands of its own
README: for 1.1,

    make THREADS=8 SIGNOFF_THREADS=14 SIGNOFF_OPTIONS=--release signoff
    make THREADS=8 handoff handoff-test checks-test

which builds the base, applies the patch of `eco/` for the metal-only change,
signs off the slice, the base top and the changed top, and hands off the
changed top. Run r27 rebuilt 1.1's routed layouts exactly from its commit.

## Targets against results, release 1.2

Figures come from the release run r31 (sign-off, worst of the modes func,
shift and mbist); release 1.1's are in [runs/r30_signoff.rst](runs/r30_signoff.rst)
beside them. Release 1.2's own goals are marked 1.2.

| Target (specification) | acm_slice | acm_top |
|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty; 1.2: at least +60 ps | +91.2 ps (+81.0 ps in the flow) | +74.5 ps (+62.6 ps in the flow); TNS 0 at both levels |
| Hold at SS, TT, FF, 8 ps uncertainty; 1.2: at least +5 ps at FF | +31.0, +19.2, +9.7 ps (+9.9 ps at FF in the flow) | +29.7, +17.7, +6.2 ps (+6.4 ps at FF in the flow) |
| Flat timing across the hierarchy, registers and SRAMs (own check); 1.2: at least +45 ps setup, +5 ps hold | \- | +62.6 ps setup at SS, +10.6 ps hold at FF |
| Port budgets: 550 ps `ing_*`, 450 ps `port_down`, 500 ps `egr_*`, 4 ns ring, 8 ns TAP | 40% of the period outside the slice on every pin (derived in the plan); port skew 11.0 ps (limit 55.6 ps) | as specified, minimum input delays 0 ps; port skew 23.3 ps |
| Clock insertion at SS (sign-off), skew between registers; 1.2: slice at most 185 ps and 30 ps, top at most 390 ps | 182.9 ps, 23.0 ps (own clock report 184.9 ps, 23.7 ps) | 345.6 ps, the later of `ring_clk` and `clk` (336.3 ps; own clock report 335.7 ps), 35.2 ps; slice pins 170.3 to 182.6 ps (1.1: 204.8 to 212.9 ps) |
| Hold buffers by source at FF; 1.2: a third fewer than 1.1 (slice all, top own paths and slices) | 2,203 (1.1: 3,460) | 260 on own paths and slices (1.1: 840), 668 on ports (1.1: 782) |
| Cells, planned 28,530 per slice and 42,402 in the top (synthesis of run r19); 1.2: fewer routed than 1.1 | 28,530 synthesized, 34,051 routed (1.1: 35,418), of which 504 spares | 41,507 synthesized, 52,722 routed (1.1: 53,141), of which 784 spares and 928 hold buffers |
| SLVT at most 35% of cells at each level | 1.3% (the clock tree's 390 buffers and 60 gates) | 0.7% (the clock tree's buffers) |
| Slice utilization 54%, outline 113.184 x 169.02 um (die area goal 19,129 to 19,131 um2) | 53.8% at synthesis, die 19,130.4 um2; 60.4% after routing | \- |
| Channels between slices at most 12 um | \- | 8.64 and 8.96 um |
| Routing: slice M1 to M6 with a third of M6 left to the top; top to M7; M8 and M9 power | M2 to M6, two M6 corridors of a sixth of the height each | M2 to M7, clock on M4 to M7, M8 and M9 power only |
| Power at the peak workload (sign-off, TT, `+test=workload`); 1.2: no higher than 1.1 | 32.54 mW, of which 24.4 mW in the eight SRAMs (1.1: 32.47 mW; missed, see open items) | 164.98 mW, of which 139.4 mW in the slices and SRAMs (1.1: 164.6 mW; missed) |
| Static IR drop at 1.25 x peak power, 3% per rail (0.6% slice and 1.8% top at the peak workload) | VDD 0.31%, VSS 0.23% | VDD 1.16%, VSS 1.28% from the bump sources; both levels added and scaled to 1.25x: VDD 1.84%, VSS 1.89% (own check) |
| Sustained rate at least 90% of 4 x LANES (LANES = 4) | 15.90 elements per cycle, 99% | 15.90 elements per cycle, 99% |
| First egress beat within 16 cycles of the last child's final beat | 14 cycles | 14 cycles |
| DRC and LVS | 0 DRC violations (markers of the rules that stock blocks break too are not judged); LVS 0 shorts, 0 of 34,552 nets open | 0 DRC violations; LVS 0 shorts, 0 of 54,027 nets open, 1,468 of 1,468 port labels |
| Coverage and mutants | lines 99.7%, branches 99.0%; mutants 28 of 30, control 19 of 20 | lines 99.0%, branches 96.4%; mutants 30 of 30, control 18 of 20 |
| Scan shift through every chain, final netlist (own check) | 4 chains pass | 20 chains pass (4 top, 16 in the slices); `engine_flags[1:0]` at flops 2045 and 2046 of chain 3 |
| MBIST names the failing engine (bench `+test=mbist_fault`) | RTL and both netlists | a slice-only, a job-table-only and a directory-only fault, every bit of MBIST_STATUS and STATUS, on the RTL and both netlists |
| CI (`.ci/run`, empty build folder, 15 cores), aim 20 minutes | \- | 7 min 53 s on 735abdc, passed, on otherwise idle cores (9 min 48 s for release 1.1 with its patched-bench lane) |
| Sign-off verdict, `--release` | SIGNOFF PASS | SIGNOFF PASS |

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
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks on both levels, the slice flow through placement with its checks, equivalence of the placed netlist, early sign-off of both levels and the floorplan check with its spare cells, in lanes side by side (see tools/README.rst for its time) |
| `make signoff` | both levels from synthesis to GDS, sign-off of the slice and the top, and the project's own checks (`SIGNOFF_OPTIONS=--release` for a release, `--record` to renew `runs/signoff.csv`) |
| `make eco ECO_SCRIPT=... ECO_BASE=...` | a metal-only fix on a released top: the checkout's changed RTL synthesized, the fix mapped onto the spare cells of the top in `ECO_BASE` by its change script, and its nets routed with every other net held, in `build/acm_top_eco` (see the integration notes) |
| `make slice-routed` | the slice from synthesis to GDS, with its abstract and timing views |
| `make top-routed` | the top from synthesis to GDS, with the slice's views |
| `make checks` | the project's own checks: scan shift through every chain, control outputs known after reset, flat timing across the hierarchy, the spare cells of both levels, and the targets that sign-off does not measure, the 1 GHz grade's goals among them (`make checks-eco` runs scan shift, control outputs and flat timing on a top after a metal-only fix) |
| `make checks-test` | each own check fed a known fault from `tests/cases`, which it must find |
| `make handoff` | the hand-off views of the slice and the top in `build/handoff`, with the check of the top's abstract and timing model against the routed top (`make handoff-test` shows the check failing on planted faults; `HANDOFF_TOP=build/acm_top_eco` hands off a top after a metal-only fix) |
| `make clock-balance` | each level's clock report per corner: insertion, skew, gated and ungated flops, SRAMs, and for the top each slice's flops against the spine |
| `make hold-sources` | each level's hold buffers by the startpoint of their worst hold path at FF |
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
- [doc/release_notes.rst](doc/release_notes.rst): what releases 1.0 to 2.2 contain and their known limits
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [runs/runs.rst](runs/runs.rst): the run table and the record of each run that decided something
- [eco/release_1_1](eco/release_1_1): release 1.1's metal-only change, kept as it runs at commit 16c2376 and read by no build or CI target

## Closed in release 1.2

- **Per-engine MBIST fail flags in the RTL.** The flags of release 1.1's
  metal-only change are part of the RTL and the bench, and the interface's 1.1
  register map stands. The two `engine_flags` flops on `clk` are on the top's
  chain 3, which `make scan-shift` lists and shifts; the TAP's four
  synchronizer flops on `tck` stay off the chains with the rest of the TAP.
  The flags' crossing into the TAP is declared in the top's own configuration,
  and the crossings check passes with no new `other` entry. The 1.1 change's
  patch, mapping script, configuration, patched copy and CI lane are retired;
  `make eco` keeps the general steps of a fix.
- **Clock insertion and skew.** The slice's insertion at SS is 182.9 ps with
  23.0 ps between flops (222 ps and 39 ps), and the top's 345.6 ps (418 ps),
  with its tree to the slice pins 30 ps shorter than in 1.1. SLVT tree
  buffers and gates make each level of the tree about 15% faster, the SRAMs
  are clocked 30 ps before their flops, and the top meets the slices' flop
  mean with an allowance for the spine's growth in routing (runs r28, r29).
- **Setup and hold margins.** Setup at SS is +91.2 ps in the slice (+53.8 ps)
  and +74.5 ps at the top (+69.5 ps); hold at FF +9.7 ps and +6.2 ps (+7.0 and
  +2.0 ps); flat timing +62.6 ps and +10.6 ps (+48.2 and +7.8 ps). The lane 2
  adder path's launch-capture skew came from 130 ps of derated, unshared tree
  behind two clock gates; its branches now differ by 5 ps before derates.
- **Hold buffers.** The slice has 2,203 (3,460), the top 260 on paths from its
  own registers and the slices (840) and 668 on port paths (782), counted by
  the startpoint of each buffer's worst hold path (`make hold-sources`).
- **Routed cells.** 34,051 in the slice (35,418) and 52,722 at the top
  (53,141).
- **Flow against sign-off.** The flow's final report picked the inputs'
  reference register before any wire had parasitics, which made release 1.1's
  top hold at FF read 5.3 ps better than sign-off (run r27). It now reads the
  constraints again after extraction, and its hold at FF lies within 0.2 ps of
  sign-off's at both levels.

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
  `eco/` of release 1.1's commit adds `MBIST_STATUS[7:6]` and `STATUS[4:3]` and keeps every 1.0 bit.
  `make eco` maps it onto 33 spares of the routed base top and routes its 64
  nets with every other net held. The changed top signed off in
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

## Open items of release 1.2

- **Power at the TT workload is above release 1.1's at both levels**: 32.539
  mW in the slice against 32.474 mW, and 164.98 mW at the top against
  164.6 mW, 0.26 mW of that the four slices'. The SLVT clock network draws
  0.10 mW more in each slice (buffers 0.064 mW, gates 0.024 mW, SRAM clock
  buffers 0.014 mW), and the fewer hold buffers pay back 0.04 mW. Power
  recovery after repair, SLVT ICGx1 gates and LVT leaf buffers did not close
  it (run r28); the first saved 0.005 mW, the others broke the 185 ps
  insertion goal. The top had no attempt of its own. Both stood in
  release 1.2's `signoff/pending` (`slice_power`, `top_power`); release 2.0
  replaces that goal with its own power goals, which both levels meet.
- **The top's repair on the global routes can overflow beside the slice
  pins.** Five of the top's decision runs stopped at global routing after the
  repair, at 160 to 189% of the tracks at the spine's east edge beside
  `u_slice2`'s upper pins (run r29). The release layout routes clean, but a
  change that adds buffers there may not.
- **The repair on the global routes keeps the constraints as read at the start
  of its session**, so the inputs' reference register for that repair is
  picked before any wire has parasitics. Picked again on the estimated wires,
  it cost the slice's inputs hold after extraction and overflowed the top
  (runs r28o, r29j); the final report reads the constraints again.
- **The slices' flops sit 5 to 19 ps after the spine's at SS** in flat
  timing, and 10 to 15 ps at FF, as the allowance for routing was measured on
  a deeper spine. Flat timing meets setup with 62.6 ps and hold with 10.6 ps.
- **The TAP's synchronizer flops for the engine flags are off the scan
  chains**, as the TAP is; the MBIST runs of the bench and gate-level
  simulation cover them.
- **The steps of a metal-only fix have not been run on a 1.2 top.** They were
  last run for release 1.1's change (run r25).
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
- **Mutant survivors** in r31: slice 9, 18 and 90, top 104 and 106, the
  same as in releases 1.0 and 1.1. Mutants 9 and 106 rest on the SBY proofs,
  18 and 104 on interface rules
  ([runs/r13_mutants_mbist.rst](runs/r13_mutants_mbist.rst)), and sign-off
  counts all five as survivors. The SBY proofs are run by hand, not by
  sign-off or CI.
- **MBIST names a failing engine, not a memory**: each engine has its own flag
  from release 1.1, so a failure names the slice or the top's job-table or
  directory SRAMs, but not the SRAM within them.
