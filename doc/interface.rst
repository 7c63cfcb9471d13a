dbe_slice interface
===================

``dbe_slice`` is one slice of the sideband-separating back end. It takes two IF streams from two-way interleaved 8-bit
ADCs at 2 GS/s, and sends upper- and lower-sideband power spectra and register read data over a 64-bit AXI4-Stream
link. This note specifies what is seen at its ports and registers. The arithmetic of the data path is in the plan
(doc/plan.rst).

Ports
-----

===============  ======  =====  ==========  ===================================================================
port             dir     width  clock       function
===============  ======  =====  ==========  ===================================================================
adca_clk         in      1                  forwarded by the IF-A ADC, 500 MHz
adca_rst_n       in      1      async       IF-A receive reset, active low
adca_valid       in      1      adca_clk    the word on adca_data holds four samples
adca_data        in      32     adca_clk    four samples, sample 0 (earliest) in bits 7:0
adcb_clk         in      1                  forwarded by the IF-B ADC, 500 MHz
adcb_rst_n       in      1      async       IF-B receive reset, active low
adcb_valid       in      1      adcb_clk    as adca_valid
adcb_data        in      32     adcb_clk    as adca_data
link_clk         in      1                  156.25 MHz from the 10G MAC
link_rst_n       in      1      async       link reset, active low
link_rx_tdata    in      64     link_clk    inbound packets
link_rx_tvalid   in      1      link_clk
link_rx_tlast    in      1      link_clk    last word of a packet
link_rx_tready   out     1      link_clk
link_tx_tdata    out     64     link_clk    spectra and responses
link_tx_tvalid   out     1      link_clk
link_tx_tlast    out     1      link_clk
link_tx_tready   in      1      link_clk
core_clk         in      1                  1.0 GHz core clock
core_rst_n       in      1      async       core reset, active low
frame_strobe     in      1      core_clk    starts a frame and an integration
scan_clk         in      1                  100 MHz shift clock
scan_mode        in      1      static      1 in scan shift: every clock tree runs from scan_clk
scan_en          in      1      static      1 in scan shift: flops shift, clock gates open
scan_in          in      16     scan_clk    chain inputs
scan_out         out     16     scan_clk    chain outputs
===============  ======  =====  ==========  ===================================================================

Functional mode holds ``scan_mode`` and ``scan_en`` at 0. Resets are asserted asynchronously and released
synchronously inside the slice. Every reset must be held for at least four cycles of its own clock with the clock
running.

ADC streams
-----------

Samples are 8-bit two's complement. Each ADC word carries samples ``4w .. 4w+3`` of its IF in bits ``[8i+7:8i]``,
``i = 0 .. 3``. Even samples come from sub-ADC 0 and odd samples from sub-ADC 1.

* ``adca_clk``, ``adcb_clk`` and ``core_clk`` must be frequency-locked to one reference. Their phases are unknown
  and may differ. The slice has no rate margin: it takes exactly two samples per IF in each core cycle.
* Both ADCs raise valid together at the start of a scan and drop it together at the end. Valid stays high for the
  whole scan. A word count restarts at each rising edge of valid and travels with each word, so that the two streams
  can be paired word by word.
* Data and valid change 0.2 to 0.9 ns after the rising edge of the forwarded clock at the pin.

Reading starts once both FIFOs hold 16 words, so the nominal delay through the FIFO is 16 words (32 ns). From then on
the data path takes one pair per IF each cycle. An overflow, an underflow or a pair of words whose counts differ
raises an alarm (STATUS bits 8 to 10), marks the frames it touches, and the slice realigns the two FIFOs by their
counts. While a realignment runs the data path takes zero samples. When valid falls on both ports the FIFOs drain
and the data path takes zero samples from then on. This is the scan end and raises no alarm, however short the time
that valid stays low. A scan that starts a few ADC cycles after another keeps all its words: reading goes on into it
once both FIFOs hold 16 of its words, so its delay through the FIFO is the same. A scan of fewer than 24 words can
end before reading starts. It is then not read at all, and its words are neither paired nor added to another scan's.

