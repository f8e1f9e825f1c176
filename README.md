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

![Final layout of the base](runs/signoff-r9.png)

The picture shows the final layout of the base (`make picture
PICTURE=closure`, run `signoff-r9`; on the build of `signoff-r11` it gives
the same file byte for byte): the store band of six columns along the north edge, each an
entry store under a best store, the spine, and the lane band with eight
regfiles along the south edge, with fill cells in light blue, flops dark
blue and clock cells orange.

## Status

The current design, at commit `676cc0a`, is laid out and run through
sign-off in both revisions by one `make signoff RECORD=1` (runs
`signoff-r11` and `eco-r12`), in a build folder started empty on a newly
provisioned machine, whose base stages were built with the flow of
`1d88957`; `676cc0a` keeps that flow's layout files and changes the own
edge rules and the documents (`runs/signoff-r11.rst`). Both verdicts are
**SIGNOFF OPEN**: every sign-off check passes except the static drop at
full load, which misses 2% and is listed in `signoff/pending`. The design
is therefore not signed off, and no release was made of it: `signoff run
--release` allows nothing open, so it was not run.

| Revision | Sign-off | Open | Run | Commit of the figures |
|---|---|---|---|---|
| Base | **SIGNOFF OPEN**, 27 checks passed | `ir`: 2.82% on VDD, 2.76% on VSS at SS at full load | `signoff-r11` (figures equal to `signoff-r9`) | `676cc0a` |
| Freeze ECO | **SIGNOFF OPEN**, 27 checks passed | `ir`: 2.82% on VDD, 2.76% on VSS at SS at full load | `eco-r12` (figures equal to `eco-r11`) | `676cc0a` |

