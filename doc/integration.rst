dbe_slice integration
=====================

``dbe_slice`` is one slice of the sideband-separating back end, and the back-end chip carries four of them. It is a
flat ASAP7 block with 77,284 placed cells and 16 SRAM macros, and its core runs at 1.0 GHz. This note gives what the
top needs to place, supply, clock, reset and test the block. What the ports do is specified in the interface note.

Every figure below names the run it comes from. Sign-off figures are those of sign-off run 8. Figures marked
"layout of run 8" were read again from the routed layout of that run by our own scripts, with the flow's extraction.

Outline and pins
----------------

The die is 226.962 x 151.200 um, with its origin at the lower left corner. Signal pins use the west, east and south
edges, and the north edge has none. West and east pins are M4 rectangles of 84 x 24 nm, south pins are M5
rectangles of 24 x 84 nm. Within a group the pins follow each other at 0.096 um, every second track, in the order
listed, northward on the west and east edges and eastward on the south edge.

.. figure:: floorplan.png
   :width: 100%

   Placed layout of run 8: the macros by role with their pin channels, and the pin groups by edge.

Pin positions, from the final DEF of run 8 (coordinates of the pin centres along the edge):

=====================================================================  =====  =====  ====================
pins, in order                                                         edge   layer  position (um)
=====================================================================  =====  =====  ====================
adcb_data[0..15], adcb_valid, adcb_clk, adcb_rst_n, adcb_data[16..31]  west   M4     y 69.612 to 72.876
adca_data[0..15], adca_valid, adca_clk, adca_rst_n, adca_data[16..31]  west   M4     y 77.676 to 80.940
link_tx_tdata[0..63], link_tx_tvalid, link_tx_tlast, link_tx_tready    east   M4     y 58.188 to 64.524
link_clk, link_rst_n                                                   east   M4     y 69.900 to 69.996
link_rx_tready, link_rx_tvalid, link_rx_tlast, link_rx_tdata[0..63]    east   M4     y 72.972 to 79.308
scan_in[0..15], scan_out[0..15]                                        south  M5     x 100.140 to 103.116
scan_mode, scan_en, frame_strobe, core_rst_n                           south  M5     x 110.124 to 110.412
scan_clk                                                               south  M5     x 111.468
core_clk                                                               south  M5     x 112.476
=====================================================================  =====  =====  ====================

Signals are routed on M2 to M7. M8 and M9 carry only the supply grid.

Supply
------

The supply pins are the block's M9 straps, which run over the full height of the die. The top's grid meets them on
M9, so its straps must run at the chip grid's pitch of 20 um with the same width, and the block must be placed with
its straps on the top's. Counted from the block's origin, in the final DEF of run 8:

====  =====  ======  ==========  ============  ==========
net   layer  straps  width (um)  first x (um)  pitch (um)
====  =====  ======  ==========  ============  ==========
VSS   M9     12      1.6         3.08          20
VDD   M9     11      1.6         6.28          20
====  =====  ======  ==========  ============  ==========

Below M9 the block has its own mesh on M8 and M7 at 10 um, straps on M6 and M5 at 5.4 um, three times denser M5
straps over every memory, and rails on M1 and M2.

In the workload the block draws 121.6 mW at the typical corner (TT, 0.7 V, 25 C), of which 69.6 mW is in the
memories (sign-off run 8). This is an estimate, since the memories only have typical views.

Static drop
~~~~~~~~~~~

Sign-off measures the static drop from the M9 straps, at the workload's power and 0.7 V. The limit of 2.5% per rail
holds for the whole drop from the chip's supply to the cells. The top's drop adds to the block's, so the top's grid
gets only what the block leaves:

====  =======================  =====  ======================
rail  block (sign-off run 8)   limit  left for the top
====  =======================  =====  ======================
VDD   1.51% (10.5 mV)          2.5%   0.99% (6.9 mV)
VSS   1.42% (10.0 mV)          2.5%   1.08% (7.5 mV)
====  =======================  =====  ======================

