Release 5.0: power recovery on the derivative
=============================================

Release 5.0 (release commit ab2b3fe, layout commit 74ec1e3) is a base-layer revision of release 4.0 in release 4.0's
outline, macro places, pins and pin order, with the same function at the ports. It gates the SRAM clock pins that
the workload leaves idle and the registers that hold through it, and feeds each macro clock pin from the tree at a
time aimed at the registers that launch into it. The plan is in doc/plan.rst (Clocks, gating and resets) and the
faults found in it in doc/design_review.rst (Release 5.0).

Every power figure here rests on the kit's macro views, which are typical only and charge 1.345 pJ to each edge of a
macro clock pin whatever its enables hold. The macro figures and the saving are estimates to that extent.

What changed
------------

* Memory clock gates (rtl/sram_sp_256x64.sv, rtl/sram_rf_128x64.sv with ``GATED``): 12 of the 26 macro clock pins
  run behind a gate opened by the port's registered request, in the two capture buffers, the two weight banks and the
  four integration register files. The port registers load on the request and read_data two edges later.
* Register clock gates: 22 gates over 1,749 flops that hold in the workload, chosen from release 4.0's measured
  toggle rates (runs/register_gates.rst).
* Each macro clock pin, or the gate in front of it, is fed after the tree is built, aimed 30 ps (read and
  single-port clocks) or 70 ps (write clocks) ahead of the mean of the registers that launch into it on estimated
  wires (flow/clocks.tcl).
* The global-route repair sizes a few cells at a time (``-few_cells``). Sizing every cell together, as release 4.0
  did, took the SLVT count to 16,010 for about 3 ps more slack at global route (runs 64 and 65).
* The spare flops take their clock from a leaf of a root gate, never one behind a group's gate.
* The frozen check holds the outline, every pin's shape and the pin order against release 4.0's floorplan, which
  ``make release40-start`` builds from release 4.0's commit.

Runs
----

Every run was built at 909 ps (``GRADE_SDC = constraints/grade_1100.sdc``) in release 4.0's floorplan.

======  ====================================  ============================================================
run     what                                  result
======  ====================================  ============================================================
63      memory gates alone (71b6117), tree    tree +19.4 ps, 1,193 hold buffers (release 4.0's build: 2,460
        and global route                      at the tree); global route +30.1 ps with 17,027 SLVT cells;
                                              workload on estimated wires 101.0 mW (macros 49.6 mW)
64      memory and register gates             placed +23.7 ps, tree +19.2 ps with 6,853 SLVT; global route
        (da39ddb), repair at global route     with a 12 ps aim and every cell sized together: +25.1 ps,
        sizing every cell                     16,010 SLVT
65      run 64's tree, repair at global       aim of 20 ps: global route +22.2 ps with 6,994 SLVT, routed and finished
        route a few cells at a time           +23.1 ps, 1,975 hold buffers, no router fault; sign-off
                                              slack at 909 ps +35.7 / +10.4 ps; 98.3 mW on extracted wires
66      gates sized at the macros (d95a151)   capture buffers' lead 28.1 ps against 17.9 ps in run 63;
                                              global route +21.3 ps, 1,431 hold buffers; stopped there
67      input slots ungated (009ee19)         stopped for the clean build
68      clean build of 009ee19                first clean build; 19 of the 83 spare flops hung behind group
                                              gates, and equivalence left 14 of them undecided; the RTL
                                              check failed as in run 69; stopped after 13 checks had
                                              passed, frozen and slack among them
69, 70  clean build of bfeec22                standard grade: 28 checks passed, the RTL check failed (see
                                              below), 99.3 mW; the 1.1 GHz run was stopped
71, 72  clean build of 74ec1e3                the release layout, see below
======  ====================================  ============================================================

Run 65 put about 240 hold buffers on link_rx_tdata, where the link's input slots, which take the port's data
straight from the pins, had been gated (the port class of the hold buffer check, 251 against 87). The slots went
back to the free-running link clock. The same run gave the chain check a false fault: it took the gate right above a
flop as its root branch. The check now takes the first root gate or scan clock mux that the scan groups name.

