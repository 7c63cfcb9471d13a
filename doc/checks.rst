Checks beyond sign-off
======================

The sign-off command judges timing, layout, power grid, crossings, equivalence and the bench. The specification has
further targets that it does not measure, and these are judged by short scripts of our own. Each script reads one
database or netlist of the flow, prints its figures and ends on one line with the figure and PASS or FAIL. A script
that cannot run (a missing database, a run that stops, a report it cannot read) ends on FAIL.

``make own-checks`` runs them all, whatever each one gives, and prints the verdict lines. Each check also has a make
target of its own. ``make test-own-checks`` feeds each check a bad input and expects it to fail.

The block is implemented flat, so flat timing across a hierarchy does not apply to it.

Checks
------

================  =============================  ===============================  ==============================  =======================
check             limit                          script                           reads                           make target
================  =============================  ===============================  ==============================  =======================
scan shift        every chain shifts its length  ``scripts/scan_shift.py``        netlist of the latest stage     ``scan-shift``
scan chains       1,070 flops a chain, at most   ``scripts/check_floorplan.py``   DEF of the latest stage         ``scan-chains``
                  one root branch change
scan hops         1,100 hold buffers on scan     ``scripts/scan_hops.tcl``,       clock tree database or later    ``scan-hops``
                  hops, under 4,940 in all       ``scripts/hold_buffers.tcl``,
                                                 ``scripts/hop_classes.py``
reset, RTL        no unknown control output      ``scripts/reset_check.py``       RTL                             ``reset-check``
                  and no unknown STATUS bit
reset, netlist    no unknown control output      ``scripts/reset_check.py``       netlist of the latest stage     ``reset-check-netlist``
                  and no unknown STATUS bit
clock tree        skew 80 ps, insertion 350 ps   ``scripts/clock_report.py``      clock tree database or later    ``clock-report``
idle power        15% of full-load cell power    ``scripts/idle_power.py``        latest database, its netlist    ``idle-power``
                                                                                  and the bench runs idle and
                                                                                  workload
hold buffers      10% of standard-cell area      ``scripts/hold_buffers.tcl``     clock tree database or later    ``hold-buffers``
spare cells       complete, well-tied groups,    ``scripts/spare_cells.tcl``      clock tree database or later    ``spare-cells``
                  reach at most ``spare_reach``
Vt mix            SLVT at most 28% of cells      ``scripts/vt_mix.py``            DEF of the latest stage         ``vt-mix``
outline           3:2, wider than tall, 68%      ``scripts/check_floorplan.py``   placed DEF                      ``outline``
================  =============================  ===============================  ==============================  =======================

The latest stage is the last of ``placed``, ``cts``, ``route`` and ``final`` whose database exists in
``build/flow``. Its DEF and netlist are written to ``build/checks`` by ``scripts/export_layout.tcl``, so that every
check reads the same layout. The outline is fixed at the floorplan and is read from the placed DEF, together with
the floorplan's other rules.

Spare cells in the checks
-------------------------

The 93 spare groups of release 2.0 are in every layout from the floorplan on, so each check sees them:

* Scan shift traces the 93 spare flops in their chains like any flop and shifts through them (14,653 scan flops, the
  14,560 of the function and the spares).
* The scan chain check counts them in their chains' lengths and root branches, and the hop check counts the hops
  into and out of them and their hold buffers like any other.
* The reset checks pass with the spares in the netlist. A spare flop has no reset and starts unknown, but it drives
  only the scan input of the next flop or a scan output's AND, which functional mode holds at 0, so no control
  output depends on it.
* The clock tree check counts the spare flops among the registers of their leaves.
* The idle-power check counts their leakage and, for a spare flop on a leaf that runs in idle, its clock pin. Their
  gates never switch, since every input is tied low.
* The hold buffer check gives a buffer on a hop into a spare flop the scan chain cause. The spare gates have no
  timing path.
* The Vt mix counts the 930 spare cells, all RVT, among the logic cells. The outline check counts their area in the
  utilization.

The sign-off command's equivalence and RTL checks compare registers in functional mode, with scan_en at 0, where a
spare flop feeds nothing. They leave the spare flops out: the equivalence check proves the clocks of 14,568
registers, the 14,560 scan flops of the function and the eight reset synchronizer flops, and no spare is among the
points that either check lists as not proved (points.txt). Its gate simulation runs the bench on the final netlist
with the spares in it. None of these needed an entry in the configuration.

