dbe_slice plan
==============

``dbe_slice`` is one slice of the sideband-separating digital back end of a wideband submillimeter receiver. The
back-end chip carries four slices, one per 1 GHz IF sub-band. A slice takes the two IF outputs of a
sideband-separating mixer, each digitized by a two-way interleaved 8-bit ADC at 2 GS/s, corrects the interleave
errors of both ADCs, transforms the two IFs with one 512-point complex FFT, separates the upper and lower sidebands
bin by bin, and integrates their power. Spectra and register traffic use a 64-bit AXI4-Stream link. The block is
implemented flat in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with 16 SRAM macros.

What is seen at the ports and registers is specified in the interface note (doc/interface.rst). This plan covers the
structure, the arithmetic, the clocks and the floorplan.

Data path
---------

The core runs at one sample pair per IF per cycle, which is the ADC rate (2 GS/s = 2 x 1 GHz). A frame is 512
samples per IF, so 256 core cycles, and every unit takes one bin or one pair each cycle.

===================  =============  ====================================================================
unit                 module         function
===================  =============  ====================================================================
ADC receive x2       adc_rx         capture flops at the pins, FIFO write side, word count
stream alignment     stream_align   FIFO read side, pairing by count, alarms, realignment, scan ends
frame control        frame_ctrl     strobe, frames and their tags, flush, clock gate enables
correction x2        tiadc_correct  gain and offset, sub-ADC 1 corrected by two differentiator FIRs
estimators x4        mismatch_est   bandwidth and skew coefficient of each IF
FFT                  fft512         512-point complex, two radix-2^2 SDF lanes and a cross stage
real split           real_split     bins k and 512-k paired through a ping-pong pair of RAMs
sideband separation  sideband_sep   USB = A + Wu B, LSB = Wl A + B, active and shadow weight banks
integration          power_integ    power per sideband, 32-bit saturating accumulators, double-buffered
raw capture          raw_capture    2,048 raw samples per IF
link                 link_*         packet parser, register bank, spectrum and response packets
core access          core_access    core side of the link requests
===================  =============  ====================================================================

A pair takes about 570 cycles from the FIFO to the integrator: the FFT holds a frame, the real split holds
another, and the separation and integration pipelines add a few tens of cycles.

Frames and tags
~~~~~~~~~~~~~~~

Frame control marks the first and last pair of each frame at the output of the stream alignment. The marks travel
with the data through every unit at the unit's latency, so no unit needs to know another's latency. With the last
pair it gives an 8-bit information word:

=====  ========  ==============================================================
bit    name      set when
=====  ========  ==============================================================
0      samples   every pair of the frame is a real sample
1      alarm     an overflow, underflow or count mismatch touched the frame, or its
                 realignment left a pair of the frame without samples (never with bit 4)
2      strobe    the frame is the first one started by a strobe
3      overflow  the correction or the FFT saturated in the frame (0 from frame control)
4      scan end  the cycle after the scan's last pair lies in the frame; a strobe
                 that cuts the frame drops the mark with it
=====  ========  ==============================================================

A strobe starts a frame in mid-frame. The cut frame never gets its last mark, so the real split does not commit it
and the integrator never sees it. The FFT is built so that the frames ahead of the cut one are not disturbed.


Interleave correction
---------------------

Each IF has its own ``tiadc_correct`` unit and two ``mismatch_est`` units (bandwidth and skew). Samples are 8-bit two's
complement. In each core cycle ``k`` the unit receives one pair, ``x0[k]`` from sub-ADC 0 and ``x1[k]`` from sub-ADC 1,
which are consecutive samples of the full-rate stream (``x0[k]`` is the earlier one).

Notation: ``rnd(v, s) = floor((v + 2^(s-1)) / 2^s)`` for ``s > 0`` (round half up), ``sat(v, w)`` clips ``v`` to
``[-2^(w-1), 2^(w-1)-1]``.

Gain and offset
~~~~~~~~~~~~~~~

For each sub-ADC ``i``, with the signed 12-bit offset ``off_i`` (units of 1/16 LSB) and the unsigned 16-bit gain ``g_i``
(unsigned Q2.14, 16384 is unity):

* ``u_i[k] = 16 x_i[k] - off_i``
* ``v_i[k] = sat(rnd(u_i[k] g_i, 14), 12)``

Corrected samples are 12 bits, with the 8-bit sample in the upper bits.

Differentiator FIRs
~~~~~~~~~~~~~~~~~~~

The full-rate stream is ``z[2k] = v0[k]`` and ``z[2k+1] = v1[k]``. Two fixed FIRs of ``T`` taps (``T`` odd,
``H = (T-1)/2``) are evaluated at sub-ADC 1 positions only:

* ``d1[k] = sum over m = -H .. H of h1[m] z[2k+1-m]`` (first derivative)
* ``d2[k] = sum over m = -H .. H of h2[m] z[2k+1-m]`` (second derivative)

The taps are integers scaled by 64:

* ``h1[0] = 0``, ``h1[m] = round(64 (-1)^m / m)`` for ``m = 1 .. H``, ``h1[-m] = -h1[m]``
* ``h2[m] = round(128 (-1)^(m+1) / m^2)`` for ``m = 1 .. H``, ``h2[-m] = h2[m]``,
  ``h2[0] = -2 (h2[1] + ... + h2[H])`` so that the response at DC is exactly zero

where round goes to the nearest integer and halves away from zero. With ``T = 11`` this gives
``h1[1..5] = -64, 32, -21, 16, -13`` and ``h2[0..5] = -214, 128, -32, 14, -8, 5``. ``T`` is a parameter of the unit
(7 to 15). The FIR delay lines sit in flops.

Correction of sub-ADC 1
~~~~~~~~~~~~~~~~~~~~~~~

With the signed 16-bit bandwidth coefficient ``cb`` and skew coefficient ``cs`` from the estimators:

* ``y0[k] = v0[k]``
* ``y1[k] = sat(v1[k] - rnd(cb d2[k] + cs d1[k], 21), 12)``

A positive ``cs`` corrects a sub-ADC 1 that samples late, and a positive ``cb`` one whose bandwidth is low.
The coefficients used for pair ``k`` are those held in the cycle in which the pair's products are formed. In that
cycle the estimators take the bandwidth term of pair ``k - 5`` and the skew term of pair ``k - 6``.

Estimators
~~~~~~~~~~

The estimators follow A Background Extraction Technique for Bandwidth Mismatch Error in a Two-channel
Time-Interleaved ADC (sections III and IV), with the fs/4 notch before the squarers as in its section III-B. They work
on the corrected stream ``y0``, ``y1``:

* Notch ``1 + z^-2`` on the full-rate stream: ``n0[k] = y0[k] + y0[k-1]`` and ``n1[k] = y1[k] + y1[k-1]`` (13 bits).
* Bandwidth error term: ``e_bw[k] = n0[k]^2 - n1[k]^2``.
* Skew error term, from the two adjacent-sample differences: ``p[k] = n1[k] - n0[k]`` and
  ``q[k] = n0[k+1] - n1[k]`` (14 bits), ``e_sk[k] = p[k]^2 - q[k]^2``.

