Release 2.1: STATUS bit 12 in metal
===================================

Release 2.1 adds STATUS bit 12, integration dropped (interface note, Registers), to release 2.0 with the spare cells
of its layout and no change to its base layers. rtl/, tb/ and model/ stay at release 2.0. The change is three patches
in eco/, which make applies with ``git apply`` to a copy in build/eco/src, and a scripted stage on the routed 2.0
database. doc/plan.rst (Release 2.1 in metal) gives the logic, the spares and the masks that it needs.

How it is built
---------------

``make signoff`` builds, in this order or side by side under ``make -j``:

* release 2.0 from the head (build/flow), release 2.0 from its own commit a08ff75 (``make release20-start``, in
  build/release20/src with that tree's Makefile) and release 1.0's floorplan, the start of 2.0's frozen check
* ``make release20-digests``: both 2.0 builds must give the DEF and GDS digests of runs/release20_digests.txt
* the patched sources and their synthesis (``make eco-sources eco-synth``)
* the metal change on the 2.0 database that release 2.0's commit built (``make eco``)

and then runs the command on signoff/dbe_slice.toml and signoff/dbe_slice_21.toml, and the own checks on both
layouts. The metal change runs in four steps:

==================================  ==========================================================================
step                                what it does
==================================  ==========================================================================
``eco/drop_status.tcl``             finds each spare and each net that it reads by name, stops if one is not as
                                    release 2.0 has it (cell, place, tie net, driver), rewires the spares, times
                                    the new endpoints on placement estimates, and writes the edited DEF with the
                                    touched nets unrouted
``eco/route_held.tcl``              a scratch session from that DEF: every other net becomes special wiring with
                                    its own shapes, the via keep-out strips at the macro pin columns are built
                                    again, and the touched nets are routed on M2 to M5
``eco/splice_routes.py``            copies the new routes into the edited DEF, and stops if any other net's
                                    wiring differs from the 2.0 DEF by a byte
``eco/finish.tcl``, ``timing.tcl``  reads the layout back, sets the dont_touch marks of 2.0 again, checks the
                                    wiring and the router's rules, and times the new endpoints on extracted wires
==================================  ==========================================================================

The four steps take about two minutes. The scratch route held 86,651 nets with 1,417,011 shapes and routed the 17
touched nets in 9 s, with no violation left.

Release 2.0 as the start
------------------------

The GDS writer stamps each library and structure header with the time of writing, so two builds of the same DEF
differed in 1,206 bytes of dates. The digest of a GDS is therefore taken with those date fields zeroed, and from
this release on the GDS is written without dates. Release 2.0 built from a08ff75 and from the head gave:

.. code-block:: text

   release 2.0 digests: build/release20/src/build/flow/final.def cf22fd3b...9dd5f250 equals the record
   release 2.0 digests: build/flow/final.def cf22fd3b...9dd5f250 equals the record
   release 2.0 digests: build/release20/src/build/flow/final.gds e1f588f4...fc76237 equals the record
   release 2.0 digests: build/flow/final.gds e1f588f4...fc76237 equals the record
   release 2.0 digests: 2 builds against runs/release20_digests.txt: PASS

The record was written from run 28's build of a08ff75, and the head's rebuild and the clean checkout's build of a08ff75
for run 32 equal it. Release 2.1's own DEF and GDS were the same, byte for byte, in the working build and in that
checkout (SHA-256 13732ce4...7385f7fd and 35a886c8...385f7fd).

Spares and nets
---------------

The change uses 7 cells of 2 groups (c06_r02 and c09_r02) and leaves 91 groups complete. The own spare cell check
holds the used cells to build/eco/spares_used.tsv, which the first step writes:

.. code-block:: text

   spare cells: 93 groups (2 used, 91 complete), 930 cells (7 used), 0 broken rules, reach 21.5 um over complete
   groups (limit 20.0 before a change): PASS

The reach of the complete groups, 21.5 um at (122.5, 44.5) beside the used group, is the figure for the next change.

The change lists 17 nets, the bound of the goal nets_rerouted:

============================================  ========================================================
net                                           change
============================================  ========================================================
``eco_drop_seen``                             new: the flag, from the inverter of its QN
``eco_drop_keep_n``                           new: NAND of the flag and clear_alarms inverted
``eco_drop_n``                                new: NAND of close and no send
``eco_drop_seen_next``                        new: the flag's D
``eco_status_select_n``                       new: the copied STATUS select
``eco_reply_data_12``                         new: term C of the reply data, bit 12
``spare_c06_r02_flop.scan``                   the flag's QN: gains the inverter and the bit 12 gate
``_014300_``                                  clear_alarms inverted: gains the keep gate
``_040145_``, ``_040866_``                    the inputs of the STATUS select: gain the copy
``_040876_``                                  term C inverted: gains the bit 12 gate
``_040877_``                                  the old term C: loses the reply gate's pin
``_053356_``, ``_065430_``, ``net2871``       close, no send and the reset: gain the drop gates
``spare_c06_r02_low``, ``spare_c09_r02_low``  the groups' tie nets: lose the pins that the change took
============================================  ========================================================

Timing of the new endpoints
---------------------------

The first step timed the new endpoints on placement estimates before any route, with the flag's D on the spare flop
and the scan hop into ``u_link.u_access.offset[3]`` as W3 asks. The last step timed them on extracted wires:

====================================================  ============  ============  ============
endpoint (ps)                                         FF hold,      FF hold,      SS setup,
                                                      estimates     extracted     extracted
====================================================  ============  ============  ============
``spare_c06_r02_flop/D``                              80.94         91.67         209.31
``spare_c06_r02_flop/SI``                             28.99         29.34         826.82
``u_link.u_access.offset[3]/SI``, the next scan hop   25.48         26.87         836.62
``u_link.u_reply_fifo.storage[0][12]/D``              36.74         36.96         222.57
``u_link.u_reply_fifo.storage[1][12]/D``              35.09         35.03         225.75
====================================================  ============  ============  ============

Hold at FF is the same in both modes at each endpoint. In release 2.0 the same scan hop had 19.54 ps at FF in the
hand-off's timing (section Timing against release 2.0), so the flag's two new loads add hold there.

Results
-------

Run 31 and run 32 are ``make -j3 signoff SIGNOFF_FLAGS=--record THREADS=5`` on a clean checkout of 7fe8f41 with an
empty build folder, 86 minutes in all for both builds of release 2.0, release 1.0's floorplan, the metal change,
both runs of the command and the own checks of both layouts. The command gave SIGNOFF PASS on release 2.0 (run 31,
29 passed, the figures of run 28 again) and on release 2.1 (run 32, 29 passed). Its frozen check and goals on 2.1:

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 522 s
   pass base_layers: 0 changes      pass clock_tree: 0 changes      pass pins: 0 changes
   pass pin_order: 0 changes        pass outline: 0 changes         pass layer/V5 ... layer/M9: 0 changes
   PASS  goals        7 of 7 items passed
   cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0), nets_rerouted 17 (at most 17)

