# chiayi-dbe: dbe_slice

`dbe_slice` is one slice of the sideband-separating digital back end of a wideband submillimeter receiver. It corrects
the interleave errors of two 2 GS/s ADC streams, transforms both IFs with one 512-point FFT, separates the upper and
lower sidebands bin by bin and integrates their power, sending spectra over a 64-bit AXI4-Stream link. It is a flat
ASAP7 block of 226.96 x 151.20 um at 1.0 GHz (SS, 0.63 V, 100 C) with 78,727 placed cells and 16 SRAM macros.

![Floorplan: macros by role, their channels and the pins by edge](doc/floorplan.png)

## Release 1.0

This README describes release 1.0 (tag `v1.0`). Its figures come from sign-off run 18 (runs/closure.rst), made by
`make signoff` from a clean checkout of commit 34e0513 with an empty build folder. On that layout the whole sign-off
command gives **SIGNOFF PASS**, every one of the project's own checks passes, and signoff/pending is empty: the
block is **signed off**. `make handoff` and the release run of the command (`--release`, run 19) followed on the
same checkout and layout, and the release run also gives **SIGNOFF PASS**. The commits after 34e0513 up to `v1.0`
change only documents and records.

The RTL was frozen at commit d153c98. One change came after the freeze, the overflow flag of the spectrum header
(doc/design_review.rst, F1; doc/plan.rst, Saturation mark), because a full-scale input could saturate the FFT without
any mark. The outline of the freeze, 226.962 x 151.200 um (34,317 um2), is fixed in the floorplan settings and is a
goal of the limits.

## Targets

| target | limit | measured | from |
| --- | --- | --- | --- |
| setup, both modes, SS/TT/FF, 5% OCV | slack >= 0 | +26.3 ps at SS, +294 ps at TT, +415 ps at FF (func); shift +6.32 ns | sign-off run 18 |
| hold, both modes, SS/TT/FF | slack >= 0 | +11.6 ps at FF, +19.2 ps at TT, +28.6 ps at SS (func and shift) | sign-off run 18 |
| throughput | 256 cycles per frame | 256 | bench `workload`, sign-off run 18 |
| hold buffers | <= 10% of standard-cell area | 3.30% (4,940 cells, 395.6 um2) | own check, run 18 |
| clock skew per domain | <= 80 ps | 70.0 ps core_clk, 74.0 ps scan_clk, at most 21.8 ps on the others (SS) | own check, run 18 |
| clock insertion delay | <= 350 ps | 288.4 ps worst (scan_clk, shift, SS) | own check, run 18 |
| idle power | <= 15% of full-load standard-cell power | 3.02 mW against 52.4 mW, 5.8% (typical corner, estimate), no gated branch clocked | own check, run 18 |
| Vt mix | SLVT <= 28% of cells | 6.6% (5,172 of 78,727) | own check, run 18 |
| outline | 3:2, wider than tall, 53% start, fixed at freeze | 226.96 x 151.20 um (34,317 um2), 54.8% after placement | own check and sign-off goal, run 18 |
| routing layers | signals on M1 to M7 | M2 to M7 used, M8/M9 supply only | sign-off run 18 |
| static IR drop | <= 2.5% per rail | 1.47% VDD, 1.47% VSS | sign-off run 18 |
| DRC, LVS, router faults | none beyond a stock block | 0, LVS clean, 0 | sign-off run 18 |
| bench, coverage, mutants | pass, 90% lines and branches, 85% and 70% of mutants | pass, 99.2% and 99.2%, 28/30 and 17/20 | sign-off run 18 |
| gate simulation, equivalence, crossings | pass | pass (24/24, 6/6, 8/8) | sign-off run 18 |
| scan shift, 16 chains | every chain | 16 of 16, 14,559 flops | own check, run 18 |
| four-state reset, RTL and netlist | no unknown control output | 0 of 20,354 samples, both | own check, run 18 |

Power figures rest on the SRAMs' typical-only views and are estimates. In the workload the block draws 121.1 mW at
the typical corner, of which about 69.6 mW is the macros.

## Open items

Nothing fails, and signoff/pending is empty. What the checks leave out is listed where it belongs:

* Five sign-off mutants survive the bench (doc/verification.rst, with the reason for each). One of them, IF-B's
  write clock gate left open, changes nothing at the ports, and the idle-power check catches it on the layout by
  the edges that the branch passes in idle.
* The SRAMs have typical-only views, so their timing, power and the static drop are estimates
  (doc/integration.rst, Not run).
* The cell count is 69,655 after synthesis, the size that the function needs with `T = 9` (doc/plan.rst, Size).

## Hand-off

`make handoff` builds the views from the routed layout into build/handoff/: the database and DEF, GDS, LEF abstract,
netlist, SPEF, Liberty of each mode at SS, TT and FF, and a standalone SDC of each mode and corner. It also writes the
timing and power reports at the three corners, the comparison of each Liberty with the block's own port timing, and
the hold buffers by cause. doc/integration.rst gives what the top needs from them, and runs/handoff.rst excerpts the
reports of release 1.0.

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
| [tools/README.rst](tools/README.rst) | tool versions and which tool runs each step |

The routed layout is drawn in [doc/layout.png](doc/layout.png).

## Layout of the repository

| folder | content |
| --- | --- |
| rtl/ | SystemVerilog, one module per file; rtl/macros/ holds our behavioural models of the three SRAM macros |
| model/ | bit-exact Python reference model and its tests; it writes the bench cases in tests/cases/ |
| tb/ | the top-level self-checking testbench (twelve runs) |
| tests/ | unit benches, bench cases and the tests of our own checks |
| constraints/ | SDC of the functional and the shift mode |
| flow/ | layout scripts by stage, from floorplan to GDS, and the hand-off sessions |
| scripts/ | the project's own checks, pictures and small layout helpers |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configuration, the specification's limits and the list of open items |

## Building and testing

The flow needs the installed tools that tools/README.rst lists, the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, OpenROAD, KLayout, Python 3 with NumPy and pytest, and the sign-off command `signoff`.

| command | what it does |
| --- | --- |
| `make test` | the CI checks: model and unit tests, the sign-off function checks (bench, coverage, mutants), the flow through placement with its checks, equivalence of the placed netlist, and the early sign-off |
| `make final gds` | the layout from synthesis to the routed, filled database and the GDS |
| `make signoff` | rebuilds to GDS from a clean checkout and runs the whole sign-off and the project's own checks (`SIGNOFF_FLAGS=--record` or `--release` go to the command) |
| `make handoff` | the hand-off views and reports from the routed layout (run `make signoff` or `make gds` first) |
| `make own-checks` | the project's own checks on the latest layout |
| `make pictures` | doc/floorplan.png and doc/layout.png from the latest layout |

Build output goes to `build/`. A whole `make signoff` takes about an hour on 10 threads, `make handoff` about 20
minutes.
