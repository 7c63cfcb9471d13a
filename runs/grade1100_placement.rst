Placement at the 1.1 GHz grade
==============================

The 1.1 GHz grade runs core_clk at 909 ps and the ADC clocks at 1,818 ps, with link_clk and scan_clk as before. We
synthesized and placed today's RTL (6793082) with the flow unchanged, once with the grade's constraints and once with
the standard grade's, to size the pipelining that the grade would need. Nothing in the RTL, the constraints or the
flow settings was changed.

Built with the grade's own constraints, the RTL meets 909 ps at placement, with 10.3 ps of setup slack on ideal
clocks, and no endpoint fails. Because that leaves nothing to sort, we also took both builds through the clock tree
and routing, and timed the standard grade's layout at 909 ps. That layout fails 689 endpoints at placement and 849
once routed, by 69 ps at worst, and the sign-off slack check fails it by 60.6 ps. Those are the paths that the grade
costs, and the ones we classify below.

Runs
----

Both builds ran side by side from a clean build folder, with 4 threads each:

.. code-block:: text

   make place BUILD=build/flow_1100 GRADE_SDC=constraints/grade_1100.sdc THREADS=4
   make place BUILD=build/flow_1000 THREADS=4
   make cts BUILD=build/flow_1100 GRADE_SDC=constraints/grade_1100.sdc THREADS=4
   make cts BUILD=build/flow_1000 THREADS=4
   make final BUILD=build/flow_1100 GRADE_SDC=constraints/grade_1100.sdc THREADS=4
   make final BUILD=build/flow_1000 THREADS=4

Placement took 149 and 147 s, the clock tree 230 and 189 s, and routing with the ECO 280 and 272 s. Both make
variables reached every stage: the synthesis log of build/flow_1100 reports its clock of 909 ps, and each build wrote
only into its own folder. Each database was then timed at SS in functional mode by scripts/grade_paths.tcl, run with
the layout tool named in tools/tools.mk, and scripts/grade_summary.py wrote the tables beside this note
(runs/grade1100_*.tsv). A run is named by its stage and its build, and ``at_0909`` marks a build at the standard
grade timed with the 1.1 GHz constraints:

.. code-block:: text

   THREADS=2 PATHS_DB=build/flow_1100/placed.odb PATHS_OUT=build/paths/place_1100 \
     GRADE_SDC=constraints/grade_1100.sdc $(LAYOUT_RUN) scripts/grade_paths.tcl
   THREADS=2 PATHS_DB=build/flow_1000/final.odb PATHS_OUT=build/paths/routed_1000_at_0909 PATHS_PROPAGATED=1 \
     GRADE_SDC=constraints/grade_1100.sdc $(LAYOUT_RUN) scripts/grade_paths.tcl
   python3 scripts/grade_summary.py runs/grade1100 --run place_1100=build/paths/place_1100 ... \
     --worst place_1100 --worst routed_1000_at_0909 --registers place_1100 --source "..."

===================  =====================  =========  ==================  ======================
run                  database               timed at   clocks              wires
===================  =====================  =========  ==================  ======================
place_1000           flow_1000/placed.odb   1,000 ps   ideal               placement estimate
place_1100           flow_1100/placed.odb   909 ps     ideal               placement estimate
place_1000_at_0909   flow_1000/placed.odb   909 ps     ideal               placement estimate
tree_1000            flow_1000/cts.odb      1,000 ps   propagated          placement estimate
tree_1100            flow_1100/cts.odb      909 ps     propagated          placement estimate
routed_1000          flow_1000/final.odb    1,000 ps   propagated          extracted
routed_1100          flow_1100/final.odb    909 ps     propagated          extracted
routed_1000_at_0909  flow_1000/final.odb    909 ps     propagated          extracted
===================  =====================  =========  ==================  ======================

The script reproduces the flow's own figures on every database (10.27 and 21.63 ps at placement, 15.21 and 19.57 ps
after the tree, 13.01 and 21.84 ps after the ECO). We also ran the sign-off slack check under the 1.1 GHz limits on
both layouts, one after the other. signoff/implementation.toml names build/flow, so that folder was a link to each
build in turn, and it was removed afterwards:

