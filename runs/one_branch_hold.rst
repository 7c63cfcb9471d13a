One-branch hold buffers of release 2.0
======================================

The hold buffer check gives a buffer the one-branch cause when the worst hold path through it runs between two
flops behind the same root clock gate. Release 2.0's layout has 483 such buffers (35.2 um2), against 112 in release
1.0, and its record put part of the rise down to the chains stitched again by clock branch, which would move buffers
from the scan chain cause to one branch without a new timing need (Release 2.0: spare cells and scan chains by clock
branch, section Hold buffers). We recorded the flop pairs behind the 483 buffers, their clock leaves and latencies,
and the same pairs on the release 1.0 layout, as input to the next base-layer revision. No layout was changed.

Run
---

Inputs, read in place:

* release 2.0: the hand-off database, SPEF and hold buffer list of sign-off run 28,
* release 1.0: the hand-off database, SPEF and hold buffer list of sign-off run 18.

``make one-branch-pairs`` reads the one-branch rows of a hold buffer list and opens the database as the stages after
the tree do, both modes at SS and FF with propagated clocks, with the hand-off SPEF. For each pair it gives the
launching and capturing flop, their cells, leaf nets and root branches, the cells on the D path and on the capturing
flop's scan hop, and the hold check from the launching clock pin to D at FF and SS in the mode that needed the
buffer (``scripts/one_branch_pairs.tcl``). It then reads the same pairs, by flop name, on the earlier layout, and
joins the two with the earlier layout's hold buffer list (``scripts/one_branch_pairs.py``). The database, list and
SPEF default to build/handoff. The earlier layout has no default and must be named:

.. code-block:: text

   make one-branch-pairs THREADS=4 \
     ONE_BRANCH_DB=.../rel20b/build/handoff/dbe_slice.odb ONE_BRANCH_LIST=.../reports/hold_buffers.tsv \
     ONE_BRANCH_SPEF=.../rel20b/build/handoff/dbe_slice.spef \
     ONE_BRANCH_BEFORE_DB=.../rel11/build/handoff/dbe_slice.odb ONE_BRANCH_BEFORE_LIST=.../reports/hold_buffers.tsv \
     ONE_BRANCH_BEFORE_SPEF=.../rel11/build/handoff/dbe_slice.spef

It took 70 s. The table of all 483 pairs is kept as runs/one_branch_pairs.tsv. Its figures are:

* latency: the rising clock arrival at the flop's clock pin, the launching flop's early and the capturing flop's
  late, as the hold check takes them (5% derates),
* hold skew: capture late less launch early less the reconvergence credit, the skew that the hold check sees,
* tree skew: capture late less launch late, the tree's own spread, as the clock tree check reads arrivals.

A positive skew means the capture clock comes later. The release 1.0 columns are the same figures for the same
flops on that layout, whatever cause its list gave.

.. code-block:: text

   one-branch pairs: scan flops by threshold, L 14557, R 93, SL 3
   one-branch pairs: FFT delay lines, 3240 links, 1096 between flops on two leaves, hold skew at FF over 5 ps on 887, median 0.73 ps, worst 20.01 ps
   one-branch pairs: 483 listed from dbe_slice.odb: PASS
   one-branch pairs: scan flops by threshold, L 1640, R 12423, SL 496
   one-branch pairs: FFT delay lines, 3240 links, 1189 between flops on two leaves, hold skew at FF over 5 ps on 1001, median 0.78 ps, worst 18.38 ps
   one-branch pairs: 483 listed from dbe_slice.odb: PASS
   one-branch pairs: 483 buffers, 390 on FFT delay lines, 482 on pairs of two leaves, 1 accounting (0.2%): PASS

The first three lines are release 2.0's, the next three release 1.0's. Without an earlier layout the target stops
with FAIL, and the join fails when a buffer is not found on its pair's D path (seen on the pairs read on the
database before the ECO, below).

Pairs
-----

