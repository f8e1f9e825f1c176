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

The picture shows the routed base of run `route-n8-r5` (`make picture
PICTURE=route` on the build of `signoff-r8` wrote it again byte for byte): the store band of six
columns along the north edge, each an entry store under a best store, the
spine, and the lane band with eight regfiles along the south edge, with fill
cells in light blue, flops dark blue and clock cells orange.

## Status

The current design is not signed off. It mends the register block, whose
access state machine kept a core-side read that a core reset held off and
made a write behind it wait for the whole reset (`rtl/axi_regs.sv`, with
`eco/rtl.patch` regenerated for the ECO revision), and both sign-offs now
judge power and static drop at full load, over the workload's longest
stretch in which every lane accepts a bin in every cycle. The base with
the mended RTL was routed with no marker (run `route-n8-r6` at commit
`cea9a63`), but the routing round of its closure stage did not converge
and was stopped, so neither revision of the current design has GDS, views
or a sign-off verdict. On that routed database, before closure, the static
drop at full load is 2.82% on VDD and 2.76% on VSS at SS against 2%
(38.67 mW, run `grid-r2`), which is listed in `signoff/pending` for both
revisions.

The figures below are those of the last signed-off state, commit
`b649b79`, with the register block before the mend and power judged over
the whole workload. One `make signoff RECORD=1` in a fresh clone at that
commit rebuilt both revisions from an empty build folder and signed them
off (runs `signoff-r8` and `eco-r9`), and `signoff run --release` passed on
both (run `release-r5`).

| Revision | Sign-off | Release bars | Run | Commit of the figures |
|---|---|---|---|---|
| Base | **SIGNOFF PASS**, 28 checks passed | **SIGNOFF PASS**, 29 checks (`release-r5`) | `signoff-r8` | `b649b79`, before the mend |
| Freeze ECO | **SIGNOFF PASS**, 28 checks passed | **SIGNOFF PASS**, 29 checks (`release-r5`) | `eco-r9` | `b649b79`, before the mend |

Release 1.2 of both revisions is this state, at commit `b649b79`
(`doc/release_notes.rst`). In both revisions the own checks' targets miss
the utilization and the macro power misses on the all-distinct stream; both
misses are listed in `signoff/pending`, so `make signoff` ends with an error
after both sign-offs pass. `doc/release_notes.rst` lists every open item.

![Freeze ECO, new cells marked](runs/eco-r8.png)

The second picture shows the freeze ECO's final layout (`make eco-picture`,
run `eco-r8`) with its 141 new cells as magenta squares: the register
block's cells below the store band, one decode cell at the north edge, the
lanes-active decode beside the lanes' state flops where the spine meets the
lane band, and each lane's compare, flags and gates beside its regfile
(`make eco-picture` on the build of `eco-r9` wrote it again byte for byte).

## Targets and results

Timing, power, drop and the routing, DRC and LVS results are sign-off's.
Timing is at SS (0.63 V, 100 C) with 5% OCV, 30 ps setup and 8 ps hold
uncertainty, with parasitics extracted from the routed layout. Power and
drop are at SS, fed at the bump points of `signoff/porphyry_feed.toml`, on
the whole workload at `b649b79` and at full load in the current sign-off
configuration. Figures that rest on the macros'
typical-only views are estimates. The run table is `runs/runs.csv`, and
each run has a record beside it. The base's figures are those of
`signoff-r8` at `b649b79`, byte for byte those of `signoff-r5` to
`signoff-r7` (`runs/signoff.csv`); the ECO's are those of `eco-r9` at
`b649b79`, byte for byte those of `eco-r8` (`runs/signoff_eco.csv`).

