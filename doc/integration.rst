dbe_slice integration
=====================

``dbe_slice`` is one slice of the sideband-separating back end, and the back-end chip carries four of them. It is a
flat ASAP7 block with 79,083 placed cells and 16 SRAM macros, and its core runs at 1.0 GHz. This note gives what the
top needs to place, supply, clock, reset and test the block. What the ports do is specified in the interface note.
Release 4.0 is the same block in a smaller outline for the chip's next floorplan (section Release 4.0), release
5.0 is release 4.0 with less power in the workload, in its outline and pins (section Release 5.0), and releases 5.1
and 5.2 are new layouts of it with faults at the interface mended (sections Release 5.1 and Release 5.2).

Every figure below names the run it comes from. Sign-off figures are those of sign-off run 18 (runs/closure.rst).
Figures marked "layout of run 18" were read from the routed layout of that run by our own scripts, with the flow's
extraction.

Outline and pins
----------------

Two dies carry the same function. Release 3.0 is the die of the present chip, 226.962 x 151.200 um. Release 4.0 is
the derivative for the chip's next floorplan, 202.878 x 135.270 um (section Release 4.0). Both have their origin at
the lower left corner. Signal pins use the west, east and south edges, and the north edge has none. West and east
pins are M4 rectangles of 84 x 24 nm, south pins are M5 rectangles of 24 x 84 nm. Within a group the pins follow
each other at 0.096 um, every second track, in the order listed, northward on the west and east edges and eastward
on the south edge. The order along each edge and the layers are the same on both dies.

.. figure:: floorplan.png
   :width: 100%

   Placed layout of release 5.0 (run 71), in release 4.0's outline with its pins: the macros by role with their pin
   channels, the spare groups and the pin groups by edge.

Pin positions, from the final DEFs of run 18 (releases 1.0 to 3.0 have the same places) and run 59 (release 4.0),
as the coordinates of the pin centres along the edge:

=====================================================================  =====  =====  ====================  ==================
pins, in order                                                         edge   layer  releases 1.0 to 3.0   release 4.0
=====================================================================  =====  =====  ====================  ==================
adcb_data[0..15], adcb_valid, adcb_clk, adcb_rst_n, adcb_data[16..31]  west   M4     y 67.980 to 71.244    y 60.012 to 63.276
adca_data[0..15], adca_valid, adca_clk, adca_rst_n, adca_data[16..31]  west   M4     y 77.676 to 80.940    y 69.708 to 72.972
link_tx_tdata[0..63], link_tx_tvalid, link_tx_tlast, link_tx_tready    east   M4     y 58.572 to 64.908    y 50.604 to 56.940
link_clk, link_rst_n                                                   east   M4     y 69.900 to 69.996    y 61.932 to 62.028
link_rx_tready, link_rx_tvalid, link_rx_tlast, link_rx_tdata[0..63]    east   M4     y 72.972 to 79.308    y 65.004 to 71.340
scan_in[0..15], scan_out[0..15]                                        south  M5     x 101.004 to 103.980  x 85.452 to 88.428
scan_mode, scan_en, frame_strobe, core_rst_n                           south  M5     x 105.516 to 105.804  x 89.964 to 90.252
scan_clk                                                               south  M5     x 111.468             x 95.916
core_clk                                                               south  M5     x 112.476             x 96.924
=====================================================================  =====  =====  ====================  ==================

Signals are routed on M2 to M7. M8 and M9 carry only the supply grid.

Supply
------

The supply pins are the block's M9 straps, which run over the full height of the die. The top's grid meets them on
M9, so its straps must run at the chip grid's pitch of 20 um with the same width, and the block must be placed with
its straps on the top's. Counted from the block's origin, in the final DEFs of run 18 and run 59:

====  =====  ====================  ==================  ==========  ============  ==========
net   layer  straps, 1.0 to 3.0    straps, 4.0         width (um)  first x (um)  pitch (um)
====  =====  ====================  ==================  ==========  ============  ==========
VSS   M9     12                    10                  1.6         3.08          20
VDD   M9     11                    10                  1.6         6.28          20
====  =====  ====================  ==================  ==========  ============  ==========

Below M9 the block has its own mesh on M8 and M7 at 10 um, straps on M6 and M5 at 5.4 um, three times denser M5
straps over every memory, and rails on M1 and M2.

