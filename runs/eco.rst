Release 1.1: the overflow flag in STATUS as an ECO
==================================================

This record describes release 1.1 as its release commit, d2cdff1, builds it. From release 2.0 on, the patches are
part of rtl/, tb/ and model/, and the ECO script, its configuration and its make targets are no longer in the
sources.

Release 1.1 adds STATUS bit 11, a sticky flag that every spectrum header formed with the overflow flag sets (doc
interface note, Registers). Release 1.0 was signed off and the top is built with its views, so the change keeps the
1.0 database. The frozen sources in rtl/, tb/ and model/ stay at release 1.0 and ``make final gds`` still builds the
1.0 layout from them. The change is a set of patches in eco/ that make applies to a copy in build/eco/src, and a
script, eco/overflow_status.tcl, that edits the routed 1.0 database.

How the ECO is built
--------------------

* ``make eco-sources`` copies the frozen sources and applies eco/rtl.patch, eco/tb.patch and eco/model.patch. The
  patched model writes the bench cases of release 1.1.
* The patched RTL is synthesized with the script of release 1.0 (build/eco/synth). The sign-off configuration
  signoff/dbe_slice_eco.toml compares the final netlist with it, and ``make equivalence-eco`` proves the routed
  netlist equal to the patched RTL.
* The ECO script opens build/flow/final.odb, finds every object it needs by name or by connection, adds the cells
  of the change, places them in free sites beside the logic they join, routes the touched nets in an incremental
  session, checks hold at the new endpoints, refills and writes build/eco/final.{odb,def,v}. No start cell moves
  or goes, and no other cell is resized or repaired.

The patched synthesis cannot be copied cell for cell. Its mapping is timing driven, and the whole netlist came out
437 cells smaller than release 1.0's (69,234 against 69,671), so its gates and nets share nothing with the database
but the register names. The ECO therefore builds the change from the registers of the database:

==================================  =====================================  ==========================================
cell                                function                               place
==================================  =====================================  ==========================================
``u_link.u_access.overflow_seen``   the flag, a scan flop like the alarms  beside the other alarm flags
``eco_overflow_header_gate``        NOR3: marker, send pending, overflow   beside the integrator's header registers
                                    running, the cycle a flagged header
                                    is formed
``eco_overflow_seen_inverter``      INV of the flag's QN                   beside the flag
``eco_overflow_keep_gate``          AOI21: flag and no clear, or a header  beside the flag
``eco_overflow_reset_gate``         NOR2: the core reset, to the flag's D  beside the flag
``eco_status_decode_low_gate``      NOR3 and AND5: state READ_ISSUE and    beside the request state registers
``eco_status_decode_gate``          offset 1, a register read of STATUS
``eco_status_bit_gate``             NAND2: flag and STATUS read            beside the request state registers
``eco_reply_data_11_gate``          AND2 into the inverted write data of   beside the reply FIFO's bit 11 entries
                                    reply bit 11
==================================  =====================================  ==========================================

Bit 11 of a STATUS read reads 0 in release 1.0. Each reply FIFO entry takes bit 11 through an OAI22 whose one input
shared by both entries is the inverted write data, so the ECO pulls that net low while a STATUS read is issued with
the flag set. The script finds the net as the one input that the two entries' gates share and stops if they share
none or several.

Clock and scan
--------------

The flag takes the clock leaf of its nearest neighbour behind the same root gate as the other alarm flags, the
memory and readout branch (``clknet_leaf_15__015557_`` behind ``u_memory_gate.u_icg``). That adds one sink to an
existing leaf net and no tree cell. The sign-off configuration names the flag as the clock tree's one exception.

The flag is stitched into the scan chain of the same neighbour, ahead of ``u_link.u_access.swap_request``, rather
than left out of scan. Left out, it could neither be loaded nor observed by the tester, and its cone (the header
pulse, the clear, the reset and the STATUS read gating) would lose its stuck-at coverage. Stitched in, it costs one
scan net and no cell, its hop meets shift hold at FF by 23 ps without a buffer, and chain 11 grows from 1,018 to
1,019 flops. The chain gains one inversion, which the scan shift check traces.

Bounds
------

The goals of the ECO were set from the patched synthesis before the ECO was run. In that netlist the cones of the
change are the new register's fan-in back to registers (8 gates) and the cells between its output and the next
registers (6 gates, 2 of them also in the fan-in): 13 cells with the register, on 33 nets. A cone copy of the change
would add at most those cells and touch at most those nets. Stitching into a chain touches two nets more, the scan
input of the next flop and the scan enable. The goals are therefore at most 13 cells added and 35 nets rerouted,
and no cell moved or removed.