The equivalence check proved 14,654 next states and the clocks, edges and resets of 14,569 registers equal to the
patched RTL's synthesis, one register more than release 2.0: the spare flop of group c06_r02 stands for
``u_link.u_access.drop_seen`` with no entry in the configuration. Gate simulation passed every bench run on the
final netlist from three random starts and from all ones.

=====================================  ======================  ======================
figure (sign-off)                      release 2.0, run 31     release 2.1, run 32
=====================================  ======================  ======================
setup, func, SS / TT / FF              +25.4 / +299.6 /        +25.4 / +299.6 /
                                       +406.9 ps               +406.9 ps
setup, shift, SS                       +6.313 ns               +6.312 ns
hold, SS / TT / FF, both modes         +34.9 / +20.3 / +11.8   +34.9 / +20.3 / +11.8
                                       ps                      ps
power, workload, TT                    122.229 mW              122.230 mW
static drop                            1.48% (10.35 mV)        1.48% (10.35 mV)
wire length                            445,075 um              445,261 um
vias                                   718,213                 718,406
registers                              14,568                  14,569
cells placed, area                     78,430, 11,987.8 um2    78,430, 11,987.8 um2
bench, coverage, mutants               pass, 99.18% / 99.17%,  pass, 99.18% / 99.18%,
                                       28/30, 17/20            28/30, 17/20
=====================================  ======================  ======================

The FF setup of the functional mode moved by 0.014 ps and the shift setup by 0.7 ps, both on paths that now pass
beside new wires. Every own check passed on both layouts:

=====================  ========================================  ========================================
own check              release 2.0                               release 2.1
=====================  ========================================  ========================================
scan shift             16 of 16 chains, 14,653 flops             16 of 16 chains, 14,653 flops
scan chains            longest 1,066                             longest 1,066
scan hops              589 buffers, 3,738 in all                 589 buffers, 3,738 in all
reset, RTL, netlist    0 unknown                                 0 unknown, on the patched RTL
clock tree             insertion 269.8 ps, skew 70.1 ps          insertion 269.9 ps, skew 70.1 ps
idle power             5.7% (3.06 of 53.40 mW)                   5.7% (3.06 of 53.40 mW)
hold buffers           2.52%                                     2.52%
spare cells            93 groups, reach 18.6 um                  2 used, 91 complete, reach 21.5 um
Vt mix                 SLVT 8.8%                                 SLVT 8.8%
outline                226.96 x 151.20 um, 55.0%                 226.96 x 151.20 um, 55.0%
=====================  ========================================  ========================================

The insertion delay of scan_clk grew by 0.1 ps with no cell or wire of the tree changed, from the coupling of the
new wires to its leaf nets.

In the same checkout, after ``git pull`` to c5339b8, whose changes after 7fe8f41 touch no input of the layout (the
hand-off's endpoint timing and picture targets, the mask comparison's texts, documents), ``make handoff``,
``make handoff-21`` and ``make release20-views`` built the views of both releases, and ``make readback20-views`` (at
6bd2bb0) those of release 2.0 read back from its DEF. Run 33, ``signoff run signoff/dbe_slice_21.toml --release``
there, gave SIGNOFF PASS with 30 checks passed and the record 20 of 20, in 33 minutes.

Masks
-----

``make handoff-21`` ends with the comparison of the two GDS files, release 2.0's as a08ff75 builds it against release
2.1's, layer by layer (``build/handoff_21/reports/masks.txt``, 259 s on 4 threads):

.. code-block:: text

   masks, changed  20/0 M2 drawing (metal): XOR 0.487476 um2, 0 texts
   masks, changed  21/0 V1 drawing (metal): XOR 0.021060 um2, 0 texts
   masks, changed  25/0 V2 drawing (metal): XOR 0.026892 um2, 0 texts
   masks, changed  30/0 M3 drawing (metal): XOR 0.488934 um2, 0 texts
   masks, changed  35/0 V3 drawing (metal): XOR 0.044064 um2, 0 texts
   masks, changed  40/0 M4 drawing (metal): XOR 5.397000 um2, 0 texts
   masks, changed  45/0 V4 drawing (metal): XOR 0.074304 um2, 0 texts
   masks, changed  50/0 M5 drawing (metal): XOR 1.659504 um2, 0 texts
   masks, held     V5 M6 V6 M7 V7 M8 V8 M9 V9: no difference
   masks: 43 layers, 8 differ (M2, M3, M4, M5, V1, V2, V3, V4), base layers unchanged, held layers unchanged: PASS

Eight masks change, as doc/plan.rst derives, and M1 does not, since the router reached every pin through a V1 via.
Every base layer (well, fin, active, gate, gate cut, implants, trench contact, local interconnect, V0, the Vt layers,
the cell boundary) shows no difference. The sign-off command's frozen check holds V5 to M9 as well, on the DEF.

Views
-----

In the clean checkout of runs 31 to 33, ``make release20-views`` built release 2.0's views with a08ff75's own tree
from the start database, ``make handoff`` built them from the head's rebuild, and ``make handoff-21`` built release
2.1's. Release 2.0's views from its commit equal those of run 28 at every arc (0.00 ps), and the 2.1 views keep
release 2.0's abstract (246 pins, the same shapes and outline) and its Liberty arcs. ``make compare-views-21`` then
lists the changes of the port figures, and they are larger than a 17-net change explains:

.. code-block:: text

   port timing SS: 928 arcs, largest change +8.57 ps (scan_out[10] rising_edge from scan_clk, shift, fall_transition)
   port timing TT: 928 arcs, largest change +9.58 ps (scan_out[10] ..., shift, fall_transition)
   port timing FF: 928 arcs, largest change +10.59 ps (scan_out[10] rising_edge from scan_clk, shift, fall_transition)