Over the whole die, M8 and M9 meet the 40 nm feature length, and M2, M8
and M9 meet the ASAP7 design rule manual's spacing at short edges (`make
edge-rules`), which sign-off's deck does not judge where one edge is long.
M1 and M3 have gaps at short edges, listed under Open.

This state mends the register block, whose access state machine kept a
core-side read that a core reset held off and made a write behind it wait
for the whole reset (`rtl/axi_regs.sv`, `eco/rtl.patch`,
`runs/core-reset-order.rst`); judges power and static drop at full load,
over the workload's longest stretch in which every lane accepts a bin in
every cycle (302 cycles), instead of over the whole workload; and runs the
four-state simulation on the ECO's patched RTL. Release 1.2, at commit
`b649b79`, is the last released state (`doc/release_notes.rst`); its drop
was judged over the whole workload.

In both revisions the own checks' targets miss the utilization, the
macro power misses on the all-distinct stream and the edge rules find gaps
on M1 and M3; these misses are listed in `signoff/pending`, so `make
signoff` ends with an error after both sign-offs. `doc/release_notes.rst` lists every open item.

No script or patch of an earlier ECO or metal change is left that the
current layout does not use: the closure stage and the freeze ECO in
`eco/` are both part of `make signoff`.

![Freeze ECO, new cells marked](runs/eco-r11.png)

The second picture shows the freeze ECO's final layout (`make eco-picture`,
run `eco-r11`; on the build of `eco-r12` it gives the same file byte for
byte) with its 149 new cells as magenta squares: the register
block's cells in the channel between the third and fourth store columns,
and, along the top of the lane band, the lanes-active decode, the FREEZE
group buffers and each lane's compare, flags and gates beside its regfile.

## Targets and results

Timing, power, drop and the routing, DRC and LVS results are sign-off's.
Timing is at SS (0.63 V, 100 C) with 5% OCV, 30 ps setup and 8 ps hold
uncertainty, with parasitics extracted from the routed layout. Power and
drop are at SS at full load, over the workload's 302-cycle stretch in which
every lane accepts a bin in every cycle (4352.5 to 4654.5 ns), fed at the
bump points of `signoff/porphyry_feed.toml`; the whole workload's power is
`make power-workload` and `make eco-power-workload`. Figures that rest on
the macros' typical-only views are estimates. The run table is
`runs/runs.csv`, and each run has a record beside it. The base's figures are
those of `signoff-r11` at `676cc0a`, byte for byte those of `signoff-r9`
at `f050924` (`runs/signoff.csv`); the ECO's are those of `eco-r12` at
`676cc0a` (`runs/signoff_eco.csv`); the edge rules' are those of the own
checks in the same runs (`runs/edges-r1.rst`).

| Target | Specification | Base (`signoff-r11`) | Freeze ECO (`eco-r12`) |
|---|---|---|---|
| Bin throughput | 1 bin per lane per cycle | 1.000 on every lane | 1.000 on every lane |
| core_clk setup | 1.0 GHz at SS | +30.4 ps (SS), +132.4 (TT), +181.9 (FF) | +4.3 ps (SS), +132.2 (TT), +182.0 (FF) |
| Hold, functional mode | clean at every corner | +36.7 ps (SS), +25.5 (TT), +13.3 (FF) | +28.4 ps (SS), +15.6 (TT), +6.5 (FF) |
| Hold, shift mode | clean at every corner | +36.9 ps (SS), +25.6 (TT), +13.3 (FF) | +28.4 ps (SS), +15.6 (TT), +6.5 (FF) |
| Slew, capacitance, fanout | Liberty and SDC limits | clean | clean |
| Port buffers | every port | clean | clean |
| Routing | clean | 0 router markers | clean in sign-off; 16 router markers of the clock's non-default spacing on the base's untouched trunks |
| DRC, LVS, equivalence | clean | clean (DRC beyond the kit's stock markers: 0, in 54 of 266 windows) | clean; equivalent to the resynthesized patched RTL |
| Edge rules over the whole die (own check) | the kit's rules | M2, M8, M9 clean; M3: 3 gaps of 20.0 to 24.0 nm against 25 nm; M1: 13,346 gaps: missed, see `signoff/pending` | the same M3 gaps; M1: 13,376 gaps: missed |
| Frozen base | ports, pins, outline, clock tree, placement, M8 and M9 | | unchanged; 21 new flops on existing clock leaves |
| Cells added, moved | at most 150, at most 400 | | 149 (21 flops), 0 |
| Port-register skew | 50 ps core_clk, 100 ps axi_clk | 19.4 ps core_clk at SS | 19.6 ps core_clk at SS |
| core_clk to axi_clk skew | within 30 ps at SS | +9.4 ps (`check-clock-skew`) | +8.9 ps (`make eco-clock-skew`) |
| Static IR drop | 2% per rail, at full load | VDD 2.82%, VSS 2.76% at SS (2.32% and 2.28% at TT): missed, see `signoff/pending` | 2.82% on VDD, 2.76% on VSS at SS at full load: missed |
| Power at full load | | 38.67 mW at SS, 20.18 mW of it in macros, 3.56 mW leakage; 41.53 mW at TT (estimates) | 38.72 mW at SS (estimate) |
| Power, whole workload | | 28.06 mW at SS, 12.31 mW of it in macros (estimate) | 28.10 mW at SS (estimate) |
| Outline | 1.4:1, 56% utilization, fixed at RTL freeze | core 182.358 x 130.410 um, die 184.518 x 132.570 um (24,461.6 um2) | the same |
| Utilization of the layout | 56% to 65% | 55.6%: below, see `signoff/pending` | 55.7%: below |
| Instances | about 50,000 | 51,887 with taps and macros, without 63,776 fill and decap cells | 52,036 |
| Macros | 16 to 20 | 20 (8 lanes) | 20 |
| SLVT share | at most 32% | 15.2% | 15.2% |
| Macro power, workload | 3.0 mW a regfile, 2.0 mW a store | worst regfile 1.44 mW, worst store 0.48 mW (estimate) | the same (`make eco-macro-power`) |
| Macro power, all-distinct stream | same | 6.13 mW a regfile as built, 6.12 mW at best (estimate): missed | 6.13 mW a regfile (estimate): missed |
| Layers | M1 to M7 signal, M8 and M9 power | M2 to M7 used, straps on M8 and M9 | the same |
| Wire | | 350,540 um, 545,276 vias | 354,995 um, 548,754 vias |
| Scan chains | flushed in simulation | 8 chains, longest 901 | 8 chains, longest 908 |
| Bench coverage | 90% of lines and branches | 98.1% lines, 98.1% branches | 99.1% lines, 98.3% branches |
| Bench mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 killed | 28 of 30, 19 of 20 killed (survivors as in `doc/verification.rst`) |

## What is closed and what is open

Closed at `676cc0a`: the specification and interface, the reference model
and its vectors, the two Murphi models, the RTL of every unit at 8 lanes
with the mended register block, the self-checking testbench (12 runs,
passing on both revisions' RTL, its core reset reads and writes failing on
the register block of `b649b79`, `runs/core-reset-order.rst`), the
constraints of both modes, and the flow from synthesis to GDS and hand-off
views on the designed floorplan, with scan chains stitched, the crossing
skew matched, a closure stage on the routed database and a power grid fed
at bumps whose M8 and M9 meet the feature length and short-edge rules over
the whole die. Both revisions pass every sign-off check but `ir`: setup and
hold in both modes at every corner, slew, routing, DRC, LVS, equivalence,
gate-level simulation and power at full load; the ECO also passes its
frozen-base check and its size goals. Both have their hand-off views built
by `make views`. Of the own checks, scan shift, the four-state simulation
(on the base's RTL, and on the ECO's patched RTL with `FREEZE` written and
the frozen group streamed), crossing skew, the SLVT share and the instance
count pass, on both revisions, and so do the edge rules on M2, M8 and M9.
The ten worst paths of each mode and corner
are in `runs/signoff-r9.rst` for the base (the same in `signoff-r11`) and
in `runs/eco-r11.rst` for the ECO (the same in `eco-r12`).

Open:

- Static drop at full load misses 2% in both revisions: 2.82% on VDD and
  2.76% on VSS at SS in the base (`signoff-r11`) and in the ECO
  (`eco-r12`), worst at the regfiles. No grid within M8 and M9 under the
  50 um bump array meets it (2.48% and 2.67% at best, `runs/grid-r2.rst`),
  and a grid on the signal layers would break the layer plan
  (`signoff/pending`).
- Utilization is 55.6% of the core in the base and 55.7% in the ECO,
  under the 56% that the frozen outline was computed for
  (`signoff/pending`).
- The all-distinct context stream misses the macro power budget in both
  revisions: 6.13 mW a regfile as built and 6.12 mW at best against
  3.0 mW, which the Liberty's 1.345 pJ per clock edge makes unreachable
  (`signoff/pending`, `runs/macro-power.rst`).
- The edge rules find three tip-to-side gaps on M3 of 20.0, 24.0 and
  24.0 nm against 25 nm in the base, where signal wires meet supply stack
  pads (the router keeps the technology LEF's 18 nm), the same three in the
  ECO; and on M1,
  13,346 gaps at short edges in the base (13,376 in the ECO), 12,636 of
  them at the router's V1 pads on the cells' pins and at the M1 rails, the
  rest between the kit's cells' own M1 (`signoff/pending`,
  `runs/edges-r1.rst`).
- Sign-off's DRC reads 54 of the die's 266 windows; only the edge rules'
  layers and rules were measured over the whole die.
- The ECO's sign-off reports `lock` as not applicable, since it runs in
  the patched copy; it includes the same locked limits, and the base's
  sign-off compared the lock.
- The figures that involve the macros (timing at SS and FF on their pins,
  power and IR drop) rest on their single typical Liberty view and are
  estimates.

Known weaknesses of the verification are listed in `doc/verification.rst`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the flow through global placement with its own checks (the edge rules of the supply grid among them), the floorplan check on a damaged configuration, the edge rules' self-test, and `signoff run --early` on the placed design |
| `make bench` | the testbench on the RTL through `signoff` |
| `make model` | the Murphi models (installs Debian's `rumur`) |
| `make cases` | regenerates the vectors in `tests/cases/` and the cost table ROM |
| `make place` | synthesis, floorplan and global placement into `build/porphyry/` |
| `make cts`, `make grt`, `make route`, `make gds` | the later stages, each from the saved database of the one before |
| `make views` | the hand-off views of both revisions: the base's (`make base-views`) and the freeze ECO's (`make eco-views`) |
| `make signoff` | rebuilds the base to GDS and views and runs `signoff` on every check, the typical-corner and whole-workload power, the own checks and the worst paths; beside it, builds the freeze ECO on the base's routed database, signs it off with its own checks and reports its worst paths; with `RECORD=1` both runs are recorded, and `runs/signoff.csv` and `runs/signoff_eco.csv` are written anew |
| `make closure` | the repair stage on the routed database (threshold-voltage swaps, and buffering with a routing round only where swaps do not suffice) |
| `make eco-gds`, `make eco-views`, `make eco-signoff` | the freeze ECO: patched RTL, resynthesis, netlist change on the routed base, routing round, GDS, views and its own sign-off (`signoff/porphyry_eco.toml`), then its scan shift, four-state simulation of the patched RTL (`make eco-four-state`), targets, crossing skew (`make eco-clock-skew`), macro power (`make eco-macro-power`) and the whole workload's power (`make eco-power-workload`) |
| `make eco-worst-paths` | the ten worst setup and hold paths of each mode and corner of the ECO |
| `make eco-picture` | the ECO's final layout with its new cells marked |
| `make power-typical`, `make power-workload`, `make worst-paths` | power and drop at TT beside sign-off's SS; power at SS over the whole workload beside sign-off's full-load window; the ten worst setup and hold paths of each mode and corner |
| `make release` | `signoff run --release` on both revisions |
| `make own-checks` | the project's own checks: scan shift, four-state simulation, targets, macro power, edge rules, crossing skew |
| `make edge-rules` | feature length and the gaps at short edges on M1, M2, M3, M8 and M9 over the whole die of the final GDS (`scripts/edge_rules.py`, rules of the ASAP7 design rule manual, Tables 3.12.1 and 3.18.1) |
| `make picture` | the layout picture of the placed design |

CI runs `.ci/run`, which installs the Debian packages that it needs and runs
`make ci`. `make ci` runs the function checks (lock, design, bench, coverage,
mutants on 6 threads) beside synthesis, floorplan and global placement, and
then, side by side, the checks of the placed design in both modes, the
floorplan check, the edge rules on the supply grid's M8 and M9, the
floorplan check on a damaged configuration, the edge rules' self-test on
damaged grids and `signoff run --early` on the placed design. From a clean checkout, with an
empty HOME, `.ci/run` took 21.5 minutes at commit `8fca27c`, 32 minutes at
commit `aa9502a`, where global placement alone took 8.6 minutes against 5.3,
25.5 minutes at commit `587f906`, 23.8 minutes at commit `3d7892f`, and
20.9 minutes at commit `c0d4a43`, which runs the placed design's checks side
by side instead of one after another (about 3 minutes saved), with another
flow run's placement and clock tree beside it on the machine, and 19.0
minutes (1,141 s) at commit `e74a462`, within the 20 minutes aimed at.
At commit `84ac302` it took 25.2 minutes, with a full flow run on 8
threads beside it on the machine, and at commit `f050924` 9.9 minutes
(595 s) on a newly provisioned machine, beside the detailed routing of a
full flow run on 8 threads, at commit `803245a` 10.6 minutes (634 s)
with no other run on the machine, and at commit `676cc0a` 12.8 minutes
(768 s), at lowered priority beside the ECO's routing round on 8 threads. No check was dropped to shorten it.

The project needs the installed sign-off tool `signoff`, OpenROAD-flow-scripts
with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout, Python 3 and a Python with the `klayout` module
(`PYTHON_EXE`, by default `/opt/eda/bin/python3`), and Debian's `rumur` for
the models. `build/` holds every generated file and is not committed.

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