.. code-block:: text

   signoff run signoff/dbe_slice_1100.toml --only slack -j 4 --out build/signoff/slack_1100
   signoff run signoff/dbe_slice_1100.toml --only slack -j 4 --out build/signoff/slack_1000_at_1100

.. code-block:: text

   PASS  slack        42 of 42 items passed, 956 s
   figures: period_ns=0.909 setup_slack_ns=0.021024 hold_slack_ns=0.01189

   FAIL  slack        41 of 42 items passed, 838 s
           fail setup/func/SS: -0.060552 ns (at least 0), u_fft.u_twiddle_cross.twiddle_im[3]$_DFF_P_/QN to
           u_fft.u_cross.u_twiddle.imag_low[25]$_DFF_P_/D; 693 of 30506 endpoints miss, by 16.46 ns in all
   figures: period_ns=0.909 setup_slack_ns=-0.060552 hold_slack_ns=0.011767

The worst setup path of the 1.1 GHz layout runs from the core's copy of the configuration
(``u_link.u_cfg.core_settings[151]``) to the gain product ``u_correct_a.gain_low1[20]``. That of the standard
grade's layout is the same path as in the flow's timing, 8.6 ps better.

Timing by clock group
---------------------

Setup slack at SS, 5% OCV and the SDC's uncertainty in. TNS is 0 in every group of both placements.

==========  ==============  ==============  =========================
group       1.0 GHz (ps)    1.1 GHz (ps)    1.0 GHz build at 909 ps
==========  ==============  ==============  =========================
core_clk    +21.6           +10.3           -69.4 (TNS -15,789.5)
adca_clk    +987.0          +810.0          +805.0
adcb_clk    +990.4          +795.4          +808.4
link_clk    +2,651.5        +2,667.6        +2,651.5
crossings   +515.9          +405.6          +424.9
resets      +982.0          +849.2          +891.0
==========  ==============  ==============  =========================

The crossings are the max-delay bounds between the clocks, and the resets the bounds from the reset pins to the
synchronizers' clears, which the timer puts in its asynchronous group. Only core_clk is close, so the rest of this
note is about core_clk.

==============  ==============  ==============  ============  ==============  =============
stage           1.0 GHz         1.1 GHz         1.1 GHz,      1.0 GHz build   1.0 GHz build
                WNS (ps)        WNS (ps)        under 50 ps   at 909 ps       failing
==============  ==============  ==============  ============  ==============  =============
placement       +21.6           +10.3           466           -69.4           689
clock tree      +19.6           +15.2           632           n/a             n/a
routed, ECO     +21.8           +13.0           552           -69.2           849
sign-off        n/a             +21.0           n/a           -60.6           693
==============  ==============  ==============  ============  ==============  =============

At the standard grade 96 endpoints lie under 50 ps at placement, so the 1.1 GHz build sits about twice as close to
the edge over five times as many endpoints. Hold after the ECO is +9.0 ps at 1.1 GHz and +8.2 ps at 1.0 GHz, with
3,940 and 3,590 hold buffers.

Endpoints by unit and class
---------------------------

No endpoint fails at 909 ps in the 1.1 GHz build, at any stage. The endpoints that fail in the standard grade's
layout at 909 ps (routed_1000_at_0909) are the work that the grade adds, and the synthesis and repair of the 1.1 GHz
build closed every one of them. Unit is the instance under dbe_slice that holds the endpoint:

======================  ========  ==============  ============  ================  ==================
unit                    failing   TNS (ps)        worst (ps)    inside the unit   from another unit
======================  ========  ==============  ============  ================  ==================
u_fft                   419       -12,520.6       -69.2         419               0
u_correct_a             123       -3,048.0        -63.8         62                61
u_correct_b             111       -2,382.1        -58.5         62                49
u_sideband_sep          108       -3,294.1        -67.7         108               0
u_power_integ           23        -598.4          -60.9         23                0
u_estimate_b_skew       23        -527.9          -59.7         16                7
u_estimate_a_skew       19        -472.8          -56.1         14                5
u_estimate_a_bandwidth  12        -328.2          -51.5         8                 4
u_estimate_b_bandwidth  11        -360.1          -58.4         9                 2
======================  ========  ==============  ============  ================  ==================

