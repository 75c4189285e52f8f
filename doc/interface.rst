=====================
corr_slice interface
=====================

corr_slice takes samples of two stations on an 8-bit AXI4-Stream, sends accumulated cross-spectra on a 64-bit
AXI4-Stream, and is controlled through a 32-bit AXI4-Lite slave. The function and arithmetic behind the ports are
given in the corr_slice specification.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 15 8 40

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - core clock, 11.111 ns (``scan_clk``, 40 ns, in shift mode)
   * - ``ctl_clk``
     - in
     - 1
     -
     - west
     - control clock, 22.222 ns, divided from ``core_clk`` with coinciding rising edges
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``ctl_rst_n``
     - in
     - 1
     - async
     - west
     - control reset, active low
   * - ``samp_tdata``
     - in
     - 8
     - ``core_clk``
     - west
     - one sample of each station
   * - ``samp_tvalid``
     - in
     - 1
     - ``core_clk``
     - west
     - beat offered
   * - ``samp_tready``
     - out
     - 1
     - ``core_clk``
     - west
     - beat accepted when high with ``samp_tvalid``
   * - ``spec_tdata``
     - out
     - 64
     - ``core_clk``
     - east
     - real part in [31:0], imaginary part in [63:32]
   * - ``spec_tvalid``
     - out
     - 1
     - ``core_clk``
     - east
     - beat offered
   * - ``spec_tlast``
     - out
     - 1
     - ``core_clk``
     - east
     - last beat (channel 255) of a packet
   * - ``spec_tready``
     - in
     - 1
     - ``core_clk``
     - east
     - beat taken when high with ``spec_tvalid``
   * - ``cfg_awaddr``, ``cfg_araddr``
     - in
     - 12 each
     - ``ctl_clk``
     - west
     - byte address
   * - ``cfg_awvalid``, ``cfg_wvalid``, ``cfg_arvalid``, ``cfg_bready``, ``cfg_rready``
     - in
     - 1 each
     - ``ctl_clk``
     - west
     - AXI4-Lite handshakes
   * - ``cfg_wdata``
     - in
     - 32
     - ``ctl_clk``
     - west
     - write data
   * - ``cfg_wstrb``
     - in
     - 4
     - ``ctl_clk``
     - west
     - byte strobes
   * - ``cfg_awready``, ``cfg_wready``, ``cfg_arready``, ``cfg_bvalid``, ``cfg_rvalid``
     - out
     - 1 each
     - ``ctl_clk``
     - west
     - AXI4-Lite handshakes
   * - ``cfg_bresp``, ``cfg_rresp``
     - out
     - 2 each
     - ``ctl_clk``
     - west
     - OKAY (00) or SLVERR (10)
   * - ``cfg_rdata``
     - out
     - 32
     - ``ctl_clk``
     - west
     - read data
   * - ``cfg_irq``
     - out
     - 1
     - ``ctl_clk``
     - west
     - interrupt, active high, from a register
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 0 in func, 1 in shift
   * - ``scan_en``
     - in
     - 1
     - static
     - west
     - 0 in func, 1 in shift
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - west
     - chain inputs (unread in the RTL, stitched in the layout)
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - east
     - chain outputs (0 in the RTL, driven by the chains in the layout)

The parameter ``TONE_TRACKERS`` (2 to 4, default 3) sets the number of tone trackers per station. CONFIG reports it.

Every input and output of an interface has the same budget in both directions, counted from the mean clock arrival
at the registers.

In simulation of the RTL, inputs must change away from the rising edge of their clock, as they do in silicon after
the clock-to-output time of their driver. Several inputs reach the enables of clock gates (``cfg_*`` the AXI request
registers, ``spec_tready`` the spectrum output registers), and a simulator that runs the design's flip-flops before
an input written at the same edge may let a gated register take the new value one cycle early. The project's
testbench changes its inputs at the falling edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - ``samp_*``
     - ``core_clk``
     - 4.4 ns of 11.111 ns
   * - ``spec_*``
     - ``core_clk``
     - 5.0 ns of 11.111 ns
   * - ``cfg_*`` (``cfg_irq`` included)
     - ``ctl_clk``
     - 10 ns of 22.222 ns

Sample stream
=============

A beat is taken at a rising edge of ``core_clk`` at which ``samp_tvalid`` and ``samp_tready`` are both high. Each
beat holds one complex sample of each station.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - [0]
     - station A, I magnitude (0: 1, 1: 3)
   * - [1]
     - station A, I sign (1: negative)
   * - [2]
     - station A, Q magnitude
   * - [3]
     - station A, Q sign
   * - [7:4]
     - station B, in the same order

