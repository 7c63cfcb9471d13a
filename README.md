# chiayi-dbe: dbe_slice

`dbe_slice` is one slice of the sideband-separating digital back end of a wideband submillimeter receiver. It corrects
the interleave errors of two 2 GS/s ADC streams, transforms both IFs with one 512-point FFT, separates the upper and
lower sidebands bin by bin and integrates their power, sending spectra over a 64-bit AXI4-Stream link. It is a flat
ASAP7 block of 226.96 x 151.20 um at 1.0 GHz (SS, 0.63 V, 100 C) with 78,430 placed cells and 16 SRAM macros.

![Floorplan: macros by role, their channels, the spare groups and the pins by edge](doc/floorplan.png)

## Releases

| release | release commit | layout built from | runs | state |
| --- | --- | --- | --- | --- |
| 2.0 | d52c6b8 | a08ff75 | sign-off run 28, release run 29 | signed off |
| 1.1 | d2cdff1 | 3cfa30c | sign-off runs 21 (1.0 layout) and 22 (ECO), release run 23 | signed off |
| 1.0 | bf3f334 | 34e0513 | sign-off run 18, release run 19 | signed off |

Releases are named by their commits. The commits between a layout's commit and its release commit change only
tests, documents and records, and so do those after d52c6b8. The figures below come from the layouts that these
commits built.

## Release 2.0

Release 2.0 is the next base-layer revision, which the chip takes at its next tape-out. Its function at the ports
is release 1.1's, and it keeps release 1.0's outline, pins and pin order, since the four slices keep their places at
the chip's top. What changed (runs/release20.rst):

* rtl/, tb/ and model/ hold release 1.1's sources, its patches applied. The ECO script and its configuration are no
  longer in the sources.
* Spare cell groups stand over the whole standard-cell area for a later change in metal alone: 93 groups of one
  scan flop, eight gates and a tie, 0.95% of the standard-cell area, every site within 18.6 um of a group
  (doc/plan.rst, Spare cells). Gates and ties are fixed and kept from repair. Each spare flop hangs on the
  clock leaf nearest to it and is stitched into that leaf's chain. `make handoff` lists them for the next change.
* The scan chains are grouped by root branch at placement and stitched again leaf by leaf after the clock tree,
  before its hold repair (doc/plan.rst, Scan). Four chains join two branches, each at one hop. Hold buffers on scan
  hops fell from 2,211 to 589, and in all from 4,940 to 3,738.
* The pins are fixed at release 1.0's places (flow/pin_places.tcl, written from the 1.0 floorplan), and each scan
  port stays on the clock tree that it had, so the views keep release 1.1's abstract and arcs.

