Release 2.0: spare cells and scan chains by clock branch
========================================================

Release 2.0 is a new base-layer layout of the block, with release 1.1's function at the ports and release 1.0's
outline, pins and pin order. Release 1.1 had to add its cells in the base layers, because the 1.0 layout held no
spare cells, and 45% of the hold buffers of release 1.0 sat on scan hops, most of them on hops between root branches
or between leaf nets of one branch (Scan hops and their hold buffers). This revision adds spare cell groups and
stitches the chains by clock branch. rtl/, tb/ and model/ now hold release 1.1's sources, its patches applied with
``git apply``, and nothing else in them changed.

Runs 24 to 26 were made in a working build. Run 27 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout
of 4142e22, which passed but whose views moved six scan inputs to other clocks (section Scan ports below). Runs 28 and
29 are the release: ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of a08ff75 with an empty build folder
and 8 threads (50.5 minutes for the flow, the start of the frozen check, the command and every own check), then
``make handoff`` and the release run in the same checkout.

Pins
----

Run 24, the first sign-off of the new layout, passed every check but the frozen one, which found 138 pins moved
against release 1.0's floorplan:

.. code-block:: text

   FAIL  frozen       2 of 3 items passed, 507 s
         fail pins: 138 changes: adcb_clk (was M4 0.0 69.6 0.084 69.624, is M4 0.0 70.08 0.084 70.104), ...

The pin placer had put whole groups elsewhere in their stretches: IF-B's 36 pins 0.48 um higher, the link outputs,
the scan ports and the south control pins. The flow's pin groups had not changed, so the placer's choice follows the
netlist, which now holds release 1.1's logic. Since the chip's top holds the pins, they are no longer placed but
fixed: ``flow/pin_places.tcl`` gives each of the 244 signal pins its layer, centre and size, and
``scripts/freeze_pins.py`` writes it from release 1.0's floorplan (``make freeze-pins``). The frozen check of run 27
and of run 28 reads 0 changes in pins, pin order and outline.

Spare cells
-----------

The group and its grid are derived in the plan (dbe_slice plan, section Spare cells). The floorplan puts one group in
each cell of a 12 x 8 grid of 18.7 x 18.6 um where free sites allow, 78 groups, and leaves out 18 cells that lie
under macros. The spare cell check on the layout of run 25 then read a reach of 44.3 um, at the south end of a macro
channel. The channels hold no group of the grid but do hold standard cells, 653 of them in run 25, mostly buffers and
hold buffers at the macro pins. The floorplan now adds a group at the farthest point of a channel while any point
lies farther than 20 um from every group, which gave 15 more groups, one or two in each of the 8 channels (run 26).

==================================  ==================  ==================
figure                              run 25              run 28
==================================  ==================  ==================
groups                              78                  93 (78 grid, 15 channel)
cells                               780                 930
area                                95.5 um2, 0.80%     113.9 um2, 0.95%
reach, worst                        44.3 um             18.6 um
reach, mean over the row sites      10.4 um             9.0 um
==================================  ==================  ==================

The shares are of the standard-cell area with the spares in it, taps, fillers and decaps left out. The check's
verdict line on run 28:

.. code-block:: text

   spare cells: 93 groups, 930 cells, 0 broken rules, reach 18.6 um (at most 20.0): PASS

Every spare flop took the clock net of its nearest flop before the tree, and the tree put it on a leaf. All 93 are
stitched into chains, so the scan shift check counts 14,653 scan flops, the 14,560 of the function and the 93
spares. The check also holds every gate and tie fixed and dont_touch, every gate input and flop D on its group's tie
net, and every spare flop's clock on a clock tree cell, its SE on scan_en and its scan neighbours in a chain. The
memories and readout branch took 20 spare flops, which brings its two chains to 1,066 and 1,065 flops, 4 and 5 under
the limit of 1,070.

Scan chains
-----------

Placement groups the flops by root branch and stitches them into stripes, and after the tree the chains are
stitched again by leaf net, before its hold repair. The 16 chains of run 28, from the scan chain check on the final
layout:

=====  ========  =====  ====================================  ====================================================
chain  tree      flops  root branches                         branch change
=====  ========  =====  ====================================  ====================================================
0      adcb_clk  163    write gate 77, capture flops 86       after ``u_adcb_rx.u_fifo.write_data_q[3]``
1      adca_clk  164    write gate 78, capture flops 86       after ``u_adca_rx.u_fifo.write_data_q[7]``
8      core_clk  1,017  data path 753, control 264            after ``u_correct_b.second_part[0][1]``
10     link_clk  1,006  link gate 851, ungated input 155      after ``u_link.u_request_fifo.storage[0][45]``
12     core_clk  1,066  memories and readout                  none
13     core_clk  1,065  memories and readout                  none
other  core_clk  1,017  data path (10 chains, 1,017 or 1,018)  none
=====  ========  =====  ====================================  ====================================================