Each estimator holds a 40-bit signed integral ``acc``, two flags ``hi`` and ``lo``, and its coefficient ``c``
(``cb`` or ``cs``). It advances only in cycles that carry a valid term (see below). In such a cycle, with the term
``e``, the unsigned 32-bit threshold ``thr`` and the unsigned 16-bit ``step``:

* ``step_now = hi or lo``
* ``acc' = e`` if ``step_now``, else ``acc + e``
* ``c' = sat(c + s, 16)`` if ``hi``, ``sat(c - s, 16)`` if ``lo``, else ``c``, where ``s`` is the ``step`` of the
  cycle that set the flag, so that a step and its threshold come from one register write
* ``hi' = (not step_now) and (acc > thr)`` and ``lo' = (not step_now) and (acc < -thr)``

So the add closes in one cycle, and the step, including the clear of the integral, follows within two cycles of the
integral passing the threshold. An estimator that is disabled holds ``c`` and keeps ``acc``, ``hi`` and ``lo`` at
zero. A write of the coefficient register loads ``c``; a step due in the same cycle is dropped.

Valid terms. Each pair carries a flag that is set when it holds real samples (not the zero samples that the data path
feeds while it has no data). A bandwidth term at ``k`` is valid when pairs ``k-1`` and ``k`` are real. A skew term at
``k`` is valid when pairs ``k-1``, ``k`` and ``k+1`` are real. The FIR and notch delay lines run on every pair,
real or not, so their contents follow the zero samples exactly.

After a core reset ``c = 0``, ``acc = 0`` and both flags are clear. The FIR delay lines are not reset, so the unit
passes its first ``floor(H/2)`` pairs after a reset as not real. The stream alignment feeds zero samples for far longer
than that after a reset, so the rule never removes a real pair in the slice.

With ``T = 9`` the unit's latency is 9 cycles. A coefficient that changes at the end of cycle ``n`` is used by the
products formed in cycle ``n + 1``.

FFT
---

The two corrected streams enter one 512-point complex FFT. IF-A is the real part and IF-B the imaginary part, so
the frame is ``x[n] = a[n] + j b[n]`` for ``n = 0 .. 511``, where ``a`` and ``b`` are the 12-bit corrected samples of
IF-A and IF-B in time order. Each core cycle delivers one sample pair per IF, so cycle ``m`` of a frame
(``m = 0 .. 255``) carries ``x[2m]`` and ``x[2m+1]``.

Structure
~~~~~~~~~

* Lane E takes the even samples ``e[m] = x[2m]`` and lane O the odd samples ``o[m] = x[2m+1]``. Each lane is a
  256-point radix-2^2 single-path delay-feedback (SDF) pipeline, decimation in frequency, natural order in and
  bit-reversed order out. Both lanes run in lockstep.
* Each lane has four radix-2^2 stages ``s = 1 .. 4``. Stage ``s`` holds butterfly BF-I with a feedback delay of
  ``256 / 2^(2s-1)`` words and butterfly BF-II with a delay of ``256 / 2^(2s)`` words: 128, 64, 32, 16, 8, 4, 2, 1.
  The 128- and 64-word delays of each lane are held in fakeregfile_128x64 macros (four in all), the rest in flops.
* Between BF-I and BF-II of each stage the trivial factor ``-j`` is applied where the radix-2^2 decomposition needs
  it. After stages 1, 2 and 3 the lane multiplies by the non-trivial twiddle factor.
* A radix-2 stage across the lanes follows: ``X[k] = E[k] + W512^k O[k]`` and ``X[k+256] = E[k] - W512^k O[k]``
  for ``k = 0 .. 255``. Each cycle the FFT delivers the pair ``(X[k], X[k+256])``, with ``k`` in the 8-bit
  bit-reversed order of the lanes' output.

Decomposition
~~~~~~~~~~~~~

For one lane of ``N = 256`` points, with input ``y[n]`` and output ``Y[k] = sum y[n] W256^(n k)``, one radix-2^2
stage of span ``L`` (``L = 256, 64, 16, 4``) works on blocks of ``L`` consecutive inputs. Within a block, the index is
``n = (L/2) n1 + (L/4) n2 + n3`` with ``n1, n2`` in ``{0, 1}`` and ``n3 = 0 .. L/4-1``:

1. BF-I: ``u[n2, n3, k1] = y[(L/4) n2 + n3] + (-1)^k1 y[L/2 + (L/4) n2 + n3]`` for ``k1`` in ``{0, 1}``.
2. Trivial factor: ``u[1, n3, 1]`` is multiplied by ``-j``.
3. BF-II: ``v[n3, k1, k2] = u[0, n3, k1] + (-1)^k2 u[1, n3, k1]``.
4. Twiddle (all stages but the last): ``v[n3, k1, k2]`` is multiplied by ``W_L^(n3 (k1 + 2 k2))``, where
   ``W_L = exp(-2 pi j / L)``.
5. The four sub-blocks ``k1 + 2 k2 = 0 .. 3``, each of ``L/4`` points indexed by ``n3``, go to the next stage, in the
   order of the SDF pipeline: sub-block ``q = k1 + 2 k2`` holds the outputs whose final bin indices are
   ``k = q + 4 k'``.

The lane output is emitted in the order in which the SDF pipeline produces it, which is bin ``k`` at output position
``bitrev8(k)``. The cross stage combines ``E[k]`` and ``O[k]`` of the same ``k``, so the FFT output position ``p``
(``p = 0 .. 255``) carries ``k = bitrev8(p)``.

Arithmetic
~~~~~~~~~~

All values are two's complement, and every complex value is a pair of equal-width integers.

* ``rnd(v, s)`` is ``floor((v + 2^(s-1)) / 2^s)`` for ``s > 0`` (round half up), and ``sat(v, w)`` clips ``v`` to
  ``[-2^(w-1), 2^(w-1)-1]``.
* Twiddles are 16-bit, ``W = wr + j wi`` with ``wr = round(16384 cos(theta))`` and ``wi = round(-16384 sin(theta))``,
  where round goes to the nearest integer and halves away from zero. ``W512^k`` uses ``theta = 2 pi k / 512``, a
  lane twiddle ``W_L^m`` uses ``theta = 2 pi m / L``.
* A twiddle product of ``z = zr + j zi`` is ``pr = rnd(zr wr - zi wi, 14)``, ``pi = rnd(zr wi + zi wr, 14)``, each
  then ``sat(., w)`` to the width ``w`` of ``z``. Multiplication by ``-j`` maps ``zr + j zi`` to ``zi - j zr``,
  exactly (the negation saturates to the width).
