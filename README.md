# chiayi-dbe: dbe_slice

`dbe_slice` is one slice of the sideband-separating digital back end of a wideband submillimeter receiver. It corrects
the interleave errors of two 2 GS/s ADC streams, transforms both IFs with one 512-point FFT, separates the upper and
lower sidebands bin by bin and integrates their power, sending spectra over a 64-bit AXI4-Stream link. It is a flat
ASAP7 block with about 80,000 placed cells and 16 SRAM macros, signed off at SS (0.63 V, 100 C) in two speed grades:
the standard grade at 1.0 GHz and the 1.1 GHz grade (core_clk 0.909 ns, ADC clocks 1.818 ns), for ADCs that sample at
2.2 GS/s. Two dies carry it. Release 3.0, 226.96 x 151.20 um, is the die of the present chip. Release 4.0,
202.88 x 135.27 um (80% of the area), is a derivative for the chip's next floorplan, with the same function, RTL,
macros and grades. Release 5.0 is a base-layer revision of the derivative in its outline and pins, which gates the
SRAM clocks and held registers and draws about 20% less power in the workload. Release 5.1 is a new layout of
release 5.0 in the same outline and pins, with nine faults of its RTL at the interface mended, and release 5.2 a new
layout of release 5.1 with two more faults of its stream alignment at a scan end mended.

![Release 5.2 floorplan: macros by role, their channels, the spare groups and the pins by edge](doc/floorplan.png)

## Releases