Scan shift
----------

Every clock tree runs from ``scan_clk`` with ``scan_mode`` and ``scan_en`` at 1. Random bits enter all 16 chains for
the longest chain's length and 100 cycles more, and each ``scan_out`` must repeat its ``scan_in`` after the chain's
length. The length and the inversion of each chain are traced from the netlist, from ``scan_in`` through scan inputs,
buffers and inverters to ``scan_out``. The kit's scan flop has only QN, so every flop inverts. The run is two-state
in Verilator, with cell models written from the kit's Liberty functions (``scripts/cell_models.py``) and our own model
of the integrated clock gate, which the Liberty reader leaves out.

Scan chains and hops
--------------------

The chains are stitched at placement and again after the clock tree, and the layout ships with the second order, so
the chain rules of the floorplan check are read on the latest stage too (``--chains-only``, which leaves out the
rules that hold only at placement). Every chain must run from its ``scan_in`` to its ``scan_out`` within one clock
tree, end on no synchronizer's first stage, hold at most ``scan_chain_max_length`` flops and change root branch at
most once. A flop's root branch is the first root gate or scan clock mux above its clock pin that the flow's scan
groups name (``scan_groups``), through buffers, inverters and the gates of memories and register groups below a root
gate. Release 5.0's first routed layout (run 65) showed why: with the first gate above a flop taken as its branch,
the check found 8 false faults in chains that the flow had stitched by root branch. The check prints each chain's length, tree and branches, and the flop
after which the branch changes.

The hop check lists every hop in chain order on the database (``scripts/scan_hops.tcl``, shift mode at FF), sorts
them into same leaf, same branch and cross-branch hops, short or longer than 5 um, and counts the hold buffers that
the hold buffer check gives the scan chain cause on each class and each chain. The limits of release 2.0 are half of
release 1.0's 2,211 buffers on scan hops, and fewer hold buffers in all than its 4,940. The tables are written to
``build/checks/scan_hops.txt``. Release 1.0 fails both checks, as expected of a layout stitched by tree alone: 14 of
its 16 chains change root branch 2 to 134 times, and its scan hops carry 2,211 hold buffers (``make scan-chains
scan-hops`` on the rebuilt release 1.0 layout that Scan hops and their hold buffers measured).

Reset
-----

``scripts/reset_check_tb.sv`` starts the slice with every flop unknown and all clocks running. All four resets are
applied together, then link traffic and a scan with a strobe run, and then each reset is applied alone in
mid-traffic, held for eight cycles of its clock. From the end of the first reset pulse on, ``link_rx_tready``,
``link_tx_tvalid``, ``link_tx_tlast`` and ``scan_out`` are sampled in the middle of every core cycle and must never be
unknown. ``scan_mode`` and ``scan_en`` stay at 0. The run is four-state. On a netlist it uses the kit's own gate
models, without their timing.

After power-up and after each reset alone the bench writes a register and reads STATUS. A response header is the
first word on ``link_tx`` after tlast or after a link reset, and the word after a read response header (type 0x82)
for address 0x1 is the STATUS word. Every such word must have no unknown bit. The run prints how many STATUS reads
were requested and returned, how many had unknown bits, and the unknown bit positions of the first five. The sticky
alarm bits are covered this way, since only a clear or a core reset sets them to 0. The check fails when fewer words
return than the five reads requested, so a missing response or one without data (any status but ok) fails too.

Clock tree
----------

Every clock is read in both modes (``func`` with four clocks, ``shift`` with ``scan_clk`` alone) at SS, TT and FF,
with propagated clocks. Insertion delay is the latest arrival at a register clock pin, counted from the clock pin of
the block, so the scan mux and the root gates are in it. Skew is the spread between the earliest and latest arrival
over all register clock pins of the clock, SRAM clock pins included, and the report names the earliest and the
latest sink. Both figures take every clock path with the 5% late derate. A clock whose port reaches its registers through no buffer is reported as having no tree. The
sign-off command judges the clock slew and the skew at port registers, which this check leaves to it.

Idle power
----------

