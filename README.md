# chiayi-dbe: dbe_slice

`dbe_slice` is one slice of the sideband-separating digital back end of a wideband submillimeter receiver. It corrects
the interleave errors of two 2 GS/s ADC streams, transforms both IFs with one 512-point FFT, separates the upper and
lower sidebands bin by bin and integrates their power, sending spectra over a 64-bit AXI4-Stream link. It is a flat
ASAP7 block of 226.96 x 151.20 um at 1.0 GHz (SS, 0.63 V, 100 C) with 78,430 placed cells and 16 SRAM macros.
From release 3.0 the same die is also binned at a 1.1 GHz grade (core_clk 0.909 ns, ADC clocks 1.818 ns), for ADCs
that sample at 2.2 GS/s.

![Floorplan: macros by role, their channels, the spare groups and the pins by edge](doc/floorplan.png)

## Releases

| release | release commit | layout built from | runs | state |
| --- | --- | --- | --- | --- |
| head | | | runs 34 to 39 (measurements) | between releases: release 2.1's function, the bench of both grades; the 1.1 GHz grade open |
| 2.1 | 58d7bd9 | 7fe8f41 (metal change on 2.0 as a08ff75 builds it) | sign-off runs 31 (2.0) and 32 (2.1), release run 33 | signed off |
| 2.0 | d52c6b8 | a08ff75 | sign-off run 28, release run 29 | signed off |
| 1.1 | d2cdff1 | 3cfa30c | sign-off runs 21 (1.0 layout) and 22 (ECO), release run 23 | signed off |
| 1.0 | bf3f334 | 34e0513 | sign-off run 18, release run 19 | signed off |

Releases are named by their commits. The commits between a layout's commit and its release commit change only
tests, documents, records and the hand-off's reports. The release figures below come from the layouts that these
commits built. Release 2.1 is the latest signed off.

## The head: the bench for two speed grades

The head is between releases. It holds release 2.1's function and prepares release 3.0, the 1.1 GHz grade. Closed
so far:

* rtl/, tb/ and model/ hold release 2.1's sources, its three patches applied, and the bench cases written again by
  the model equal release 2.1's. The metal-change stage, its configuration and its checks left the sources, and
  release 2.1 rebuilds from its commit (Rebuilding releases, below). The lock check passes on the head.
* Each grade has its configuration: signoff/dbe_slice.toml with the standard limits and signoff/dbe_slice_1100.toml
  with the 1.1 GHz limits, both including signoff/implementation.toml, and design.json and design_1100.json, which
  give the bench the grade's clocks. constraints/func.sdc takes the core and ADC periods from variables that
  constraints/grade_1100.sdc sets, so that the crossing and core reset bounds are one core period and the ADC reset
  bounds one ADC period at each grade (doc/plan.rst, Speed grades). `make test` holds both grades' constraints to
  those bounds and runs the early sign-off under both.
* The bench passes all twelve runs at both grades. It derives the drop window, the aim of its clears and drops, the
  frame and sample-stamp arithmetic and its waits for spectra from the periods, and takes the design's latencies that it aims at from tests/cases/latency/latency.svh, which scripts/bench_latency.py writes
  from rtl/. At 1.1 GHz it expects the drop of a 7-frame short integration after a full one, its count and STATUS
  bit 12, where the same stimulus is sent at 1.0 GHz (`scan_end`). Why ten runs failed at 0.909 ns before, and the
  fixes, are in runs/bench_grades.rst, and the counts of compared words, fields and flags per run, none lower at
  1.0 ns, in doc/verification.rst (Speed grades).
* The planted faults of STATUS bits 11 and 12 (15) are caught at both grades, and the saturated dropped-count run
  passes at both (`make drop-count`).
* Release 2.1's RTL was synthesized, placed and routed at both grades (runs/grade1100_placement.rst, runs 34 to 39).
  Built with the 1.1 GHz constraints it meets 909 ps with no pipeline register: the sign-off slack check gives
  +21.0 ps setup and +11.9 ps hold (run 38), against 466 endpoints within 50 ps at placement. The layout built with
  the standard constraints misses 909 ps by 60.6 ps over 693 endpoints (run 39), 626 of the 849 routed misses on
  feed-forward paths and 163 inside loops.