| release | release commit | layout built from | runs | state |
| --- | --- | --- | --- | --- |
| 5.2 | d885b80 | 5c7c8fd (release 5.1 with two faults of the stream alignment at a scan end mended, a new layout in the same outline and pins) | sign-off runs 80 (standard grade) and 81 (1.1 GHz grade), release runs 82 and 83 | signed off at both grades |
| 5.1 | edfbcb2 | 8326d43 (release 5.0 with nine interface faults of the RTL mended, a new layout in the same outline and pins) | sign-off runs 76 (standard grade) and 77 (1.1 GHz grade), release runs 78 and 79 | signed off at both grades |
| 5.0 | ab2b3fe | 74ec1e3 (the power-recovered derivative, in release 4.0's outline and pins, built for the 1.1 GHz grade) | sign-off runs 71 (standard grade) and 72 (1.1 GHz grade), release runs 73 and 74 | signed off at both grades |
| 4.0 | 356486f | c271326 (the derivative in 202.88 x 135.27 um, built for the 1.1 GHz grade) | sign-off runs 59 (standard grade) and 60 (1.1 GHz grade), release runs 61 and 62 | signed off at both grades |
| 3.0 | e410be4 | ec1df1c (the layout built for the 1.1 GHz grade) | sign-off runs 45 (standard grade) and 46 (1.1 GHz grade), release runs 47 and 48 | signed off at both grades; the present chip's die |
| 2.1 | 58d7bd9 | 7fe8f41 (metal change on 2.0 as a08ff75 builds it) | sign-off runs 31 (2.0) and 32 (2.1), release run 33 | signed off |
| 2.0 | d52c6b8 | a08ff75 | sign-off run 28, release run 29 | signed off |
| 1.1 | d2cdff1 | 3cfa30c | sign-off runs 21 (1.0 layout) and 22 (ECO), release run 23 | signed off |
| 1.0 | bf3f334 | 34e0513 | sign-off run 18, release run 19 | signed off |

Releases are named by their commits. The commits between a layout's commit and its release commit change only
tests, documents, records and the hand-off's reports. The release figures below come from the layouts that these
commits built. Release 5.2 is the latest signed off, and the head is release 5.2 with later documents. Releases 5.1, 5.0, 4.0 and 3.0 rebuild from their commits, and release 3.0 stays the die of the
present chip.

## Release 5.2

Release 5.2 mends two faults of release 5.1's stream alignment at a scan end, both with legal input and both against
the interface note's ADC streams, each with directed runs of its own (doc/verification.rst, Release 5.2). Being RTL
repairs, they were built into a new layout from synthesis, in release 4.0's outline, macro places, pins and pin
order as before. What changed (runs/release52.rst):

* A chain of scans with 1 or 2 ADC cycles of valid low between them no longer fills the FIFOs. When every word of
  the ending scans is read and valid is high again on both ports, reading crosses to the next scan and takes its
  first word once both FIFOs hold 16 of its words, so the delay through the FIFO stays the same over the chain
  (release 5.1: the overflow alarm in the 6th or 7th scan with gaps of 1 ADC cycle).
* A scan that ends again before reading has reached the end of the scan ahead of it is no longer read as part of
  that scan: its end is kept apart and its words are dropped. No scan end, start or crossing is taken on fill
  levels that a fall of valid has not yet reached (release 5.1: 3 to 15 words added to the scan ahead with no scan
  end, and the underflow alarm with a scan of 18 words).
* New stream cases ``scan_chain``, ``short_scan_between`` and ``random_scans`` in `make interface-cases`; the last
  looks inside the slice at the stream alignment's outputs over 30 random plans of 14 scans. The control unit bench
  counts a crossing's first word as a restart. No latency of the interface note moved.

`make -j2 build/flow/final.gds build/release40/src/build/flow/floorplan.def THREADS=7` and then `make -j3 signoff
SIGNOFF_FLAGS=--record THREADS=8`, from a clean checkout of 5c7c8fd with an empty build folder, gave **SIGNOFF PASS**
under signoff/dbe_slice.toml (run 80, 28 passed) and under signoff/dbe_slice_1100.toml (run 81, 28 passed), with
power_mw at 99.7 and 109.2 mW against the goals of 112.0 and 122.8 mW, and +33.1 ps of setup at SS at 909 ps. That
checkout's place gave the command no lock to compare, so it marked the lock check not applicable, and the lock check
passed on its own at the same commit in the release checkout. Every own check passed on the same layout. In the same
build `make handoff` built the views of both grades, and scripts/compare_views.py, as `make compare-views-51` runs it,
found the abstract and the Liberty arcs equal to release 5.1's views, which its layout commit's own tree built with its
recorded final.def digest, as `make release51-views` does. 678 port figures at SS move by more than 10 ps, each group
with its cause in runs/release52.rst (Views), and `make compare-grades` passes. The release runs, in a checkout of the
same commit and build where the command finds the lock, gave **SIGNOFF PASS** under both configurations (runs 82 and 83,
30 checks passed, the lock and the record 20 of 20 among them).

After the release three statements of the interface note, the plan and the integration note were changed to what
release 5.2 does at the ports, with no change to the RTL or the layout (runs/release52.rst, Documents after the
release).

![Release 5.2: the routed layout](doc/layout.png)

## Release 5.1

Release 5.1 mends nine cases in which release 5.0's RTL broke the interface note with legal input, each with a
directed run of its own at the ports (doc/verification.rst, Release 5.1). Being RTL repairs, they were built into a
new layout from synthesis, in release 4.0's outline, macro places, pins and pin order as before. What changed
(runs/release51.rst):

* The stream alignment marks a scan end where valid falls on both ports, however short the gap before the next
  scan, and the integrator closes on that mark (cases 1 and 2). Frames that a realignment leaves without samples
  carry the alarm (case 3). Both FIFOs are trimmed to 16 words together before reading, so a port that took word 0
  first keeps it (case 4).
* Gain and offset, and the estimators' step and threshold, act together when one request writes them (case 5).
* The reply crossing has four entries, so read responses go at one word a link cycle (case 6). The next outbound
  packet is chosen at the packet boundary (case 7). A swap takes effect at the same frame in the separation and the
  integrator (case 8). A request that the core carried out keeps its status through a later core reset (case 9).
* The scan_en tree is repaired at global route with its case analysis lifted, and the core tree's three root branches
  share its 13 chains, since the memory branch outgrew two chains.
* No latency of the interface note moved. The ECO scripts of releases 1.1 and 2.1 are back in the tree under eco/,
  with the commits at which they run (eco/README.rst); neither make nor CI runs them.

`make -j2 build/flow/final.gds build/release40/src/build/flow/floorplan.def THREADS=7` and then
`make -j3 signoff SIGNOFF_FLAGS=--record THREADS=8`, from a clean checkout of 8326d43 with an empty build folder,
gave **SIGNOFF PASS** under signoff/dbe_slice.toml (run 76, 29 passed) and under signoff/dbe_slice_1100.toml
(run 77, 29 passed), with power_mw at 99.2 and 108.7 mW against the goals of 112.0 and 122.8 mW, and +33.9 ps of setup
at SS at 909 ps. Every own check passed on the same layout. In the same checkout `make handoff` built the views of both grades, and scripts/compare_views.py, as `make compare-views-50` runs it, found the abstract and the Liberty arcs equal to release 5.0's views, which `make release50-views` built from release 5.0's layout commit with its recorded final.def digest. 720 port figures at SS move by more than 10 ps, each group with its cause in runs/release51.rst (Views), and `make compare-grades` passes. In the same checkout the release runs gave
**SIGNOFF PASS** under both configurations (runs 78 and 79, 30 checks passed and the record 20 of 20 in each).

The first clean build (run 75, 938e98e) failed the sign-off's slew check at 30 scan enables of the link's
configuration registers (324 ps against 320 ps), which the flow's timer had read as 27 ps under the case analysis
of scan_en, and its two memory-branch chains held 1,130 flops against the 1,070 of the flow. Both were mended before
the release layout. A review of the changes after the sign-off runs found that a chain of scans with gaps of 1 or
2 ADC cycles overflows the FIFOs, which release 5.2 mends.

The routed layout of release 5.1 is drawn in [doc/layout51.png](doc/layout51.png).

## Release 5.0

Release 5.0 is a base-layer revision of release 4.0 that cuts the power in the workload with the same function at
the ports, in release 4.0's outline, macro places, pins and pin order. What changed (runs/release50.rst):

* 12 of the 26 SRAM clock pins run behind gates of their own, opened by the port's registered request: both capture
  buffers, both weight banks and the read and write clocks of the four integration register files. The gated
  wrappers load their address, data and mask registers on the request and read_data two edges later
  (doc/plan.rst, Memory and register clock gates).
* 22 gates cover 1,749 flops that hold through the workload, chosen from release 4.0's measured toggle rates
  (runs/register_gates.rst).
* Each SRAM clock pin, or its gate, is fed from the tree at a time aimed at the registers that launch into it, the
  write clocks 70 ps ahead, so that no write pin of the register files needs a hold buffer.
* The repair at global route sizes a few cells at a time, which keeps SLVT at 9.4% of the cells (release 4.0: 20.2%).
* The frozen check holds the outline, the pins' shapes and their order against release 4.0's floorplan, built from
  its commit by `make release40-start`.

`make -j3 build/flow/final.gds build/release40/src/build/flow/floorplan.def THREADS=8` and then
`make -j3 signoff SIGNOFF_FLAGS=--record THREADS=8`, from a clean checkout of 74ec1e3 with an empty build folder,
built release 4.0's floorplan from its commit and the layout to GDS, and gave **SIGNOFF PASS** under
signoff/dbe_slice.toml (run 71, 29 passed) and under signoff/dbe_slice_1100.toml (run 72, 29 passed), with
power_mw at 99.4 and 108.9 mW against the goals of 112.0 and 122.8 mW, 20.2% below release 4.0 at both grades, and
+32.0 ps of setup at SS at 909 ps. Every own check passed on the same layout. In the same checkout `make handoff`
built the views of both grades, and `make compare-views` found the abstract (pin names, layers, places, outline) and
the Liberty arcs equal to release 4.0's views, which `make release40-views` built from release 4.0's commit, in the
clean checkout of run 69, with its own build's digests; 753 port figures at SS move by more than 10 ps, each group with its cause in
runs/release50.rst (Views). In the same checkout the release runs gave **SIGNOFF PASS** under both configurations (runs 73 and 74, 30 checks passed and the record 20 of 20 in each).

The first clean build (run 68) put 19 of the 83 spare flops on leaves behind group gates, where a spare would clock
only when that group loads and which the equivalence check could not decide. It and the second (run 69) failed the
RTL check on the link FIFOs' storage, which read as a memory with four write clocks. Both were mended before the
release layout.

The routed layout of release 5.0 is drawn in [doc/layout50.png](doc/layout50.png).

## Release 4.0

Release 4.0 is a derivative of release 3.0 for the chip's next floorplan, which packs its four slices into less
area. It holds release 3.0's function, RTL, macros, bench and both speed grades in an outline of 80% of the area.
What changed (runs/release40.rst):

* The outline is a 3:2 rectangle of 202.878 x 135.270 um (27,443 um2), within the 27,454 um2 that the limits of both
  grades now set. The same netlist starts at 68% utilization of the core in place of 53%, and its cells fill 72.6%
  of the area left to them by the macros, channels and keep-outs (doc/plan.rst, Floorplan).
* rtl/, tb/, model/, the constraints and both limits files are release 3.0's, apart from the limit on the die area.
* Both macro rows keep their order. The south row now crosses the middle of the south edge and ends flush with the
  core's east edge, and the south pins, core_clk with scan_clk beside it, lie west of it.
* Every pin keeps release 3.0's edge, layer and order along its edge. Each edge's group moved as a whole, written by
  `make move-pins` from release 3.0's floorplan, which `make release30-start` builds from its commit. The frozen
  check holds the pin order against that floorplan.
* The placement density (0.80) and the spare pitch (17.5 um) are set from the usable area, and the repairs at
  placement and global route aim 20 ps past zero, so that placement starts at +24.2 ps at 909 ps.
* The floorplan check holds the new outline at 68%, the pin order along each edge and the rest of the floorplan, and
  fails on release 3.0's outline.

`make -j3 signoff SIGNOFF_FLAGS=--record THREADS=8` from a clean checkout of c271326 with an empty build folder
built release 3.0's floorplan from its commit and the layout to GDS, and gave **SIGNOFF PASS** under
signoff/dbe_slice.toml (run 59, 29 passed) and under signoff/dbe_slice_1100.toml (run 60, 29 passed). Every own
check passed on the same layout, idle power at each grade. In the same checkout `make handoff` built the views of
both grades. `make release30-views` built release 3.0's views from its commit, with the same digests as release
3.0's own build, and `make compare-views` found the pin names, layers, edges and order and the Liberty arcs equal to
release 3.0's, with the outline and pin places changed. 681 port figures at SS move by more than 10 ps, each group
with its cause in runs/release40.rst (Views). The release runs gave **SIGNOFF PASS** under both configurations
(runs 61 and 62, 30 checks passed and the record 20 of 20 in each).

An earlier clean build of 922c224 passed the command under both configurations (runs 53 and 54) but not the own
spare-cell check: the south row then ended 3 um short of the core's east edge, and the strip of rows beside it lay
26.2 um from the nearest spare group. The row now ends flush with the core, and every site lies within 16.5 um.

The routed layout of release 4.0 is drawn in [doc/layout40.png](doc/layout40.png).

## Release 3.0

Release 3.0 is one die for two speed grades, and the die of the present chip. It holds release 2.1's function, and
its layout is built for the 1.1 GHz grade and signed off under the limits of both grades. What changed
(runs/release30.rst):

* rtl/ equals release 2.1's rtl/ with its patch eco/rtl.patch applied, and no register was added. tb/ and model/
  hold release 2.1's patched bench and model, which the bench for two grades extended. Copies of the twiddle-table
  and weight registers, which take no latency, placed at +8.3 ps against +10.3 ps without them at 909 ps, so they
  were left out (runs/register_copies.rst, runs 40 to 42).
* Each grade has its configuration: signoff/dbe_slice.toml with the standard limits and signoff/dbe_slice_1100.toml
  with the 1.1 GHz limits, both including signoff/implementation.toml. constraints/func.sdc takes the core and ADC
  periods from variables that constraints/grade_1100.sdc sets (doc/plan.rst, Speed grades).
* Every stage of the layout, synthesis to the ECO, reads constraints/grade_1100.sdc ahead of constraints/func.sdc
  (`GRADE_SDC`, the Makefile's default). The outline, pins and pin order stay release 1.0's, the spare groups and the
  chains by clock leaf stay release 2.0's, and the frozen check holds pins, pin order and outline with 0 changes.
* The bench passes all twelve runs at both grades. It derives its windows and waits from the periods and takes the
  design's latencies from tests/cases/latency/latency.svh, which scripts/bench_latency.py writes from rtl/
  (runs/bench_grades.rst, doc/verification.rst, Speed grades).
* The idle-power check and the hand-off run at each grade's periods, and the hand-off writes a standalone SDC with
  the grade's periods (doc/integration.rst, Speed grades).

`make -j3 signoff SIGNOFF_FLAGS=--record THREADS=8` from a clean checkout of ec1df1c with an empty build folder
built release 1.0's floorplan and the layout to GDS, and gave **SIGNOFF PASS** under signoff/dbe_slice.toml (run 45,
29 passed) and under signoff/dbe_slice_1100.toml (run 46, 29 passed), the two runs one after the other. Every own
check passed on the same layout, idle power at each grade. In the same checkout `make handoff` built the views of both
grades, which share the abstract, GDS, netlist, SPEF and Liberty, and `make release21-views` rebuilt release 2.1
from its commit with its recorded digests. `make compare-views` found release 2.1's abstract and arcs unchanged,
with port figures moved by the new placement and routing, up to 204 ps at link_tx_tready (runs/release30.rst,
Views). The release runs gave **SIGNOFF PASS** under both configurations (runs 47 and 48, 30 checks passed
and the record 20 of 20 in each).

![Release 3.0: the routed layout](doc/layout30.png)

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

Each release rebuilds from its own commit, in a checkout or a `git archive` of it, as `make release51-views`, `make release50-views`, `make release40-start`, `make release40-views`, `make release30-start`,
`make release30-views` and `make doc/change21.png` do:

| release | commit | layout and views | sign-off runs |
| --- | --- | --- | --- |
| 1.0 | bf3f334 | `make final gds handoff` | 18, release run 19 |
| 1.1 | d2cdff1 | `make final gds eco`, then `make handoff` and `make handoff-eco` | 21 (1.0 layout), 22 (ECO), release run 23 |
| 2.0 | d52c6b8 | `make gds handoff` (its layout commit a08ff75 builds the same, byte for byte) | 28, release run 29; 31 |
| 2.1 | 58d7bd9 | `make signoff` builds 2.0 and the metal change, then `make handoff-21` | 32, release run 33 |
| 3.0 | e410be4 | `make signoff`, then `make handoff` (the commits after its layout commit ec1df1c change no input of the layout); `make release30-views` here | 45 and 46, release runs 47 and 48 |
| 4.0 | 356486f | `make signoff`, then `make handoff` (the commits after its layout commit c271326 change no input of the layout) | 59 and 60, release runs 61 and 62 |
| 5.0 | ab2b3fe | `make build/flow/final.gds`, then `make signoff` and `make handoff`; `make release40-views compare-views` here | 71 and 72, release runs 73 and 74 |
| 5.1 | edfbcb2 | `make build/flow/final.gds`, then `make signoff` and `make handoff` (its layout commit 8326d43 builds the same); `make release50-views compare-views-50` here | 76 and 77, release runs 78 and 79 |

Release 2.1's tree takes release 2.0 out of the repository with `git archive`, so a copy of it outside a clone needs
`GIT_DIR` pointing at one. The lock check of the sign-off command fails at the commits of releases 1.0 to 3.0,
because the locked limits now hold release 4.0's die area, and at those of 1.0 to 2.1 also the bench. A check there
is run without the lock, by naming the other groups with `--only`.

## Targets

Release 5.2's figures come from runs 80 and 81 on the layout of 5c7c8fd, release 5.1's from runs 76 and 77 on the
layout of 8326d43. Release 5.0's figures, from runs 71 and 72, are in runs/release51.rst (Figures), release 4.0's,
from runs 59 and 60, in runs/release50.rst (Against release 4.0), and release 3.0's, from runs 45 and 46, in
runs/release40.rst (Against release 3.0).

| target | limit | 5.1, standard grade, run 76 | 5.1, 1.1 GHz grade, run 77 | 5.2, standard grade, run 80 | 5.2, 1.1 GHz grade, run 81 |
| --- | --- | --- | --- | --- | --- |
| outline | 3:2, at most 27,454 um2; 5.0: release 4.0's outline and pins | the same outline, pins and pin order (frozen check), 69.7% after placement | the same die | the same outline, pins and pin order (frozen check), 70.1% after placement | the same die |
| core_clk period | 1.0 ns, 0.909 ns at the 1.1 GHz grade | 1.0 ns | 0.909 ns | 1.0 ns | 0.909 ns |
| setup, both modes, SS/TT/FF, 5% OCV | slack >= 0; 5.0 at 909 ps: >= +21.0 ps | +124.9 ps at SS, +362.4 ps at TT, +419.2 ps at FF (func); shift +6.38 ns | +33.9 ps at SS, +271.4 ps at TT, +328.2 ps at FF (func); shift +6.38 ns | +124.1 ps at SS, +367.4 ps at TT, +418.1 ps at FF (func); shift +6.39 ns | +33.1 ps at SS, +276.4 ps at TT, +327.1 ps at FF (func); shift +6.39 ns |
| hold, both modes, SS/TT/FF | slack >= 0 | +11.0 ps at FF, +19.7 ps at TT, +29.9 ps at SS | the same | +11.6 ps at FF, +19.8 ps at TT, +30.7 ps at SS | the same |
| power in the workload, TT | 5.0: <= 112.0 mW, <= 122.8 mW at 1.1 GHz | 99.2 mW (macros 49.6) | 108.7 mW (macros 54.3) | 99.7 mW (macros 49.6) | 109.2 mW (macros 54.3) |
| standard-cell power in the workload | 5.0: not above 4.0's | 50.3 mW | 54.6 mW | 50.4 mW | 55.7 mW |
| throughput | 256 cycles per frame | 256 | 256 | 256 | 256 |
| hold buffers | <= 10% of standard-cell area | 1.78% (2,688 cells, 216.6 um2) | the same layout | 1.64% (2,539 cells, 201.9 um2) | the same layout |
| hold buffers at SRAM inputs | 5.0: <= 600 | 801 (missed, see Open items) | the same layout | 767 (missed, see Open items) | the same layout |
| clock skew per domain | <= 80 ps | 71.8 ps core_clk, 75.1 ps scan_clk | the same tree | 62.4 ps core_clk, 67.0 ps scan_clk | the same tree |
| clock insertion delay | <= 350 ps, gates included | 290.8 ps (scan_clk, shift, SS), 256.2 ps core_clk | the same tree | 302.6 ps (scan_clk, shift, SS), 252.4 ps core_clk | the same tree |
| idle power | <= 15% of full-load standard-cell power | 5.4% (2.74 of 50.30 mW, estimate) | 5.1% (2.78 of 54.60 mW, estimate) | 5.5% (2.77 of 50.40 mW, estimate) | 5.1% (2.82 of 55.70 mW, estimate) |
| Vt mix | SLVT <= 28% of cells; 5.0: at most 16,195 cells | 12.1% (9,598 of 79,076) | the same layout | 12.3% (9,848 of 79,983) | the same layout |
| routing layers | signals on M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| static IR drop | <= 2.5% per rail | 1.58% VDD, 1.39% VSS | 1.74% VDD, 1.51% VSS | 1.55% VDD, 1.30% VSS | 1.70% VDD, 1.43% VSS |
| DRC, LVS, router faults | none beyond a stock block | 0, LVS clean, 0 | 0, LVS clean, 0 | 0, LVS clean, 0 | 0, LVS clean, 0 |
| bench, coverage, mutants | pass, 90% lines and branches, 85% and 70% of mutants | pass, 99.1% and 98.6%, 28/30 and 15/20 | pass, 99.1% and 98.6%, 27/30 and 15/20 | pass, 98.9% and 98.4%, 28/30 and 15/20 | pass, 98.9% and 98.4%, 27/30 and 15/20 |
| gate simulation, equivalence, crossings | pass | pass | pass | pass | pass |
| scan shift, 16 chains | every chain | 16 of 16, 14,976 flops | the same layout | 16 of 16, 14,996 flops | the same layout |
| four-state reset, RTL and netlist | no unknown control output | 0 unknown, and every STATUS read after a reset known | the same RTL and netlist | 0 unknown, and every STATUS read after a reset known | the same RTL and netlist |
| scan chains | longest <= 1,100 flops (1,070 in the flow), one branch change at most | longest 1,050 | the same layout | longest 1,051 | the same layout |
| scan-hop hold buffers | <= 1,100, fewer than 4,940 in all | 509 of 2,688 | the same layout | 536 of 2,539 | the same layout |
| spare cells | every site within 20 um, near 1% of the area | 83 groups, every site within 16.5 um, every flop on a root gate's leaf | the same layout | 83 groups, every site within 16.5 um, every flop on a root gate's leaf | the same layout |

The clock tree, hold, the chains, the Vt mix and every other figure of the layout alone are those of one layout,
which both runs of a release judged, so they hold at both grades. Power figures rest on the SRAMs' typical-only views
and are estimates. Release 5.0 draws 20.2% less than release 4.0 in the workload at the standard grade, almost all
of it at the 12 gated SRAM clock pins (runs/release50.rst, Power), release 5.1 within 0.2 mW of release 5.0 at
both grades, and release 5.2 0.5 mW above release 5.1 at both grades. The spare groups take 0.83% of the cell area
against the 1% that the plan aimed at, since 28 cells of their grid lie under macros.

## Open items

signoff/pending is empty: every target that the sign-off command judges is met at both grades on the release 5.2
layout, as on release 5.1's, 5.0's, 4.0's and 3.0's. Release 5.2 leaves these open (runs/release52.rst, Open):

* The SRAM input pins carry 767 hold buffers against release 5.0's target of 600 (release 5.1: 801, release 5.0:
  807, release 4.0: 2,231). The single-port and read clocks lead their launching registers by only about 9 ps at FF,
  since a larger lead would take core_clk's skew past 80 ps, and the ADC FIFOs' write branch has no earlier net to
  feed from (runs/release50.rst, Hold buffers). The target is not a check of the sign-off command, so it has no row
  in signoff/pending, whose locked rows take only 'tool:' additions.
