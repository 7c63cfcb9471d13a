First placement of the full RTL
===============================

The first run of the whole RTL (commit 7a0e9d5) through synthesis, floorplan, scan and placement. It fixed the
outline that the floorplan derives from the synthesized area, and it found one fault in the chain stitching.

Cells and outline
-----------------

=================================  ==========================================================
item                               figure
=================================  ==========================================================
cells after synthesis              68,906, of them 16 macros and 14,459 registers
registers with asynchronous reset  8 (the reset synchronizers), left out of scan
flops swapped to scan flops        14,451
standard cells after placement     72,298, and 5,341 taps and end caps
threshold mix after placement      LVT 27,220, RVT 38,191, SLVT 6,887 (9.5%)
die                                227.34 x 151.47 um (3:2), core 225.18 x 149.31 um
utilization                        53.0% at the floorplan, 54.2% after placement
=================================  ==========================================================

The utilization counts standard cells at the size of their scan twins and the macros, over the core. The channels
lie inside the outline and are not counted as used. The cell count is 23% above the plan's 56,000, mostly registers
(14,459).

Timing at placement
-------------------

Worst setup slack by group, with ideal clocks and wires estimated from the placement:

==================  ==========
group               slack (ps)
==================  ==========
core_clk            +19.2
adca_clk            +981.8
adcb_clk            +1003.1
link_clk            +2624.0
crossings           +471.5
resets              +929.9
==================  ==========

Total negative slack is 0. Hold is -9.0 ps at worst, which the clock tree and hold repair have yet to settle.

Chains
------

The chains share the flops by tree: 13 on core_clk (1,009 or 1,010 flops), one on link_clk (1,001), one on each ADC
tree (163). In the first run two ADC chains ended on a synchronizer's first stage, since two such stages stood last
in a row and the stitcher only swapped the last pair. The floorplan check reported both chains. The stitcher now
moves the last flop that is no first stage to the end of the chain, and the check passes.

Run times
---------

On 8 threads: synthesis 10 s, floorplan 2 s, global placement and stitching 11 s, repair and detailed placement
8 s, equivalence of the placed netlist 31 s, floorplan check 6 s. The early sign-off run took 3.6 minutes.

Open
----

* The early sign-off run passes lock, placement, constrained and exceptions. Its sdc check fails in shift mode
  because no port budget in the limits covers scan_in and scan_out, which carry a tester delay of 3 ns.
* Hold and clock latencies are not judged before the tree.
