Verification
============

The slice is checked at its ports by one self-checking testbench, ``tb/dbe_slice_tb.sv``, against a bit-exact
reference model in ``model/``. The bench was written from the interface note and the plan's arithmetic, not from the
RTL. It has twelve runs, selected by ``+test=NAME``, and each ends with ``BENCH PASS`` or ``BENCH FAIL``.

Reference model
---------------

``model/dbe_model.py`` composes the unit models: the correction and estimators (``correction.py``), the FFT
(``fft.py``) and the real split, separation and integration (``backend.py``). ``model/packets.py`` encodes link
requests and gives the response that the interface note defines for any request stream, malformed packets and
several faults in one request included.

``model/gen_cases.py`` writes the bench's inputs and expected outputs into ``tests/cases/bench/`` (about 1.7 MB),
with a checksum of each file in ``cases.svh``. The bench stops with a failure when a file is missing or does not
match, since empty tables would otherwise agree with a silent design. After a change to the model or the cases::

    python3 model/gen_cases.py
    python3 -m pytest -q model

Choosing the expected spectrum
------------------------------

A spectrum depends on which pair starts its frames, and the interface gives the FIFO delay only nominally (16 words
plus the synchronizers). We use the header's sample stamp, the pair count of the strobe's first pair, in two ways:

* The workload drives band-limited noise with tones. The model precomputes its spectra for the 20 sample stamps from
  12 below to 7 above the nominal one (a delay of 40 ns from the first word), and the bench fails when the stamp falls
  outside that set. The RTL gives a stamp 7 below nominal.
* The other runs drive repeating patterns of 16 ADC words (32 pairs) per IF. A frame of such a pattern depends only
  on its first pair count modulo 32, so the model writes one frame-power table per pattern and setting, with 32
  rows, and the bench integrates a row itself (the same rounding and saturating sum as the integrator, which a model
  test holds to the back-end model). The row must match the stamp exactly while the pair count follows the strobe.
  Each row also says whether its frame saturates anywhere ahead of the integrator (``TABLE_OVERFLOW``), which
  the bench compares with the header's overflow flag.
  After a realignment the bench searches the rows, and a spectrum with the alarm flag may hold frames of two rows.
  A misaligned pair, a partial frame or a stale frame of another pattern matches no row.

A spectrum takes 6.45 frames to send at 1.0 GHz and 7.1 frames at 1.1 GHz, and an integration that closes while the
last one is read out is dropped and counted. The bench works out the edge at which that readout ends from the
arrival of the spectrum's header (Speed grades below), expects each close before it to be dropped and counted in the
next header, and fails a run whose close lies within two cycles of it.

Testbench
---------

``core_clk`` runs at ``+period_ns`` (1.0 or 0.909 ns), taken in whole picoseconds. Both ADC clocks run at exactly
twice that period, with their rising edges 0.3 and 1.1 core periods after the core's, and data changes half a core
period after the forwarded edge. ``link_clk`` runs at 6.4 ns and the scan pins are held at 0. A run starts by
loading its settings and a weight set through the link and swapping it into the active bank.

Besides the spectra, the bench checks every response header (type, tag, status, address) and read data, that no
link word is withdrawn or changed before it is taken, that ``link_tx_tvalid`` is never unknown, and that a run leaves
no spectrum or response unread. Each run has a watchdog (10 us for ``idle``, 80 us for the others).