* The port class of hold buffers grew to 232 (release 5.1: 102), 118 of them from link_tx_tready and 78 from
  link_rx_tdata into the link, while the clock-branch and crossing classes fell to 350 and 145. They were traced by
  unit only. The total fell from 2,688 to 2,539.
* Mutant 101 (rtl/stream_align.sv, port B's end of scan left out of its read pointer's condition) survives the
  locked bench. The interface cases `gap_scan_phase`, `short_scan_between` and `random_scans` catch it at both
  periods. Mutants 95 and 96 (the reset of `core_replied` and the clear of `core` on `core_lost` in link_rx) were
  proved equivalent, so that logic changes nothing at the outputs.
* Survivors 19 and 90 (a weight bank's or a capture buffer's enable held high) at both grades and 20 at the 1.1 GHz
  grade only cost power. `make test-macro-gates` catches them on the RTL at both grades' periods. 14, 92, 106 and 107
  are the survivors of earlier releases (104 and 106 in release 5.0, doc/verification.rst, Release 5.1).
* `random_scans` is the one interface case that looks inside the slice, at the stream alignment's outputs; at the
  ports the same faults show only where a frame happens to complete, which `short_scan_between` arranges.
* The review found the 1.1 GHz grade's link window at N = 8 given as 33 cycles for 32.9 (doc/design_review.rst,
  Release 5.1, V7), a change to the documents outside these repairs.
