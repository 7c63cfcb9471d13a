Release 3.0: one layout for both speed grades
=============================================

Release 3.0 is the die that serves both speed grades: the standard grade at 1.0 GHz and the 1.1 GHz grade (core_clk
0.909 ns, ADC clocks 1.818 ns). It holds release 2.1's function. rtl/ equals release 2.1's rtl/ with its patch
eco/rtl.patch applied, and no register was added (doc/design_review.rst, Release 3.0, step 2). What is new is the
layout: every stage, synthesis to the ECO, takes the 1.1 GHz constraints (constraints/grade_1100.sdc ahead of
constraints/func.sdc), and the one layout is judged under the sign-off limits of each grade. Copies of the twiddle
table and weight registers, which the placement record at 909 ps proposed, were placed and left out
(register_copies.rst, runs 40 to 42).

How it is built
---------------

``make -j3 signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of ec1df1c with an empty build folder:

* release 1.0's floorplan from its commit, the start of the frozen check (``make release10-start``),
* the layout to GDS with ``GRADE_SDC = constraints/grade_1100.sdc``, the Makefile's default from this release,
* the command's whole sign-off under signoff/dbe_slice.toml (run 45), then under signoff/dbe_slice_1100.toml (run 46),
  each in its own folder (build/signoff/dbe_slice and build/signoff/dbe_slice_1100) on 8 cores,
* the project's own checks on the same layout beside them, idle power once at each grade's period.

The two runs of the command go one after the other. Two whole runs side by side ran out of the machine's 47 GB and
were stopped by the kernel; one run peaked at 28.6 GB with the own checks and release 2.1's build beside it. The
layout took 8 minutes and each run of the command 42, 93 minutes in all.

The flow's own figures at 909 ps, SS with 5% OCV and the uncertainty in (ps):

==============================  ========  ========  ==========================================================
stage                           setup     hold      note
==============================  ========  ========  ==========================================================
placement, ideal clocks         +10.27    +18.84    scan flops, clock gates, spares in
clock tree, after repair        +15.21    +10.01
global route, after repair      +10.17    +10.03    0 overflow on every layer, 620,950 um of guides
detailed route                  +13.01    +8.98     0 router violations
ECO stage                       +13.01    +12.28    one round, kept
==============================  ========  ========  ==========================================================

The DEF and GDS are the same, byte for byte, as those of the working build that chose this flow and of the clean
build of cfc44b9 (runs 43 and 44), which differs from ec1df1c in one test:

.. code-block:: text

   build/flow/final.def  sha256 52bb6a2d85f6e71d5e49fcda9c564718bb902b3f97fc09c303dc9e0a6e0607c1
   build/flow/final.gds  sha256 223f30f0c3b55a2021965c3af58d954b2a48a15d446b5b3adbdbdc7edfe71203

Results
-------

The command gave SIGNOFF PASS under both configurations, 29 checks passed in each (lines of the log):

.. code-block:: text

   $ make -j3 signoff SIGNOFF_FLAGS=--record THREADS=8
   signoff 1.6d: dbe_slice (block, asap7); logs in .../build/signoff/dbe_slice
   PASS  equiv        6 of 6 items passed, 469 s
   PASS  frozen       3 of 3 items passed, 483 s
   PASS  lvs          7 of 7 items passed, 807 s
   PASS  slack        42 of 42 items passed, 858 s
   PASS  power        6 of 6 items passed, 1438 s
   PASS  ir           2 of 2 items passed, 2150 s
   PASS  drc          3 of 3 items passed, 2411 s
   PASS  mutants      2 of 2 items passed, 2528 s
   SIGNOFF PASS dbe_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff 1.6d: dbe_slice_1100 (block, asap7); logs in .../build/signoff/dbe_slice_1100
   PASS  slack        42 of 42 items passed, 922 s
   PASS  power        6 of 6 items passed, 1561 s
   PASS  ir           2 of 2 items passed, 2275 s
   PASS  mutants      2 of 2 items passed, 2524 s
   SIGNOFF PASS dbe_slice_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Slacks at each corner and mode, from each run's timing tables (ps; shift setup in ns):

=====================================  ======================  ======================  ======================
figure (sign-off)                      standard, run 45        1.1 GHz, run 46         release 2.1, run 32
=====================================  ======================  ======================  ======================
core_clk period                        1,000 ps                909 ps                  1,000 ps
setup, func, SS / TT / FF              +112.0 / +357.9 /       +21.0 / +266.9 /        +25.4 / +299.6 /
                                       +400.2                  +309.2                  +406.9