Figures of the head, on commit 117e8c6 unless named:

| check | standard grade | 1.1 GHz grade |
| --- | --- | --- |
| lock, design, bench (`signoff run --only`) | pass, 12 runs | pass, 12 runs |
| coverage, mutants (e4e5e15; passed again in CI on dd05c9d) | 99.18% lines and branches; 28/30 and 17/20, the same five survivors | not run |
| planted faults, bits 11 and 12 (e4e5e15) | 9 of 9 and 6 of 6 caught | 9 of 9 and 6 of 6 caught |
| saturated dropped count (e4e5e15) | pass, 65,535 | pass, 65,535 |
| gate simulation (`--only gatesim`, each grade on the layout built for it, 6793082 builds) | pass, 24 items | pass, 24 items |
| bench script: Verilator from zero and random starts, four-state simulator (dd05c9d) | pass, 36 runs | pass, 36 runs |
| setup and hold at SS and FF on a routed layout of 6793082 | built at 1.0 GHz: +21.8 ps and +8.2 ps, the flow's figures (run 36) | built at 1.1 GHz: +21.0 ps, +11.9 ps (run 38); built at 1.0 GHz: -60.6 ps (run 39) |

Open: the 1.1 GHz grade is not signed off. `make signoff` builds one layout with the standard constraints and judges
it under both grades, and its 1.1 GHz slack check fails (signoff/pending, run 39). Building the layout for the
1.1 GHz grade, and the pipelining that widens its margin, are the next step. No whole sign-off run was made on the
head.

## Release 2.1

Release 2.1 adds STATUS bit 12, integration dropped (doc/interface.rst, Registers), to release 2.0 in metal alone,
with the spare cells of the 2.0 layout. The make targets named in this section are those of its commit. Its base
layers, clock tree, pins and outline are release 2.0's, and so are the abstract and the Liberty arcs of its views. What changed (runs/release21.rst):

* At its commit rtl/, tb/ and model/ stay at release 2.0. The change is eco/rtl.patch, eco/tb.patch and
  eco/model.patch, which make applies to a copy in build/eco/src. The patched bench checks bit 12 in six of its runs
  and one long run of its own, and `make test-eco-bench` shows each of six faults planted in the new logic caught.
* A scripted stage (`make eco`) rewires 7 spare cells of 2 groups on the routed 2.0 database, which release 2.0's own
  commit builds and which must equal the head's rebuild and the recorded digests first (`make release20-digests`).
  It routes the 17 touched nets on M2 to M5 with every other wire held, and splices their routes into the 2.0 DEF.
  No cell is added, removed, moved or resized, and no mask from V5 up changes (doc/plan.rst, Release 2.1 in metal).
* The masks that change are V1, M2, V2, M3, V3, M4, V4 and M5 (`make compare-masks`). No base layer changes.

![The wires of the release 2.1 metal change between its two spare groups](doc/change21.png)

`make -j3 signoff SIGNOFF_FLAGS=--record` from a clean checkout of 7fe8f41 with an empty build folder built release
2.0 from the head and from a08ff75, release 1.0's floorplan and the metal change, and gave **SIGNOFF PASS** on
release 2.0 (run 31) and on release 2.1 (run 32), whose frozen check held base layers, clock tree, pins, pin order,
outline and V5 to M9 with 0 changes and whose goals held cells added, removed, moved and resized to 0 and nets
rerouted to the 17 that the change lists. Every own check passed on both layouts. In the same checkout `make
handoff-21` built the views and the mask list, `make release20-views` built release 2.0's views from a08ff75, and
`make compare-views-21` found the abstract and the Liberty arcs unchanged. The port figures moved by up to 10.6 ps,
almost all of it from reading the 2.1 database back from its DEF, which `make readback20-views` shows on release 2.0
alone; the change itself moves them by 1.05 ps at most (runs/release21.rst, Views). The release run gave **SIGNOFF
PASS** (run 33, 30 checks passed, record 20 of 20).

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

### Rebuilding releases

Each release rebuilds from its own commit, in a checkout or a `git archive` of it, as `make release10-start`,
`make release11-views` and `make doc/change21.png` do:

