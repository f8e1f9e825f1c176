# Porphyry-CRE

Porphyry-CRE is a CABAC context-model rate estimator for the multi-type-tree
search of a VVC encoder. Each update lane holds one candidate's context set in
a two-port 128x64 macro, applies the standard two-window probability update to
every bin, prices the bin from a 128-entry cost table and returns the
candidate's rate in fractional bits. A version manager keeps the entry and
best-candidate context sets of six tree levels in twelve single-port macros
and copies only the words that changed. The block is one flat level,
`porphyry`, built from SystemVerilog to GDS on ASAP7 at 1.0 GHz with
OpenROAD-flow-scripts.

![Routed design](runs/route-n8-r3.png)

The picture shows the routed design of run `route-n8-r3`: the lane band with
eight regfiles along the south edge, the spine, and the store band of six
columns, each an entry store under a best store, with fill cells in light
blue, flops dark blue and clock cells orange.

## Targets and results

Timing, power, drop and the routing, DRC and LVS results are sign-off's, from
run `signoff-r3` on the database of `route-n8-r3`, whose flow inputs are
those of commit `5819f52`; the sign-off configuration, constraints and own
checks are those of commit `1d483da`. Timing is at SS (0.63 V, 100 C) with 5%
OCV, 30 ps setup and 8 ps hold uncertainty, with parasitics extracted from
the routed layout. Figures that rest on the macros' typical-only views are
estimates. The run table is `runs/runs.csv`, and each run has a record beside
it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bin throughput | 1 bin per lane per cycle | 1.000 on every lane (`bench_lane_bins_per_cycle`) | `signoff-r3` |
| core_clk setup | 1.0 GHz at SS | WNS +30.2 ps (SS), +182.9 ps (TT), +246.0 ps (FF) | `signoff-r3` |
| Hold, functional mode | clean at every corner | +11.5 ps at FF, +41.5 ps at SS | `signoff-r3` |
| Hold, shift mode | clean at every corner | +5.6 ps at FF | `signoff-r3` |
| Slew | at most 0.32 ns | 18 pins over at SS, worst 352.7 ps: missed, the flow now repairs with a 15% margin | `signoff-r3` |
| Port buffers | every port | 7 `scan_out` ports unbuffered: missed, the stitching now adds their buffers | `signoff-r3` |
| Routing | clean | clean | `signoff-r3` |
| DRC, LVS, equivalence | clean | clean | `signoff-r3` |
| Port-register skew | 50 ps core_clk, 100 ps axi_clk | 17.7 ps and 8.1 ps at SS | `signoff-r3` |
| core_clk to axi_clk skew | within 30 ps at SS | +14.8 ps | `signoff-r3` (`check-clock-skew`) |
| Static IR drop | 2% per rail | VDD 0.75%, VSS 0.69% (workload power, estimate) | `signoff-r3` |
| Power | | 28.78 mW on the workload at TT (estimate) | `signoff-r3` |
| Outline | 1.4:1, 56% utilization, fixed at RTL freeze | frozen: core 182.358 x 130.410 um, die 184.518 x 132.570 um (24,462 um2) | `freeze` |
| Utilization of the layout | 56% | 55.8%: below, see `signoff/pending` | `signoff-r3` (`make targets`) |
| Instances | about 50,000 | 52,646 | `signoff-r3` (`make targets`) |
| Macros | 16 to 20 | 20 (8 lanes) | `lane-count` |
| SLVT share | at most 32% | 12.8% | `signoff-r3` (`make targets`) |
| Macro power, workload | 3.0 mW a regfile, 2.0 mW a store | worst regfile 1.44 mW, worst store 0.48 mW (estimate) | `signoff-r3` (`make macro-power`) |
| Macro power, all-distinct stream | same | 6.13 mW a regfile (estimate): missed | `signoff-r3` (`make macro-power`) |
| Layers | M1 to M7 signal, M8 and M9 power | M2 to M7 used, straps on M8 and M9 | `route-n8-r3` |
| Bench coverage | 90% of lines and branches | pass | `signoff-r3` |
| Bench mutants | 85% of 30, 70% of 20 in control | pass | `signoff-r3` |

## What is closed and what is open

Closed: the specification and interface, the reference model and its
vectors, the two Murphi models, the RTL of every unit at 8 lanes, the
self-checking testbench (12 runs), the constraints of both modes, and the
flow from synthesis to GDS and hand-off views on the designed floorplan,
with scan chains stitched and the crossing skew matched. The RTL is frozen,
and the outline is fixed. Two full sign-off runs have been made on routed
designs. In the later one (`signoff-r3`), 25 checks pass, among them setup
and hold in both modes at every corner, routing, DRC, LVS, equivalence,
gate-level simulation and IR drop.

Open: the design is not signed off. `signoff-r3` still fails on 18 slew pins
and seven unbuffered `scan_out` ports. The flow now adds those port buffers
at stitching and repairs slew with a 15% margin after global route, which a
placement has confirmed for the buffers; no routed design has them yet. A
repair stage on the routed database was tried and stopped, because the
detailed router routed every net again (`closure-r2`). The all-distinct
context stream misses the macro power budget, which the Liberty's 1.345 pJ
per clock edge makes unreachable, and the final utilization is 0.2 points
under 56%. Every miss is listed in `signoff/pending`. The freeze ECO's RTL
change and tests are in `eco/` and pass on the patched RTL, and the change on
the routed database is not built. Known weaknesses of the verification are
listed in `doc/verification.rst`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the flow through global placement with its own checks, the floorplan check on a damaged configuration, and `signoff run --early` on the placed design |
| `make bench` | the testbench on the RTL through `signoff` |
| `make model` | the Murphi models (installs Debian's `rumur`) |
| `make cases` | regenerates the vectors in `tests/cases/` and the cost table ROM |
| `make place` | synthesis, floorplan and global placement into `build/porphyry/` |
| `make cts`, `make grt`, `make route`, `make gds`, `make views` | the later stages, each from the saved database of the one before |
| `make signoff` | rebuilds to GDS and views, then runs `signoff` on every check and the own checks; with `RECORD=1` it also writes `runs/signoff.csv` anew |
| `make own-checks` | the project's own checks: scan shift, four-state simulation, targets, macro power, crossing skew |
| `make picture` | the layout picture of the placed design |

CI runs `.ci/run`, which installs the Debian packages that it needs and runs
`make ci`.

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