`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of a08ff75 with an empty build folder built release
1.0's floorplan from its commit and release 2.0 to GDS, and gave **SIGNOFF PASS** (run 28), with the frozen check
holding pins, pin order and outline to release 1.0's. Every own check passed on the same layout. `make handoff`
built the views, whose abstract equals release 1.1's and whose Liberty arcs are the same (runs/release20.rst,
Views), and the release run gave **SIGNOFF PASS** (run 29, 30 checks passed, record 20 of 20).

### Rebuilding releases 1.0 and 1.1

Each release rebuilds from its own commit, in a checkout or a `git archive` of it, as `make release10-start` and
`make release11-views` do:

| release | commit | layout and views | sign-off runs |
| --- | --- | --- | --- |
| 1.0 | bf3f334 | `make final gds handoff` | 18, release run 19 |
| 1.1 | d2cdff1 | `make final gds eco`, then `make handoff` and `make handoff-eco` | 21 (1.0 layout), 22 (ECO), release run 23 |

The lock check of the sign-off command fails at both commits, because the locked sources are now release 1.1's RTL
and bench. A check there is run without the lock, by naming the other groups with `--only`.

## Targets

| target | limit | release 1.1, run 22 | release 2.0, run 28 |
| --- | --- | --- | --- |
| setup, both modes, SS/TT/FF, 5% OCV | slack >= 0 | +26.3 ps at SS, +294 ps at TT, +415 ps at FF (func); shift +6.32 ns | +25.4 ps at SS, +300 ps at TT, +407 ps at FF (func); shift +6.31 ns |
| hold, both modes, SS/TT/FF | slack >= 0 | +11.6 ps at FF, +19.2 ps at TT, +28.6 ps at SS | +11.8 ps at FF, +20.3 ps at TT, +34.9 ps at SS |
| throughput | 256 cycles per frame | 256 | 256 |
| hold buffers | <= 10% of standard-cell area | 3.30% (4,940 cells, 395.6 um2) | 2.52% (3,738 cells, 302.3 um2) |
| clock skew per domain | <= 80 ps | 70.0 ps core_clk, 74.0 ps scan_clk | 67.5 ps core_clk, 70.1 ps scan_clk |
| clock insertion delay | <= 350 ps | 288.4 ps (scan_clk, shift, SS) | 269.8 ps (scan_clk, shift, SS) |
| idle power | <= 15% of full-load standard-cell power | 5.8% (3.02 of 52.4 mW, estimate) | 5.7% (3.06 of 53.4 mW, estimate), no gated branch clocked |
| Vt mix | SLVT <= 28% of cells | 6.6% (5,172 of 78,736) | 8.8% (6,868 of 78,430) |
| outline | 3:2, wider than tall, 53% start, fixed at freeze | 226.96 x 151.20 um (frozen check) | 226.96 x 151.20 um, 55.0% after placement; pins and outline held by the frozen check |
| routing layers | signals on M1 to M7 | M2 to M7 | M2 to M7 |
| static IR drop | <= 2.5% per rail | 1.47% | 1.48% |
| DRC, LVS, router faults | none beyond a stock block | 0, LVS clean, 0 | 0, LVS clean, 0 |
| bench, coverage, mutants | pass, 90% lines and branches, 85% and 70% of mutants | pass, 99.2% and 99.2%, 28/30 and 17/20 | pass, 99.2% and 99.2%, 28/30 and 17/20 |
| gate simulation, equivalence, crossings | pass | pass | pass |
| scan shift, 16 chains | every chain | 16 of 16, 14,560 flops | 16 of 16, 14,653 flops (93 of them spares) |
| four-state reset, RTL and netlist | no unknown control output | 0 unknown | 0 unknown, and every STATUS read after a reset known |
| scan chains (release 2.0) | longest <= 1,070 flops, one branch change at most | longest 1,019 | longest 1,066, four chains with one branch change each |
| scan-hop hold buffers (release 2.0) | <= 1,100, fewer than 4,940 in all | 2,211 of 4,940 | 589 of 3,738 |
| spare cells (release 2.0) | every site within about 20 um, near 1% of the area | none | 93 groups, every site within 18.6 um, 0.95% |

Power figures rest on the SRAMs' typical-only views and are estimates. In the workload the block draws 122.2 mW at
the typical corner (release 1.1: 121.1 mW), of which about 69.6 mW is the macros.

## Open items

Nothing fails, and signoff/pending is empty. What the checks leave out is listed where it belongs:

* Five sign-off mutants survive the bench, the same five in releases 1.0, 1.1 and 2.0 (doc/verification.rst, with
  the reason for each). None falls in the overflow flag's logic, where nine planted faults are each caught by the
  bench instead (`make test-flag-faults`). IF-B's write clock gate left open changes nothing at the ports, and the
  idle-power check catches it on the layout.
* The bench aims a clear of the alarms at the cycle of a flagged header by delays taken from the RTL. At the ports
  alone that case cannot be told from a clear one cycle early (doc/verification.rst, Release 1.1).
* The SRAMs have typical-only views, so their timing, power and the static drop are estimates
  (doc/integration.rst, Not run).
* The cell count is 69,218 after synthesis, the size that the function needs with `T = 9` (doc/plan.rst, Size).
* Most hold buffers now sit at the SRAM input pins, which need 50 ps of hold at every corner (runs/release20.rst,
  Hold buffers).
* No metal change has been made with the spare cells yet. The hand-off lists their places, tie nets, clock leaves
  and scan neighbours.
* The longest scan chain grew from 1,019 to 1,066 flops, which lengthens the tester's shift by 5%.

## Hand-off

`make handoff` builds the views from the routed layout into build/handoff/: the database and DEF, GDS, LEF abstract,
netlist, SPEF, Liberty of each mode at SS, TT and FF, and a standalone SDC of each mode and corner. It also writes the
timing and power reports at the three corners, the comparison of each Liberty with the block's own port timing, the
hold buffers by cause, and the list of spare cells (instance, cell, place, clock leaf and scan neighbours).
`make compare-views` compares the views with release 1.1's (`RELEASE11_VIEWS`, built by `make release11-views`):
pins, outline and arcs must agree, and every arc's change is listed. doc/integration.rst gives what the top needs
from them, and runs/handoff.rst excerpts the reports.

## Documents

| document | content |
| --- | --- |
| [doc/plan.rst](doc/plan.rst) | the specification: structure, arithmetic, clocks, budgets, floorplan, power, scan, spare cells |
| [doc/interface.rst](doc/interface.rst) | ports, link packets, registers, and the outcome wherever requests meet |
| [doc/integration.rst](doc/integration.rst) | pins, supply, clocks, port budgets and margins, resets and scan for the top |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan, their fixes and the runs that cover them |
| [doc/verification.rst](doc/verification.rst) | reference model, bench runs, coverage and mutants |
| [doc/checks.rst](doc/checks.rst) | the project's own checks beyond the sign-off command |
| [runs/runs.rst](runs/runs.rst) | the table of layout runs and a record of each run that decided something |
| [runs/release20.rst](runs/release20.rst) | release 2.0: spare cells, chains by clock branch, figures against release 1.1 |
| [runs/eco.rst](runs/eco.rst) | the ECO of release 1.1: how it was built, its bounds, figures and views |
| [tools/README.rst](tools/README.rst) | tool versions and which tool runs each step |

The routed layout is drawn in [doc/layout.png](doc/layout.png).

## Layout of the repository

| folder | content |
| --- | --- |
| rtl/ | SystemVerilog, one module per file; rtl/macros/ holds our behavioural models of the three SRAM macros |
| model/ | bit-exact Python reference model and its tests; it writes the bench cases in tests/cases/ |
| tb/ | the top-level self-checking testbench (twelve runs) |
| tests/ | unit benches, bench cases, the faults planted in the overflow flag and the tests of our own checks |
| constraints/ | SDC of the functional and the shift mode |
| flow/ | layout scripts by stage, from floorplan to GDS, and the hand-off sessions |
| scripts/ | the project's own checks, pictures and small layout helpers |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | the sign-off configuration, the specification's limits and the open items |

## Building and testing

The flow needs the installed tools that tools/README.rst lists, the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, OpenROAD, KLayout, Python 3 with NumPy and pytest, and the sign-off command `signoff`.

| command | what it does |
| --- | --- |
| `make test` | the CI checks: model and unit tests, the sign-off function checks (bench, coverage, mutants), the flow through placement with its checks, equivalence of the placed netlist, and the early sign-off |
| `make final gds` | the layout from synthesis to the routed, filled database and the GDS |
| `make signoff` | release 1.0's floorplan from its commit (the start of the frozen check), release 2.0 to GDS, the whole sign-off and the project's own checks (`SIGNOFF_FLAGS=--record` or `--release` go to the command) |
| `make handoff` | the hand-off views and reports from the routed layout (run `make signoff` or `make gds` first) |
| `make compare-views` | the views against release 1.1's |
| `make own-checks` | the project's own checks on the latest layout |
| `make test-flag-faults` | the bench against the nine faults planted in the overflow flag |
| `make pictures` | doc/floorplan.png and doc/layout.png from the latest layout |

Build output goes to `build/`. A whole `make signoff` took 51 minutes on 8 threads (run 28), and
`make handoff` about 14 minutes.