Frame strobe
------------

``frame_strobe`` is sampled on ``core_clk`` and acts on a rising edge (a strobe is high for one or more cycles). The
pair that enters the data path 3 cycles after the capturing edge is the first pair of a new frame, so a frame starts
within 4 core cycles of the pin. A frame is 256 cycles, 512 samples per IF. Frames follow each other without gaps
while the data path runs. A strobe in mid-frame cuts the current frame, which is discarded, and the frames ahead of
it complete. A strobe starts a new integration in every state:

* While data flows, the strobe's frame is the first of the new integration.
* While the slice is idle or the FIFOs are filling, the data path starts at once and takes zero samples until both
  FIFOs are ready. Frames count from the strobe. The integration begins with the first frame made entirely of
  samples, or with an earlier frame that an alarm touched. A strobe with no data keeps the data path running for
  four frames only. Frames are counted only while the data path runs, which it also does while a request to the
  core is handled. When the data comes later than that, the frame stamps therefore count the four frames, the frames
  of such requests and then the frames since the data path woke again. When the data path wakes, its frames go on
  from where they stopped.
* Before the first strobe after a core reset, and after a scan end, the data path runs but integrates nothing.

A strobe that is already high when the core reset ends is not taken, so a strobe must rise at least two cycles
after the release. When the strobe's first pair holds no sample, the sample stamp is 0. A strobe captured before
valid falls on both ports belongs to the scan that ends. One captured after the scan's last sample has entered the
data path opens an integration for the next scan, and between the two either may happen.

Frames with zero samples are not integrated. After the data stops, the data path runs on for the frame in which the
data stopped and three more frames, which carries the last complete frame into the integration, then its clock stops.
When a scan starts during these flush frames, samples replace the zeros as soon as both FIFOs hold 16 words, and
the frame in which they start is not integrated.

Integration
-----------

An integration adds the power of each bin over ``N`` frames, where ``N`` is INTEG_LENGTH (at least 8). Each frame
with samples takes one slot. A frame touched by an alarm takes its slot but is not added, and the spectrum carries the
alarm flag. The integration closes when it holds ``N`` slots, and the next one starts with the next frame. It also
closes early, with the short flag, when a strobe arrives or when the data stops, if it holds at least one slot. A
spectrum then holds the frames added so far. A frame without samples that is touched by an alarm (a realignment)
takes a slot like any alarm frame. When the data stops in a frame that an alarm touched, that frame may or may not
take its slot. An integration that holds no slot sends nothing. Powers are shifted right by POWER_SHIFT with rounding
before they are added, and each 32-bit accumulator saturates (the clipped flag).

INTEG_LENGTH and POWER_SHIFT are taken when an integration opens, with its first slot at the integrator, so a change
acts from the next integration. Boundaries are counted where the frames reach the integrator, about 570 cycles after
they enter the data path.

A spectrum takes 258 link cycles (1.65 us), which is 6.5 frames at the standard grade, so an integration of 8 or
more frames is sent before the next one closes while the link takes data. An integration that closes while the
previous spectrum is still being sent is dropped. The drop is counted, and the frame stamps of the spectra show the
gap. A short integration that closes within 6.5 frames of the previous close (7.1 frames at the 1.1 GHz grade, Speed
grades) is dropped in the same way. A spectrum cut by a link reset is not counted as dropped. A dropped integration
does not swap the banks, so the next one reuses its bank and its first frame overwrites it. The sample stamp is
taken when the strobe's frame reaches the integrator, about two frames after the strobe, so of two strobes closer
than that both integrations carry the later stamp.

Speed grades
~~~~~~~~~~~~

The slice is sold at two speed grades. The core counts in core cycles, so a frame is 256 core cycles at both, while
the link runs at 156.25 MHz at both, so that a spectrum takes more frames at the faster grade:

==============  ========  ===========  ========  ================================
grade           core_clk  ADC clocks   frame     spectrum on the link (258 words)
==============  ========  ===========  ========  ================================
standard        1.0 ns    2.0 ns       256 ns    6.45 frames
1.1 GHz         0.909 ns  1.818 ns     233 ns    7.10 frames
==============  ========  ===========  ========  ================================

An integration is dropped when it closes before the readout of the last spectrum sent has ended, which is when the
last word of that spectrum enters the crossing to the link. With the link taking every word, the readout ends
within the following number of core cycles of the close that sent it (its exact end depends on the phase of the
two clocks):

==============  ==========================  ==============================  ============================
grade           readout after a full close  closes at frame boundaries      short integration at a scan
                                            dropped, sent                   end after a full close
==============  ==========================  ==============================  ============================
standard        1,642 to 1,648 cycles       up to 6 frames, from 7 frames   sent with 7 frames
1.1 GHz         1,805 to 1,812 cycles       up to 7 frames, from 8 frames   always dropped
==============  ==========================  ==============================  ============================

A short integration at a scan end holds at most 7 frames and closes at most 7 frames after a full close, so at the
1.1 GHz grade with INTEG_LENGTH 8 it is never sent. A strobe in mid-frame 7 frames into an integration closes it
7.5 frames after the last close, and it is sent at both grades.

Responses wait behind a spectrum that is being sent. The link cycles that an integration of ``N`` frames leaves
between two spectra are:

======  ===========  ===========
N       standard     1.1 GHz
======  ===========  ===========
8       62           33
12      222          178
16      382          323
24      702          614
======  ===========  ===========

A read of a whole table takes 257 link cycles and fits between two spectra from N = 13 at the standard grade and
from N = 15 at the 1.1 GHz grade. Otherwise it delays the next spectrum, and integrations may then be dropped.

Latencies
~~~~~~~~~

The latencies below belong to the implementation and are not promised at the ports. The testbench aims some of
its cases at them, and they are written from the RTL into an include of the bench's own (Verification, Speed
grades), so that a pipeline stage that moves one moves the bench with it. An event is counted at the edge at which
a register takes it. A crossing adds the step to the first edge of the other clock that follows.

=========================  =======================  ===============================================================
event                      cycles                   from
=========================  =======================  ===============================================================
frame start at the         550 core                 the frame's first pair entering the data path, 3 cycles after
integrator                                          the strobe's capturing edge; a short close and a drop come here
full close                 549 core                 the first pair of the frame after the integration's last
header formed              5 core, 4 core           a full close, a short close (STATUS bit 11 is set here)
readout end                251 link, then 2 core    the transfer of the spectrum's header at link_tx, while the
                                                    link takes every word