The build
---------

``make -j3 build/flow/final.gds build/release40/src/build/flow/floorplan.def THREADS=8`` on a clean checkout of
74ec1e3 with an empty build folder built release 4.0's floorplan from its commit (the start of the frozen check) and
the layout to GDS, and ``make -j3 signoff SIGNOFF_FLAGS=--record THREADS=8`` in the same checkout then ran the
command's whole sign-off under signoff/dbe_slice.toml (run 71) and signoff/dbe_slice_1100.toml (run 72), each in its
own folder, with every own check beside them. The make was split in two only so that the layout could be built
while the sign-off of runs 69 and 70 still held the machine's memory.

.. code-block:: text

   build/flow/final.def  sha256 1e6e37952fdfeaa87162fb9398040a8a24499c867bcb4116a627e7c2c641f324
   build/flow/final.gds  sha256 46f5fffcedf27e34898df15f041eb32f3acf8f41b6865d9278f0f68311be945e

Lines of the two reports:

.. code-block:: text

   signoff 1.6d: dbe_slice (block, asap7); logs in .../build/signoff/dbe_slice
   PASS  frozen       3 of 3 items passed, 331 s
   PASS  slack        42 of 42 items passed, 478 s
   PASS  lvs          7 of 7 items passed, 670 s
   PASS  power        6 of 6 items passed, 1813 s
   PASS  gatesim      24 of 24 items passed, 1921 s
   PASS  ir           2 of 2 items passed, 2076 s
   PASS  drc          3 of 3 items passed, 2168 s
   PASS  mutants      2 of 2 items passed, 2380 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS dbe_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff 1.6d: dbe_slice_1100 (block, asap7); logs in .../build/signoff/dbe_slice_1100
   PASS  frozen       3 of 3 items passed, 382 s
   PASS  slack        42 of 42 items passed, 463 s
   PASS  lvs          7 of 7 items passed, 700 s
   PASS  power        6 of 6 items passed, 1611 s
   PASS  gatesim      24 of 24 items passed, 1762 s
   PASS  ir           2 of 2 items passed, 1939 s
   PASS  drc          3 of 3 items passed, 2068 s
   PASS  mutants      2 of 2 items passed, 2318 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS dbe_slice_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures behind the goals: power_mw 99.415 mW under signoff/dbe_slice.toml (goal 112.0) and 108.93 mW under
signoff/dbe_slice_1100.toml (goal 122.8); setup at SS at 909 ps +32.0 ps (at least +21.0 ps).

In the same checkout, ``signoff run --release`` under each configuration gave the release runs:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dbe_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dbe_slice_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first release run was started once before and stopped, when the machine's disk filled during its gate
simulation; it was run again from the start after old build folders were removed.

The own checks on the same layout:

.. code-block:: text

   scan shift: 16 of 16 chains shift, 14,652 of 14,652 scan flops: PASS
   scan chains: 16 chains, longest 1062 flops (at most 1070), 0 faults: PASS
   scan hop buffers: 983 on 14,668 scan hops (at most 1,100), 3,072 hold buffers in all (under 4,940): PASS
   reset check, RTL: 0 of 20,354 samples with an unknown control output and 0 of 5 STATUS reads with unknown bits, after power-up and each reset alone: PASS
   reset check, netlist: 0 of 20,354 samples with an unknown control output and 0 of 5 STATUS reads with unknown bits, after power-up and each reset alone: PASS
   clock tree: insertion at most 310.7 ps (scan_clk, shift, SS), skew at most 71.9 ps (scan_clk, shift, SS), limits 350 and 80 ps: PASS
   idle power: 2.80 mW, memories included, against 50.40 mW of standard cells at full load, 5.6% (at most 15%, typical corner, core_clk 1.0 ns): PASS
   idle power: 2.84 mW, memories included, against 55.70 mW of standard cells at full load, 5.1% (at most 15%, typical corner, core_clk 0.909 ns): PASS
   hold buffers: 3072 cells, 239.3 um2, 1.98% of 12099 um2 of standard cells (at most 10%): PASS
   spare cells: 83 groups, 830 cells, 0 broken rules, reach 16.5 um (at most 20.0): PASS
   vt mix: SLVT 7,453 of 78,878 cells, 9.4% (at most 28%): PASS
   floorplan: 0 faults, utilization 69.2%, die 202.88 x 135.27 um (27,443 um2): PASS