.. list-table::
   :header-rows: 1
   :widths: 12 38 38 12

   * - run
     - drives
     - checks
     - covers
   * - ``workload``
     - noise and tones at the full rate with gain, offset and coefficients set, estimators on, four integrations of
       8 frames, then the data stops 7 frames into the fifth
     - every spectrum bit-exact, stamps and drops, ``FIGURE cycles_per_frame`` from the spectra's arrival and frame
       stamps, no activity in STATUS after the flush
     - throughput, power activity
   * - ``idle``
     - 4 us with ADC valid low and the link quiet, then register reads
     - no link word leaves, ID and reset values, no activity in STATUS
     - R6
   * - ``reset_core``
     - core reset while a spectrum is sent, with another weight set in each bank, requests during it, a strobe and
       a STATUS read in the first cycle after it, a strobe in mid-traffic, a second reset with the data stopped,
       then an ADC restart
     - the spectrum goes on at its length with zero words, 0x05 for core resources and normal answers from link
       registers, bank 0 active after the reset (the window shows bank 1, the spectra use bank 0's set), the next
       spectrum bit-exact, coefficients back to 0, the restarted scan bit-exact
     - R2, Resets, Tables
   * - ``reset_adc``
     - IF-A reset, then IF-B reset, each in mid-traffic with words in the first cycles after it
     - alarm spectrum holding only correctly paired frames, the next integration clean, STATUS alarm bits and their
       clear, a strobe and an ADC restart afterwards
     - R2, Resets
   * - ``reset_link``
     - link reset in the middle of a spectrum and of a write request, a read offered from the first cycle after it
     - ``link_rx_tready`` and ``link_tx_tvalid`` low until two cycles after the release, reset values read back, the
       cut write without effect, the running integration bit-exact, no drop counted for the cut spectrum
     - R2, Resets
   * - ``clock_slip``
     - both ADC clocks 1% fast, then 1% slow, then locked again
     - alarm flags, STATUS overflow then underflow, every added frame correctly paired, a clean integration once
       locked
     - R1
   * - ``scan_end``
     - data stopping at a frame boundary (after a strobe that puts the boundary on a word) once the ADC clocks have
       wandered 12 ns late, in mid-frame, and too soon after a close; a new scan after each
     - the short spectrum arrives after the data stops with the frames it holds, the last word after the wander
       taken, STATUS idle after the flush, the next scan's first spectrum bit-exact with no stale frame, the drop
       counted in the next scan
     - R3
   * - ``tables``
     - a second weight set loaded, read and swapped in idle, then a 24-frame integration with the link quiet
     - both banks read back, the window shows the former active bank, the long spectrum bit-exact, nothing else sent
     - R5, Tables
   * - ``saturation``
     - a strong tone, 16 frames without shift, then 48 frames with POWER_SHIFT 5, then IF-B alone at a gain of 3,
       then the strong tone with the workload's weights, then full-scale tones at a gain of 3 with weights near 2,
       strobed onto six alignments in turn
     - clipped flag and saturated bins, then no clipping and the shift in the header, both without the overflow
       flag, then the overflow flag from IF-B's clipped samples alone and from separation sums alone, then clipped
       samples, twiddle products in every lane stage that has them and in the cross stage, separation sums and
       accumulators in both sidebands with the overflow flag, all bit-exact
     - R9, F1
   * - ``link_errors``
     - well-formed and malformed requests with gaps in tvalid, a capture, 65% tready low during a scan, a weight write
       while a swap pends, core resources during a core reset
     - every status code 0x00 to 0x05 and the first-fault order, recovery after each malformed packet, captured words
       paired and on a 4-pair boundary, drops counted under back-pressure
     - Link, Commands
   * - ``strobe``
     - strobes in idle 400 ns and 3 us before the data, in mid-frame, soon after a close, while the FIFOs fill, and
       new data during a flush; INTEG_LENGTH 3
     - frames count from the strobe, the integration opens with the first frame of samples, frame stamp 5 after the
       early strobe (four frames, then the frame that the data wakes), sample stamp 0 when the strobe's first pair
       holds no sample, the cut frame discarded, the cut integration dropped and counted when it closes too soon, no
       integration of new data before a strobe, 8 frames for a length below 8
     - Frame strobe
   * - ``swap_coef``
     - coefficients written and cleared with the estimators off, a swap five frames into an integration with a weight
       write and a second swap while it pends, INTEG_LENGTH 16 and POWER_SHIFT 2 written in the integration after
       it, then the estimators on a late, slow and an early, fast sub-ADC 1, with the largest step, and on a tone at
       fs/4
     - coefficients read back and used bit-exact, swap pending in STATUS, busy write without effect, the old weights
       up to the boundary and the new ones after it, the open integration closed at 8 frames without shift and the
       next at 16 with shift 2, each coefficient within the range that the model's loop holds once settled,
       saturation at the ends, no movement at fs/4
     - Commands, Tables, Integration, R4

``model/test_dbe_model.py`` adds to the unit models' tests: the composed data path against floating point, the pattern
tables against frames cut from a long stream, the bench's integration shortcut against the integrator model, and an
fs/4 tone interrupted by stretches of zero samples, which must move no coefficient (R4 at the edges of the valid
terms). The fs/4 and mismatch cases of R4 themselves are in ``model/test_correction.py``.

Running it
----------

``tools/run_bench.sh`` builds the bench on the RTL in Verilator as the sign-off bench check does and runs all twelve
runs, then again from a random start state, then in the four-state simulator. ``FIGURE idle_start_ns`` and
``idle_end_ns`` of the ``idle`` run, and ``workload_start_ns`` and ``workload_end_ns`` of the ``workload`` run, mark
the windows for the idle and full-load power.

Results
-------

All runs pass on the RTL of this commit in all three ways. The workload gives 256 cycles per frame. The times below
are those of the sign-off bench check in sign-off run 16, in Verilator from a zero start, on a machine that was
running a layout flow beside it:

=============  ==========  =========
run            simulated   wall time
=============  ==========  =========
workload       17 us       0.64 s
idle           7 us        0.46 s
reset_core     36 us       0.93 s
reset_adc      39 us       1.93 s
reset_link     21 us       1.16 s
clock_slip     34 us       0.95 s
scan_end       41 us       1.35 s
tables         22 us       0.52 s
saturation     72 us       1.54 s
link_errors    38 us       1.53 s
strobe         52 us       1.61 s
swap_coef      52 us       2.24 s
total          431 us      14.9 s
=============  ==========  =========

With all twelve runs listed, the sign-off bench, coverage and mutant checks pass. Coverage is 99.2% of lines and
99.2% of branches. The mutants were caught 28 of 30 over all modules and 17 of 20 in control logic. The scan-end run
catches a write clock of IF-B that stops while its last word is still on the way to the core, which only shows when a
scan ends with the FIFO well below its starting fill, hence the phase wander before its first scan end. The strobe
run's strobe 3 us before the data catches a data-path clock that keeps running in idle, which counts the stopped
frames and gives a frame stamp of 12 instead of 5.

The sign-off gate simulation passes all twelve runs on the synthesized and on the placed netlist, each from three
random starts and from all ones.

Surviving mutants
~~~~~~~~~~~~~~~~~

Five remain. Four change nothing at the ports under the interface's conditions, and the fifth, 28, changes only a
delay that the interface leaves open. The numbers are those of the sign-off draw.

* 14, ``rtl/real_split.sv:47``, the clamp of the IF-A imaginary part. It acts only when ``Im X`` is 32767 and
  ``Im Y`` is -32768. ``Y`` is always a high output of the FFT's cross stage, which halves a difference of two 16-bit
  values with rounding and so never goes below -32767. For bin 0, ``Y`` is ``X`` itself.
* 28, ``rtl/clock_gate.sv:9``, the test enable of IF-B's write clock gate inverted, which keeps that branch clocked.
  The gate closes only when the write pointer equals the read pointer seen through the synchronizers, that is after
  every word has reached the core. While it is closed the core moves its read pointer only in a core reset, which
  also requests the flush that opens the gate. A branch that keeps running sees the cleared pointer a few cycles
  sooner and ends its half of the flush one ADC cycle earlier. This shows at the ports only when a scan starts
  within about 12 ns of a short core reset (four cycles) that follows an earlier scan. Reading then starts one core
  cycle earlier, the count check realigns the streams before the first pair (a mismatch before the first alignment
  raises no alarm), and the first integrated pair moves by one. Both delays lie within the nominal 16 words of the
  interface, so no check at the ports can call either of them wrong. IF-A's gate is built the same way.
* 92, ``rtl/real_split.sv:165``, the lost reset of ``commit_delay``, a four-stage delay of the commit pulse. The
  reset clears the source of the pulse in its first cycle. A core reset held for the four cycles that the interface
  asks for gives the data path at least five edges, even when its branch was stopped, because the gate enable is set
  during a reset, and these shift out whatever the register held.
* 104, ``rtl/adc_rx.sv:118``, IF-B's writes no longer held after an overflow. The mutant goes on writing into the
  slots that the core frees. These words sit behind a nearly full FIFO of older ones, the core stops reading within a
  few cycles of the overflow flag, and the flush that follows clears the pointers before any of them is read. An
  overflow always meets a reading core, because a core that waits for data keeps its read pointer at most 16 words
  behind the write pointer, and a port in a flush takes no words.
* 105, ``rtl/fft_control.sv:120``, a reset value of 4 instead of 0 for the count of the second butterfly of FFT lane
  stage 2. Each count restarts when a frame start reaches its butterfly. Frame control starts a frame in the first
  cycle after a core reset, and that start reaches the butterfly ahead of every pair of a marked frame. The reset
  value acts only on data that leaves the FFT without frame marks.

In the mutant draw of the 1.1 GHz grade (sign-off run 46) a sixth mutant survives. Mutant 21, ``rtl/adc_rx.sv:95``,
inverts bit 4 of the synchronized read pointer in the comparison that keeps IF-B's write gate open. The standard
grade's draw (sign-off run 45) catches it in ``scan_end``. While the FIFO is empty the two pointers are equal, so
the mutant keeps the branch clocked as 28 does, and neither shows at the ports in idle.

``make test-gate-faults`` (tests/test_gate_faults.py) catches both outside the bench. Each patch in
tests/cases/gate_faults puts one mutant into a copy of rtl/ through a parameter that only u_adcb_rx sets, so IF-A
keeps the design's logic. The bench is built in Verilator with a probe bound into both ``adc_rx`` instances, which
prints each rising edge of the write branch clock, and the test counts them over the ``idle`` run's window. The
sources as they are must pass all twelve runs and show no edge of either branch in the window. Each branch must also
run after the reset, before the window, or a quiet window could come from a probe that sees nothing. The edges of
IF-A's and IF-B's write branch in the window were:

====================  ==============  ==============
case                  1.0 ns          0.909 ns
====================  ==============  ==============
sources as they are   0 and 0         0 and 0
mutant 21             0 and 2,000     0 and 2,201
mutant 28             0 and 2,000     0 and 2,201
====================  ==============  ==============

The windows were 2207 to 6207 ns at 1.0 ns and 2206 to 6206 ns at 0.909 ns, so each mutant gives one edge for every
ADC cycle of the window. Without a fault each branch passed 59 edges before the window at 1.0 ns and 64 at
0.909 ns. The patched copies also give the draws' verdicts in the bench. Mutant 21 fails ``scan_end`` at 1.0 ns (no
spectrum within 6374 ns) and passes all twelve runs at 0.909 ns, and mutant 28 passes all twelve at both periods.
The test took 2.6 and 3.5 minutes in two runs on 4 threads, most of it in its three bench builds.