``samp_tready`` is low:

- during a core reset,
- while the core is IDLE or FLUSHING,
- after a start until the first record of the run is loaded (STATUS.WAIT_MODEL = 1),
- in the cycle after each accepted beat.

Otherwise it is high. The source must follow the AXI4-Stream rules (``samp_tvalid`` not waiting for
``samp_tready``, and data held while a beat waits). Beats are numbered from 0 at each start.

Spectrum stream
===============

A packet is one integration, 256 beats in channel order.

.. list-table::
   :header-rows: 1

   * - Beat
     - ``spec_tdata[31:0]``
     - ``spec_tdata[63:32]``
     - ``spec_tlast``
   * - k = 0 to 254
     - real part of channel k, signed
     - imaginary part of channel k, signed
     - 0
   * - 255
     - real part of channel 255
     - imaginary part of channel 255
     - 1

Channel k is the frequency k/256 of the sample rate, and channels 128 to 255 are the negative frequencies.
``spec_tvalid`` stays high, and ``spec_tdata`` and ``spec_tlast`` hold, until the beat is taken. ``spec_tvalid`` is
low during a core reset, and a core reset ends a packet in progress without ``spec_tlast``. The receiver must drop
such a partial packet.

At the full input rate an integration ends every 512 x INTEG_FRAMES core cycles, and the first beat of its packet is
offered less than 16 cycles after it ends. The receiver must therefore take the 256 beats of a packet within
512 x INTEG_FRAMES - 16 core cycles of the first beat being offered. A lower input rate lengthens the frames and eases
this. If the receiver is slower, an integration that ends before the read-out of the previous packet has read
channel 255 from the bank is discarded, STATUS.OVERRUN is set and OVERRUN_COUNT counts. Packets leave in
integration order, and a discarded integration leaves no packet.

AXI4-Lite port
==============

The slave serves one transfer at a time and has no protection signals. Bits [1:0] of an address are ignored.

- A write is taken when ``cfg_awvalid`` and ``cfg_wvalid`` are both high. The address and data handshakes complete
  in the same cycle, never one without the other.
- A new request is accepted only after the response of the previous one has been taken, so responses are in
  acceptance order.
- If a write (both valids high) and a read are waiting in the same cycle, the write is served first. A read of the
  written address then returns the written value.
- A response is OKAY (00) unless stated below. SLVERR (10) is given for a refused write and for a core-target
  transfer cut by a core reset. Read data of an SLVERR read is 0.
- WSTRB applies per byte everywhere. A byte with its strobe low is not written, cleared or pushed.
- Unmapped addresses read 0 and ignore writes, with OKAY. Writes to read-only registers and fields are ignored with
  OKAY. Reserved bits read 0.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - Range
     - Contents
     - Domain
   * - 0x000 to 0x07F
     - control registers
     - control
   * - 0x080 to 0x0FF
     - status and counters
     - core
   * - 0x100 to 0x17F
     - tone trackers, 16 bytes each
     - FREQ, RES_Q, RES_SEQ control, RES_I core
   * - 0x400 to 0x7FF
     - model memory window
     - core
   * - 0x800 to 0xBFF
     - coefficient memory window
     - core
   * - 0x180 to 0x3FF, 0xC00 to 0xFFF
     - unmapped
     - control

A core-target request is one to the range 0x080 to 0x0FF (holes included), to the RES_I word of a present tracker,
or to either memory window. Every other address is a control target.

Control registers
-----------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 10 8 46

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Function
   * - 0x000
     - CTRL
     - [0] RUN
     - RW
     - 0
     - 1 runs the data path, 0 stops it with a flush
   * -
     -
     - [1] PUSH
     - W
     - 0
     - writing 1 pushes one record (reads 0)
   * - 0x004
     - FFT_SHIFT
     - [7:0]
     - RW
     - 0xFF
     - bit s-1 enables the rounding shift of FFT stage s
   * - 0x008
     - XSHIFT
     - [4:0]
     - RW
     - 0
     - rounding shift of the cross product
   * - 0x00C
     - INTEG_FRAMES
     - [15:0]
     - RW
     - 1
     - frames per integration (0 taken as 1)
   * - 0x010
     - TONE_INTERVAL
     - [23:0]
     - RW
     - 0x10000
     - samples per tone interval (0 taken as 1)
   * - 0x014
     - IRQ_ENABLE
     - [11:2]
     - RW
     - 0
     - bit b enables STATUS bit b onto ``cfg_irq``, and in step2m bit 5 also enables bit 12
   * - 0x018
     - CONFIG
     - [3:0]
     - RO
     - ``TONE_TRACKERS``
     - trackers per station
   * -
     -
     - [7:4]
     - RO
     - revision
     - 0 base, 1 round, 2 step2, 3 step2m