Of the 2,784 table changes, the shift mode's have a median of +3.4 ps and the functional mode's +1.3 ps, and the
block's own port timing in the hand-off moved with them, while the command's timing of the two DEFs is the same
within 0.7 ps. The cause is the database. Release 2.1's is read back from its spliced DEF, and the hand-off's
extraction gives a read-back wire more resistance than the same wire as the router wrote it: the clock net
``clknet_3_2_0__015560_`` has the same 20.6 fF in both, but 80 resistors summing to 3,206 ohm against 70 summing to
2,880 ohm. Release 2.0's own DEF read back the same way (``make readback20-views``) moves the arrival at scan_out[14]
at SS from 655.9 to 662.6 ps with no change at all, and its views differ from release 2.0's by the same 8.57,
9.58 and 10.59 ps. Against that read-back, release 2.1 moves the views by the change alone:

.. code-block:: text

   port timing SS: 928 arcs, largest change +1.05 ps (scan_out[14] rising_edge from scan_clk, shift, cell_rise)
   port timing TT: 928 arcs, largest change +0.74 ps (scan_out[14] rising_edge from scan_clk, shift, cell_fall)
   port timing FF: 928 arcs, largest change +0.54 ps (scan_out[14] rising_edge from scan_clk, shift, cell_fall)

Every other arc moves by 0.18 ps or less. The path to scan_out[14] ends in ``net5996``, the input of its scan-out
gate, which now runs beside ``_040876_``, the reply term that the change routed anew to reach the spare OAI21. The
new neighbour adds 0.305 fF, and the net gains 0.133 fF in all.

The 2.1 views are those of the read-back database, the one that the command and the own checks judged. A top that
takes them sees the read-back's few picoseconds on top of the change, in the pessimistic direction for setup and the
optimistic one for hold at the top's side of a block output; its margins should cover 10.6 ps at FF.

Timing against release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make endpoint-timing`` timed the worst paths and the new endpoints in the hand-off's sessions, one corner at a
time, on release 2.0's database from a08ff75 and on release 2.1's (ps, functional mode; hold is the same in shift
mode at each endpoint):

========================================  ===============  ===============  ===============
figure                                    SS, 2.0 / 2.1    TT, 2.0 / 2.1    FF, 2.0 / 2.1
========================================  ===============  ===============  ===============
worst setup                               13.49 / 12.02    295.08 / 293.02  406.74 / 403.78
worst hold                                35.44 / 34.96    20.37 / 20.20    12.36 / 12.05
``spare_c06_r02_flop/D`` setup            none / 205.13    none / 451.60    none / 585.59
``spare_c06_r02_flop/D`` hold             none / 186.59    none / 128.20    none / 94.00
``offset[3]/SI`` hold, the next scan hop  59.07 / 70.99    35.05 / 43.88    19.54 / 27.03
``storage[0][12]/D`` setup                261.22 / 219.38  494.85 / 466.31  623.68 / 602.88
``storage[0][12]/D`` hold                 87.51 / 87.65    54.65 / 54.70    36.96 / 37.08
``storage[1][12]/D`` setup                264.40 / 222.88  498.23 / 470.01  627.70 / 607.14
``storage[1][12]/D`` hold                 81.88 / 82.04    51.33 / 51.36    35.03 / 35.17
========================================  ===============  ===============  ===============

The worst paths lose 0.3 to 3 ps here, which is the read-back's share, since the command's slacks of the two
layouts are equal. The scan hop into ``offset[3]`` gains hold from the flag's two new loads, and the reply entries of
bit 12 lose 20 to 42 ps of setup to the new OR term, with 219 ps left at SS.

Power
~~~~~

The command's workload power at TT is 122.229 mW for release 2.0 and 122.230 mW for release 2.1 (runs 31 and 32).
The hand-off's power at TT (estimates, since the SRAMs have typical views only) is 122.87 mW for 2.0 and 122.93 mW
for 2.1, of which 53.306 and 53.368 mW are standard cells. Release 2.0 read back from its DEF gives 122.93 mW and
53.367 mW, so the change itself costs about 1 uW and the rest is the read-back.

Not checked
-----------

* The views of release 2.1 carry the read-back's extraction (section Views). Copying the new routes into the edited
  database itself, so that every other wire keeps the router's own encoding, was not tried.
* The bench's run with the dropped count saturated (``make eco-drop-count``, about 17 ms simulated) is outside the
  sign-off runs, so neither the mutant draw nor gate simulation sees it. It passed in Verilator (doc/verification.rst,
  Release 2.1).
* ``make eco-bench``, the patched bench from a random start in four states, was not run; the command's bench and
  gate simulation ran on the patched sources.
* The coupling behind the +1.05 ps at scan_out[14] was read from the hand-off SPEF for that path only.