The bench itself takes about 25 s to compile, most of it in the C++ compiler. Each run is its own process in the
bench and the heavy checks run in a single process each, which keeps the compiled code small.

Release 1.1
-----------

Release 1.1 adds STATUS bit 11 (interface note, Registers). The bench and the model were changed with the RTL, first
as patches applied to a copy for the ECO, and from release 2.0 on in rtl/, tb/ and model/ themselves, with the bench
cases written again by the model. The sign-off bench check takes at most twelve runs, so the new checks go into
existing runs:

* ``workload`` reads STATUS as its last full spectrum starts to leave, after the power window and before the short
  spectrum's header is formed, and again after the scan. Bit 11 must be clear and then set, since only the short
  spectrum carries the overflow flag. The model gives both values for each candidate sample stamp.
* ``idle``, ``reset_adc`` and ``clock_slip`` include bit 11 where they check that STATUS shows no alarm.
* ``link_errors`` reads STATUS among its link requests, where the model knows bit 11 and the unused bits.
* ``saturation`` goes on after its full-scale scan, and its watchdog is 200 us. Bit 11 stays clear through spectra
  that clip without the overflow flag, is set by the first full-scale spectrum, stays set through two clean
  spectra, and is cleared by the clear of the alarms. An integration whose frames saturate separation sums and
  which closes 5.5 frames after the last spectrum is dropped and leaves the bit clear. A core reset clears it.

A clear and a header cannot be put into one cycle at the ports except by timing. The bench places a strobe so that
the next header is formed at a known core edge, and offers the COMMAND write at a link edge whose delay to the
core's clear it knows, since the two clocks meet in the same way every 32 ns. A STATUS read follows each write and
samples the register 32 cycles after the clear. Four full-scale strobes give:

==========================================  ============  ==========
clear, relative to the header's cycle       STATUS read   bit 11
==========================================  ============  ==========
32 cycles before                            in it         0
1 cycle before                              31 after      1
in it                                       32 after      1
1 cycle after                               33 after      0
==========================================  ============  ==========

The first line shows that the header sets the bit in its own cycle and not earlier. The last three show that the
clear in the middle line met the header and lost to it, since one cycle later it wins. At the ports alone this
cannot be told from a clear one cycle early that wins, so the three delays in the bench (29.8 ns from the link
edge to the clear, 32 cycles to the read, 554 ns from a frame start to the header) were taken from the RTL. We
checked them once with a probe on the internal clear and header pulses, outside the bench, which may not look
inside the design. The probe saw the two pulses in the same cycle. The probe is not kept.

``make test-flag-faults`` applies each fault in ``tests/cases/flag_faults`` to a copy of rtl/, tb/ and the bench
cases and runs the bench until a run fails. All nine are caught, on the patched copy of release 1.1 and again on the
sources of release 2.0:

=================  ==========================================================  ============
fault              change                                                      caught by
=================  ==========================================================  ============
clear_wins         a clear in the header's cycle wins                          saturation
no_clear           the clear leaves bit 11                                     saturation
not_sticky         bit 11 follows the header pulse                             workload
no_reset           a core reset leaves bit 11                                  saturation
wrong_bit          the bit at STATUS bit 12                                    workload
dropped_sets       a dropped integration sets the bit                          saturation
clipped_sets       the clipped flag sets the bit                               workload
every_header       every header sets the bit                                   workload
early_header       the bit set four cycles before the header is formed          saturation
=================  ==========================================================  ============

On the patched tree of release 1.1, ``tools/run_bench.sh`` passed all twelve runs in Verilator from a zero and from a
random start and in the four-state simulator, and the sign-off function checks (lock, design, bench, coverage and
mutants) passed on the release 1.1 configuration. We ran them beside those of release 1.0 on 4 threads each:

=========  ======================================================  ======================================
check      release 1.1                                             release 1.0
=========  ======================================================  ======================================
bench      12 runs pass in 13.9 s of simulation                    12 runs pass in 11.7 s
coverage   99.18% of lines, 99.17% of branches                     99.18%, 99.17%
mutants    28 of 30 over all modules, 17 of 20 in control logic    the same
all        9.0 minutes                                             8.7 minutes
=========  ======================================================  ======================================

The lock check had no lock to compare in the folder where these ran. In sign-off run 22 the same checks passed on
the release 1.1 configuration with the lock in place, and the gate simulation ran the twelve runs on the ECO netlist.

The mutant draw comes from each expression's own text, so release 1.1 draws the mutants of release 1.0, with the
same verdicts and the same five survivors, and none in the new logic. The fault check above stands in for them.
The ``saturation`` run now simulates 148 us.

Release 2.0
-----------

Release 2.0 holds release 1.1's RTL, bench and model in rtl/, tb/ and model/, and the bench is locked as it stands.
On these sources the function checks (lock, design, bench, coverage, mutants) pass with release 1.1's figures:
12 runs, 99.18% of lines and 99.17% of branches, 28 of 30 and 17 of 20 mutants, with the same five survivors (14,
28, 92, 104 and 105, listed above), so no mutant falls in the flag's logic and no test beside the bench was needed.
``make test-flag-faults`` catches all nine planted faults on rtl/. The bench and gate simulation also pass on the
netlist with the spare cells, whose flops hold D low and drive only the scan chain.

The back-end and link unit benches instantiate the modules that gained the flag's ports. The back-end bench counts
the integrator's pulses for a header formed with the overflow flag and requires one for each such header that
leaves (5 in its case), and the link bench raises the pulse among its alarms and expects STATUS bit 11 set, then
cleared by the clear of the alarms, and clear after a core reset. The back-end bench was seen to fail with the pulse
raised for every header, and the link bench with the pulse taken off the flag.

Release 2.1
-----------

Release 2.1 adds STATUS bit 12, integration dropped (interface note, Registers), as a metal change on the release 2.0
layout. rtl/, tb/ and model/ keep release 2.0. As for release 1.1, eco/rtl.patch, eco/tb.patch and eco/model.patch
give the sources of release 2.1 in a copy, build/eco/src, where ``make eco-sources`` applies them with ``git apply``
and the patched model writes the bench cases again. The RTL change is small:

* ``power_integ`` drives ``integration_dropped``, which is ``close & busy``, the cycle in which the dropped count
  counts or would count past its saturation.
* ``core_access`` keeps ``drop_seen`` beside ``overflow_seen``, with the same reset and the same rule against the
  clear, and reads it as STATUS bit 12. ``link_if`` and ``dbe_slice`` carry the pulse as they carry
  ``overflow_header``.

