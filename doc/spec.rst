=========================
corr_slice specification
=========================

corr_slice is one slice of the station correlator. It takes one baseband channel recorded at two ground stations
(A and B), removes the delay and fringe phase of the geometric model from each station, extracts the spacecraft
carrier and DOR tones of each station, and forms the accumulated cross-spectrum of the quasar band. The block is one
flat hardened level in sky130hd with ten SRAM macros, clocked at 90 MHz. The chip stacks eight copies, one per
recorded channel, so the outline is a 4:1 strip whose long edges abut the neighbouring slices.

Ports, registers, memory windows and the stream formats are given in the corr_slice interface description.

Data flow
=========

A beat on the sample stream carries one 2-bit complex sample of each station. A beat is accepted at most every
second core cycle, so each station runs at up to 45 Msample/s. Pipeline registers move every cycle and carry a valid
bit, so a missing beat is a bubble. Every stateful element (delay line, filter history, FFT delay line, counter) steps
only on a valid sample, and the cross-multiplier pairs A and B by order, not by cycle. A gap therefore pauses the
whole data path in step. The spectrum stream is the only place with back-pressure.

.. list-table::
   :header-rows: 1
   :widths: 5 22 55 18

   * - Step
     - Unit
     - Function
     - Rate
   * - 1
     - ``samp_ingress``
     - accepts a beat, splits it into the two station samples, runs the start and flush control
     - 1 beat per 2 cycles
   * - 2
     - ``delay_buffer`` (one per station)
     - writes each sample and reads the sample that is D samples old
     - 1 sample per 2 cycles
   * - 3
     - ``model_sequencer``
     - keeps the record queue, prefetches the next record into shadow registers, switches both stations at the first
       sample of a segment
     - once per segment
   * - 4
     - ``fringe_rotator`` (one per station)
     - multiplies the delayed sample by exp(-j phase) from a sine and cosine table
     - 1 sample per 2 cycles
   * - 5
     - ``tone_tracker`` (``TONE_TRACKERS`` per station)
     - own oscillator, complex mixer and accumulators on the rotated stream, double-buffered results
     - 1 sample per 2 cycles
   * - 6
     - ``pfb``
     - four-tap, 256-branch polyphase filter on both rotated streams, output interleaved A, B, A, B
     - 1 sample per cycle
   * - 7
     - ``fft256``
     - radix-2\ :sup:`2` single-path delay-feedback FFT, 8 stages, two interleaved streams
     - 1 sample per cycle
   * - 8
     - ``cross_multiplier``
     - pairs A and B of one channel and forms A times conj(B) with a rounding shift
     - 1 product per 2 cycles
   * - 9
     - ``spectral_accumulator``
     - read-modify-write of the channel words in the active bank, bank swap, read-out of the idle bank
     - 1 word per cycle
   * - 10
     - ``spec_egress``
     - 64-bit AXI4-Stream master with a skid buffer
     - up to 1 beat per cycle
   * - 11
     - ``cfg_axil``, ``cfg_regs``, ``dp_status``
     - AXI4-Lite slave, control registers, memory windows, tone results, status and counters
     - control clock

A frame is 256 samples of each station, so at the full input rate a cross-spectrum frame completes every 512 core
cycles. An integration is a programmable number of frames. The first frame of every integration writes its products
into the bank instead of adding them, so no bank is ever cleared.

``TONE_TRACKERS`` (2 to 4, default 3) is the sizing parameter. It is set after the first synthesis to the value that
comes nearest 38,000 placed cells, and the outline follows from that synthesis (see Floorplan).

Size
----

The 38,000 placed cells of the requirements were an estimate made before any synthesis. The trial synthesis gave
46,344, 48,944 and 52,537 cells at 2, 3 and 4 trackers, so ``TONE_TRACKERS`` is 2, the nearest allowed setting, and
the planned size is the measured one. Nothing is added or left out to reach the estimate. The sign-off limits hold
the placed count under a ceiling of 76,000 cells.

.. list-table:: Cells of the base revision by unit, in synthesis and in the routed layout of run r06 (without taps, decap and fill; a cell without a unit in its name counts with the unit of most of its loads)
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - Synthesis
     - Placed
   * - FFT (``u_fft``)
     - 22,894
     - 29,194
   * - tone trackers (``u_tones``)
     - 5,885
     - 7,135
   * - cross-multiplier (``u_cross``)
     - 4,627
     - 6,115
   * - everything else
     - 12,564
     - 17,846
   * - clock trees, port buffers and the scan enable and reset trees
     - 0
     - 2,726
   * - Total
     - 45,970
     - 63,016

The back end adds cells for scan, timing and slew repair, hold, the clock trees and the ports. Their breakdown by
kind and cause is in the run records. The table is that of release 1.0. The layout flow of release 1.1 takes the
same RTL to 44,903 cells in synthesis and 50,580 placed cells on the base (sign-off of record of release 1.1,
run record r13). The gated RTL of release 1.2 has no hold multiplexers and takes 38,139 cells in synthesis and
46,490 placed cells on the base, with scan enable and reset trees of at most 8 levels (run record r19).

Arithmetic
==========

All operations below are exact integer operations on two's complement values unless a rounding or saturation is
named. ``>>>`` is an arithmetic right shift, ``satN(v)`` clamps v to [-N, N] (as in ``sat15``), and ``rnd()`` rounds
half away from zero.

Input samples
-------------

Each station sample is a complex value with I and Q in {-3, -1, +1, +3}, coded in two bits each as sign and
magnitude. A component with magnitude bit m and sign bit s has the value ``(s ? -1 : +1) * (m ? 3 : 1)``. The bit
positions in a beat are given in the interface description. A zero-filled or flush sample is I = Q = 0.

Beat n (n = 0, 1, ... counted from the start) gives the samples x\ :sub:`A`\ [n] and x\ :sub:`B`\ [n].

Delay
-----

Each record gives each station an integer delay DELAY. The delay in use is D = DELAY clamped to 2 to 2,047 samples,
and a clamp sets the sticky status bit DELAY_CLAMP. In step2m a clamp of station B sets DELAY_CLAMP_B instead. The
delayed sample of beat n is::

    d_s[n] = x_s[n - D_s(n)]        if n - D_s(n) >= 0
    d_s[n] = 0                      otherwise (before the start)

where D\ :sub:`s`\ (n) is the delay of the segment in which beat n falls. The zero fill makes every output after a
start independent of old memory contents. The clamp keeps the read word apart from the word being written (see
Memories).

Model and phase
---------------

