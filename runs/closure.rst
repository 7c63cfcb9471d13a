Closure on the frozen outline
=============================

Runs 9 to 18 take the block from sign-off run 8 to a sign-off of every target on one layout. Runs 9 to 14 and 17
are the clock tree and routing on the netlist of the frozen RTL (d153c98) with the changed flow, judged at the clock
tree and after routing. Runs 15, 16 and 18 are whole sign-off runs on the RTL with the saturation mark, run 18 from
a clean checkout.

What changed from run 8
-----------------------

* The die is fixed at the outline of the freeze, 226.962 x 151.200 um, in the floorplan settings. Before, each
  netlist set its own die at 53% utilization, so the saturation mark's 132 um2 would have moved the outline. The
  netlist with the mark fills the same core at 54.4% after placement.
* Stitching puts an AND with scan_mode and a buffer at every scan output. In run 8, scan_out[13..15] ended on
  integration-bank data flops without reset and were unknown in functional mode, which failed the netlist reset
  check.
* The saturation mark (doc/plan.rst, Saturation mark): 69,655 cells after synthesis against 68,620.
* Clock tree and hold changes, from the runs below.

Skew
----

In run 8 the clock check read 75.5 ps on core_clk and 78.0 ps on scan_clk against 80 ps. The earliest sink of both
was the clock pin of an FFT delay RAM, which is hung ahead of its registers on purpose, and the latest a register of
the integration banks. The spread therefore had two parts: the SRAM advance, and the spread of the registers.

Printing each root gate's registers apart showed where the second part came from. The control gate clocks 265
registers, the data-path gate 10,704 and the memory gate 2,118. The tree builder gives the small branch fewer
levels, so its registers arrived about 30 ps before the others:

.. code-block:: text

   branch u_datapath_gate.u_icg reg   n=10704 min 260.9 mean 303.4 max 309.3
   branch u_control_gate.u_icg reg    n=  265 min 260.2 mean 263.5 max 266.6
   branch u_memory_gate.u_icg reg     n= 2118 min 261.5 mean 304.6 max 310.8

(shift mode at SS on placement estimates, the 5% late derate in.) Tightening the tree builder's skew target from 40
to 30 ps (run 9) changed nothing that mattered, since each branch is balanced within itself already. Padding the
control branch at its gate until the three mean arrivals agree within 5 ps took two buffers (run 11).

In shift mode the ADC and link trees hang on buffered scan_clk legs, and the trees were padded with one fixed BUFx2
until each lay within 15 ps of the latest. That pad carried the core tree 16 ps past the link tree. Letting every
pass chase the new latest tree (run 13) raised every tree and the insertion delay to 325 ps. The flow now pads
against the latest tree as first measured, with the slowest of three BUFx2 flavours that keeps a tree within 8 ps
of it (run 14).

After routing, the SRAM clock pins came out further ahead than set. The feed of a macro's clock pins is one long
wire from a tree net, which the estimate at the tree reads about 15 ps slower than extraction, so the advance of
40 ps set at the tree was about 60 ps routed (run 12: the FFT delay RAM at 180.1 ps against registers up to
250.7 ps). The advance is now set to 30 ps at the tree.

===========  ==========================================  ==============  ==============  =========
run          change                                      core_clk skew   scan_clk skew   insertion
===========  ==========================================  ==============  ==============  =========
8, routed    as signed off                               75.5            78.0            269.3
9, tree      skew target 30 ps (not kept)                66.5            71.3            310.9
10, routed   run 9 routed                                69.6            75.8            299.3
11, tree     control branch padded                       57.1            62.0            308.0
12, routed   run 11 routed                               70.7            74.7            291.1
13, tree     shift pads chasing the latest (not kept)    57.2            67.9            324.8
14, tree     shift pads against the first latest         57.1            61.1            299.2
16, routed   SRAM advance 30 ps, RTL with the mark       69.4            73.4            288.6
18, routed   the signed-off layout                       70.0            74.0            288.4
===========  ==========================================  ==============  ==============  =========

Skew and insertion in ps at SS from the clock check, on placement estimates at the tree and on extracted wires
after routing. Insertion is the worst over clocks and modes, which is scan_clk in shift mode.

Hold
----

In run 8 the worst hold at FF was +5.4 ps, on a scan shift path inside the FFT, with hold repaired to 0 ps at the
tree and global route and to 2 ps in the ECO. Timing of a block inside its top reads the block's inner hold a few ps
worse than the block alone, so hold is now repaired to 10 ps at every stage. On the frozen RTL's netlist this routed
clean with 6,964 hold buffers, 4.6% of the standard-cell area, and +11.3 ps of hold (run 10). The ECO alone added
1,574 of them, since the extracted wires read hold about 2 ps worse than global routing.

Sign-off runs 15 and 16
-----------------------

Run 15 was the first whole sign-off of the RTL with the saturation mark, on the layout built at commit a54c912 with
the flow changes above. It failed three checks:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
   FAIL  exceptions   2 of 3 items passed
           fail paths: 1 of 18 exceptions match no path in any mode: set_max_delay at constraints/func.sdc:68
   FAIL  record       19 of 20 items passed
           fail excepted_endpoints: 2244, recorded as 2260 (within 0.02)

The new AND at each scan output drove its pin directly. Port buffering in placement passes over an output that case
analysis holds constant, and scan_mode = 0 holds these. Stitching now places a buffer of its own after each AND. The
gate also left the functional bound on the scan outputs with no path, since they are constant in that mode, so the
bound was taken out of the functional constraints. The recorded figures then moved by the 16 excepted endpoints.