The model sets ``BackEnd.drop_seen`` for every dropped integration, the saturated ones included, clears it with the
alarms, and ``LinkModel`` knows bit 12 in a STATUS read. Four back-end tests and one link test cover these, and
``make eco-model-tests`` runs them with the rest of the model's tests on the patched copy. For the workload the
model gives bit 12 after each spectrum (``RICH_DROP_SEEN``), which is 0 for every candidate sample stamp.

Bench cases
~~~~~~~~~~~

The sign-off bench check takes at most twelve runs and fails a thirteenth ("13 runs (at most 12)", seen with a
copy of eco/design.json), so the new checks go into existing runs and eco/design.json keeps its twelve. The case
with the saturated count needs 65,535 drops, at most one per frame, which is about 17 ms of simulated time, so it
is a run of its own outside the sign-off list.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - case
     - run
     - bit 12
   * - no drop: the workload's spectra, idle, locked clocks, the clears after ADC resets, a capture
     - workload, idle, clock_slip, reset_adc, link_errors
     - 0 (in the workload, from the model)
   * - a strobe 2 frames into an integration, a short close while the last spectrum is read out
     - strobe
     - 1
   * - clear of the alarms, then two full closes sent
     - strobe
     - 0, then 0
   * - full closes dropped under back-pressure (65% tready low)
     - link_errors
     - 1
   * - core reset after those drops
     - link_errors
     - 0
   * - a clear aimed at the cycle of a drop, one cycle before it and one after
     - strobe
     - see below
   * - 65,535 drops by a strobe every frame with the link held, a clear, then one drop more at the saturated count
     - drop_count
     - 1, and the next header counts 65,535

The aimed cases reuse the timing of release 1.1's aimed clear. A 7-frame integration is cut by a strobe and sent,
and a second strobe in frame 3 of the new epoch closes that epoch's integration while the cut spectrum is read out.
The bench places the second strobe so that the drop falls at a chosen core edge, 550 ns after the start of the
strobe's frame. That is four cycles before the header that a sent short close forms (the 554 ns of release 1.1),
a delay taken from the RTL. The COMMAND write and the STATUS read behind it are offered at the link edge that
clears the alarms at the aimed edge, and their answers wait behind the spectrum in readout:

==========================================  ============  ==========
clear, relative to the drop's cycle         STATUS read   bit 12
==========================================  ============  ==========
1 cycle before                              31 after      1
in it                                       32 after      1
1 cycle after                               33 after      0
==========================================  ============  ==========

The last line shows that the clear one cycle later wins. A drop one cycle off the aimed edge would change the first
or the last line, and the fault in which the clear wins fails only the middle line. The three lines together place
the drop in the aimed cycle and show that it wins over the clear.

Planted faults
~~~~~~~~~~~~~~

``make test-eco-bench`` applies each patch in ``tests/cases/drop_faults`` to a copy of the patched sources with
``git apply``, builds the bench in Verilator and runs the twelve runs of eco/design.json in order until one fails.
It passes only when the bench passes without a fault and every fault is caught.

=============  =======================================================  ============
fault          change                                                   caught by
=============  =======================================================  ============
no_set         the flag is never set                                    link_errors
no_clear       the clear of the alarms leaves the flag                  strobe
clear_wins     a clear in the cycle of a drop wins                      strobe
no_reset       a core reset leaves the flag                             link_errors
wrong_bit      the flag at STATUS bit 13                                saturation
every_close    every close sets the flag, sent or dropped               workload
=============  =======================================================  ============

Results
~~~~~~~

On the patched sources the sign-off function checks ran with
``signoff run signoff/dbe_slice_21.toml --only lock,design,bench,coverage,mutants -j 4 --out
build/signoff/eco_function`` (``make eco-function``), on 4 threads beside other jobs:

=========  ========================================================  ======================================
check      release 2.1                                               release 2.0
=========  ========================================================  ======================================
bench      12 runs pass, 539 us simulated in 14.7 s                  12 runs pass
coverage   1,934 of 1,950 lines, 1,204 of 1,214 branches (99.18%)    99.18% of lines, 99.17% of branches
mutants    28 of 30 over all modules, 17 of 20 in control logic      28 of 30, 17 of 20
=========  ========================================================  ======================================

The mutant check took 9.7 minutes. The draw comes from each expression's own text, so release 2.1 draws release
2.0's mutants, with the same verdicts and the same five survivors (14, 28, 92, 104 and 105, listed above). None of
the mutants drawn lies in the new logic, so no survivor needed a test beside the bench, and the planted faults
above stand in for mutants of the flag.

The lock check had no lock to compare in the folder where these ran (N/A). The lock check of
signoff/dbe_slice.toml passed, 3 of 3 items, on a copy of the same tree placed beside the lock. The ``strobe`` run now simulates 84 us
(52 us in release 2.0) and its watchdog is 120 us. The run with the saturated count, ``make eco-drop-count``,
passed alone in Verilator with 16.8 ms simulated in 460 s. Its first spectrum after the drops counts 65,535, and
STATUS then reads bit 12 set from the drop after the clear.

After release 2.1 the three patches were applied to rtl/, tb/ and model/ themselves, and the bench cases that the
model then wrote equal those of the patched copy. The make targets named in this section (``eco-sources``,
``eco-function``, ``test-eco-bench``, ``eco-drop-count``) are those of release 2.1's commit. On the head the faults
of tests/cases/drop_faults run against rtl/ with ``make test-drop-faults``, and the saturated run with ``make
drop-count``, both at the two speed grades below.

The back-end and link unit benches take the port of bit 12 in the same way. The back-end bench counts the
integrator's pulses for a dropped integration and requires as many as the headers that leave count (1 in its case).
The link bench raises the pulse beside the overflow pulse and expects STATUS bit 12 set, then cleared by the clear of
the alarms, set again in the idle phase, and clear after a core reset. The back-end bench was seen to fail with the
pulse raised for every close (26 pulses, 1 counted), and the link bench with the faults no_clear, no_reset and
wrong_bit of tests/cases/drop_faults applied to a copy.

Speed grades
------------

The slice is binned at a standard grade (core_clk 1.0 ns, ADC clocks 2.0 ns) and a 1.1 GHz grade (0.909 ns and
1.818 ns). link_clk is 6.4 ns at both. signoff/dbe_slice.toml and signoff/dbe_slice_1100.toml run the same twelve
runs with the grade's core period, and the bench scales the ADC clocks with it. Up to release 2.1 the bench held
only at 1.0 ns, and at 0.909 ns ten runs failed. The causes, run by run, are in the run record of the two grades
(run record The bench at both speed grades). In short:

* The bench's core clock ran at 0.910 ns, because half of 0.909 ns is rounded to 0.455 ns at the simulator's 1 ps
  step. The core then fell behind the ADC clocks by 0.11%, the FIFOs overflowed in long scans, and the pair counts
  that the bench worked out from times drifted by a pair every 900 cycles.
* The drop window was fixed at 7 frames, where a spectrum takes 7.1 frames at 1.1 GHz.
* The aimed clears and drops rested on delays taken at 1.0 ns and 6.4 ns.
* The swap case of ``swap_coef`` needed more room between spectra for its requests than 8-frame integrations leave
  at 1.1 GHz.