| release | commit | layout and views | sign-off runs |
| --- | --- | --- | --- |
| 1.0 | bf3f334 | `make final gds handoff` | 18, release run 19 |
| 1.1 | d2cdff1 | `make final gds eco`, then `make handoff` and `make handoff-eco` | 21 (1.0 layout), 22 (ECO), release run 23 |
| 2.0 | d52c6b8 | `make gds handoff` (its layout commit a08ff75 builds the same, byte for byte) | 28, release run 29; 31 |
| 2.1 | 58d7bd9 | `make signoff` builds 2.0 and the metal change, then `make handoff-21` | 32, release run 33 |

Release 2.1's tree takes release 2.0 out of the repository with `git archive`, so a copy of it outside a clone needs
`GIT_DIR` pointing at one. The lock check of the sign-off command fails at every release commit, because the locked
sources are now release 2.1's RTL with the 1.1 GHz grade's limits. A check there is run without the lock, by naming
the other groups with `--only`.

## Targets

| target | limit | release 1.1, run 22 | release 2.0, run 28 | release 2.1, run 32 |
| --- | --- | --- | --- | --- |
| setup, both modes, SS/TT/FF, 5% OCV | slack >= 0 | +26.3 ps at SS, +294 ps at TT, +415 ps at FF (func); shift +6.32 ns | +25.4 ps at SS, +300 ps at TT, +407 ps at FF (func); shift +6.31 ns | +25.4 ps at SS, +300 ps at TT, +407 ps at FF (func); shift +6.31 ns |
| hold, both modes, SS/TT/FF | slack >= 0 | +11.6 ps at FF, +19.2 ps at TT, +28.6 ps at SS | +11.8 ps at FF, +20.3 ps at TT, +34.9 ps at SS | +11.8 ps at FF, +20.3 ps at TT, +34.9 ps at SS |
| throughput | 256 cycles per frame | 256 | 256 | 256 |
| hold buffers | <= 10% of standard-cell area | 3.30% (4,940 cells, 395.6 um2) | 2.52% (3,738 cells, 302.3 um2) | 2.52% (3,738 cells, 302.3 um2) |
| clock skew per domain | <= 80 ps | 70.0 ps core_clk, 74.0 ps scan_clk | 67.5 ps core_clk, 70.1 ps scan_clk | 67.5 ps core_clk, 70.1 ps scan_clk |
| clock insertion delay | <= 350 ps | 288.4 ps (scan_clk, shift, SS) | 269.8 ps (scan_clk, shift, SS) | 269.9 ps (scan_clk, shift, SS) |
| idle power | <= 15% of full-load standard-cell power | 5.8% (3.02 of 52.4 mW, estimate) | 5.7% (3.06 of 53.4 mW, estimate), no gated branch clocked | 5.7% (3.06 of 53.4 mW, estimate) |
| Vt mix | SLVT <= 28% of cells | 6.6% (5,172 of 78,736) | 8.8% (6,868 of 78,430) | 8.8% (6,868 of 78,430) |
| outline | 3:2, wider than tall, 53% start, fixed at freeze | 226.96 x 151.20 um (frozen check) | 226.96 x 151.20 um, 55.0% after placement; pins and outline held by the frozen check | 226.96 x 151.20 um, base layers, pins and outline held by the frozen check |
| routing layers | signals on M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7; the change on M2 to M5 |
| static IR drop | <= 2.5% per rail | 1.47% | 1.48% | 1.48% |
| DRC, LVS, router faults | none beyond a stock block | 0, LVS clean, 0 | 0, LVS clean, 0 | 0, LVS clean, 0 |
| bench, coverage, mutants | pass, 90% lines and branches, 85% and 70% of mutants | pass, 99.2% and 99.2%, 28/30 and 17/20 | pass, 99.2% and 99.2%, 28/30 and 17/20 | pass, 99.2% and 99.2%, 28/30 and 17/20 (patched sources) |
| gate simulation, equivalence, crossings | pass | pass | pass | pass, equivalence against the patched RTL's synthesis |
| scan shift, 16 chains | every chain | 16 of 16, 14,560 flops | 16 of 16, 14,653 flops (93 of them spares) | 16 of 16, 14,653 flops (the flag is a spare flop in its chain) |
| four-state reset, RTL and netlist | no unknown control output | 0 unknown | 0 unknown, and every STATUS read after a reset known | 0 unknown, on the patched RTL and the 2.1 netlist |
| scan chains (release 2.0) | longest <= 1,070 flops, one branch change at most | longest 1,019 | longest 1,066, four chains with one branch change each | longest 1,066, as in 2.0 |
| scan-hop hold buffers (release 2.0) | <= 1,100, fewer than 4,940 in all | 2,211 of 4,940 | 589 of 3,738 | 589 of 3,738 |
| spare cells (release 2.0) | every site within about 20 um, near 1% of the area | none | 93 groups, every site within 18.6 um, 0.95% | 7 cells of 2 groups used, 91 groups complete, reach over them 21.5 um |

