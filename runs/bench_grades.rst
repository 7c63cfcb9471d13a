The bench at both speed grades
==============================

The sign-off bench check passes the core period to every run, 1.0 ns at the standard grade and 0.909 ns at the
1.1 GHz grade, with link_clk at 6.4 ns at both. On the sources of 6793082, ``signoff run
signoff/dbe_slice_1100.toml --only design,bench`` failed 10 of the 12 runs at 0.909 ns while all 12 passed at
1.0 ns. The failures were repeated in Verilator from the bench alone (build as tests/test_flag_faults.py does,
``+period_ns=0.909``), with the same lines. None of them is a fault of the design. Each comes from one of four
assumptions of the bench:

A. The core clock was not 0.909 ns. The bench toggled core_clk every ``core_period / 2``, which the simulator rounds
   to 0.455 ns at its 1 ps step, so core_clk ran at 0.910 ns while both ADC clocks ran at exactly 1.818 ns. The
   core took 0.11% fewer pairs than the ADCs delivered, so the FIFOs filled by a word every 900 words and overflowed
   in long scans, and every pair count that the bench worked out from a time drifted by one pair every 900 cycles.
   A test bench of one clock gave 910.000 ns for 1,000 periods. The sign-off check accepts this (within 1%).
B. The drop window was fixed at 7 frames (``SEND_FRAMES``). A spectrum takes 258 link cycles, 6.45 frames at
   1.0 GHz but 7.1 frames at 1.1 GHz, so a short integration that closes 7 frames after a full close is dropped
   there. The bench waited for its spectrum.
C. The aimed clears and drops assumed that the two clocks meet the same way every 32 ns and refused other periods.
   At 0.909 ns and 6.4 ns they meet the same way only every 5.8 us.
D. The swap case of ``swap_coef`` makes five link requests while 8-frame integrations run. An 8-frame integration
   leaves 62 link cycles between two spectra for responses at 1.0 GHz and 33 at 1.1 GHz, which is too little.

Runs at 0.909 ns
----------------

The first failing line is that of the sign-off log of 6793082. The later lines are those that the run reached
once the earlier causes were mended, in the order A, B, C.

.. list-table::
   :header-rows: 1
   :widths: 11 39 25 25

   * - run
     - failing line
     - cause
     - fix
   * - workload
     - ``[18835.900 ns] ERROR no spectrum within 6000 ns``, waiting for the 7-frame short spectrum
     - B
     - the short close is judged by the drop window; at 1.1 GHz the bench expects no spectrum, bit 12 set and
       bit 11 as after the last full spectrum
   * - reset_core
     - ``[26490.300 ns] ERROR no spectrum within 5400 ns`` at the 7-frame scan end, then ``core reset, next scan,
       first integration: 0 integrations dropped, 1 expected``
     - B, and the core reset clears the count of the dropped scan end
     - drop window; the bench clears its count of due drops at the core reset
   * - reset_adc
     - ``[22695.100 ns] ERROR no spectrum within 8000 ns``, after an alarm spectrum (frame stamp 16) that came
       before any ADC reset
     - A (FIFO overflow), then B
     - exact clock, drop window
   * - reset_link
     - ``[16435.900 ns] ERROR link reset, after the strobe: sample stamp 10259, a pair count of 30 modulo 32
       expected``
     - A, then B
     - exact clock, drop window
   * - clock_slip
     - ``[17107.900 ns] ERROR no spectrum within 8000 ns`` in the 1% fast step, where the core's extra 0.11% added
       to the ADCs' lead
     - A, then B
     - exact clock, drop window
   * - scan_end
     - ``[16160.700 ns] ERROR no spectrum within 5400 ns``, waiting for the 7-frame short spectrum after the cut
     - B
     - drop window
   * - saturation
     - ``[62381.956 ns] ERROR full scale at alignment 23, integration cut by a strobe: sample stamp 6193, 6199
       expected``, and the refusal of the aimed clears behind it
     - A, then B and C
     - exact clock, drop window, aim from both clocks' edges
   * - link_errors
     - ``[20167.100 ns] ERROR sample stamp 7474 outside 7477 .. 7496``, then ``no spectrum within 12000 ns`` under
       back-pressure
     - A
     - exact clock
   * - strobe
     - ``[13063.100 ns] ERROR strobe in mid-frame: sample stamp 6038, a pair count of 29 modulo 32 expected``, and
       the refusal of the aimed drops behind it
     - A, then B and C
     - exact clock, drop window, aim from both clocks' edges
   * - swap_coef
     - ``[19213.500 ns] ERROR coefficients cleared: sample stamp 10260, a pair count of 31 modulo 32 expected``, then
       ``the settings write was answered too close to the end of the integration it was made in`` and a second
       swap that took effect
     - A, then D
     - exact clock; at 1.1 GHz the swap case runs on 16-frame integrations
   * - idle, tables
     - passed
     -
     -