None of the failures was a fault of the design.

Changes to the bench
~~~~~~~~~~~~~~~~~~~~

* core_clk takes ``+period_ns`` in whole picoseconds, with a low phase of half the period rounded up and a high
  phase of the rest (455 and 454 ps at 0.909 ns), so that the ADC clocks run at exactly twice its period.
* The bench knows the edges of both clocks and works out in picoseconds where a crossing lands: the first edge of
  the capturing clock after the launching edge, and the cycles of the include after it.
* Drop window. The readout of a spectrum ends 251 link cycles after its header's transfer, at the first core edge
  after that plus 2. A close at or before that edge is dropped, and the count of due drops is expected in the next
  header. The bench takes the header's arrival from the link, so the window holds at every phase of the clocks, and
  a close within two cycles of the edge fails the run as undecided. This replaces ``SEND_FRAMES``.
* Aim. For each aimed clear or drop the bench takes the first link edge whose COMMAND write clears the alarms late
  enough, and whose crossings lie at least 50 ps from an edge of the other clock, and places the strobe from the
  clear's core edge. The STATUS read's sample edge is worked out the same way, so the case that reads STATUS in the
  header's cycle aims at 32 cycles before the clear at 1.0 ns and at 35 at 0.909 ns.
* The latencies come from tests/cases/latency/latency.svh, which ``scripts/bench_latency.py`` writes from rtl/
  (``make bench-latency``). It reads the correction's ``LATENCY`` with the taps of ``dbe_slice``, the FFT's
  ``OUTPUT``, the frame length and the commit delay line of the real split, the separation's ``DELAY``, the
  marker delay line of the integrator, the synchronizer stages, the depth and output register of each link
  crossing, and checks the lines of the link parser, the core access and the integrator that the counts rest on.
  It stops on RTL where any of these is missing or changed. ``make test-bench-latency``, part of ``make test``,
  fails when the committed include differs from what rtl/ gives, and its test (tests/test_bench_latency.py) sees the
  generator refuse five copies of rtl/ with one of these removed or renamed, refuse a stale include, and follow a
  separation a cycle longer to a data path of 551 cycles.
* Waits for a spectrum are worked out from the frames that it closes after, 4 frames of pipeline and two spectra on
  the link. The watchdogs stay as they were.
* A dropped short integration is printed with its frames. A core reset clears the bench's count of due drops.
* Each run ends with ``COMPARED words N fields N flags N``: data words (spectrum bins, table, capture and response
  words), fields (spectrum and response header fields, register values) and flags (spectrum flags and STATUS bits)
  that the run compared with an expected value.

Stimulus that changed
~~~~~~~~~~~~~~~~~~~~~

The model and its cases are unchanged. Three runs changed, where the 1.1 GHz grade behaves otherwise:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - run
     - change
     - reason
   * - ``workload``
     - the short spectrum at the scan end is taken when the drop window sends it, else the run expects no
       spectrum, STATUS bit 12 set and bit 11 as after the last full spectrum
     - it closes 7 frames after a full close and is dropped at 1.1 GHz; ``cycles_per_frame`` comes from the full
       spectra at both grades
   * - ``scan_end``
     - a clear of the alarms before the second scan and a STATUS read after its end, bit 12 clear when its 7-frame
       short integration is sent and set when it is dropped; the drop count in the third scan's first header
     - the run that checks the grade's difference: the same stimulus is sent at 1.0 GHz and dropped and counted at
       1.1 GHz
   * - ``swap_coef``
     - where an 8-frame integration leaves under 48 link cycles for responses (33 at 1.1 GHz), the swap case runs on
       16-frame integrations and the settings write sets 32 frames with shift 2 (16 at 1.0 GHz as before)
     - its four requests fit between two spectra at 1.0 GHz (62 link cycles) but not at 1.1 GHz, where the second
       swap came after the first had taken effect and swapped the banks back, and the settings write was answered
       an integration late

At 1.1 GHz the other runs see the drops of their 7-frame scan ends, which the bench counts in the next header
where one follows.

Counts
~~~~~~