Power figures rest on the SRAMs' typical-only views and are estimates. In the workload the block draws 122.2 mW at
the typical corner in releases 2.0 and 2.1 (release 1.1: 121.1 mW), of which about 69.6 mW is the macros.

## Open items

signoff/pending holds one row, the slack of the 1.1 GHz grade on the layout built with the standard constraints
(The head, above). What the checks leave out is listed where it belongs:

* Five sign-off mutants survive the bench, the same five in releases 1.0, 1.1 and 2.0 (doc/verification.rst, with
  the reason for each). None falls in the overflow flag's logic, where nine planted faults are each caught by the
  bench instead (`make test-flag-faults`). IF-B's write clock gate left open changes nothing at the ports, and the
  idle-power check catches it on the layout.
* The bench aims a clear of the alarms at the cycle of a flagged header or of a drop by latencies that a script
  reads from the RTL (doc/verification.rst, Speed grades). At the ports alone that case cannot be told from a clear
  one cycle early (doc/verification.rst, Release 1.1).
* The SRAMs have typical-only views, so their timing, power and the static drop are estimates
  (doc/integration.rst, Not run).
* The cell count is 69,218 after synthesis, the size that the function needs with `T = 9` (doc/plan.rst, Size).
* Most hold buffers now sit at the SRAM input pins, which need 50 ps of hold at every corner (runs/release20.rst,
  Hold buffers).
* The longest scan chain grew from 1,019 to 1,066 flops, which lengthens the tester's shift by 5%.
* Release 2.1's database is read back from its DEF, and the hand-off's extraction gives read-back wires more
  resistance, so its views differ from release 2.0's by up to 10.6 ps where the change alone accounts for 1.05 ps
  (runs/release21.rst, Views). Copying the new routes into the edited database, which would keep every other wire as
  the router wrote it, was not tried.
* After release 2.1 the complete spare groups leave a reach of 21.5 um beside the used group c06_r02; the 20 um
  target holds for the layout as the spares were placed.
* The bench's run with the dropped count saturated takes about 17 ms of simulated time and stands outside the
  sign-off runs (`make drop-count`, at both grades), so the mutant draw and gate simulation do not see it.
* The bench's watchdogs and its fixed waits for responses and settling stay in nanoseconds. They hold at any core
  period up to 1.0 ns, since link_clk is fixed and the core only gets faster, and the tightest is `swap_coef` at
  1.1 GHz (60 of 80 us). A slower grade would need them derived.
* At the 1.1 GHz grade with integrations of 8 frames, a short integration at a scan end is never sent, and a read
  of a whole table fits between two spectra only from 15 frames (13 at 1.0 GHz). The interface note gives both
  grades' windows (doc/interface.rst, Speed grades).
* The scan chains may hold 1,070 flops in the flow's settings, 30 fewer than the 1,100 that release 3.0 allows, and
  the data-path chains have room for 579 flops at 1,070 (runs/grade1100_placement.rst).
* The one-branch hold buffers of release 2.0 (483, against 112 in 1.0) sit on FFT delay-line pairs that now launch
  from LVT flops across two leaves; only one of them is accounting (runs/one_branch_hold.rst). They are input to the
  next base-layer revision.

## Hand-off