* Butterfly outputs grow by one bit. The scaling schedule keeps the FFT inside 16 bits:

  ======================  ============  ===============  ===========
  butterfly               input width   scaling          output width
  ======================  ============  ===============  ===========
  lane stage 1 BF-I       12            none             13
  lane stage 1 BF-II      13            none             14
  lane stage 2 BF-I       14            none             15
  lane stage 2 BF-II      15            none             16
  lane stage 3 BF-I       16            rnd(., 1)        16
  lane stage 3 BF-II      16            rnd(., 1)        16
  lane stage 4 BF-I       16            rnd(., 1)        16
  lane stage 4 BF-II      16            rnd(., 1)        16
  cross stage             16            rnd(., 1)        16
  ======================  ============  ===============  ===========

  A scaled butterfly forms the 17-bit sum and difference, then applies ``rnd(., 1)`` and ``sat(., 16)`` to each
  part. The twiddle after a stage keeps the width of that stage's output. Overall the FFT is scaled by 1/32.
* The ``-j`` factor is applied to the BF-I difference on its way into the feedback delay, which gives the same
  values as applying it at the BF-I output. It must sit there, because the stage's count at the delay output is
  restarted by a cut and would then rotate words of the frame ahead. With these widths the negation never
  overflows.
* A twiddle rotation can raise one part of a value by up to sqrt(2). Stages 1 and 2 keep their width across the
  twiddle, so an input whose samples line up at full scale can clip there. Noise-like input at the ADC's usual
  loading stays clear of it.

Frames through the FFT
~~~~~~~~~~~~~~~~~~~~~~

The FFT runs every cycle while the data path clock runs. A frame start marks cycle ``m = 0`` of a frame, and the
frame is complete when its cycle 255 enters with the frame end. Each stage restarts its control count when the frame
start reaches it, so a frame start in mid-frame cuts the frame being entered. Frames ahead of the cut one leave the
FFT unharmed, because an SDF stage only passes its delay line on during the first half of its count. The cut frame's
output has a frame start but no frame end, and the stages downstream discard it. The frame information word given
with the frame end comes out with the frame's last output, at the same latency as the data (273 cycles).

The frame marks and the information word are reset, the data and the delay RAMs are not. For 273 cycles after a
reset the output marks stay low, so frames in flight at a reset are dropped and a frame that starts in the first
cycle after the reset comes out whole.

Real split
----------

The FFT output pair for position ``p`` is ``(X[k], X[k+256])`` with ``k = bitrev8(p)``. The real split writes it as
word ``k`` of one fakeram_256x64 (bits 15:0 ``Re X[k]``, 31:16 ``Im X[k]``, 47:32 ``Re X[k+256]``, 63:48
``Im X[k+256]``). Two buffers work in ping-pong. A buffer is committed when the frame end arrives, that is after a
complete frame. The reader then reads it while the writer fills the other buffer. A frame cut by a strobe is never
committed, and the next frame overwrites its buffer.

The reader takes words ``0, 128, 1, 255, 2, 254, ..., 127, 129``, one a cycle. With ``Y = X[(512 - k) mod 512]`` for
bin ``k``:

* ``Ar = sat(rnd(Re X + Re Y, 1), 16)``, ``Ai = sat(rnd(Im X - Im Y, 1), 16)``
* ``Br = sat(rnd(Im X + Im Y, 1), 16)``, ``Bi = sat(rnd(Re Y - Re X, 1), 16)``

``A[k]`` is the spectrum of IF-A and ``B[k]`` that of IF-B. Word 0 gives bin 0 (``Y = X[0]``), word 128 gives bin
128 (``X[128]`` and ``Y = X[384]``), and each pair of words ``k, 256-k`` gives bins ``k`` and ``256-k``. The bins
leave in the order ``0, 128, 1, 255, 2, 254, ..., 127, 129``, one a cycle, with the frame's information word.

Sideband separation
-------------------

The active weight bank is read at word ``k`` for bin ``k``. With ``Wu`` and ``Wl`` in signed Q2.14, and a complex
product ``W B`` taken as ``tr = rnd(Re W Re B - Im W Im B, 14)``, ``ti = rnd(Re W Im B + Im W Re B, 14)``:

* ``USB[k] = sat(A[k] + Wu[k] B[k], 16)`` on each part
* ``LSB[k] = sat(Wl[k] A[k] + B[k], 16)`` on each part

Power integration
-----------------

For each sideband, ``P = re^2 + im^2`` (at most 2^31). With ``s`` = POWER_SHIFT, the term is ``P`` for ``s = 0``
and ``rnd(P, s)`` otherwise. The first frame added to an integration writes the term, and each later one adds it
with saturation at ``2^32 - 1``. The clipped flag of the spectrum is set when any addition saturated. The overflow
flag is set when a frame that the integration added carries bit 3 of its information word or saturated a separation
sum of one of its bins (Saturation mark).

Each sideband has two fakeregfile_128x64, one per bank, with bin ``2w`` in bits 31:0 and ``2w+1`` in bits 63:32 of
word ``w``. The active bank is read, added and written back with the word mask of the bin's half. The bins of one word
arrive at least two cycles apart and only their own half is written, so the pipeline needs no bypass. When an
integration closes the banks swap, and the closed bank is read out to the link through its free read port while the
new one fills.

Saturation mark
---------------

Several places ahead of the integrator saturate, and the bins then carry no sign of it:

* the corrected samples of both IFs, at the gain stage and at the correction of sub-ADC 1
* the twiddle products after lane stages 1, 2 and 3 and in the cross stage
* the halving butterflies of lane stages 3 and 4 and of the cross stage, when the input back from the delay is
  ``2^15 - 1`` and the other ``-2^15``
* the separation sums, USB and LSB

Two more places cannot saturate on their own. The ``-j`` factor negates a difference that a butterfly has either
widened or halved, so it never reaches ``-2^(w-1)``. The real split can clip only ``Bi``, for ``Re X[k] = -2^15``
with ``k`` other than 0 and 128. A low output of the cross stage reaches ``-2^15`` only as sums of ``-2^15`` back to
every lane input, which is bin 0, or after a clipped product, so such a frame is marked already.

We mark these places rather than add guard bits. Guard bits would change the scaling of every bin, and with it all
cases and sign-off results of the frozen RTL, and a bit of headroom at lane stage 1 either costs 6 dB of the FFT's
resolution at ordinary loading or widens every word, delay and multiplier behind it. The places clip only within
about 3 dB of the ADC's full scale (onset levels below), where a spectrum is better discarded than trusted. The
mark leaves every bin bit-exact.

The mark travels with its frame:

* The correction marks a real pair when its gain stage or corrected sample clipped, and bit 3 of the information
  word holds the marks from the frame start to the frame end. IF-B's bit joins IF-A's word at the FFT input.
* Every twiddle product and halving butterfly of the FFT has a registered clip flag, which joins a one-bit line
  beside the frame marks at the point where it meets its data. An SDF stage reorders words only within a frame,
  and a butterfly flags a block's halved differences while the block's sums pass, so each flag lies inside its
  frame's interval at that point and leaves the FFT inside the same frame's interval. There a running OR from the
  frame start joins bit 3 of the information word at the frame end.
* The real split and the separation pass the information word unchanged, and the separation gives a flag with each
  bin's sums.
* The integrator takes bit 3 or the sums' flag of every bin it writes, the first frame's included, through the
  pipeline of the accumulators' clip, and latches it into the header with the clipped flag's marker.