The specification states the limit with each SRAM drawing 2 mW. The sign-off check takes each SRAM's power from its
Liberty view at the workload's activity instead, 2.8 mW for a fakeram_256x64, 4.2 mW for an ADC FIFO and 5.5 mW for
a fakeregfile_128x64, so the block's figure is judged at more than the specification's load. The worst cells sit
east of the integration banks in the south-east corner and beside the ADC FIFOs. Both the SRAM power and this drop
rest on the kit's typical stand-in views of the macros.

Clocks
------

Each clock enters at its pin and passes a scan clock mux beside the pin. core_clk then passes one of three root
gates, which also stand at its pin. The trees are SLVT buffers on M5 and M6. Insertion delay is counted from the
clock pin to the latest register clock pin, mux and gates included. Skew is the spread over all register clock pins
of the clock, SRAM clock pins included. Both take every clock path at the 5% late derate.

Insertion delay and skew in ps, from the clock check on the layout of run 8:

==========  =====  =============  =============  =============
clock       mode   SS             TT             FF
==========  =====  =============  =============  =============
core_clk    func   251.7 / 75.5   194.8 / 57.4   165.4 / 49.1
adca_clk    func   133.9 / 20.2   100.8 / 16.0   83.3 / 14.7
adcb_clk    func   119.2 / 21.4   89.1 / 14.4    72.7 / 10.3
link_clk    func   166.4 / 15.8   129.5 / 14.0   110.0 / 14.9
scan_clk    shift  269.3 / 78.0   205.6 / 58.6   173.1 / 49.5
==========  =====  =============  =============  =============

The SRAM clock pins hang up to 40 ps ahead of their registers on purpose, so that the macros' hold is met without
buffers, and that advance is counted in the skew above.

Port budgets and the mean arrival
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets of the link ports and of frame_strobe in functional mode, and of the scan ports in shift mode, count from
the mean clock arrival at the block's registers, not from the clock pin. At every corner the constraints pick the
register whose clock arrives nearest the mean and time the port against it. To turn a budget into a time at the
pins, add the mean arrival of the corner. Mean arrivals in ps, from the layout of run 8:

==========  =====  =====  =====
clock       SS     TT     FF
==========  =====  =====  =====
core_clk    223.3  171.8  144.8
adca_clk    117.0  87.6   71.6
adcb_clk    102.9  77.8   64.2
link_clk    151.2  116.9  98.6
scan_clk    238.3  181.3  151.7
==========  =====  =====  =====

The ADC ports are the exception. Their data and valid are timed at the pins against the forwarded clock at its own
pin, with the window that the ADC gives (0.2 to 0.9 ns after the rising edge), so no mean arrival enters. The capture
flops sit beside the pins on a short tree for that reason.

Port margins
~~~~~~~~~~~~

Budgets from the constraints of each mode, and the worst slack of each group, in ps, from the layout of run 8. The
setup column gives the worst corner, the hold columns each corner.

=====================  =====  ======================  ============  =======  =======  =======
ports                  mode   budget, min to max      setup         hold SS  hold TT  hold FF
=====================  =====  ======================  ============  =======  =======  =======
adca_data, adca_valid  func   0.2 to 0.9 ns at pin    1,073.5 (FF)  80.9     109.3    121.5
adcb_data, adcb_valid  func   0.2 to 0.9 ns at pin    1,072.7 (FF)  94.5     115.7    125.7
link inputs            func   0 to 2.9 ns from mean   2,588.4 (SS)  21.2     11.5     7.4
link outputs           func   0 to 3.2 ns from mean   2,649.7 (SS)  142.0    92.7     62.7
frame_strobe           func   0 to 0.45 ns from mean  369.7 (SS)    33.6     24.4     21.8
scan_in                shift  0 to 3.0 ns from mean   6,448.0 (SS)  22.2     15.3     11.1
scan_out               shift  0 to 3.0 ns from mean   6,320.1 (SS)  82.2     54.9     38.7
=====================  =====  ======================  ============  =======  =======  =======

The hold columns are the margin that the block leaves at its ports. An input may change that much before its
minimum budget, and the receiver of an output may ask that much hold. The thinnest is on the link inputs at FF, where
the link data from the top must not change until about 91 ps after the link_clk edge at the pin, the mean arrival of
98.6 ps less the 7.4 ps of margin. A register of the top on the same clock with a short path can break that.

