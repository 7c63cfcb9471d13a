# chiayi-dbe: dbe_slice

`dbe_slice` is one slice of the sideband-separating digital back end of a wideband submillimeter receiver. It takes
two IF streams, each from a two-way interleaved 8-bit ADC at 2 GS/s, corrects the interleave errors of both ADCs,
transforms the two IFs with one 512-point complex FFT, separates the upper and lower sidebands bin by bin and
integrates their power. Spectra and register traffic use a 64-bit AXI4-Stream link. The block is implemented flat in
ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with 16 SRAM macros.

![Routed layout](doc/layout.png)

## Status

The design is at full size (16 SRAMs, 68,620 cells after synthesis, 77,284 placed) and the whole sign-off command
passes on the routed layout: **SIGNOFF PASS** in sign-off run 8 (runs/runs.rst), on the layout that commit 01a1f66
builds, with its figures recorded in runs/signoff.csv. The design is **not signed off** yet, because one of the
project's own checks still fails (see open items), and the specification asks for all of them.

The RTL is frozen at commit d153c98. Later RTL changes need a reason from a report, a review or a failing test. The
outline that the 53% starting utilization gave is 226.96 x 151.20 um (34,317 um2), and it is a goal of the
limits from the freeze on.

Figures below come from sign-off run 8 and from `make own-checks` on the same layout, unless a row says otherwise.

## Targets

| target | limit | measured | run |
| --- | --- | --- | --- |
| setup, both modes, SS/TT/FF, 5% OCV | slack >= 0 | +33.0 ps at SS (func); shift +6.36 ns | sign-off run 8 |
| hold, both modes, SS/TT/FF | slack >= 0 | +5.4 ps at FF | sign-off run 8 |
| throughput | 256 cycles per frame | 256 | bench `workload` |
| hold buffers | <= 10% of standard-cell area | 2.88% (4,187 cells, 340.5 um2) | own check, run 8 |
| clock skew per domain | <= 80 ps | 75.5 ps core_clk, 78.0 ps scan_clk (worst, SS) | own check, run 8 |
| clock insertion delay | <= 350 ps | 269.3 ps worst (scan_clk, shift, SS) | own check, run 8 |
| idle power | <= 15% of full-load standard-cell power | 2.99 mW against 52.4 mW, 5.7% (typical corner, estimate) | own check, run 8 |
| Vt mix | SLVT <= 28% of cells | 9.8% | own check, run 8 |
| outline | 3:2, wider than tall, 53% start | 226.96 x 151.20 um, 53.0% at floorplan | placement run 1, own check |
| routing layers | signals on M1 to M7 | M2 to M7 used, M8/M9 supply only | sign-off run 8 |
| static IR drop | <= 2.5% per rail | 1.51% | sign-off run 8 |
| DRC, LVS, router faults | none beyond a stock block | 0, LVS clean, 0 | sign-off run 8 |
| bench, coverage, mutants | pass, 90% lines and branches, 26/30 and 14/20 | pass, 99.2% and 99.2%, 28/30 and 17/20 | sign-off run 8 |
| gate simulation, equivalence | pass | pass | sign-off run 8 |
| scan shift, 16 chains | every chain | 16 of 16, 14,397 flops | own check, run 8 |
| four-state reset, RTL and netlist | no unknown control output | RTL pass, netlist fail | own check, run 8 |

Power figures rest on the SRAMs' typical-only views and are estimates. Total power at full load is 121.6 mW, of which
69.6 mW is the macros.

## Open items

Each miss stands in signoff/pending with its figure.

* The four-state reset check on the netlist fails. In functional mode scan_out[13..15] carry the last flop of their
  chains, which are integration-bank data flops without a reset, so they are unknown, while the RTL ties scan_out
  low. The planned fix gates each scan output with scan_mode where the chains are stitched.
* The cell count is 68,620 after synthesis against a planned 50,000 (the limit allows 100,000). Each ASAP7 scan flop
  has only an inverted output, and the 14,400 flops bring as many inverters. Packing both FFT lanes' long delays into
  shared macros would free two macros for the 32- and 16-word delays and save about 5,600 cells; it changes the plan
  and has not been reviewed.
* An FFT input whose samples line up at full scale can clip at the stage-1 and stage-2 twiddles (doc/plan.rst, FFT).
* Five mutants survive that change nothing at the ports (doc/verification.rst). Three settled outcomes of the
  interface are not yet exercised by a bench run: bank 0 after a core reset, settings kept by an open integration,
  and a spectrum cut by a link reset not being counted as dropped.

## Documents

| document | content |
| --- | --- |
| [doc/plan.rst](doc/plan.rst) | the specification: structure, arithmetic, clocks, budgets, floorplan, power, scan |
| [doc/interface.rst](doc/interface.rst) | ports, link packets, registers, and the outcome wherever requests meet |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan, their fixes and the runs that cover them |
| [doc/verification.rst](doc/verification.rst) | reference model, bench runs, coverage and mutants |
| [doc/checks.rst](doc/checks.rst) | the project's own checks beyond the sign-off command |
| [runs/runs.rst](runs/runs.rst) | the table of layout runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | tool versions and which tool runs each step |

## Layout of the repository

| folder | content |
| --- | --- |
| rtl/ | SystemVerilog, one module per file; rtl/macros/ holds our behavioural models of the three SRAM macros |
| model/ | bit-exact Python reference model and its tests; it writes the bench cases in tests/cases/ |
| tb/ | the top-level self-checking testbench (twelve runs) |
| tests/ | unit benches, bench cases and the tests of our own checks |
| constraints/ | SDC of the functional and the shift mode |
| flow/ | layout scripts by stage, from floorplan to GDS |
| scripts/ | the project's own checks and small layout helpers |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configuration, the specification's limits and the list of open items |

## Building and testing

The flow needs the installed tools that tools/README.rst lists, the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, OpenROAD, KLayout, Python 3 with NumPy and pytest, and the sign-off command `signoff`.

| command | what it does |
| --- | --- |
| `make test` | the CI checks: model and unit tests, the sign-off function checks (bench, coverage, mutants), the flow through placement with its checks, equivalence of the placed netlist, and the early sign-off |
| `make final gds` | the layout from synthesis to the routed, filled database and the GDS |
| `make signoff` | rebuilds to GDS from a clean checkout and runs the whole sign-off and the project's own checks |
| `make handoff` | the hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode |
| `make own-checks` | the project's own checks on the latest layout |

Build output goes to `build/`.
