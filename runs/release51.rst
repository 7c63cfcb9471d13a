Release 5.1: interface repairs
==============================

Release 5.1 (release commit edfbcb2, layout commit 8326d43) mends nine cases in which release 5.0's RTL broke the
interface note with legal input. All nine are RTL repairs, so the layout was built anew from synthesis in release
4.0's outline, macro places, pins and pin order, as release 5.0 was, and judged by the whole sign-off under both
configurations. No ECO was made, so no ECO script belongs to this release. The directed runs that show each case
are described in doc/verification.rst (Release 5.1).

What changed
------------

=====  ==========================================  ===============================================================
case   rule (interface note)                       repair
=====  ==========================================  ===============================================================
1      ADC streams: valid falling on both ports    rtl/stream_align.sv records each port's write pointer at the
       is the scan end, however short the gap      fall of valid and stops reading there, also when the next
                                                   scan's words follow after one ADC cycle; the scan end travels
                                                   with the frame information (bit 4) to the integrator, which
                                                   closes and disarms on it in place of a frame without samples
2      Integration: an integration with no slot    as case 1; a strobe in the frame of a scan end belongs to the
       sends nothing; Frame strobe                 scan that ends
3      Resets: frames that a port reset touches    rtl/frame_ctrl.sv marks with the alarm every frame in which a
       take their slots with the alarm             running realignment leaves a pair without samples, so no such
                                                   frame reads as a scan end
4      ADC streams: the data path takes every      before reading starts, both FIFOs are trimmed to 16 words
       pair from count 0                           together, by count, so the port that took word 0 first keeps it
5      Registers: values written by one request    rtl/tiadc_correct.sv registers each sub-ADC's gain beside its
       take effect together                        offset, and rtl/mismatch_est.sv takes a step's size with the
                                                   decision to step, so EST_STEP and EST_THRESHOLD act together
6      Speed grades: a whole-table read takes      the reply crossing of rtl/link_if.sv has four entries in place
       257 link cycles                             of two
7      Spectra: at a packet boundary a waiting     rtl/link_tx.sv takes a packet's first word only when the output
       spectrum goes first                         register can take it, so the next packet is chosen at the
                                                   boundary
8      Commands: a swap takes effect at an         rtl/sideband_sep.sv and rtl/power_integ.sv agree on the frame
       integration boundary, each frame with one   in which a swap acts: a strobe frame takes a pending swap as
       bank                                        its first bin reaches the separation, and a swap at once waits
                                                   while a frame that may open an integration is on its way to
                                                   the integrator
9      Link: a request answered 0x05 has no        rtl/link_rx.sv keeps the status of the core's reply as it
       effect                                      arrives, so a request that the core carried out keeps it
                                                   through a later core reset
=====  ==========================================  ===============================================================

No latency of the interface note's Latencies table moved, and the bench's latency include is unchanged. The new
registers are about 64 gain and 64 step flops in the correction and the estimators, 128 in the two new reply entries
behind two more register gates (24 register gates in all), and a few in the stream alignment and frame control.

The flow changed in one place. The global-route stage repairs the scan_en tree with its case analysis lifted
(flow/groute.tcl), because the timer shows a constant pin almost no slew: at the routed layout of run 75 it read
26.7 ps at the scan enables of the link's staging and settings registers, where sign-off read 324 ps against the
320 ps limit.

Runs
----

Every run was built at 909 ps (``GRADE_SDC = constraints/grade_1100.sdc``) in release 4.0's floorplan, from a
clean checkout with an empty build folder, and judged by the whole sign-off under the grade named.

======  ====================================  ============================================================
run     what                                  result
======  ====================================  ============================================================
75      sign-off of 938e98e, standard grade   FAIL: electrical, slew at 30 scan enables up to 324.1 ps
                                              against 320 ps at SS (u_link.u_cfg.settings[175] and its
                                              neighbours); the 28 other checks passed (setup +125.4 ps,
                                              hold +10.8 ps, power 99.96 mW). Own checks: the two chains of
                                              the memory branch held 1,130 and 1,129 flops against 1,070
76      sign-off of 8326d43, standard grade   SIGNOFF PASS, 29 passed; power 99.2 mW, setup +124.9 ps,
                                              hold +11.0 ps; every own check passed
77      sign-off of 8326d43, 1.1 GHz grade    SIGNOFF PASS, 29 passed; power 108.7 mW, setup +33.9 ps at
                                              909 ps, hold +11.0 ps
78, 79  release runs of 8326d43               SIGNOFF PASS under both configurations, 30 passed and
                                              the record 20 of 20 in each
======  ====================================  ============================================================

The run of 938e98e under the 1.1 GHz grade's configuration was stopped once run 75 had failed, and is not counted.