setup, shift, SS / TT / FF (ns)        +6.342 / +6.461 /       the same as at 1.0 ns   +6.312
                                       +6.524
hold, func, SS / TT / FF               +31.5 / +20.5 / +11.9   +31.5 / +20.5 / +11.9   +34.9 / +20.3 / +11.8
hold, shift, SS / TT / FF              +31.3 / +20.5 / +11.9   +31.3 / +20.5 / +11.9   +34.9 / +20.3 / +11.8
power, workload, TT                    123.13 mW               135.02 mW               122.23 mW
static drop, worst rail                1.52% (10.6 mV, VDD)    1.66% (11.6 mV, VDD)    1.48% (10.35 mV)
wire length, vias                      460,607 um, 747,379     the same layout         445,261 um, 718,406
registers                              14,569                  14,569                  14,569
cells placed, area                     80,253, 12,172 um2      the same layout         78,430, 11,987.8 um2
cells after synthesis                  71,409                  71,409                  69,218
timed endpoints                        61,178                  61,178                  61,174
bench, coverage, mutants               pass, 99.18%, 28/30,    pass, 99.18%, 27/30,    pass, 99.18%,
                                       17/20                   17/20                   28/30, 17/20
=====================================  ======================  ======================  ======================

The worst items of the slack and drop checks under each configuration (``report.json`` of each run):

.. code-block:: text

   run 45  0.11202 ns (at least 0), u_link.u_cfg.core_settings[151]$_DFFE_PP_/QN to u_correct_a.gain_low1[20]$_DFF_P_/D
   run 46  0.021024 ns (at least 0), u_link.u_cfg.core_settings[151]$_DFFE_PP_/QN to u_correct_a.gain_low1[20]$_DFF_P_/D
   both    0.031463 ns (at least 0), u_sideband_sep.u_lsb.im_low[24]$_DFF_P_/QN to u_sideband_sep.u_lsb.im_low[22]$_DFF_P_/SI
   run 46  1.664 % (at most 2.5), 11.6 mV at hold10046 (218.619, 25.65)
   run 46  1.4426 % (at most 2.5), 10.1 mV at sram_clock6229 (161.784, 148.5)

The worst setup path at both grades runs from the core's copy of the configuration (``u_link.u_cfg.core_settings``)
to IF-A's gain correction, and the 1.1 GHz run reads it 91 ps tighter, the difference of the periods. The drop
grows with the current at the faster clocks, from 10.6 to 11.6 mV on VDD.

Under the standard limits the layout built for 909 ps has 112 ps of setup at SS, against 25.4 ps for release 2.1,
which was built for 1.0 ns. Hold does not depend on the period: both runs give the same hold slacks. The cell area
grew by 1.5% over release 2.1 (184 um2), from repair at the shorter period; power at TT grew by 0.74% at the
standard grade's clocks.

The equivalence check proved the layout's netlist equal to its synthesis under both configurations: 14,654 of
14,654 next states, and the clocks, edges and resets of 14,569 registers. The RTL check compared that synthesis with
rtl/ and proved 13,193 of 14,654 next states, every output, clock, reset and macro input, and rests the other 1,461
on 64 random runs of 20,000 cycles with no difference.

The standard grade's mutant draw leaves the same five survivors as every release before (doc/verification.rst). The
1.1 GHz grade's draw of the same 30 mutants leaves a sixth, mutant 21, which inverts bit 4 of IF-B's synchronized
read pointer in its write gate's enable. At 1.0 ns the ``scan_end`` run catches it, because a spectrum that the run
waits for does not come (no spectrum within 6374 ns). At 0.909 ns that run expects the short integration at the
scan end to be dropped (doc/verification.rst, Speed grades), and no run sees the mutant. Which spectrum it holds back
at 1.0 ns was not traced. Like mutant 28 it keeps IF-B's write branch clocked in idle, which ``make
test-gate-faults`` now catches on the RTL at both periods (doc/verification.rst, Surviving mutants).

Own checks
----------

Every own check passed on the layout (build/checks/own-checks.log of the run). The clock tree, chains, hold buffers,
spares, Vt mix and outline are figures of the layout alone, so they stand for both grades. Idle power runs at each
grade's period:

=====================  ==========================================================================
own check              release 3.0
=====================  ==========================================================================
scan shift             16 of 16 chains shift, 14,654 of 14,654 scan flops
scan chains            16 chains, longest 1,067 flops (flow cap 1,070, limit 1,100), 0 faults
scan hops              491 hold buffers on 14,670 scan hops (limit 1,100), 3,940 hold buffers in all
reset, RTL             0 of 20,354 samples with an unknown control output, 0 of 5 STATUS reads with unknown bits
reset, netlist         the same on the layout's netlist
clock tree             insertion at most 284.4 ps and skew at most 67.8 ps (scan_clk, shift, SS); core_clk
                       249.6 ps and 64.4 ps at SS
idle power, 1.0 ns     5.7% (3.09 of 54.40 mW of standard cells at full load), only the control branch clocked
idle power, 0.909 ns   5.3% (3.17 of 59.70 mW), only the control branch clocked
hold buffers           3,940 cells, 327.0 um2, 2.69% of 12,172 um2
spare cells            93 groups, 930 cells, 0 broken rules, reach 18.6 um (limit 20.0)
Vt mix                 SLVT 9,413 of 80,253 cells, 11.7%
outline                226.96 x 151.20 um, utilization 55.5%, 0 faults
=====================  ==========================================================================

Hold buffers by cause
---------------------

The own check ``hold-buffers`` takes the cause of the worst hold path through each buffer, over both modes at FF
(doc/checks.rst, Hold buffers). Release 3.0 against release 2.0 (runs/release20.rst), whose buffers release 2.1
kept:

==============  ============  ============
cause           release 2.0   release 3.0
==============  ============  ============
scan chain      589           491
crossing        202           192
macro pin       2,213         2,534
port            142           79
clock branches  109           261
one branch      483           383
in all          3,738         3,940
==============  ============  ============

The buffers take 2.52% and 2.69% of the standard-cell area, against the limit of 10%. Release 3.0 was placed, clocked
and repaired anew with other constraints, so every class moved. The SRAM input pins, which need 50 ps of hold at
every corner, hold two thirds of the buffers in both. The moves were not traced pair by pair, as
runs/one_branch_hold.rst did for release 2.0. In the placement record the same RTL had 3,940 hold buffers when built for 909 ps
(run 37, the same flow as this layout) and 3,590 when built for 1.0 ns (run 36), so the shorter period brings about
350 more (runs/grade1100_placement.rst).

Power
-----

The hand-off's power reports (``make handoff``, reports/power.txt of each grade) run the bench's workload and idle
runs on the final netlist at the grade's periods, with the hand-off's own extraction. They are estimates, since the
SRAMs have typical views only (mW):

=============================  ===============  ===============  ===============
figure, TT                     release 2.1      3.0, 1.0 GHz     3.0, 1.1 GHz
=============================  ===============  ===============  ===============
workload, total                122.93           123.79           135.75
workload, standard cells       53.37            54.23            59.42
workload, macros               69.56            69.56            76.32
idle, total                    3.07             3.09             3.17
leakage, workload              2.18             2.20             2.20
=============================  ===============  ===============  ===============

At the 1.1 GHz grade the workload's dynamic power grows with the clock rate, 9.7% for 10% more cycles a second,
while the energy of the workload stays at 1.08 uJ in the command's reports (1,080.7 nJ over 8,777 ns in run 45 and
1,078.0 nJ over 7,984 ns in run 46). The standard cells draw 1.6% more than in release 2.1 at 1.0 GHz, from the
larger area that the shorter period's repair left. Idle power is 5.7% and 5.3% of full-load standard-cell power at
the two grades (Own checks). At SS the workload draws 115.2 and 126.3 mW, and at FF 140.9 and 154.5 mW.

Views
-----

In the clean checkout of runs 45 and 46, ``make -j2 handoff THREADS=4`` built the views of both grades in 22
minutes, and ``make release21-views THREADS=4`` built release 2.1 from its commit 58d7bd9 in build/release21 (its
``make eco`` and ``make handoff-21``, 52 minutes). That build checked release 2.0's DEF and GDS against their record
and gave release 2.1's DEF and GDS with the digests of runs 31 to 33 (13732ce4... and 35a886c8...).

The two grades' views come from the one layout. Abstract, GDS, netlist, SPEF and the shift-mode Liberty are the
same files. The functional Liberty differs only in adca_clk's minimum period, by 0.0001 ps, and the standalone SDCs
in the two periods that they set (``set core_period 909`` and ``set adc_period 1818`` at the 1.1 GHz grade).
``make compare-grades``:

