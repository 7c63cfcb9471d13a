Release 4.0: the derivative in a smaller outline
=================================================

Release 4.0 (release commit 356486f, layout commit c271326) is a derivative of dbe_slice for the chip's next
floorplan, which packs its four slices into less area. It holds release 3.0's function, RTL, macros and both speed
grades in a 3:2 outline of 202.878 x 135.270 um (27,443 um2, against 34,317 um2), within the 27,454 um2 that the
limits of both grades now set. Release 3.0 stays the die of the present chip and rebuilds from its commit. The floorplan is described in the plan (doc/plan.rst,
Floorplan) and the faults found in it in the review (doc/design_review.rst, Release 4.0).

Floorplan
---------

The seven macro pairs of release 3.0 take 245.8 um, more than release 3.0's row rules leave at this width, so one
rule had to give. We kept both rows in their order and let the south row cross the middle of the south edge, because
that keeps the spectrum path short: real-split buffers at the east end of the north row, weight banks in the south
row below them, integration RAMs beside the link pins on the east edge. The south pins moved west of the south row.
Every pin keeps release 3.0's edge, layer and order, and each edge's group moved as a whole (``make move-pins``).

=================================  ===========================  ===========================
figure                             release 3.0                  release 4.0
=================================  ===========================  ===========================
die                                226.962 x 151.200 um         202.878 x 135.270 um
die area                           34,317 um2                   27,443 um2
core                               224.802 x 149.040 um         200.718 x 133.110 um
utilization at the floorplan       53.9%                        67.6%
cells over the area they can use   about 53%                    72.6% at placement
north row                          x 69.9 to 213.9 um           x 45.9 to 189.8 um
south row                          x 115.5 to 217.3 um          x 100.0 to 201.8 um
west band                          68.9 um                      44.8 um
south pins                         x 101.0 to 112.5 um          x 85.5 to 96.9 um
west and east pin groups           about the edge's middle      the same, 7.968 um lower
=================================  ===========================  ===========================

Density and congestion
----------------------

The cells can use about 16,180 um2 of the 26,718 um2 core, after the macros, their channels and the 1 um keep-outs.
At 11,635 um2 of placed cells that is 72.6%. The global placement density is 0.80, about 10% above that, and the
spare groups stand on a 17.5 um grid.