Each of the four joins is captured by the branch that the tree clocks earlier at FF in shift mode, which the flow
measured before stitching: the ADC write gates and the link gate come later than their ungated flops, and the data
path later than control. The core and link chains hold 21 to 32 leaf nets each, the ADC chains 11 and 13.

Hops by class, at FF in shift mode on the flow's extraction, against release 1.0 (Scan hops and their hold buffers,
section Results):

===================  ===========  ===========  ===========  ===========
hop class            hops 1.0     buffers 1.0  hops 2.0     buffers 2.0
===================  ===========  ===========  ===========  ===========
same leaf, short     10,100       138          13,884       352
same leaf, long      270          0            414          0
same branch, short   2,491        845          129          103
same branch, long    833          104          206          97
cross-branch, short  733          964          1            1
cross-branch, long   116          119          3            2
head                 16           41           16           34
tail                 16           0            16           0
all                  14,575       2,211        14,669       589
===================  ===========  ===========  ===========  ===========

The hops between leaf nets fell from 3,324 to 335 and those between branches from 849 to the four joins, and with
them 1,829 of the 2,032 buffers on those classes. Hops within a leaf carry more buffers than in release 1.0 (352
against 138), since there are 3,928 more of them and the repair after routing adds a few to each leaf. The chains
are shorter too: 1,347 to 2,001 um of hops for a core chain, against 1,589 to 2,927 um.

.. code-block:: text

   scan chains: 16 chains, longest 1066 flops (at most 1070), 0 faults: PASS
   scan hop buffers: 589 on 14,669 scan hops (at most 1,100), 3,738 hold buffers in all (under 4,940): PASS

Hold buffers
------------

By cause, from the hold buffer check on the final layouts, both modes at FF:

==============  =================  =================
cause           release 1.0, 1.1   release 2.0
==============  =================  =================
scan chain      2,211              589
crossing        181                202
macro pin       2,163              2,213
port            120                142
clock branches  153                109
one branch      112                483
all             4,940 (395.6 um2)  3,738 (302.3 um2)
==============  =================  =================

Most of the one-branch buffers sit on the FFT's delay lines, whose flops pass the data from QN to the next D with no
logic between. This record first put the rise down to accounting, buffers that had served a scan hop in release 1.0
and now took the one-branch cause. The pair-by-pair reading of the hand-offs of runs 18 and 28 (runs/one_branch_hold.rst)
does not bear that out: only one of the 483 buffers matches a release 1.0 scan-hop buffer into the same scan input.
The pairs are tighter because 481 of the launching flops are LVT, where release 1.0's placement had made them RVT, and
482 of the pairs straddle two leaves, whose unshared branches carry the 5% derate. The buffers came at these stages,
against release 1.0:

==============================  ===========  ===========
stage                           release 1.0  release 2.0
==============================  ===========  ===========
clock tree                      2,706        2,300
global route                    3,637        2,743
ECO after routing               4,940        3,738
==============================  ===========  ===========

At the clock tree of the working build, before routing, the scan hops carried 90 buffers against 767 in release 1.0.

Sign-off
--------

Run 28 gave SIGNOFF PASS, 29 checks passed, with antenna, rebuilt, levels and faults not applicable and the record
written. Against release 1.1 (run 22):

=====================================  =======================  =======================
figure                                 release 1.1, run 22      release 2.0, run 28
=====================================  =======================  =======================
setup, func, SS / TT / FF              +26.3 / +294 / +415 ps   +25.4 / +300 / +407 ps
setup, shift, SS / TT / FF             +6.32 / +6.45 / +6.53 ns +6.31 / +6.44 / +6.51 ns
hold, SS / TT / FF (both modes)        +28.6 / +19.2 / +11.6 ps +34.9 / +20.3 / +11.8 ps
placed cells                           78,736                   78,430
standard-cell area                     11,992.8 um2             11,987.8 um2
cells after synthesis                  69,218                   69,218
wire length                            443,921 um               445,075 um
power at TT, workload                  121.1 mW                 122.2 mW
idle power, TT                         5.8% (3.02 of 52.40 mW)  5.7% (3.06 of 53.40 mW)
clock skew, core_clk / scan_clk        70.0 / 74.0 ps           67.5 / 70.1 ps
insertion delay, worst                 288.4 ps                 269.8 ps
static drop                            1.47%                    1.48%
Vt mix, SLVT                           6.6%                     8.8% (6,868 of 78,430)
DRC beyond stock, LVS, router faults   0, clean, 0              0, clean, 0
=====================================  =======================  =======================

The release run of the same configuration on the same layout (run 29, ``--release``) gave SIGNOFF PASS with 30
checks passed and the record within bounds on all 20 figures. Every own check passed on the layout of run 28: scan shift (16 of 16 chains, 14,653 flops), scan chains, scan hops,
both reset checks (0 unknown samples, 0 unknown STATUS bits), clock tree, idle power (no gated branch clocked in
idle), hold buffers (2.52%), spare cells, Vt mix and outline (55.0% after placement). The mutant draw equals release
1.1's, 28 of 30 and 17 of 20 with the same five survivors, and the sign-off equivalence check proves the clocks of
14,568 registers, so the spare flops, which feed nothing in functional mode, are not among them (Checks beyond
sign-off, section Spare cells in the checks).