Each station has a 60-bit phase ``phi``, a 60-bit rate and a 16-bit acceleration ``acc``. At the first sample of a
segment they are loaded from the record, for both stations in the same cycle::

    phi  = PHASE << 28            (PHASE is 32 bits, so it fills phi[59:28])
    rate = RATE                   (60-bit two's complement)
    acc  = sign-extended ACCEL    (16-bit signed)

Sample k of the segment (k = 0 first) uses phi\ :sub:`k`, and::

    phi_{k+1}  = (phi_k + rate_k) mod 2^60
    rate_{k+1} = (rate_k + acc)   mod 2^60

One rate step is 2\ :sup:`-60` cycle per sample. At 45 Msample/s one acceleration step is about 0.0018 Hz/s, the
largest rate is 22.5 MHz and the largest acceleration is about 58 Hz/s. The phase is as wide as the rate so that the
low rate bits accumulate. With a 32-bit phase fed from the top of the rate, a rate of 2\ :sup:`28` - 1 would leave
the phase standing, where the true phase moves 0.105 cycle in 10 s, and an acceleration of 1 from rate 0 would leave
it standing for 6 s. With the 60-bit phase the table index first moves after about 2.1 s in the second case.

If the switch sample arrives with no record ready, the current model continues, with the delay kept and phase, rate
and acceleration stepping as above (see Model queue).

Sine and cosine table
---------------------

One table of 256 entries serves the rotators and the tone trackers. Entries are 6-bit signed::

    C[i] = rnd(31 * cos(2 * pi * i / 256))
    S[i] = rnd(31 * sin(2 * pi * i / 256))

For example C[0] = 31, S[0] = 0, C[16] = 29, S[16] = 12, C[32] = S[32] = 22, C[64] = 0, S[64] = 31.

Fringe rotator
--------------

The table index is taken from the top of the phase. The base revision truncates, and the rounding revision rounds to
the nearest table step::

    i = phi[59:52]                           (base)
    i = (phi[59:52] + phi[51]) mod 256       (round, step2 and step2m)

With d = d\ :sub:`I` + j d\ :sub:`Q` the delayed sample::

    pI = dI * C[i] + dQ * S[i]
    pQ = dQ * C[i] - dI * S[i]
    rI = sat15((pI + 4) >>> 3)
    rQ = sat15((pQ + 4) >>> 3)

This is d times exp(-j 2 pi i / 256), scaled by 31/8. The rotated sample r is 5-bit signed in I and Q. Flush samples
do not pass the rotator (see Flush).

With the truncated index a sample is turned by up to one table step (1/256 turn) less than its phase. When the phase
moves evenly across the table steps, a rotated tone therefore leads its true phase by half a step (0.70 degrees) on
average, by the same amount at every phase of the tone. The rounded index turns each sample by the nearest step and
leaves no such bias.

Tone trackers
-------------

Each station has ``TONE_TRACKERS`` trackers. Tracker t of station s has a 32-bit frequency word FREQ, copied at the
start. Frequency is FREQ / 2\ :sup:`32` of the sample rate, so one step is about 0.0105 Hz at 45 Msample/s.

A station's trackers begin at the station's first sample that is not zero-filled, which is the first n with
n - D\ :sub:`s`\ (n) >= 0. From that sample on, every sample of the station except flush samples is used, including
samples that a later, longer delay zero-fills. Each tracker has a 32-bit oscillator ``psi``, which is 0 at the first
used sample and adds FREQ after each used sample. The mixer uses the shared table with the truncated index in every
revision::

    i  = psi[31:24]
    mI = rI * C[i] + rQ * S[i]
    mQ = rQ * C[i] - rI * S[i]

The accumulators AI and AQ are 32 bits and wrap modulo 2\ :sup:`32`. An interval is INTERVAL used samples
(TONE_INTERVAL, with 0 taken as 1). The first sample of an interval writes A = m, and later samples add. After the
last sample of an interval, {AI, AQ, SEQ} moves to the tracker's result buffer, where SEQ counts the completed
intervals since the start (1 for the first), and the sticky status bit TONE_READY is set. All trackers of one station
share the interval count, so they complete together. The two stations complete at different samples when their delays
differ.

At a start the oscillators, accumulators and interval counts restart, and the result buffers are cleared to zero, so
SEQ = 0 means that no interval has completed in this run. A core reset clears them as well.

Filter bank
-----------

The filter bank takes the rotated samples of each station in sample order, and flush zeros in their place during a
flush. Branch b = n mod 256. With r\ :sub:`s`\ [n] = 0 for n < 0::

    y_s[n] = sum over t = 0..3 of h_t[b] * r_s[n - 256 t]

h\ :sub:`t`\ [b] is byte t (bits [8t+7:8t]) of coefficient word b, signed 8-bit, and byte 0 is the newest tap. The
output has 16-bit signed I and Q with no shift, and neither component ever exceeds 4 x 128 x 15 = 7,680 in magnitude. Zero history
before the start comes from a count of valid samples since the start, not from clearing the history memory.

The history word of station s and branch b, at address {s, b}, holds r[n-256] in bits [9:0], r[n-512] in [19:10] and
r[n-768] in [29:20], each as {Q[4:0], I[4:0]}. The outputs of both stations go to the FFT interleaved as
y\ :sub:`A`\ [n], y\ :sub:`B`\ [n], y\ :sub:`A`\ [n+1], and so on. Frame f of a station is samples 256f to 256f + 255.

FFT
---

``fft256`` is a radix-2\ :sup:`2` single-path delay-feedback FFT with decimation in frequency, 8 stages, on the two
interleaved streams. Its result is defined per station and frame on x[j] = y[256f + j], j = 0 to 255. Stage s
(1 to 8) applies, to I and Q separately::

    S(v) = sat32767(sh ? (v + 1) >>> 1 : v)       sh = FFT_SHIFT bit s-1

For pair p = 0 to 3 (stages 2p+1 and 2p+2), the frame is cut into sub-blocks of L = 256 / 4\ :sup:`p` samples, j is
the index inside a sub-block and Q = L/4.

#. Stage 2p+1 (BF2I). For j in [0, L/2), with a = x[j] and b = x[j + L/2], x[j] = S(a + b) and
   x[j + L/2] = S(a - b).
#. Stage 2p+2 (BF2II). First, for j in [3Q, L), x[j] = -j x[j], that is I' = Q and Q' = -I, which is exact. Then, for
   j in [0, Q) and [L/2, L/2 + Q), with a = x[j] and b = x[j + Q], x[j] = S(a + b) and x[j + Q] = S(a - b).
#. After pairs 0, 1 and 2 only, the twiddle multiplier. For j = qQ + r (q = 0 to 3, r = 0 to Q-1),
   x[j] = T(x[j] W(m)) with m = (r k(q) (256 / L)) mod 256 and k = [0, 2, 1, 3].

The twiddle table and the rounded, saturated product are::

    Wr(m) = rnd( 16384 * cos(2 * pi * m / 256))
    Wi(m) = rnd(-16384 * sin(2 * pi * m / 256))
    re    = xr * Wr - xi * Wi
    im    = xr * Wi + xi * Wr
    T(v)  = sat32767((v + 8192) >>> 14)

Output position i holds channel k = bitreverse8(i), and the result is the DFT
X[k] = sum of x[j] exp(-j 2 pi j k / 256), divided by 2 for each stage whose shift is on, apart from rounding and
saturation. Channel k is the frequency k/256 of the sample rate, and channels 128 to 255 are the negative
frequencies. The outputs leave per position i, A then B.

Saturation is symmetric everywhere, so every stored or multiplied value lies in [-32,767, 32,767]. This keeps the
-j step exact and bounds the cross product (see below). A stage without its shift can exceed 16 bits at the adder
(an SDF delay line stores the butterfly difference, one bit wider than its input), and the saturation keeps the
stored word within 16 bits. FFT_SHIFT resets to 0xFF, which halves at every stage and cannot saturate. The twiddle
product saturates as well, because a full-scale input at 45 degrees exceeds 16 bits after rotation. Stage 2 output
32,767 + j32,767 times W(32) = 11,585 - j11,585 gives re = 46,339 before saturation.

Stages step only on valid samples. The delay lines of stages 1, 2 and 3 (256, 128 and 64 words for both streams)
are in SRAM, and those of stages 4 to 8 (32, 16, 8, 4 and 2 entries) are flip-flops. Tags travel with the data and
mark the station, the first sample of a frame and a frame that holds a flush sample.

Cross product and shift
-----------------------

For each output position i of frame f, with A and B the two stations' outputs::

    Pr = Ar * Br + Ai * Bi
    Pi = Ai * Br - Ar * Bi
    V  = P                                  if XSHIFT = 0
    V  = (P + 2^(XSHIFT-1)) >>> XSHIFT      otherwise, computed at 33 bits

Because every FFT output lies in [-32,767, 32,767], the magnitudes of Pr and Pi are at most 2 x 32,767\ :sup:`2` =
2,147,352,578, which fits 32 signed bits. An FFT output of -32,768 would give 2\ :sup:`31` and overflow in one
frame. XSHIFT is 5 bits.

Accumulation
------------

Channel k = bitreverse8(i). The real word of channel k is at bank address k and the imaginary word at 256 + k. The
accumulator starts with the FFT output of input frame 0, the first complete frame after the start. Frames that hold
any flush sample are dropped. An integration is INTEG_FRAMES frames (0 taken as 1). Its first frame writes V and
later frames add V modulo 2\ :sup:`32` in the base and rounding revisions. A spectrum packet is therefore, for each
channel k, the sum of V[k] over the frames of its integration.

At the end of an integration the banks swap. The finished bank is read out, and the other bank takes the next
integration. The bank pointer is bank 0 after a core reset and is not changed by a start.

Read-out
--------

The read-out sends 256 beats, beat k = {imaginary[k], real[k]} for k = 0 to 255, in natural channel order, with
``spec_tlast`` on beat 255. It reads real and imaginary words on the two ports of the idle bank, so it can send one
beat per cycle.

Run control
===========

The core is IDLE, RUNNING or FLUSHING. RUN is a control register bit. The core reads it every core cycle.

Start
-----

A start happens in the first core cycle in which the core is IDLE and sees RUN = 1. This covers RUN being set and a
core reset ending with RUN = 1. At a start:

- every unit copies its settings (FFT_SHIFT, XSHIFT, INTEG_FRAMES, TONE_INTERVAL and each tracker's FREQ) into core
  registers that hold them until the next start,
- the model queue is emptied (HEAD := TAIL) and any prefetched record is dropped,
- delay buffers, filter history counts, FFT position counts, frame counts and tone trackers restart, and a one-cycle
  ``dp_start`` pulse marks the cycle.

Settings are copied so that a register write during a run or a flush cannot change a frame or an integration half
way. A write to these registers takes effect at the next start, and a read returns the written value, not the one
in use. The queue is emptied so that records left over from an earlier run never become the model of a new one.
Software must therefore push a run's records after the write that sets RUN. If RUN is set again while a flush is
still in progress, the start follows the end of the flush and drops any record pushed in between, so software sets
RUN only while STATUS shows neither RUNNING nor FLUSHING.

After a start the sample stream waits for a record. ``samp_tready`` stays low, and the status bit WAIT_MODEL is 1,
until a record has been pushed and loaded into the shadow registers. That record applies from sample n = 0.

Ingress
-------

A beat is accepted when ``samp_tvalid`` and ``samp_tready`` are both high. ``samp_tready`` is low in the cycle after
each accepted beat, and low unless the core is RUNNING with an active record. A source that offers a beat in every
cycle therefore gets every second cycle, and the filter bank and its history memory, which have one slot per sample
pair, never see two beats in a row.

Flush
-----

RUN cleared, as seen by the core while RUNNING, starts a flush. ``samp_tready`` goes low, and the ingress feeds
exactly 256 zero samples of each station, tagged as flush, one pair every 2 cycles. They go straight into the filter
bank, past delay buffers, rotators and trackers. The flush pushes the last frame out of the FFT, and every frame that
holds a flush sample is dropped by the accumulator. When the pipeline has drained, an integration that is unfinished
is discarded, which sets the sticky status bit DISCARD and counts DISCARD_COUNT, provided it had at least one
accumulated frame. The core is then IDLE. A read-out in progress completes normally. The settings copied at the start
stay in use through the flush.

Overrun
-------

If an integration ends while the read-out of the previous one is unfinished, the read-out completes, the finished
integration is discarded and its bank takes the next integration (whose first frame writes). The read-out is
finished when it has read channel 255 from the bank. It reads at most five beats ahead of the receiver, so up to
five beats may still wait to be taken then. The sticky status bit OVERRUN is set and OVERRUN_COUNT counts. The
demand on ``spec_tready`` that avoids any drop is given with the spectrum stream in the interface description. The
swap latency, from the last product of an integration to the first beat of its packet, is under 16 cycles.

Model queue
-----------

The model memory holds 16 records of 16 words, used as a circular queue. HEAD (the next record to load) and TAIL are
4-bit indices and COUNT runs from 0 to 16. A push, written through the CTRL register, queues record TAIL
(TAIL + 1, COUNT + 1). A push with COUNT = 16 is ignored and sets the sticky status bit PUSH_FULL. The sequencer
prefetches the record at HEAD into shadow registers, and HEAD + 1, COUNT - 1 when it takes it. It takes records only
while the core is RUNNING.

A segment lasts LENGTH samples (values below 16 taken as 16, which leaves the prefetch time). The next record applies
from the sample after the segment's last one (the switch sample), for both stations, and every accumulator loads in
one cycle. The sequencer makes a record active, sets its clamp flag and takes the next record before the record's
first sample. A run's first record is made active as soon as it is loaded. A later record is made active at the last
sample of the segment before it if it is loaded by then. Otherwise it is made active as soon as it is loaded, but not
earlier than two core cycles after the beat of that last sample, provided the switch sample has not arrived by then.
A record that misses this is not ready for the switch sample. A prefetched record that a flush drops sets no flag.

A record pushed at least 64 core cycles before its switch sample is in time, whatever pauses the source makes. A
record counts as queued from its push until its segment ends, which is when the next record is made active. A
segment also ends when a flush begins, and a start drops every queued record.

If no record is ready when the switch sample arrives, the current model continues (delay kept, phase, rate and
acceleration stepping) and the sticky status bit MODEL_EMPTY is set. The record stays active and queued during this
extension. A record loaded later is made active at the first sample accepted once it is loaded and applies from the
sample after that one, so the data of that run can no longer be predicted sample by sample. A run whose samples end
exactly where a segment ends does not set MODEL_EMPTY. Continuing keeps the sample stream and the spectra going
through a late update, and the status bit tells software that the model was stretched.

The active record and the prefetched record keep their slots while in use, and COUNT does not include them. While a
run uses both, at most 14 more records can be written and pushed. A write into a slot in use is refused (see the
interface description), and a push of such a slot queues its stored contents again.

Memories
========

All ten memories are the kit's 1rw1r macros, each behind a wrapper named by its shape (``sram_8x1024``,
``sram_32x256``, ``sram_32x512``). Port 0 reads and writes, port 1 reads. The wrapper registers every input at the
macro pins, the macro samples them one edge later, and a capture flip-flop at the pins takes the read data at the
following edge. Read data is valid 3 cycles after the request cycle and holds until the next read.

.. list-table::
   :header-rows: 1
   :widths: 24 30 28 18

   * - Instance
     - Macro and contents
     - Port 0
     - Port 1
   * - ``u_delay_a``, ``u_delay_b``
     - 1024 x 8, two 4-bit samples a word, 2,048 samples
     - sample write
     - delayed read
   * - ``u_model_ram``
     - 256 x 32, 16 records of 16 words
     - AXI write and read
     - sequencer prefetch
   * - ``u_history_ram``
     - 512 x 32, three past taps of each branch and station
     - write-back
     - read
   * - ``u_coeff_ram``
     - 256 x 32, four 8-bit taps of each branch
     - AXI write and read
     - filter read
   * - ``u_fft_delay1`` to ``u_fft_delay3``
     - 256 x 32, FFT stages 1 to 3 (256, 128 and 64 words used)
     - write
     - read ahead
   * - ``u_acc_bank0``, ``u_acc_bank1``
     - 512 x 32, real and imaginary words of 256 channels
     - write, or read-out
     - read, or read-out

The macros give no defined result for a read of a word that the other port writes in the same cycle, so the design
never issues one. Each memory excludes it by construction:

- Delay buffers. The clamp to 2 to 2,047 samples keeps the read word apart from the word being written in a
  2,048-sample ring.
- Filter history and accumulator banks. A word is read and written back a few cycles later, and the same word is
  next touched one frame later (512 cycles at the full rate).
- FFT delay lines. The word that a sample replaces is read ahead of the write, and the read-ahead follows the valid
  samples, so a gap cannot bring the two into one cycle.
- Model memory. The sequencer reads only queued records, and an AXI write into a queued record is refused.
- Coefficient memory. An AXI write is refused unless the data path is stopped, and the filter reads only while it
  runs.

Reads of one word on both ports in one cycle are allowed.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
   * - ``core_clk``
     - port ``core_clk``
     - 11.111 ns
     - func
   * - ``ctl_clk``
     - port ``ctl_clk``
     - 22.222 ns
     - func
   * - ``scan_clk``
     - port ``core_clk``
     - 40 ns
     - shift

The chip's clock generator divides ``ctl_clk`` from ``core_clk``, so every rising edge of ``ctl_clk`` is a rising
edge of ``core_clk``. The two clocks are timed together with no clock groups, and signals cross with no
synchronizer as ordinary single-cycle paths of the faster clock. The chip may place the two clock pins up to 0.3 ns
apart in phase, and the constraints add this window to the uncertainty between the two clocks for setup and hold.

Only the AXI4-Lite slave and the control registers run on ``ctl_clk``, and they stand at the west edge. Every SRAM
port is clocked by ``core_clk``, through a clock gate of its own. The control domain samples every second core edge,
so a one-cycle core event that it must see is held for two core cycles or made sticky.

Commands from the control domain to the core are one-control-cycle pulses, which the core takes on their rising
edge. The core's previous-value register resets to 1, so a reset of either domain alone never creates a command. A
pulse would be seen at two core edges if taken as a level, and a toggle would flip when one domain alone is reset.

A test clock mux behind the wrapper ``clock_mux`` feeds the control domain from ``core_clk`` when ``test_mode`` is
high, so that shift uses one clock.

Clock gating
============

A register that keeps its value in some cycles takes its clock through a clock gate, so that it is clocked only in
the cycles in which it loads. The gating was added after the RTL freeze as the power recovery of release 1.2. At
release 1.1 the workload drew 154.71 mW at tt against a target of 151.1 mW (run record r13), of which the SRAM
macros took 89.1 mW, the registers 34.6 mW, the clock network 16.7 mW and the logic 14.3 mW, and 5,378 flip-flops
held their value through a multiplexer and took every clock edge. Every gate is the wrapper ``clock_gate``, the
kit's integrated gate (``sky130_fd_sc_hd__sdlclkp``) with its test enable tied to ``scan_en``. The gate's enable is
the condition under which the registers behind it are written, and those registers load on every edge that the gate
passes, so none of them holds its value through a multiplexer. Registers that load under different conditions stand
behind different gates. A group of three bits or fewer stays on the free clock, because a gate and its branch of the
tree would cost more than the clock pins that it stops. The gates and the registers behind each are listed in the
clock gate list (document Clock gates, generated from the RTL).

.. list-table:: Gated register groups by unit
   :header-rows: 1
   :widths: 22 8 10 60

   * - Unit
     - Gates
     - Bits
     - Enables
   * - SRAM wrappers (10)
     - 54
     - 848
     - port requests (``p0_en``, ``p1_en``), read data arrival, and the macro clock pins by the port selects
   * - ``u_fft``
     - 52
     - 4,201
     - each stage's and twiddle multiplier's valid bits, the FIFO entry writes and read issue of stages 1 to 3, ``dp_start``
   * - ``u_cross``
     - 6
     - 464
     - the station pair, the multiplier's valid bits, ``dp_start``
   * - ``u_pfb``
     - 4
     - 217
     - ``rot_valid``, the product and sum valid bits, ``dp_start``
   * - ``u_egress``
     - 5
     - 325
     - the write of each buffer row, the load of the output beat
   * - ``u_accumulator``
     - 6
     - 178
     - ``accept``, ``op_valid[3]``, ``op_valid[4]``, ``dp_start``, frame and flush ends, read-out issue
   * - ``u_tones``
     - 21
     - 911
     - tone beats used (``in_used``, ``used_2_q``), result and frequency loads, ``dp_start``
   * - ``u_rotator_a``, ``u_rotator_b``
     - 4
     - 272
     - phase load or step, rate load
   * - ``u_sequencer``
     - 17
     - 346
     - record word loads, queue pushes and fetches, segment activation, switch and late activation
   * - ``u_delay_buffer_a``, ``u_delay_buffer_b``
     - 4
     - 30
     - sample beats, ``dp_start``
   * - ``u_ingress``
     - 2
     - 19
     - flush issue and drain
   * - ``u_status``
     - 4
     - 128
     - the counted events, ``dp_start``
   * - ``u_regs``
     - 29
     - 447
     - register writes, one gate for each byte lane
   * - ``u_axil``
     - 2
     - 78
     - accepted requests, read data
   * - Total
     - 210
     - 8,464
     -

The gate stands at its group in the data flow: each gated branch of the tree starts at a leaf of ``core_clk`` or
``ctl_clk`` beside the registers that it drives, and the clock tree is balanced to the registers behind the gates
as to the free ones. The skew limit counts these registers and the SRAM clock pins.

SRAM clocks
-----------

A macro draws the same energy at each clock edge whether or not its port is selected, so each port's clock pin is
gated too. The macro takes its select at the rising edge and holds it to the next one, and a selected port keeps its
word line on while the clock is low. Each port's gate therefore passes the edges at which the port is selected (its
pin register ``csb`` low), the edge after each of them, at which the macro takes the deselect and closes the row,
and every edge of a core reset from its second edge on. A register of the reset (``in_reset_q``) holds the gates
open then, so that the reset net itself reaches no gate enable. A row left open would meet a write of the other port
to the same word, which the macros do not define. A deselected port does nothing at its edge, so the gated clock
changes no read or write. The pin registers themselves load only on a request (``p0_en``, ``p1_en``), and the
capture registers only in the cycle in which read data arrives. Port 0 read data that no unit reads (the delay
buffers, the filter history and the FFT delay lines) has no capture register.