Each flag is registered where it forms, and the comparisons on the long paths of the correction and the separation
are registered apart, so no data path gains a logic level. Synthesis at SS with the flow's settings, of the frozen
RTL and of the RTL with the mark:

=====================================  ==============  ==============
synthesis run                          frozen RTL      with the mark
=====================================  ==============  ==============
cells                                  68,636          69,671
registers                              14,405          14,567
area, macros included (um2)            16,548.9        16,681.2
worst setup slack, ideal clocks        -202.6 ps       -96.7 ps
estimate of the layout                 met, 0 ps       met, 5 ps
=====================================  ==============  ==============

The mark adds 1,035 cells (1.5%) and 132 um2 (0.8%). Both worst paths run into a twiddle product of the lanes,
which the mark does not touch, so their difference is the spread of synthesis. Every flag register has more slack
than the data registers beside it.

Onset levels
~~~~~~~~~~~~

``model/saturation_onset.py`` finds where saturation begins. It runs the model's arithmetic on many frames at once,
after checking it against the model's own functions, and takes about a minute. Its output:

::

    0 dBFS is a sine of amplitude 128 LSB at the 8-bit ADC. The correction runs at unity gain with zero
    offsets and coefficients, where it passes 16 x and never clips. Its gain stage clips a sample of -128
    from a gain of 16389/16384 and one of +127 from 16509/16384.
    Quadrature tone (IF-A cos, IF-B sin), lowest level that saturates, over six bins:
      site                 on a bin   between bins
      correction        not reached    not reached
      stage 1 product    -0.02 dBFS    not reached
      stage 2 product    -0.02 dBFS    not reached
      stage 3 product    +0.00 dBFS    not reached
      halving            +0.00 dBFS    not reached
      cross product      +0.00 dBFS    not reached
      real split        not reached    not reached
      separation sum    not reached    not reached
    The same tone on both IFs (IF-A = IF-B), lowest level that saturates:
        bin      stage 1      stage 2      stage 3      halving        cross   real split separation sum
          6   -3.00 dBFS            -            -            -            -            -            -
         40            -   -3.00 dBFS            -            -            -            -            -
         96            -            -   -3.00 dBFS            -            -            -            -
        128            -            -            -            -            -            -            -
         37            -            -            -            -            -            -            -
    Independent Gaussian noise on the two IFs, 10000 frames a level, saturations per frame:
       -6.0 dBFS rms: none
       -5.0 dBFS rms: none
       -4.0 dBFS rms: stage 1 product 0.0008
       -3.0 dBFS rms: stage 1 product 0.0048
       -2.0 dBFS rms: stage 1 product 0.0203
       -1.0 dBFS rms: stage 1 product 0.0821
       +0.0 dBFS rms: stage 1 product 0.2254
       +1.0 dBFS rms: stage 1 product 0.5078
       +2.0 dBFS rms: stage 1 product 1.0276
       +3.0 dBFS rms: stage 1 product 1.7755
       +4.0 dBFS rms: stage 1 product 2.7394
       +5.0 dBFS rms: stage 1 product 4.0095
       +6.0 dBFS rms: stage 1 product 5.4085
      site               1 in 1,000    1 a frame
      correction        not reached  not reached
      stage 1 product    -3.88 dBFS   +1.96 dBFS
      stage 2 product   not reached  not reached
      stage 3 product   not reached  not reached
      halving           not reached  not reached
      cross product     not reached  not reached
      real split        not reached  not reached
      separation sum    not reached  not reached

* A quadrature tone is one complex exponential. On a bin it first clips products of lane stages 1 and 2 at
  -0.02 dBFS, and stage 3, the halving butterflies and the cross product at full scale. Between bins nothing clips
  up to +3 dBFS.
* The same tone on both IFs is the case that really clips stages 1 and 2. Its two exponentials meet in one
  sub-block of lane stage 1 when the lane bin is 2 modulo 4, of stage 2 when it is 8 modulo 16 and of stage 3 when
  it is 32 modulo 64, and after the twiddle their parts add up to sqrt(2) of full scale, so that stage clips from
  -3.0 dBFS.
* Independent Gaussian noise clips only products of lane stage 1 up to +6 dBFS rms: once in 1,000 frames at
  -3.9 dBFS rms, where the ADC already clips 2.8% of the samples, and once a frame at +2.0 dBFS rms.
* The separation sums clip in none of these cases with unit weights phased to add the two IFs (``Wu = j``,
  ``Wl = -j``), since the FFT clips first. They clip with larger weights, as in the bench's case with weights near 2.

Sizes and margins
-----------------

Frame timing
~~~~~~~~~~~~

A frame is 256 cycles, 256 ns. The strobe is registered at the pin, and the pair that leaves the stream alignment
3 cycles later is the frame's first pair, so a frame starts within 4 cycles of the pin in every state.

FIFO fill
~~~~~~~~~

Each ADC FIFO holds 32 words of four samples. The core reads one word per IF every second cycle, which is exactly the
write rate, so with locked clocks the fill stays where reading started. Reading starts at 16 words. Both FIFOs are
trimmed to that fill together, by count, so a port that took word 0 first keeps it and can start up to 2 words higher. A
scan that follows another after a short gap keeps all its words and starts at 16 words too, because reading goes on into
it once both FIFOs hold 16 of its words, leaving no more slots empty than the gap's ADC cycles. A scan that ends again
before reading has reached the end of the scan ahead of it holds at most about 16 words: the stream alignment keeps its
end apart from that scan's and drops its words once reading reaches that end, so it is neither read nor added to another
scan. The FIFO therefore has at least 14 words (28 ns) of margin on either side for phase wander and for the two-cycle
Gray pointer synchronizers. An ADC clock that is not locked drifts out of this margin (40 ppm fills 16 words in 0.8 ms)
and raises the alarm. After an overflow or an underflow the streams are realigned by count.

Link rate and integration length
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spectrum is 258 words at 6.4 ns, 1,651 ns, which is 6.45 frames. The shortest integration is 8 frames (2,048 ns).
That leaves 397 ns (62 link cycles) in every integration for responses. A long read response can take this time, and
the next integration is then dropped and counted.

Accumulator scaling
~~~~~~~~~~~~~~~~~~~

A bin is at most 16 bits per part, so one frame's power ``P`` is below 2^31. Noise at an ordinary level gives 2^16 to
2^18. An integration of ``N`` frames stays below the 32-bit ceiling if the shift ``s`` meets
``s >= ceil(log2 N) + b - 32``, where ``2^b`` is the largest expected power of a bin in one frame.

=================  ===========  =================  ====================  ====================
integration        frames N     noise (b = 18)     strong tone (b = 28)  full scale (b = 31)
=================  ===========  =================  ====================  ====================
8 frames           8            0                  0                     2
1 ms               3,906        0                  8                     11
100 ms             390,625      5                  15                    18
1 s                3,906,250    8                  18                    21
=================  ===========  =================  ====================  ====================

The shift rounds each term, so its error is at most half an LSB of the shifted term per frame. An accumulator that
still reaches the ceiling stays there, and the spectrum carries the clipped flag.

Size
~~~~

