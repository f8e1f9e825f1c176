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

![Design after global route](runs/grt-n8-r2.png)

The picture shows the design after the clock tree and global route on the
frozen outline (run `grt-n8-r2`): the lane band with eight regfiles along the
south edge, the spine, and the store band of six columns of two stores. Flops
are dark blue, other cells light blue, clock cells orange and soft blockages
hatched.

## Targets and results

Figures are from the runs named in the last column; the run table is
`runs/runs.csv` and each run has a record beside it. The flow figures of
`grt-n8-r2` come from commit `3b809a8`, the others from the commits that the
run table names, and the verification figures from commit `f0d3094`. Timing
is at SS (0.63 V, 100 C) with 5% OCV, 30 ps setup and 8 ps hold uncertainty,
from the flow's own reports with estimated parasitics, not from sign-off.
Figures that rest on the macros' typical-only views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bin throughput | 1 bin per lane per cycle | 1.000 on every lane (`bench_lane_bins_per_cycle`) | `make bench` |
| core_clk | 1.0 GHz | setup WNS +2.0 ps, TNS 0 (worst path from the free `scan_en`; +34.0 ps in `grt-n8-r1`) | `grt-n8-r2` |
| Update loop | 50 ps left for the ECO qualifier | 245.7 ps at placement | `place-n8-r1` |
| Hold | clean at FF | +18.7 ps (20 ps margin kept) | `grt-n8-r2` |
| core_clk to axi_clk skew | within 30 ps at SS | -10.6 ps (placement parasitics) | `grt-n8-r2` |
| Outline | 1.4:1, 56% utilization, fixed at RTL freeze | frozen: core 182.358 x 130.410 um, die 184.518 x 132.570 um (24,462 um2) | `freeze` |
| Utilization of the layout | 56% | 55.8% at global route | `grt-n8-r2` |
| Instances | about 50,000 | 52,599 at global route | `grt-n8-r2` |
| Macros | 16 to 20 | 20 (8 lanes) | `lane-count` |
| Global route | no overflow | 0 overflow | `grt-n8-r2` |
| SLVT share | at most 32% | 14.0% at placement | `make targets` on `place-n8-r1` |
| Macro power, workload | 3.0 mW a regfile, 2.0 mW a store | worst regfile 1.44 mW, worst store 0.48 mW (estimate) | `make macro-power` |
| Macro power, all-distinct stream | same | 6.12 to 6.13 mW a regfile (estimate): missed | `make macro-power` |
| Layers | M1 to M7 signal, M8 and M9 power | MAX_ROUTING_LAYER M7, straps on M8 and M9 | `grt-n8-r2` |
| Bench coverage | 90% of lines and branches | 97.5% and 97.8% | `make mutants` |
| Bench mutants | 85% of 30, 70% of 20 in control | 90% and 100% | `make mutants` |

## What is closed and what is open

Closed: the specification and interface, the reference model and its
vectors, the two Murphi models, the RTL of every unit at 8 lanes, the
self-checking testbench (12 runs, all passing), coverage and mutants, the
constraints of both modes, and the flow through placement, clock trees and
global route on the designed floorplan, with scan chains stitched and the
crossing skew matched. The RTL is frozen, and the outline is fixed from the
first routed design.

Open: detailed routing has not been finished on any database (its first
passes take about 20 minutes each on 8 threads, and the one run that was
started was stopped in its fourth pass), so there is no GDS, no hand-off
views and no full sign-off run. The design is not signed off. The all-distinct-context
stream misses the macro power budget, which the Liberty's 1.345 pJ per clock
edge makes unreachable; it stands in `signoff/pending`. The freeze ECO is not
built. Known weaknesses of the verification are listed in
`doc/verification.rst`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the flow through global placement with its own checks, the floorplan check on a damaged configuration, and `signoff run --early` on the placed design |
| `make bench` | the testbench on the RTL through `signoff` |
| `make model` | the Murphi models (installs Debian's `rumur`) |
| `make cases` | regenerates the vectors in `tests/cases/` and the cost table ROM |
| `make place` | synthesis, floorplan and global placement into `build/porphyry/` |
| `make cts`, `make grt`, `make route`, `make gds`, `make views` | the later stages, each from the saved database of the one before |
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