Behaviour of the gates
----------------------

- Reset. Registers behind a gate keep their asynchronous resets, which need no clock, so a reset clears them
  whatever the gate's state. A register with a synchronous reset or clear stands behind a gate only where the clear
  is part of the gate's enable: registers that a run start, a restart or a stop clears or presets (the positions and
  write and read addresses of the FFT stages and twiddle multipliers, ``u_fft.in_position`` and ``frame_flush``,
  ``u_pfb.branch``, the trackers' ``psi_q``, the stations' counts, both ``frame_count`` registers, ``last_frame``,
  the sequencer's ``queue_head`` and ``request_word_q``, the ingress ``flush_count_q`` and ``drain_q``, the delay
  buffers' ``write_index_q``) have the clearing condition in their enable, and ``acc_old`` and ``u_axil.rdata_q``,
  which load 0 in some cycles, load it inside their load condition. The gates of the control registers, the status
  counters, the sequencer's queue and segment registers, the rotators' phase and rate, the trackers' oscillators and
  accumulators, the station counts, the delay buffers, the ingress, the AXI read data and the accumulator's counters
  are also open while their reset is asserted. This changes nothing in silicon, where the reset holds the register,
  but a simulator that starts with the reset already low sees no reset edge and applies the reset only at a clock
  edge, and these registers are read before their first load. The other gates of registers with a reset (the FFT
  stages, twiddle multipliers, cross-multiplier, filter and egress, and, apart from the three below, the gates of
  release 1.1 in the tone, rotator, sequencer and control register units) stay shut in reset, because every run
  start loads or clears those registers before their value is used. The hold, result and SEQ gates of the tone
  registers also stay shut in reset, though their registers are read before any start. The reset clears them in
  silicon and in a four-state simulation. A two-state simulation must give every reset a falling edge, as the
  integration notes say.