The counts were first added alone to the bench of release 2.1 (42c2ac0) and run there at 1.0 ns, then run on the
changed bench (e4e5e15) at both grades, in Verilator built as tests/test_flag_faults.py builds it (the twelve
runs' figures at 1.0 ns are also those of the sign-off run below). Each cell gives data words, fields and flags:

===============  ====================  ====================  ====================
run              before, 1.0 ns        after, 1.0 ns         after, 0.909 ns
===============  ====================  ====================  ====================
``workload``     1,290 / 39 / 15       1,290 / 39 / 15       1,032 / 39 / 14
``idle``         0 / 22 / 1            0 / 22 / 1            0 / 22 / 1
``reset_core``   2,304 / 170 / 29      2,304 / 170 / 29      1,792 / 148 / 21
``reset_adc``    3,840 / 203 / 67      3,840 / 203 / 67      3,328 / 181 / 59
``reset_link``   1,794 / 100 / 29      1,794 / 100 / 29      1,538 / 89 / 25
``clock_slip``   3,584 / 183 / 54      3,584 / 183 / 54      3,328 / 172 / 50
``scan_end``     3,072 / 156 / 50      3,072 / 167 / 52      2,304 / 134 / 40
``tables``       1,024 / 75 / 10       1,024 / 75 / 10       1,024 / 75 / 10
``saturation``   11,520 / 654 / 215    11,520 / 654 / 215    10,752 / 620 / 203
``link_errors``  1,599 / 182 / 26      1,599 / 182 / 26      1,599 / 182 / 26
``strobe``       7,168 / 350 / 127     7,168 / 350 / 127     6,400 / 317 / 115
``swap_coef``    2,560 / 277 / 43      2,560 / 277 / 43      2,560 / 282 / 43
all twelve       39,755 / 2,411 / 666  39,755 / 2,422 / 668  35,657 / 2,261 / 607
``drop_count``   1,024 / 80 / 22       1,024 / 80 / 22       1,024 / 80 / 22
===============  ====================  ====================  ====================

No count falls at 1.0 ns. ``scan_end`` gains the clear of the alarms and the STATUS read of bit 12 after its second
scan. At 0.909 ns the runs lose the bit-exact checks of their 7-frame scan-end spectra (258 words each), which the
1.1 GHz grade drops, and keep the drops as counted fields. ``swap_coef`` gains a write of INTEG_LENGTH.

Planted faults
~~~~~~~~~~~~~~

``make test-flag-faults`` and ``make test-drop-faults`` apply each fault of tests/cases/flag_faults and
tests/cases/drop_faults to a copy of rtl/, tb/ and the bench's cases, build the bench in Verilator and run the
twelve runs in order at 1.0 ns and then at 0.909 ns until one fails. Both passed without a fault first. The flag
faults no_reset and wrong_bit were written against release 2.0's core_access and no longer applied to rtl/, so
they were written again for release 2.1 (wrong_bit now moves bit 11 to bit 13, since bit 12 is taken). Every fault
was caught at both grades (18 of 18 and 12 of 12), by the first run that failed:

=============  =========================  ==========================================================================
fault          caught at 1.0, 0.909 ns    first failure
=============  =========================  ==========================================================================
bit 11
clear_wins     saturation, saturation     clear in the cycle of the header: bit 11 is 0, 1 expected
clipped_sets   workload, saturation       after the scan: bit 11 is 0, 1 expected; at 0.909 ns after the clipped
                                          spectra: bit 11 is 1, 0 expected
dropped_sets   saturation, workload       dropped integration with the overflow flag: bit 11 is 1, 0 expected; at
                                          0.909 ns the workload's dropped short spectrum sets it
early_header   saturation, saturation     STATUS read in the cycle of the header: bit 11 is 1, 0 expected
every_header   workload, workload         after the full spectra: bit 11 is 1, 0 expected
no_clear       saturation, saturation     cleared before the full-scale case: bit 11 is 1, 0 expected
no_reset       saturation, saturation     after a core reset: bit 11 is 1, 0 expected
not_sticky     workload, saturation       after the scan, or at 0.909 ns after the first full-scale spectrum: bit
                                          11 is 0, 1 expected
wrong_bit      workload, saturation       as not_sticky
bit 12
clear_wins     strobe, strobe             clear in the cycle of the drop: bit 12 is 0, 1 expected
every_close    workload, workload         after the full spectra: bit 12 is 1, 0 expected
no_clear       strobe, strobe             cleared with the alarms: bit 12 is 1, 0 expected
no_reset       link_errors, link_errors   after a core reset: bit 12 is 1, 0 expected
no_set         link_errors, workload      drops under back-pressure, or at 0.909 ns the workload's dropped short
                                          spectrum: bit 12 is 0, 1 expected
wrong_bit      saturation, workload       STATUS sets an unused bit (bit 13)
=============  =========================  ==========================================================================

At 0.909 ns the workload no longer ends with a spectrum that carries the overflow flag, so three bit 11 faults are
caught one run later, by ``saturation``, and its dropped short spectrum catches two faults earlier.

Results at both grades
~~~~~~~~~~~~~~~~~~~~~~

The function checks ran on e4e5e15 with ``signoff run signoff/dbe_slice.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff/function`` and ``signoff run
signoff/dbe_slice_1100.toml --only design,bench -j 4 --out build/signoff/function_1100``, on 4 threads each
because a fault test or the dropped-count run took the other two:

=========  ====================================================  ================================================
check      standard grade                                        1.1 GHz grade
=========  ====================================================  ================================================
lock       N/A, no lock beside the work tree                     not run
design     14 of 14 items                                        14 of 14 items
bench      12 runs pass, 8.6 s of run time, 1.0, 2.0 and         12 runs pass, 19.7 s of run time (beside the
           6.4 ns applied                                        dropped-count run), 0.909, 1.818 to 1.819 and
                                                                 6.4 ns applied
coverage   1,934 of 1,950 lines, 1,204 of 1,214 branches         not run
           (99.18%)
mutants    28 of 30 over all modules, 17 of 20 in control        not run
           logic, in 551 s
=========  ====================================================  ================================================

The mutants are those of release 2.0 with the same verdicts, and the five survivors are 14, 28, 92, 104 and 105
(Surviving mutants). The bench check's run times are the sums of the runs' wall times in its logs. The longest runs
simulate 148 us (``saturation``) at 1.0 ns and 134 us at 0.909 ns.

``make drop-count`` built the bench of e4e5e15 and passed at both periods side by side, 17 ms simulated in 536 s
at 1.0 ns and 15 ms in 507 s at 0.909 ns, each with its first spectrum after the drops counting 65,535.

The sign-off gate simulation passed at both grades afterwards, on 117e8c6's bench with the netlists of the placement
record, and ``make drop-count`` was seen to fail with a drop fault applied (run record The bench at both speed
grades, Gate simulation at both grades). ``tools/run_bench.sh`` with ``PERIOD=1.0`` and ``PERIOD=0.909`` on dd05c9d
passed all twelve runs in Verilator from a zero and from a random start and in the four-state simulator, at each
period.

Release 3.0
~~~~~~~~~~~

The sign-off runs of release 3.0 ran every function check on its RTL and on the layout's netlist, under each grade's
configuration (runs 45 and 46, runs/release30.rst):

=========  ====================================================  ================================================
check      standard grade, run 45                                1.1 GHz grade, run 46
=========  ====================================================  ================================================
bench      12 runs pass, 1.0, 2.0 and 6.4 ns applied             12 runs pass, 0.909, 1.818 and 6.4 ns applied
coverage   1,934 of 1,950 lines, 1,204 of 1,214 branches         the same
           (99.18%)
mutants    28 of 30 over all modules, 17 of 20 in control        27 of 30 over all modules, 17 of 20 in control
           logic, survivors 14, 28, 92, 104, 105                 logic, mutant 21 survives as well
gatesim    every run passes on the final netlist from three      the same at 0.909 ns
           random starts and from all ones
=========  ====================================================  ================================================

Mutant 21 and the test that catches it outside the bench are described under Surviving mutants.

Release 4.0
~~~~~~~~~~~

Release 4.0 keeps release 3.0's RTL, bench, cases and models, in a new layout. Its sign-off runs repeated every
function check under each grade's configuration (runs 59 and 60, runs/release40.rst), with the figures of release
3.0: the twelve bench runs pass at both grades, coverage is 99.18% of lines and branches, the mutants give 28 of 30
and 17 of 20 at the standard grade with survivors 14, 28, 92, 104 and 105, and 27 of 30 and 17 of 20 at the 1.1 GHz grade, where mutant 21 survives as well, as in release 3.0 at the 1.1 GHz grade.
Gate simulation of the bench passes on the 4.0 netlist at both grades. The own checks on the same layout shift
through all 16 chains (14,644 scan flops) and find no unknown control output after any reset, on the RTL and on the
netlist.

Release 5.0
~~~~~~~~~~~

Release 5.0 gates the clocks of the memory wrappers and, with 22 more gates, of the registers that hold through most
of the workload (runs/register_gates.rst). Three checks cover the wrappers' gates. The memory unit test (``make
test-memory-faults``, tests/unit/memory) runs a gated and an ungated copy of each wrapper on the same random
traffic, with idle stretches, bursts, reads of a word written the cycle before and short stretches of test mode. It
compares read_data cycle by cycle and fails when a gated macro clock rises outside test mode in a cycle without a
request. The clean copy passes all five runs (three seeds in Verilator, two in the four-state simulator), and each
of the seven faults in tests/cases/memory makes it fail: an enable register or read_data loaded on the request
through the port gate, or a macro or write gate held shut. The wrapper's own simulation check stops any run in which
a macro enable is high at an edge that its gate removed, so a gate held shut fails every run that uses the port. The
unit test checks the wrapper module alone and only its macro clocks, so it cannot see a fault in one instance, in
the request logic that feeds a wrapper, or at a port or data gate, and the simulation check sees only a gate held
shut. A gate held open or an enable raised only costs power, which the bench cannot see.

