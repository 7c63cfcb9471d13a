Scan hops and their hold buffers
================================

The hold buffer check puts 2,211 of the 4,940 hold buffers of the release 1.0 layout on scan chains, 176.3 um2 or
44.6% of the hold buffers (Hand-off of release 1.0, section Hold buffers). Placement is frozen for this release, so
nothing is changed here. This note records how the chains are built, which hops carry the buffers, and which change
of the chain order would remove most of them in the next layout.

We measured on the 1.0 layout as the flow builds it again from the release sources, with the final database and DEF
of that build copied into a build folder of our own. Its hold buffer check gives the same lines as the hand-off,
4,940 cells and 2,211 of them on scan chains, and the DEF holds 14,559 scan flops and 4,940 hold buffers.

Chains
------

Synthesis maps every register to a plain flop. After the floorplan, each flop that has a scan twin is made again as
that twin under its own name, with scan_en on SE and SI left open. That makes 14,559 scan flops. The eight flops of
the reset synchronizers have an asynchronous clear, which no scan flop of the kit has, and stay out.

The chains are stitched after a first global placement, and a second, incremental placement takes up their wires.

* A flop belongs to the tree of the scan clock mux above it, through clock gates, buffers and inverters. Each of the
  four trees gets one chain, and each further chain goes to the tree whose chains are longest, 16 in all.
* The flops of a tree are sorted by x and cut into vertical stripes of equal count, one stripe for each chain.
* A chain climbs the west half of its stripe and comes down the east half, so both ends lie near the scan pins on
  the south edge. A synchronizer's first stage never ends a chain.
* Chains take scan_in[i] and scan_out[i] from west to east. Each scan output leaves through an AND with scan_mode
  and a buffer.

Stitching thus knows the trees but not the root gates below them, nor the clock tree, which is built later. The
core_clk tree has 13 chains of 1,017 or 1,018 flops, link_clk one of 1,002, and each ADC tree one of 163.

Below each scan clock mux, every flop hangs on a root branch. That is one of the three root gates of core_clk (data
path, memories and readout, control), the write gate of an ADC tree, the link gate, or the mux itself for the flops
of an ADC or link tree that no gate serves. The clock arrivals are at FF in shift mode, the mean of early and late
at each flop's clock pin.

==================================  ======  ==========  =======================
root branch                         flops   leaf nets   arrival, mean (range) ps
==================================  ======  ==========  =======================
core_clk data path                  10,858  237         164.4 (157.1 to 170.8)
core_clk memories and readout       2,110   60          156.1 (153.1 to 160.1)
core_clk control                    263     15          154.2 (152.0 to 156.3)
link_clk link gate                  847     21          153.7 (149.5 to 156.3)
link_clk without gate               155     10          152.3 (151.1 to 153.4)
adca_clk write gate                 77      4           153.2 (152.7 to 153.7)
adca_clk without gate               86      5           145.6 (145.0 to 146.5)
adcb_clk write gate                 77      5           144.1 (143.6 to 144.8)
adcb_clk without gate               86      7           141.9 (140.6 to 143.6)
==================================  ======  ==========  =======================

Measurement
-----------

scripts/scan_hops.tcl lists the hops in chain order. It traces each scan input back through buffers to the flop or
scan port that drives it, and each scan output through its buffer and gate to the last flop of its chain. For each
hop it writes the Manhattan distance between the centers of the two flops, the tree, root branch and leaf net of
each flop's clock, the early and late arrival of the rising edge at both clock pins, the hold buffers on the hop,
and the hold slack at its end. It times at FF with the shift-mode constraints, propagated clocks and the flow's
extraction of the routed wires, as the hold buffer check does. We ran both with the layout tool named in
tools/tools.mk.

.. code-block:: text

   THREADS=4 HOPS_MODE=shift HOPS_DB=build/release/final.odb HOPS_LIST=build/release/hops_shift.tsv \
     $(LAYOUT_RUN) scripts/scan_hops.tcl
   THREADS=4 HOLD_DB=build/release/final.odb HOLD_LIST=build/release/hold_buffers.tsv \
     $(LAYOUT_RUN) scripts/hold_buffers.tcl