Global routing of the release layout ends with no overflow on any layer (usage 12.5% on M2 to 23.8% on M4), and
detailed routing with no fault. In the congestion map (doc/congestion50.png, ``make congestion``) 1.84% of the gcells
lie above 80% of their free tracks and 0.09% above 100%, against 1.7% above 80% in release 4.0. The channels between
the macros average 5 to 23% and reach up to 112% at their mouths, as in release 4.0. The hottest gcells (113 to
119%) lie at the west band's edge and in the middle band, away from the new gates.

.. figure:: ../doc/congestion50.png
   :width: 100%

   Global route of the release layout (run 71): demand over free tracks by gcell.

Run 69, the clean build of bfeec22, passed 28 checks of the standard grade but failed the RTL check: the link FIFOs'
entries, each written on a gated clock of its own from an unpacked array, read as a memory with four write clocks,
which the check's reader could not map. The array is now packed (74ec1e3), which synthesis builds as the same
registers. Run 70, its 1.1 GHz run, was stopped.

Power
-----

Power in the workload at TT from the sign-off runs' figures, and the standard cells at full load from the own
idle-power check on the same layout (at 1.0 GHz the check's total, 100.0 mW, is within 1% of the command's).

==============================  ====================  ====================  ====================  ====================
figure, mW                      4.0, 1.0 GHz, run 59  4.0, 1.1 GHz, run 60  5.0, 1.0 GHz, run 71  5.0, 1.1 GHz, run 72
==============================  ====================  ====================  ====================  ====================
workload (the power_mw goal)    124.5                 136.5                 99.4                  108.9
sequential                      27.3                  29.9                  23.7                  26.0
combinational                   21.0                  22.9                  19.2                  21.0
clock                           6.7                   7.4                   6.9                   7.6
macros                          69.6                  76.3                  49.6                  54.3
leakage (in the groups above)   2.27                  2.27                  2.20                  2.20
standard cells, own check       55.4                  60.7                  50.4                  55.7
==============================  ====================  ====================  ====================  ====================

The goals are 112.0 mW at 1.0 GHz and 122.8 mW at 1.1 GHz. Release 5.0 draws 20.2% less than release 4.0 at both
grades (25.1 mW at 1.0 GHz, 27.6 mW at 1.1 GHz). The macros give 20.0 mW of the 25.1 mW saved at 1.0 GHz, the standard cells 5.1 mW: the register gates and the gated wrappers' port registers take 3.6 mW off the
sequential group, fewer hold buffers and the lighter repair 1.7 mW off the combinational group, and the clock
group gains 0.2 mW with the new gates and the separate SRAM clock feeds.

Power of each SRAM clock pin at TT in the workload at 1.0 GHz (run 59 before, run 71 after), with each pin's access
duty (cycles with ce, ren or wen high over core cycles) and edge duty measured by ``make test-macro-gates`` in the
bench's workload window (3211 to 11988 ns). A macro's power is split over its pins by their edges, since the views
charge every edge the same. The ADC FIFOs' write clocks run at the ADC clock, half the core's
(``python3 scripts/macro_pin_power.py``):