In the workload the block draws 121.1 mW at the typical corner (TT, 0.7 V, 25 C), of which about 69.6 mW is in the
memories (sign-off run 18 and the hand-off power report). This is an estimate, since the memories only have typical
views.

Static drop
~~~~~~~~~~~

Sign-off measures the static drop from the M9 straps, at the workload's power and 0.7 V. The limit of 2.5% per rail
holds for the whole drop from the chip's supply to the cells. The top's drop adds to the block's, so the top's grid
gets only what the block leaves:

====  =======================  =====  ======================
rail  block (sign-off run 18)  limit  left for the top
====  =======================  =====  ======================
VDD   1.47% (10.3 mV)          2.5%   1.03% (7.2 mV)
VSS   1.47% (10.3 mV)          2.5%   1.03% (7.2 mV)
====  =======================  =====  ======================

The specification states the limit with each SRAM drawing 2 mW. The sign-off check takes each SRAM's power from its
Liberty view at the workload's activity instead, 2.8 mW for a fakeram_256x64, 4.2 mW for an ADC FIFO and 5.5 mW for
a fakeregfile_128x64, so the block's figure is judged at more than the specification's load. The worst points are
at IF-B's ADC FIFO (VDD) and at an SRAM clock buffer below the north row (VSS). Both the SRAM power and this drop
rest on the kit's typical stand-in views of the macros.

Clocks
------

Each clock enters at its pin and passes a scan clock mux beside the pin. core_clk then passes one of three root
gates, which also stand at its pin. The trees are SLVT buffers on M5 and M6. Insertion delay is counted from the
clock pin to the latest register clock pin, mux and gates included. Skew is the spread over all register clock pins
of the clock, SRAM clock pins included. Both take every clock path at the 5% late derate.

Insertion delay and skew in ps, from the clock check on the layout of run 18:

==========  =====  =============  =============  =============
clock       mode   SS             TT             FF
==========  =====  =============  =============  =============
core_clk    func   247.7 / 70.0   192.9 / 53.5   165.0 / 46.3
adca_clk    func   128.7 / 21.8   96.6 / 16.1    79.7 / 13.6
adcb_clk    func   134.7 / 13.6   101.1 / 10.4   83.3 / 9.1
link_clk    func   170.4 / 19.0   131.8 / 15.8   111.2 / 13.9
scan_clk    shift  288.4 / 74.0   220.4 / 55.5   185.5 / 47.4
==========  =====  =============  =============  =============

The SRAM clock pins hang ahead of their registers on purpose, so that the macros' hold is met mostly without
buffers, and that advance is counted in the skew above. The earliest sink of core_clk and scan_clk is the read clock
of an FFT delay RAM (177.7 ps at SS), the latest a register of the skew estimator of IF-A.

Port budgets and the mean arrival
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets of the link ports and of frame_strobe in functional mode, and of the scan ports in shift mode, count from
the mean clock arrival at the block's registers, not from the clock pin. At every corner the constraints pick the
register whose clock arrives nearest the mean and time the port against it. To turn a budget into a time at the
pins, add the mean arrival of the corner. Mean arrivals in ps, from the layout of run 18:

==========  =====  =====  =====
clock       SS     TT     FF
==========  =====  =====  =====
core_clk    220.9  170.2  143.7
adca_clk    111.7  84.0   69.1
adcb_clk    122.0  91.5   75.2
link_clk    154.1  118.7  99.9
scan_clk    255.8  194.1  161.8
==========  =====  =====  =====

The ADC ports are the exception. Their data and valid are timed at the pins against the forwarded clock at its own
pin, with the window that the ADC gives (0.2 to 0.9 ns after the rising edge), so no mean arrival enters. The capture
flops sit beside the pins on a short tree for that reason.

Port margins
~~~~~~~~~~~~

Budgets from the constraints of each mode, and the worst slack of each group, in ps, from the layout of run 18. The
setup column gives the worst corner, the hold columns each corner.

