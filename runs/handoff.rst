Hand-off of release 1.0
=======================

``make handoff`` ran on the layout of sign-off run 18, in the same clean checkout of commit 34e0513, with 4 threads.
It copied the routed database, DEF, netlist and GDS, wrote the abstract and one SPEF, then each corner's Liberty and
timing in sessions of their own, the standalone constraints with their check, the power at three corners from one
simulation of the bench, and the hold buffers by cause. The excerpts below are from its reports; the views and
reports themselves stay in build/handoff.

Timing
------

Worst slack by path group in ps (setup / hold), on the flow's extraction with the project's constraints, 5% derates
and 10% on the SRAMs. The flow's extraction reads core_clk setup at SS about 8 ps worse than sign-off's (+17.9
against +26.3 ps).

.. code-block:: text

   SS func   adca_clk 1064.80 / 37.69, adcb_clk 1052.20 / 37.49, core_clk 17.86 / 29.21, link_clk 2589.62 / 37.72
   TT func   adca_clk 1065.87 / 21.05, adcb_clk 1057.43 / 21.13, core_clk 288.46 / 19.35, link_clk 2724.48 / 22.18
   FF func   adca_clk 1062.78 / 12.74, adcb_clk 1058.20 / 13.14, core_clk 414.29 / 12.35, link_clk 2800.01 / 12.69
   SS shift  scan_clk 6280.80 / 29.21      TT shift  scan_clk 6441.88 / 19.35      FF shift  scan_clk 6509.98 / 12.35
   func: unconstrained endpoints: 0, besides 16 chain heads (scan inputs of the first flops)
   shift: unconstrained endpoints: 67, besides 0 chain heads (scan inputs of the first flops)

The 67 endpoints of shift mode are the data pins of the ADC and strobe capture flops, whose ports the shift
constraints bound by ``set_max_delay`` alone. No TNS anywhere.

Liberty against the block
-------------------------

.. code-block:: text

   group         mode  clock     figure                 ports     view    block view-block
   link inputs   func  link_clk  setup                     67   407.05   607.05    -200.00
   link outputs  func  link_clk  clock to output, late     67   526.43   552.79     -26.36
   scan          shift scan_clk  clock to output, late     16   606.50   639.04     -32.54
   SS: Setup and hold: the view equals the block's figure less the clock uncertainty, to within 0.01 ps at every port.
   SS: Clock-to-output, late: the block's figure is 1.049 to 1.055 times the view's.

At TT and FF setup and hold agree to within 0.07 and 0.04 ps. The difference in clock-to-output is the 5% derate,
which the views leave to the top.

Standalone constraints
----------------------

.. code-block:: text

   sdc check SS: 2 files read on the netlist and parasitics, 0 faults: PASS
   sdc check TT: 2 files read on the netlist and parasitics, 0 faults: PASS
   sdc check FF: 2 files read on the netlist and parasitics, 0 faults: PASS

Each file times the block as the project's constraints do (SS func: setup +17.86 ps, hold +29.21 ps).

Power
-----

mW, from one simulation of the final netlist read at every corner. Macro figures rest on the SRAMs' typical view
and are estimates (~).

.. code-block:: text

   corner run      sequential combinational    clock  std cells  macros ~   total ~  leakage
   SS     workload     20.387        16.611    5.775     42.773    69.564   112.340    2.670
   SS     idle          0.553         0.660    0.451      1.663     2.062     3.726    3.033
   TT     workload     25.344        19.822    7.017     52.183    69.566   121.750    2.144
   TT     idle          0.497         0.085    0.372      0.955     2.062     3.017    2.193
   FF     workload     32.640        26.100    9.281     68.021    69.569   137.590    2.114
   FF     idle          0.623         0.052    0.485      1.160     2.062     3.222    2.143

Idle is 5.8% of the full-load standard-cell power at TT, where the target is judged, 8.7% at SS, where leakage is
most of it, and 4.7% at FF.

Hold buffers
------------

.. code-block:: text

   hold buffers, scan chain       2211 cells    176.29 um2   1.47% of standard cells   44.6% of hold buffers
   hold buffers, crossing          181 cells     15.06 um2   0.13% of standard cells    3.8% of hold buffers
   hold buffers, macro pin        2163 cells    175.27 um2   1.46% of standard cells   44.3% of hold buffers
   hold buffers, port              120 cells      9.21 um2   0.08% of standard cells    2.3% of hold buffers
   hold buffers, clock branches    153 cells     11.59 um2   0.10% of standard cells    2.9% of hold buffers
   hold buffers, one branch        112 cells      8.19 um2   0.07% of standard cells    2.1% of hold buffers
   hold buffers: 4940 cells, 395.6 um2, 3.30% of 11992 um2 of standard cells (at most 10%): PASS

Half of the hold buffers sit at the SRAM input pins, which need 50 ps of hold at every corner from a typical-only
view, and half on scan hops between neighbouring flops.

Not checked: the LEF abstract against the GDS, and the views in a top.

Release 1.1
-----------

``make handoff-eco`` ran in the clean checkout of 3cfa30c after sign-off run 22, with 4 threads, and wrote the
same views and reports of the ECO layout into build/handoff_eco. Its reports differ from release 1.0's in the last
digit or two: workload power at TT 52.184 mW of standard cells against 52.183, the hold buffers and their causes
unchanged. The abstract and the Liberty arcs were compared with release 1.0's:

.. code-block:: text

   abstract: 246 pins, outline 226.962 x 151.2 um, 0 differences from the release 1.0 abstract
   liberty func SS: 1172 tables against 1172, 0 only in one view, largest change 1.08 ps
     link_tx_tdata[0]            1.08 ps  rising_edge from link_clk (cell_rise)
   liberty func TT: 1172 tables against 1172, 0 only in one view, largest change 0.68 ps
   liberty func FF: 1172 tables against 1172, 0 only in one view, largest change 0.54 ps
   liberty shift SS: 1276 tables against 1276, 0 only in one view, largest change 1.08 ps
   view comparison: pins, outline and timing arcs as in release 1.0: PASS

runs/eco.rst, Views, gives the changes by corner.

Release 2.0
-----------

``make handoff`` ran in the clean checkout of a08ff75 after sign-off run 28, with 8 threads, in 13.5 minutes. Worst
slack by path group in ps (setup / hold), on the flow's extraction:

.. code-block:: text

   SS func   adca_clk 1072.53 / 38.04, adcb_clk 1076.32 / 38.60, core_clk 13.49 / 35.44, link_clk 2555.17 / 37.08
   TT func   adca_clk 1069.31 / 20.81, adcb_clk 1072.95 / 21.08, core_clk 295.08 / 21.63, link_clk 2756.49 / 20.37
   FF func   adca_clk 1065.13 / 12.71, adcb_clk 1070.49 / 13.11, core_clk 406.74 / 12.36, link_clk 2824.20 / 12.44
   SS shift  scan_clk 6285.34 / 35.44      TT shift  scan_clk 6416.67 / 20.37      FF shift  scan_clk 6492.13 / 12.36

The flow's extraction reads core_clk setup at SS about 12 ps worse than sign-off's (+13.5 against +25.4 ps). Each
Liberty equals the block's own setup and hold less the clock uncertainty to within 0.01 ps, and the standalone
constraints load on the hand-off netlist and parasitics with 0 faults at every corner. Power in mW, from one
simulation of the workload and idle runs (SRAM power from their typical view, so the totals are estimates):

.. code-block:: text

   corner run      sequential combinational    clock  std cells  macros ~   total ~  leakage
   TT     workload     26.743        19.568    6.995     53.306    69.559   122.870    2.176
   TT     idle          0.520         0.104    0.376      1.000     2.062     3.063    2.229

Hold buffers by cause and the spare cells:

.. code-block:: text

   hold buffers, scan chain        589 cells     43.67 um2   0.36% of standard cells   14.4% of hold buffers
   hold buffers, macro pin        2213 cells    187.19 um2   1.56% of standard cells   61.9% of hold buffers
   hold buffers: 3738 cells, 302.3 um2, 2.52% of 11988 um2 of standard cells (at most 10%): PASS
   spare cells, total      930 cells    113.90 um2, 0.950% of 11988 um2 of standard cells
   spare cells: 93 groups, 930 cells, 0 broken rules, reach 18.6 um (at most 20.0): PASS

The list of spare cells, reports/spare_cells.tsv, has a row for each of the 930 cells with its group, kind, cell,
place and orientation, and for the 93 flops the clock leaf and the scan neighbours. runs/release20.rst, Views,
compares the views with release 1.1's.

Release 2.1
-----------

``make handoff-21`` ran in the clean checkout of runs 31 to 33 after ``make signoff``, with 3 threads and two
corners side by side, in 17.4 minutes, mask comparison included. ``make release20-views`` built release 2.0's views
from a08ff75 in the same checkout (16.7 minutes), and ``make readback20-views`` those of release 2.0 read back from
its DEF (14.8 minutes). Worst slack by path group in ps (setup / hold), on the flow's extraction of the read-back
database:

.. code-block:: text

   SS func   adca_clk 1073.15 / 37.88, adcb_clk 1077.56 / 38.50, core_clk 12.02 / 34.96, link_clk 2550.54 / 36.93
   TT func   adca_clk 1069.94 / 20.71, adcb_clk 1074.24 / 21.03, core_clk 293.02 / 21.28, link_clk 2755.19 / 20.20
   FF func   adca_clk 1065.84 / 12.60, adcb_clk 1071.84 / 13.06, core_clk 403.78 / 12.05, link_clk 2822.94 / 12.26
   SS shift  scan_clk 6280.96 / 34.96      TT shift  scan_clk 6412.82 / 20.20      FF shift  scan_clk 6488.40 / 12.05

Each Liberty equals the block's own setup and hold less the clock uncertainty to within 0.01 ps, and the standalone
constraints load on the hand-off netlist and parasitics with 0 faults at every corner. Power at TT in mW (estimates):

.. code-block:: text

   corner run      sequential combinational    clock  std cells  macros ~   total ~  leakage
   TT     workload     26.769        19.573    7.026     53.368    69.559   122.930    2.176
   TT     idle          0.521         0.104    0.377      1.002     2.062     3.065    2.229

The hold buffers are release 2.0's (3,738, 2.52%). The spare list has the columns ``state`` and ``nets`` now, and
marks the seven cells that the change used:

.. code-block:: text

   spare cells: 93 groups (2 used, 91 complete), 930 cells (7 used), 0 broken rules, reach 21.5 um over complete
   groups (limit 20.0 before a change): PASS

``reports/masks.txt`` lists the masks that changed against release 2.0 (V1 to V4 and M2 to M5) and every base layer
unchanged, and ``reports/compare_views.txt`` and ``reports/compare_views_readback.txt`` compare the views with
release 2.0's and with its read-back (runs/release21.rst, Masks and Views).

