# chiayi-dbe: dbe_slice

`dbe_slice` is one slice of the sideband-separating digital back end of a wideband submillimeter receiver. It corrects
the interleave errors of two 2 GS/s ADC streams, transforms both IFs with one 512-point FFT, separates the upper and
lower sidebands bin by bin and integrates their power, sending spectra over a 64-bit AXI4-Stream link. It is a flat
ASAP7 block of 226.96 x 151.20 um at 1.0 GHz (SS, 0.63 V, 100 C) with 78,736 placed cells and 16 SRAM macros.

![Floorplan: macros by role, their channels and the pins by edge](doc/floorplan.png)

## Releases

| release | release commit | layout built from | runs | state |
| --- | --- | --- | --- | --- |
| 1.1 | d2cdff1 | 3cfa30c | sign-off runs 21 (1.0 layout) and 22 (ECO), release run 23 | signed off |
| 1.0 | bf3f334 | 34e0513 | sign-off run 18, release run 19 | signed off |

Releases are named by their commits: a tag does not travel with the branch that lands, and the `v1.0` that earlier
notes named is not in this repository. The commits between a layout's commit and its release commit change only
documents and records, and so do those after d2cdff1.

## Release 1.1

Release 1.1 adds STATUS bit 11, **overflow seen**: it is set by every spectrum header formed with the overflow flag,
holds until the alarms are cleared or the core is reset, and lets a host that polls STATUS see a saturated spectrum
(doc/interface.rst, Registers). Nothing else changes at the ports. The change is an ECO on the routed database of
release 1.0 (runs/eco.rst):

* rtl/, tb/ and model/ stay at release 1.0, and `make final gds` still builds the 1.0 layout from them. The RTL,
  bench and model changes are patches in eco/, which `make eco-sources` applies to a copy in build/eco/src.
* eco/overflow_status.tcl adds 9 cells to the 1.0 database beside the logic they join and routes the touched nets
  incrementally. No cell of release 1.0 moves, goes or is resized. The flag takes the clock leaf of its nearest
  neighbour and joins that neighbour's scan chain.
* signoff/dbe_slice_eco.toml judges the ECO with the same limits, a frozen table against the 1.0 layout (pins, pin
  order, outline, placement and the clock tree, the new flag its one exception) and goals derived from the patched
  synthesis: at most 13 cells added and 35 nets rerouted, none moved or removed. The ECO added 9 and rerouted 28.

