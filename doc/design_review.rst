Design review
=============

The plan was reviewed before design work by reading the requirements and the plan only, working concrete cases
through it. A second reading of the plan later added cases S1 to S6, a finding after the RTL freeze added F1, and
the reading of the release 2.0 plan added V1 to V5, and that of the release 2.1 plan W1 to W4. Every fault below is fixed in the design. The last column names
the bench run (``+test=NAME`` of tb/dbe_slice_tb.sv), the model test, the unit bench or the layout run that covers
it. Runs that come with a later stage of the layout say so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The core takes exactly the ADC rate. An ADC clock 40 ppm fast overflows a 32-word FIFO in 1.5 ms, and the two
       IFs then drop different words, so the FFT's real and imaginary parts come from different instants.
     - high
     - The interface requires the ADC clocks and core_clk to be frequency-locked. Reading starts at 16 words. An
       overflow, underflow or count mismatch raises an alarm, flags the frames it touches, and realigns both FIFOs by
       their word counts.
     - bench ``clock_slip`` (ADC 1% fast and slow), control unit bench
   * - R2
     - A reset of one domain restarts the two write sides at different words, so A and B are paired one word apart.
     - high
     - A 14-bit word count from the last rising edge of valid travels with each word. The read side compares the counts
       of every pair and realigns by them. The count, the captured valid and its edge detector are outside the ADC
       reset (S1).
     - bench ``reset_core`` (bank 0 active after a core reset, a spectrum cut by the reset completed with zero
       words), ``reset_adc``, ``reset_link`` (a spectrum cut by the link reset not counted as dropped)
   * - R3
     - A sample needs about 570 cycles to reach the integrator. If the data-path clock stops with valid, the last
       frames of a scan stay in the pipeline and land in the next scan's first integration.
     - high
     - Frames carry tags. After the data stops the data path runs the stopping frame and three more frames of zero
       samples, then stops. Frames without samples are not integrated, and an integration cut short is sent with the
       frames it holds.
     - bench ``scan_end``
   * - R4
     - A tone at fs/4 becomes a constant after the squarers, which a notch on the loss passes, so the coefficient runs
       to its end stop.
     - high
     - The notch 1 + z^-2 works on the corrected stream before the squarers and the skew differences, in all four
       estimators, as in the reference's section III-B.
     - model/test_correction.py (fs/4 tone moves neither coefficient, mismatched case converges), correction unit
       bench
   * - R5
     - Weight banks, integration banks and capture buffers change role between the data path and the link, so no
       single root branch is enabled whenever they are used.
     - high
     - A third root gate of the same depth clocks these macros, their port registers and the readout. It is enabled
       by the data-path enable, an active readout or a pending link access.
     - bench ``tables`` (weight load and reads in idle, long integration with the link quiet)
   * - R6
     - The FIFO read clock and the ADC write clocks run in idle, about 8 mW against an idle allowance of 5 to 7 mW.
     - high
     - The FIFO read side sits behind the data-path gate, woken by a synchronized ADC activity flag. Each ADC tree has
       a gated write branch opened by the captured valid. Only the capture flops, the control branch and the link
       input stage run in idle.
     - bench ``idle``, and the idle-power check on the routed layout of sign-off run 18: 3.02 mW against 52.4 mW of
       standard cells at full load (5.8%), and no edge from any gated branch over the idle window (the write
       branches of both ADCs, the data path, the memories and the link). The bench cannot see a write branch left
       running, so its mutant survives the bench (doc/verification.rst).
   * - R7
     - All macro pins are on the left edge on M4. In a plain row each pin edge faces the next macro, and rotated rows
       do not fit the outline.
     - high
     - Rows of mirrored pairs (MY beside R0) face a shared channel into the middle band, 13 um for two 128x64 and
       9 um for two 256x64, derived from pin counts and vertical track pitch.
     - floorplan check in CI, placement run 1; global route of run 3 with no overflow; sign-off run 18 with no
       routing or DRC fault
   * - R8
     - A feedforward two-lane FFT fed with consecutive pairs needs six long delays, not four.
     - medium
     - Two 256-point radix-2^2 SDF lanes on the even and odd samples, each with its 128- and 64-word delays in a
       fakeregfile_128x64, and one radix-2 stage across the lanes.
     - FFT unit bench (bin by bin and output order), model/test_fft.py
   * - R9
     - A 1 s integration of ordinary noise clips every 32-bit accumulator.
     - medium
     - Each power term is shifted right with rounding by POWER_SHIFT before the saturating add, and the shift is in the
       spectrum header. The plan gives the shift for each integration length.
     - bench ``saturation``, ``swap_coef`` (a length and shift written during an open integration act from the
       next one)
   * - R10
     - The LVT scan mux, the root gate and a 52,000-cell tree add up to 394 ps of insertion at SS, over 350 ps.
     - medium
     - SLVT mux, gates and clock buffers, clock wiring on M5 and M6, mux and gates at the core_clk pin, scan_clk legs
       padded in shift mode.
     - clock-tree check at SS, TT and FF in both modes on the routed layout of sign-off run 18: insertion at
       most 288 ps, skew at most 74 ps
   * - R11
     - With LVT scan flops the logic budget per stage is about 750 ps, not 850.
     - medium
     - RTL pipelined for about 750 ps per stage with LVT scan flops. SLVT only on the clock path and a few cones.
     - placement run 1 (core_clk +19 ps with scan flops in), sign-off run 18 (+26.3 ps at SS), Vt-mix check
       (6.6% SLVT)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A reset of one ADC port restarts its word count while the other runs on, so the counts differ by thousands and
       realignment by count never succeeds.
     - high
     - The captured valid, its edge detector and the word count are not reset by the port reset. Both counts stay
       paired and the core realigns once the port writes again.
     - bench ``reset_adc``, control unit bench
   * - S2
     - A strobe in mid-frame sends the new frame's bins into the ping-pong buffer that still holds the last complete
       frame, which is then integrated corrupted.
     - high
     - Frame marks travel with the data. A buffer is committed only at a complete frame's end, so the new frame
       reuses the cut frame's buffer, and the cut frame is never integrated.
     - bench ``strobe``, FFT unit bench (cuts at m = 5 and 100), back-end unit bench
   * - S3
     - Weight writes after a swap command overwrite the shadow bank that waits for the next integration boundary.
     - high
     - While a swap is pending, weight writes return busy and STATUS shows the pending swap. With no integration
       running the swap acts at once.
     - bench ``swap_coef``
   * - S4
     - Data that returns during the three-frame flush overflows the FIFOs, and its strobe cannot start a frame.
     - medium
     - Samples replace the flush zeros as soon as both FIFOs hold 16 words. The frame in which they start carries no
       samples tag, and older frames finish with their own tags.
     - bench ``strobe``, control unit bench
   * - S5
     - A strobe from idle or during FIFO filling has no defined outcome within 4 cycles.
     - medium
     - The strobe starts the frame count in every state. Zero samples are fed until both FIFOs are ready, and the
       integration begins with the first frame made entirely of samples.
     - bench ``strobe``, control unit bench
   * - S6
     - A core reset in idle clears the read pointers but not the write pointers, whose clock is gated, so the FIFOs
       later seem to hold stale words.
     - high
     - Partner-reset and flush flags are synchronized on the ungated ADC clock and hold the write gate open until both
       pointers are zero.
     - control unit bench (core reset in idle), bench ``reset_core``