Results
-------

Run 20 is the ECO on the 1.0 layout that the checkout rebuilds (the same DEF, byte for byte, in two builds), judged
by the sign-off command with ``--only logic,timing,layout,decks,goals`` and by every own check on the ECO layout.
Its goals item failed only on the bench figure, which that run did not measure. The 28 nets are those whose routing
differs from the 1.0 DEF: the 9 new nets, 16 nets that gained a pin or lost one (11 register outputs and the core
reset that the new gates read, the split write data net, the clock leaf, the scan net and the scan enable), and 3
neighbours that the router moved.

=================  =========  ========  ==========================================================
figure             bound      run 20    note
=================  =========  ========  ==========================================================
cells added        13         9         1 scan flop and 8 gates
cells removed      0          0
cells moved        0          0
cells resized      none set   0
nets rerouted      35         28        9 new, 16 with a pin added or moved, 3 neighbours
=================  =========  ========  ==========================================================

==============================  ======================  ======================
figure                          release 1.0 (run 18)    release 1.1 (run 20)
==============================  ======================  ======================
setup slack, func, SS           +26.3 ps                +26.3 ps
hold slack, func and shift, FF  +11.6 ps                +11.6 ps
hold slack, func, TT / SS       +19.2 / +28.6 ps        +19.2 / +28.6 ps
static drop                     1.47%                   1.47%
scan flops in chains            14,559                  14,560
standard cells                  78,727                  78,736
workload power, TT              121.1 mW                121.1 mW
==============================  ======================  ======================

The ECO's own timing read the new paths at FF, against the 10 ps repair margin, before the session closed:

.. code-block:: text

   eco: hold slack   23.99 ps at u_link.u_access.overflow_seen$_DFF_P_/D
   eco: hold slack   35.97 ps at u_link.u_access.overflow_seen$_DFF_P_/SI
   eco: hold slack   23.14 ps at u_link.u_access.swap_request$_DFF_P_/SI
   eco: hold slack   35.86 ps at u_link.u_reply_fifo.storage[0][11]$_DFFE_PP_/D
   eco: hold slack   33.31 ps at u_link.u_reply_fifo.storage[1][11]$_DFFE_PP_/D

A first try repaired hold over the whole layout after the edit. The repair found no violation, but it padded 209
endpoints that met hold narrowly and added 112 buffers, which rerouted nets that the change never touched and left
three spacing markers at an integration RAM's pins. The script now checks hold only at the registers that the new
cells feed and stops if one of them misses the margin, so the rest of the layout keeps its wires.

Every own check passes on the ECO layout (``make own-checks-eco``): scan shift 16 of 16 chains and 14,560 flops,
the reset check on the patched RTL and the ECO netlist with every STATUS read known after each reset, clock skew
74.0 ps and insertion 288.4 ps, idle power 5.8%, hold buffers 3.30%, SLVT 6.6% and the floorplan of release 1.0.
``make equivalence-eco`` proves the routed netlist equal to the patched RTL.

Views
-----

The hand-off views of release 1.1 come from the ECO database (``make handoff-eco``), and ``scripts/compare_views.py``
holds them to release 1.0. The abstract has the same 246 pins with the same shapes and the same outline, so the top
keeps its placement and routing of the block. Every Liberty of both modes has the same arcs. Each table of release
1.1, read at the index points of release 1.0's, lies within 1.1 ps of it:

======  ===============  ===============  ===========================================
corner  func, largest    shift, largest   where
======  ===============  ===============  ===========================================
SS      1.08 ps          1.08 ps          clock to link_tx_tdata[0], 0.66 ps on [9]
TT      0.68 ps          0.68 ps          clock to link_tx_tdata[0]
FF      0.54 ps          0.54 ps          clock to link_tx_tdata[0]
======  ===============  ===============  ===========================================

The link output arcs move although the ECO touches no net of the link outputs. The largest change is 0.3% of the
arc (1.08 ps of about 340 ps). The next section traces it to coupling from the wires of one new gate.

Why the link outputs moved
--------------------------

The header gate (``eco_overflow_header_gate``) sits beside the integrator's header registers at x = 186 um, and the
keep gate that it feeds sits beside the flag at x = 125 um. The router took the gate's output,
``eco_overflow_header``, 62 um west, mostly on M4 at y = 57.3 to 58.5 um, along the rows where two of the link
transmit paths run. No wire of a link output path moved, but these two now run beside the new net:

* ``net4029``, from ``rebuffer2275`` to the output buffer of link_tx_tdata[0], on the neighbouring M4 track for
  2.7 um, on M2 at 36 nm for 1.6 um, and two to four tracks away for 9 um more
* ``_000010_``, the output of ``u_link.u_tx.out_data[9]``, two M4 tracks away for 4.3 um

The added coupling is partly offset because the new net shields some of the old neighbours, and the small cells
that drive these nets turn the rest into delay. The capacitance of ``net4029`` in the hand-off SPEF of each release
(fF):

===================================  ===========  ===========  ========
part                                 release 1.0  release 1.1  change
===================================  ===========  ===========  ========
to ``eco_overflow_header``           0            0.610        +0.610
to 7 neighbours that it shields      1.750        1.709        -0.041
to other nets                        1.744        1.744        0
to ground                            7.380        7.166        -0.214
total                                10.873       11.228       +0.355
===================================  ===========  ===========  ========

``_000010_`` gains 0.308 fF to the new net and loses 0.250 fF elsewhere, 0.058 fF in all. The path of
link_tx_tdata[24] moves through ``net3626``, the output of ``rebuffer3626``, which ends beside the header gate and
gains 0.033 fF from the wiring at the gate's pins. The gate's three inputs are the QN nets of
``u_power_integ.marker_delay[4]`` (``_013895_``), ``send_pending`` (``_014310_``) and ``overflow_running``
(``_014494_``), each of which gained a branch to the gate.

Evidence
~~~~~~~~

We timed the link outputs of both hand-off databases in sessions set up as flow/liberty.tcl sets them up (one
corner, the same extraction rules, the constraints without port drivers), with ``report_checks -to`` each port in
``full_clock_expanded`` format with the cap, slew and net fields. The SPEF files of the two releases were compared
net by net, with each net's coupling summed by neighbour. The block's own path to link_tx_tdata[0] at SS, release
1.0 first and release 1.1 second:

.. code-block:: text

    42   25.598   42.334   43.592  161.731 ^ clkbuf_leaf_13__015556_/Y (BUFx8_ASAP7_75t_SL)
     1   11.502   66.993   56.795  338.684 ^ rebuffer2275/Y (BUFx3_ASAP7_75t_R)
                  73.152   11.276  349.960 ^ output4029/A (BUFx3_ASAP7_75t_SL)
     1   10.126   41.195   38.003  387.963 ^ output4029/Y (BUFx3_ASAP7_75t_SL)
                                   388.988   data arrival time

    42   25.607   42.347   43.597  161.736 ^ clkbuf_leaf_13__015556_/Y (BUFx8_ASAP7_75t_SL)
     1   11.856   68.855   57.473  339.372 ^ rebuffer2275/Y (BUFx3_ASAP7_75t_R)
                  75.116   11.529  350.901 ^ output4029/A (BUFx3_ASAP7_75t_SL)
     1   10.126   41.257   38.186  389.087 ^ output4029/Y (BUFx3_ASAP7_75t_SL)
                                   390.112   data arrival time

The 1.124 ps adds up stage by stage (ps, SS, rising output):

===================================================  ===========  ===========  ========
stage                                                release 1.0  release 1.1  change
===================================================  ===========  ===========  ========
clock tree to the flop's CLK                         163.334      163.341      +0.007
flop CLK to QN                                       80.348       80.350       +0.002
inverter ``_080708_`` and its wires                  38.207       38.207       0
``rebuffer2275``, load 11.502 and 11.856 fF          56.795       57.473       +0.678
wire ``net4029``                                     11.276       11.529       +0.253
``output4029``, input slew 73.2 and 75.1 ps          38.003       38.186       +0.183
wire to the port                                     1.025        1.025        0
arrival at link_tx_tdata[0]                          388.988      390.112      +1.124
===================================================  ===========  ===========  ========

The clock tree's 0.007 ps also comes from the new net. A via of ``eco_overflow_header`` at x = 143.8 um sits 72 nm
from a wire of ``clknet_leaf_13__015556_``, which gains 0.009 fF. At link_tx_tdata[9] the flop's QN stage takes
+0.317 ps and ``rebuffer3620`` +0.202 ps of the +0.559 ps. At link_tx_tdata[24] ``rebuffer3626`` takes +0.202 ps and
``rebuffer2304`` +0.164 ps of the +0.426 ps.

==========  ===============  ===============  ======================  ==============
corner      block, 1.0 (ps)  block, 1.1 (ps)  block change (ps)       view change
==========  ===============  ===============  ======================  ==============
SS          388.988          390.112          +1.124                  1.08 ps
TT          278.951          279.659          +0.708                  0.68 ps
FF          220.253          220.813          +0.560                  0.54 ps
==========  ===============  ===============  ======================  ==============