We time every input with a BUFx4_ASAP7_75t_R driving it and every output with a 10 fF load. A weaker driver or a
larger load needs the ports timed again.

Reset pins are asynchronous. Each is bounded only by its own clock's period to its synchronizer (1.0 ns for
core_rst_n, 2.0 ns for the ADC resets, 6.4 ns for link_rst_n) and has no hold check. scan_mode and scan_en are
static in each mode and are not timed.

Resets
------

Every reset is asserted asynchronously and released through a synchronizer of its own domain. Each must be held low
for at least four cycles of its own clock with that clock running. The interface sets no order between the four
releases. At power-up we assert all four together with every clock running, as our reset check does. Two rules
follow a release. frame_strobe must rise at least two core cycles after core_rst_n is released, and core resources
answer status 0x05 until the link side has seen the core's release, which takes a few link cycles.

Each reset alone acts on its own domain, and the far side of every crossing flushes what crosses:

======================  ===================================================================================
reset                   effect
======================  ===================================================================================
core_rst_n              Resets the data path, frame control, estimators (coefficients to 0), integrations,
                        swap and capture state, and empties both FIFOs. A spectrum being sent is completed
                        with zero words. The link registers are kept, and integration waits for a strobe.
adca_rst_n, adcb_rst_n  Resets that port's write side and empties its FIFO. The captured valid and the word
                        count are kept, so the core realigns the two streams by count. Words during the reset
                        and for about 20 ns after it are lost, and the frames they touch carry the alarm flag.
link_rst_n              Returns the registers to their reset values, which the core then takes, cuts a packet
                        in either direction, and drops waiting responses and a spectrum being read out.
                        link_rx_tready and link_tx_tvalid stay low until two link cycles after the release.
======================  ===================================================================================

Frame strobe
------------

frame_strobe is sampled on core_clk and acts on its rising edge. The pair that enters the data path three cycles
after the capturing edge is the first pair of the new frame, so a frame starts within 4 core cycles of the pin in
every state. A strobe starts a new integration, and a strobe held high for several cycles counts once.

Scan
----

The block has 16 scan chains with 14,397 flops. In shift mode scan_mode and scan_en are both 1 and held static.
scan_mode selects scan_clk at every scan clock mux, so every tree runs from scan_clk, and scan_en moves the flops
onto their scan inputs and opens every clock gate. Functional mode holds both at 0. The chains shift at 100 MHz, and
the scan ports have a third of the 10 ns period on each side.

Chain ``i`` runs from scan_in[i] to scan_out[i]. Each chain stays within one clock tree, and the chains are numbered
from west to east. The kit's scan flop has only an inverted output, so a chain of odd length gives out the complement
of what it took in. The eight flops of the reset synchronizers have an asynchronous clear and are in no chain.

Chains in the netlist of run 8:

==================================  =========  =====  ===========
chains                              tree       flops  scan_out
==================================  =========  =====  ===========
0, 4, 5, 7, 8, 9, 12, 13, 15        core_clk   1,005  inverted
3, 6, 10, 14                        core_clk   1,006  as shifted
1                                   adca_clk   163    inverted
2                                   adcb_clk   163    inverted
11                                  link_clk   1,002  as shifted
==================================  =========  =====  ===========

New in this release, every scan_out leaves through an AND with scan_mode, so it is held at 0 outside scan mode.
Without the gate, scan_out[13..15] end on integration-bank flops that have no reset, and they are unknown in
functional mode. The layout of run 8 was built before the gate. The gate adds one cell to each scan output, so the
scan_out margins above will change when the layout is rebuilt with it.

Only shift is timed. A capture cycle, with scan_mode at 1 and scan_en at 0, has no constraints of its own.

Not run
-------

* No LVS or DRC against a drawn SRAM layout. The kit's memories have abstracts only, and the block's GDS carries
  just their pins, so the top's merge has to supply them.
* The SRAM timing and power come from the kit's typical views (0.7 V, 25 C), used at every corner with a 10%
  derate. Their timing, the power and the static drop above are estimates.
* No flat timing with a top. The ports are timed against the budgets above only.
* No dynamic drop and no current density. Sign-off judges the static drop alone.
* Sign-off run 8 lists the antenna check as not applicable.