- Run start, segment switch and frame boundary. The enables are the data path's valid bits and the load strobes of
  the units, so a gate opens in exactly the cycles in which its registers took new data before. The start of a run
  (``dp_start``), a segment switch and the frame boundary (every 512 cycles) are themselves load conditions of the
  registers that they set or clear, and they are part of those gates' enables.
- Mode change. In shift mode ``scan_en`` opens every gate, so every flip-flop shifts on ``scan_clk``. The gate's
  latch is transparent while its clock is low and takes the enable for the next edge there, so on return to func the
  first core edge is already gated by the enable that the shifted-in state gives, and no edge is lost or added.
- Timing. The enable of each gate is timed against the gate's clock as a setup and hold check, in both modes and at
  every corner, as any other endpoint.

Resets
======

Each domain has its own reset port, sampled by a synchronizer of its own domain (wrapper ``reset_sync``). The
synchronizer is a chain of plain flip-flops on the domain clock, so the reset asserts and releases on a clock edge
and no reset edge reaches either domain untimed. The domain's flip-flops take the last stage as their asynchronous
reset, so recovery and removal are timed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Stages
     - Domain uses
     - Other domain reads
   * - ``core_rst_n``
     - 4
     - stage 4
     - stage 2 and stage 4
   * - ``ctl_rst_n``
     - 3
     - stage 3
     - none