=====================  =====  ======================  ============  =======  =======  =======
ports                  mode   budget, min to max      setup         hold SS  hold TT  hold FF
=====================  =====  ======================  ============  =======  =======  =======
adca_data, adca_valid  func   0.2 to 0.9 ns at pin    1,062.8 (FF)  104.3    119.9    129.5
adcb_data, adcb_valid  func   0.2 to 0.9 ns at pin    1,052.2 (SS)  108.0    125.2    131.3
link inputs            func   0 to 2.9 ns from mean   2,723.4 (SS)  41.5     28.9     22.4
link outputs           func   0 to 3.2 ns from mean   2,589.5 (SS)  155.6    103.9    73.2
frame_strobe           func   0 to 0.45 ns from mean  326.1 (SS)    59.9     35.5     20.9
scan_in                shift  0 to 3.0 ns from mean   6,419.7 (SS)  50.2     31.3     16.7
scan_out               shift  0 to 3.0 ns from mean   6,280.7 (SS)  116.0    72.8     46.7
=====================  =====  ======================  ============  =======  =======  =======

The hold columns are the margin that the block leaves at its ports. An input may change that much before its
minimum budget, and the receiver of an output may ask that much hold. The thinnest are on the scan inputs at FF
(16.7 ps) and, in functional mode, on frame_strobe (20.9 ps) and the link inputs (22.4 ps) at FF. The link data from
the top must not change until about 78 ps after the link_clk edge at the pin, the mean arrival of 99.9 ps less the
22.4 ps of margin. A register of the top on the same clock with a short path can break that.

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
                        swap and capture state, and empties both FIFOs. The link registers are kept, and
                        integration waits for a strobe.
adca_rst_n, adcb_rst_n  Resets that port's write side and empties its FIFO. The captured valid and the word
                        count are kept, so the core realigns the two streams by count. Words during the
                        reset, and after it until the write side opens again (at the latest 100 ns after
                        its assertion or 30 ns after its release, whichever is later), are lost, and the
                        frames they touch carry the alarm flag.
link_rst_n              Returns the registers to their reset values, which the core then takes, and cuts a
                        packet in either direction. link_rx_tready and link_tx_tvalid stay low until two link
                        cycles after the release.
======================  ===================================================================================

What becomes of the requests, responses and spectra that a reset meets is given in the interface note (Resets).

Frame strobe
------------

frame_strobe is sampled on core_clk and acts on its rising edge. The pair that enters the data path three cycles
after the capturing edge is the first pair of the new frame, so a frame starts within 4 core cycles of the pin in
every state. A strobe starts a new integration, and a strobe held high for several cycles counts once. How frames
are counted around a strobe, and to which scan a strobe near a scan end belongs, is given in the interface note
(Frame strobe).

Scan
----

The block has 16 scan chains with 14,653 flops, 93 of them spare flops. In shift mode scan_mode and scan_en are both
1 and held static. scan_mode selects scan_clk at every scan clock mux, so every tree runs from scan_clk, and scan_en
moves the flops onto their scan inputs and opens every clock gate. Functional mode holds both at 0. The chains shift
at 100 MHz, and the scan ports have a third of the 10 ns period on each side.

Chain ``i`` runs from scan_in[i] to scan_out[i]. Each chain stays within one clock tree and changes root branch at
most once, and the chains are numbered from west to east by their first flop. The kit's scan flop has only an
inverted output, so a chain of odd length gives out the complement of what it took in. The eight flops of the reset
synchronizers have an asynchronous clear and are in no chain.

Chains in the netlist of release 2.0 (run 27):

==================================  =========  =====  ===========
chains                              tree       flops  scan_out
==================================  =========  =====  ===========
0, 1, 4, 6, 7, 8, 9, 14, 15         core_clk   1,017  inverted
2, 12                               core_clk   1,018  as shifted
10                                  core_clk   1,066  as shifted
13                                  core_clk   1,065  inverted
3                                   adca_clk   164    as shifted
5                                   adcb_clk   163    inverted
11                                  link_clk   1,006  as shifted
==================================  =========  =====  ===========

The chains of releases 1.0 and 1.1 were ordered by tree alone, so their lengths and order differ, and test patterns
made for them do not serve release 2.0. This document at their release commits gives their chains.

Every scan_out leaves through an AND with scan_mode and a buffer, so it is held at 0 outside scan mode. Without the
gate, a chain that ends on a flop without reset gives an unknown scan_out in functional mode.

Only shift is timed. A capture cycle, with scan_mode at 1 and scan_en at 0, has no constraints of its own.