.. code-block:: text

   =============================================  ===========  =========  ==========  =========
   macro clock pin                                access duty  edge duty  before, mW  after, mW
   =============================================  ===========  =========  ==========  =========
   u_adca_rx.u_fifo rclk                          0.500        1.000      2.79        2.79
   u_adca_rx.u_fifo wclk                          0.500        0.500      1.39        1.39
   u_adcb_rx.u_fifo rclk                          0.500        1.000      2.79        2.79
   u_adcb_rx.u_fifo wclk                          0.500        0.500      1.39        1.39
   u_fft.u_lane_even.u_first_1_delay.u_ram rclk   1.000        1.000      2.76        2.76
   u_fft.u_lane_even.u_first_1_delay.u_ram wclk   1.000        1.000      2.76        2.76
   u_fft.u_lane_even.u_second_1_delay.u_ram rclk  1.000        1.000      2.76        2.76
   u_fft.u_lane_even.u_second_1_delay.u_ram wclk  1.000        1.000      2.76        2.76
   u_fft.u_lane_odd.u_first_1_delay.u_ram rclk    1.000        1.000      2.76        2.76
   u_fft.u_lane_odd.u_first_1_delay.u_ram wclk    1.000        1.000      2.76        2.76
   u_fft.u_lane_odd.u_second_1_delay.u_ram rclk   1.000        1.000      2.76        2.76
   u_fft.u_lane_odd.u_second_1_delay.u_ram wclk   1.000        1.000      2.76        2.76
   u_power_integ.g_bank[0].u_lsb rclk             0.438        0.438      2.76        1.25
   u_power_integ.g_bank[0].u_lsb wclk             0.470        0.470      2.76        1.34
   u_power_integ.g_bank[0].u_usb rclk             0.438        0.438      2.76        1.25
   u_power_integ.g_bank[0].u_usb wclk             0.470        0.470      2.76        1.34
   u_power_integ.g_bank[1].u_lsb rclk             0.423        0.423      2.76        1.21
   u_power_integ.g_bank[1].u_lsb wclk             0.467        0.467      2.76        1.33
   u_power_integ.g_bank[1].u_usb rclk             0.423        0.423      2.76        1.21
   u_power_integ.g_bank[1].u_usb wclk             0.467        0.467      2.76        1.33
   u_raw_capture.u_buffer_a clk                   0.000        0.000      2.82        0.13
   u_raw_capture.u_buffer_b clk                   0.000        0.000      2.82        0.13
   u_real_split.g_buffer[0].u_buffer clk          0.984        1.000      2.84        2.84
   u_real_split.g_buffer[1].u_buffer clk          1.000        1.000      2.84        2.84
   u_sideband_sep.g_bank[0].u_bank clk            0.000        0.000      2.82        0.13
   u_sideband_sep.g_bank[1].u_bank clk            0.984        0.984      2.88        2.84
   =============================================  ===========  =========  ==========  =========

At 1.1 GHz (run 60 before, run 72 after, duties at 0.909 ns in the window 3191 to 11175 ns) the gated pins read as
follows, and the macros draw 54.33 mW against 76.32 mW:

.. code-block:: text

   =============================================  ===========  =========  ==========  =========
   macro clock pin                                access duty  edge duty  before, mW  after, mW
   =============================================  ===========  =========  ==========  =========
   u_power_integ.g_bank[0].u_lsb rclk             0.437        0.437      3.03        1.36
   u_power_integ.g_bank[0].u_lsb wclk             0.470        0.470      3.03        1.47
   u_power_integ.g_bank[0].u_usb rclk             0.437        0.437      3.03        1.36
   u_power_integ.g_bank[0].u_usb wclk             0.470        0.470      3.03        1.47
   u_power_integ.g_bank[1].u_lsb rclk             0.423        0.423      3.03        1.32
   u_power_integ.g_bank[1].u_lsb wclk             0.466        0.466      3.03        1.46
   u_power_integ.g_bank[1].u_usb rclk             0.423        0.423      3.03        1.32
   u_power_integ.g_bank[1].u_usb wclk             0.466        0.466      3.03        1.46
   u_raw_capture.u_buffer_a clk                   0.000        0.000      3.09        0.13
   u_raw_capture.u_buffer_b clk                   0.000        0.000      3.09        0.13
   u_sideband_sep.g_bank[0].u_bank clk            0.000        0.000      3.09        0.13
   u_sideband_sep.g_bank[1].u_bank clk            0.982        0.982      3.15        3.10
   =============================================  ===========  =========  ==========  =========

