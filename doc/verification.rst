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

A spectrum takes 6.45 frames to send, and an integration that closes while the last one is sent is dropped and
counted. The runs place every strobe and scan end at least 7 frames after the previous close, or at most 5 where a
drop is wanted, and the bench then expects the count in the next header.

Testbench
---------

``core_clk`` runs at ``+period_ns`` (1.0 ns). Both ADC clocks run at exactly twice that period, with their rising
edges 0.3 and 1.1 core periods after the core's, and data changes half a core period after the forwarded edge.
``link_clk`` runs at 6.4 ns and the scan pins are held at 0. A run starts by loading its settings and a weight set
through the link and swapping it into the active bank.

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
  left running is caught there, though not in the sign-off mutant draw, which runs the bench alone.
* The overflow flags of the halving butterflies of lane stage 4 (second butterfly) and of the cross stage are never
  raised alone. No frame was found that saturates only there, so those two flags are seen only together with an
  earlier one. They share the butterfly's logic with the stage 3 flags, which are raised alone. Their places in the
  FFT's mark line were checked once with a throwaway bench of the frame control, which is not kept.
* The gate-level runs are left to the sign-off gate simulation.
* The model has no cycles: its clear of the alarms acts after the spectra before it. The rule for a clear and a
  header in one cycle is checked only by the bench.
* The aimed runs rest on the three delays above. A change to the link or integrator pipeline makes them fail
  rather than pass, since each side of the header's cycle is checked. The aimed drops of release 2.1 rest on the
  same delays.
* The run with the saturated dropped count is not among the sign-off runs, so neither gate simulation nor the
  mutant draw sees it.