Global routing of the release layout (run 56, which took run 55's clock tree) ends with no overflow on any layer,
after 1,620 tracks of overflow on its first routes and one track after the second pass. Its usage per layer is
12.4% (M2), 19.5% (M3), 23.9% (M4), 11.7% (M5), 18.0% (M6) and 11.6% (M7), with 563,426 um of guides. The router
names its tightest area at (16.0, 63.8) to (18.2, 66.1) um, inside IF-A's ADC FIFO at its pin edge, at 114% of what
detailed routing can fill, and 0.1% of the die above 100%.

.. figure:: ../doc/congestion40.png
   :width: 100%

   Global route of run 56: demand over free tracks per gcell of 0.57 um, horizontal layers left, vertical right
   (``make congestion``, scripts/congestion_picture.py).

The map counts each guide box as one track in every gcell that it covers, and the free tracks less the macro
obstructions, the supply wires and the M3 and M5 strips kept along the macro pin columns. It reads the low layers
higher than the router does, mostly through the via stacks at pins (27.6% of its demand), and M5 to M7 within about
1 point. 1.7% of the gcells lie above 80% of their free tracks and 0.09% above 100%. The hot spots are small
clusters of cells in the middle band, near the link pins, and just east of the west band at y = 38 to 49 um:

=====================================  ======  ======  ======  ======  ============  ============
channel (um)                           H mean  H max   V mean  V max   mouth H max   mouth V max
=====================================  ======  ======  ======  ======  ============  ============
ADC FIFOs, x 19.1 to 28.7              15.4%   71.9%   11.2%   53.0%   68.4%         36.8%
raw capture, x 62.6 to 71.3            9.5%    203%    11.5%   57.0%   68.4%         56.7%
FFT delay, even, x 96.3 to 109.5       5.8%    82.1%   16.9%   87.4%   61.5%         87.4%
FFT delay, odd, x 126.2 to 139.3       6.1%    53.5%   19.0%   76.5%   71.4%         81.9%
real split, x 164.4 to 173.1           6.9%    45.6%   12.5%   54.6%   71.4%         62.8%
weights, x 116.7 to 125.4              6.6%    45.8%   19.8%   71.0%   91.3%         79.2%
integration 0, x 150.4 to 163.6        8.3%    96.6%   21.7%   90.1%   107%          95.6%
integration 1, x 180.3 to 193.4        6.9%    71.4%   20.6%   107%    81.6%         115%
=====================================  ======  ======  ======  ======  ============  ============

The 203% inside the raw capture channel lies in a gcell that a macro edge crosses, where the map leaves few free
tracks on M4 and the pins' last wires end. The channels themselves run at 6 to 22% on average. Their mouths into
the middle band are the hot places: the integration channels' mouths reach 107% and 115% in their hottest gcell,
where 420 pins each turn toward the link, and the router cleared them without overflow and detailed routing
without a fault.

Runs
----

Every run below was built at 909 ps (``GRADE_SDC = constraints/grade_1100.sdc``) from release 3.0's RTL. Runs 49,
50, 55 and 56 are working builds, and runs 51, 52, 57 and 58 the sign-off command's slack and electrical checks
alone (``--only slack,electrical``) under the 1.1 GHz limits on their routed layouts.

* Run 49 placed the first floorplan at +6.95 ps, short of the +10 ps gate. Placement repair had found +20.36 ps and
  no miss, so it changed nothing, and legalizing the cells at this density took 13.4 ps from the worst path, an
  estimator loop (``u_estimate_a_bandwidth.lo`` to ``acc[39]``, 18 cells, 842 ps of cells and 6 ps of wire). 234
  endpoints lay under 50 ps (release 3.0: 466). We routed run 49 only to see what routing gives at this density:
  no overflow, +11.5 ps after the ECO stage and +20.1 ps in the sign-off slack check (run 51).
* Run 50 sets the repair at placement to aim 20 ps past zero (``place_setup_margin``), so that legalizing leaves
  the gate. It placed at +24.09 ps with 228 endpoints under 50 ps and 2 under 25 ps, the worst now a weight product
  of the separation (``u_sideband_sep.weights[50]`` to ``u_lsb.re_low[24]``). It routed from a global route with no
  overflow, with no router fault, at +39.5 ps after the ECO stage and +42.4 ps in the sign-off slack check (run 52).
  Its repair at global route began at +6.7 ps, under its own aim, and sized 17,352 cells together (13,468 of them
  to another Vt), which took SLVT from 12.0% to 19.9%.
* Runs 53 and 54 were the whole sign-off of run 50's layout from a clean checkout of 922c224, which built the same
  DEF byte for byte. Both gave SIGNOFF PASS (setup +133.4 ps at 1.0 ns and +42.4 ps at 909 ps, hold +11.6 ps, static
  drop 1.42% and 1.56%), but one own check failed:

  .. code-block:: text

     spare cells, reach     26.2 um worst at (201.5, 13.5), 8.1 um mean over 19015 sites on a 1.0 um grid
     spare cells: 83 groups, 830 cells, 0 broken rules, reach 26.2 um (at most 20.0): FAIL

  The south row ended 3 um short of the core's east edge, and the strip of rows east of it, 2 um wide, took no
  spare group, since a group is 4.5 um long. Every other site lay within 20 um of a group.
* Run 55 places the south row flush with the core's east edge, which removes the strip, and moves the south pins
  east with it by 3.0 um (core_clk from 93.900 to 96.924 um). It placed at +24.24 ps with 268 endpoints under
  50 ps, and every site lies within 16.5 um of a spare group. Its repair at global route began at +11.4 ps, above
  its own aim, and left the design almost as it was, so it ended the flow at +11.8 ps and the sign-off slack check
  at +17.7 ps (run 57), as run 49 had.
* Run 56 takes run 55's clock tree and sets the repair at global route to aim 20 ps past zero
  (``groute_setup_margin``). It ended the flow at +33.3 ps and the sign-off slack check at +40.5 ps (run 58),
  with SLVT at 20.4% of the cells. This is the release layout.

=============================  ========  ========  ========  ========  ========
figure at 909 ps               run 49    run 50    run 55    run 56    3.0
=============================  ========  ========  ========  ========  ========
placement, setup (ps)          +6.95     +24.09    +24.24    +24.24    +10.27
endpoints under 50 ps          234       228       268       268       466
global route, before repair    +3.6      +6.7      +11.4     +11.4     +6.5
global route, after repair     +10.9     +31.9     +10.1     +29.7     +10.2
after the ECO stage            +11.5     +39.5     +11.8     +33.3     +13.0
sign-off slack check           +20.1     +42.4     +17.7     +40.5     +21.0
hold at FF, sign-off           +10.7     +11.6     +10.6     +10.9     +11.9
SLVT share                     11.6%     19.7%     15.5%     20.4%     11.7%
hold buffers                   4,141     3,857     4,111     4,177     3,940
=============================  ========  ========  ========  ========  ========

Endpoints under 50 ps at placement, by the unit that holds the endpoint:

=======================  ==========  ==========  ==========
unit                     run 49      run 50      run 55
=======================  ==========  ==========  ==========
u_fft                    130         129         149
u_sideband_sep           38          36          42
u_correct_a              24          23          19
u_correct_b              20          21          34
u_power_integ            11          8           9
estimators               11          11          15
all                      234         228         268
=======================  ==========  ==========  ==========

The build
---------

``make -j3 signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of c271326 with an empty build folder built
release 3.0's floorplan from its commit (the start of the frozen check), the layout to GDS, the command's whole
sign-off under signoff/dbe_slice.toml (run 59) and then signoff/dbe_slice_1100.toml (run 60), each in its own folder,
and every own check beside them. The final DEF is run 56's, byte for byte:

.. code-block:: text

   build/flow/final.def  sha256 0f9b6e2abeab867c3b3f32a41205f538a9689d80dc9eb6f996a673012ceaf620
   build/flow/final.gds  sha256 33a5ab24cfb6b1db72303f5b84365b9dbb7e8e3937101a6f42486708664950a4

Lines of the two reports:

.. code-block:: text

   signoff 1.6d: dbe_slice (block, asap7); logs in .../build/signoff/dbe_slice
   PASS  frozen       1 of 1 items passed, 584 s
   PASS  slack        42 of 42 items passed, 712 s
   PASS  lvs          7 of 7 items passed, 918 s
   PASS  power        6 of 6 items passed, 2233 s
   PASS  ir           2 of 2 items passed, 2613 s
   PASS  drc          3 of 3 items passed, 2570 s
   PASS  mutants      2 of 2 items passed, 2769 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS dbe_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff 1.6d: dbe_slice_1100 (block, asap7); logs in .../build/signoff/dbe_slice_1100
   PASS  frozen       1 of 1 items passed, 338 s
   PASS  slack        42 of 42 items passed, 471 s
   PASS  lvs          7 of 7 items passed, 774 s
   PASS  power        6 of 6 items passed, 2139 s
   PASS  drc          3 of 3 items passed, 2330 s
   PASS  ir           2 of 2 items passed, 2341 s
   PASS  mutants      2 of 2 items passed, 2491 s
   SIGNOFF PASS dbe_slice_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

In the same checkout, ``signoff run --release`` under each configuration gave the release runs:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dbe_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dbe_slice_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks on the same layout:

.. code-block:: text

   scan shift: 16 of 16 chains shift, 14,644 of 14,644 scan flops: PASS
   scan chains: 16 chains, longest 1064 flops (at most 1070), 0 faults: PASS
   scan hop buffers: 966 on 14,660 scan hops (at most 1,100), 4,177 hold buffers in all (under 4,940): PASS
   reset check, RTL: 0 of 20,354 samples with an unknown control output and 0 of 5 STATUS reads with unknown bits, after power-up and each reset alone: PASS
   reset check, netlist: 0 of 20,354 samples with an unknown control output and 0 of 5 STATUS reads with unknown bits, after power-up and each reset alone: PASS
   clock tree: insertion at most 264.2 ps (scan_clk, shift, SS), skew at most 63.5 ps (scan_clk, shift, SS), limits 350 and 80 ps: PASS
   idle power: 3.24 mW, memories included, against 55.40 mW of standard cells at full load, 5.8% (at most 15%, typical corner, core_clk 1.0 ns): PASS
   idle power: 3.32 mW, memories included, against 60.70 mW of standard cells at full load, 5.5% (at most 15%, typical corner, core_clk 0.909 ns): PASS
   hold buffers: 4177 cells, 331.0 um2, 2.70% of 12263 um2 of standard cells (at most 10%): PASS
   spare cells: 83 groups, 830 cells, 0 broken rules, reach 16.5 um (at most 20.0): PASS
   vt mix: SLVT 16,195 of 80,152 cells, 20.2% (at most 28%): PASS
   floorplan: 0 faults, utilization 69.4%, die 202.88 x 135.27 um (27,443 um2): PASS

Against release 3.0
-------------------

Sign-off figures of runs 45 and 46 (release 3.0) and 59 and 60 (release 4.0), and own checks of the same builds.
Slacks are in ps, shift setup in ns.

====================================  ======================  ======================  ======================  ======================
figure                                3.0, 1.0 GHz, run 45    3.0, 1.1 GHz, run 46    4.0, 1.0 GHz, run 59    4.0, 1.1 GHz, run 60
====================================  ======================  ======================  ======================  ======================
die area (um2)                        34,317                  34,317                  27,443                  27,443
utilization placed / routed           55.5% / 56.7%           the same                69.4% / 71.4%           the same
wire length (um)                      460,607                 the same                416,417                 the same
vias                                  747,379                 the same                728,456                 the same
setup func SS / TT / FF               +112.0 / +357.9 /       +21.0 / +266.9 /        +131.5 / +385.7 /       +40.5 / +294.7 /
                                      +400.2                  +309.2                  +422.5                  +331.5
setup shift SS / TT / FF (ns)         +6.342 / +6.461 /       the same                +6.362 / +6.473 /       the same
                                      +6.524                                          +6.531
hold func FF / TT / SS                +11.9 / +20.5 / +31.3   the same                +10.9 / +18.1 / +28.3   the same
power in the workload, TT (mW)        123.1                   135.0                   124.5                   136.5
of it the macros (mW)                 69.6                    76.3                    69.6                    76.3
idle against full load                5.7%                    5.3%                    5.8%                    5.5%
static drop VDD / VSS                 1.52% / 1.31%           1.66% / 1.44%           1.42% / 1.37%           1.56% / 1.50%
hold buffers                          3,940 (327.0 um2)       the same                4,177 (331.0 um2)       the same
  scan chain                          491                                             966
  crossing                            192                                             193
  macro pin                           2,534                                           2,231
  port                                79                                              87
  clock branches                      261                                             175
  one branch                          383                                             525
SLVT share                            11.7%                   the same                20.2%                   the same
skew, core_clk / scan_clk             64.4 / 67.8             the same                61.0 / 63.5             the same
insertion, core_clk / scan_clk        249.6 / 284.4           the same                247.2 / 264.2           the same
longest chain (flops)                 1,067                   the same                1,064                   the same
spare groups, share, reach            93, 0.95%, 18.6 um      the same                83, 0.83%, 16.5 um      the same
placed cells                          80,253                  the same                80,152                  the same
====================================  ======================  ======================  ======================  ======================

The smaller die shortens the wires by 9.6% and the clock trees by up to 20 ps, and the denser placement puts the
same cells in 80% of the area. The repairs that aim 20 ps past zero make the 1.1 GHz margin about twice release
3.0's and the standard grade's 19.5 ps wider, at the cost of SLVT, which leakage at TT shows as 2.27 against
2.20 mW. Fewer clock-branch and macro-pin buffers and more scan-hop and one-branch buffers change the count by 6%,
and the area by 1.2%. The scan-hop buffers are those of the chains stitched leaf by leaf after the tree, on a tree
that the denser placement built anew. They were not traced hop by hop.

Hold buffers at the SRAM inputs
-------------------------------

Each SRAM input needs its data to stay 50 ps past the macro's clock at every corner, since the kit's views are
typical only, plus the hold uncertainty of 10 ps and the flow's margin of 10 ps. The plan clocks the SRAMs about
40 ps ahead of their port registers, so that this advance and the flops' clock-to-output would meet that hold. We
read the worst hold path into each of the 1,712 SRAM input pins of the release layout at FF with
scripts/sram_hold.tcl, with the derates and without them (``SRAM_HOLD_NOMINAL=1``):

====================  ====  ==========================  ==========================  ===============  ============
macro                 pins  SRAM clock after launch,    SRAM clock after launch,    data, launch     worst slack
                            nominal, median (range)     derated, median (range)     to pin, median
====================  ====  ==========================  ==========================  ===============  ============
fakeram_256x64        444   -8.7 ps (-18.4 to -0.7)     +3.6 ps (-5.2 to +11.8)     77.2 ps          +18.0 ps
fakeregfile_128x64    1152  -8.5 ps (-16.7 to -1.3)     +4.1 ps (-3.8 to +11.5)     80.7 ps          +17.9 ps
fakeregfile_32x46     116   +2.3 ps (-15.3 to +3.2)     +9.5 ps (-3.1 to +10.5)     85.3 ps          +17.8 ps
====================  ====  ==========================  ==========================  ===============  ============

At the input pins the SRAM clock leads the flops that launch into them by only about 9 ps, not the planned 40 ps,
and the ADC FIFOs' clock even trails them. The advance is aimed at the mean late arrival at SS of all the registers
at the macro's ports, on the tree's estimated wires. The write-data, address and mask registers that launch into
the pins arrive about 30 ps before that mean, which we read as their hanging on earlier leaves than the registers
that take the macro's outputs. This was not traced register by register. The hold check then takes the capture clock 5% late and the launch clock 5% early
over a common path that ends high in the tree, which turns the lead into a lag of 4 to 10 ps. The data must
then arrive about 75 ps after the launching edge (50 ps of hold, 10 ps of uncertainty, the flow's 10 ps margin and
the lag), while a flop's clock-to-output and a short wire bring about 65 ps at FF, so 1,564 of the pins take one to
three buffers (2,231 buffers in all, the macro-pin class of the hold buffer check). Release 3.0's
layout, read the same way, shows the same picture (2,534 buffers). An advance aimed at the launching registers, at
FF, or a clock feed that branches lower in the tree would take most of them away. It was not tried in this release.

Views
-----

``make handoff`` in the release checkout built the views of both grades. ``make release30-views`` built release
3.0's from its commit, whose digests (SHA256SUMS of both grades) equal those of release 3.0's own build of runs 45
and 46. ``make compare-views`` then compared each grade's views with release 3.0's under ``--derivative``:

.. code-block:: text

   abstract: 246 pins, outline 202.878 x 135.27 um against 226.962 x 151.2 um, 0 differences in pins, edges and order
   abstract: signal pins by edge 70 west, 136 east, 38 south, 0 north
   abstract: largest pin move 25.368 um (link_tx_tvalid, from 226.920 64.716 to 202.836 56.748)
   liberty func SS: 454 arcs against 454, 0 differences
   liberty shift SS: 474 arcs against 474, 0 differences
   port timing SS: 928 arcs, 681 moving by more than 10 ps, largest change -138.41 ps (link_rx_tvalid setup_rising from link_clk, func, rise_constraint)
   port timing TT: 928 arcs, 598 moving by more than 10 ps, largest change -86.94 ps (link_rx_tvalid setup_rising from link_clk, func, rise_constraint)
   port timing FF: 928 arcs, 409 moving by more than 10 ps, largest change -65.06 ps (scan_out[8] rising_edge from scan_clk sdf_cond 1'b1, shift, fall_transition)
   view comparison: pins, edges, order along the edges and timing arcs as in build/release30/src/build/handoff/dbe_slice: PASS

The two grades give the same lines. Every arc that moves by more than 10 ps is listed in the comparison's output
(build/handoff/compare_views_30_GRADE.txt). By group at SS, with the change as 4.0 less 3.0 (a negative setup or
clock-to-output figure is better for the top):

======================================  =====  ==================  ============================================
ports and figure                        arcs   change at SS (ps)   cause
======================================  =====  ==================  ============================================
link_tx_tdata, clock to output          227    -47 to +126         the link's output registers and port buffers
                                                                   placed anew in the denser east of the middle
                                                                   band; with about 2.6 ns of slack on link_clk,
                                                                   no repair sizes them, so each bit's delay
                                                                   follows its wire
link_tx_tlast, link_tx_tvalid,          8      +21 to +72          the same
link_rx_tready, clock to output
link_rx_tdata, setup and hold           208    -72 to +63          the same for the input registers; hold
                                                                   buffers at the ports (87 against 79) move
                                                                   the hold figures
link_rx_tvalid, link_tx_tready,         9      -138 to +12         their capture logic lies closer to the pins
link_rst_n, setup and hold                                         in the narrower die
link_clk, scan_clk minimum period       2      -80.5, -80.4        the longest link-domain path is shorter
adca_data, adca_valid, setup and hold   106    -34 to +30          the capture flops and their short ADC trees
                                                                   placed again beside pins 7.968 um lower
adcb_data, adcb_valid, setup and hold   15     -38 to +38          the same
scan_in, setup and hold                 61     -60 to +70          the chains, stitched anew on the new
                                                                   placement, start on other flops
scan_out, clock to output, transition   32     -128 to +83         the same at the chains' ends
frame_strobe, core_rst_n, setup and     6      -68 to +60          their registers lie nearer the south pins,
hold                                                               which moved 15.6 um west
core_clk, scan_clk pulse width and      3      -20 to +32          the new tree of core_clk, 3.6 ps shorter at
minimum period                                                     SS
scan_clk, adca_clk clock tree paths     4      -26 to +13          the scan_clk tree 18 ps shorter at SS, and
                                                                   IF-A's ADC tree 9.6 ps longer to the FIFO
                                                                   beside the narrower west band
======================================  =====  ==================  ============================================

The causes are read from the groups: where the ports' registers stand and how their clock trees were built. No
arc was traced path by path.

What was not run or not checked
-------------------------------

* No flat timing with a top, and no timing of the chip's top with these views.
* The hop-by-hop trace of the scan-hop and one-branch hold buffers.
* An advance of the SRAM clock aimed at the registers that launch into the SRAM inputs.
* The grade test on the tester.