The two capture buffers and the shadow weight bank take no access in the window and draw 0.13 mW each without a
clock edge. Each integration register file is read in 42 to 44% and written in 47% of the cycles, both pairs alike.
The plan's estimate of 7.1 idle pins assumed the pair being read out to take no writes and few reads, which this
workload does not show; the saving on these eight pins, about 12 mW, still matches the plan's 4.1 pins (11 mW),
and the cause of the even split was not traced. The pins that stay ungated (FFT delay RAMs, real-split buffers, FIFO
macros) run at a duty of one or one half as before.

Hold buffers
------------

The own hold buffer check sorts each buffer by the worst hold path through it at FF in either mode. It now has a
class of its own for gated leaves: both registers on one root branch, but under different gates below it.

==============  ============  ===========  ============  =========================================================
class           4.0 (run 59)  target       5.0 (run 71)  cause of the change, read from the paths' ends
==============  ============  ===========  ============  =========================================================
scan chain      966           <= 1,100     983           chains stitched leaf by leaf on a tree built anew; not
                                                         traced hop by hop
crossing        193           193 + gated  257           109 on the table's writes from the request FIFO's entries
                                                         into the weight banks in shift, the entries now on gates
                                                         of their own; the pointer synchronizers as before
macro pin       2,231         <= 600       807           520 single-port and read pins at one or two each, 104 ADC
                                                         FIFO write pins (section below); no register-file write pin
port            87            87           75            the link_rx_tdata slots back on the free-running clock
clock branches  175           175 + gated  190           the ADC stream registers into the FIFO write registers as
                                                         before, and 33 from core_settings, now behind a gate, into
                                                         the correction and integration registers
gated leaves    (none)        new          119           93 from the capture words (word gate) into the capture
                                                         buffers' write-data registers (port gates), 24 from the
                                                         buffers' read_data (data gates) into capture_read_data
one branch      525           525          641           the FFT's flop delay lines (364 on the four second-stage
                                                         chains), which launch and capture on neighbouring leaves
                                                         of one branch, as in release 2.0 (runs/one_branch_hold.rst)
all             4,177         about 3,000  3,072          1.98% of the standard-cell area
==============  ============  ===========  ============  =========================================================

The SRAM input class misses its target: 807 against 600. One approach (feeds aimed at the launching registers, a
larger lead on the write clocks, and the gates sized at the macros) was read on three layouts, runs 65, 69 and 71,
with 683, 750 and 807 buffers. All three meet the same two limits: the read and single-port clocks can lead their
launching registers by only about 9 ps at FF before core_clk's skew passes 80 ps, and the ADC FIFOs' write branch
has no earlier net to feed from. The count varies by about 120 between layouts built from nearly the same sources,
and the one-branch class rose by 116 for the same reason, since the FFT delay lines were not touched. Other
attempts were not made in this release: a larger lead on the read clocks with the skew won back at the latest
registers (the gated leaves, whose gates add a stage), or write-data registers for the capture buffers and weight
banks on a later leaf.

SRAM clock against the launching registers
------------------------------------------

Each SRAM input must hold its data 50 ps past the macro's clock at every corner, plus 10 ps of hold uncertainty and
the flow's 10 ps margin. We read the worst hold path into each of the 1,712 SRAM input pins of the release layout at
FF with scripts/sram_hold.tcl, with the derates and without them (``SRAM_HOLD_NOMINAL=1``), as for release 4.0. A
negative figure is a clock that leads its launching register.

====================  =====  ====  ==========================  ==========================  =========  ======  ==========
macro                 clock  pins  SRAM clock after launch,    SRAM clock after launch,    data,      worst   pins with
                                   nominal, median (range)     derated, median (range)     median     slack   a buffer