The plan estimated 56,000 cells and 8,400 um2 of standard cells. The first synthesis at SS gave 68,906 cells and
16,609 um2 with 11 taps, of which 6,664 um2 are the 16 macros. Registers are the difference: the design has about
14,500 flops, and every ASAP7 scan flop has only an inverted output, so each needs an inverter as well. The FFT alone
holds 6,100 flops in its short feedback delays and pipelines.

The differentiator FIR length ``T`` was set from the cell counts of that synthesis, all with the flow's settings:

=====  ========  ==============
T      cells     area (um2)
=====  ========  ==============
7      68,522    16,499
9      68,410    16,543
11     68,906    16,609
13     69,173    16,657
15     72,194    16,934
=====  ========  ==============

``T = 9`` comes nearest the planned size. Shorter FIRs save little, because most of the correction unit is the gain,
coefficient and estimator arithmetic, and synthesis shares the constant taps' partial sums differently at each length.

The planned size is therefore the measured one. The frozen RTL synthesizes to 68,620 cells with ``T = 9``, and the
saturation mark brings it to 69,671 (Saturation mark). The difference from the first estimate lies in the scan flops'
inverters and the FFT's feedback flops, which the function needs. Packing both lanes' long delays into shared
macros would save about 5,600 cells, but it changes the FFT's structure and stays out of this release.

Memories
--------

=====================  =====  ===============================  ==================================
macro                  count  use                              clocks
=====================  =====  ===============================  ==================================
fakeregfile_32x46      2      ADC FIFOs, 32 data bits and a    write adcX write branch, read
                              14-bit word count                data-path branch
fakeregfile_128x64     4      FFT feedback delays, 128 and     data-path branch
                              64 words per lane
fakeregfile_128x64     4      integration, 2 sidebands x 2     memory branch
                              banks
fakeram_256x64         2      real-split ping-pong             data-path branch
fakeram_256x64         2      weights, active and shadow       memory branch
fakeram_256x64         2      raw capture                      memory branch
=====================  =====  ===============================  ==================================

Every macro sits behind a wrapper (``sram_sp_256x64``, ``sram_rf_128x64``, ``sram_fifo_32x46``) that registers its
inputs and its output next to the macro. Read data is ready three cycles after the request and a write lands two
cycles after it. The kit's views of these macros are typical only (clock-to-output 218 ps, setup and hold 50 ps), so
timing takes them with a 10% derate and the figures that rest on them are estimates. The project has its own
behavioural models of the three macros, because the kit's are stubs or have other ports.

Clocks, gating and resets
-------------------------

==========  ==========  ===================  ==========================================================
clock       period      relation             branches
==========  ==========  ===================  ==========================================================
core_clk    1.0 ns      main                 control (always on), data path, memories and readout
adca_clk    2.0 ns      asynchronous         capture flops (always on), FIFO write side (gated)
adcb_clk    2.0 ns      asynchronous         as adca_clk
link_clk    6.4 ns      asynchronous         input stage (always on), the rest (gated)
scan_clk    10 ns       shift mode only      replaces every clock through the scan muxes
==========  ==========  ===================  ==========================================================

Each tree starts at its port and passes a scan clock mux. The kit has no clock mux, so an AO22 with an inverted
select stands in. core_clk then passes one of three root gates, so every core sink sits behind exactly one gate and
all branches have the same depth:

* Data path: FIFO read side and the FIFO macros' read clock, correction, estimators, FFT with its RAMs, real split,
  separation and integration arithmetic. Enabled while ADC data is active, during the flush, after a strobe, while a
  request to the core is handled, and during a core reset.
* Memories and readout: weight banks, integration banks, capture buffers, spectrum readout, the core side of the link
  crossings. Enabled by the data-path enable, an active readout or a pending link access, because these macros
  change role between the data path and the link.
* Control: strobe register, frame control, synchronizers of the wake-up flags, gate enable logic and the core's copy
  of the configuration. Its gate is always enabled.

Each ADC tree has ungated capture flops at the pins and a gated write branch, opened by the captured valid, a reset of
its own side, or a flush request from the core. The link keeps its input stage running and gates the rest. In idle
only the control branch, the ADC capture flops and the link input stage are clocked. The configuration registers live
in the link domain and reach the core as held values qualified by a synchronized update, so the register bank is
not on the 1 GHz clock.

Every reset is asserted asynchronously and released through a reset synchronizer of its domain. All other flops use
the synchronized reset synchronously, which keeps them scan flops. Because a synchronous reset needs a clock, each
gate enable includes its domain's reset. Crossings use the macro FIFOs with Gray pointers (ADC to core), small flop
FIFOs with Gray pointers (link to core and back), held values with a toggle update (configuration) and two-stage
synchronizers behind one wrapper for flags.

Memory and register clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's macro views charge 1.345 pJ to every edge of a macro clock pin, whatever ce, ren or wen hold, which is
about 2.69 mW a pin at 1.0 GHz and 2.96 mW at 1.1 GHz. From release 5.0 the macro clock pins whose ports idle for a
real share of the workload run behind gates of their own: both capture buffers, both weight banks, and the read and
write clocks of the four integration register files (12 of the 26 pins). The FFT delay RAMs, whose enables are tied
high, the real-split buffers and the FIFO macros stay on their branch clocks. Each gate sits in the wrapper under the
root gate of the macro's branch, so no macro changes branch.

A gated wrapper (``GATED`` set) runs three kinds of gate on the port's request:

* The port gate, on the request, clocks the address, write, write-data and mask registers.
* The macro gate, on the registered request (enable_q), clocks the macro. enable_q loads every cycle, so the macro
  takes an edge exactly in the cycles in which ce, ren or wen is high. The macros hold their output in a cycle
  without an enable, so a removed edge equals a disabled cycle.
* The data gate, on the request delayed twice, clocks read_data, which takes the macro's word two edges after the
  request.

Registers that hold through most of the workload get gates in groups of at least 8 flops on one load condition,
chosen from the toggle rates of release 4.0's workload run (runs/register_gates.rst): the core's configuration copy,
the access fields and coefficients, the spectrum, reply and request FIFO entries, the capture words, the
integration's frame and header fields, the estimator coefficients and the sample stamp. Where a group has a
synchronous reset, its gate opens on the reset too. Every new gate passes all edges while scan_en is high, as the
root gates do. The link's input slots take their data from the pins and stay on the free-running link clock.

Each macro gate, and each ungated macro clock pin, is attached after the tree is built: the pin or the gate's clock
input comes off before the tree and is fed from a tree net above the cells that shared its clock, chosen with the
gate's size and a feed buffer so that the edge comes a set time ahead of the mean of the registers that launch into
that pin. The read clocks and the single-port clocks, which launch the macros' outputs and count in the domain's
skew, aim 30 ps ahead on estimated wires. The write clocks launch nothing and aim 70 ps ahead, which covers the
macros' 50 ps hold at FF on most write pins.

Clock tree budget
~~~~~~~~~~~~~~~~~