Run 75. The flow's timer reads a pin that a case analysis holds constant with almost no slew, so neither the repair
at placement nor the one at global route saw the scan_en tree as the sign-off does, which times it as a net like any
other:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 30 pins over; worst u_link.u_cfg.settings[175]$_DFFE_PP_/SE 0.3241 ns (at most 0.32)

In the routed database the timer gave 26.7 ps at that pin under the case analysis and 324.0 ps with it lifted, and
350 ps on the global route's estimate, where the repair had seen 38.6 ps. A BUFx2 drove 29 scan enables spread over
58 um. The global-route stage now lifts the case analysis of scan_en for its limit repair and sets it again after,
shift mode first and functional mode last, since the stage's later repairs and checks act in the mode that is
current (setting functional mode first left 67 ADC capture endpoints unconstrained in a trial). The repair inserted
two buffers, and the routed slew at that pin is 125.5 ps.

The chains: the two new entries of the reply crossing took the memory branch, which fills two chains alone, from
2,131 to 2,259 flops, so each of its chains held about 1,130 against the flow's 1,070 and the specification's 1,100.
The data path holds 11,121 flops and control 263, so the three branches of the core tree need 13 chains of 1,050
together, while any split by branch needs at least one chain of 1,112 or more. The flow now takes the core tree's
three branches as one sequence, data path, memories, control, cut into 13 chains of equal length, each branch cut
into stripes of its shares (flow/scan.tcl, ``order_sequence``). Two chains join two branches, each with one hop
between them. The longest chain holds 1,050 flops, and the scan hops need 509 hold buffers (release 5.0: 983).

Figures
-------

Release 5.0 from runs 71 and 72 on the layout of 74ec1e3, release 5.1 from runs 76 and 77 on the layout of
8326d43. Power rests on the macros' typical-only views.

====================================  ======================  ======================  ======================  ======================
figure                                5.0 standard            5.0 1.1 GHz             5.1 standard            5.1 1.1 GHz
====================================  ======================  ======================  ======================  ======================
setup func SS / TT / FF               +123.0 / +366.9 /       +32.0 / +275.9 /        +124.9 / +362.4 /       +33.9 / +271.4 /
                                      +418.4                  +327.4                  +419.2                  +328.2
setup shift SS / TT / FF (ns)         +6.369 / +6.476 /       the same                +6.380 / +6.479 /       the same
                                      +6.536                                          +6.533
hold func FF / TT / SS                +10.9 / +19.1 / +29.7   the same                +11.0 / +19.7 / +29.9   the same
power in the workload, TT (mW)        99.4                    108.9                   99.2                    108.7
of it the macros (mW)                 49.6                    54.3                    49.6                    54.3
standard cells at full load (mW)      50.4                    55.7                    50.3                    54.6
idle against full load                5.6%                    5.1%                    5.4%                    5.1%
static drop VDD / VSS                 1.68% / 1.30%           1.85% / 1.43%           1.58% / 1.39%           1.74% / 1.51%
hold buffers                          3,072 (239.3 um2)       the same                2,688 (216.6 um2)       the same
SLVT                                  7,453 (9.4%)            the same                9,598 (12.1%)           the same
skew, core_clk / scan_clk             65.8 / 71.9             the same                71.8 / 75.1             the same
insertion, core_clk / scan_clk        262.1 / 310.7           the same                256.2 / 290.8           the same
longest chain (flops)                 1,062                   the same                1,050                   the same
scan flops                            14,652                  the same                14,976                  the same
spare groups, reach                   83, 16.5 um             the same                83, 16.5 um             the same
wire length (um)                      416,537                 the same                420,200                 the same
placed cells                          78,878                  the same                79,076                  the same
cell area (um2)                       12,098.6                the same                12,168.8                the same
mutants caught, all / control         28/30, 16/20            27/30, 16/20            28/30, 15/20            27/30, 15/20
====================================  ======================  ======================  ======================  ======================

Hold buffers by class, read by ``make own-checks`` (scripts/hold_buffers.tcl) on the routed layout:

===============  =====  =====  ==================================================================================
class            5.0    5.1    where the change lies
===============  =====  =====  ==================================================================================
macro pin        807    801    the SRAM input pins, as in release 5.0; the target of 600 is still missed
scan chain       983    509    the chains stitched anew, the core tree's three branches in one sequence
one branch       641    360    the FFT's delay lines, placed anew
clock branches   190    535    shift mode: 262 from the link's configuration registers to the two correction
                               units, which now also register the gains, 58 in the integrator's banks, 98 in the
                               ADC write sides
crossing         257    294    shift mode: 158 on table writes from the request crossing to the weight banks, 61
                               within the spectrum crossing
port             75     102    29 from link_tx_tready, which now decides the first word of a packet in IDLE
gated leaves     119    87
total            3,072  2,688  1.78% of the standard-cell area (at most 10%)
===============  =====  =====  ==================================================================================

