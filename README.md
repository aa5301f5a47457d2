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
west edge. The routed top is in [doc/images/acm_top_routed.png](doc/images/acm_top_routed.png).
Both pictures come from the final build of commit 579cc2b (`make doc-pictures`).*

## Status

The design is **not signed off**. Both levels are built at full size from RTL to GDS
by `make`, and the routed databases meet setup and hold at every corner in
the flow's own extraction, with no router violations. Sign-off's run on each
level is not clean yet: the items still open are listed at the end. The RTL is not frozen, and the slice's
outline is held at 113.616 x 169.56 um rather than frozen at 54% utilization.

## Targets against results

Figures come from the build of commit 579cc2b in a clean build folder
(run r08 in [runs/runs.rst](runs/runs.rst)), judged by sign-off with the
configuration of commit f1c0fd2. "Flow" marks the flow's own extraction,
"sign-off" the `signoff` command's run.

| Target (specification) | acm_slice | acm_top |
|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | +52.6 ps (sign-off, worst of every mode); +44.9 ps (flow) | +26.9 ps (flow); sign-off slack passes, 63 of 63 items |
| Hold at SS and FF, 8 ps uncertainty | +5.2 ps (sign-off, worst of every mode and corner); +6.4 ps at FF (flow) | +10.3 ps at FF, +30.7 ps at SS (flow) |
| Port budgets: 550 ps `ing_*`, 450 ps `port_down`, 500 ps `egr_*`, 4 ns ring, 8 ns TAP | 40% of the period outside the slice on every pin (derived in the plan) | as specified; sign-off sdc not finished at this commit |
| Cells, planned 26,000 per slice and 16,000 in the top | 28,537 synthesized, 34,213 routed | 41,645 synthesized, 57,008 routed |
| SLVT at most 35% of cells at each level | 0% (RVT and LVT only) | 0% |
| Slice utilization 54% | 60.0% routed (outline held, see open items) | \- |
| Channels between slices at most 12 um | \- | 8.64 and 8.86 um |
| Routing: slice M1 to M6 with a third of M6 left to the top; top to M7; M8 and M9 power | M2 to M6, two M6 corridors of a sixth of the height each | M2 to M7, M8 and M9 power only |
| Static IR drop at 1.25 x peak power, 3% per rail (0.6% slice, 1.8% top at the peak workload) | 0.38% at 52.9 mW (sign-off, workload run; SRAM power over-counted, see open items) | VDD 1.78%, VSS 1.39% from the bump sources (sign-off ir passes, limit 1.8%; same SRAM over-count) |
| Sustained rate at least 90% of 4 x LANES (LANES = 4) | 15.90 elements per cycle, 99% (sign-off bench) | 15.90 elements per cycle, 99% (`+test=workload`) |
| First egress beat within 16 cycles of the last child's final beat | \- | 14 cycles (`+test=egress`) |
| DRC and LVS | DRC passes (3 of 3); LVS passes (7 of 7: ASAP7 has no LVS deck, so sign-off traces the GDS metal to the cell pins) | LVS passes (7 of 7, traced as for the slice); DRC not finished at this commit |
| Sign-off verdict | SIGNOFF FAIL: 26 checks pass and mutants failed (25 of 30, 26 needed); with the contexts run added afterwards the mutant check passes (28 of 30, commit ffbb69d) | not finished at this commit; passed so far: lock, size, structure, design, placement, grid, lvs, equiv, parasitics, rtl, slack, corners, coverage, macros, power, bench, ir, routing; failed: crossings, on a list drafted from an older build and now fixed (11 of 11 in its own run), and electrical (one port without a buffer) |


## Building

You need the installed tools named in [tools/README.rst](tools/README.rst)
(synthesis, place and route, simulation and equivalence) and the sign-off
command `signoff`, which judges every level. The ASAP7 platform is read in
place from `$FLOW_HOME/platforms/asap7`. Make `build/` a link to a scratch
folder before you start, since a full build takes several gigabytes.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks on both levels, the slice flow through placement with its checks, equivalence of the placed netlist, early sign-off of both levels and the floorplan check |
| `make slice-routed` | the slice from synthesis to GDS, with its abstract and timing views |
| `make top-routed` | the top from synthesis to GDS, with the slice's views |
| `make checks` | the project's own checks: scan shift through every chain, control outputs known after reset, flat timing across the hierarchy |
| `signoff run signoff/acm_slice.toml` | sign-off of the slice, then `signoff/acm_top.toml` for the top |

Every stage saves a database in `build/LEVEL/` and is redone only when the
content of its inputs changes. `-D build=FOLDER` points sign-off at another
build folder.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking and the derived sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, registers and the rules at every boundary
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst): integration notes for the chip
- [runs/runs.rst](runs/runs.rst): the run table and the record of each run that decided something

## Open items

Each item below is open, with its figure and cause.

- Mutant survivors without a test yet. The slice's mutant check passes with
  the contexts run (28 of 30 over all modules, 17 of 20 in control logic, run
  of commit ffbb69d), and the top's passed at commit f1c0fd2. Five survivors
  remain in the slice: the rounding lane's tiny-result test (no sum in the
  bench reaches the subnormal range), the last pass of a beat, the snapshot
  read at a context's opening, the free re-offer, and one MBIST element
  condition. At the top: the scan grant against a table access, the staging
  register's reset value, two slice context conditions, and the choice among
  simultaneous frees.
- The top's placed setup WNS in the final build is -58.5 ps, 3.5 ps beyond the
  5% bound that placement is held to (it was -52.9 ps in run r04). The path is
  the ingress FIFO's read pointer into the crossbar's output register, whose
  fanout costs 495 ps of buffers. The clock-tree stage's repair closes it
  (+26.9 ps routed). The RTL fix, a registered FIFO head, is not made yet.
- Slice utilization is 60.0% after routing against the 54% target. The
  outline is held at 113.616 x 169.56 um because a 0.54 um shorter slice put
  the top's M6 VDD strap a spacing fault from a slice edge (run r07). Freezing
  the outline for 54% needs a top grid that keeps its M6 straps clear of every
  slice edge, and then the RTL freeze.
- The top's egress and ingress logic is 41,645 cells against the 16,000 that
  the plan estimated (the size check allows 48,000). The ingress FIFOs and the
  egress stores are most of it.
- The SRAM power is counted twice in sign-off's power figure: the macros'
  Liberty carries clock-pin power and sign-off adds the specification's 3 mW
  per macro to it, so the slice's macro power reads 44.8 mW where 8 x 3 mW =
  24 mW is meant (review finding R8). The SRAM timing views without internal
  power that R8 calls for are not built yet, so the slice's IR drop of 0.38%
  rests on an over-count and is an estimate on the safe side.
- The top's electrical check found one port, `port_down[10]`, that meets
  logic with no buffer between.
- The raw ring reset (and at the top the core reset) reaches flops beyond
  their synchronizers through a consensus term that synthesis wrote into the
  test-mode bypass multiplexer. It is listed as a crossing with its reason, so
  sign-off does not verify it. Keeping that multiplexer whole in synthesis is
  the fix.
- The lookup's overflow table takes a spare context and retries without one,
  a known difference from the plan's rule (see the specification).
- CI took 30 minutes for the sign-off part alone (bench and mutants of both
  levels), against the 20 minutes aimed at.
- Not yet run: sign-off of the top with a passing slice (the levels check
  needs one), the IR maps as hand-off images, and the RTL freeze.