``make test-macro-gates`` covers those faults on the whole design. A probe bound into a bench build counts, in the
``workload`` run, the edges and accesses of every macro clock pin, and the edges of every clock gate against the
edges of its clock at which the enable alone holds the gate open. The probe latches the enable as the cell does, but
without the test enable. This covers the 32 gates of the eight gated wrappers, 26 register gates (the 24 of the
register groups and the two of the ADC write branches) and the four root gates. Edges must equal accesses on each
gated pin and enable cycles on each gate. The accesses and enable cycles, over the bench's workload window and over
the whole run, must also equal the clean sources' counts in tests/cases/macro_gates/accesses_1.0.tsv and
accesses_0.909.tsv, which the driver writes with ``--write-reference``. An enable raised by a fault therefore shows
as more cycles than the reference. The clean sources pass the bench and every count at both periods (window 3211 to
11988 ns with 8,777 core cycles at 1.0 ns, 3191 to 11175 ns with 8,784 at 0.909 ns), and each case in
tests/cases/macro_gates fails at both:

===========================  ====================================================================================
case                         what differs at 1.0 ns (0.909 ns)
===========================  ====================================================================================
survivor 7                   data gate of capture buffer A: 8,777 (8,784) edges for 0 enable cycles in the window
survivor 19                  shadow weight bank: port, macro and data gate enables and macro accesses 8,777
                             (8,784) in the window, 0 in the reference
survivor 20                  IF-B's write gate: 6,650 (6,800) enable cycles in the whole run, 5,218 (5,222) in
                             the reference, the window unchanged
survivor 90                  capture buffer A: macro and data gate enables and macro accesses 8,777 (8,784) in
                             the window, 0 in the reference
read_enable_qq at 1          data gates of the four integration register files: 8,777 (8,784) enable cycles in
                             the window, 3,715 to 3,840 in the reference
stamp gate SE at 1           u_frame_ctrl.u_stamp_gate: 8,777 (8,784) edges for 1 enable cycle in the window
write gate held open         write clocks of the four integration register files: 8,777 (8,784) edges for 4,096
                             to 4,130 accesses in the window
===========================  ====================================================================================

The survivors are numbered as in the sign-off draws of release 5.0. Survivor 7 (run 69, set aside by rule in runs 71
and 72) holds the SE pin of capture buffer A's data gate at 1, so that gate passes every edge. Survivor 19 (runs 71
and 72) holds the request of the shadow weight bank high, which opens its port and macro gates and enables the macro
in every cycle. Survivor 20 (run 72 only) is mutant 21 of earlier releases, which keeps IF-B's write branch clocked
while its FIFO is empty and for which ``make test-gate-faults`` was written. Survivor 90 (runs 71 and 72) holds
enable_q of capture buffer A at 1, which enables and clocks its macro in every cycle. The test took 9 minutes on 3
threads, most of it in its eight bench builds.

The other survivors of runs 71 and 72 lie outside the gating logic and keep the reasons given under Surviving
mutants: 14 (the IF-A clamp in real_split), 92 (the reset of ``commit_delay``), 104 (IF-B's writes after an
overflow) and 106 (the reset value of the second count of FFT lane stage 2, numbered 105 in earlier releases).

Release 5.1
~~~~~~~~~~~

Release 5.1 mends nine cases in which release 5.0's RTL broke the interface note with legal input. The locked bench
holds none of them, so each has a directed run of its own in tests/interface, outside the bench, at the ports of the
slice. ``make interface-cases``, which ``make test`` and CI run, builds the two benches once each in Verilator and
runs every case at 1.0 ns and most at 0.909 ns, then in the four-state simulator (tools/run_interface_streams.sh and
tools/run_interface_link.sh). Each run ends with ``INTERFACE PASS`` or ``INTERFACE FAIL`` and fails on a time-out.

====================  =====================================  ===================================================
run                   rule (interface note)                  what the run checks
====================  =====================================  ===================================================
gap_scan_end          ADC streams, Frame strobe              two scans with valid low for 1 to 24 ADC cycles
                                                             between them: a short spectrum of the first scan's
                                                             23 frames, no alarm, nothing of the second scan
                                                             integrated before a strobe
gap_scan_phase        ADC streams, Frame strobe              two scans with adcb_clk 0.1 to 0.95 of an ADC period
                                                             before or after adca_clk and gaps of 1 to 12 ADC
                                                             cycles, the first of 768 words or of 10, too short
                                                             to start reading: the first scan's spectrum, no
                                                             alarm, the second scan's spectra after its strobe
empty_scan_end        Integration, Frame strobe              a strobe 20 to 200 cycles before the scan's last
                                                             word: no spectrum, and no frame of a later scan
                                                             integrated
port_reset_late       Resets (adca_rst_n, adcb_rst_n),       each port reset at 40 to 250 cycles into a frame:
                      Integration                            the touched frames take their slots with the alarm
                                                             flag, and integrations go on closing after N slots
word0_phase           ADC streams, Commands (capture)        adcb_clk from 0.95 of an ADC period before adca_clk
                                                             to 0.95 after, in 156 settings: a capture started
                                                             in idle holds pairs 0 to 1,023
gain_offset_together  Registers                              GAIN and OFFSET of each IF written by one request:
                                                             no spectrum carries the overflow flag that only a
                                                             pair with one new and one old value raises
read_rate             Speed grades                           256-word reads of the weight and capture windows and
                                                             a 14-word register read at one word a link cycle,
                                                             and no drop with a table read after every spectrum
response_order        Spectra                                a spectrum that waits at a packet boundary goes
                                                             before a waiting response, after a stall of 300
                                                             link cycles and after one on a spectrum's last word
swap_at_strobe        Commands (swap)                        a swap that arrives over a range of cycles before a
                                                             strobe's boundary, and a swap at once as a new
                                                             integration's first frame passes the separation:
                                                             every frame of a spectrum with one bank (DC input,
                                                             bin 0 against the per-frame power of either bank)
core_reset_status     Link, Resets (core_rst_n)              a capture start and a weight write that the core
                                                             carried out before a core reset of 20 and 60 cycles
                                                             keep their status, and a request answered 0x05 had
                                                             no effect
====================  =====================================  ===================================================

On release 5.0's RTL (f984eec) every run fails, in both simulators and at both periods. On this release's RTL every
run passes. The two benches take about 40 s and 3.5 minutes to build and under 20 s a run. The unit benches of the
stream alignment and frame control, the back end, the correction and the link gained cases of their own for the same
rules, and their vectors were written again by the model where the RTL's timing changed. The locked bench passes all
twelve runs at both periods in all three ways.

The mutant draws of release 5.1's sign-off (runs 76 and 77) caught 28 of 30 and 15 of 20 at the standard grade and
27 of 30 and 15 of 20 at the 1.1 GHz grade. 7 was set aside as in release 5.0, and 95 and 96 were proved equivalent:
the reset of ``core_replied`` and the clear of ``core`` in link_rx's DATA state on ``core_lost``. The survivors
14, 19, 90 and 92 are those of release 5.0 with the same numbers, 106 and 107 are its 104 and 106, and 20 (1.1 GHz
grade only) is its 20, each with the reason given above; ``make test-macro-gates`` still catches 19, 20 and 90, and
``make test-gate-faults`` 20. Survivor 101 is new: ``ending[1]`` stuck at 0 in the read pointer's condition of
rtl/stream_align.sv, which leaves port B's read pointer short of its scan's end when a new scan starts one ADC cycle
after a scan too short to start reading. ``gap_scan_phase`` was written for it and catches it at both periods and
in both simulators (20 of its 560 checks fail, all of them STATUS alarm bits), while the locked bench cannot reach
it. No legal sweep of phases and gaps between two long scans reaches that state, since reading then drains both
ports to their ends as pairs.

