# Porphyry-CRE

Porphyry-CRE is a CABAC context-model rate estimator for the multi-type-tree
search of a VVC encoder. Each update lane holds one candidate's context set in
a two-port 128x64 macro, applies the standard two-window probability update to
every bin, prices the bin from a 128-entry cost table and returns the
candidate's rate in fractional bits. A version manager keeps the entry and
best-candidate context sets of six tree levels in twelve single-port macros
and copies only the words that changed. The block is one flat level,
`porphyry`, built from SystemVerilog to GDS on ASAP7 at 1.0 GHz with
OpenROAD-flow-scripts. It has two revisions: the base, and the freeze ECO,
a functional change made on the base's routed database (`eco/`).

![Routed design](runs/route-n8-r5.png)

The picture shows the routed base of run `route-n8-r5`: the store band of six
columns along the north edge, each an entry store under a best store, the
spine, and the lane band with eight regfiles along the south edge, with fill
cells in light blue, flops dark blue and clock cells orange.

## Status

| Revision | Sign-off | Run | Commit of the figures |
|---|---|---|---|
| Base | **SIGNOFF PASS**, 28 checks passed | `signoff-r5` (repeats `signoff-r4`) | one `make signoff` from a clean checkout of `8a51d42` |
| Freeze ECO | **not signed off**: its routing round leaves 22 router markers, 19 between the base's untouched clock trunks and supply rails and 3 between a routed net and a clock leaf | `eco-r2`, `eco-r3`, `eco-dev-r2` | `c7dd7b0`, `988310d`, `4230304` |

The base also passes the release bars: `signoff run --release` gave SIGNOFF
PASS with 29 checks and its figures compared with `runs/signoff.csv`
(`release-r1`). Release 1.0 of the freeze ECO has not been run.
`doc/release_notes.rst` lists what is open.

## Targets and results of the base