* The integration register files' accesses split evenly between the two pairs in the workload (42 to 47% of the
  cycles each in release 5.0), not as the plan's estimate assumed. The saving on them matches the estimate, and the
  cause was not traced.
* The static drop on VDD is 1.55% at the standard grade and 1.70% at the 1.1 GHz grade, at an SRAM clock pin buffer
  in a north channel, within the 2.5% limit.

What the checks leave out, from earlier releases:

* Five sign-off mutants survive the bench at the standard grade, the same five in every release (doc/verification.rst,
  with the reason for each). At the 1.1 GHz grade a sixth survives, mutant 21 (bit 4 of IF-B's synchronized read
  pointer inverted in its write gate's enable), which the standard grade's `scan_end` run catches (runs 45 and 46,
  and again 59 and 60 on release 4.0). Like mutant 28 it leaves IF-B's write branch clocked in idle with nothing to
  see at the ports. The idle-power check catches such a branch on the layout, and `make test-gate-faults` catches
  both mutants on the RTL at both grades' periods (doc/verification.rst, Surviving mutants).
* Release 3.0's margin at 909 ps is thin: +21.0 ps at SS in run 46, on the path from the core's copy of the
  configuration to IF-A's gain correction. Release 4.0 has +40.5 ps (run 60) from repairs that aim 20 ps past zero,
  at the cost of SLVT at 20.2% of the cells. Release 5.0 has +32.0 ps (run 72) with SLVT at 9.4%, since its repair
  at global route changes a few cells at a time, release 5.1 +33.9 ps (run 77) with SLVT at 12.1%, and release 5.2
  +33.1 ps (run 81) with SLVT at 12.3%.
* Scan-hop hold buffers number 536 in release 5.2 (509 in 5.1, 983 in 5.0, 966 in 4.0, 491 in 3.0), within the limit of 1,100,
  and were not traced hop by hop.
* The bench aims a clear of the alarms at the cycle of a flagged header or of a drop by latencies that a script
  reads from the RTL (doc/verification.rst, Speed grades). At the ports alone that case cannot be told from a clear
  one cycle early (doc/verification.rst, Release 1.1).
* The SRAMs have typical-only views, so their timing, power and the static drop are estimates
  (doc/integration.rst, Not run).
* The cell count is 71,409 after synthesis at the 1.1 GHz grade's periods (69,218 for release 2.1), the size that the
  function needs with `T = 9` (doc/plan.rst, Size).
* The longest scan chain holds 1,050 flops in release 5.1, 1,062 in release 5.0, 1,064 in release 4.0 and 1,067 in
  release 3.0 (1,019 in release 1.0), which lengthens the tester's shift by 3 to 5%.
* The bench's run with the dropped count saturated takes about 17 ms of simulated time and stands outside the
  sign-off runs (`make drop-count`, at both grades), so the mutant draw and gate simulation do not see it.
* The bench's watchdogs and its fixed waits for responses and settling stay in nanoseconds. They hold at any core
  period up to 1.0 ns, since link_clk is fixed and the core only gets faster, and the tightest is `swap_coef` at
  1.1 GHz (60 of 80 us). A slower grade would need them derived.
* At the 1.1 GHz grade with integrations of 8 frames, a short integration at a scan end is never sent, and a read
  of a whole table fits between two spectra only from 15 frames (13 at 1.0 GHz). The interface note and the
  integration note give both grades' windows (doc/interface.rst and doc/integration.rst, Speed grades).
* A die's grade is shown only by the functional workload at the grade's clocks on the tester, which belongs to the
  chip's test program and was not run here (doc/integration.rst, Speed grades).
* The scan chains may hold 1,070 flops in the flow's settings, 30 fewer than the 1,100 that release 3.0 allows.
* The one-branch hold buffers number 360 in release 5.1, 641 in release 5.0, 525 in release 4.0, 383 in release 3.0, 483 in 2.0 and 112
  in 1.0. In releases 2.0 and 5.0 they sit on the FFT's delay-line pairs, which launch and capture on neighbouring
  leaves (runs/one_branch_hold.rst, runs/release50.rst); those of releases 3.0 and 4.0 were not traced.
* Release 3.0 is a new base-layer revision, with release 2.1's metal change in its RTL and all 93 spare groups
  complete for the next change in metal. Releases 4.0, 5.0 and 5.1 have 83 complete groups.
* The derivative starts at 68% utilization, not the 53% that the specification's outline names, because the chip's
  floorplan now sets its die (doc/plan.rst, Floorplan). The limits of both grades hold its die area, and the
  floorplan check holds the 68%.
* `make signoff` runs the two grades one after the other, since two whole runs side by side ran out of the
  machine's 47 GB.

## Hand-off

`make handoff` builds the views of the routed layout for each grade, into build/handoff/dbe_slice (standard grade)
and build/handoff/dbe_slice_1100 (1.1 GHz grade): the database and DEF, GDS, LEF abstract, netlist, SPEF, Liberty of
each mode at SS, TT and FF, and a standalone SDC of each mode and corner with the grade's periods. Each view is
written in a session of its own corner, from constraints without port drivers. It also writes the timing and power
reports at the three corners, the comparison of each Liberty with the block's own port timing, the hold buffers by
cause, and the list of spare cells (instance, cell, place, clock leaf and scan neighbours). The abstract, GDS, netlist
and SPEF are the same at both grades, and the Liberty arcs are the same within 0.0001 ps (`make compare-grades`),
since the period enters no arc. `make release51-views` builds release 5.1's views of both grades from its layout
commit, and `make compare-views-51` compares them with the latest layout's: pin names, directions, layers, places,
the outline and the arcs must agree. Every port figure that moves by more than 10 ps is listed, and
runs/release52.rst (Views) gives the cause of each group. `make release50-views` and `make compare-views-50` do the
same against release 5.0, which release 5.1 was compared with (runs/release51.rst, Views), and `make
release40-views` and `make compare-views` against release 4.0, which release 5.0 was compared with
(runs/release50.rst, Views). Release 4.0 was compared in the same way with release 3.0's views, as a
derivative whose outline and pin places moved (runs/release40.rst, Views). doc/integration.rst
gives what the top needs from them at each grade, and what changes for the derivative.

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
| [runs/release52.rst](runs/release52.rst) | release 5.2: the two repairs of the stream alignment, the runs, figures and hold buffers by class against release 5.1, and views |
| [runs/release51.rst](runs/release51.rst) | release 5.1: the nine repairs, the runs, the slew and chain fixes of the flow, figures and hold buffers by class against release 5.0, and views |
| [runs/release50.rst](runs/release50.rst) | release 5.0: the gates, the runs, power per SRAM clock pin and by group, hold buffers by class, SRAM clock against its launching registers, figures against release 4.0 and views |
| [runs/register_gates.rst](runs/register_gates.rst) | the register groups gated in release 5.0, chosen from release 4.0's toggle rates |
| [runs/release40.rst](runs/release40.rst) | release 4.0: the floorplan's choices, density and congestion, the runs that decided them, figures against release 3.0 and views |
| [runs/release30.rst](runs/release30.rst) | release 3.0: the build, figures at both grades, hold buffers by cause, power and views against release 2.1 |
| [runs/register_copies.rst](runs/register_copies.rst) | copies of the twiddle-table and weight registers placed at 1.1 GHz, and why they were left out |
| [runs/release21.rst](runs/release21.rst) | release 2.1: the metal change, its spares, nets, masks, timing and views |
| [runs/bench_grades.rst](runs/bench_grades.rst) | the bench at both speed grades: why ten runs failed at 0.909 ns, and the fixes |
| [runs/grade1100_placement.rst](runs/grade1100_placement.rst) | release 2.1's RTL placed and routed at both grades, the misses at 909 ps by unit, class and loop |
| [runs/one_branch_hold.rst](runs/one_branch_hold.rst) | the one-branch hold buffers of release 2.0, pair by pair against release 1.0 |
| [runs/eco.rst](runs/eco.rst) | the ECO of release 1.1: how it was built, its bounds, figures and views |
| [tools/README.rst](tools/README.rst) | tool versions and which tool runs each step |

The routed layout of release 5.2 is drawn in [doc/layout.png](doc/layout.png), its global route's congestion in
[doc/congestion.png](doc/congestion.png), release 5.1's in [doc/layout51.png](doc/layout51.png),
[doc/floorplan51.png](doc/floorplan51.png) and [doc/congestion51.png](doc/congestion51.png), release 5.0's in [doc/layout50.png](doc/layout50.png),
[doc/floorplan50.png](doc/floorplan50.png) and [doc/congestion50.png](doc/congestion50.png), release 4.0's in [doc/layout40.png](doc/layout40.png),
[doc/floorplan40.png](doc/floorplan40.png) and [doc/congestion40.png](doc/congestion40.png), release 3.0's layout
and floorplan in [doc/layout30.png](doc/layout30.png)
and [doc/floorplan30.png](doc/floorplan30.png), and the placement of the 1.1 GHz measurements in
[doc/place1100.png](doc/place1100.png).

## Layout of the repository

| folder | content |
| --- | --- |
| rtl/ | SystemVerilog, one module per file; rtl/macros/ holds our behavioural models of the three SRAM macros |
| model/ | bit-exact Python reference model and its tests; it writes the bench cases in tests/cases/ |
| tb/ | the top-level self-checking testbench (twelve runs) |
| tests/ | unit benches, the interface cases (tests/interface), bench cases and latencies, the faults planted in the overflow and drop flags and the tests of our own checks |
| eco/ | the ECO scripts and patches of releases 1.1 and 2.1, which run only at their own commits (eco/README.rst) |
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
| `make test` | the CI checks: model and unit tests, the interface cases, the constraints of both grades, the bench's latency include against rtl/, the sign-off function checks of the standard grade (lock, design, bench, coverage, mutants) and the design and bench of the 1.1 GHz grade, the flow through placement with its checks, equivalence of the placed netlist, and the early sign-off under both grades |
| `make final gds` | the layout from synthesis to the routed, filled database and the GDS |
| `make signoff` | release 4.0's floorplan from its commit (the start of the frozen check), the layout to GDS, the whole sign-off under each grade's limits, one after the other in build/signoff/GRADE, and the project's own checks (`SIGNOFF_FLAGS=--record` or `--release` go to the command) |
| `make place GRADE_SDC= BUILD=build/flow_1000` | the flow with the standard grade's periods, in a build folder of its own (any stage); the default is the 1.1 GHz grade's |
| `make handoff` | the hand-off views and reports of both grades from the routed layout (run `make signoff` or `make gds` first) |
| `make release30-views` | release 3.0's layout and the views of both grades, built from its commit in build/release30 (about an hour beside a sign-off run) |
| `make release40-views` | release 4.0's layout and the views of both grades, built from its commit in build/release40 |
| `make interface-cases` | the directed runs at the ports of tests/interface, in Verilator at both periods and in the four-state simulator |
| `make release50-views`, `make compare-views-50` | release 5.0's layout and views built from its layout commit in build/release50, and the latest views against them |
| `make compare-views`, `make compare-grades` | the latest views against release 4.0's, and the two grades' views against each other |
| `make test-memory-faults`, `make test-macro-gates` | the memory wrappers' unit test against its planted faults, and every clock gate's edges against its enable and every gated SRAM pin's accesses against committed reference counts in the bench's workload, which must fail on each planted gating mutant |
| `make move-pins` | flow/pin_places.tcl written again from release 3.0's floorplan for the derivative's outline |
| `make congestion` | the congestion map of the global route (build/flow/congestion.png) with its figures by layer and channel |
| `make own-checks` | the project's own checks on the latest layout |
| `make test-flag-faults`, `make test-drop-faults` | the bench against the nine faults planted in the overflow flag and the six in the drop flag, at 1.0 and 0.909 ns |
| `make test-gate-faults` | mutants 21 and 28 planted in copies of rtl/, each caught by the edges of IF-B's write branch clock in the idle run's window, at 1.0 and 0.909 ns |
| `make drop-count` | the bench's run with the saturated dropped count, at 1.0 and 0.909 ns (about 10 minutes) |
| `make bench-latency` | the bench's latency include written again from rtl/ (`make test-bench-latency` checks it) |
| `make pictures` | doc/floorplan.png and doc/layout.png from the latest layout |

Build output goes to `build/`. At release 4.0's layout commit a whole `make -j3 signoff SIGNOFF_FLAGS=--record
THREADS=8` took about 100 minutes (the layout 13, run 59 46 and run 60 42, with the hand-off beside them),
and `make -j2 handoff THREADS=4` 30 minutes beside the sign-off.