Run 16, with both fixes, failed only one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

Timing repair had taken core_rst_n's input buffer out, for the 1 ns bound from the pin to the reset synchronizer,
and hung the pin on the synchronizer's flops, which the repair of run 8 had happened not to do. The nets between the
ports and their buffers are now kept from repair (dont-touch from port buffering on, scan_clk aside, whose net the
clock tree stage rebuilds). Run 17 took the frozen RTL's netlist through the whole flow with that change, and every
input kept a buffer, with +19.5 ps of setup and +11.7 ps of hold at the ECO.

Everything else passed in run 16, and all of the project's own checks passed on its layout:

.. code-block:: text

   scan shift: 16 of 16 chains shift, 14,559 of 14,559 scan flops: PASS
   reset check, netlist: 0 of 20,354 samples with an unknown control output, after power-up and each reset alone: PASS
   clock tree: insertion at most 288.6 ps (scan_clk, shift, SS), skew at most 73.4 ps (scan_clk, shift, SS), ...: PASS
   idle power: 3.02 mW, memories included, against 52.40 mW of standard cells at full load, 5.8% (...): PASS
   hold buffers: 4888 cells, 391.6 um2, 3.27% of 11987 um2 of standard cells (at most 10%): PASS
   vt mix: SLVT 5,171 of 78,674 cells, 6.6% (at most 28%): PASS
   floorplan: 0 faults, utilization 54.8%, die 226.96 x 151.20 um (34,317 um2): PASS

Sign-off run 18
---------------

Run 18 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 34e0513 with an empty build folder,
on 10 threads: synthesis to GDS in about 9 minutes, the sign-off command in 30, the own checks in 15. It recorded
its figures in runs/signoff.csv.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 729 s
   PASS  slack        42 of 42 items passed, 745 s
   PASS  ir           2 of 2 items passed, 1777 s
   SIGNOFF PASS dbe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan shift: 16 of 16 chains shift, 14,559 of 14,559 scan flops: PASS
   reset check, netlist: 0 of 20,354 samples with an unknown control output, after power-up and each reset alone: PASS
   clock tree: insertion at most 288.4 ps (scan_clk, shift, SS), skew at most 74.0 ps (scan_clk, shift, SS), ...: PASS
   idle power: 3.02 mW, memories included, against 52.40 mW of standard cells at full load, 5.8% (...): PASS
   hold buffers: 4940 cells, 395.6 um2, 3.30% of 11992 um2 of standard cells (at most 10%): PASS
   vt mix: SLVT 5,172 of 78,727 cells, 6.6% (at most 28%): PASS
   floorplan: 0 faults, utilization 54.8%, die 226.96 x 151.20 um (34,317 um2): PASS

=============================  ==================  ==================
figure                         sign-off run 8      sign-off run 18
=============================  ==================  ==================
cells after synthesis          68,620              69,655
setup at SS (func)             +33.0 ps            +26.3 ps
hold at FF                     +5.4 ps             +11.6 ps
skew core_clk / scan_clk       75.5 / 78.0 ps      70.0 / 74.0 ps
insertion, worst               269.3 ps            288.4 ps
hold buffers                   4,187, 2.88%        4,940, 3.30%
SLVT share                     9.8%                6.6%
static drop, worst rail        1.51%               1.47%
power, workload (TT)           121.6 mW            121.1 mW
idle power share               5.7%                5.8%
utilization at floorplan       53.0%               53.5%
netlist reset check            FAIL                PASS
=============================  ==================  ==================

The worst skew pair of core_clk and of scan_clk is the read clock of an FFT delay RAM (177.7 ps at SS in functional
mode) against a register of IF-A's skew estimator (247.7 ps). The RAM is ahead by design, by the advance that meets
its hold, so about 45 ps of the 70 ps is that advance and the rest the spread of the registers.

The worst hold path at FF is the same in both modes, a scan hop in the link domain from
``u_link.u_tx.skid_data[25]`` QN to ``u_link.u_rx.pending_address[23]`` SI, +11.6 ps. The two flops hang on one leaf
buffer and the path is a bare wire, so it holds by its own delay against the flop's hold time and the 10 ps of
uncertainty, which repair to 10 ps left at 11.6 once extracted. In functional mode the scan inputs are timed too,
since case analysis does not reach inside the flop. The worst setup path at SS runs from a twiddle ROM register into
the partial products of stage 1's twiddle multiplier (+26.3 ps), and in shift mode from a flop to scan_out[12]
(+6.32 ns).

The own checks that the command does not make were run on this layout, all of them. Not run: flat timing with a
top, which does not apply to a flat block; LVS and DRC against drawn SRAM layouts, which the kit does not have.

Release run 19
--------------

After ``make handoff`` (runs/handoff.rst), the same checkout, brought to commit 6a9aa22 (documents and records
only), ran ``signoff run signoff/dbe_slice.toml --release`` on the layout of run 18, with signoff/pending empty.
The figures equal run 18's, and the record check compares them with runs/signoff.csv:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 841 s
   PASS  slack        42 of 42 items passed, 847 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=69655 die_area_um2=34317 ... power_mw=121.14 period_ns=1 setup_slack_ns=0.026266
     hold_slack_ns=0.011643 timed_endpoints=60984 exceptions=17 excepted_endpoints=2244 max_delays_ns=19.4
   SIGNOFF PASS dbe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks the run as a release run with nothing left out. Release 1.0 is the commit that adds this record,
bf3f334, whose layout is built from 34e0513.