Every failing path runs from register to register. None starts at a macro's read data, ends on macro pins or a
port, or reaches a clock-gate enable, which is the same in the near misses of the 1.1 GHz build. The paths across
units are the coefficient products, fed by the estimators' coefficient registers, and the gain products and
estimator limits, fed by the core's copy of the configuration. The real split, the link, the stream alignment and
frame control have no failing endpoint. Of these only frame control has near misses, three at 46 ps.

The unit table of the 1.1 GHz build's near misses has the same order. At placement, 257 of its 466 endpoints under
50 ps are in u_fft, 85 in u_sideband_sep, 82 in the two correction units and 16 in u_power_integ
(runs/grade1100_endpoints.tsv).

Loop and feed-forward
---------------------

Each endpoint register is given the RTL stage that it closes. The interleave correction's coefficient products and
sum, every register of the estimators (notch, squares, difference, integrator and step), the integrator's
read-add-write and the control counters and pointers are loops that the reference model fixes cycle by cycle, so
they can take no latency. The gain, offset and FIR stages of the correction, the twiddle products, the real split,
the separation products and the power terms are feed-forward. The SDF butterflies' writes into their own delay lines
form a third class. Their loop is as long as the delay, so a register can move from the delay line into the
butterfly without any change of latency, wherever the delay holds two words or more. Lane stage 4's BF-II holds one.

================================  ============  =======  =========  ==========
stage                             class         failing  TNS (ps)   worst (ps)
================================  ============  =======  =========  ==========
FFT, twiddle partial products     feed-forward  323      -10,756.6  -69.2
correction, offset and gain       feed-forward  100      -2,332.6   -58.7
separation, partial products      feed-forward  93       -3,150.5   -67.7
correction, FIR adder trees       feed-forward  36       -817.4     -47.0
FFT, twiddle rounded sums         feed-forward  23       -619.7     -53.8
integration, power                feed-forward  22       -584.3     -60.9
separation, sums                  feed-forward  15       -143.6     -31.2
FFT, butterfly outputs            feed-forward  13       -163.5     -24.7
integration, shifted term         feed-forward  1        -14.1      -14.1
FFT, butterfly into its delay     feedback      60       -980.8     -46.1
correction, coefficient products  loop          76       -1,937.1   -63.8
estimator, squares                loop          34       -1,092.7   -59.7
correction, corrected sum         loop          22       -343.0     -36.8
estimator, step                   loop          15       -176.8     -33.9
estimator, integrator             loop          13       -379.7     -57.1
estimator, notch and difference   loop          3        -39.8      -25.4
================================  ============  =======  =========  ==========

In all, 626 failing endpoints and -18,582 ps are feed-forward, 60 and -981 ps are butterfly feedback, and 163 and
-3,969 ps are loops. At placement the split is 538, 28 and 123 endpoints (-12,713, -327 and -2,750 ps). Eighteen of
the loop endpoints (-332 ps) are the estimators' integrator and step, reached from the threshold and step of the
configuration rather than from the loop itself. The integrator's read-add-write, the FIFO pointers and the control
counters have no failing endpoint.

Worst paths
-----------

The twenty worst paths of the 1.1 GHz placement at 909 ps, with ideal clocks, so launch and capture latency and skew
are 0. Every path has 30 ps of uncertainty, and setup takes 22.7 to 30.1 ps. The cell delay includes the launching
flop's clock-to-output and what wire loads add to each cell's delay. The wires column is only the delay along the
estimated wires.