The same hop list was made in functional mode (HOPS_MODE=func) and on copies of the build's databases after the
clock tree, global routing and detailed routing. Each run takes about 10 seconds. The tables below were counted
from the hop lists and the check's list with a short script of our own, which is not kept.

A hop's buffers are those that the check's list gives the scan chain cause. All 2,211 of them lie on traced hops.
Eight more hold buffers lie on hops whose nets also feed functional loads. The check gives them to the macro pin
(4), clock branches (3) and one branch (1) causes, and the tables leave them out. The tables sort the hops into
these classes.

* A same-leaf hop joins two flops on one leaf net of the clock tree, driven by one tree buffer.
* A same-branch hop joins two flops on one root branch but on different leaf nets.
* A cross-branch hop joins flops on two root branches of one tree. No chain leaves its tree.
* A long hop has more than 5 um between the flop centers, which takes in about the longest tenth of the hops.
* The head of a chain runs from its scan input to the first flop, the tail from the last flop to its scan output.

Results
-------

==========================  ======  ============  ============  ======  ==========  =========
hop class                   hops    with buffers  hold buffers  um2     per hop     of scan
==========================  ======  ============  ============  ======  ==========  =========
same leaf, short            10,100  138           138           10.1    0.014       6.2%
same leaf, long             270     0             0             0.0     0.000       0.0%
same branch, short          2,491   832           845           62.4    0.339       38.2%
same branch, long           833     104           104           7.6     0.125       4.7%
cross-branch, short         733     626           964           82.8    1.315       43.6%
cross-branch, long          116     89            119           9.8     1.026       5.4%
head                        16      13            41            3.6     2.562       1.9%
tail                        16      0             0             0.0     0.000       0.0%
all                         14,575  1,802         2,211         176.3   0.152       100.0%
==========================  ======  ============  ============  ======  ==========  =========

The buffers follow the clock and not the distance.

* Hops within one leaf net are 71% of the hops between flops and carry 6% of the buffers, 0.013 a hop.
* Hops between leaf nets of one branch are 23% of them and carry 43%, 0.29 a hop.
* Cross-branch hops are 5.8% of them and carry 49%, 1.28 a hop.
* Within each class the long hops carry fewer buffers than the short ones, since their own wire gives part of the
  delay that hold asks for. Over all hops the share with buffers grows with length up to 10 um (8% below 1 um, 17%
  from 5 to 10 um), because a longer hop more often changes leaf or branch.
* The buffers on scan hops are BUFx2 (1,693) and BUFx4 (518) of RVT, 0.080 um2 on average.

By chain, the buffers follow the crossings. Chain 2 has no crossing and the fewest buffers of the core chains (75),
and chain 13 the most crossings (134) and the most buffers (238). The hop length is the sum over the hops between
flops.

=====  ========  =====  ==========  ==========  ==========  ======  =====  ===========
chain  tree      flops  cross-      same        same leaf   hold    um2    hop length
                        branch      branch      hops        bufs           um
=====  ========  =====  ==========  ==========  ==========  ======  =====  ===========
0      adcb_clk  163    65          21          76          79      6.1    304
1      adca_clk  163    55          14          93          44      3.5    227
2      core_clk  1,018  0           143         874         75      5.5    1,625
3      core_clk  1,018  6           216         795         126     9.6    1,614
4      core_clk  1,017  20          203         793         123     9.8    1,589
5      core_clk  1,018  2           216         799         124     9.3    1,704
6      core_clk  1,018  0           252         765         105     7.8    2,278
7      core_clk  1,018  70          207         740         169     13.5   2,129
8      core_clk  1,017  88          232         696         164     13.9   2,276
9      core_clk  1,018  125         241         651         203     17.2   2,927
10     link_clk  1,002  52          401         548         149     11.3   4,135
11     core_clk  1,018  76          247         694         228     18.5   2,234
12     core_clk  1,018  54          259         704         143     11.2   2,713
13     core_clk  1,017  134         229         653         238     20.2   2,169
14     core_clk  1,018  74          253         690         148     11.8   2,723
15     core_clk  1,018  28          190         799         93      7.1    2,300
=====  ========  =====  ==========  ==========  ==========  ======  =====  ===========