Speed grades
------------

From release 3.0 one die serves two speed grades (plan, Speed grades). The layout is closed against the 1.1 GHz
constraints and signed off under the limits of each grade, so every die that meets the specification at the standard
grade also does at the 1.1 GHz grade. The chip's clock unit and ADCs must give:

==========================  ==========================  ==========================
at the block's pins         standard grade              1.1 GHz grade
==========================  ==========================  ==========================
core_clk                    1.0 GHz (1.0 ns)            1.1 GHz (0.909 ns)
adca_clk, adcb_clk          500 MHz (2.0 ns)            550 MHz (1.818 ns)
ADC data and valid          0.2 to 0.9 ns after the     0.2 to 0.9 ns after the
                            forwarded rising edge       forwarded rising edge
frame_strobe                0 to 0.45 ns from the mean  0 to 0.45 ns from the mean
                            core_clk arrival            core_clk arrival
link_clk                    156.25 MHz (6.4 ns)         156.25 MHz (6.4 ns)
scan_clk                    100 MHz (10 ns)             100 MHz (10 ns)
core_rst_n to synchronizer  1.0 ns                      0.909 ns
adca_rst_n, adcb_rst_n      2.0 ns                      1.818 ns
==========================  ==========================  ==========================

The ADC clocks must run at exactly half of core_clk at either grade, from the same reference, since the ADC FIFOs
take one pair per ADC cycle and the core one per core cycle with no rate adaptation. In the bench a core clock 0.11%
slow against the ADCs overflowed them (runs/bench_grades.rst). The clock uncertainties, the 5% OCV, the port budgets
in ns and the loads of the standard grade hold at both.

In core cycles the block works the same at both grades, so a frame is 256 core cycles, but the link keeps its own
clock and a spectrum of 258 link words takes more frames at the faster grade. From the interface note (Speed
grades), where the reasons stand:

==============================================  ================  ==================
figure                                          standard grade    1.1 GHz grade
==============================================  ================  ==================
frame                                           256 ns            232.7 ns
spectrum on the link                            6.45 frames       7.10 frames
integration closed at a frame boundary, sent    from 7 frames     from 8 frames
short integration at a scan end after a full    sent with 7       always dropped
integration
link cycles for responses, 8-frame integration  62                33
link cycles for responses, 12 frames            222               178
link cycles for responses, 16 frames            382               323
link cycles for responses, 24 frames            702               614
read of a whole table between two spectra       from 13 frames    from 15 frames
==============================================  ================  ==================

A dropped integration is counted and flagged in STATUS bit 12, so software that runs short integrations at the
1.1 GHz grade must allow for the drops, or use integrations of 8 frames or more.

What shows that a die runs at the 1.1 GHz grade:

* The sign-off timing of the one layout under the 1.1 GHz limits: setup and hold in both modes at SS, TT and FF with
  5% OCV (run 46). Hold does not depend on the period, and every setup check at 909 ps is at least as tight as at
  1.0 ns, so the 1.1 GHz run is the binding one.
* The bench at 0.909 ns on the RTL and on the 3.0 netlist, which compares every spectrum word, header field and flag
  with the reference model and measures 256 cycles per frame (run 46).
* On the tester, the scan patterns check the die's logic at the shift clock only, since capture is not timed at
  speed. A die is shown at the grade by the functional workload at the grade's clocks: spectra at 256 core cycles
  per frame with the expected headers, and STATUS bits 11 and 12 as the stimulus gives them. That test belongs to
  the chip's test program and was not run here.

Hand-off views
--------------

``make handoff`` writes the views of each grade from the routed layout, into build/handoff/dbe_slice for the standard
grade and build/handoff/dbe_slice_1100 for the 1.1 GHz grade. A few points need care at the top:

* Each corner's Liberty is written in a session of its own, from the block's constraints without their port
  drivers, so the arcs hold no driving cell. There is one view for each mode. Setup and hold at the input pins equal
  the block's own timing less the clock uncertainty, which the top applies itself. Clock-to-output leaves out the
  5% late and early derates, so the top must apply its own OCV to the block's output arcs.
* The timing model leaves out path exceptions with ``-through`` or ``-to``, so it can be tighter than the block.
* The standalone SDCs come one for each mode and corner, because the reference registers' clock arrivals that the
  port budgets count from differ by corner. They source no other file, and each loads with the netlist and SPEF in
  a fresh session with no constraint that matches nothing.
