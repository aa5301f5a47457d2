# Glauconite-ACM

Glauconite-ACM is the reduction-tree aggregation context manager of a 32-port AI
fabric switch. Children of a reduction job send 128-element BF16 chunks, the
engine sums each chunk in FP32 across the job's children, and the rounded BF16
result leaves toward the job's parent port once every live child has arrived
or been pruned. It is built in ASAP7 at 900 MHz as one top level (`acm_top`)
with four identical hardened slices (`acm_slice`, four FP32 lanes each), 38
SRAM macros in all.

![Routed slice](doc/images/acm_slice_routed.png)

*The routed slice: the two partial-sum banks of four SRAMs along the north
and south edges, the accumulate datapath between them, and all pins on the
west edge. The routed top is in [doc/images/acm_top_routed.png](doc/images/acm_top_routed.png),
and the IR-drop maps of both levels are beside it. The pictures come from
the release run r11 (`make doc-pictures`, `make ir-maps`).*

## Status

Both levels are **signed off**. The release run r11 built `acm_slice` and
`acm_top` from a clean checkout of commit 052dd23 into an empty folder, and
`make signoff` gave `SIGNOFF PASS acm_slice` (27 checks passed) and
`SIGNOFF PASS acm_top` (29 checks passed, the levels check included), and
every one of the project's own checks passed. Later commits change the
testbench, the documents and the IR maps' titles only: commit 64218ca adds one
check to the ring run, and its bench and mutant checks were run again in `make ci` (see the
open items). Setup at the top is met by 1.9 ps at SS, so the margin is thin.

The RTL is frozen at commit 709b626, and the slice outline with it at
113.184 x 169.02 um (54% of the synthesized cells and SRAMs, rounded to the
site grid). From then on an RTL change needs a reason from a report, a review
or a failing test.

## Targets against results

Figures come from the release run r11: a clean checkout of commit 052dd23,
built into an empty folder and signed off with `make signoff` (see
[runs/r11_release.rst](runs/r11_release.rst)). "Flow" marks the flow's own
extraction, "sign-off" the `signoff` command's run.

| Target (specification) | acm_slice | acm_top |
|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty (sign-off, worst of every mode) | +72.0 ps; +49.5 ps in the flow | +1.9 ps; +12.9 ps in the flow; TNS 0 at both levels |
| Hold at SS and FF, 8 ps uncertainty (sign-off) | +27.7 ps SS, +13.2 ps TT, +3.7 ps FF | +38.6 ps SS, +20.2 ps TT, +10.1 ps FF |
| Flat timing across the hierarchy, registers and SRAMs (own check) | \- | +12.0 ps setup at SS, +3.4 ps hold at FF |
| Port budgets: 550 ps `ing_*`, 450 ps `port_down`, 500 ps `egr_*`, 4 ns ring, 8 ns TAP | 40% of the period outside the slice on every pin (derived in the plan); port skew 18.7 ps | as specified; port skew 13.8 ps |
| Cells, planned 26,000 per slice and 16,000 in the top | 28,529 synthesized, 33,930 routed | 41,760 synthesized, 64,032 routed |
| SLVT at most 35% of cells at each level | 0% (RVT and LVT only) | 0% |
| Slice utilization 54%, outline frozen | 53.8% at synthesis in the frozen 113.184 x 169.02 um outline; 60.3% after routing | \- |
| Channels between slices at most 12 um | \- | 8.64 and 8.96 um |
| Routing: slice M1 to M6 with a third of M6 left to the top; top to M7; M8 and M9 power | M2 to M6, two M6 corridors of a sixth of the height each | M2 to M7, M8 and M9 power only |
| Power at the peak workload (sign-off, TT, `+test=workload`) | 32.4 mW, of which 24.4 mW in the eight SRAMs | 165.1 mW, of which 138.9 mW in the slices and SRAMs |
| Static IR drop at 1.25 x peak power, 3% per rail (0.6% slice and 1.8% top at the peak workload) | VDD 0.40%, VSS 0.22% | VDD 1.16%, VSS 1.28% from the bump sources; both levels added and scaled to 1.25x: VDD 1.95%, VSS 1.87% (own check) |
| Sustained rate at least 90% of 4 x LANES (LANES = 4) | 15.90 elements per cycle, 99% | 15.90 elements per cycle, 99% |
| First egress beat within 16 cycles of the last child's final beat | 14 cycles | 14 cycles |
| DRC and LVS | 0 DRC violations (markers of the 16 rules that stock blocks break too are not judged); LVS 0 shorts, 0 of 34,906 nets open (ASAP7 has no LVS deck, so sign-off traces the GDS metal to the cell pins) | 0 DRC violations; LVS 0 shorts, 0 of 66,082 nets open, traced as for the slice |
| Coverage and mutants | lines 99.7%, branches 98.6%; mutants 28 of 30, control 19 of 20 | lines 99.0%, branches 96.3%; mutants 30 of 30, control 17 of 20 |
| Scan shift through every chain, final netlist (own check) | 4 chains pass | 20 chains pass (4 top, 16 in the slices) |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS |

The IR-drop maps are in `doc/images/ir_acm_slice_VDD.png`,
`ir_acm_slice_VSS.png`, `ir_acm_top_VDD.png` and `ir_acm_top_VSS.png`, each
with the worst drop and the power of its level. The SRAM power is the
specification's 3 mW for each 256x64 and 0.8 mW for each 32x46 macro, since
sign-off times the SRAMs from views without their Liberty power (review
finding R8). The SRAM timing views are typical only, so the SRAM paths are
estimates with a 10% derate.

## Building

You need the installed tools named in [tools/README.rst](tools/README.rst)
(synthesis, place and route, simulation and equivalence) and the sign-off
command `signoff`, which judges every level. The ASAP7 platform is read in
place from `$FLOW_HOME/platforms/asap7`. Make `build/` a link to a scratch
folder before you start, since a full build takes several gigabytes.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks on both levels, the slice flow through placement with its checks, equivalence of the placed netlist, early sign-off of both levels and the floorplan check |
| `make signoff` | both levels from synthesis to GDS, sign-off of the slice and then the top, and the project's own checks (`SIGNOFF_OPTIONS=--record` renews `runs/signoff.csv`) |
| `make slice-routed` | the slice from synthesis to GDS, with its abstract and timing views |
| `make top-routed` | the top from synthesis to GDS, with the slice's views |
| `make checks` | the project's own checks: scan shift through every chain, control outputs known after reset, flat timing across the hierarchy, and the targets that sign-off does not measure |
| `make checks-test` | each own check fed a known fault from `tests/cases`, which it must find |
| `make handoff` | the hand-off views of both levels (GDS, netlist, SPEF, SDC, the slice's LEF and Liberty, pin order) in `build/handoff` |
| `make ir-maps` | the IR-drop maps of both levels from their last sign-off run |

Every stage saves a database in `build/LEVEL/` and is redone only when the
content of its inputs changes. `-D build=FOLDER` points sign-off at another
build folder. A rebuild of commit 052dd23 from an empty folder gave layouts
identical to those of run r10.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking and the derived sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, registers and the rules at every boundary
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst): integration notes for the chip
- [runs/runs.rst](runs/runs.rst): the run table and the record of each run that decided something

## Open items

Each item below is open, with its figure and cause.

- The top's setup margin at SS is 1.9 ps in sign-off (+12.9 ps in the flow's
  own extraction). The worst path runs from `ing_valid[2]`, with its 550 ps
  budget, into an ingress FIFO's write-slot register, through five hold
  buffers that the 0 ps minimum input delay calls for. The slice's hold margin
  at FF is 3.7 ps, and flat hold across the hierarchy 3.4 ps.
- Hold repair at the top's global route adds about 9,000 buffers at the slices'
  egress outputs (1,700 in run r08). The spine's register tree is ten buffers
  deep with trunks along the whole spine, and its routed latency at FF is
  about 60 ps later than the tree stage estimated (run r10).
- The release sign-off ran with the testbench of commit 052dd23. Commit
  64218ca adds one check to the ring run (a duplicate dropped in every slice),
  which catches a slice mutant that otherwise survives at the top. With it,
  `make ci` on commit 85cf63a passed in 39 minutes from an empty folder and
  HOME: the bench passes at both levels, and the mutant checks catch 30 of 30
  and 18 of 20 in control logic at the top, 28 of 30 and 19 of 20 in the
  slice. A sign-off run of the release build with `--only
  bench,coverage,gatesim,mutants` and this testbench passed all four checks at
  both levels (lines 99.7% and 99.0%, branches 98.6% and 96.3%), but it is a
  partial run and not a sign-off.
- Five mutants survive and have no test. Three are judged equivalent
  (the rounder's tiny-result test behind an adder that flushes tiny sums,
  the snapshot read at a context's opening, and an extra SRAM read enable).
  Two can't be told apart from the specification: the pass of beat 15 on
  which an arrival clears its source bit, and the order in which held frees
  are served.
- The top's own logic is 41,760 cells against the 16,000 that the plan
  estimated (the size check allows 48,000). The ingress FIFOs and the egress
  stores are most of it.
- The raw resets reach flops beyond their synchronizers through a consensus
  term that synthesis wrote into the test-mode bypass multiplexer. It is
  listed as a crossing with its reason, so sign-off does not verify it.
  Keeping that multiplexer whole in synthesis is the fix.
- The lookup's overflow table takes a spare context and retries without one,
  a known difference from the plan's rule (see the specification).
- CI takes 39 minutes, 30 of them in the bench and mutant checks of both
  levels, against the 20 minutes aimed at.
- The slice's outline is the 54% outline at synthesis. Scan flops, taps and
  repair buffers bring it to 60.3% after routing. The outline has not yet been
  added to the limits as a goal.
