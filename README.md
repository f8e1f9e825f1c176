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

![Placed design](runs/place-n6-r1.png)

The picture shows the placed trial design (run `place-n6-r1`): the lane band
with six regfiles along the south edge, the spine, and the store band of six
columns of two stores.

## Targets and results

Figures are from the runs named in the last column, at commit `21e5842`.
Timing is at SS (0.63 V, 100 C) with 5% OCV, 30 ps setup and 8 ps hold
uncertainty. Figures that rest on the macros' typical-only views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bin throughput | 1 bin per lane per cycle | 1.000 (`bench_lane_bins_per_cycle`) | `make bench` |
| core_clk | 1.0 GHz | setup WNS +123 ps after placement, ideal clocks | `place-n6-r1` |
| Update loop | 50 ps left for the ECO qualifier | see runs/place-n6-r1.rst | `place-n6-r1` |
| Hold | clean at FF | -9 ps before any hold repair | `place-n6-r1` |
| Outline | 1.4:1 rectangle, 56% utilization | 164.75 x 117.72 um, 1.400:1, 56.3% | `place-n6-r1` |
| Instances | about 50,000 | 36,790 placed (before clock tree and hold repair) | `place-n6-r1` |
| Macros | 16 to 20 | 18 | `place-n6-r1` |
| Layers | M1 to M7 signal, M8 and M9 power | MAX_ROUTING_LAYER M7, straps on M8 and M9 | `place-n6-r1` |
| Bench mutants | 85% of 30, 70% of 20 in control | 90%, 100% | `make mutants` |
| Coverage | 90% of lines and branches | passed | `make mutants` |

## What is closed and what is open

Closed: the specification and interface, the reference model and its vectors,
the RTL of every unit at full size, the self-checking testbench (12 runs, all
passing), coverage and mutants, the two Murphi models, the constraints of both
modes, and the flow through global placement on the designed floorplan with
scan chains stitched.

Open: clock tree synthesis, routing, GDS and the full sign-off run, power and
IR drop, the hand-off views, and the freeze ECO. Until `signoff run` gives
SIGNOFF PASS the design is not signed off. Known weaknesses are listed in
`doc/verification.rst`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the flow through global placement with its own checks, the floorplan check on a damaged configuration, and `signoff run --early` on the placed design |
| `make bench` | the testbench on the RTL through `signoff` |
| `make model` | the Murphi models (installs Debian's `rumur`) |
| `make cases` | regenerates the vectors in `tests/cases/` and the cost table ROM |
| `make place` | synthesis, floorplan and global placement into `build/porphyry/` |
| `make picture` | the layout picture of the placed design |

CI runs `.ci/run`, which installs the Debian packages that it needs and runs
`make ci`.

The project needs the installed sign-off tool `signoff`, OpenROAD-flow-scripts
with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5,
KLayout and Python 3. `build/` holds every generated file and is not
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