The drops that the 1.1 GHz grade really makes are expected: every short integration that closes 7 frames after a
full close (18 in the twelve runs), and no other close that the standard grade sends. Cuts of 7 frames by a strobe
in mid-frame close 7.5 frames after the full close and are sent at both grades.

What the bench does now
-----------------------

* core_clk has a period of whole picoseconds, split into a low phase of 455 ps and a high phase of 454 ps at
  0.909 ns. The sign-off check reads 0.909 ns for core_clk and 1.818 and 1.819 ns for the ADC clocks.
* Drop window. A close is sent when it comes after the end of the readout of the last spectrum sent. The readout
  ends ``SPECTRUM_END_CORE`` core edges after the first core edge that follows the link edge
  ``SPECTRUM_FREE_LINK`` link cycles after the header's transfer, which the bench has seen. A close within two
  cycles of that edge fails the run as undecided.
* Aim. The clear of a COMMAND write offered at link edge L acts at the core edge ``CLEAR_CORE_CYCLES`` after the
  first core edge that follows L plus ``CLEAR_LINK_CYCLES`` link cycles, and a STATUS read behind it samples at the
  core edge ``READ_CORE_CYCLES`` after the first core edge that follows the first link edge after the reply plus
  ``READ_LINK_CYCLES`` link cycles. The bench takes the first link edge whose crossings lie at least 50 ps from an
  edge of the other clock and places the strobe from it. At 1.0 ns the read delay is 32 cycles as before, at
  0.909 ns it was 35 cycles in each of the four aimed cases.
* The latencies come from tests/cases/latency/latency.svh, which scripts/bench_latency.py writes from rtl/.

The latencies were checked once against the RTL with a probe bound into the bench, outside the repository, which
printed the frame starts at the integrator, the closes, markers, readout start and end, clears and STATUS samples.
At 1.0 ns it gave the edges that the bench computes (for example a readout that ends at 59,561.5 ns for a header
transfer at 57,952.7 ns, 251 link cycles and 2.5 core cycles later). At 0.909 ns the readout after a full close at
5,554.445 ns ended at 7,197.008 ns, as computed, and a short close 7 frames after the last one (1,792 cycles) came
12 cycles before the end of that readout. The probe is not kept.

Function checks on the head
---------------------------

On the merged head (117e8c6, the same sources as 91228d3), each grade's configuration was run with the lock, the
design and the bench, one after the other on 4 threads beside two gate simulations:

.. code-block:: text

   signoff run signoff/dbe_slice.toml --only lock,design,bench -j 4 --out build/signoff/std_db
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  bench        19 of 19 items passed, 81 s
   figures: bench_workload_start_ns=3211 bench_workload_end_ns=11988 bench_cycles_per_frame=256 ...

   signoff run signoff/dbe_slice_1100.toml --only lock,design,bench -j 4 --out build/signoff/g1100_db
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  bench        19 of 19 items passed, 116 s
   figures: bench_workload_start_ns=3191 bench_workload_end_ns=11175 bench_cycles_per_frame=256 ...

The twelve runs took 16.5 s of wall time together at 1.0 ns and 19.6 s at 0.909 ns, by the simulator's own line at
the end of each run log, against the check's 40 s. The workload gives 256 cycles per frame at both grades.

Gate simulation at both grades
------------------------------

The sign-off gate simulation ran the bench of 117e8c6 on the netlists of the two builds of the placement record
(Placement at the 1.1 GHz grade), each grade on the layout built for it: the synthesized and the final netlist,
each from three random starts and from all ones. The configuration names build/flow, so each ran in a work tree of
117e8c6 whose build folder held a link to that build:

.. code-block:: text

   signoff run signoff/dbe_slice_1100.toml --only gatesim -j 4 --out build/signoff/gatesim   (flow_1100)
   PASS  gatesim      24 of 24 items passed, 871 s

   signoff run signoff/dbe_slice.toml --only gatesim -j 4 --out build/signoff/gatesim        (flow_1000)
   PASS  gatesim      24 of 24 items passed, 886 s

The saturated dropped-count run was seen to fail once: with the fault no_set of tests/cases/drop_faults applied to a
copy of 117e8c6, ``make drop-count PERIODS=0.909`` ended with ``ERROR a drop at the saturated count, after the
clear: STATUS bit 12 is 0, 1 expected`` at 15.26 ms and ``drop count: FAIL``.