| Target | Specification | Base (`signoff-r8`) | Freeze ECO (`eco-r9`) |
|---|---|---|---|
| Bin throughput | 1 bin per lane per cycle | 1.000 on every lane | 1.000 on every lane |
| core_clk setup | 1.0 GHz at SS | +28.2 ps (SS), +170.4 (TT), +234.1 (FF) | +29.0 ps (SS), +170.6 (TT), +234.1 (FF) |
| Hold, functional mode | clean at every corner | +39.2 ps (SS), +26.3 (TT), +14.8 (FF) | +40.7 ps (SS), +24.9 (TT), +14.9 (FF) |
| Hold, shift mode | clean at every corner | +39.8 ps (SS), +22.6 (TT), +11.5 (FF) | +40.8 ps (SS), +24.9 (TT), +14.9 (FF) |
| Slew, capacitance, fanout | Liberty and SDC limits | clean | clean |
| Port buffers | every port | clean | clean |
| Routing | clean | 0 router markers | clean in sign-off; 19 router markers of the clock's non-default spacing on the base's untouched trunks |
| DRC, LVS, equivalence | clean | clean (DRC beyond the kit's stock markers: 0) | clean; equivalent to the resynthesized patched RTL |
| Frozen base | ports, pins, outline, clock tree, placement, M8 and M9 | | unchanged; 21 new flops on existing clock leaves |
| Cells added, moved | at most 150, at most 400 | | 141 (21 flops), 0 |
| Port-register skew | 50 ps core_clk, 100 ps axi_clk | 17.6 ps core_clk at SS | 17.4 ps core_clk at SS |
| core_clk to axi_clk skew | within 30 ps at SS | +6.5 ps (`check-clock-skew`) | +5.5 ps (`make eco-clock-skew`) |
| Static IR drop | 2% per rail | VDD 1.41%, VSS 1.57% at SS on the whole workload; 1.37% and 1.46% at TT. At full load on the mended base (`grid-r2`, before closure): VDD 2.82%, VSS 2.76% at SS, missed, see `signoff/pending` | VDD 1.42%, VSS 1.57% at SS on the whole workload; full load not run |
| Power | | 26.46 mW on the whole workload at SS, 11.25 mW of it in macros, 3.41 mW leakage; 28.92 mW at TT (estimates). At full load on the mended base (`grid-r2`): 38.67 mW at SS, 18.6 mW of it in the regfiles; 28.06 mW on its whole workload | 26.50 mW at SS on the whole workload (estimate) |
| Outline | 1.4:1, 56% utilization, fixed at RTL freeze | core 182.358 x 130.410 um, die 184.518 x 132.570 um (24,461.6 um2) | the same |
| Utilization of the layout | 56% to 65% | 55.8%: below, see `signoff/pending` | 55.9%: below |
| Instances | about 50,000 | 52,783 with taps and macros, without 64,296 fill and decap cells | 52,924 |
| Macros | 16 to 20 | 20 (8 lanes) | 20 |
| SLVT share | at most 32% | 12.8% | 12.7% |
| Macro power, workload | 3.0 mW a regfile, 2.0 mW a store | worst regfile 1.44 mW, worst store 0.48 mW (estimate) | the same (`make eco-macro-power`) |
| Macro power, all-distinct stream | same | 6.13 mW a regfile as built, 6.12 mW at best (estimate): missed | 6.13 mW a regfile (estimate): missed |
| Layers | M1 to M7 signal, M8 and M9 power | M2 to M7 used, straps on M8 and M9 | the same |
| Wire | | 353,065 um, 551,335 vias | 357,271 um, 554,761 vias |
| Scan chains | flushed in simulation | 8 chains, longest 901 | 8 chains, longest 908 |
| Bench coverage | 90% of lines and branches | pass | 98.5% lines, 98.1% branches |
| Bench mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 killed | 29 of 30, 19 of 20 killed in `eco-r9` (28 of 30 in `eco-r8`; two mutants' proofs decide in time in some runs only, `runs/eco-r7.rst`) |

## What is closed and what is open

Closed at the current commit: the specification and interface, the
reference model and its vectors, the two Murphi models, the RTL of every
unit at 8 lanes with the mended register block, the self-checking testbench
(12 runs, passing on both revisions' RTL, its core reset reads and writes
failing on the register block of `b649b79`, `runs/core-reset-order.rst`),
and the four-state simulation of the ECO's patched RTL with `FREEZE` written
and the frozen group streamed, which `make eco-signoff` now runs (passed,
1,095 cycles with no unknown control output). Closed at `b649b79`, before
the mend: the constraints of both modes, and the
flow from synthesis to GDS and hand-off views on the designed floorplan, with
scan chains stitched, the crossing skew matched, a closure stage on the
routed database and a power grid fed at bumps. Both revisions pass sign-off
from one `make signoff`: setup and hold in both modes at every corner,
slew, routing, DRC, LVS, equivalence, gate-level simulation and IR drop;
the ECO also passes its frozen-base check and its size goals. Both have
their hand-off views built by `make views`. Of the own checks, scan shift,
crossing skew, the SLVT share and the instance count pass on both
revisions, and the four-state simulation on the base (at `b649b79` it was
not run on the ECO's RTL). The ten worst paths of each mode and corner are in
`runs/signoff-r5.rst` for the base (`signoff-r7` and `signoff-r8` printed
them again line for line) and in `runs/eco-r8.rst` for the ECO (`eco-r9`
printed them again line for line). Both revisions were rebuilt from an
empty build folder at one commit and passed their release bars there
(`signoff-r8`, `eco-r9`, `release-r5` at `b649b79`).

Open:

- The current design, with the mended register block, is not signed off:
  the closure stage's routing round of its base left markers and was
  stopped (`runs/route-n8-r6.rst`), so it has no GDS, views, sign-off or
  release run in either revision. The figures above are those of
  `b649b79`.
- Static drop at full load misses 2%: 2.82% on VDD and 2.76% on VSS at SS
  on the mended base's routed database before closure, worst at the
  regfiles, and no grid within M8 and M9 under the 50 um bump array meets
  it (2.48% and 2.67% at best, `runs/grid-r2.rst`, `signoff/pending`). The
  ECO's drop at full load was not run.
- Utilization is 55.8% of the core in the base and 55.9% in the ECO, under
  the 56% that the frozen outline was computed for (`signoff/pending`).
- The all-distinct context stream misses the macro power budget in both
  revisions: 6.13 mW a regfile as built and 6.12 mW at best against
  3.0 mW, which the Liberty's 1.345 pJ per clock edge makes unreachable
  (`signoff/pending`, `runs/macro-power.rst`).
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
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the flow through global placement with its own checks, the floorplan check on a damaged configuration, and `signoff run --early` on the placed design |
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
| `make own-checks` | the project's own checks: scan shift, four-state simulation, targets, macro power, crossing skew |
| `make picture` | the layout picture of the placed design |

CI runs `.ci/run`, which installs the Debian packages that it needs and runs
`make ci`. `make ci` runs the function checks (lock, design, bench, coverage,
mutants on 6 threads) beside synthesis, floorplan and global placement, and
then, side by side, the checks of the placed design in both modes, the
floorplan check, the floorplan check on a damaged configuration and
`signoff run --early` on the placed design. From a clean checkout, with an
empty HOME, `.ci/run` took 21.5 minutes at commit `8fca27c`, 32 minutes at
commit `aa9502a`, where global placement alone took 8.6 minutes against 5.3,
25.5 minutes at commit `587f906`, 23.8 minutes at commit `3d7892f`, and
20.9 minutes at commit `c0d4a43`, which runs the placed design's checks side
by side instead of one after another (about 3 minutes saved), with another
flow run's placement and clock tree beside it on the machine, and 19.0
minutes (1,141 s) at commit `e74a462`, within the 20 minutes aimed at.
At commit `84ac302` it took 25.2 minutes, with a full flow run on 8
threads beside it on the machine. No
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