Hop lengths between flops, for the hops without and with buffers, in um.

===========  ============  ============  ============  ============  ==============
length um    no buffers    with          hold buffers  cross-branch  their buffers
===========  ============  ============  ============  ============  ==============
0 to 1       3,576         323           393           143           191
1 to 2       5,305         789           952           327           433
2 to 3       1,548         253           311           138           174
3 to 5       1,299         231           291           125           166
5 to 10      786           159           188           89            103
10 to 20     190           28            29            19            10
20 to 50     42            6             6             8             6
50 to 200    8             0             0             0             0
===========  ============  ============  ============  ============  ==============

Clock arrival difference of the capturing flop against the launching one, in ps at FF in shift mode, each arrival
the mean of early and late so that the derates cancel.

============  ==========  ======  ============  ======  ============  ======
difference    same leaf   bufs    same branch   bufs    cross-branch  bufs
============  ==========  ======  ============  ======  ============  ======
-20 to -15    0           0       0             0       4             3
-15 to -10    0           0       0             0       104           57
-10 to -5     0           0       7             3       199           167
-5 to 0       5,290       63      1,661         307     115           102
0 to 5        5,080       75      1,647         627     114           155
5 to 10       0           0       9             12      198           350
10 to 15      0           0       0             0       108           237
15 to 20      0           0       0             0       7             12
============  ==========  ======  ============  ======  ============  ======

Within a leaf the arrivals differ by under 5 ps either way, and across leaves of one branch by under 10 ps, yet a
hop whose capturing flop is clocked a few ps later carries twice the buffers of one clocked earlier. Across branches
even hops whose capturing flop is 10 to 15 ps ahead carry about half a buffer each. The hold check takes the launch
clock 5% early and the capture clock 5% late and gives that back only on the part of the two clock paths that they
share, which for two branches ends at the scan clock mux, about 110 ps above the flops.

Most crossings are between the data path and the memory and control branches, whose flops lie among the data
path's in the same stripes. The data path branch is clocked 8 to 10 ps after the other two, so a hop into it takes
the most.

==================================  ======  ============  ======
crossing                            hops    hold buffers  per hop
==================================  ======  ============  ======
memories to data path               240     428           1.78
data path to memories               243     242           1.00
control to data path                91      205           2.25
data path to control                88      42            0.48
memories to control                 9       13            1.44
control to memories                 6       10            1.67
adcb ungated to adcb write gate     33      44            1.33
adcb write gate to adcb ungated     32      20            0.62
adca ungated to adca write gate     28      34            1.21
adca write gate to adca ungated     27      0             0.00
link ungated to link gate           26      30            1.15
link gate to link ungated           26      15            0.58
==================================  ======  ============  ======

When the buffers came
---------------------

The hops were listed on copies of the same build's databases after the clock tree, global routing and detailed
routing too. Of the 2,219 hold buffers on scan hops, the 2,211 and the eight shared ones, 767 came at the clock
tree, 536 at global routing and 916 in the ECO after routing. The clock tree and global routing put most of theirs
on cross-branch hops (986 of 1,303), the ECO most of its on same-branch hops (726 of 916).

Before the ECO, on the same extraction, 13 scan hops read under the 10 ps hold margin, the worst at +7.84 ps as in
the flow's report before the ECO. The ECO put buffers on 915 hops, whose slack before it had a median of 14.8 ps
(11.6 to 18.5 ps for the middle four fifths), and they now read a median of 27.4 ps. Every scan hop now reads at
least +12.35 ps, which is also the block's worst hold after the ECO. The closure record (Closure on the frozen
outline, section Hold) puts the ECO's buffers down to the extracted wires reading hold about 2 ps worse than global
routing. On the scan hops the routed repair added them well above the margin as well.

What would remove them
----------------------

Each estimate applies today's buffers per hop, by class, to the hops that a new order would make. They are
estimates from this one layout, not results.