`make handoff` builds the views from the routed layout into build/handoff/: the database and DEF, GDS, LEF abstract,
netlist, SPEF, Liberty of each mode at SS, TT and FF, and a standalone SDC of each mode and corner. It also writes the
timing and power reports at the three corners, the comparison of each Liberty with the block's own port timing, the
hold buffers by cause, and the list of spare cells (instance, cell, place, clock leaf and scan neighbours).
`make compare-views` compares the views with release 1.1's (`RELEASE11_VIEWS`, built by `make release11-views`):
pins, outline and arcs must agree, and every arc's change is listed. Release 2.1's views, with the list of spares
used and left and the masks that changed, are built by `make handoff-21` at its commit. doc/integration.rst gives
what the top needs from them, and runs/handoff.rst excerpts the reports.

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
| [runs/release21.rst](runs/release21.rst) | release 2.1: the metal change, its spares, nets, masks, timing and views |
| [runs/bench_grades.rst](runs/bench_grades.rst) | the bench at both speed grades: why ten runs failed at 0.909 ns, and the fixes |
| [runs/grade1100_placement.rst](runs/grade1100_placement.rst) | release 2.1's RTL placed and routed at both grades, the misses at 909 ps by unit, class and loop |
| [runs/one_branch_hold.rst](runs/one_branch_hold.rst) | the one-branch hold buffers of release 2.0, pair by pair against release 1.0 |
| [runs/eco.rst](runs/eco.rst) | the ECO of release 1.1: how it was built, its bounds, figures and views |
| [tools/README.rst](tools/README.rst) | tool versions and which tool runs each step |

The routed layout is drawn in [doc/layout.png](doc/layout.png), and the placement built for 1.1 GHz in
[doc/place1100.png](doc/place1100.png).

## Layout of the repository

| folder | content |
| --- | --- |
| rtl/ | SystemVerilog, one module per file; rtl/macros/ holds our behavioural models of the three SRAM macros |
| model/ | bit-exact Python reference model and its tests; it writes the bench cases in tests/cases/ |
| tb/ | the top-level self-checking testbench (twelve runs) |
| tests/ | unit benches, bench cases and latencies, the faults planted in the overflow and drop flags and the tests of our own checks |
| constraints/ | SDC of the functional and the shift mode, and the 1.1 GHz grade's periods |
| flow/ | layout scripts by stage, from floorplan to GDS, and the hand-off sessions |
| scripts/ | the project's own checks, pictures and small layout helpers |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | the sign-off configurations of both grades, the specification's limits and the open items |

## Building and testing

The flow needs the installed tools that tools/README.rst lists, the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, OpenROAD, KLayout, Python 3 with NumPy and pytest, and the sign-off command `signoff`.

| command | what it does |
| --- | --- |
| `make test` | the CI checks: model and unit tests, the constraints of both grades, the bench's latency include against rtl/, the sign-off function checks of the standard grade (lock, design, bench, coverage, mutants) and the design and bench of the 1.1 GHz grade, the flow through placement with its checks, equivalence of the placed netlist, and the early sign-off under both grades |
| `make final gds` | the layout from synthesis to the routed, filled database and the GDS |
| `make signoff` | release 1.0's floorplan from its commit (the start of the frozen check), the layout to GDS, the whole sign-off under both grades' limits and the project's own checks (`SIGNOFF_FLAGS=--record` or `--release` go to the command) |
| `make place GRADE_SDC=constraints/grade_1100.sdc BUILD=build/flow_1100` | the flow at the 1.1 GHz grade's periods, in a build folder of its own (any stage) |
| `make handoff` | the hand-off views and reports from the routed layout (run `make signoff` or `make gds` first) |
| `make compare-views` | the views against release 1.1's |
| `make own-checks` | the project's own checks on the latest layout |
| `make test-flag-faults`, `make test-drop-faults` | the bench against the nine faults planted in the overflow flag and the six in the drop flag, at 1.0 and 0.909 ns |
| `make drop-count` | the bench's run with the saturated dropped count, at 1.0 and 0.909 ns (about 10 minutes) |
| `make bench-latency` | the bench's latency include written again from rtl/ (`make test-bench-latency` checks it) |
| `make pictures` | doc/floorplan.png and doc/layout.png from the latest layout |

Build output goes to `build/`. At release 2.1's commit a whole `make -j3 signoff THREADS=5` took 86 minutes for
both releases (runs 31 and 32), `make handoff` about 13 minutes and `make handoff-21` 17 minutes.