FFT_SHIFT, XSHIFT, INTEG_FRAMES, TONE_INTERVAL and FREQ are copied by the core at each start and held until the next
one. A write during a run takes effect at the next start, and a read returns the written value.

Status and counters
-------------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 10 8 46

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Function
   * - 0x080
     - STATUS
     - [0] RUNNING
     - RO
     - 0
     - the core is RUNNING (waiting for a record included)
   * -
     -
     - [1] FLUSHING
     - RO
     - 0
     - the core is FLUSHING
   * -
     -
     - [2] OVERRUN
     - W1C
     - 0
     - an integration was discarded because the read-out of the previous packet was unfinished
   * -
     -
     - [3] DISCARD
     - W1C
     - 0
     - an unfinished integration was discarded at the end of a flush
   * -
     -
     - [4] MODEL_EMPTY
     - W1C
     - 0
     - the switch sample of a segment arrived with no record ready, and the model was continued
   * -
     -
     - [5] DELAY_CLAMP
     - W1C
     - 0
     - a record's delay was clamped to 2 or 2,047 (in step2m, station A's delay only)
   * -
     -
     - [6] OVF0
     - W1C
     - 0
     - bank 0 saturated (step2 and step2m, reads 0 in base and round)
   * -
     -
     - [7] OVF1
     - W1C
     - 0
     - bank 1 saturated (step2 and step2m, reads 0 in base and round)
   * -
     -
     - [8] WAIT_MODEL
     - RO
     - 0
     - the run is waiting for its first record
   * -
     -
     - [9] PUSH_FULL
     - W1C
     - 0
     - a push found 16 records queued and was ignored
   * -
     -
     - [10] TONE_READY
     - W1C
     - 0
     - a tone interval completed
   * -
     -
     - [11] SPEC_DONE
     - W1C
     - 0
     - the last beat of a packet was taken
   * -
     -
     - [12] DELAY_CLAMP_B
     - W1C
     - 0
     - station B's delay was clamped to 2 or 2,047 (step2m, reads 0 in the other revisions)
   * - 0x084
     - QUEUE
     - [3:0] HEAD
     - RO
     - 0
     - next record to load
   * -
     -
     - [11:8] TAIL
     - RO
     - 0
     - record that the next push queues
   * -
     -
     - [20:16] COUNT
     - RO
     - 0
     - records queued and not yet loaded, 0 to 16
   * - 0x088
     - OVERRUN_COUNT
     - [31:0]
     - RO
     - 0
     - overruns since core reset, wraps
   * - 0x08C
     - DISCARD_COUNT
     - [31:0]
     - RO
     - 0
     - discards since core reset, wraps
   * - 0x090
     - FRAME_COUNT
     - [31:0]
     - RO
     - 0
     - frames written or added into a bank since the start, wraps
   * - 0x094
     - SPEC_COUNT
     - [31:0]
     - RO
     - 0
     - packets sent since core reset, wraps

The W1C bits are sticky. Writing 1 clears a bit, and the clear acts at one core edge. An event at that same edge
keeps the bit set, so no event is lost. RUNNING, FLUSHING and WAIT_MODEL show the present state and ignore writes.
Every count and bit here returns to 0 at a core reset. FRAME_COUNT also returns to 0 at a start, and it counts the
frames of integrations that are later discarded, but not the dropped flush frames.

``cfg_irq`` is a control-domain register, high while any STATUS bit in [11:2] is 1 with its IRQ_ENABLE bit set. In
step2m it is also high while DELAY_CLAMP_B is 1 with IRQ_ENABLE bit 5 set, so one enable covers the clamps of both
stations. It follows a change of those bits within two control cycles.

Revisions
---------

The four revisions share the register map and differ only in the fields below. IRQ_ENABLE bits 6 and 7 are
writable in every revision.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 25 25

   * - Field
     - base
     - round
     - step2
     - step2m
   * - CONFIG[7:4]
     - 0
     - 1
     - 2
     - 3
   * - STATUS[5] DELAY_CLAMP
     - set by a clamp of either station
     - set by a clamp of either station
     - set by a clamp of either station
     - set by a clamp of station A
   * - STATUS[6] OVF0, STATUS[7] OVF1
     - read 0, writes ignored
     - read 0, writes ignored
     - W1C, set by an add that saturates in bank 0 or bank 1
     - as in step2
   * - STATUS[12] DELAY_CLAMP_B
     - reads 0, writes ignored
     - reads 0, writes ignored
     - reads 0, writes ignored
     - W1C, set by a clamp of station B, onto ``cfg_irq`` under IRQ_ENABLE[5]