The directed runs leave these open: the realignment after an overflow from a fast ADC clock is not among the port
resets of ``port_reset_late``, and ``word0_phase`` checks the estimators' start only through the capture.

On release 5.1's RTL a chain of scans with 1 or 2 ADC cycles of valid low between them overflowed the FIFOs after
about 6 or 11 scans (runs/release51.rst, Open). Release 5.2 mends it, with the runs below.

Release 5.2
~~~~~~~~~~~

Release 5.2 mends two more faults of the stream alignment at a scan end, both with legal input and both breaking
the interface note's ADC streams: a chain of scans with gaps of 1 or 2 ADC cycles filled the FIFOs until the
overflow alarm rose, and a scan that ended again before reading had reached the end of the scan ahead of it was read
as part of that scan, with no scan end between, or, ending just as reading stopped, raised the underflow alarm
(runs/release52.rst). Three runs of ``make interface-cases`` show them, in both simulators and at both periods:

====================  =====================================  ===================================================
run                   rule (interface note)                  what the run checks
====================  =====================================  ===================================================
scan_chain            ADC streams (scan end, delay through   14 scans of 640 words with 1 or 2 ADC cycles of
                      the FIFO)                              valid low between them, adcb_clk 0.5 or 0.95 of an
                                                             ADC period before or after adca_clk: no alarm, and
                                                             strobes at the same place in the first and the last
                                                             scan take sample stamps at most a word apart, and
                                                             each of the two closes short at its scan's end
short_scan_between    ADC streams, Integration               a scan of 3, 10, 15 or 18 words between two long
                                                             scans, gaps of 1 or 3 ADC cycles: the first scan,
                                                             which ends 6 pairs short of a frame, closes short
                                                             with its own frames only, no alarm, and the third
                                                             scan is read with the same delay
random_scans          ADC streams                            30 plans of 14 scans of 1 to 400 words with random
                                                             gaps and phases, checked inside the slice at the
                                                             stream alignment's outputs: between two scan-end
                                                             marks the pairs are one whole scan in order or none,
                                                             every scan of 24 words or more is read, no alarm
====================  =====================================  ===================================================

``random_scans`` is the one run of tests/interface that looks inside the slice, at ``u_stream_align``'s pairs, pair
counts, scan-end mark and alarms, since at the ports a scan read in part or two scans read as one show only in frames
that happen to complete. Its seed is fixed, and ``+seed`` draws others: seeds 1 to 20 were run once on this release's
RTL at both periods in Verilator, 1,200 plans, and all pass.

On release 5.1's RTL (31fb07a) ``scan_chain`` fails in all 8 chains, with the overflow alarm and sample stamps 6 or 12
pairs lower in the last scan than in the first, ``short_scan_between`` fails 12 of its 112 checks (the first scan closes
with 5 frames where it has 4, and the underflow alarm rises with 18 words and gaps of 1), and ``random_scans`` fails 29
of its 30 plans. After the first of the two repairs (25a9397) ``scan_chain`` passes, ``short_scan_between`` still fails
12 checks and ``random_scans`` all 30 plans. On this release's RTL all three pass, and so do the ten runs of release
5.1.

The control unit bench (tests/unit/control), which counts the stream alignment's starts, now also counts the first
word taken after a crossing as a restart, and takes a start's first pair once the ending scan's last pairs have left.
Its short-gap cases failed on the counting of starts alone, since a crossing is not a start from idle, and pass now.

The mutant draws of release 5.2's sign-off (runs 80 and 81) caught 28 of 30 and 15 of 20 at the standard grade and
27 of 30 and 15 of 20 at the 1.1 GHz grade, with the survivors of release 5.1 by number: 14 and 19, 20 at the
1.1 GHz grade only, 90, 92, 101, 106 and 107; 7 was set aside and 95 and 96 were proved equivalent, as before.
Mutant 101, ``ending[1]`` stuck at 0 in the read pointer's condition, is now caught by ``gap_scan_phase``,
``short_scan_between`` and ``random_scans`` at both periods (a copy of the RTL with the mutant planted, run once),
and still survives the locked bench.

What the runs leave open
------------------------

* Spectra are not compared while the estimators step, because the cycle in which a step is first used belongs to the
  correction unit's pipeline. Runs that compare spectra with the estimators on keep the threshold above any integral
  that their stimulus reaches, and the model raises an error if a step would occur. The loop is checked through the
  coefficient registers in ``swap_coef``, and cycle by cycle in the model and unit tests.
* A step that is due when the data stops is taken at the first valid term of the next scan, so the fs/4 case starts
  with the estimators disabled.
* A strobe in the first cycle after a core reset rises earlier than the interface allows, and the bench accepts it
  taken or not. A request in that cycle may be answered 0x00 or 0x05, since the interface bounds the not-ready window
  only as a few link cycles.
* A second start command during a capture cannot be told from the first at the ports, and is only sent.
* No bench run sees an ADC write branch clock that keeps running in idle. The bench may not look inside the design,
  and such a branch changes nothing at the ports but the start delay described for mutant 28. The ``idle`` run checks
  the data path through STATUS. The idle-power check (doc/checks.rst) runs the same ``idle`` run on the routed
  netlist and fails when any clock gate but the control branch's passes an edge in its window, so a write branch
  left running is caught there, though not in the sign-off mutant draw, which runs the bench alone. On the RTL,
  ``make test-gate-faults`` catches mutants 21 and 28 this way at both periods (Surviving mutants).
* The overflow flags of the halving butterflies of lane stage 4 (second butterfly) and of the cross stage are never
  raised alone. No frame was found that saturates only there, so those two flags are seen only together with an
  earlier one. They share the butterfly's logic with the stage 3 flags, which are raised alone. Their places in the
  FFT's mark line were checked once with a throwaway bench of the frame control, which is not kept.
* The gate-level runs are left to the sign-off gate simulation.
* The model has no cycles: its clear of the alarms acts after the spectra before it. The rule for a clear and a
  header in one cycle is checked only by the bench.
* The aimed runs rest on the latencies of the include that the RTL gives (Speed grades). A change to the link or
  integrator pipeline that the generator does not follow makes them fail rather than pass, since each side of the
  header's and the drop's cycle is checked.
* At the 1.1 GHz grade every short integration that closes 7 frames after a full close is dropped, so the 7-frame
  scan-end spectra that the runs check bit-exact at 1.0 GHz are checked there only as drops (in the counts below).
* The watchdogs stay in nanoseconds (10, 80, 120 and 200 us). The longest run against its watchdog is
  ``swap_coef`` at 1.1 GHz, 60 us of 80 us.
* The run with the saturated dropped count is not among the sign-off runs, so neither gate simulation nor the
  mutant draw sees it.