* In shift mode the ADC and strobe capture flops take their data pins from ports that the shift constraints bound
  only by ``set_max_delay``, so the timing reports count 67 endpoints without a clock check there. Those pins carry
  no scan data.
* The power reports use one simulation of the workload and idle runs for all three corners, and the SRAM power comes
  from their typical view at every corner.

Release 1.1
-----------

Release 1.1 is an ECO on the routed layout of release 1.0 (runs/eco.rst). It adds STATUS bit 11 (interface note,
Registers) with 9 cells in free sites and changes nothing else at the ports. A top built with the views of release
1.0 takes release 1.1 as follows:

* The abstract is the same: 246 pins with the same shapes, and the same outline. The top keeps its placement and
  routing of the block and needs only the new GDS, netlist and SPEF.
* The Liberty views have the same arcs. Each table lies within 1.08 ps of release 1.0's at SS, 0.68 ps at TT and
  0.54 ps at FF, the largest on the link outputs' clock-to-output. A top that met its margins with release 1.0's
  views by more than that meets them with release 1.1's.
* Chain 11 has 1,019 flops in release 1.1 and gives out the complement of what it took in. The other chains are
  as in the table above.
* Clock arrivals, skew, insertion delay, the static drop and the power are those of release 1.0 within the figures'
  rounding (sign-off run 22 against run 18).

Release 2.0
-----------

Release 2.0 is a new base-layer layout with release 1.1's function at the ports (runs/release20.rst). A top built
with the views of release 1.1 takes it as follows:

* The abstract is the same: 246 pins with the same shapes, and the same outline, which the sign-off command's
  frozen check holds against release 1.0's floorplan. Each scan port stays on the clock tree that it had.
* The Liberty views have the same arcs, with new numbers, since every cell was placed and routed again. The top
  must time the block again with them. The largest moves at SS are +218 ps of setup on link_tx_tready and +97 ps on
  link_rx_tvalid, whose enable trees have more stages, up to 194 ps on the scan outputs and 106 ps on the scan
  inputs, whose chains end and start on other flops, and under 85 ps on the other ports (runs/release20.rst,
  Views).
* The scan chains are new (table above), so test patterns must be made again for the block.
* The hand-off lists the spare cells (``reports/spare_cells.tsv``): instance, cell, place, orientation, and for each
  spare flop its clock leaf and scan neighbours. A metal change connects them, and a spare flop taken into a change
  keeps its place in its chain.

Release 2.1
-----------

Release 2.1 adds STATUS bit 12 (interface note, Registers) to release 2.0 in metal alone (runs/release21.rst). The
chip takes its base layers from release 2.0, and the top takes release 2.1 as follows:

* The abstract is release 2.0's: 246 pins with the same shapes, and the same outline. The top keeps its placement
  and routing of the block and needs the new GDS, netlist and SPEF. Only V1 to V4 and M2 to M5 change.
* The Liberty views have release 2.0's arcs. Their port figures move by up to 8.6 ps at SS, 9.6 ps at TT and
  10.6 ps at FF, most on the scan ports in shift mode, because the 2.1 database is read back from its DEF and its
  extraction gives read-back wires more resistance. The change itself moves scan_out[14] by 1.05 ps and nothing
  else by more than 0.18 ps. A top that met its margins with release 2.0's views by more than 10.6 ps meets them with
  2.1's, and one with less must time the block again.
* The flag is the spare flop of group c06_r02, which stays in its chain between ``u_link.u_access.alarms[0]`` and
  ``u_link.u_access.offset[3]``, so the chains and their lengths are release 2.0's and the test patterns must only
  learn the flop's new function.
* The hand-off's spare list (``reports/spare_cells.tsv``) marks the 7 cells that release 2.1 used, with their new
  nets, and the 923 left. The complete groups leave a reach of 21.5 um beside the used ones.

Release 3.0
-----------

Release 3.0 is a new base-layer layout with release 2.1's function at the ports, built for the 1.1 GHz grade and
signed off at both grades (runs/release30.rst). A top built with the views of release 2.1 takes it as follows:

* The abstract is the same: 246 pins with the same shapes, and the same outline, which the frozen check holds
  against release 1.0's floorplan. Each scan port stays on the clock tree that it had.