Tone trackers
-------------

Tracker t of station s (s = 0 for A, 1 for B) has its registers at 0x100 + 0x10 x (4s + t). Slots with
t >= ``TONE_TRACKERS`` read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 12 10 46

   * - Offset
     - Register
     - Bits
     - Access
     - Reset
     - Function
   * - +0x0
     - FREQ
     - [31:0]
     - RW
     - 0
     - oscillator step, FREQ / 2\ :sup:`32` of the sample rate (control domain)
   * - +0x4
     - RES_I
     - [31:0]
     - RO
     - 0
     - I of the last completed interval (core domain). The read captures RES_Q and RES_SEQ. A RES_I read that ends
       with SLVERR captures nothing, and RES_Q and RES_SEQ keep their values.
   * - +0x8
     - RES_Q
     - [31:0]
     - RO
     - 0
     - Q captured by the last RES_I read of this tracker (control domain)
   * - +0xC
     - RES_SEQ
     - [31:0]
     - RO
     - 0
     - SEQ captured by the last RES_I read of this tracker (control domain)

Each tracker has its own hold registers for RES_Q and RES_SEQ. A result is read as RES_I first, then RES_Q and
RES_SEQ, and after a RES_I read that ends OKAY the three words always come from one interval. SEQ counts the intervals completed since the start (1
for the first), so a change of SEQ between two readings marks a new result. A start and a core reset clear the
result buffers, and SEQ = 0 means that no interval has completed in this run.

Model memory window
-------------------

Word w of the model memory is at 0x400 + 4w. Record r occupies words 16r to 16r + 15, at 0x400 + 64r.

.. list-table::
   :header-rows: 1

   * - Word
     - Field
     - Bits
     - Meaning
   * - 0
     - LENGTH
     - [31:0]
     - segment length in samples, unsigned (below 16 taken as 16)
   * - 1
     - DELAY of station A
     - [15:0]
     - integer delay in samples, unsigned (clamped to 2 to 2,047)
   * - 2
     - PHASE of station A
     - [31:0]
     - phase at the first sample, in units of 2\ :sup:`-32` cycle
   * - 3
     - RATE of station A, low
     - [31:0]
     - RATE[31:0]
   * - 4
     - RATE of station A, high
     - [27:0]
     - RATE[59:32], 60-bit two's complement, in 2\ :sup:`-60` cycle per sample
   * - 5
     - ACCEL of station A
     - [15:0]
     - signed, added to the rate after each sample
   * - 6 to 10
     - station B
     -
     - the same fields in the same order
   * - 11 to 15
     - unused
     - [31:0]
     - stored and readable, ignored

Bits not named in a used word are stored and readable and have no effect. A write into a record that is queued is
refused with SLVERR and changes nothing. A record is queued from its push until its segment ends, which is when the
next record becomes active or a flush begins, or until a start drops it. A flush ends only the active record's
segment, so the prefetched record stays queued until the next start. The active record and the prefetched record are
included, and COUNT does not include them. Reads are allowed at any time.

Coefficient memory window
-------------------------

Coefficient word b (branch b, 0 to 255) is at 0x800 + 4b. Byte t holds tap h\ :sub:`t`\ [b], signed 8-bit, and byte
0 is the newest tap. A write is refused with SLVERR and changes nothing unless RUN is 0 and the core is IDLE
(STATUS.RUNNING and STATUS.FLUSHING both 0). Reads are allowed at any time. The refusal depends on the address and
the state only, not on WSTRB.

Pushing records
---------------