After the RTL freeze
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - FFT stage saturation is silent. The same tone on both IFs clips twiddle products of a lane stage from
       -3 dBFS, and near full scale so can the corrected samples, the halving butterflies and the separation sums.
       The spectrum then looks valid, since the header marks only saturated accumulators.
     - medium
     - The header gains the overflow flag (bit 3), set when any of these saturated in a frame that the integration
       added. Correction and FFT carry the mark in bit 3 of the frame information, the integrator adds the sums'
       own mark, and every bin stays bit-exact. This finding is the reason for every RTL change after the freeze.
     - bench ``saturation`` (no mark for the strong tone, the mark for IF-B's clipped samples alone, for sums
       alone and at every full-scale alignment), ``workload``, model/test_fft.py, test_correction.py,
       test_backend.py and test_dbe_model.py, FFT, correction and back-end unit benches

Release 2.0
-----------

The plan of the base-layer revision (spare cells, scan chains by clock branch, release 1.1's sources) was read
against the specification and the release 1.0 records of scan hops, hand-off and flow. Two budgets held: 16 chains
of at most 1,070 flops leave room for about four chains that join two root branches, and a grid of spare groups
about 20 um apart costs well under 1% of the standard-cell area.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A spare flop with a tied clock is an unclocked register, which the flow's constraint check and the sign-off
       command reject. A dont_touch spare flop stops the tree builder. A scan flop left out of the chains fails the
       chain and shift checks.
     - high
     - Spare flops take the clock net of their nearest flop before the tree is built, are fixed but not dont_touch,
       have D tied low, and are stitched into the chain of their leaf.
     - own checks ``spare-cells``, ``scan-shift`` and ``scan-chains`` on the final layout, the flow's
       constraint check at every stage
   * - V2
     - One root branch per chain leaves about 1,200 scan-hop hold buffers against the 1,100 target, and the chains
       that ship would be checked only on the placed database.
     - high
     - Chains are grouped by root branch at placement and stitched again leaf by leaf after the clock tree, before
       its hold repair. The chain rules are checked on the final database.
     - own checks ``scan-chains`` and ``scan-hops`` on the final layout
   * - V3
     - The locked pending row ``*`` was read as allowing no item of the sign-off command.
     - none
     - None needed. With the locked ``*``, a project row ``dbe_slice:timing:setup`` passed the lock check, and with an
       empty locked list it failed.
     - the lock check
   * - V4
     - With tb/ locked, a new mutant survivor in the flag logic could not get a better test in the bench.
     - medium
     - The RTL is release 1.1's, so the mutant draw should repeat. A new survivor is listed with its reason, and its
       test goes beside the bench.
     - the mutant check, ``make test-flag-faults`` (nine faults planted in the flag logic)
   * - V5
     - The lock now holds release 1.1's sources, so the lock check fails at the release 1.0 and 1.1 commits.
     - medium
     - The README gives the commands that rebuild the layouts and views of 1.0 and 1.1 at their commits, cites their
       sign-off runs, and says that a check there runs without the lock.
     - README, section Releases

Release 2.1
-----------

The plan of the metal change (STATUS bit 12 with the spares of release 2.0) was read against the specification, the
interface note, the release 1.1 and 2.0 records, the RTL of the integrator and the register access, and the sign-off
command's notes on frozen checks and ECOs. The memory and readout gate's enable covers every close, the clear pulse
and the core reset, and the flag's definition matches the dropped count's condition and the same-cycle rule. The
stage, its configuration and the tests named below are in release 2.1's commit (58d7bd9), from which it rebuilds.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The start would be release 2.0 rebuilt by the head's flow, which the record holds only to 2% of its figures.
       A rebuild that differs by one cell passes every check, so the metal could land on base layers that the chip
       does not have.
     - high
     - The start is built from release 2.0's own commit, and its DEF and GDS must equal the head's rebuild and the
       digests in runs/release20_digests.txt before the change runs. The same database is the frozen start and the
       reference of the mask list.
     - ``make release20-digests`` in ``make signoff``, with ``tests/test_build_digests.py``
   * - W2
     - The router moves neighbours and clock trunks when it routes the touched nets, which the frozen clock tree
       item does not see, and no buffer may be added to mend a hold miss. The via keep-out strips at the macro pin
       columns are gone from the final database.
     - medium
     - Only the touched nets are routed, in a scratch session where every other net is special wiring. The splice
       stops if any other net differs from the start, the strips are rebuilt for that route, and the goal on nets
       rerouted is the number of touched nets.
     - the frozen check and its goals in signoff/dbe_slice_21.toml, ``tests/test_splice_routes.py``
   * - W3
     - A spare flop on a link leaf samples the 1 ns drop pulse with the 6.4 ns clock, one on a data-path leaf has
       another enable, and the clear and the reset would cross branches with no buffer allowed.
     - high
     - The flag is the spare flop of group c06_r02, on clear_alarms's own leaf behind the memory and readout gate.
       FF hold at its D and at the next scan input is timed before routing and again on extracted wires.
     - ``eco/drop_status.tcl`` and ``eco/timing.tcl``, which stop on a miss, and the command's equivalence
   * - W4
     - The spare cell check requires every spare's inputs tied and outputs open, so it fails the 2.1 layout by
       construction, and the list of spares left has no source.
     - medium
     - The change writes the spares that it used with their new nets. The check holds those to that list and the
       rest to the old rules, and reports the reach of the groups still complete.
     - own check ``spare-cells`` with its bad-input case of a used spare off the list


Release 3.0, step 1
-------------------

The plan of the 1.1 GHz grade (plan, Speed grades) was read against the specification, the interface note, the
bench, the RTL of the correction, the integrator and the link, the constraints, the release 2.0 and 2.1 records and
the SRAMs' timing. The release 2.1 bench was then run on release 2.1's RTL by the sign-off bench check at both core
periods: all twelve runs pass at 1.0 ns and ten of twelve fail at 0.909 ns. The ADC window at 550 MHz, the strobe,
the SRAMs with registered ports, the FIFO margins and the reset handshakes hold at 0.909 ns by that reading. The
rows below are those of the first step, the bench for both grades with the RTL held at release 2.1. The rows of the
pipelining (loops that take no latency, and the scan budget of the new registers) belong to the second step.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - The release 2.1 bench at 0.909 ns: a 7-frame short close after a full one (1,630 ns) falls inside the
       1,640 ns busy window and is dropped where the bench (``SEND_FRAMES`` = 7) expects it sent, and the aimed
       clears refuse any period but 1.0 and 6.4 ns. Ten of twelve runs fail, with no throughput or power figure.
     - high
     - The bench derives every clock-ratio constant from the periods, judges each close by the readout of the last
       spectrum it saw, and expects the grade's drops. Its core clock is a whole number of picoseconds, since the
       half period of 0.909 ns rounded at 1 ps ran the core 0.11% slow against the ADCs. The model and its cases
       are unchanged.
     - ``signoff run signoff/dbe_slice_1100.toml --only design,bench`` (``make function-1100`` in CI); the
       ``scan_end`` run checks the drop, its count and STATUS bit 12 at 1.1 GHz and the send of the same stimulus at
       1.0 GHz; runs/bench_grades.rst
   * - X2
     - ``HEADER_DELAY_NS`` = 554 and ``DROP_DELAY_NS`` = 550 are the RTL's latencies to the integrator. One pipeline
       stage moves the header and the drop a cycle later, so the aimed clears land before them and STATUS bits 11
       and 12 read 1 where 0 is expected, at both grades.
     - high
     - The latencies that the bench aims at stand in tests/cases/latency/latency.svh, in core and link cycles,
       written by scripts/bench_latency.py from the RTL's parameters and the lines that the counts rest on. The
       interface note states them (Speed grades, Latencies). The include is not part of the bench that the next
       step locks.
     - ``make test-bench-latency`` in CI: the committed include must equal what rtl/ gives, and
       ``tests/test_bench_latency.py`` sees the generator refuse five damaged copies of the RTL and follow a stage
       made one cycle longer
   * - X5
     - The crossing bounds stay at 1,000 ps, one standard period. At 0.909 ns the spectrum FIFO's Gray write
       pointer changes in consecutive cycles, and 1,000 ps of skew between its bits can show link_clk a count of
       three words when two are written.
     - medium
     - constraints/func.sdc takes the core and ADC periods from variables, which constraints/grade_1100.sdc sets
       for the 1.1 GHz grade: the crossing and core reset bounds are 909 ps and the ADC reset bounds 1,818 ps
       there, and the standard grade keeps 1,000 and 2,000 ps.
     - ``tests/test_grade_constraints.tcl`` with the unit tests, with a bad copy that keeps 1,000 ps; the early
       sign-off under both configurations in CI; the sign-off slack check at 1.1 GHz (runs 38 and 39)

Release 3.0, step 2
-------------------

The second step builds one layout for both grades. The placement record of step 1 measured release 2.1's RTL at
909 ps, built with the 1.1 GHz constraints, with margin at every stage and no pipeline register. The only RTL change
that the record proposed, copies of the twiddle-table and weight registers that take no latency, was placed at
1.1 GHz and lost 2.0 ps (runs/register_copies.rst), so release 3.0 keeps release 2.1's RTL. The rows of the
pipelining stand with what covers them on that RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - X3
     - The correction's coefficient products and sum and the estimator's stages are inside the adaptation loop. A
       register there applies every step a cycle late, so the corrected stream and the coefficient history leave the
       model while the bench's settled bounds still pass. A stage in the sideband products with only the side paths
       delayed swaps the weights a bin late.
     - medium
     - No register was added. rtl/ at the layout commit ec1df1c equals release 2.1's rtl/ with its eco/rtl.patch
       applied (``patch -p1`` in a ``git archive`` of 58d7bd9, then ``diff -r``: no difference), so no loop and no
       side path moved.
     - under both configurations (runs 45 and 46), the sign-off equivalence of the 3.0 netlist with its synthesis,
       and the RTL check of that synthesis against rtl/ (13,193 of 14,654 next states proved, the other 1,461 on
       random cycles); the bench at both grades on the RTL and gate simulation on the 3.0 netlist; the full proof
       of the placed netlist against rtl/ in ``make test`` (EQUIVALENT on 9b177a8, whose layout inputs are ec1df1c's)
   * - X4
     - One stage at today's partial-product widths costs about 712 flops on the twiddle multipliers and 268 on the
       weighted sums, more than the room that a 1,070-flop chain leaves in the 13 core chains.
     - medium
     - No flop was added. The chains keep release 2.0's rules and the flow's cap of 1,070 flops, within the 1,100
       that release 3.0 allows. The record of the copies gives the room that 160 flops would have left.
     - own checks ``scan-chains`` (16 chains, longest 1,067 flops) and ``scan-shift`` (14,654 scan flops) in the
       release build of runs 45 and 46

Release 4.0
-----------

Release 4.0 is a derivative of release 3.0 in an outline of at most 27,454 um2 (plan, Floorplan). Its plan was read
against the specification, the floorplan, macro, pin, grid, spare and tree scripts, the floorplan check, the sign-off
configurations, the macro LEFs and release 3.0's record, by arithmetic alone. Sound by that reading: the outline of
3,717 sites by 493 rows (202.878 x 135.270 um, 27,443 um2, 1.4998 times as wide as tall), the channel widths of
13.12, 8.69 and 9.50 um, the pins of each edge (70 west, 136 east and 38 south, which need 6.7, 13.1 and 3.6 um at
96 nm), the stage budget at 909 ps, insertion delay and skew over spans of about 0.89 of release 3.0's, hold buffers
against 10% of the cell area, the memory scan group, spares at a pitch of 17.5 to 20 um, a static drop of about 2.1%
scaled from release 3.0 by the die, and the SLVT share and idle power, which do not depend on the outline.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Y1
     - Release 3.0's row rules at the new width: the seven pairs take 245.8 um, while a north row beside the 45 um
       west band and 12 um clear of the east edge gets 143.7 um and a south row in the east half of the die
       95.4 um. Under those rules the smallest 3:2 die is about 30,930 um2, and about 27,580 um2 even with every
       clearance at 0.
     - high
     - The south row crosses the middle of the south edge by 1.5 um and ends flush with the east edge of the core,
       with the south pins west of it, chosen by the data flow of the spectrum path (plan, Floorplan). The west
       band narrows to 44.8 um. The middle band was checked against the FFT, real split and separation logic: it
       cannot hold all of it at the usable density, and the first placement put 2,540 um2 of the FFT in the west
       band next to the correction units.
     - the floorplan script, which stops when the north row does not fit or a south pin reaches the south row's
       keep-out; runs 49, 50, 55 and 56 (placed, globally routed without overflow, routed with no router fault);
       sign-off runs 59 and 60 (placement, macros, routing and DRC)
   * - Y2
     - The same netlist in the 26,718 um2 core starts at 68.2% and places at 69.6%, while the floorplan check holds
       53% plus or minus 3 points in CI and as the own outline check, so both fail on the derivative.
     - high
     - The plan states the derivative's outline and its starting utilization of 68% with the reason: the chip's
       floorplan sets the die now, not the netlist. The floorplan settings hold 0.68 and the die of
       202.878 x 135.270 um.
     - ``make check-floorplan`` in CI and the own ``outline`` check (67.6% at the floorplan, 69.4% placed); the
       check run on release 3.0's placed DEF fails with four faults (utilization 55.5%, the die, the south row and
       the east pin order); ``tests/test_check_floorplan.py`` with a copy in release 3.0's outline
   * - Y3
     - The configuration's [frozen] table keeps pins, pin order and outline against release 1.0's floorplan, and
       the pin places put the 136 east pins at x = 226.92 um, 24 um outside the new die. The frozen check fails
       under both configurations.
     - medium
     - [frozen] compares with release 3.0's floorplan, built from its commit (``make release30-start``), and keeps
       the pin order alone, with its reason. The pin places are written from release 3.0's floorplan on the new
       edges by ``make move-pins``: each edge's pins move as a group, so edge, layer, order and spacing stay.
     - the frozen check under both configurations (runs 59 and 60); the floorplan check's pin order, seen to fail on
       a copy with two link pins swapped; ``make compare-views`` against release 3.0's views, which holds pin names,
       layers, edges and order
   * - Y4
     - A placement gate of 5% of 909 ps admits -45 ps, while release 3.0 gained under 3 ps from placement to
       routing. A run placed at -40 ps ends near -31 ps and spends one of the three attempts on the outline.
     - medium
     - Detailed routing for the release starts from placed setup at SS of at least +10 ps at 909 ps, with scan
       flops, clock gates, OCV and uncertainty in, and from a global route with no overflow. The repair at
       placement aims 20 ps past zero, since legalizing at this density cost 13.4 ps in run 49.
     - run 49 placed at +7.0 ps (234 endpoints under 50 ps) and was routed only to measure the gain; runs 50 and
       55 placed at +24.1 and +24.2 ps with 228 and 268 endpoints under 50 ps (release 3.0: +10.3 ps and 466) and
       routed from a global route with no overflow; the release layout (run 56, run 55's placement) reached
       +40.5 ps in the sign-off slack check at 909 ps (runs/release40.rst)
   * - Y5
     - "61% outside the macros" counts the channels (about 3,020 um2) and keep-outs (about 850 um2) that cells
       cannot use. The usable density is 72.6% at placement and about 75% routed, so a placement density and spare
       pitch set from 61% would be about 14 points low.
     - medium
     - The global placement density is 0.80 over the usable 72.6%, the spare pitch is 17.5 um for about 1% of the
       cell area, and the congestion map at global route is read around the channels.
     - runs 49, 50, 55 and 56: no overflow at global route; in the congestion map of the release layout 1.7% of
       the gcells lie above 80% of their free tracks, the channels at 6 to 22% on average and their mouths at up
       to 115% in one gcell (runs/release40.rst); the own ``spare-cells`` check, which failed in the build of
       runs 53 and 54 on a strip of rows east of the south row (26.2 um) and passes in the release build with
       the row flush with the core (16.5 um)

Release 5.0
-----------

Release 5.0 recovers workload power on the derivative, in release 4.0's outline with its pins (plan, Memory and
register clock gates). Its plan was read against the specification, the whole plan, release 4.0's record and power
split, the memory wrappers and their users, the macro models, the bench's workload and the kit's macro views, by
reading and arithmetic alone. Sound by that reading: each macro clock pin costs 2 x 1.345 pJ a cycle (2.69 mW at
1.0 GHz, 2.96 mW at 1.1 GHz); about 7.1 clock pins idle in the steady workload, some 19 mW at 1.0 GHz against the
12.5 mW needed; the enables from the request flops leave several hundred ps at 909 ps; the macro models hold their
output when disabled, so a removed edge equals a disabled cycle; the gates are open in shift, and reset and idle are
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Z1
     - Release 4.0's SRAM clock trails its launching registers by 4 to 12 ps with the hold derates at FF. A further
       advance of about 25 ps at SS on the 256x64 clk and register-file rclk pins, which count in the skew check
       (520 of the 1,712 SRAM input pins lie behind them), takes core_clk skew from 61.0 to about 86 ps and
       scan_clk in shift from 63.5 to about 88 ps.
     - high
     - Each macro pin, or its gate, is fed from a tree net above the cells that shared its clock, aimed at the mean
       of the registers that launch into that pin. Only the write clocks take a larger advance (70 ps against
       30 ps). Skew is read at each stage with the macro clock pins counted.
     - the release layout (runs 71 and 72): the write clocks of the register files lead their launching registers
       by 38.4 ps (median, nominal, FF) and none of their 1,088 write pins takes a hold buffer; skew at most
       65.8 ps on core_clk and 71.9 ps on scan_clk with the macro pins counted (own clock check); the single-port
       and read clocks still lead by only 8 to 9 ps, so the SRAM input class stays at 807 buffers against the 600
       aimed at (runs/release50.rst, open)
   * - Z2
     - A total of 2,600 hold buffers with 600 at SRAM pins leaves 54 for the other classes over release 4.0's
       1,946, while the scan-hop limit alone allows 1,100 and new gated leaves capture 15 to 20 ps late at FF
       against ungated neighbours.
     - medium
     - Budget by class: SRAM pins at most 600, scan hops at most 1,100, the others at release 4.0's counts plus
       what the gated leaves need, each traced; about 3,000 in all.
     - the own hold buffer check with a gated-leaves class, read by class and cause in runs/release50.rst (Hold
       buffers): 3,072 in all on the release layout, scan hops 983, gated leaves 119, SRAM pins 807 (missed),
       one branch 641 (over release 4.0's 525, in the FFT delay lines)
   * - Z3
     - The wrapper's port-register block holds enable_q and read_data. With the request as their enable, enable_q
       never clears (gate and macro enable stay high after the first access, no saving, the edge-count test
       fails) and read_data loads at the first edge with the previous word, corrupting sums, weights, real-split
       bins and FIFO data.
     - high
     - Only the address, write-data, mask and write registers take the request as their enable. enable_q loads
       every cycle, and read_data on enable_q delayed by one cycle.
     - the memory unit test (gated against ungated wrappers), which fails on each of the seven planted faults in
       tests/cases/memory, enable_q and read_data on the request among them (``make test-memory-faults``);
       ``make test-macro-gates``, one edge per access on every gated pin and per enable cycle on every gate in
       the workload, with the accesses against reference counts, which fails on a write gate held open and on
       the sign-off's surviving gating mutants 7, 19, 20 and 90; the wrappers' simulation check, seen to stop a bench run on a gate held shut
   * - Z4
     - SLVT at 16,195 of 80,152 cells (20.2%) as a share: removing about 1,577 hold buffers and adding about 100
       SLVT gates gives 20.6 to 20.7% with the same repairs.
     - medium
     - SLVT is held as a count, at most 16,195. The global-route repair aim may give back part of release 4.0's
       +40.5 ps at 909 ps, down to the +21.0 ps target.
     - runs 64 and 65, which chose the repair a few cells at a time (SLVT 6,994 against 16,010); the own Vt check
       of the release layout, 7,453 SLVT cells (9.4%), with +32.0 ps at 909 ps in run 72

Release 5.1
-----------

Release 5.1 mends nine faults of release 5.0's RTL at the interface (runs/release51.rst). The changes to the plan
and the interface note (frame information bit 4, the alarm mark of realignment frames, the FIFO trim by count and
its margin, the estimator step, the core tree's chains in one sequence, the reply crossing's four entries, the swap
rule) were read against the specification, the plan, the interface note and the release record, by reading and
arithmetic alone, after the sign-off runs. Sound by that reading: the core tree's 13,643 flops in 13 chains of at
most 1,050, two joins and 16 scan ports; a single scan's fill of at most 19 words, 13 below the FIFO's 32; the step
and its threshold from one register write; four reply entries against a pointer round trip of at most three link
cycles; the link windows and drop table of Speed grades; a pending swap taken at the strobe frame's first bin.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - Two scans one ADC cycle apart, a strobe captured after the first scan's last pair has entered the data
       path but in the same frame: read from the plan's "in or just before the frame", the strobe frame carries
       bit 4 and the strobe's integration is disarmed, against the Frame strobe rule.
     - high
     - None in the RTL: the mark is set in the frame that holds the cycle after the last pair, so a strobe after
       that cuts the marked frame, which never reaches the integrator, and its own frame opens the integration.
       The plan's table now says so.
     - reading only; no directed run puts a strobe just after the last pair of back-to-back scans
   * - V2
     - The flush runs the frame in which the data stopped and three more, 768 cycles, while bit 4 can fall in the
       frame after, whose information reaches the integrator 805 cycles after that frame starts.
     - medium
     - None: a short close is decided as the marked frame's start reaches the integrator, 550 cycles after its
       first pair enters, 218 cycles before the flush ends.
     - ``gap_scan_end``, ``gap_scan_phase`` and ``empty_scan_end``, and the locked bench's ``scan_end`` run
   * - V3
     - At the 1.1 GHz grade a scan's last word in frame 8 after a full close would close 2,048 cycles after it,
       past the readout's end, against "always dropped".
     - medium
     - None: the close comes as the marked frame's start reaches the integrator, at most 7 frames after the full
       close.
     - the locked bench's ``scan_end`` run at 0.909 ns, which expects the drop
   * - V4
     - A chain of scans with 1 or 2 ADC cycles of valid low between them: each restart carries the delay of the
       last and adds about 3 words of restart, so the fill grows until the FIFO overflows and the alarm rises.
     - medium
     - Confirmed by a probe bench (the alarm in the 6th or 7th scan with gaps of 1, the 11th or 12th with gaps of
       2). Reading should continue across a short gap with no more empty slots than the gap. Not mended in this
       release.
     - open (runs/release51.rst, Open)
   * - V5
     - A port reset held across the fall of valid: the port's last words are lost, so its recorded end may never
       be read, and the scan end may not be marked.
     - medium
     - Not checked in this release.
     - open
   * - V6
     - A strobe while the FIFOs fill, then a realignment before the first full frame: the interface note gave both
       "the integration begins with the first frame made entirely of samples" and "a frame without samples touched
       by an alarm takes a slot".
     - low
     - The interface note now says that the integration begins with the first full frame or an earlier frame that
       an alarm touched.
     - reading only
   * - V7
     - At the 1.1 GHz grade with N = 8 the link has 8 x 232.704 / 6.4 - 258 = 32.9 cycles between spectra, which the
       interface note's table gives as 33 while it rounds the other rows down.
     - low
     - A change to the documents outside these repairs, not made in this release.
     - open

Release 5.2
-----------

Release 5.2 mends the stream alignment's scan end in two more cases (runs/release52.rst). The repair was read
against the interface note's ADC streams and Frame strobe and the plan's FIFO fill, and then driven by probe benches
before the layout was built: chains of 20 scans with gaps of 1 to 12 ADC cycles at three phases of port B, a short
scan between two long ones, and random plans of 14 scans, checked at the stream alignment's outputs. Each fault below
was seen in one of them; the probes' runs are those that tests/interface now holds, apart from the port-reset probe
of V11, which was not kept.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V4
     - (release 5.1) A chain of scans with 1 or 2 ADC cycles of valid low between them fills the FIFOs by 2 or 1
       words a scan until the overflow alarm rises.
     - medium
     - When every word of the ending scans is read and valid is high again on both ports, reading crosses to the
       next scan and takes its first word once both FIFOs hold 16 of its words.
     - ``scan_chain``, ``random_scans``
   * - V8
     - A scan of a few words between two scans ends before reading has reached the end of the scan ahead. Its end
       pointer replaced that scan's, so its words were read as part of it with no scan end between; with 18 words
       and gaps of 1 reading started on fill levels that the drop had made stale, and the underflow alarm rose.
     - high
     - The later end is kept apart (``later_pointer``) and its words are dropped with the first scan's; no scan
       end, start or crossing is taken while a fall of valid is on its way or not yet in the fill levels.
     - ``short_scan_between``, ``random_scans``
   * - V9
     - Found while V4 was mended: reading that waits for the next scan took that scan's first word in the cycle in
       which valid fell again, so a scan a little longer than 16 words gave one word and a scan end.
     - medium
     - The first word after a crossing is taken only as a start would take it: valid high on both ports and no fall
       on its way.
     - ``random_scans``
   * - V10
     - Found while V8 was mended: a scan end taken in the cycle after a later end was set read a fill level that did
       not yet show the drop, and reading then started on stale levels and raised the underflow alarm.
     - medium
     - A fall counts as on its way for one more cycle, until the fill levels show the end that it set.
     - ``random_scans``
   * - V11
     - (release 5.1's V5) A port reset at a scan's end or in the gap after it: the next scan loses, on both ports,
       the words that come while the write side is closed, as the interface note's Resets says, and is read from a
       later pair without an alarm. The probe measured the write side closed 19 to 57 ns after the release at the
       pin (33 to 39 ns for a reset of 4 ADC cycles at 1.0 GHz), against the note's "about 20 ns".
     - low
     - The window is the pointer handshake's round trip, and the interface note's Resets and the integration note's
       reset table bound it: the write side opens again at the latest 100 ns after the assertion or 30 ns after the
       release, whichever is later.
     - port probes with resets of 4 to 10 ADC cycles anywhere in a scan, and of 40 to 100 ns; not kept