479 of the 483 pairs hang on the data path gate (``u_datapath_gate.u_icg``), two on the memory gate, one on the link
gate and one on the ADC A clock mux. 476 run from QN through one inverter and the buffer to D, and 7 pass through
logic. Only one pair shares a leaf: ``u_link.u_spectrum_fifo.read_data[61]``, an enable flop whose D comes back from
its own QN through a mux.

=========================================  =======  =====  ===================
unit                                       buffers  shift  hold skew FF median
=========================================  =======  =====  ===================
FFT delay lines (``*_delay.g_chain``)      390      43     8.1 ps
sideband delays (``u_sideband_sep``)       47       5      12.3 ps
FFT control lines (``clip_line``, marks)   17       3      8.0 ps
correction pipes and history               14       1      11.8 ps
FFT writes into the RAM delays             6        1      8.7 ps
power integrator delays and input          5        0      7.9 ps
raw capture, ADC A reset, link FIFO        4        2      4.5 ps
all                                        483      55     8.6 ps
=========================================  =======  =====  ===================

The other 428 were needed in functional mode. Latencies and skews, medians over the 483 pairs, in ps:

==============================  ==============  ==============  ==============
figure                          2.0, FF         2.0, SS         1.0, FF
==============================  ==============  ==============  ==============
launch, early                   135.8           205.0           133.2
launch, late                    162.1           248.4           159.2
capture, late                   163.1           249.3           159.2
reconvergence credit            17.3            30.5            24.7
hold skew                       8.6             14.7            1.2
tree skew                       1.1             1.2             0.0
flops on two leaves             482             482             225
distance between the flops      2.8 um                          2.9 um
==============================  ==============  ==============  ==============

=================  =======  =======  =======  ===========  ===========
skew               hold FF  hold SS  tree FF  hold FF 1.0  tree FF 1.0
=================  =======  =======  =======  ===========  ===========
0 ps or less       1        1        116      36           240
over 0 to 5 ps     1        1        347      255          243
over 5 to 10 ps    308      15       20       170          0
over 10 to 15 ps   167      237      0        19           0
over 15 to 20 ps   6        208      0        3            0
over 20 to 30 ps   0        21       0        0            0
=================  =======  =======  =======  ===========  ===========

The tree itself spreads these pairs by little (tree skew 8.2 ps at most at FF). The hold skew of 5 to 15 ps is the
5% early and late derates on the tree below the last buffer that the two leaves share, which the reconvergence
credit does not return. In release 1.0, 258 of the same pairs shared a leaf and the credit took back nearly all of
it.

Against release 1.0
-------------------

==========================================================  =======
the same pair on the release 1.0 layout                     buffers
==========================================================  =======
no hold buffer on the D path, and no buffered scan hop       464
D path buffered, cause one branch                            17
D path buffered, cause crossing                              1
scan hop into the same SI, buffered, cause scan chain        1
==========================================================  =======

No one-branch buffer of release 2.0 ends on a scan input, since the check gives every path to SI the scan chain
cause. The accounting share is one buffer of 483 (0.2%): ``hold11312`` on
``u_fft.u_lane_even.u_first_2_delay.g_chain.stages[15][4]`` to ``stages[16][4]``, where release 1.0's chain also
hopped from the first flop to the second and buffered the hop (``hold11412``, scan chain). Even there the release 1.0
buffer sat on the SI branch alone and the D path had none. The crossing row is the enable flop above, whose release
1.0 buffer took its worst path from ``storage[3][61]`` in another clock, so it too is a change of cause, not of
need. The 464 pairs of the first row met hold unbuffered in release 1.0, with 28.3 ps of slack at FF (14.5 ps at
least).

The pairs are tighter on release 2.0's layout for two reasons that the tables show:

* The flops are faster. 481 of the 483 launching flops were RVT (``SDFHx1_ASAP7_75t_R``) in release 1.0 and are LVT
  in release 2.0. Over the layout, 12,423 of 14,559 scan flops were RVT in release 1.0 and none but the 93 spares
  are in release 2.0. Both netlists gave LVT flops, and release 1.0's global placement database already holds the
  RVT ones, so its timing-driven placement changed them. Why release 2.0's placement did not was not traced. On
  ``stages[4][10]`` clock to QN at FF is 40.5 ps as RVT and 32.7 ps as LVT.
* The pairs straddle leaves, 482 against 225, with a hold skew of 8.6 ps against 1.2 ps. Over all 3,240 links of the
  FFT delay lines, however, release 2.0 has fewer links on two leaves than release 1.0 (1,096 against 1,189) and
  fewer above 5 ps of hold skew (887 against 1,001), so the tree is not worse on the delay lines as a whole. The
  buffered pairs are the split links that now also have LVT flops.

The buffers came at every repair, 13 at the clock tree, 142 at global route and 328 at the ECO after routing (their
names counted in the clock tree, global route and fill databases of the same build). We read the 483 pairs on the
fill database, extracted as the ECO extracts it (``scripts/one_branch_pairs.tcl`` with ``PAIRS_DB`` on that
database and no SPEF). The 328 pairs buffered at the ECO then had 10.5 to 17.0 ps of hold slack at FF in their mode
(median 15.5 ps), all above the 10 ps margin of the repair, which found 6 endpoints under the margin in the whole
layout and inserted 995 buffers. With the buffers, the 483 pairs have 26.6 ps of slack at FF (18.4 ps at least).

Checked by hand
---------------

We timed these pairs with ``report_checks -path_delay min -format full_clock_expanded``, through the buffer's
output in both modes on release 2.0 and from the launching clock pin to D on release 1.0. The clock arrivals,
reconvergence credit and slack agreed with the table to 0.01 ps: ``hold9976`` (delay line, func), ``hold10043`` (delay line input, shift), ``hold11312`` (the
accounting pair, with its release 1.0 SI hop), ``hold10033`` (sideband delay) and ``hold9314`` (the enable flop, and
``hold8268``, its release 1.0 buffer, in shift mode). In every case the worst path through the buffer runs from the
pair's QN to the capturing D, both flops on the same gate, so the one-branch cause is right. ``hold9976`` on
release 2.0, then the same pair on release 1.0:

.. code-block:: text

  27.81  132.65 ^ clkbuf_leaf_22__015560_/Y (BUFx6f_ASAP7_75t_SL)
   1.85  134.50 ^ u_fft.u_lane_odd.u_second_2_delay.g_chain.stages[4][10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  32.65  167.15 ^ u_fft.u_lane_odd.u_second_2_delay.g_chain.stages[4][10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  12.07  185.01 v hold9976/Y (BUFx2_ASAP7_75t_R)
  31.57  162.30 ^ clkbuf_leaf_47__015560_/Y (BUFx6f_ASAP7_75t_SL)
 -16.18  159.25   clock reconvergence pessimism
          18.38   slack (MET)

  24.83  132.12 ^ clkbuf_leaf_45__015559_/Y (BUFx6f_ASAP7_75t_SL)
  40.46  174.08 ^ u_fft.u_lane_odd.u_second_2_delay.g_chain.stages[4][10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
  30.44  157.69 ^ clkbuf_leaf_45__015559_/Y (BUFx6f_ASAP7_75t_SL)
 -25.57  144.32   clock reconvergence pessimism
          29.18   slack (MET)

Not checked
-----------

* The figures come from the hand-off SPEF, the flow's own extraction, not sign-off's.
* Whether the 483 buffers could be removed. The slack before the ECO is measured, not the slack of the final layout
  with a buffer taken out, and no layout was edited.
* The pairs buffered at the clock tree and at global route were not read on those stages' databases, whose wires
  are estimated.
* Why the flops stayed LVT in release 2.0's placement. The flop counts come from the placement databases and the
  cause is not traced.
* Release 1.0's own 112 one-branch buffers were not read as pairs. The join reads release 1.0 only for release 2.0's
  pairs.