====================  =====  ====  ==========================  ==========================  =========  ======  ==========
fakeram_256x64        clk    444   -9.2 ps (-24.2 to -4.1)     +4.4 ps (-11.0 to +9.6)     75.4 ps    +16.4   417
fakeregfile_128x64    rclk   64    -7.6 ps (-14.8 to +4.9)     +6.2 ps (-1.4 to +18.8)     80.9 ps    +19.5   56
fakeregfile_128x64    wclk   1088  -38.4 ps (-48.9 to -26.3)   -25.9 ps (-36.6 to -14.1)   62.9 ps    +18.0   0
fakeregfile_32x46     rclk   12    -6.4 ps (-8.4 to -1.9)      +7.3 ps (+5.2 to +11.6)     71.6 ps    +18.7   12
fakeregfile_32x46     wclk   104   -8.3 ps (-11.2 to -6.9)     -2.0 ps (-5.4 to +0.0)      74.1 ps    +16.2   104
====================  =====  ====  ==========================  ==========================  =========  ======  ==========

The write clocks of the eight 128x64 register files now lead their launching registers by 38 ps in the median at FF
(26 ps with the derates), and none of their 1,088 write pins takes a hold buffer, against most of them in release 4.0.
Their feed comes from a net high in the tree, and the gate or pin buffer stands at the macro. The ADC FIFOs' write
clocks could not be led by more than about 10 ps: the ADC write branch is shallow, and its highest net is its own
gate's output, so no tree net lies early enough. The single-port clocks and the read clocks count in the domain's
skew and are aimed only 30 ps ahead on estimated wires, which comes to 6 to 9 ps at FF, so nearly every one of their
520 pins still takes one or two buffers. Aiming them further ahead would take core_clk's skew, now 70.0 ps at SS with
the macro pins counted, past 80 ps (doc/design_review.rst, Z1).

Against release 4.0
-------------------

Sign-off figures of runs 59 and 60 (release 4.0) and 71 and 72 (release 5.0), and own checks of the same builds.
Slacks are in ps, shift setup in ns. Figures of the layout alone hold at both grades.

====================================  ======================  ======================  ======================  ======================
figure                                4.0, 1.0 GHz, run 59    4.0, 1.1 GHz, run 60    5.0, 1.0 GHz, run 71    5.0, 1.1 GHz, run 72
====================================  ======================  ======================  ======================  ======================
setup func SS / TT / FF               +131.5 / +385.7 /       +40.5 / +294.7 /        +123.0 / +366.9 /       +32.0 / +275.9 /
                                      +422.5                  +331.5                  +418.4                  +327.4
setup shift SS / TT / FF (ns)         +6.362 / +6.473 /       the same                +6.369 / +6.476 /       the same
                                      +6.531                                          +6.536
hold func FF / TT / SS                +10.9 / +18.1 / +28.3   the same                +10.9 / +19.1 / +29.7   the same
power in the workload, TT (mW)        124.5                   136.5                   99.4                    108.9
of it the macros (mW)                 69.6                    76.3                    49.6                    54.3
standard cells at full load (mW)      55.4                    60.7                    50.4                    55.7
idle against full load                5.8%                    5.5%                    5.6%                    5.1%
static drop VDD / VSS                 1.42% / 1.37%           1.56% / 1.50%           1.68% / 1.30%           1.85% / 1.43%
hold buffers                          4,177 (331.0 um2)       the same                3,072 (239.3 um2)       the same
SLVT                                  16,195 (20.2%)          the same                7,453 (9.4%)            the same
skew, core_clk / scan_clk             61.0 / 63.5             the same                65.8 / 71.9             the same
insertion, core_clk / scan_clk        247.2 / 264.2           the same                262.1 / 310.7           the same
longest chain (flops)                 1,064                   the same                1,062                   the same
spare groups, share, reach            83, 0.83%, 16.5 um      the same                83, 0.83%, 16.5 um      the same
wire length (um)                      416,417                 the same                416,537                 the same
vias                                  728,456                 the same                739,248                 the same
placed cells                          80,152                  the same                78,878                  the same
cell area (um2)                       12,262.6                the same                12,098.6                the same
====================================  ======================  ======================  ======================  ======================