Timing, power, drop and the routing, DRC and LVS results are sign-off's, from
run `signoff-r5`, which rebuilt the base from a clean checkout of commit
`8a51d42` with one `make signoff` and repeated `signoff-r4` figure for figure. Timing is at SS (0.63 V, 100 C) with 5% OCV, 30 ps setup
and 8 ps hold uncertainty, with parasitics extracted from the routed layout.
Power and drop are at SS on the workload, fed at the bump points of
`signoff/porphyry_feed.toml`. Figures that rest on the macros' typical-only
views are estimates. The run table is `runs/runs.csv`, and each run has a
record beside it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bin throughput | 1 bin per lane per cycle | 1.000 on every lane (`bench_lane_bins_per_cycle`) | `signoff-r5` |
| core_clk setup | 1.0 GHz at SS | WNS +28.2 ps (SS), +170.4 ps (TT), +234.1 ps (FF) | `signoff-r5` |
| Hold, functional mode | clean at every corner | +39.2 ps (SS), +26.3 ps (TT), +14.8 ps (FF) | `signoff-r5` |
| Hold, shift mode | clean at every corner | +39.8 ps (SS), +22.6 ps (TT), +11.5 ps (FF) | `signoff-r5` |
| Slew, capacitance, fanout | Liberty and SDC limits | clean | `signoff-r5` |
| Port buffers | every port | clean | `signoff-r5` |
| Routing | clean | 0 router markers | `signoff-r5` |
| DRC, LVS, equivalence | clean | clean (DRC beyond the kit's stock markers: 0) | `signoff-r5` |
| Port-register skew | 50 ps core_clk, 100 ps axi_clk | 17.6 ps core_clk at SS | `signoff-r5` |
| Clock skew | | 37.4 ps | `signoff-r5` |
| core_clk to axi_clk skew | within 30 ps at SS | +6.5 ps | `signoff-r5` (`check-clock-skew`) |
| Static IR drop | 2% per rail | VDD 1.41%, VSS 1.57% at SS; 1.37% and 1.46% at TT; bumps at 50 um (estimates) | `signoff-r5` |
| Power | | 26.46 mW on the workload at SS, 11.25 mW of it in macros, 3.41 mW leakage; 28.92 mW at TT (estimates) | `signoff-r5` |
| Outline | 1.4:1, 56% utilization, fixed at RTL freeze | frozen: core 182.358 x 130.410 um, die 184.518 x 132.570 um (24,461.6 um2) | `freeze` |
| Utilization of the layout | 56% to 65% | 55.8%: below, see `signoff/pending` | `signoff-r5` |
| Instances | about 50,000 | 52,783 with taps and macros, without 64,296 fill and decap cells | `signoff-r5` (`make targets`) |
| Macros | 16 to 20 | 20 (8 lanes) | `lane-count` |
| SLVT share | at most 32% | 12.8% | `signoff-r5` (`make targets`) |
| Macro power, workload | 3.0 mW a regfile, 2.0 mW a store | worst regfile 1.44 mW, worst store 0.48 mW (estimate) | `signoff-r5` (`make macro-power`) |
| Macro power, all-distinct stream | same | 6.12 mW a regfile at best (estimate): missed | `macro-power` |
| Layers | M1 to M7 signal, M8 and M9 power | M2 to M7 used, straps on M8 and M9 | `route-n8-r5` |
| Wire | | 353,065 um, 551,335 vias | `signoff-r5` |
| Bench coverage | 90% of lines and branches | pass | `signoff-r5` |
| Bench mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 killed | `signoff-r5` |

## Targets of the freeze ECO

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells added | at most 150 | 141 (21 flops) | `eco-dev-r2` |
| Cells moved | at most 400 | 0 | `eco-dev-r2` |
| Equivalence with the patched RTL, gate-level simulation, patched bench, frozen base | pass | pass, on the edited database before routing | `eco-dev-r2` |
| Routing of the changed nets | clean | 22 router markers after the first round (`eco-r2`), still 22 after a repair round (`eco-r3`): missed | `eco-r2`, `eco-r3` |
| Timing, power, DRC, LVS of the routed ECO | as the base | not run | |

## What is closed and what is open

Closed: the specification and interface, the reference model and its
vectors, the two Murphi models, the RTL of every unit at 8 lanes, the
self-checking testbench (12 runs), the constraints of both modes, and the
flow from synthesis to GDS and hand-off views on the designed floorplan, with
scan chains stitched, the crossing skew matched, a closure stage on the
routed database and a power grid fed at bumps. The base passes sign-off
from one `make signoff` on a clean checkout (`signoff-r5`): setup and hold in
both modes at every corner, slew, routing, DRC, LVS, equivalence, gate-level
simulation and IR drop. Of the own checks, scan shift, four-state
simulation, crossing skew, the SLVT share and the instance count pass; the
two misses below fail theirs, so `make signoff` ends with an error after
the sign-off passes. The ten worst paths of each mode and corner are in
`runs/signoff-r5.rst`.

Open:

- Utilization is 55.8% of the core, 0.2 points under the 56% that the
  frozen outline was computed for (`signoff/pending`).
- The all-distinct context stream misses the macro power budget: 6.12 mW a
  regfile at best against 3.0 mW, which the Liberty's 1.345 pJ per clock
  edge makes unreachable (`signoff/pending`, `runs/macro-power.rst`).
- The freeze ECO is proved equal to its RTL and passes its tests on the
  edited database, but its routing round has not ended clean on the routed
  base, so it has no GDS, views or sign-off, and no release. Of the 22
  router markers, 19 lie between the base's clock trunks, which the round
  does not route, and the supply rails, and 3 between `net8677` and a clock
  leaf; routing `net8677` again did not mend them (`runs/eco-r3.rst`).

Known weaknesses of the verification are listed in `doc/verification.rst`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the flow through global placement with its own checks, the floorplan check on a damaged configuration, and `signoff run --early` on the placed design |
| `make bench` | the testbench on the RTL through `signoff` |
| `make model` | the Murphi models (installs Debian's `rumur`) |
| `make cases` | regenerates the vectors in `tests/cases/` and the cost table ROM |
| `make place` | synthesis, floorplan and global placement into `build/porphyry/` |
| `make cts`, `make grt`, `make route`, `make gds`, `make views` | the later stages, each from the saved database of the one before |
| `make signoff` | rebuilds the base to GDS and views and runs `signoff` on every check, the typical-corner power, the own checks and the worst paths; beside it, builds the freeze ECO on the base's routed database and signs it off; with `RECORD=1` both runs are recorded and `runs/signoff.csv` is written anew |
| `make closure` | the repair stage on the routed database (threshold-voltage swaps, and buffering with a routing round only where swaps do not suffice) |
| `make eco-gds`, `make eco-views`, `make eco-signoff` | the freeze ECO: patched RTL, resynthesis, netlist change on the routed base, routing round, GDS, views and its own sign-off (`signoff/porphyry_eco.toml`) |
| `make power-typical`, `make worst-paths` | power and drop at TT beside sign-off's SS; the ten worst setup and hold paths of each mode and corner |
| `make release` | `signoff run --release` on both revisions |
| `make own-checks` | the project's own checks: scan shift, four-state simulation, targets, macro power, crossing skew |
| `make picture` | the layout picture of the placed design |

CI runs `.ci/run`, which installs the Debian packages that it needs and runs
`make ci`. `make ci` runs the function checks (lock, design, bench, coverage,
mutants on 6 threads) beside synthesis, floorplan and global placement, and
then the floorplan check on a damaged configuration beside `signoff run
--early` on the placed design. From a clean checkout, with an empty HOME, `.ci/run`
took 21.5 minutes at commit `8fca27c` and 32 minutes at commit `aa9502a`,
where global placement alone took 8.6 minutes against 5.3; the 20 minutes
aimed at are not reached. No
check was dropped to shorten it.

The project needs the installed sign-off tool `signoff`, OpenROAD-flow-scripts
with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout and Python 3, and Debian's `rumur` for the models. `build/` holds every generated file and is not
committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the macro models |
| `tb/` | the top-level testbench |
| `model/` | the reference model, the vector generator, the cost table and the Murphi models |
| `tests/cases/` | generated vectors and their format |
| `constraints/` | SDC by mode |
| `flow/` | OpenROAD-flow-scripts settings and hooks |
| `scripts/` | checks and reports of the project's own |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | the run table and a record of each run that decided something |