Insertion delay is at most 350 ps on every tree, the mux and root gates included. At SS the LVT scan mux takes about
55 ps and a root gate 39 ps, and a 52,000-cell tree in LVT takes about 300 ps, which adds up to 394 ps. So the mux,
the gates and the tree buffers are SLVT, the clock is wired on M5 and M6, and the mux and root gates stand at the
core_clk pin with scan_clk beside them. This leaves about 80 ps for the mux and gate and 250 ps for the tree. Skew is
at most 80 ps in each domain. In shift mode the scan_clk legs to the ADC and link muxes are padded so that all trees
lie within 80 ps of each other. The SRAM clock pins are taken off the leaf level and clocked about 40 ps ahead of
their port registers, so that the macros' 50 ps hold is met by that advance and the flops' clock-to-output rather
than by buffers.

Skew counts every sink of a domain, the macro clock pins included, so three things set it:

* The control gate clocks a few hundred registers against thousands behind the other two root gates. The tree
  builder gives its branch fewer levels, about 30 ps early at SS, so after the tree the branch is padded at its gate
  until the mean arrivals of the three branches agree within 5 ps.
* The SRAM clock feed is one long wire from a tree net, which the estimate at the tree reads about 15 ps slower than
  extraction. The advance is set to 30 ps there, so that it is about 45 ps once routed.
* In shift mode the ADC and link trees hang on buffered scan_clk legs. Each tree that lies ahead of the latest is
  padded at its mux with the slowest of three buffers that keeps it within 8 ps of the latest.

Hold is repaired at FF to 10 ps at every stage, not to 0. Timing of the block inside the top reads its inner hold a
few ps worse than the block alone, and the margin keeps that from becoming a miss.

Timing budget per stage
~~~~~~~~~~~~~~~~~~~~~~~

At SS a core stage has 1,000 ps, less 30 ps of uncertainty, about 25 ps of clock OCV and 30 ps of skew, and 110 to
135 ps for an LVT scan flop's clock-to-QN, its inverter and setup. The 5% derate applies to the rest, which leaves
about 750 ps of logic. Multipliers take two stages, the FIR adder trees two. SLVT is kept to the clock path and the few
cones that need it, against the 28% cap on SLVT cells.

The ADC ports are timed at the pin. Data changes 0.2 to 0.9 ns after the forwarded edge, which leaves a 1.1 ns setup
window and a 0.2 ns hold window at 500 MHz, so the capture flops sit next to the pins on a short tree. The link has
6.4 ns with 2.9 ns of input and 3.2 ns of output delay, so its port paths are registered at both ends.

Floorplan
---------

Data flows from west to east. From release 4.0 the block is a derivative in a smaller outline, because the chip's
next floorplan packs its four slices into less area. The outline is a 3:2 rectangle of at most 27,454 um2, 80% of
the 34,317 um2 fixed at RTL freeze. In whole sites and rows, with a margin of four rows around the core, that is
3,717 sites by 493 rows: a die of 202.878 x 135.270 um (27,443 um2) around a core of 200.718 x 133.110 um.

The netlist at its scan size (11,407 um2) and the macros (6,665 um2) fill 67.6% of that core, so the derivative
starts at 68% utilization in place of the 53% that sized the first outline. The 53% was chosen to size a die from
the netlist. The derivative's die is set by the chip's floorplan instead, and the same netlist must fit in it.
Releases 1.0 to 3.0 keep the die of 226.962 x 151.200 um and are rebuilt from their commits.

Cells cannot use the whole core. The channels between the macro pairs take about 3,020 um2 and the 1 um keep-outs
around the macros about 850 um2, which leaves about 16,180 um2. The cells fill 72.6% of it at placement and about 75%
once routed (release 3.0: 53%). The global placement density (0.80), the repair margin at placement and the spare
cell pitch are set from these figures.

* West: ADC pins, capture flops and FIFOs, then correction and estimators.
* North row, west to east: raw capture, the four FFT delay RAMs, the two ping-pong buffers, ending 12 um from the
  east edge of the core.
* South row: the two weight banks and the four integration RAMs, flush with the east edge of the core. The row is
  101.8 um long and crosses the middle of the south edge by 1.5 um, so core_clk, the strobe and the scan pins lie
  west of it. A row that ended short of the edge would leave a strip of rows too narrow for a spare group.
* Middle band: FFT, real split, separation and integration logic.
* East: link pins, link logic and crossings.

Release 3.0's row rules do not fit this width. They put the north row beside a west band of 45 um and 12 um clear of
the east edge, which leaves it 143.7 um of the core, and the south row in the east half of the die, 95.4 um. The seven
pairs take 245.8 um (north 143.9, south 101.7), and under those rules the smallest 3:2 die would be about
30,930 um2. One rule has to give, and we chose it by the data flow. The south row crosses the middle of the south
edge, and both rows keep their order. The spectrum path then keeps its short legs: the real-split buffers at the
east end of the north row, the weight banks across the band below them, and the integration RAMs beside the link
pins. The other choice, the integration pairs on the east edge, would put 67 um of macros on that edge around the
link pins and leave the link logic a corridor of about 24 um between them. The west band, 68.9 um wide in release
3.0, narrows to 44.8 um, just under the 45 um that release 3.0's rule held as its least, and the rule is now 44.5 um.

The middle band is 49.1 um tall between two 256x64 memories and 57.5 um where a 128x64 faces a 256x64, about
8,100 um2 east of the west band. The logic planned for it, the FFT (5,480 um2 in release 3.0's placement, counting
each gate with the register it feeds), the real split (270 um2) and the separation (1,060 um2), needs 6,810 um2, 84%
of the band, while the cells can fill about 73% of it. The band therefore cannot hold all of it. In the first
placement of the derivative (run 49) 2,260 um2 of the FFT lies in the band and 2,540 um2 in the west band above and
below the ADC FIFOs, next to the correction units that feed it, while the band also takes 1,070 um2 of link logic and
620 um2 of integration logic.

Every macro pin is on the macro's left edge on M4. Each row is built of mirrored pairs (MY beside R0) whose pin edges
face one shared north-south channel into the middle band. The channel width comes from the pins that leave it
vertically on M3, M5 and M7, whose pitches (36, 48 and 64 nm) give 64 tracks per micron, of which we plan to use half.
A pair of fakeregfile_128x64 brings 2 x 210 pins, so it needs 420 / 32 = 13 um. A pair of fakeram_256x64 brings
2 x 139 pins and needs 9 um. These widths do not change with the outline.

The chip's top routes to each slice's pins in a fixed order, so every pin keeps release 3.0's edge, layer and place
in the order along its edge. The places follow from the new edges. Each edge's pins move as one group, which keeps
their spacing: the ADC ports on the west edge and the link on the east edge keep their distance from the middle of
the edge (they move down by 7.968 um), and the south pins move west by 15.552 um, so that core_clk ends 2 um west of
the south row's keep-out. scripts/move_pins.py writes the places from release 3.0's floorplan (``make move-pins``).

Power grid
----------

M1 and M2 rails follow the rows, M5 and M6 straps carry the supply down to them and into the macros' M4 pins, and a
mesh on M8 and M9 matches the chip grid. The supply pins are the M9 straps at the pitch of the chip's top grid, and
the block's static drop is measured from them, at most 2.5% per rail with each SRAM taken as 2 mW at 1 GHz. Signals
stay on M1 to M7.