Skew and insertion grew with the gates: the latest registers are now the integration register files' address and
data registers, behind their port gates one stage below the memory root gate, while the earliest sinks are still
SRAM clock pins (the real-split and capture buffers' clk). scan_clk's insertion in shift grew by 46 ps for the same reason and keeps 39 ps to its limit. The static drop
on VDD rose to 1.68%, although the power fell: its worst point lies at two SRAM clock pin buffers
(BUFx12f and BUFx16f) that stand side by side at the north edge in a channel between macros, where release 4.0 had
one buffer for both clock pins of an ungated register file.

Views
-----

``make handoff`` built the views of both grades in the release checkout. Release 4.0's views of both grades were
built from its release commit by ``make release40-views`` in the clean checkout of run 69 (bfeec22), with the same
digests as release 4.0's own build, and ``make compare-views`` read them against release 5.0's without
``--derivative``:

.. code-block:: text

   abstract: 246 pins, outline 202.878 x 135.27 um, 0 differences from build/release40/src/build/handoff/dbe_slice
   liberty func SS: 454 arcs against 454, 0 differences
   liberty shift SS: 474 arcs against 474, 0 differences
   port timing SS: 928 arcs, 753 moving by more than 10 ps, largest change +150.82 ps (link_clk minimum_period from link_clk, func, fall_constraint)
   port timing TT: 928 arcs, 588 moving by more than 10 ps, largest change +101.12 ps (link_clk minimum_period from link_clk, func, fall_constraint)
   port timing FF: 928 arcs, 471 moving by more than 10 ps, largest change +69.27 ps (link_clk minimum_period from link_clk, func, fall_constraint)
   view comparison: pins, outline and timing arcs as in build/release40/src/build/handoff/dbe_slice: PASS

The 1.1 GHz grade gives the same lines, and ``make compare-grades`` passes (the two grades' arcs equal within
0.0001 ps). The abstract (names, directions, layers, places, outline) equals release 4.0's, and so do the arcs. The
port figures that move by more than 10 ps at SS, by group:

================================  ======  ======================  ==================================================
group                             arcs    change at SS            cause
================================  ======  ======================  ==================================================
link_tx_tdata clock-to-output     214     -96 to +86 ps           output registers placed anew; the link branch now
                                                                  holds five gates below its root gate, and its tree
                                                                  is up to 28 ps longer
link_rx_tdata setup and hold      196     -67 to +66 ps           input slots placed anew beside the east pins
adca_data, adcb_data setup, hold  198     -71 to +69 ps           capture flops placed anew and the ADC trees rebuilt
scan_in, scan_out                 94      -124 to +127 ps         chains stitched anew; scan_clk's tree, with the
                                                                  gated leaves, up to 65 ps longer at its latest
                                                                  register
link and ADC valid, ready, last   32      -69 to +119 ps          as the data groups of the same port
clock arcs and minimum periods    11      -13 to +151 ps          trees rebuilt; link_clk's and scan_clk's minimum
                                                                  period follow their longest internal paths
other resets and strobe           8       -45 to +51 ps           registers placed anew
================================  ======  ======================  ==================================================

The causes are read from the groups, not arc by arc. The top must time the block again with the new views.

What was not run or not checked
-------------------------------

* The SRAM input hold buffers (807) miss the target of 600 (section Hold buffers). The other classes stay within
  release 4.0's counts plus the gated leaves, except one-branch (641 against 525), whose FFT delay lines the
  gates did not touch.
* The power figures rest on the kit's typical-only macro views. No power was measured at SS or FF.
* The register groups were chosen from release 4.0's workload. The saving of each group was not measured on its own
  in the layout, only the groups together (sequential power, above).
* The even split of the integration register files' accesses in the workload was not traced against the plan's
  estimate.
* The port figures that move in the views are read by group, not arc by arc.
* Sign-off mutants in the gating logic survive the locked bench, since they change only power: 19 (the shadow
  weight bank's request held high) and 90 (capture buffer A's enable_q held high) in runs 71 and 72, 7 (a data
  gate's test enable held high) in run 69, and 20 at the 1.1 GHz grade (release 4.0's mutant 21). ``make
  test-macro-gates`` now counts every gate's edges against its enable and every gated pin's accesses against
  reference counts, and fails on each of them at both periods (doc/verification.rst, Release 5.0).
* The tester grade test, flat timing with a top and the two grades' sign-off runs side by side were not run.