* The Liberty views have the same arcs, with new numbers, since every cell was placed and routed again. The top must
  time the block again with them. The largest moves at SS are -204 ps of setup on link_tx_tready, up to -109 ps of
  clock-to-output on link_tx_tdata, +92.6 to -103.5 ps on the scan ports, whose chains start and end on other
  flops, and under 64 ps on the other ports. An input's hold requirement grows by at most 48.6 ps outside the scan
  ports.
* Both grades take the same abstract, GDS, netlist and SPEF, and Liberty views equal within 0.0001 ps. The
  standalone SDCs differ only in the periods that they set (1.0 and 2.0 ns, or 0.909 and 1.818 ns), so the block is
  timed at the 1.1 GHz grade with the SDCs in build/handoff/dbe_slice_1100.
* The scan chains are new: 16 chains, the longest 1,067 flops, stitched by clock leaf as in release 2.0. Test
  patterns must be made again for the block.
* The hand-off lists 93 complete spare groups (``reports/spare_cells.tsv``), every site within 18.6 um of one.
  Release 2.1's metal change is in the RTL, so no spare is used.
* The workload draws 123.8 mW at TT at the standard grade and 135.8 mW at the 1.1 GHz grade, in the hand-off's
  estimates, and the static drop is at most 1.66% (sign-off run 46).

Release 4.0
-----------

Release 4.0 is a derivative die for the chip's next floorplan, with release 3.0's function, RTL and both grades in
202.878 x 135.270 um (runs/release40.rst). A top that takes it in place of release 3.0 changes the following:

* The outline shrinks from 226.962 x 151.200 um to 202.878 x 135.270 um, 80% of the area, with the origin still at
  the lower left corner.
* Every pin keeps its edge, layer, size and its order along the edge, so the top's routing to the slice keeps its
  order. The places change (section Outline and pins): the ADC and link groups keep their distance from the middle
  of the west and east edges and lie 7.968 um lower, and the south pins lie 15.552 um further west, with core_clk at
  x = 96.924 um and scan_clk beside it. The frozen check of both sign-off configurations holds the order against
  release 3.0's floorplan.
* The supply straps stay at the chip grid's pitch of 20 um, with the same width and the same first places (VSS at
  3.08 um, VDD at 6.28 um), ten of each. The block's static drop is 1.42% on VDD and 1.37% on VSS at the standard
  grade (run 59) and 1.56% on VDD and 1.50% on VSS at the 1.1 GHz grade (run 60), which leaves the top at least 0.94% of the 2.5%.
* The Liberty views have release 3.0's arcs with new figures: 681 port figures at SS move by more than 10 ps, the
  largest -138 ps on link_rx_tvalid's setup and up to +126 ps on a link_tx_tdata clock-to-output. The top must time
  the block again with them. The groups and their causes are in runs/release40.rst (Views).
* The scan chains are new: 16 chains, the longest 1,064 flops. Test patterns must be made again.
* The hand-off lists 83 complete spare groups, every site within 16.5 um of one.
* The workload draws 124.5 mW at TT at the standard grade and 136.5 mW at the 1.1 GHz grade, in the sign-off's
  estimates.

The two grades stay as in release 3.0: one layout, the same abstract, GDS, netlist and SPEF, Liberty views equal
within 0.0001 ps (``make compare-grades``), and standalone SDCs that differ only in their periods.

Release 5.0
-----------

Release 5.0 is a base-layer revision of release 4.0 that draws less power in the workload, with the same function at
the ports (runs/release50.rst). A top that takes it in place of release 4.0 changes nothing but the block's views:

* The outline, every pin's shape, layer and place, and the supply straps are release 4.0's. The frozen check of both
  sign-off configurations holds them against release 4.0's floorplan built from its commit.
* The Liberty views have release 4.0's arcs with new figures (753 port figures at SS move by more than 10 ps, the largest +151 ps on link_clk's minimum period and up to -124 ps on a scan_in setup, runs/release50.rst, Views). The top must time the block again with
  them.