clear of the alarms        4 link, then 4 core      the link edge at which a one-word COMMAND write is offered
STATUS sampled by a read   1 core, 4 link, 4 core   the clear of the write ahead of it, with the link free (32
offered behind the write                            cycles in the bench's cases at 1.0 GHz, 35 at 1.1 GHz)
=========================  =======================  ===============================================================

Link
----

Both directions are AXI4-Stream with 64-bit words and no tkeep. Every word carries eight valid bytes. A packet ends
with tlast. Fields below are given as bit ranges of a 64-bit word.

Requests (link_rx)
~~~~~~~~~~~~~~~~~~

Header word:

=======  =======  ===============================================================
bits     field    meaning
=======  =======  ===============================================================
63:56    opcode   0x01 write, 0x02 read
55:48    tag      returned in the response
47:41    --       0
40:32    count    number of words to write or read, 1 to 256
31:0     address  word address of the first word
=======  =======  ===============================================================

A write request is the header and ``count`` data words, with tlast on the last one. A read request is the header
alone, with tlast. Consecutive words go to consecutive addresses. Every request gets exactly one response, in
request order.

Responses (link_tx)
~~~~~~~~~~~~~~~~~~~

Header word: bits 63:56 type (0x81 write response, 0x82 read response), 55:48 tag, 47:40 status, 39:32 zero,
31:0 address as requested. A write response is the header alone. A read response with status 0 is the
header and ``count`` data words. Any other read response is the header alone.

======  =============  ==================================================================================
status  name           cause
======  =============  ==================================================================================
0x00    ok
0x01    opcode         unknown opcode; the packet is discarded up to tlast
0x02    length         count of 0 or over 256, tlast before or after the expected word
0x03    address        an address outside the map, or a range that leaves its window
0x04    busy           the resource is in use: a weight write while a swap is pending, a capture buffer
                       access while a capture runs
0x05    not ready      a core resource while the core is in reset or its reset has not yet been seen
======  =============  ==================================================================================

A request with an error has no effect, with one exception: a weight write whose packet turns out too short or too
long, or that a core or link reset meets before its response, may have written the words before the fault, because
the slice does not hold a whole table until tlast. A write whose status is ok writes all its words. A malformed
packet is discarded up to and including the word with tlast, then the next word is a header. When a request has
several faults, the status is the first of opcode, length, address, not ready and busy. A response to an unknown
opcode has the type ``0x80`` plus the low seven bits of the opcode. A write to a capture window is an address error.
A request to the register window that includes STATUS, COMMAND or COEF is handled by the core as a whole.

Spectra (link_tx)
~~~~~~~~~~~~~~~~~

A spectrum is two header words and 256 data words, with tlast on the last.

=======  ========  =====================================================================================
word     bits      field
=======  ========  =====================================================================================
0        63:56     type 0x90
0        55:48     flags: bit 0 alarm, bit 1 short, bit 2 clipped, bit 3 overflow
0        47:40     POWER_SHIFT used
0        39:32     0
0        31:0      frames added
1        63:32     frame stamp: index of the integration's first frame, counted from the strobe's frame as 0
1        31:16     sample stamp: pair count of the strobe's first pair
1        15:0      integrations dropped since the last spectrum, saturating at 65535
2 + k    31:0      USB power of bin k, k = 0 .. 255
2 + k    63:32     LSB power of bin k
=======  ========  =====================================================================================

=====  ========  ===========================================================================================
bit    flag      set when
=====  ========  ===========================================================================================
0      alarm     a frame of the integration was touched by an alarm and not added
1      short     the integration closed early, at a strobe or at the scan end
2      clipped   an accumulator saturated
3      overflow  a frame that the integration added saturated ahead of the integrator: a corrected sample of
                 either IF, a twiddle product or halving butterfly of the FFT, or a separation sum
=====  ========  ===========================================================================================

The overflow flag leaves the bins as they are computed. It counts the first frame of an integration as any
other, and never a frame that was not added.

The pair count numbers the sample pairs of a stream from the last rising edge of valid: pair ``2w + h`` is half
``h`` of word ``w``, modulo 2^15. A spectrum with no frame added carries zero bins. Packets never interleave.
At a packet boundary a waiting spectrum goes before a waiting response.

Address map
-----------

All addresses are 64-bit word addresses. Registers use bits 31:0 of the data word; bits 63:32 read as 0 and are
ignored on write.

===================  ============  ================================================================
address              window        access
===================  ============  ================================================================
0x0000 to 0x000F     registers     below; unused addresses read 0 and ignore writes
0x1000 to 0x10FF     weights       shadow bank, read and write
0x2000 to 0x20FF     capture A     IF-A raw capture, read only
0x2100 to 0x21FF     capture B     IF-B raw capture, read only
===================  ============  ================================================================

Registers
~~~~~~~~~

=======  ==============  ===========  ===========  ==================================================================
address  name            access       reset        bits
=======  ==============  ===========  ===========  ==================================================================
0x0      ID              RO           0xDBE50100   design identifier
0x1      STATUS          RO                        0 streams aligned, 1 data path running, 2 swap pending,
                                                   3 capture busy, 4 integrating, 8 overflow, 9 underflow,
                                                   10 count mismatch, 11 overflow seen, 12 integration dropped
                                                   (8 to 12 sticky)
0x2      COMMAND         WO, reads 0               write 1: 0 swap weight banks, 1 start capture, 2 clear alarms
0x3      INTEG_LENGTH    RW           1024         23:0 frames per integration; values below 8 act as 8
0x4      POWER_SHIFT     RW           0            4:0 right shift of each power term
0x5      GAIN_A          RW           0x40004000   15:0 sub-ADC 0, 31:16 sub-ADC 1, unsigned Q2.14
0x6      OFFSET_A        RW           0            11:0 sub-ADC 0, 27:16 sub-ADC 1, signed, 1/16 LSB
0x7      GAIN_B          RW           0x40004000   as GAIN_A, for IF-B
0x8      OFFSET_B        RW           0            as OFFSET_A, for IF-B
0x9      EST_CONTROL     RW           0xF          0 A bandwidth, 1 A skew, 2 B bandwidth, 3 B skew estimator on
0xA      EST_STEP        RW           1            15:0 coefficient step
0xB      EST_THRESHOLD   RW           0x01000000   31:0 integral threshold
0xC      COEF_A          RW           0            15:0 bandwidth, 31:16 skew coefficient of IF-A, signed
0xD      COEF_B          RW           0            as COEF_A, for IF-B
=======  ==============  ===========  ===========  ==================================================================

Registers 0x3 to 0xB live in the link domain. A write takes effect in the core within 16 core cycles of its write
response, and all values written by one request take effect together. STATUS, COMMAND, COEF_A and COEF_B are core
resources, reached through the core like the tables: they return status 0x05 while the core is in reset. A COEF read
returns the live coefficients. A COEF write loads both coefficients of the IF, and a step due in the same cycle is
lost (the integral is still cleared). A request that writes both COEF registers loads IF-A one cycle before IF-B.
STATUS bit 4 is set from an integration's first slot until the scan ends.

STATUS bit 11 exists from release 1.1 on and reads 0 in release 1.0. It is set in the core cycle in which the
slice forms the header of a spectrum with the overflow flag (flags bit 3). The header is formed when the integration
closes, before the spectrum is read out to the link, so a host can see bit 11 up to one spectrum time (about 1.7 us)
before the flagged spectrum has arrived. An integration that is dropped forms no header and sets nothing. The bit
holds until the alarms are cleared or the core is reset.

STATUS bit 12 exists from release 2.1 on and reads 0 in release 2.0 and earlier. It is set in the core cycle in
which an integration closes while the readout of the spectrum before it still runs, that is for every integration
that the dropped count of the next header counts. It is also set once that count has saturated at 65535. The drop
may lie several spectrum times before the header that counts it, so a host can see bit 12 well before that header
arrives. A spectrum sent sets nothing. The bit holds until the alarms are cleared or the core is reset.

Commands
~~~~~~~~

A command acts in the core after every earlier request and before its own response is sent.

* Swap: if no integration is running (STATUS bit 4 clear), the banks swap at once, or within 8 cycles while a frame
  passes from the separation to the integrator. When that frame opens an integration, the swap is pending and
  takes effect at that integration's first boundary. Otherwise the swap is pending
  (STATUS bit 2) and takes effect at the next integration boundary, which is an integration closing or a strobe. A
  command that arrives within 8 cycles of a boundary may take effect at the following one. While a swap is pending,
  a weight write writes nothing, whatever its status, and a second swap command changes nothing.
* Start capture: the two capture buffers take the next 1,024 pairs with samples of each IF, starting at a word
  boundary of the data path (a pair count that is a multiple of 4). Capture word ``w`` holds samples
  ``8w .. 8w+7`` in bits ``[8i+7:8i]``. Pairs without samples are skipped. While a capture runs (STATUS bit 3),
  capture reads return busy and another start changes nothing.
* Clear alarms: clears STATUS bits 8 to 12 (8 to 11 in releases 1.1 and 2.0, 8 to 10 in release 1.0). An alarm, a
  header formed with the overflow flag or a dropped integration in the same cycle as the clear wins.

Tables
~~~~~~

Weight word ``k`` holds the weights of bin ``k``: bits 15:0 ``Re Wu``, 31:16 ``Im Wu``, 47:32 ``Re Wl``, 63:48
``Im Wl``, each signed Q2.14. Writes and reads of the weight window reach the shadow bank only. The active bank is not
addressable, so a table read never disturbs the data path. After a swap the window shows the bank that was active.
Weights are unknown after power-up and not changed by a reset. A core reset makes bank 0 active, so the window
then reaches bank 1.

Requests that meet
~~~~~~~~~~~~~~~~~~

=========================================  ======================================================================
case                                       outcome
=========================================  ======================================================================
spectrum and read response on link_tx      packets never interleave; at a boundary the spectrum goes first
weight write and swap                      in request order; writes after a pending swap return busy
weight read and pending swap               the read may return words of both banks
capture read and capture                   the read returns busy while the capture runs
COEF write and estimator step              the write wins; the step of that cycle is lost
read of the active weight bank             not possible; the window maps to the shadow bank
two writes of one register                 in request order
access while the logic behind is in reset  link reset: tready is low and no word is taken; core reset: core
                                           resources return 0x05, link registers answer normally
=========================================  ======================================================================

Resets
------

Each reset acts on its own domain. The other side of each crossing sees it through a synchronized flag and flushes
what crosses.

* ``core_rst_n``: the data path, frame control, estimators (coefficients to 0), integrations, swap and capture state
  are reset, and both FIFOs are emptied. Core resources answer 0x05 until the link side has seen the release, which
  takes a few link cycles. A spectrum or read response being sent is completed at its normal length, with zero words
  in place of those that had not yet crossed to the link side. A spectrum that has not started on the link is lost.
  A request that the reset meets and that is answered ok may have acted before the reset, and the reset's own effects
  then follow it. The link registers are kept, and the core takes their values again when its reset ends. Integration
  waits for a strobe.
* ``adca_rst_n`` or ``adcb_rst_n``: that port's write side is reset and its FIFO emptied. Its captured valid, the
  edge detector and the word count are not reset, so the two counts stay paired through the reset and the core
  realigns the FIFOs by count once the port writes again. Words that arrive during the reset are lost, and the
  frames they touch carry the alarm flag. The write side then stays closed while it agrees with the core that the
  FIFO is empty, and opens again at the latest 100 ns after the assertion or 30 ns after the release, whichever is
  later. Words that arrive while it is closed are lost too. With no data flowing, a port reset runs the data path
  through the frame in which the write side opens again, and three frames more.
* ``link_rst_n``: the registers return to their reset values, a packet in either direction is cut, and responses
  waiting in the core are dropped. A request whose response is dropped may have acted. The core takes the reset
  values within a link cycle and three core cycles of the assertion. A spectrum being read out in the core is
  dropped, and with it the count of the drops before it. ``link_rx_tready`` and ``link_tx_tvalid`` are low from the
  assertion until two link cycles after the release. A request to the core in the first link cycle in which
  ``link_rx_tready`` is high again may be answered 0x05.

Clocks and idle
---------------

The slice gates its clocks near their roots. In idle (ADC valid low, link quiet) only the frame control, the ADC
capture flops and the link input stage are clocked. An ADC's write side wakes on its captured valid, the data path on
the ADC activity flag, a strobe or a request to the core, the memories on a link access or a spectrum readout, and
the link logic on an inbound word or an outbound packet. The first inbound word after idle may see tready low for a
few cycles.