To tie the change to these wires we removed wires (``odb::dbWire_destroy``) and cells (``odb::dbInst_destroy``)
in the timing session before extraction, leaving the files untouched, and timed every link output again at SS:

=================================================  =====================================================
removed before extraction                          release 1.1 against 1.0
=================================================  =====================================================
nothing                                            [0] +1.124 ps, [9] +0.559 ps, [24] +0.426 ps
wire of ``eco_overflow_header``, release 1.1       [0] +0.009 ps, [9] 0, [24] +0.415 ps
wires of the header gate's four nets, both         at most +0.001 ps (link_tx_tdata[30])
wires of the 28 rerouted nets, both                at most +0.001 ps (link_tx_tdata[30])
the same wires and the 9 new cells                 0 at every link output
=================================================  =====================================================

Extraction therefore gives the same result on unchanged wiring, and the guess that it samples nets differently
after the ECO is wrong. Every other link output moves by 0.16 ps or less at SS, all but 0.001 ps of it from the
same four nets.

Not checked
~~~~~~~~~~~

* Stage by stage, only link_tx_tdata[0], [9] and [24] were traced, and only on late paths. The other outputs and
  the early paths were compared by arrival.
* The views move a little less than the block's own paths (1.08 against 1.12 ps at SS) and more at
  link_tx_tdata[9] (0.66 against 0.56 ps). The comparison reads the tables at the view's load and slew points, and
  we did not reconcile the two further.
* The shift views and paths inside the block were not traced. Sign-off gave the same slacks before and after the
  ECO (Results).
* We did not try another place for the header gate or a route of its output away from the link paths. The ECO's
  goals bound the cells and nets it may touch, not the coupling that its new wires add to nets it does not touch.

Sign-off of release 1.1
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of 3cfa30c with an empty build folder, on 8
threads, in 104 minutes. It rebuilt the 1.0 layout (its DEF byte for byte that of run 20), applied the ECO
(byte for byte run 20's), and ran the command and the own checks on both:

.. code-block:: text

   SIGNOFF PASS dbe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       6 of 6 items passed, 571 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=69218 ... cell_area_um2=11993 ... power_mw=121.15 period_ns=1 setup_slack_ns=0.026266
     hold_slack_ns=0.011643 timed_endpoints=60988 exceptions=17 excepted_endpoints=2244 max_delays_ns=19.4
   SIGNOFF PASS dbe_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Run 21 is the first line, the 1.0 configuration on the rebuilt 1.0 layout. Recording it again wrote exactly the
figures that run 18 had recorded, so runs/signoff.csv changed only by the ECO's rows. Run 22 is the rest, the ECO's
configuration, with the bench, coverage (99.18% of lines, 99.17% of branches), mutants (28 of 30 and 17 of 20, the
survivors of release 1.0), gate simulation of the ECO netlist, equivalence with the patched synthesis, the RTL check
against the patched RTL, the frozen check and the goals. Every own check passed on both layouts, with the figures of
run 20 for the ECO and of run 18 for release 1.0, and ``make equivalence-eco`` proved the routed ECO netlist equal to
the patched RTL:

.. code-block:: text

   scan shift: 16 of 16 chains shift, 14,560 of 14,560 scan flops: PASS
   reset check, netlist: 0 of 20,354 samples with an unknown control output and 0 of 5 STATUS reads with unknown
     bits, after power-up and each reset alone: PASS
   clock tree: insertion at most 288.4 ps (scan_clk, shift, SS), skew at most 74.0 ps (scan_clk, shift, SS),
     limits 350 and 80 ps: PASS
   idle power: 3.02 mW, memories included, against 52.40 mW of standard cells at full load, 5.8% (at most 15%,
     typical corner): PASS
   vt mix: SLVT 5,172 of 78,736 cells, 6.6% (at most 28%): PASS

``make handoff`` and ``make handoff-eco`` then built the views of both releases in the same checkout, and the view
comparison above is theirs. Run 23 is the release run of the ECO's configuration (``signoff run
signoff/dbe_slice_eco.toml --release``) on the same layout, which compares the figures with run 22's record:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 730 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dbe_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

What was not run
----------------

* Run 20 left out the function group. The gate simulation of the ECO netlist ran in run 22.
* The mutant draw of release 1.1 is that of release 1.0, so no mutant falls in the new logic. Nine planted faults in
  the new logic stand in for them (doc/verification.rst, Release 1.1).