The control domain reads an early stage of the core reset, so it sees that reset before it acts. The core domain
reads no stage of the control reset and sees the control registers that stage 3 clears. The control domain reads both
core stages and holds back every core-target request while either is asserted. The early stage alone would admit a
request in the cycles after release in which the core is still in reset, and the final stage alone would admit one
in the cycles before the core enters reset. When ``test_mode`` is high the synchronizer is bypassed and the raw port
resets the domain. ``test_mode`` changes only while both resets are asserted. Each bypass is one multiplexer cell
in the RTL, so that in functional mode the raw port reaches no register past the synchronizer; synthesis of the
plain expression had added a redundant term that carried it to every reset pin.

What each reset alone does at the ports and registers is listed in the interface description.

Minimum reset length
--------------------

Either reset must be held for at least 4 cycles of its own clock. The length follows from the handshakes that the
reset must cover, because every flip-flop that has a reset clears at once through its asynchronous reset.

The reset ports are asynchronous, so the first clock edge after a reset falls may sample either value. A low of n
cycles is therefore sampled low at least n - 1 times in a row, and every synchronizer stage stays low for at least
n - 1 cycles.

- Core reset. The control domain samples the core stages at every second core edge and must see every core reset,
  to hold back core-target requests and to end an accepted one with SLVERR. Two core cycles of low stage contain a
  control edge, so n = 3 would be the least. Four core cycles (44.4 ns) give three cycles of low stage and one cycle of
  margin.
- Control reset. A memory-window access in flight is at most six core cycles long (request, the wrapper's three
  cycles, and two cycles of result held for the control domain). The control domain must stay in reset at least that
  long, so that no result of a transfer begun before the reset meets a transfer after it. Three control cycles cover
  six core cycles, so n - 1 >= 3 and the length is four control cycles (88.9 ns).

Modes and test
==============

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``core_clk`` and ``ctl_clk``
   * - shift
     - 1
     - 1
     - ``scan_clk`` on port ``core_clk``, both domains

In func the two test inputs are held at 0 by case analysis. In shift every clock gate is open through its test
enable and all flip-flops shift on ``scan_clk``.

Every flip-flop is a scan flip-flop in one of eight chains, ``scan_in[i]`` to ``scan_out[i]``. The chains are
stitched after placement from the west edge to the east edge. A lockup latch is inserted where a chain passes from
the control clock's tree to the core clock's. Clock gates are the kit's integrated gates with a test enable (wrapper
``clock_gate``), and the test enable is tied to ``scan_en``. The RTL leaves ``scan_in`` unread and ties ``scan_out``
to 0. A scan shift simulation runs through every chain of the layout's netlist.

Latency rule
============

The rotated sample of beat n must reach the filter bank input within 8 core cycles of the cycle in which beat n is
accepted. The delay buffer's SRAM read takes three of them, so the rotator has at most three register stages. A segment switch
must act on the very next sample, so the phase and rate accumulators are single-cycle loops with no multicycle
exception, and a switch loads every accumulator from the shadow registers in one cycle, with no SRAM read inside a
loop.

Timing budgets
==============

The slow corner is ss, 1.60 V, 100 C, with 5% derate on cells and nets, 0.33 ns setup uncertainty and scan
flip-flops. The register-to-register budget is derived below. Cell figures are taken from the kit's slow Liberty for
a scan flip-flop with a typical load and slew, and the clock figures are the targets, so the result is an estimate
until the clock tree is built.

.. list-table::
   :header-rows: 1

   * - Item
     - Local (ns)
     - Across the strip (ns)
   * - Period
     - 11.111
     - 11.111
   * - Setup uncertainty
     - -0.33
     - -0.33
   * - Skew target
     - -0.30
     - -0.30
   * - Clock to output and setup of the scan flip-flop
     - -1.15
     - -1.15
   * - Derate on the clock path that launch and capture do not share (5% of about 3 ns on each side)
     - 0
     - -0.30
   * - Left for logic and wire before derate
     - 9.33
     - 9.03
   * - Logic and wire after the 5% derate
     - 8.9
     - 8.6

A full adder costs about 1.2 ns at this corner. The 60-bit phase and rate accumulators and the 32-bit oscillators
therefore close in one cycle only as prefix adders. The 16 by 16 multipliers of the twiddles and the cross-multiplier
are split over three register stages, and the filter multiply and adder tree over two.

Each SRAM read has the half cycle after the falling edge, 5.56 ns, less the macro's clock to output with a 10%
derate (0.58 ns), the capture flip-flop's setup (about 0.45 ns) and the uncertainty (0.33 ns). About 4.2 ns remain
for the wire from the macro pin to the capture flip-flop. The macro figure comes from a typical-only model, so this is
an estimate. The address and mask registers also stand at the pins, because those pins carry a 0.04 ns slew limit
that no cell meets at the slow corner. The flow uses run-time copies of the macro views without that limit, the
constraints hold the pins to the design's data limit, and the pins are listed as macro pins with that reason. The
limits below are held by the project's SRAM pin slew check.

Every other data net is held to 1.0 ns at every corner, a third below 1.5 ns, where the cells' delay tables end, so
that derating and coupling at the slow corner stay inside the tables. Clock nets are held to 0.5 ns. Both limits
stand in the constraints of each mode.

The macro views characterize every input up to 0.04 ns only, so each SRAM input pin of the final layout is held to
a limit of its own, in both modes and at both corners. The macro views measure slew from 10% to 90% of the swing and
the cell library from 20% to 80%. The timer therefore gives a macro pin 4/3 of the slew that its driver has in the
cell library, and the limits below are in the macro's measure. Data and control pins take what a register at the pin
gives, with a small margin. The clock pins each hang behind their port's clock gate on a leaf of the ``core_clk``
tree, and take the slowest edge that the tree gives its registers.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Macro pins
     - Slew limit (ns)
     - Basis at the slow corner
   * - ``addr*``, ``wmask*``, ``din*``, ``csb*``, ``web*``
     - 0.20
     - sdfxtp_1 at the pin into 7.9 fF, 0.142 ns rising (0.189 ns at the pin)
   * - ``clk0``, ``clk1``
     - 0.27
     - slowest register clock pin of the ``core_clk`` tree, 0.196 ns (0.261 ns at the pin)

Floorplan
=========

The outline was fixed at RTL freeze (commit 85b280f) from the synthesis of the frozen RTL with
``TONE_TRACKERS`` = 2. The die is a 4:1 rectangle, the core sits inside it by 10 sites (4.60 um) at the short edges
and 2 rows (5.44 um) at the long edges, and the core area gives 44% starting utilization::

    A_core = (A_cells + A_macros) / 0.44
    W_die  = 4 * H_die
    A_core = (W_die - 9.20 um) * (H_die - 10.88 um)

A\ :sub:`cells` is the standard-cell area of that synthesis with every flip-flop counted as its scan twin.
A\ :sub:`macros` follows from the kit's abstracts.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um\ :sup:`2`)
   * - 1024 x 8
     - 455.3 x 446.46
     - 2
     - 406,546
   * - 256 x 32
     - 479.78 x 397.5
     - 5
     - 953,563
   * - 512 x 32
     - 683.1 x 416.54
     - 3
     - 853,615
   * - Total
     -
     - 10
     - 2,213,725