The classes were traced by start and end unit, not pair by pair.

Views
-----

``make handoff`` built the views of both grades in the release checkout. Release 5.0's views of both grades were
built from its layout commit by ``make release50-views``, in a tree whose final.def has release 5.0's recorded
digest, and scripts/compare_views.py read them against release 5.1's, as ``make compare-views-50`` does:

.. code-block:: text

   abstract: 246 pins, outline 202.878 x 135.27 um, 0 differences from build/release50/src/build/handoff/dbe_slice
   liberty func SS: 454 arcs against 454, 0 differences
   liberty shift SS: 474 arcs against 474, 0 differences
   port timing SS: 928 arcs, 720 moving by more than 10 ps, largest change -156.91 ps (scan_out[13] rising_edge from scan_clk, shift, cell_fall)
   port timing TT: 928 arcs, 635 moving by more than 10 ps, largest change -117.67 ps (scan_out[13] rising_edge from scan_clk, shift, cell_fall)
   port timing FF: 928 arcs, 535 moving by more than 10 ps, largest change -92.64 ps (scan_out[13] rising_edge from scan_clk, shift, cell_rise)
   view comparison: pins, outline and timing arcs as in build/release50/src/build/handoff/dbe_slice: PASS

The 1.1 GHz grade gives the same lines, and ``make compare-grades`` passes. The abstract and the arcs equal release
5.0's. The port figures that move by more than 10 ps at SS, by group:

================================  ======  ======================  ==================================================
group                             arcs    change at SS            cause
================================  ======  ======================  ==================================================
link_tx_tdata clock-to-output     206     -105 to +95 ps          output registers placed anew
adca and adcb data and valid      200     -69 to +74 ps           capture flops placed anew and the ADC trees rebuilt
link_rx_tdata setup and hold      183     -66 to +70 ps           input slots placed anew beside the east pins
scan_in, scan_out                 92      -157 to +124 ps         chains stitched anew, the core tree's in one
                                                                  sequence
link_tx_tready setup and hold     4       +26 to +34 ps           tready now also decides, in IDLE, whether the
                                                                  first word of a packet is taken
other ports and clocks            35      -94 to +93 ps           link handshakes, resets, strobe and clock periods
                                                                  on the rebuilt trees
================================  ======  ======================  ==================================================

Open
----

* A chain of scans that each follow the last after 1 or 2 ADC cycles of valid low overflows the FIFO on legal
  input. Reading stops at each scan end and restarts about 3 words later, and the next scan keeps all its words, so
  the fill at each restart grows by 2 words a scan with gaps of 1 ADC cycle and by 1 with gaps of 2 (a probe bench
  of 20 scans of 300 words each, not committed). The overflow alarm (STATUS bit 8) first rises in the 6th or 7th
  scan of such a chain with gaps of 1 and the 11th or 12th with gaps of 2, and the FIFOs are realigned within that
  scan. With gaps of 3 ADC cycles or more the fill stays at 16. The interface note states that a scan end raises no
  alarm however short the gap. Reading must continue across a short gap with no more empty slots than the gap
  itself, which this release does not do.
* The SRAM input pins carry 801 hold buffers against release 5.0's target of 600 (release 5.0: 807). Nothing was
  tried on them in this release.
* The clock-branch, crossing and port classes of hold buffers grew (table above). They were traced by unit, not
  pair by pair, and the total fell by 384.
* A reply that the core writes into the reply crossing within about a link cycle before its reset flag rises can be
  flushed before the link side sees it. That request is then answered 0x05 although the core carried it out: a
  weight write, which the interface note's exception covers, or a capture start, which it does not. No directed run
  reaches this window.
* Mutant 101 of the standard grade's draw (rtl/stream_align.sv:335, ``ending[1]`` stuck at 0 in the read pointer's
  condition) survives the locked bench. The interface case ``gap_scan_phase`` catches it at both periods, in 20 of
  its 560 checks, all of them STATUS alarm bits after a scan of 10 words followed by a gap of one ADC cycle. No
  sweep of phases and gaps between two long scans reaches it.
* Mutants 95 and 96 were proved equivalent by the command: the reset of ``core_replied`` and the clear of ``core``
  in link_rx's DATA state on ``core_lost`` change nothing that the design's outputs show. Both stand in the RTL.
* scan_clk's skew in shift is 75.1 ps against the limit of 80 ps (release 5.0: 71.9 ps).
* SLVT rose from 7,453 to 9,598 cells (12.1%), within release 5.0's bound of 16,195.
* The interface cases leave out the realignment after an overflow from a fast ADC clock, check the estimators' start
  only through the capture, and place the swap window of ``swap_at_strobe`` from the clear's latency with 16 cycles
  of margin (doc/verification.rst, Release 5.1).