=====  =====================================  ============================================  =====  ========  ========
slack  startpoint                             endpoint                                      cells  cells ps  wires ps
=====  =====================================  ============================================  =====  ========  ========
10.3   u_sideband_sep.weights[41]             u_sideband_sep.u_lsb.re_high[16]              16     835.6     5.2
11.5   u_fft.u_twiddle_2.twiddle_re[3]        u_fft.u_lane_even.u_twiddle_2.imag_low[25]    22     832.7     6.3
11.5   u_fft.u_twiddle_2.twiddle_re[3]        u_fft.u_lane_even.u_twiddle_2.imag_low[24]    22     832.7     6.3
11.9   u_fft.u_twiddle_3.twiddle_im[13]       u_fft.u_lane_odd.u_twiddle_3.imag_high[23]    19     835.0     4.1
12.0   u_sideband_sep.weights[49]             u_sideband_sep.u_lsb.im_low[25]               18     837.6     4.5
12.0   u_sideband_sep.weights[49]             u_sideband_sep.u_lsb.im_low[24]               18     837.6     4.5
12.6   u_fft.u_twiddle_1.twiddle_re[2]        u_fft.u_lane_odd.u_twiddle_1.imag_low[19]     19     835.5     2.9
12.7   u_fft.u_twiddle_3.twiddle_im[2]        u_fft.u_lane_even.u_twiddle_3.imag_low[25]    20     832.5     5.5
12.7   u_fft.u_twiddle_3.twiddle_im[2]        u_fft.u_lane_even.u_twiddle_3.imag_low[24]    20     832.5     5.5
13.0   u_fft.u_twiddle_2.twiddle_im[6]        u_fft.u_lane_odd.u_twiddle_2.real_low[12]     19     836.5     6.8
13.4   u_fft.u_twiddle_1.twiddle_im[9]        u_fft.u_lane_odd.u_twiddle_1.real_high[20]    21     833.3     3.3
13.5   u_fft.u_twiddle_1.twiddle_re[1]        u_fft.u_lane_odd.u_twiddle_1.real_low[22]     18     828.5     6.9
13.5   u_fft.u_twiddle_1.twiddle_re[1]        u_fft.u_lane_odd.u_twiddle_1.real_low[23]     18     828.5     6.9
13.8   u_fft.u_lane_odd.u_second_1.out_re[2]  u_fft.u_lane_odd.u_twiddle_1.imag_high[19]    19     824.2     12.7
13.9   u_power_integ.lsb_im_q[9]              u_power_integ.u_lsb_power.cross_products[16]  19     833.9     2.4
14.0   u_fft.u_twiddle_3.twiddle_im[2]        u_fft.u_lane_even.u_twiddle_3.imag_low[22]    19     831.4     5.6
14.2   u_fft.u_twiddle_1.twiddle_re[2]        u_fft.u_lane_odd.u_twiddle_1.imag_low[22]     18     833.5     3.0
14.2   u_fft.u_twiddle_1.twiddle_re[2]        u_fft.u_lane_odd.u_twiddle_1.imag_low[23]     18     833.5     3.0
14.3   u_fft.u_twiddle_1.twiddle_im[2]        u_fft.u_lane_odd.u_twiddle_1.real_low[20]     23     833.6     2.7
14.3   u_estimate_b_bandwidth.coef[4]         u_correct_b.bandwidth_low[29]                 18     838.4     2.9
=====  =====================================  ============================================  =====  ========  ========

Cells carry the path: 99% of the arrival at placement, with 16 to 23 cells, most of them full adders of the product
trees. Once the tree stands the clock takes its share. The worst path of the standard grade's layout at 909 ps, from
``u_fft.u_twiddle_cross.twiddle_im[3]`` to ``u_fft.u_cross.u_twiddle.imag_low[25]``, is launched 245.3 ps after the
edge and captured at 203.4 ps on the early derate, and the reconvergence credit of 26.3 ps leaves 15.7 ps of clock
against the path. Its 22 cells take 907.1 ps and its wires 4.0 ps
(runs/grade1100_worst_routed_1000_at_0909.tsv). The twiddle register drives six loads, and the recoding of the
twiddle byte fans out to 13 and then 5 more. The path reaches the last of these 200 ps after the flop's output:

.. code-block:: text

   Fanout     Cap   Delay    Time   Description
                  245.32  245.32   clock network delay (propagated)
        6    3.64   87.26  332.58 v u_fft.u_twiddle_cross.twiddle_im[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        4    2.46   36.61  369.19 v _108329_/Y (AO21x1_ASAP7_75t_SL)
        4    2.26   19.53  388.73 ^ _108330_/Y (INVx1_ASAP7_75t_SL)
        5    3.64   37.71  426.43 ^ _108359_/Y (OA21x2_ASAP7_75t_L)
       13    8.33   62.79  489.22 ^ _108360_/Y (AND2x2_ASAP7_75t_R)
        5    2.87   42.94  532.16 v _108361_/Y (INVx1_ASAP7_75t_R)
        1    1.93   45.05  577.22 v _108497_/Y (OA222x2_ASAP7_75t_L)

Of the 849 failing endpoints, 316 are launched by the four twiddle tables, 88 by the separation's weight register and
70 by the core's copy of the configuration. Each of these changes slowly or not at all against the data.

Registers and scan
------------------

Both builds hold the same 14,662 sequential cells, since synthesis keeps every register: 14,561 scan flops swapped
from the netlist, 93 spare flops and the 8 flops of the reset synchronizers, which stay out of the chains.

======================  =========  =====================================
unit                    registers  scan group (flops)
======================  =========  =====================================
u_fft                   6,662      data path 6,662
u_link                  1,739      data path 217, memories 520, link 1,002
u_power_integ           1,545      data path 690, memories 855
u_sideband_sep          1,000      data path 718, memories 282
u_correct_a             585        data path
u_correct_b             549        data path
u_real_split            487        data path
u_raw_capture           455        memories
u_stream_align          249        data path
u_estimate_a_skew       221        data path
u_estimate_b_skew       221        data path
u_adca_rx               215        data path 52, adca_clk 163
u_adcb_rx               215        data path 52, adcb_clk 163
u_estimate_a_bandwidth  188        data path
u_estimate_b_bandwidth  188        data path
spare flops             93         data path 70, memories 21, link 2
u_frame_ctrl            42         data path
reset synchronizers     8          none
======================  =========  =====================================

IF-B's correction unit holds 36 flops fewer than IF-A's (its frame-end line and three bits of the information word),
since its frame outputs are left open. Data path here is the scan group of the data-path and control gates.

The chain settings allow at most 1,070 flops a chain (scan_chain_max_length), not 1,100. The 13 core_clk chains are
not one pool. Stitching gives each group of root branches its own chains, one each and then one at a time to the
group with the longest, so with 16 chains the groups come out as follows:

=============================  =======  ======  ==============  ============
scan group                     flops    chains  longest chain   room
=============================  =======  ======  ==============  ============
data-path and control gates    11,191   11      1,018           579
memory gate                    2,133    2       1,067           7
link gate and link mux         1,004    1       1,004           66
adca_clk gate and mux          163      1       163             907
adcb_clk gate and mux          163      1       163             907
=============================  =======  ======  ==============  ============

The core_clk chains hold 13,324 flops against 13 x 1,070 = 13,910, so 586 in all, but all the arithmetic of the
data path sits behind the data-path gate. Pipeline registers there can therefore take 579 flops. A twelfth chain
cannot be had, because the 16 scan ports are frozen with the pins, each tree needs one, and the memory branch needs
both of its two. The memory branch has room for 7. At 1,100 a chain the same sum would give 976
(13 x 1,100 - 13,324), and 909 for the data path alone.

Cells, area and utilization
---------------------------

===================  ==========  ==========  ==========  ==========
figure               1.0 GHz     1.1 GHz     1.0 GHz     1.1 GHz
                     placed      placed      routed      routed
===================  ==========  ==========  ==========  ==========
synthesis cells      69,326      71,425      n/a         n/a
standard cells       73,993      75,820      77,930      80,253
buffers, inverters   21,698      21,875      25,635      26,208
cell area (um2)      11,577.3    11,752.4    11,938.2    12,171.3
utilization          54.9%       55.5%       56.0%       56.7%
SLVT cells           10.5%       12.4%       9.6%        11.7%
LVT cells            25,857      30,410      25,623      30,125
===================  ==========  ==========  ==========  ==========

Standard cells leave out taps and fillers. Utilization counts cells, taps and the 16 macros (6,664.9 um2) over the
core of 33,504.5 um2. The grade costs 2,323 cells and 233 um2 (2.0%) routed, with 4,500 more LVT cells, 4,100 fewer
RVT ones and 2 points more SLVT, against the cap of 28%. Synthesis, which met its own estimate of the layout at both
periods, made most of the difference. At 909 ps repair at placement took out 766 buffers and put in 557, where at
1,000 ps it changed nothing.

.. figure:: ../doc/place1100.png

   The 1.1 GHz placement (build/flow_1100/placed.def), drawn by scripts/picture.tcl at 1,000 px.

The picture was drawn with:

.. code-block:: text

   PICTURE_DEF=$PWD/build/flow_1100/placed.def PICTURE_PNG=$PWD/doc/place1100.png PICTURE_WIDTH=1000 \
     QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/picture.tcl

What it means for the next step
-------------------------------

* Built with its own constraints, today's RTL closes the 1.1 GHz grade in the flow and in the sign-off slack check, so
  setup alone asks for no pipeline stage. The margin is thin, though: 13.0 ps routed in the flow and 21.0 ps in
  sign-off, with 552 endpoints under 50 ps.
* A layout built at the standard grade misses 909 ps by 60.6 ps in sign-off. make signoff judges the one layout of
  build/flow under both grades, so as the flow stands its 1.1 GHz run fails on slack. If one die is to be binned at
  both grades, the layout must be built with the 1.1 GHz constraints, which cost the 2% of cell area above, or the RTL
  must take about 70 ps out of the paths listed here.
* The feed-forward stages carry about three quarters of the endpoints and of the negative slack: the twiddle products,
  the separation products, the correction's gain and FIR stages and the power terms. The twiddle and separation
  products are launched by table and weight registers whose fan-out and recoding take 170 to 200 ps after the flop. A
  copy of each table register per lane (3 tables x 32 = 96 flops) and of the weights per part (64 flops) splits that
  fan-out without any latency. The flow's register policy keeps such copies apart.
* A real extra stage inside a twiddle product needs its eight byte products registered, 8 W + 68 bits (180 for W = 14,
  196 for W = 16), so 1,340 flops for the seven multipliers. That is more than the 579 flops of room in the data-path
  chains. The narrowest cuts elsewhere are the two correction units' rounded gain products (2 x 29 flops a unit), the
  separation's byte products (196 a unit), the power's byte squares and products (about 100 a unit) and a third
  partial sum in each FIR tree (43 a unit, with FIR widths of 21 and 22 bits at T = 9). Each stage also delays the
  frame marks beside it.
* The loops (163 endpoints, -3,969 ps, up to -63.8 ps) take no stage. In the 1.1 GHz build, synthesis and repair
  (sizing and LVT) closed them with 13 ps or more to spare. Eighteen of them start at the configuration, and a local
  copy of the threshold and step would take those off the loop.
* The butterfly feedback (60 endpoints, up to -46.1 ps) can be retimed against its delay line, except lane stage 4's
  BF-II.

Not checked
-----------

* Sign-off judged only slack, under the 1.1 GHz limits, and the standard grade's layout was not judged under its
  own. Its other checks, the bench and equivalence were not run on either build. The bench is known to fail 10 of 12
  runs at 909 ps.
* The near-miss counts and the worst paths rest on the flow's timer with placement estimates or the flow's
  extraction. Sign-off's own extraction read the 1.1 GHz layout 8 ps better than the flow.
* The flop counts per cut are read from the RTL and were not synthesized. Whether the model accepts a local copy of
  the configuration, which moves a setting change by a cycle, was not checked.
* The macro paths rest on the macros' typical views with a 10% derate, as everywhere in this design.