Scan
----

Flops are swapped to scan flops after the floorplan. Functional mode holds scan_mode and scan_en at 0, shift mode at
1. The reset synchronizers' flops have an asynchronous clear, which no scan flop of the kit has, so they stay out of
the chains. There are 16 chains, each inside one clock tree, at most 1,070 flops long (5% over release 1.1's longest,
since the longest chain sets the tester's shift time), and no chain ends on the first stage of a synchronizer.

Hold on a scan hop follows the clocks of its two flops, not its length. In release 1.0, hops between two root
branches carried 1.28 hold buffers each and hops between two leaf nets of one branch 0.29, against 0.013 for hops
within one leaf net (Scan hops and their hold buffers, section Results). The chains are therefore built in two steps.

* After the first global placement, the flops are grouped by root branch, that is by the clock gate above them, or
  by the scan clock mux where no gate serves them. Each group of branches gets chains in proportion to its flops,
  and its main branch is cut into vertical stripes, one a chain. A chain climbs the west half of its stripe and
  comes down the east half, so that both its ends lie near the scan pins on the south edge.
* After the clock tree, before its hold repair, the chains are stitched again with the leaf net as the unit. The
  leaves of a stripe are taken in the same climbing order by their centres, and the flops of each leaf are walked
  nearest first. The scan wires are not routed yet, so no cell moves. The chains that ship are these, and the chain
  rules are checked on the final layout.

The branches are too many for 16 chains, so some chains join two branches, with exactly one hop between them. In a
group of two branches that hop is captured by the branch that the tree clocks earlier at FF in shift mode, so that
skew works for its hold. The three branches of the core tree form one sequence instead, the data path, then the
memories and readout, then control, which is cut into 13 chains of equal length. Each branch is cut into stripes of
its shares, so two chains join two branches where one branch ends and the next begins, and the hold repair covers
those two hops.

=====================================  ======  ======================================================
group                                  chains  join
=====================================  ======  ======================================================
core_clk data path, memories and       13      one hop at the end of the data path and one at the end
readout, and control                           of the memories
link_clk gate and ungated flops        1       one hop between the two
adca_clk write gate and capture flops  1       one hop between the two
adcb_clk write gate and capture flops  1       one hop between the two
=====================================  ======  ======================================================

Memories and readout alone would fit two chains only while they hold at most 2,140 flops. The four entries of the
reply crossing take them to about 2,260, so they share the core tree's chains with the data path and control.

A chain can end on a flop without reset, such as an integration bank's data register, and its scan output would then
be unknown after reset. Stitching therefore puts an AND with scan_mode at each scan output, so that scan_out is 0 in
functional mode as the RTL ties it.

Spare cells
-----------

Spare cell groups over the whole standard-cell area let a later change be made in metal alone. Release 1.1 is the
example of a small change: one scan flop and eight gates (two NOR3, NOR2, INV, AOI21, AND2, AND5 and NAND2), in two
places beside the logic that they joined, one holding the flop and four gates and the other four gates. A group
therefore holds one of each kind that change used, an OAI21 as the complement of the AOI21, and a tie:

======  ==========================  =========
kind    cell                        width um
======  ==========================  =========
flop    SDFHx1 (RVT), a scan flop   1.350
inv     INVx1                       0.162
nand2   NAND2x1                     0.324
nor2    NOR2x1                      0.324
nor3    NOR3x1                      0.594
tie     TIELOx1                     0.162
and2    AND2x2                      0.324
aoi21   AOI21x1                     0.432
oai21   OAI21x1                     0.432
and5    AND5x1                      0.432
======  ==========================  =========

A group is one row of 4.536 um, 1.225 um2. A change of the 1.1 kind draws on two groups, and the second NOR3 comes
from a neighbouring group.

A spare must lie close to the logic that it joins, since its wires cost delay and routing. With the groups on a
square grid of pitch p, the farthest point of a grid cell lies p/2 + p/2 = p from its centre along the routing
directions, so a reach of 20 um takes p = 20 um. Release 3.0's core of 224.8 x 149.0 um was cut into 12 x 8 cells
of 18.7 x 18.6 um. Release 4.0 takes a pitch of 17.5 um for about 1% of the cell area, so its core of
200.7 x 133.1 um is cut into 12 x 8 cells of 16.7 x 16.6 um. Each cell gets its group as near its centre as free
sites allow. Cells that lie under macros get none, 28 of them in release 4.0, which leaves 83 groups (0.83%).
The channels between macro pairs hold no group of the grid, yet they hold the buffers at the macro pins, and they
run up to 43 um from their mouths to the core's edge. While some point of a channel lies farther than 20 um from
every group, a group goes to the farthest such point, on the channel's axis. A group takes 4.5 um of a channel
that is 8.7 to 13.1 um wide, on the rows that the pins' wires cross on M3 and above. The number and area of the
groups, and the reach that the layout gives, are recorded with each run.

* Gates and ties are fixed and dont_touch, with every input tied low through the group's tie cell and the outputs
  open, so that no repair or optimization takes them.
* The flop is fixed but not dont_touch, because the tree builder must connect its clock. Before the tree is built it
  takes the clock net of its nearest flop, so that the tree balances it on the leaf nearest to it. Its D is tied low,
  SE is on scan_en, and it is stitched into the chain of its leaf, so that a flop taken into a change can be loaded
  and observed by the tester, as the 1.1 flag was.
* The hand-off lists every spare cell with its place, its clock leaf and its scan neighbours.

Release 2.1 in metal
~~~~~~~~~~~~~~~~~~~~

Release 2.1 adds STATUS bit 12, integration dropped (interface note, Registers), to release 2.0's base layers with
the spares alone. The flag's next state and the bit 12 read path are

* drop_seen next = (drop_seen AND NOT clear_alarms AND NOT reset) OR (close AND NOT send AND NOT reset)
* reply data bit 12 = the existing term C of the reply mux OR (drop_seen AND a register read of STATUS)

The patched synthesis (make eco-synth at release 2.1's commit) forms the first as one AO33 of the reset, close and
busy and of the reset, the flag and clear_alarms inverted, with an inverter for the flag's QN and one for busy. It
takes the flag's QN into the reply mux of bit 12 through an OA332 and a NAND2 ahead of the two reply entries. No spare kind is an AO33, an
OA332 or an OR, and the spare flop gives only QN, so the change is mapped onto NAND and AND-OR-INVERT gates of the
spare kinds, reading nets that the 2.0 layout already has:

============================  ===========  ============================================================
spare                         function     inputs
============================  ===========  ============================================================
``spare_c06_r02_flop``        the flag     D from the OAI21 below, QN as drop_seen inverted
``spare_c06_r02_inv``         drop_seen    the flag's QN
``spare_c06_r02_aoi21``       NAND2        drop_seen, clear_alarms inverted (B stays tied low)
``spare_c06_r02_nand2``       STATUS read  the two inputs of the 2.0 STATUS select (NAND2 ``_112884_``)
``spare_c06_r02_oai21``       bit 12       the flag's QN, the copied STATUS select, term C inverted
``spare_c09_r02_nand2``       drop         close, and neither send nor reset
``spare_c09_r02_oai21``       next state   the keep term, the reset, the drop
============================  ===========  ============================================================

The change draws on two groups, seven of their twenty cells, and leaves 91 groups complete. The STATUS select of
2.0 (``_053510_``) is not tapped but copied from its two inputs, because its wire runs up to M7, and a net that gains
a pin is routed anew. Every net that the change taps tops out at M5 or lower in release 2.0.

The flag must sit on the memory and readout branch like bits 8 to 11, since a link leaf would sample the drop pulse
with the wrong clock and a data-path leaf has another enable. Of the 23 spare flops on that branch, the one of group
c06_r02 shares clear_alarms's clock leaf and lies 3 um from the STATUS select. The integrator's close logic lies 57 um
east, beyond any group's reach of both, so the drop term is formed beside it by group c09_r02 and only the keep term
and the next state cross that distance. Its scan hop into ``u_link.u_access.offset[3]`` stays as it was.

The cells' pins are on M1. A new wire reaches a pin through a V1 via from M2 and runs on M2 to M5, the layers that
the scratch route is given, and the touched nets' old wires lie on M2 to M5 with their vias down to M1. The change
therefore needs the masks of V1, M2, V2, M3, V3, M4, V4 and M5, and M1 only where the router lays wire on it, and no
mask from V5 up. The sign-off command holds V5 to M9 by its frozen check, and the hand-off compares the GDS of both
releases layer by layer.


Speed grades
------------

From release 3.0 the same die is binned at two speed grades. The 1.1 GHz grade serves receivers whose ADCs sample at
2.2 GS/s, so each slice covers a 1.1 GHz IF sub-band:

==========  ================  ===============
clock       standard grade    1.1 GHz grade
==========  ================  ===============
core_clk    1.0 ns            0.909 ns
adca_clk    2.0 ns            1.818 ns
adcb_clk    2.0 ns            1.818 ns
link_clk    6.4 ns            6.4 ns
scan_clk    10 ns             10 ns
==========  ================  ===============

Every other figure of the specification holds at both grades, and so does the frame of 256 core cycles. The layout is
signed off under the limits of each grade, by signoff/dbe_slice.toml and signoff/dbe_slice_1100.toml, which share the
implementation's part in signoff/implementation.toml. It is closed against the 1.1 GHz constraints, which bound every
path at least as tightly as the standard ones, while hold does not depend on the period.

Constraints of the grades
~~~~~~~~~~~~~~~~~~~~~~~~~

constraints/func.sdc is the one source of the functional constraints. It takes the core and ADC periods from two
variables, which constraints/grade_1100.sdc sets when it is read first, and which default to the standard grade's.
The flow takes the grade file from ``GRADE_SDC``. Every bound that counts one period follows the grade:

==========================================  ================  ===============
bound                                       standard grade    1.1 GHz grade
==========================================  ================  ===============
crossings, ADC and link to core and back    1,000 ps          909 ps
core_rst_n to its synchronizer              1,000 ps          909 ps
adca_rst_n and adcb_rst_n                   2,000 ps          1,818 ps
link_rst_n                                  6,400 ps          6,400 ps
==========================================  ================  ===============

The crossing bound must follow, because at 0.909 ns the Gray write pointer of the spectrum FIFO can change in
consecutive core cycles, and 1,000 ps of skew between its bits could show the link a count that was never written.
Scan shift is the same at both grades. tests/test_grade_constraints.tcl reads the constraints of each grade and
holds every period and bound to this table.

Budgets at 1.1 GHz
~~~~~~~~~~~~~~~~~~

A core stage has 909 ps at SS. After 30 ps of uncertainty, about 25 ps of clock OCV, 30 ps of skew and 110 to 135 ps
of flop overhead, and the 5% derate on the rest, about 665 ps of logic remain, against about 750 ps at 1.0 GHz. The
ADC data still changes 0.2 to 0.9 ns after the forwarded edge, which leaves about 0.92 ns of setup at 550 MHz, and
the strobe's 450 ps of input delay leaves about 235 ps to its register. The SRAMs (0.218 ns access, 50 ps setup) fit
with registered ports.

In core cycles the block works as at 1.0 GHz, but the link keeps its own clock. A spectrum takes 258 link cycles
(1,651.2 ns), which is 6.45 frames at 1.0 GHz and 7.1 frames of 232.7 ns at 1.1 GHz. A short integration of 7 frames
that follows a full one therefore ends while the previous spectrum is still being sent, and is dropped and counted
at 1.1 GHz where it is sent at 1.0 GHz. An integration of 8 frames leaves 62 link cycles for read responses at
1.0 GHz and 33 at 1.1 GHz. The interface note gives these windows for both grades.

Meeting the period
~~~~~~~~~~~~~~~~~~

The work is done in two steps. The bench is first made to derive every constant that depends on the clock ratio from
the periods, and to take the internal latencies that it aims at from an include written from the RTL, while the RTL
is held at release 2.1. Only then does the RTL change for the period, with the bench locked.

Feed-forward paths (the twiddle multipliers, the real split, the sideband products and the power terms) may take
pipeline registers, with the latency matched on the paths beside them (frame marks, valid, bin index, header fields
and the weight-bank swap, whose lead ``SEPARATION_DELAY`` moves with any stage added to the sideband products).
Paths inside a loop that the model fixes cycle by cycle take no latency: the correction's coefficient products and
sum, and the estimator's square, difference, notch, integrator and step. There only the tap sums ahead of the
products may be registered, or the products for the coefficient and its neighbours one step away precomputed. The
same holds for the saturating accumulators, the FIFO pointers and the control counters.

Pipeline registers are placed at the narrowest cut and counted against the scan budget. The longest chain may hold
1,100 flops, which lengthens the tester's shift by 3% over release 2.0's 1,066.

We synthesized, placed and routed release 2.1's RTL at both grades (runs/grade1100_placement.rst). Built with the
1.1 GHz constraints it meets 909 ps without a pipeline register, by 10.3 ps at placement and 21.0 ps in the sign-off
slack check of the routed layout, at the cost of 2% more cell area, SLVT at 11.7% of cells and 350 more hold
buffers. Only the layout built with the standard constraints misses 909 ps, by 60.6 ps over 693 endpoints, of which
about three quarters are feed-forward. The margin at 1.1 GHz is thin (466 endpoints within 50 ps at placement, 96 at
1.0 GHz), so pipeline registers remain the means to widen it, within the scan room that the record gives.

Release 3.0 is this layout: release 2.1's RTL, unchanged, built with the 1.1 GHz constraints at every stage and
signed off under both grades' limits. Copies of the twiddle-table and weight registers, which split their fan-out
without latency, were placed at 1.1 GHz and gave +8.3 ps against +10.3 ps (runs/register_copies.rst), so they were
left out. No pipeline register was added, so no loop took latency and the scan chains keep their lengths.