With A\ :sub:`cells` = 0.5304 mm\ :sup:`2` (9,265 flip-flops) and A\ :sub:`macros` = 2.2137 mm\ :sup:`2`,
A\ :sub:`core` comes to 6.236 mm\ :sup:`2`. Rounded to whole rows and sites the core is 10,884 sites by 457 rows
(5,006.64 by 1,243.04 um, 6.223 mm\ :sup:`2`, 44.09%), and the die is 5,015.84 by 1,253.92 um
(6.289 mm\ :sup:`2`, 6,289,462 um\ :sup:`2`). The sign-off limits hold every revision to this outline with the goal
``die_area_um2`` of at most 6,289,463 um\ :sup:`2`. The column table below gives the plan's widths; the placed
columns take the free width in the same proportions.

The macros stand in two rows along the long edges, in five columns that follow the data flow from west to east, with
a region of logic between columns. Columns are 456, 480 and 684 um wide for the 455.3, 479.78 and 683.1 um macros.

.. list-table::
   :header-rows: 1

   * - x (um)
     - North row
     - South row
     - Logic beside it
   * - 0 to 260
     -
     -
     - AXI4-Lite, registers, ingress
   * - 260 to 716
     - ``u_delay_a``
     - ``u_delay_b``
     -
   * - 716 to 1,316
     -
     -
     - model sequencer, rotators, tone trackers
   * - 1,316 to 1,796
     - ``u_model_ram``
     - ``u_coeff_ram``
     -
   * - 1,796 to 2,096
     -
     -
     - filter bank
   * - 2,096 to 2,780
     - ``u_history_ram``
     - ``u_fft_delay1``
     -
   * - 2,780 to 3,080
     -
     -
     - FFT stages 1 to 3, first twiddle
   * - 3,080 to 3,560
     - ``u_fft_delay2``
     - ``u_fft_delay3``
     -
   * - 3,560 to 4,110
     -
     -
     - FFT stages 4 to 8, twiddles, cross-multiplier
   * - 4,110 to 4,794
     - ``u_acc_bank0``
     - ``u_acc_bank1``
     -
   * - 4,794 to 4,900
     -
     -
     - egress, read-out

Each macro has pins on all four sides, with port 0 data on the south edge and most port 0 controls on the west edge,
port 1 data on the north edge and most port 1 controls on the east edge. Some address and clock pins of each port lie
on the north or south edge, so channel use is planned from the pin positions in the abstracts. North-row macros are
placed R0 and south-row macros MX, so port 0 faces the center channel and port 1 faces a channel of about 70 um
along the long edge, which holds the read capture flip-flops. Macros are at least 60 um apart. Soft placement
blockages keep the mouths of the channels free for wiring. Groups of spare cells are placed over the logic area
after the macros and before global placement, and stay fixed (see Spare cells and metal-only changes).

The height is set by the delay-buffer column, the tallest. Two 446.46 um macros, a center channel of at least 190 um
and two outer channels give::

    H >= 2 * 446.46 + 190 + 2 * 70 = 1,222.9 um   (A_cells >= 0.418 mm2)
    H >= 2 * 446.46 + 190 + 2 * 60 = 1,202.9 um   (A_cells >= 0.333 mm2)

If the outline comes out lower than the first line, the outer channels give way first, down to 60 um. The cell
area that reaches the second line is the least that keeps every channel rule at 44%, and the tracker count is chosen
with it in view.

Signals route on met1 to met4. Met5 carries power only.

Power
-----

The grid has met1 rails, met4 straps over the logic regions and met5 straps across the whole strip. The met5 straps
join the chip's met5 grid and the macros' met4 supply rings. The chip feeds the met5 straps at both short
edges. Static IR drop is analysed with those feed points and 5 mW in each macro, within 3% on each rail.

Clock tree
----------

``core_clk`` enters at the middle of the west edge and runs east as a trunk along the center channel, with a balanced
branch for each column and logic region. The SRAM clock pins are sinks of the same tree. The skew target is 300 ps at
every corner. The ``ctl_clk`` tree serves the west region only, and its insertion delay is matched to the core tree's
there. The project measures skew and insertion delay of both clocks on the layout.

Revisions
=========

Four revisions are built. The rounding revision and the second stepping are functional ECOs on the routed base
database. Each adds or moves at most 300 cells, with macros, pins, clock-tree buffers and the power grid held, and new
flip-flops join existing clock-tree leaves and scan chains. Step2m is a metal-only change of the routed step2, which
adds no cell. Each ECO is proven equivalent to its patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Revision
     - Change
     - CONFIG revision field
   * - base
     - rotator index truncated, accumulators wrap
     - 0
   * - round
     - rotator index rounded to the nearest table step, removing a half-step bias in tone phase
     - 1
   * - step2
     - rounding, and the accumulators saturate to [-2\ :sup:`31`, 2\ :sup:`31` - 1] instead of wrapping, with a
       sticky status bit OVF\ *b* set by an add that saturates in bank b
     - 2
   * - step2m
     - step2, with DELAY_CLAMP set by a clamp of station A alone and a new sticky status bit DELAY_CLAMP_B set by a
       clamp of station B; metal-only, its logic on spare cells that the base already holds
     - 3

Only the rotator index changes in the rounding revision. The tone trackers keep the truncated index in every
revision. In step2 the first frame of an integration still writes V, which always fits, and every later add that
leaves the 32-bit range gives the bound. An add in bank b whose real or imaginary sum is clamped sets OVF\ *b*,
also in an integration that a flush later discards. Writing 1 to the bit clears it, and an add that clamps at the
same core edge as the clear keeps it set. OVF0 and OVF1 read 0 in the other revisions.

The floorplan keeps placement room beside the rotators and the accumulator adder, and the clock-tree leaves and scan
segments there can take the new flip-flops. The routed base must keep at least 2.5 ns of setup slack at the
accumulator adder and 1 ns at the rotator's table index. Saturation adds about 2.1 ns after the adder, and placement
to routing loses 0.3 to 0.6 ns, so a reserve at placement alone would not do. A script checks both reserves on the
routed base.

The rounding revision adds half a table step (2\ :sup:`51` of the phase, bit 23 of PHASE) to the phase word as the
sequencer writes it into a station's shadow register, and the table index stays the truncated phi[59:52]. Every
later step of the rotator carries the offset unchanged, so the truncated index equals (phi[59:52] + phi[51]) mod 256
of the phase without the offset for every sample of the segment. The incrementer sits between the model memory's
capture register and the shadow register, off the one-cycle phase and rate loop and off the path from the phase
register to the table, so the 1 ns reserve at the table index is not used. It is also the smallest change to the
routed base (one 9-bit incrementer per station). The shadow and phase registers reset to 0 without the offset, which
no output sample uses, because every sample of a run follows the load of the run's first record.

In step2m a clamp of station A's delay sets DELAY_CLAMP and a clamp of station B's sets DELAY_CLAMP_B (STATUS[12]).
DELAY_CLAMP_B is cleared, kept by a set at the clear's edge and enabled onto ``cfg_irq`` (by IRQ_ENABLE[5]) as
DELAY_CLAMP is. Every new register is a spare scan flip-flop that resets to 0, on the free clock and reset of its
domain. The previous-value register of the new clear therefore holds the inverse of the clear
(``clear_clamp_b_ready``), so that its reset to 0 acts as the reset to 1 of the others. The sequencer keeps its
single clamp pulse, set one cycle after a record becomes active when either station clamps, and each station's
flag is that pulse gated by the station's shadow clamp register. In that cycle the shadow clamps still hold the
record just made active, because the next fetch starts then at the earliest and its words land four cycles or more
later, so no second pulse register is needed.