* The workload draws 99.4 mW at TT at the standard grade and 108.9 mW at the 1.1 GHz grade, in the sign-off's
  estimates (release 4.0: 124.5 and 136.5 mW), which is what the chip's power budget should take for each slice.
  Of it the SRAMs take 49.6 and 54.3 mW. The static drop is 1.68% on VDD and 1.30% on VSS at the standard grade and 1.85% on VDD and 1.43% on VSS, which leaves the top at least 0.65% of the 2.5% at the 1.1 GHz grade.
* Idle power is 5.6% at the standard grade and 5.1% at the 1.1 GHz grade of the new full-load standard-cell power.
* The scan chains are new (16 chains, the longest 1,062 flops), so test patterns must be made again. Every new
  clock gate passes all edges while scan_en is high.
* The hand-off lists 83 complete spare groups, every site within 16.5 um of one, and every spare flop on a leaf of a
  root gate.

Release 5.1
-----------

Release 5.1 is a new layout of release 5.0's RTL with nine faults at the interface mended (runs/release51.rst). A top
that takes it in place of release 5.0 changes the block's views and nothing else in its floorplan:

* The outline, every pin's shape, layer and place, and the supply straps are release 4.0's, as in release 5.0, and
  the frozen check of both sign-off configurations holds them.
* The Liberty views have release 5.0's arcs with new figures (720 port figures at SS move by more than 10 ps, the
  largest -157 ps on a scan_out clock-to-output, runs/release51.rst, Views). The top must time the block again with
  them.
* The workload draws 99.2 mW at TT at the standard grade and 108.7 mW at the 1.1 GHz grade, in the sign-off's
  estimates, with 49.6 and 54.3 mW in the SRAMs. The static drop is 1.58% on VDD and 1.39% on VSS at the standard
  grade and 1.74% and 1.51% at the 1.1 GHz grade. Idle power is 5.4% and 5.1% of the full-load standard-cell power.
* The scan chains are new (16 chains, the longest 1,050 flops), so test patterns must be made again.
* What the host sees follows the interface note as it stands: a scan end however short the gap before the next
  scan, read responses at one word a link cycle, a waiting spectrum ahead of a waiting response at every packet
  boundary, one weight bank for every frame of a spectrum, and status 0x05 only for a request that had no effect.
  One exception remains (runs/release51.rst, Open): a chain of scans with gaps of 1 or 2 ADC cycles overflows the
  FIFOs after about 6 or 11 scans. A swap command while no integration runs can wait up to 8 cycles, or until the
  next boundary when a frame on its way to the integrator opens an integration.

Release 5.2
-----------

Release 5.2 is a new layout of release 5.1's RTL with two faults of the stream alignment at a scan end mended
(runs/release52.rst). A top that takes it in place of release 5.1 changes the block's views and nothing else in its
floorplan:

* The outline, every pin's shape, layer and place, and the supply straps are release 4.0's, as in releases 5.0 and
  5.1, and the frozen check of both sign-off configurations holds them.
* The Liberty views have release 5.1's arcs with new figures (678 port figures at SS move by more than 10 ps, the
  largest -179 ps on a scan_out clock-to-output, runs/release52.rst, Views). The top must
  time the block again with them.
* The workload draws 99.7 mW at TT at the standard grade and 109.2 mW at the 1.1 GHz grade, in the sign-off's
  estimates, with 49.6 and 54.3 mW in the SRAMs. The static drop is 1.55% on VDD and 1.30% on VSS at the standard
  grade and 1.70% and 1.43% at the 1.1 GHz grade. Idle power is 5.5% and 5.1% of the full-load standard-cell power.
* The scan chains are new (16 chains, the longest 1,051 flops), so test patterns must be made again.
* What the host sees follows the interface note as it stands, now also for a chain of scans with short gaps, which
  keeps the delay through the FIFO and raises no alarm, and for a scan too short to be read between two others,
  which is dropped whole.

Not run
-------

* No LVS or DRC against a drawn SRAM layout. The kit's memories have abstracts only, and the block's GDS carries
  just their pins, so the top's merge has to supply them.
* The SRAM timing and power come from the kit's typical views (0.7 V, 25 C), used at every corner with a 10%
  derate. Their timing, the power and the static drop above are estimates.
* No flat timing with a top. The ports are timed against the budgets above only.
* No dynamic drop and no current density. Sign-off judges the static drop alone.
* Sign-off run 18 lists the antenna check as not applicable, since the kit has no antenna rules.