.. code-block:: text

   abstract: 246 pins, outline 226.962 x 151.2 um, 0 differences from build/handoff/dbe_slice
   liberty func SS: 454 arcs against 454, 0 differences
   liberty shift SS: 474 arcs against 474, 0 differences
   port timing SS: 928 arcs, largest change +0.00 ps (adca_clk minimum_period from adca_clk, func, rise_constraint)
   view comparison: pins, outline and timing arcs as in build/handoff/dbe_slice: PASS

The port figures do not depend on the period, since each is a delay or a check from a clock pin. A top that runs
the 1.1 GHz grade takes the same views and its own periods. Timed with their own standalone SDC on the hand-off
netlist and SPEF, core_clk has +104.0 ps of setup at SS at 1.0 ns and +13.0 ps at 0.909 ns. The hand-off extraction
reads about 8 ps below the command's (+112.0 and +21.0 ps).

Against release 2.1 (``make compare-views``, build/handoff/compare_views_21.txt), the abstract is the same and so
are the arcs, and the port figures move, since every cell was placed and routed again:

.. code-block:: text

   abstract: 246 pins, outline 226.962 x 151.2 um, 0 differences from build/release21/src/build/handoff_21
   liberty func SS: 454 arcs against 454, 0 differences
   liberty shift SS: 474 arcs against 474, 0 differences
   port timing SS: 928 arcs, largest change +209.31 ps (scan_clk minimum_period from scan_clk, shift, fall_constraint)
   port timing TT: 928 arcs, largest change -139.01 ps (link_tx_tready setup_rising from link_clk, func, fall_constraint)
   port timing FF: 928 arcs, largest change -98.73 ps (link_tx_tready setup_rising from link_clk, func, fall_constraint)
   view comparison: pins, outline and timing arcs as in build/release21/src/build/handoff_21: PASS

The moves at SS, by port, with their causes:

=====================================  ==================  ===================================================
port figure, SS                        change              cause
=====================================  ==================  ===================================================
core_clk minimum period                988 to 896 ps       the layout is built for 909 ps
link_clk and scan_clk minimum period   1,440 to 1,650 ps   a longer link-domain path, which keeps 2.65 ns of
                                                           slack at 6.4 ns
adcb_clk minimum period                716 to 797 ps       a longer IF-B path, which keeps 886 ps of slack at
                                                           1.818 ns
link_tx_tready setup                   -204 ps             the ready's enable tree has 7 cells against 9 (an OR2
                                                           and two BUFx5 in place of INV, AND2 and four
                                                           repair buffers), arriving at 3,595 against 3,772 ps
link_tx_tdata clock-to-output          up to -109 ps       one INVx2 after the output flop's QN in place of
                                                           three inverters
scan_in and scan_out                   +92.6 to -103.5 ps  the chains start and end on other flops after the
                                                           new stitching
link_rx_tdata setup and hold           up to 64 ps         the inputs' new placement, buffering and clock
                                                           arrivals
every other port                       under 49 ps
=====================================  ==================  ===================================================

A lower setup or clock-to-output figure gives the top more room, and a higher hold figure takes some. A top built
with release 2.1's views must time the block again with 3.0's. An input's hold requirement grows by at most 92.6 ps
(scan_in[14] in shift mode), and by at most 48.6 ps outside the scan ports (link_rx_tdata[6]).

Release runs
------------

In the same checkout, after the hand-off, the command ran on the recorded layout with ``--release`` under each
configuration, one after the other (``signoff run signoff/dbe_slice.toml --release -j 7 --out
build/signoff/release_dbe_slice``, and the same for dbe_slice_1100):

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dbe_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dbe_slice_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run 47 took 40 minutes and run 48 42, and each gave its sign-off run's figures and survivors again.

Not checked
-----------

* Two whole runs of the command side by side ran out of the machine's memory, so ``make signoff`` runs the grades one
  after the other.
* Mutant 21 survives the 1.1 GHz grade's draw (Results). The bench is locked, so the test that catches it stands
  outside the bench and the draw.
* The hold-buffer classes were not traced pair by pair against release 2.0.
* The causes of the port moves were read on the worst path of each port named above, not on every arc.
* A die's grade is shown on the tester by the functional workload at the grade's clocks, which belongs to the chip's
  test program and was not run (doc/integration.rst, Speed grades).
* SRAM timing and power rest on typical-only views, so the power and the static drop are estimates at both grades.
* The clean build of cfc44b9 (runs 43 and 44) was stopped with the machine during run 44, so it left no record. Its
  run 43 gave the figures of run 45.