* One root branch per chain. Stitching would take the root gate, not the tree, as a flop's group. To keep the chains
  at today's 1,018 flops, the data path fills ten core chains and the three others take the rest of the data path,
  the memory and the control branches, crossing at most once each. The ADC and link chains cross once each. About
  six crossings are left of 849. The 849 crossing hops carry 1,083 buffers. As hops within a branch, at today's 0.079
  a hop, and with about 1.3 at each crossing left, some 75 would stay. That is about 1,000 fewer, 80 um2 or 46% of
  the scan buffers.
* Stitching again after the clock tree, leaf by leaf within each root branch, each leaf entered from one that is
  clocked no earlier. The scan nets are routed only after the tree, so the stitch can move there without moving a
  flop. Leaf changes would fall from 4,173 hops to about 380, one for each of the 364 leaf nets and each chain. At
  0.186 a leaf change, the rate of today's same-branch hops whose capturing flop is clocked no later, and at 0.013
  on the other hops as within a leaf today, about 260 of the 2,170 buffers between flops would stay. That is about
  1,900 fewer, 150 um2 or 86% of the scan buffers. With the leaves in any order (0.285 a change) it is still 85%, so
  the gain comes from staying within a leaf, not from the order of the leaves.
* Lockup latches at today's crossings. A DLLx1 takes 0.219 um2 against 0.080 um2 for a hold buffer, so 849
  latches would take about 186 um2 where the buffers on those hops take 92.6 um2. Even at the few crossings left
  by the first change a latch of 0.219 um2 would stand for only about 1.3 buffers (0.10 um2), so it would be taken
  there for a hold that no longer hangs on the skew between branches, not for area. Latches are on the don't-use
  list now and would need an exception.
* Root branches balanced at FF in shift mode. Padding the memory and control branches by the 8 to 10 ps that they
  lead would give their 662 crossings with the data path the rate of today's crossings within 5 ps, 1.12 a hop.
  That is about 740 buffers against 917 now, some 170 fewer, since the hops out of the data path lose the lead they
  have now. It does nothing for the same-branch hops.
* Shorter hops would not help, since within each class the long hops already carry the fewest buffers.

Most would go with the stitch after the clock tree, leaf by leaf within a branch. Its first step, one root branch per
chain, is a change to the grouping in stitching alone and takes about half.

Evidence
--------

The hold buffer check on the copied layout, and the hop list.

.. code-block:: text

   hold buffers, scan chain       2211 cells    176.29 um2   1.47% of standard cells   44.6% of hold buffers  shift, func
   hold buffers: 4940 cells, 395.6 um2, 3.30% of 11992 um2 of standard cells (at most 10%): PASS
   scan hops: chain  9, 1018 flops
   scan hops: chain 10, 1002 flops
   scan hops: 16 chains, 14575 hops listed of 14575 traced, shift mode at FF: PASS

The flow's own lines of the same build, from the floorplan, the first placement, the clock tree and the ECO
before and after its repair.

.. code-block:: text

   scan: 14559 flops swapped to scan flops, 8 other sequential cells left as they are
   scan: chain  2 on the tree of u_core_clock_mux.u_mux, 1018 flops
   cells: 2706 hold buffers, 213.6 um2 (1.81 % of standard-cell area)
   cells: 3637 hold buffers, 297.9 um2 (2.51 % of standard-cell area)
   cells: 4940 hold buffers, 395.6 um2 (3.31 % of standard-cell area)

The same reports give the worst hold at FF as +7.84 ps before the ECO's repair and +12.35 ps after it.

Not measured
------------

* Sign-off's extraction, the SS and TT corners, and functional mode beyond one comparison. In functional mode the
  hold slack at each scan input reads at most 2.9 ps below shift mode (264 hops more than 1 ps below, none above),
  so the tables would barely change, and the check's mode label on a scan buffer is mostly a near tie.
* Any reordered layout. The estimates take today's buffers per hop by class, and the wire length, routing and shift
  timing of a new order are not known.
* Whether the ECO's buffers on hops that met the margin before it are needed on sign-off's extraction or in a top.
* Lockup latch timing, and test time or pattern count, which the chain lengths set and which the first change keeps.