A run's records are written into the slots from TAIL onward and pushed one by one with CTRL.PUSH, after the write
that sets RUN. A start empties the queue, so a record pushed before it is dropped. A record pushed after the write
responses of its words is loaded with the written data. A record pushed at least 64 core cycles before the sample at
which its segment is due is in time.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A write (both valids high) and a read wait in the same cycle
     - The write is served first. A read of the same address returns the written value.
   * - Only one of ``cfg_awvalid`` and ``cfg_wvalid`` is high while a read waits
     - The write is not yet waiting, and the read is served.
   * - A request arrives while a response waits for ``cfg_bready`` or ``cfg_rready``
     - It is not accepted until the response is taken.
   * - A core-target request during a core reset
     - Held (its ready low) while either stage of the core reset is asserted, then served normally. The slave chooses
       a request at one control edge and completes the handshake at the next, so a request chosen just before the
       early stage is seen can still be accepted at the edge at which the final stage asserts, never later. It then
       completes as in the next row. Whether a waiting request on the other channel to a control target is served
       meanwhile is free.
   * - A core reset arrives during an accepted core-target transfer
     - It completes with SLVERR, read data 0. A write may or may not have taken effect.
   * - A control reset arrives during a transfer
     - The transfer is dropped with no response, and ``cfg_bvalid`` and ``cfg_rvalid`` go low. A memory write in
       flight may or may not take effect.
   * - An AXI access to the model memory while the sequencer reads it
     - A write into a queued record is refused (SLVERR). Any other write or read completes normally and cannot meet
       the sequencer's read of one word in one cycle.
   * - An AXI access to the coefficient memory while the filter reads it
     - A write is refused (SLVERR) unless RUN is 0 and the core is IDLE. A read completes normally.
   * - A RES_I read in the cycle in which the tracker's result buffer is replaced
     - The read and its capture see wholly the old or wholly the new result.
   * - RES_Q or RES_SEQ read with no RES_I read since the last control reset
     - Returns 0.
   * - A STATUS W1C bit is set and cleared at the same core edge
     - The set wins and the bit stays 1.
   * - A push with COUNT = 16
     - Ignored. STATUS.PUSH_FULL is set.
   * - A push in the cycle in which the sequencer takes a record
     - Both take effect (COUNT unchanged, HEAD and TAIL both advance).
   * - A push of a slot whose record is still active or prefetched
     - Accepted if COUNT < 16. It queues the slot's stored contents, since writes into it were refused.
   * - A record pushed less than 64 core cycles before its segment is due
     - It applies either from that sample or, after a MODEL_EMPTY extension, from a later one. Which one is free.
   * - A push taken in the cycle of a start (PUSH set in the write that sets RUN, or a push as a flush ends with
       RUN = 1)
     - Whether it survives the start's emptying of the queue is free. Software pushes after the write that sets RUN.
   * - RUN set again while a flush is in progress
     - The flush completes, then the start follows. Records pushed in between are dropped by the start.
   * - A register that is copied at the start is written during a run
     - The run keeps the copied value. The new value is used from the next start.
   * - An integration ends before the read-out of the previous packet has read channel 255 from the bank
     - The packet completes, the new integration is discarded (OVERRUN, OVERRUN_COUNT).

Resets
======

Each reset port is asynchronous and active low, and its minimum length is 4 cycles of its own clock in func mode.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``core_rst_n``
     - 4 core cycles, 44.4 ns
   * - ``ctl_rst_n``
     - 4 control cycles, 88.9 ns

The two resets may be asserted and released in any order. ``test_mode`` may change only while both are asserted.
With ``test_mode`` high each reset acts directly from its port.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - Core reset alone
     - Control reset alone
   * - Sample stream
     - ``samp_tready`` low. After release, a start follows if RUN = 1, and the stream waits for a record.
     - RUN returns to 0, so a run flushes and ``samp_tready`` stays low.
   * - Spectrum stream
     - ``spec_tvalid`` low, a packet in progress is cut.
     - A packet in progress completes.
   * - AXI4-Lite
     - Core-target requests held, one already accepted ends with SLVERR. Control targets served as usual. Whether a
       PUSH written during a core reset takes effect is free.
     - Nothing accepted, every ready and valid output low, transfers dropped.
   * - Control registers (CTRL to CONFIG, FREQ, RES_Q and RES_SEQ holds)
     - Kept.
     - Reset values.
   * - Core registers (STATUS, counters, QUEUE, tone results, bank pointer, copied settings)
     - Reset values (HEAD = TAIL = COUNT = 0, bank 0).
     - Kept. The core sees RUN = 0 and flushes if it was running.
   * - Memory contents
     - Kept.
     - Kept.
   * - ``cfg_irq``
     - Falls with the STATUS bits.
     - Low (IRQ_ENABLE is 0).

The first access after a reset ends is served normally. For a core-target request this is the first control cycle in
which both core reset stages are released.

A core-target transfer is cut by a core reset when the control domain sees either core reset stage at a control edge
from the one that accepts the transfer to the one at which its response becomes valid. A cut transfer ends with
SLVERR and read data 0, and a cut write may or may not have taken effect. Any other transfer that no control reset
drops completes with OKAY, and a read returns the value at its acceptance, which for a core register accepted after
the reset is its reset value.

The master drops its request when the control reset asserts, while the slave runs on until the last stage of its
synchronizer asserts. A request that was presented before the control reset port fell is therefore in flight even if
its handshake did not complete. A write in flight may or may not take effect, whether it writes a memory word, clears
STATUS bits or pushes a record. A write that was not presented before the port fell has no effect.