Release 1.2 carries both patches onto the gated RTL with the same function. The rounding patch applies unchanged.
The step2 patch writes the saturating adder into the block of ``acc_sum``, which now loads on the clock of its gate
(enable ``op_valid[4]``) with no enable test of its own, and its status counter hunk follows the gated counters of
``u_status``; the overflow event registers stay on the free clock.

Each revision is made as an ECO on its start layout. The patched RTL is synthesized, every register, macro input and
clock-gate enable whose function differs from the start layout is found by simulating both netlists on shared random
values of every register, port and macro output, and each such endpoint is patched. Where the patched function
differs from the start logic only under a condition that three start nets or fewer can give, a multiplexer or gate
on that condition is added in front of the endpoint and the start logic stays. Otherwise the changed part of the
cone is copied from the patched netlist, down to the nets whose function the start layout already has. New
registers take their scan twin, join the scan chain of the nearest register on the same clock and the flip-flop
leaf on that clock whose tree buffer, stronger than the kit's smallest, stands nearest, are placed beside that buffer,
and keep their patched names. Unchanged cells never move, and the new cells take free sites within 40 um of the cells that they connect
to. New gates take at least drive strength 2. A start net whose new loads lie more than
150 um from every start pin of the net, or whose slew at ss would pass 0.35 ns with them, gives them all to one
branch buffer beside its start pins, so that a start driver gains at most one input. Decap and fill along the new
nets give way to the slew repair's buffers, which keeps 30% of each slew and capacitance limit in hand. The stage
fails if any pin of its routed and extracted layout is over its slew, capacitance or fanout limit.

.. list-table:: ECO plan, from the patched netlists against the routed base
   :header-rows: 1
   :widths: 12 44 44

   * - Revision
     - Change at the registers
     - Where the new cells go
   * - round
     - ``u_sequencer.shadow_phase_a[31:23]`` and ``shadow_phase_b[31:23]`` take an incrementer; CONFIG reads 1
     - beside the sequencer's shadow registers, and beside ``u_regs`` for the CONFIG read
   * - step2
     - ``u_accumulator.acc_sum[31:0]`` take a saturating multiplexer behind the start adder, with the overflow
       condition made from start nets of the adder; new registers ``u_accumulator.ev_overflow[1:0]``,
       ``u_status.sticky_overflow[7:6]``, ``u_status.clear_overflow_prev[7:6]`` and ``u_regs.clear_overflow[7:6]``;
       STATUS, IRQ and CONFIG reads
     - beside the accumulator adder at the east end, beside ``u_status`` and ``u_regs`` in the west; the overflow
       event crosses the strip as a registered signal, with a whole core cycle for the crossing
   * - step2m
     - ``u_status.sticky_low[5]`` takes the pulse ``u_sequencer.delay_clamp`` gated by ``shadow_clamp_a_q``; new
       registers ``u_status.sticky_clamp_b`` (set by the same pulse gated by ``shadow_clamp_b_q``),
       ``u_status.clear_clamp_b_ready`` and ``u_regs.clear_clamp_b``; STATUS, IRQ and CONFIG reads
     - spare cells only: the two gates beside the sequencer's shadow clamps, the rest beside ``u_status`` and
       ``u_regs`` in the west; CONFIG moves the wire of one tie cell of ``u_regs.u_rev``

Spare cells and metal-only changes
==================================

Once a stepping has taped out, a late fix is made in metal alone and keeps every base layer, so that only the
metal and via masks are made again. Its new logic must then come from spare cells that the base layers already
hold. The revisions round and step2 were built as ECOs that add cells, and so changed every layer. The base
therefore holds groups of spare cells spread over the logic area, each with a tie cell and a spare register, from
which a metal-only change takes its gates and flip-flops.

Cells are named below without the kit's prefix ``sky130_fd_sc_hd__``.

Contents of a group
-------------------

The group is derived from the new logic cells that the round and step2 ECOs placed. The table gives them by master
from the patch lists of run record r19. The ECOs added 62 and 300 cells in all, and the rest were branch buffers
and repairs.

.. list-table:: New logic cells of the round and step2 ECOs by master
   :header-rows: 1

   * - Master
     - round
     - step2
   * - o21ai_0
     - 0
     - 48
   * - nand2_1
     - 8
     - 13
   * - mux2_1
     - 16
     - 1
   * - xnor2_1
     - 1
     - 15
   * - nor2_1
     - 2
     - 12
   * - a22oi_1
     - 4
     - 7
   * - inv_1
     - 2
     - 9
   * - a21oi_1
     - 0
     - 9
   * - and2_1
     - 3
     - 6
   * - xor2_1
     - 0
     - 9
   * - nor2b_1
     - 2
     - 5
   * - a21o_1
     - 1
     - 5
   * - a221oi_1
     - 1
     - 5
   * - sdfrtp_1
     - 0
     - 6
   * - and3_1
     - 0
     - 4
   * - nand2b_1
     - 0
     - 4
   * - nand3_1
     - 1
     - 2
   * - o2bb2ai_1
     - 0
     - 3
   * - a221o_1
     - 0
     - 2
   * - and3_4
     - 1
     - 1
   * - nand4_1
     - 1
     - 1
   * - o21bai_1
     - 0
     - 2
   * - o22ai_1
     - 0
     - 2
   * - or2_1
     - 0
     - 2
   * - sdfstp_1
     - 0
     - 2
   * - a211o_4, a21boi_0, a21oi_2, a2bb2oi_1, a32o_1, and2_4, fa_1, fa_2, maj3_1, o21a_1, o221ai_1, o2bb2a_1,
       or4_1 (each)
     - 0
     - 1
   * - Total
     - 43
     - 188

Taken over all drive strengths, the functions used most are o21ai (48), nand2 (21), mux2 (17), xnor2 (16), nor2
(14), a22oi (11), the inverter (11) and a21oi (10). A group holds one gate of each. The next functions are made from
two of these gates: and2 from nand2 and the inverter, or2 from nor2 and the inverter, and xor2 from xnor2 and the
inverter. The variants with an inverted input and the wider gates are made in the same way. The group's only register is sdfrtp_1, the
scan flip-flop with reset. A register with an asynchronous set would be a reset flip-flop with inverted data and
output; the mapping script of the metal-only stage does not build that, and stops on a new register with a set.

The gates are of drive strength 2. A metal-only change cannot resize a cell, and a spare may stand up to 250 um
from its loads, so every gate must drive a long wire as it stands. The table gives the masters as synthesis chose
them; the ECO stage takes every new gate to at least drive strength 2 before placing it (setting
``ECO_MIN_DRIVE``). The flip-flop is of drive strength 1, the only size of the scan flip-flop with reset below 2,
and a long net on its output takes a spare buffer (see Repairs in metal). The buffer is buf_4, which with inv_2 also serves the slew and timing repairs
of a metal-only change (see Repairs in metal).

.. list-table:: Cells of group NN, as the layout settings ``SPARE_FLOP_CELL``, ``SPARE_TIE_CELL`` and ``SPARE_LOGIC_CELLS`` give them
   :header-rows: 1
   :widths: 30 16 54

   * - Instance
     - Cell
     - Use
   * - ``spare_gNN_flop``
     - sdfrtp_1
     - register on ``core_clk``
   * - ``spare_gNN_flop_ctl``
     - sdfrtp_1
     - register on ``ctl_clk``, in the control area only
   * - ``spare_gNN_tie``
     - conb_1
     - constant for the group's inputs
   * - ``spare_gNN_inv_2``
     - inv_2
     - inverter, load split in repairs
   * - ``spare_gNN_buf_4``
     - buf_4
     - load split in repairs
   * - ``spare_gNN_nand2_2``
     - nand2_2
     -
   * - ``spare_gNN_nor2_2``
     - nor2_2
     -
   * - ``spare_gNN_o21ai_2``
     - o21ai_2
     -
   * - ``spare_gNN_a21oi_2``
     - a21oi_2
     -
   * - ``spare_gNN_a22oi_2``
     - a22oi_2
     -
   * - ``spare_gNN_xnor2_2``
     - xnor2_2
     -
   * - ``spare_gNN_mux2_2``
     - mux2_2
     -