`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of 3cfa30c with an empty build folder rebuilt the 1.0
layout and the ECO and gave **SIGNOFF PASS** on both configurations (runs 21 and 22), and every own check passed on
both layouts, as did the equivalence check of the ECO netlist against the patched RTL. `make handoff-eco` built the
views of release 1.1, and the release run of the ECO configuration (run 23) gave **SIGNOFF PASS**. The 1.0 layout
that the checkout rebuilds has run 18's figures: recorded again in run 21, they equal the record of run 18.

## Targets

| target | limit | release 1.0, run 18 | release 1.1, run 22 |
| --- | --- | --- | --- |
| setup, both modes, SS/TT/FF, 5% OCV | slack >= 0 | +26.3 ps at SS, +294 ps at TT, +415 ps at FF (func); shift +6.32 ns | +26.3 ps at SS, +294 ps at TT, +415 ps at FF (func); shift +6.32 ns |
| hold, both modes, SS/TT/FF | slack >= 0 | +11.6 ps at FF, +19.2 ps at TT, +28.6 ps at SS | +11.6 ps at FF, +19.2 ps at TT, +28.6 ps at SS |
| throughput | 256 cycles per frame | 256 | 256 |
| hold buffers | <= 10% of standard-cell area | 3.30% (4,940 cells, 395.6 um2) | 3.30% (4,940 cells, 395.6 um2) |
| clock skew per domain | <= 80 ps | 70.0 ps core_clk, 74.0 ps scan_clk | 70.0 ps core_clk, 74.0 ps scan_clk |
| clock insertion delay | <= 350 ps | 288.4 ps (scan_clk, shift, SS) | 288.4 ps |
| idle power | <= 15% of full-load standard-cell power | 5.8% (3.02 of 52.4 mW, estimate), no gated branch clocked | 5.8%, no gated branch clocked |
| Vt mix | SLVT <= 28% of cells | 6.6% (5,172 of 78,727) | 6.6% (5,172 of 78,736) |
| outline | 3:2, wider than tall, 53% start, fixed at freeze | 226.96 x 151.20 um, 54.8% after placement | the same outline, pins and placement (frozen check) |
| routing layers | signals on M1 to M7 | M2 to M7 | M2 to M7 |
| static IR drop | <= 2.5% per rail | 1.47% | 1.47% |
| DRC, LVS, router faults | none beyond a stock block | 0, LVS clean, 0 | 0, LVS clean, 0 |
| bench, coverage, mutants | pass, 90% lines and branches, 85% and 70% of mutants | pass, 99.2% and 99.2%, 28/30 and 17/20 | pass, 99.2% and 99.2%, 28/30 and 17/20 |
| gate simulation, equivalence, crossings | pass | pass | pass, and the ECO netlist equals the patched RTL |
| scan shift, 16 chains | every chain | 16 of 16, 14,559 flops | 16 of 16, 14,560 flops |
| four-state reset, RTL and netlist | no unknown control output | 0 unknown | 0 unknown, and every STATUS read after a reset known |
| ECO (release 1.1 only) | no start cell moved or removed; cells and nets within the patched synthesis' cones | | 0 moved, 0 removed, 9 of 13 cells, 28 of 35 nets |

Power figures rest on the SRAMs' typical-only views and are estimates. In the workload the block draws 121.1 mW at
the typical corner in both releases, of which about 69.6 mW is the macros.

## Open items

Nothing fails, and signoff/pending is empty. What the checks leave out is listed where it belongs:

* Five sign-off mutants survive the bench in both releases (doc/verification.rst, with the reason for each). The
  mutant draw of release 1.1 is that of release 1.0, so none falls in the new logic; nine planted faults in it are
  each caught by the bench instead. IF-B's write clock gate left open changes nothing at the ports, and the
  idle-power check catches it on the layout.
* The bench aims a clear of the alarms at the cycle of a flagged header by delays taken from the RTL. At the ports
  alone that case cannot be told from a clear one cycle early (doc/verification.rst, Release 1.1).
* The Liberty views of release 1.1 differ from 1.0's by up to 1.08 ps on the link outputs, which the ECO does not
  touch. A new net of the ECO runs beside two of their wires and adds coupling (runs/eco.rst, Why the link outputs
  moved).
* The SRAMs have typical-only views, so their timing, power and the static drop are estimates
  (doc/integration.rst, Not run).
* The cell count is 69,655 after synthesis, the size that the function needs with `T = 9` (doc/plan.rst, Size).
* 44.6% of the hold buffers sit on scan hops, most of them on hops between root branches or between leaf nets of
  one branch. runs/scan_hops.rst gives the chain order that would remove most of them in the next layout.

## Hand-off

`make handoff` builds the views from the routed layout into build/handoff/: the database and DEF, GDS, LEF abstract,
netlist, SPEF, Liberty of each mode at SS, TT and FF, and a standalone SDC of each mode and corner. It also writes the
timing and power reports at the three corners, the comparison of each Liberty with the block's own port timing, and
the hold buffers by cause. doc/integration.rst gives what the top needs from them, and runs/handoff.rst excerpts the
reports of release 1.0. `make handoff-eco` builds the same views of release 1.1 from the ECO database into
build/handoff_eco/ and compares its abstract and Liberty with release 1.0's: the abstract is the same, so the top
keeps its placement and routing of the block (runs/eco.rst, Views).

## Documents

| document | content |
| --- | --- |
| [doc/plan.rst](doc/plan.rst) | the specification: structure, arithmetic, clocks, budgets, floorplan, power, scan |
| [doc/interface.rst](doc/interface.rst) | ports, link packets, registers, and the outcome wherever requests meet |
| [doc/integration.rst](doc/integration.rst) | pins, supply, clocks, port budgets and margins, resets and scan for the top |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan, their fixes and the runs that cover them |
| [doc/verification.rst](doc/verification.rst) | reference model, bench runs, coverage and mutants |
| [doc/checks.rst](doc/checks.rst) | the project's own checks beyond the sign-off command |
| [runs/runs.rst](runs/runs.rst) | the table of layout runs and a record of each run that decided something |
| [runs/eco.rst](runs/eco.rst) | the ECO of release 1.1: how it is built, its bounds, figures and views |
| [tools/README.rst](tools/README.rst) | tool versions and which tool runs each step |

The routed layout is drawn in [doc/layout.png](doc/layout.png).

## Layout of the repository

| folder | content |
| --- | --- |
| rtl/ | SystemVerilog, one module per file; rtl/macros/ holds our behavioural models of the three SRAM macros |
| model/ | bit-exact Python reference model and its tests; it writes the bench cases in tests/cases/ |
| tb/ | the top-level self-checking testbench (twelve runs) |
| eco/ | release 1.1: patches of the RTL, bench and model, the ECO script and the ECO's design description |
| tests/ | unit benches, bench cases and the tests of our own checks |
| constraints/ | SDC of the functional and the shift mode |
| flow/ | layout scripts by stage, from floorplan to GDS, and the hand-off sessions |
| scripts/ | the project's own checks, pictures and small layout helpers |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configurations of release 1.0 and of the ECO, the specification's limits and the open items |

## Building and testing

The flow needs the installed tools that tools/README.rst lists, the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, OpenROAD, KLayout, Python 3 with NumPy and pytest, and the sign-off command `signoff`.

| command | what it does |
| --- | --- |
| `make test` | the CI checks: model and unit tests, the sign-off function checks (bench, coverage, mutants), the model tests and bench of release 1.1, the flow through placement with its checks, equivalence of the placed netlist, and the early sign-off |
| `make final gds` | the layout from synthesis to the routed, filled database and the GDS |
| `make signoff` | rebuilds release 1.0 to GDS and the ECO of release 1.1 from a clean checkout, and runs the whole sign-off and the project's own checks on both layouts, and the equivalence of the ECO netlist (`SIGNOFF_FLAGS=--record` or `--release` go to the command) |
| `make eco` | the ECO of release 1.1 on the routed 1.0 database, its GDS and the synthesis of the patched RTL |
| `make eco-function` | the sign-off function checks of release 1.1, mutants included |
| `make handoff` | the hand-off views and reports from the routed layout (run `make signoff` or `make gds` first) |
| `make handoff-eco` | the views and reports of release 1.1 from the ECO layout, compared with release 1.0's (run `make handoff` first) |
| `make own-checks` | the project's own checks on the latest layout; `make own-checks-eco` on the ECO layout |
| `make pictures` | doc/floorplan.png and doc/layout.png from the latest layout |

Build output goes to `build/`. A whole `make signoff`, both releases, took 104 minutes on 8 threads (runs 21 and 22),
and `make handoff` and `make handoff-eco` about 20 minutes each.