The bench runs ``idle`` (ADC valid low, link quiet) and ``workload`` on the netlist, in Verilator, and the nets of the
slice are dumped over the window that each run prints (``idle_start_ns`` to ``idle_end_ns``, ``workload_start_ns``
to ``workload_end_ns``). Power is then reported at the typical corner (TT, 0.7 V, 25 C) from those activities, with
the parasitics of the database. Idle power counts every cell and the 16 memories, their leakage and their clock pins.
It must be at most 15% of the standard-cell power at full load, which is the workload's total less the memories.
The memories have a typical view only, and before routing the wires are estimated, so the figures are estimates.

A gated branch that keeps running in idle adds little to the figure, so the check also counts the edges that each
clock gate passes over the idle window, from the dump of the gate's output net. Every gate but the control branch's
must pass none.

The figure depends on the period, so from release 3.0 the check runs once for each speed grade on the one layout:
``idle-power-dbe_slice`` with the bench at 1.0 ns and ``idle-power-dbe_slice_1100`` at 0.909 ns, each with the
power report's clocks at that grade (``idle-power`` is the first). The check reads ``core_period`` from the
grade's constraints that the run names (``GRADE_SDC``; 1,000 ps when none is named) and fails when the bench's
period differs from it, so that a figure cannot be read at one grade's activity and the other's clocks.

Hold buffers
------------

The hold buffers are the cells that hold repair names ``hold``. Each one takes the cause of the worst hold path
through it, over both modes at FF, the first of these that fits:

* scan chain: the path ends on a scan input or at a scan port,
* crossing: launch and capture registers lie in different functional clock domains, or the path ends on a
  synchronizer,
* macro pin: the path ends at an SRAM input, and macro output where it starts at one,
* port: the path starts or ends at another port of the block,
* clock branches: both registers are in one domain but hang on different root gates or scan clock muxes,
* gated leaves: both registers hang on one root gate, but on different gates below it (memory ports and register
  groups from release 5.0 on),
* one branch: both registers under the same gate.

Their area is summed against 10% of the standard-cell area, taps, fillers and decaps left out. The list of buffers
with their area and cause is written to ``build/checks/hold_buffers.tsv``.

Spare cells
-----------