A group has 11 cells, and a group in the control area has 12.

Connections in the base
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pin
     - Connection in the base
   * - conb_1 LO
     - net ``spare_gNN_tie_lo``, the group's own constant
   * - conb_1 HI
     - open
   * - every input of the group's gates
     - ``spare_gNN_tie_lo``
   * - outputs of the group's gates
     - open
   * - sdfrtp_1 D
     - ``spare_gNN_tie_lo``
   * - sdfrtp_1 CLK
     - a leaf of the free ``core_clk`` tree, which passes no clock gate (``ctl_clk`` for ``spare_gNN_flop_ctl``)
   * - sdfrtp_1 RESET_B
     - the reset tree of its domain
   * - sdfrtp_1 SCE
     - the scan enable tree
   * - sdfrtp_1 SCD and Q
     - a scan chain, stitched by location with the design's flip-flops

A constant input takes a tie cell, never a rail, as everywhere else in the design. A metal-only change cuts the
inputs that it uses from the tie net and wires them, and the output, into the new logic.

The spare flip-flop stands in the clock, reset, scan enable and scan trees like any register of the design, so a
metal-only change wires only its D and Q. Its Q keeps driving the next scan input, and the chains keep their order
and length. The cost is clock power, because the clock pin of every spare flip-flop toggles on every edge of its
clock while its data stays constant. All spare cells together must draw under 0.5 mW on the workload. The figure
of the base is in run records r21 to r23. A spare flip-flop with its clock pin tied would draw no clock power, but a change
would then have to wire its clock onto a leaf of the tree in metal. That adds load to the leaf and changes its
skew after the tree was balanced, and the flip-flop would have no scan access.

Spare gates, the tie cells and the tie nets are marked dont_touch in the flow, so no optimization or repair
removes, resizes or reuses them. Spare flip-flops are not marked, because the clock tree builder and the reset and
scan enable trees must take their pins, but they are fixed in place like the gates.

Placement of the groups
-----------------------

The groups are placed by a script of the floorplan stage, after macro placement and before global placement, and are
fixed. The script finds the macros and the blockages at the channel mouths in the database. The logic area is the
core less the macros and their halos. A candidate center is a point of the 20 um grid at which the group's box
clears the macros with their halos, the channel mouths and the edge of the core. Each candidate covers the grid
points of the logic area within the cover radius, and the script takes the candidate that covers the most points
still open until every point is covered. The radius is the reach target less the group's own extent, the distance
from any place to its nearest grid point and a margin of 2 um::

    e       = sqrt(12^2 + 6.8^2)               = 13.8 um   (half the 24 um width, half of five rows)
    r_cover = 250 - e - 20 / sqrt(2) - 2       = 220.1 um

A group is packed into the three rows nearest its center, or into up to five where taps and other groups leave
too few free sites. Every place in the logic area then lies within 250 um, in a straight line, of every cell of
some group. Groups are numbered from west to east.

The groups lie along the core data path and in the control area. The control area is the part of the center
channel west of the east edge of the second macro column (``u_model_ram`` and ``u_coeff_ram``), which holds the
``cfg_`` ports and the control domain at its west end. Its groups carry the second flip-flop on ``ctl_clk``. The
``ctl_clk`` tree therefore also reaches these flip-flops east of the west region.

.. list-table:: Targets for the spare cells
   :header-rows: 1
   :widths: 60 40

   * - Target
     - Limit
   * - Spare cells, as a share of the placed cells (taps, decap, fill and macros not counted)
     - at most 2%
   * - Spare scan flip-flops
     - at least 24, some of them on ``ctl_clk``
   * - Straight-line distance from every register to every cell of its nearest complete group
     - at most 250 um
   * - Power of all spare cells on the workload
     - under 0.5 mW

A group is complete while no metal-only change has used any of its cells. Note that the wire from a register
250 um away in a straight line may be up to 354 um long, because the router runs on horizontal and vertical tracks.
The group count, the cell count and share, the spare flip-flops and the worst reach of the base are measured in
run records r21 to r23.

The project's spare check reads a layout and the floorplan in which the groups were placed. It fails if a spare
cell has moved, changed master or is not fixed, if a tie or connection differs from the table in Connections in the
base, if a spare flip-flop is on no scan chain, or if a target other than power is missed. Cells that a metal-only
change has used are given to it as a list, and their groups no longer count as complete.

Repairs in metal
----------------

A metal-only change can neither resize nor add a cell. Its new logic is mapped onto spare cells by a script of the
stage: each new gate becomes a network of up to three spare cells with tied inputs where needed (a nand2 or nor2
with one input tied serves as an inverter, a mux2 with its select tied as a buffer), taken from the nearest group
that holds them, and a gate that drives an endpoint of the start layout is placed by that endpoint, since the old
logic there is its critical input. Each new register takes a spare flip-flop on the same clock and reset.

Slew is kept by the same rule as in the other ECOs. A net that gains loads more than 150 um from its driver gives
them to a spare buf_4, or a spare mux2 wired as a buffer, that lies within half that distance of the driver, so the
driver sees one short extra wire. Setup is repaired by rerouting a net shorter or on a higher layer of lower
resistance, or by a spare buffer that splits its load. Hold has no delay cell to draw on: a new register whose data
comes from a register of the other clock through two cells or fewer gets three spare buffers in series ahead of its
D pin, whose cells and wires give the delay. An antenna violation is cured in the route by metal bridges alone, a
jump between signal layers near the gate, because no diode can be added. Signals route on met1 to met4, so on a
met4 wire the bridge goes down. The stage fails if an antenna violation is left, and its slew, capacitance and
slack are judged by the sign-off.

Revision code
-------------

CONFIG[7:4] comes from ``rev_code`` (instance ``u_regs.u_rev``), which holds four conb_1 tie cells, one for each
bit. Each bit's wire leaves the HI or the LO output of its own cell, as the wrapper's parameter CODE selects, and
each revision's RTL sets CODE. Synthesis keeps the four cells. Global placement puts them beside the CONFIG read
multiplexer that they feed, and the layout flow then marks them dont_touch (setting ``REVISION_TIE_CELLS``), so
that the tie repair gives them no copies. The flow stops if the setting does not name exactly four cells. A
revision sets a bit by moving its wire from LO to HI of the same cell, and clears it by moving the wire back: step2
(code 2) is made on round (code 1), so its ECO moves CONFIG[4] back to LO and CONFIG[5] to HI. The ECO stage finds
these moves by the cells' names before it looks for any other change.

.. list-table::
   :header-rows: 1

   * - Revision
     - Code
     - Bits on HI
   * - base
     - 0
     - none
   * - round
     - 1
     - CONFIG[4]
   * - step2
     - 2
     - CONFIG[5]
   * - step2m
     - 3
     - CONFIG[4] and CONFIG[5]

The round and step2 ECOs set their codes by this wiring, and each is checked for equivalence with its revision's
RTL, which sets CODE.

Revision step2m
---------------

step2m is the first metal-only revision. STATUS[5] (DELAY_CLAMP) is set by a clamp of station A only, the new
STATUS[12] (DELAY_CLAMP_B) by a clamp of station B, ``cfg_irq`` takes DELAY_CLAMP_B under IRQ_ENABLE[5], and CONFIG
reads 3. The change is made on the routed layout of step2 by wiring the spare cells nearest the drivers and loads,
and its new registers are spare flip-flops. No cell is added, removed, moved or resized, fill included, so every
base layer of step2 stays. The stage checks this against the start layout, and the sign-off's [frozen] table
checks the base layers again. The final netlist must be proven equivalent to the patched RTL. Its new registers are
spare instances, so equivalence pairs them by function, not by name. The spare cells that it used are listed, and
the spare check of step2m counts their groups as used.
