First clock tree and route
==========================

The first runs of the clock tree, routing, fill and ECO stages on RTL d153c98, up to the first whole sign-off run
on the routed design. They decided how the SRAM clock pins are hung on the tree, how the scan_clk legs are built,
and one routing fault at the macro pins.

Clock tree
----------

The trees are built in functional mode at SS with SLVT buffers and inverters, trunks on M5 and M6, and clock wires
estimated at M5's resistance. The nets from the clock pins to the scan clock muxes and from the core mux to its
three root gates are left without buffers. In a first try the tree builder put two buffers between the core mux and
the root gates, which cost about 40 ps of insertion for no balance. Without them the core tree spans 216 to 242 ps
at SS by the tree builder's own count.

The SRAM clock pins come off before the tree and are hung back on it afterwards. Three ways were tried:

==============================================  =============================  ===============================
method                                          advance at the macros          effect on the core tree
==============================================  =============================  ===============================
pin straight on a tree net near the macro       -71 to +50 ps                  upper nets loaded, 410 ps late
one buffer at the macro, net within 150 um      -6 to +43 ps                   upper nets loaded, 327 ps late
feed buffer at the tree net, strong pin buffer  +5 to +49 ps                   none seen, 259 ps
==============================================  =============================  ===============================

A fakeregfile's two clock pins load about 50 fF, so they need a BUFx12f or BUFx16f of their own, and the long wire
from the tree to a macro must hang on a buffer rather than on a trunk. The last method is in the flow. With the tree
nets searched within 150 um of the macro, the real-split buffers found no net early enough and stayed 5 to 8 ps
ahead. Searched within 300 um, every memory on core_clk was 30 to 49 ps ahead, and hold repair after the tree needed
2,551 buffers instead of 2,891. The project's clock check counts the macro pins in each domain's skew, and read
82.4 ps on core_clk and 85.0 ps on scan_clk against the 80 ps limit. So the buffers are now chosen to be no earlier
than 40 ps ahead where the choice allows it, and the check reads 75.5 and 78.0 ps:

=======================================  ===========  ====================================================
macros                                   advance      note
=======================================  ===========  ====================================================
core_clk macros and FIFO read clocks     22 to 40 ps
FIFO wclk (ADC write branch)             4 to 14 ps   the branch behind its gate is only two levels deep
=======================================  ===========  ====================================================

The FIFO write ports are held by hold buffers instead. Hold repair added 4,187 buffers in all by global routing,
2.9% of the standard-cell area against the 10% limit.

In shift mode every tree runs from scan_clk, whose pin sits beside core_clk at the middle of the south edge. The
legs to the ADC and link muxes are built of SLVT BUFx12f at most 75 um apart and then padded with BUFx2 at the mux
until the mean latencies lie within 15 ps: 273 to 286 ps at SS for the four trees.

Routing
-------

Global routing ends without overflow after three extra rounds. The tightest place, at 108% of what detailed routing
can fill, is a few gcells over the west ADC FIFO. Setup at global route is +17 ps at SS and hold +7 ps at FF.

The first detailed route left 279 faults, all of them on M4 at the pins of one macro,
u_fft.u_lane_even.u_second_1_delay. The router's report lines:

.. code-block:: text

   Violations left: 116 Metal Spacing on M4, 66 Short on M4, 43 Lef58EolKeepOut on M4,
     26 Lef58SpacingEndOfLine on M4, 23 Corner Spacing on M4, 2 Cut Spacing on V5, ...
   [WARNING DRT-9910] 279 violations are left after 5 rounds; this layout does not close.

Each signal pin of a fakeregfile is a 24 nm M4 square at the pin edge, 24 nm from the ends of the macro's M4 supply
stripes, and M4's minimum area asks for about 80 nm of wire. Where the router dropped a V4 onto a pin, it laid the
area patch toward the east. On a macro whose pins face west that patch lands on the stripes:

.. code-block:: text

   NEW M4 ( 133788 117276 ) RECT ( 11 -12 61 12 )      pin 133.773 to 133.797, stripes from 133.821

Moving the macros against the M3 and M5 track grids only moved the fault to other macros (four tries, 350 to 1,170
faults). Ripping up and routing the nets again, or the router's finishing pass, changed nothing. What cured it is a
strip without M3 and M5 along each pin column, 60 nm out into the channel and over the 24 nm gap to the stripes,
made before global routing and removed before the final database is written. The vias then stay in the channel and
every pin is reached along M4, whose wire holds the area. The route ends with no fault, and the ECO's checks find
none.

The ECO stage on extracted wires found one hold miss, mended it with a buffer and routed it again.

First whole sign-off
--------------------

The whole run took 24 minutes and ended SIGNOFF FAIL with 24 checks passed. Timing passed in every mode and corner
(setup +30.6 ps at SS, hold +6.9 ps at FF), as did LVS, routing, clocks (skew 42.5 ps, port skew 31 ps, clock slew
43 ps at TT) and power (121.5 mW in the workload). The failures:

.. code-block:: text

   FAIL  electrical   fail port_buffers: 22 ports meet logic with no buffer or pad between: adca_rst_n, ...
   FAIL  drc          fail rule/M7.W.2: 4 of 'Max. horizontal width of M7 : 640nm' at (113.48, 23.19) ...
                      fail rule/V6.S.1-2-3: 2280 of 'Min. spacing between V6 : 45nm' at (66.15, 23.31) ...
   FAIL  ir           fail drop/VDD: 39.233 % (at most 2.5), 275 mV at clkbuf_leaf_40__015395_ (218.754, 19.17)
   FAIL  crossings    fail unlisted/func: 7754 crossings with no [[crossing]] entry ...
   ERROR record       runs/signoff.csv has no row for dbe_slice

The DRC and IR failures have one cause. M6 and M8 both run horizontally, so the grid's M6-to-M8 connection found
metal to join only where an M8 strap lies on an M6 strap, at four rows. There it laid via arrays the width of the die
with V6 cuts 34 nm apart, whose M7 landing is a horizontal M7 shape 225 um wide, and everywhere else the M6 straps
reached the mesh only through those four rows. The grid now has M7 straps 0.544 um wide under the M9 straps, joined
to M6 with a 78 nm cut pitch and to M8 with 114 nm.

The placement now puts a buffer on every input and output port that is not constant or a clock, ahead of repair.

The crossings and record checks belong to the sign-off configuration and are left to it.

After the fixes
---------------

Timing, layout and decks were run again on the layout with M7 straps and port buffers (the other groups do not
read the layout). Everything in them passed but the static drop:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 690 s
   PASS  electrical   13 of 13 items passed, 701 s
   PASS  slack        42 of 42 items passed, 705 s
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.8327 % (at most 2.5), 26.8 mV at u_adcb_rx.u_fifo.u_macro (31.692, 75.744)

The drop now sits at the memories, worst at the two ADC FIFOs, which the core grid's M5 straps crossed once each.
In the workload the sign-off power puts 4.2 mW on each FIFO, 5.5 mW on each fakeregfile_128x64 and 2.8 mW on each
fakeram_256x64, all above the 2 mW per SRAM that the limit is set for. M5 straps three times as dense over every
memory, joined to M6, took the drop to 3.12% on VDD and 2.75% on VSS, and M7 and M8 at half the chip grid's pitch
to 1.48% and 1.31%.

====================================  ===========  ===========  =============  ==============
figure                                run 5        run 6        M5 over SRAMs  M7, M8 at 10 um
====================================  ===========  ===========  =============  ==============
setup slack, SS (ps)                  +30.6        +32.4        n/a            n/a
hold slack, FF (ps)                   +6.9         +6.0         n/a            n/a
DRC markers beyond stock blocks       2,284        0            0              0
ports without a buffer                22           0            n/a            n/a
static drop VDD / VSS (%)             39.2 / 36.4  3.83 / 3.75  3.12 / 2.75    1.48 / 1.31
====================================  ===========  ===========  =============  ==============

Whole sign-off on the final layout
----------------------------------

With the tree nets for the SRAM clocks searched within 300 um, the whole run (23 minutes, with ``--record``) passed
every check. With the advances held to 40 ps for the project's skew check it passed again:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 529 s
   PASS  clocks       19 of 19 items passed, 1345 s
   PASS  ir           2 of 2 items passed, 1349 s
   SIGNOFF PASS dbe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========================================  ==========================================
figure                                       sign-off
===========================================  ==========================================
setup slack, func, SS / TT / FF (ps)         +33.0 / +306.5 / +423.7
hold slack, func, SS / TT / FF (ps)          +21.0 / +11.1 / +5.4
hold slack, shift, SS / FF (ps)              +20.4 / +5.4
mean clock arrival, SS (ps)                  core 223, adca 117, adcb 102, link 153, scan 238
clock skew, worst (ps)                       39.3
port register skew, worst (ps)               31.2 (frame strobe register, limit 50)
clock pin slew at TT (ps)                    43.7
static drop VDD / VSS (%)                    1.51 / 1.42
DRC markers beyond stock blocks              0 (46,269 stock markers)
placed cells, cell area (um2)                77,284, 11,808
utilization (%)                              55.6
power in the workload (mW)                   121.6, of it 69.5 in the memories
===========================================  ==========================================

The flow's and the project's own checks on the same layout: 76,753 standard cells with 7,580 SLVT (9.8% of all
placed cells), 4,187 hold buffers (340.5 um2, 2.9% of the standard-cell area), insertion delays at SS of 252 ps on
core_clk, 134 and 119 ps on the ADC clocks, 166 ps on link_clk and 269 ps on scan_clk in shift mode, mux and root
gates included, and skew with the macro pins counted of 75.5 ps on core_clk and 78.0 ps on scan_clk. Not run here:
the hold buffers by cause and the idle power, which the project's own checks report.