Spare cells are found by their names (``spare_cCC_rRR_KIND``, CC and RR the group's column and row on the grid, and
for a group in a macro channel a column of its own after the grid's), and each group must hold all ten kinds: the scan flop
``SDFHx1_ASAP7_75t_R``, the RVT gates inv, nand2, nor2, nor3, and2, aoi21, oai21 and and5, and ``TIELOx1_ASAP7_75t_R``.
Every spare must be FIXED, and every gate and tie also dont_touch. Gate inputs and the flop's D must be on the group's
tie net and gate outputs must be open. The flop's CLK must be on a net driven by one of the clock tree's cells, on a
leaf of a root gate or scan clock mux and not behind the gate of a memory port or register group, where it would
take an edge only when that group loads (release 5.0's first clean build, run 68, had 19 such flops and fails), SE
must reach ``scan_en`` through buffers and inverters, SI must come from a flop or a scan input, and QN must reach
exactly one scan input or scan-out gate and nothing else. Hold buffers on the hops are followed.

The reach is measured from every row site outside the macros and their halos, on a 1 um grid, to the centre of the
nearest group, in Manhattan distance. The worst must be at most ``spare_reach`` of ``flow/settings.tcl``, and the
check fails while that setting is missing. The list of spare cells, with place, orientation, clock net and scan
neighbours, is written to ``build/checks/spare_cells.tsv``, and the hand-off keeps it as
``reports/spare_cells.tsv``. Layouts of release 1.x have no spares, so the check fails on them.

After a metal change the check is run with ``SPARE_USED`` naming the list of spares that the change used, which the
layout change writes. It is tab-separated with the header ``instance group kind pin net`` and has one row for each
pin that the change connects: every input and the output of a gate, and D and QN of a flop, whose CLK, SI and SE
keep their release 2.0 nets and are not listed. A listed spare must keep its kit cell of the plan and stay FIXED,
and each of its listed pins must be on exactly the listed net. Every other spare is held to the rules above, so a
spare that the change used but left off the list fails, and so do a listed instance that is not a spare, a listed
pin on another net, and a list that is missing or has a line that is not five fields. A free tie must then reach
no cell outside its group. ``SPARE_START`` may name the spare list of the layout before the change, and every spare
must then keep the cell, place and orientation that it gives.

A group is complete while none of its cells is used. The check counts the used and complete groups and measures
the reach over the complete groups alone. After a change that reach is reported, as the figure for the next change,
and not held to the 20 um limit, which is the target of the layout as the spares were placed: using one group costs
much of it. With the corner group c00_r00 used in a copy of the release 2.0 database the worst site is 36.4 um from
the nearest complete group, and release 2.1, which uses c06_r02 and c09_r02, gives 21.5 um. The list gains the columns ``state`` (used or free) and ``nets``, the listed net of each pin of a used
spare. ``make handoff`` passes ``SPARE_USED`` and ``SPARE_START`` to the check when these make variables are set.
Without ``SPARE_USED`` the verdict is the same as before.

Checks of the metal change
--------------------------

Release 2.1's metal change had checks of its own: the mask comparison of both releases' GDS, the digests of release
2.0's build and the splice of the new routes into the edited DEF. They belong to the change, which rebuilds from
release 2.1's commit (58d7bd9), and are described there. The head holds neither the change nor its checks.

Constraints of the speed grades
-------------------------------

``tests/test_grade_constraints.tcl`` reads the functional constraints alone and after constraints/grade_1100.sdc,
each in a Tcl interpreter of its own in which the SDC commands only record what they are given, and holds each
clock's period and each ``set_max_delay`` to the bounds of its grade (doc/plan.rst, Constraints of the grades). It
fails on a bound that is missing, another value, a bound that it does not know, and a file that cannot be read. It
runs with the unit tests.

Vt mix and outline
------------------

The Vt mix counts the logic cells of the DEF by threshold, leaving out taps, fillers and decaps. The outline's figures
(die width, height and area, aspect ratio and utilization) are printed by the floorplan check, which holds the die
and core to the derivative's outline (202.878 x 135.270 um, from release 4.0) and the utilization that the netlist
gives inside it to 68% within 3 points. The same check holds the macro rows, the pins' edges and their order along
each edge (the order of flow/pin_places.tcl, which keeps release 3.0's), routing layers and chains to the floorplan,
including the AND with ``scan_mode`` at the end of each chain. Run on release 3.0's placed DEF it fails on the die,
the utilization, the south row and the east pins' order.

Bad inputs
----------

==================  ==============================================================================
check               bad input in ``make test-own-checks``
==================  ==============================================================================
scan shift          a copy of the netlist with one flop's scan input moved to its data input
reset               a copy of the RTL whose link input slot count lost its reset
                    (``tests/cases/reset_check/link_rx_count_without_reset.patch``), and one whose STATUS
                    alarm bits lost theirs (``tests/cases/reset_check/status_alarms_without_reset.patch``)
clock tree          the placed database, which has no tree, and a copy of the tree database with one
                    register's clock behind eight buffers
idle power          a copy of the netlist whose root and branch clock gates are always open, one
                    whose IF-B write gate alone is always open, and the bench at 0.909 ns against the
                    standard grade's constraints
hold buffers        a copy of the database with 3,500 large hold buffers, and a missing database
spare cells         copies of the tree database with six groups added by ``tests/spare_cases.tcl``: one
                    group without its nor3, a nand2 that is not dont_touch, a flop with an open clock
                    pin, the good groups against a 20 um reach, the layout without spares, and a
                    missing database (the good groups must pass against 120 um). A copy with the nand2
                    and inv of one group rewired must pass with both listed, and fail with the inv left
                    off the list, a pin listed on another net, a logic cell listed, a short line, no
                    list, and the nand2 moved one site against the list before the change
Vt mix              a copy of the DEF with every RVT cell swapped to SLVT, and a DEF cut short
scan chains         copies of a two-chain layout (``tests/cases/scan_chains``) with a chain one flop over
                    the limit, a chain that changes branch twice, a chain that ends on a synchronizer's
                    first stage, and one cut short
scan hops           copies of small hop and hold buffer lists (``tests/cases/scan_hops``) with one scan
                    buffer over the limit, one hold buffer too many in all, a short row, an unreadable
                    distance, a buffer missing from the hold list, and no hold list
outline             copies of the placed DEF with the die turned on its side, with a larger die, with
                    release 3.0's die, with two link pins swapped, and with an OR in place of a scan
                    output's AND (``make test-checks``)
grade constraints   a copy of the functional constraints with the crossing bound written as 1,000 ps,
                    read after the 1.1 GHz grade's file
==================  ==============================================================================