Scan ports
----------

Run 27, on a clean checkout of 4142e22, gave SIGNOFF PASS and passed every own check, but its views did not keep
release 1.1's arcs. The stitch after the tree numbered the chains from west to east by their first flops, and the
walk by leaf nets begins elsewhere than the stitch by stripes, so the ADC chains came to ports 3 and 5 and the link
chain to port 11. In functional mode the Liberty gives each scan input its setup and hold against the clock of its
first flop, so six scan inputs changed clocks (24 arcs at each corner):

.. code-block:: text

   liberty func SS: 454 arcs against 454, 24 differences
     arc scan_in[1] hold_rising from adca_clk only in the reference
     arc scan_in[1] hold_rising from core_clk only in the views under test

A top that constrains its scan pins by clock would have to be changed for that, so each port now keeps the tree that
it had in release 1.0 (``scan_port_trees`` in the flow settings), and the chain check holds every port to its tree.
Within a tree the chains still take their ports from west to east. Run 28 is that layout.

Views
-----

``make handoff`` built the views of run 28 in 13.5 minutes, and ``make compare-views`` compared them with release
1.1's hand-off (the views of run 22, built from 3cfa30c):

.. code-block:: text

   abstract: 246 pins, outline 226.962 x 151.2 um, 0 differences
   liberty func SS: 454 arcs against 454, 0 differences
   liberty shift SS: 474 arcs against 474, 0 differences
   port timing SS: 928 arcs, largest change +217.86 ps (link_tx_tready setup_rising from scan_clk, shift)
   view comparison: pins, outline and timing arcs as in release 1.1: PASS

The same holds at TT and FF. Every cell was placed and routed again, so the numbers of the arcs move, and the top
must time the block again. By port, at SS (TT and FF move by about 0.7 and 0.5 times as much):

===================================  =====  ==========  ==========  =====================================================
port                                 arcs   largest ps  median ps   cause
===================================  =====  ==========  ==========  =====================================================
link_tx_tready, setup and hold       4      +217.9      217.5       enable tree of the output registers, see below
scan_out, clock to output            32     -194.1      94.8        the chains end on other flops since the restitch
scan_in, setup and hold              64     +105.8      40.8        the chains start on other flops
link_rx_tvalid, setup and hold       4      +97.4       97.1        enable tree of the input slots, see below
minimum period of the five clocks     10     -110.5      98.6        the slowest internal path of each clock, placed
                                                                    again
link_tx_tdata, clock to output       256    -84.6       23.0        output registers and buffers placed again
link_rx_tdata, setup and hold        256    -60.1       33.9        input slots placed again
frame_strobe, setup and hold         4      -58.6       57.5        strobe register placed again
link_rx_tready, tvalid, tlast        16     -54.3       under 55    their registers placed again
adca_data, adcb_data, valid          264    -46.0       18 to 26    capture flops and their input buffers placed again
resets                               8      +27.5       under 28    reset synchronizers placed again
other arcs of the clock pins         10     -26.9       under 27    clock trees built again
===================================  =====  ==========  ==========  =====================================================

The two largest moves on functional ports are enable trees. link_tx_tready gates about a hundred output registers,
and link_rx_tvalid the input slots. Timing repair sizes those trees for fanout and slew only, since the link paths
have about 2.5 ns to spare, and the new placement gave them more stages (the late path at SS, from the flow's
extraction):

======================================  ========================  ========================
path                                    release 1.1               release 2.0
======================================  ========================  ========================
link_tx_tready to the output registers  2 buffer stages, 3570 ps  5 buffer stages, 3766 ps
link_rx_tvalid to the input slots       3 buffer stages, 3585 ps  5 buffer stages, 3672 ps
======================================  ========================  ========================

Both ports still meet their 2.9 ns input budget with about 2.5 ns to spare. We traced those two paths with
``report_checks -from`` on each hand-off database, timed as the hand-off's timing sessions time it at SS, and sorted
the other changes by port from the comparison's list (build/handoff/reports/compare_views.txt). Their causes are
read from where the ports' registers and buffers stand, not traced path by path.

Not checked
-----------

* The hop and hold buffer tables come from the flow's extraction at FF, not from sign-off's.
* Test time and pattern count, which the chain lengths set. The longest chain grew from 1,019 to 1,066 flops.
* Run 27's layout, which differs from run 28's in the order of the chains on the scan ports, was not taken further
  than its views.
* The release 1.1 views that the comparison read are those that ``make handoff-eco`` built in the checkout of
  3cfa30c for runs 21 to 23. ``make release11-views``, which builds them again from d2cdff1, was not run.
* A change made with the spares. Their places, tie nets and scan neighbours are listed in the hand-off, but no
  metal change has been routed to them.
* The hop buffers' cause when a buffer serves a scan hop and a data path at once follows the worst path through it,
  so the split between scan chain and one branch above is the check's, not a count of nets.
