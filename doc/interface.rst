.. ============================================================================
.. interface.rst : Clampa ports, protocols and registers
.. ============================================================================

=========================================
Clampa Interface Specification
=========================================

Clampa receives the digitized sense current of eight DSI3 buses from an
analog front end, recovers every sensor frame and holds it for the ECU's MCU,
which reads it over SPI. This document specifies what is seen at the pins and
in the register and memory maps, fully enough to verify the chip from it.
Clampa is made in two speed grades that differ only in the core clock:
the 133 MHz part (releases 1.4 and 1.5) and the 150 MHz grade (releases 2.0
and 2.1).

1 Pins
======

1.1 Signal pins
---------------

The signal pins are listed below. Every signal passes through an I/O pad
cell of the kit. Inputs are 3.3 V CMOS levels on IOVDD.

=====================  ===  ===============================================
Pin                    Dir  Function
=====================  ===  ===============================================
``clk``                in   core clock, 133 MHz (7.5 ns), or 150 MHz
                            (6.667 ns) in the 150 MHz grade
``rst_n``              in   chip reset, active low, asynchronous
``irq``                out  interrupt to the MCU, active high, level
``smp_clk``            in   sample clock forwarded by the front end, 50 MHz
``smp_data[7:0]``      in   sample bus, double data rate
``code_clk``           out  code port clock, ``clk`` divided by two
``code_valid``         out  code port word valid
``code_channel[2:0]``  out  code port channel
``code_value[7:0]``    out  compensation code
``spi_sclk``           in   SPI clock, mode 0, 10 MHz at most
``spi_cs_n``           in   SPI chip select, active low
``spi_mosi``           in   SPI data in
``spi_miso``           out  SPI data out, tristate
``test_mode``          in   test mode, 0 in application
``scan_en``            in   scan shift enable, 0 in application
``scan_in[3:0]``       in   scan chain inputs
``scan_out[3:0]``      out  scan chain outputs
=====================  ===  ===============================================

1.2 Supply pins
---------------

The pad ring holds five ``VDD`` and five ``VSS`` core supply pads (1.2 V) on
the west, north and east edges, and eight I/O supply pads (four ``IOVDD``,
four ``IOVSS``, 3.3 V), four of them on the south edge beside the sample bus
and code port.

2 Reset
=======

2.1 Chip reset
--------------

``rst_n`` low clears every register of the chip asynchronously. Its release
is synchronized by two flip-flops in each of the ``clk`` and ``smp_clk``
domains, so the core leaves reset on the second ``clk`` rising edge after
``rst_n`` rises and the capture logic on the second ``smp_clk`` rising edge.
``rst_n`` must be held low for at least 100 ns. That covers two ``smp_clk``
periods (40 ns), the clear of the FIFO pointers and their synchronizers, and
the reset synchronizer of each running clock. Both clocks must run during
the low time for the synchronizers to be flushed, and ``spi_cs_n`` should be
high.

While the core is in reset:

- no sample word is accepted, and the code port drives ``code_valid``,
  ``code_channel`` and ``code_value`` low,
- ``spi_miso`` is high-impedance and no SPI transfer is accepted,
- ``irq`` is low.

After reset every register holds the reset value given in section 6, the
slot table is marked valid but contains unknown data until the MCU writes it,
all buses are disabled and the frame pointers are zero. The first sample word
accepted is the one whose low byte is captured at the first ``smp_clk``
rising edge after the capture logic leaves reset (edge 1 in section 3.3).

2.2 SPI chip select as a local reset
------------------------------------

``spi_cs_n`` high clears only the SPI bit counter, the command state and the
shift register. It never clears a request in flight to the core, so a write
whose last bit was shifted in before ``spi_cs_n`` rose is still carried out.

The SPI slave is armed only after it has seen ``spi_cs_n`` high while the core
was out of reset. A transfer that is under way when reset ends is ignored
until its chip select ends. ``spi_miso`` stays high-impedance until the slave
is armed, and the value that the MCU reads then is undefined (a pull-up on the
bus gives all ones). An MCU should read the ``ID`` register first after a
reset and go on only when it reads the expected value.

2.3 Test mode
-------------

With ``test_mode`` = 1 the reset synchronizers and the ``spi_cs_n`` clear are
bypassed, so ``rst_n`` controls every flip-flop directly. With ``scan_en`` = 1
every flip-flop shifts on ``clk`` through the four scan chains, at 25 MHz at
most. Test mode is not used in application and its functional behaviour is not
specified.

3 Sample bus
============

3.1 Timing
----------

The front end launches one byte on each edge of ``smp_clk``. The high byte of
a word is launched by the rising edge and captured by Clampa on the falling
edge that follows. The low byte is launched by that falling edge and captured
on the next rising edge. Each byte is valid from 4.5 ns after its launch edge
until 1.0 ns after the following edge (input delay 4.5 ns maximum, 1.0 ns
minimum, against the ``smp_clk`` pin).

.. code-block:: text

   smp_clk      __/~~~~~~~~~\_________/~~~~~~~~~\_________/
   smp_data     ===X== H(n) ===X== L(n) ===X== H(n+1) ==X
                  |<4.5>|      |<4.5>|
   launch         ^ rise        ^ fall        ^ rise
   capture                      H(n) at fall  L(n) at rise

3.2 Word format
---------------

A word is 16 bits, ``{high byte, low byte}``.

==========  ==============  =================================================
Bits        Field           Meaning
==========  ==============  =================================================
15          valid           1 for a sample word; a word with 0 is ignored
14:12       channel         bus number 0 to 7
11          sync            first sample of the channel after the front end
                            sent that bus's period sync pulse
10          parity          even parity: bits 15:0 hold an even number of ones
9:0         sample          sense current, unsigned code
==========  ==============  =================================================

A valid word with odd parity is dropped and counts in ``PARITY_ERRORS``.
The front end sends each channel at 6 MS/s, 48 valid words in every 50
``smp_clk`` cycles, with the channels in any order. Clampa accepts a valid word
in every ``smp_clk`` cycle (50 MS/s) without loss.

3.3 Timestamp
-------------

A 24-bit timestamp counts microseconds (50 ``smp_clk`` cycles) from the end of
the capture logic's reset, and wraps. The rising edges of ``smp_clk`` are
counted from the edge at which the capture logic leaves reset (edge 0), and a
word whose low byte is captured at rising edge ``n`` takes the timestamp
``floor(n / 50) mod 2**24``, so the first word accepted (section 2.1) takes
timestamp 0. Window timing (section 5) and frame timestamps use this value,
so all window decisions follow the sample stream, not the core clock.

4 Code port
===========

The code port returns one compensation code per channel to the front end.
``code_clk`` is ``clk`` divided by two, 66.7 MHz (15 ns) in the 133 MHz part
and 75 MHz (13.334 ns) in the 150 MHz grade. ``code_valid``,
``code_channel`` and ``code_value`` change after the rising edge of
``code_clk`` and are stable from 6.5 ns before the next rising edge, at which
the front end captures them (output delay 6.5 ns maximum, 0.0 ns minimum,
against the ``code_clk`` pin). A word with ``code_valid`` = 1 carries one
code. ``code_valid`` is 1 for exactly one ``code_clk`` cycle for each code
sent.

The output delay stays 6.5 ns in both grades, so in the 150 MHz grade the
outputs settle within 6.834 ns of a rising edge of ``code_clk``, where the
133 MHz part leaves 8.5 ns. A front end for the grade must accept ``code_clk`` at
75 MHz and capture the code port with a setup time of 6.5 ns or less.

A channel's code is sent whenever it differs from the last code sent for that
channel, and once for every channel after reset. When several channels have
codes waiting, they are sent in round-robin order starting after the channel
sent last. Without contention, a code is at the pins at most 8 ``clk`` cycles
after the sample that changed it was read from the sample FIFO. A code that
changes again before it was sent is sent once, with its newest value.

The code of a channel is the integer part of that channel's quiescent
baseline divided by four, saturated to 0 to 255. The baseline follows the
channel's samples outside its response windows and pre-roll as a first-order
low-pass filter, ``b = b + (x - b) / 2**k``, with ``k`` from
``TRACKER_CONTROL``, and is frozen during pre-roll and windows. The exact
arithmetic is given in Clampa Signal Processing, section on the quiescent
tracker.

5 Bus schedule and frames
=========================

5.1 Periodic mode
-----------------

Each bus in periodic mode has a list of up to 32 response slots in the slot
table (section 7.2). A bus's sync sample (a word with sync = 1) starts a
period: the scheduler stores that sample's timestamp ``T0`` and takes slot 0.
A slot with valid = 1 opens a response window for the samples of its channel
whose timestamps ``t`` satisfy ``start <= t - T0 < start + length`` (in
microseconds). The delay line of the bus starts shifting at
``t - T0 >= start - PREROLL`` with ``PREROLL`` = 4 us (24 samples), so the
filter sees only samples of the window's lead-in. A sample in pre-roll or in
a window is shifted into the delay line, and every other sample of the bus is
tracked, that is, taken by its quiescent tracker (section 4). After the
window, the scheduler takes the next slot. The walk of the period ends at the
first slot with valid = 0 or after slot 31, and a new sync sample starts the
next period. A sync sample that arrives before the walk has ended restarts
the walk at slot 0 and closes an open window as described in 5.3.

Slots of one bus must be in increasing order of ``start`` and must not
overlap, with ``start`` of each slot at least ``PREROLL`` after the end of the
previous one. A slot that violates this opens its window late, when the
previous window has ended and its frame word is complete. The frame word is
complete at most 15 ``clk`` cycles after the sample that closed the window is
read from the sample FIFO. With bunched words the late window can therefore
begin a few samples after the closing one, and a late window that has ended
by then opens no window and writes no frame. ``start`` must be at least 4.

A bus whose bit in ``BUS_ENABLE`` is 0 ignores its sync samples, keeps its
``LAST_SYNC`` and opens no window. Its quiescent tracker still runs. Clearing
the bit during a walk ends the walk at the bus's next sample and closes an
open window there. A slot whose window has already ended when it is read
(length 0, or out of order) opens no window and writes no frame. The next
slot is then read at the bus's first sample after that entry was read, and
that sample is tracked.

The sample that closes a window lies outside it and is tracked, whether the
window end, a sync sample or a cleared ``BUS_ENABLE`` bit closes it. The sync
sample and the closing sample are classified before the next slot entry is
read. So is a sample of the bus in the ``smp_clk`` cycle right after either
of them, which is tracked as between windows, and the new entry applies from
the bus's next sample after these. Pre-roll (24 samples) exceeds the longest
filter (20 taps), so the one or two samples that this can cost when a
channel's words arrive bunched leave the delay line full at the window start.
While ``SLOT_TABLE_STATUS.valid`` is 0, no bus opens a window or starts a
pre-roll, so outside a window already open every sample is tracked, not
shifted.

5.2 Response encoding
---------------------

A sensor answers with current chips at three levels above the quiescent
current: level 0 (quiescent), 1 and 2. A chip lasts 3 us, 18 samples. Three
chips make a symbol of four bits. A response of ``N`` symbols (``N`` = 4 to
8, from the slot entry) carries ``4N - 8`` data bits followed by an 8-bit
CRC (symbol ``N - 2`` holds CRC bits 7:4 and symbol ``N - 1`` bits 3:0),
first symbol first, and starts with the first chip of its first symbol.
Between responses the bus draws the quiescent current.

The 16 valid symbols are held in ``SYMBOL_TABLE``. Each entry gives the three
chips of one symbol value. Their reset values are below, in the chip order
first, second, third.

=======  =====  =======  =====  =======  =====  =======  =====
Value    Chips  Value    Chips  Value    Chips  Value    Chips
=======  =====  =======  =====  =======  =====  =======  =====
0        1 0 0  4        1 1 2  8        2 0 0  12       2 1 1
1        1 0 1  5        1 2 0  9        2 0 1  13       2 1 2
2        1 0 2  6        1 2 1  10       2 0 2  14       2 2 0
3        1 1 0  7        1 2 2  11       2 1 0  15       2 2 1
=======  =====  =======  =====  =======  =====  =======  =====

The DSI3 Bus Standard, section on response data encoding, defines the valid
symbols. Its table could not be read from a source available to this
project, so the reset values above are Clampa's own choice (every symbol
starts with a nonzero chip, and 1 1 1 and 2 2 2 are left out). The table is a
register, and an application loads the standard's values. The first chip of
every entry must be nonzero, because a response is detected by its first
chip. A chip code of 3 is taken as level 2.

The CRC is an 8-bit CRC over the data bits, first bit first, with polynomial
and seed from ``CRC_CONTROL``. The reset values are polynomial 0x2F
(x^8 + x^5 + x^3 + x^2 + x + 1) and seed 0xFF. The DSI3 Bus Standard, section
on error detection, defines the response CRC. Its values could not be read
from a source available to this project, so the reset values are the
project's assumption and must be checked against the standard before use.
The CRC computation is defined bit-serially in Clampa Signal Processing.

The level step (the current of level 1 above level 0, in sample codes) is
nominally ``LEVEL_CONTROL.step``. The decoder tracks the three levels of each
bus during a response.

5.3 Frame word
--------------

Every window writes exactly one 64-bit frame word into the bus's region of
the response buffer (section 7.4), when the response is complete, when the
window closes on an incomplete response, or at the window end when no
response started.

=========  ==========  ======================================================
Bits       Field       Meaning
=========  ==========  ======================================================
63:40      timestamp   capture timestamp of the sample at which the response
                       start was detected, at most 2 us after the first
                       sample of the frame's first chip; for no response,
                       the timestamp of the window's first sample
39:35      slot        slot index 0 to 31
34:32      status      0 good, 1 CRC error, 2 invalid symbol, 3 truncated,
                       4 no response
31:0       frame       the received symbols, first symbol most significant,
                       right-aligned (``4N`` bits) and zero-extended
=========  ==========  ======================================================

A frame with an invalid symbol takes the most likely valid symbol into the
frame field and status 2. CRC error (1) is reported only when every symbol
was valid. A frame cut by its window end (3) holds the symbols received so
far, right-aligned, and reports status 3 whatever its symbols, without a CRC
check.

A frame that completes while BIST runs is discarded. It changes no pointer,
count or interrupt bit.

6 Registers
===========

6.1 Access
----------

Registers are 32 bits wide at word addresses 0x0000 to 0x00FF. Unused bits
read 0 and ignore writes. Unmapped addresses read 0 and ignore writes.
Access types: RO read-only, RW read-write, W1C write 1 to clear, WC any write
clears, W1S write 1 to start (reads 0).

6.2 Register map
----------------

The registers are listed below.

===========  ==================  ====  =========  ===============================
Address      Name                Type  Reset      Fields
===========  ==================  ====  =========  ===============================
0x00         ID                  RO    434C4D41   fixed value "CLMA"
0x01         BUS_ENABLE          RW    0          [7:0] bus in periodic mode
0x02         IRQ_STATUS          W1C   0          see 6.3
0x03         IRQ_ENABLE          RW    0          same bits as IRQ_STATUS
0x04         SLOT_TABLE_STATUS   RW    1          [0] valid
0x05         TRACKER_CONTROL     RW    6          [3:0] k, used as 2 to 12
0x06         LEVEL_CONTROL       RW    0000_0078  [9:0] step, nominal level step
0x07         CRC_CONTROL         RW    0000_FF2F  [7:0] polynomial, [15:8] seed
0x08         CAPTURE_CONTROL     RW    0000_0000  [0] arm (W1S), [1] trigger (W1S),
                                                  [2] trigger on window,
                                                  [3] trigger on error
                                                  (from release 1.2),
                                                  [6:4] trigger bus
0x09         CAPTURE_POST        RW    0000_0080  [8:0] samples of the trigger
                                                  bus after the trigger, 1 to 256
0x0A         CAPTURE_STATUS      RO    0          [0] armed, [1] triggered,
                                                  [2] done
0x0B         BIST_CONTROL        W1S   0          [0] start
0x0C         BIST_STATUS         RO    0          [6:0] pass per macro,
                                                  [14:8] fail per macro,
                                                  [16] running, [17] done,
                                                  [18] refused
0x0D         SAMPLE_COUNT        RO    0          [31:0] samples read into the
                                                  filter pipeline, all channels,
                                                  wrapping
0x0E         FIFO_OVERFLOWS      RO    0          [15:0] words lost to a full
                                                  FIFO, saturating
0x0F         PARITY_ERRORS       WC    0          [15:0] words dropped for
                                                  parity, saturating (WC from
                                                  release 1.4)
0x10-0x17    FRAME_WRITE_PTR b   RO    0          [6:0] frames written, mod 128
0x18-0x1F    FRAME_READ_PTR b    RW    0          [6:0] frames read, mod 128
0x20-0x27    BUS_STATUS b        RO    0          [0] window open, [1] pre-roll,
                                                  [2] buffer full,
                                                  [15:8] frames dropped (saturating)
0x28-0x2F    CODE b              RO    0          [7:0] last code sent,
                                                  [25:16] baseline integer part
0x30-0x37    CAPTURE_PTR b       RO    0          [6:0] next ring word of bus b
0x38-0x3F    LAST_SYNC b         RO    0          [23:0] timestamp of the
                                                  bus's last sync sample
0x40-0x4F    SYMBOL_TABLE v      RW    table 5.2  [5:4] first, [3:2] second,
                                                  [1:0] third chip of value v
0x50-0x63    FILTER_COEFF i      RW    0000_0010  [7:0] signed coefficient of
                                                  tap i (taps beyond
                                                  ``FILTER_TAPS`` read 0)
0x64         REVISION            RO    0000_0031  [7:4] function release,
                                                  [3:0] its revision
                                                  (from release 1.4)
===========  ==================  ====  =========  ===============================

``b`` is the bus number 0 to 7 and ``v`` the symbol value. Fields hold the
value written. A ``k`` below 2 acts as 2 and above 12 as 12, and a
``CAPTURE_POST`` of 0 acts as 1 and above 256 as 256. The end of a BIST run
clears ``SLOT_TABLE_STATUS.valid`` and wins over a write in the same cycle.
``FRAME_WRITE_PTR``, ``FRAME_READ_PTR`` and ``CAPTURE_PTR`` are cleared by a
completed BIST run. ``BUS_STATUS.buffer full`` is set while the bus's fill
level (section 7.4) is 64 or more, and the dropped count then rises by one
for every frame that could not be written. Writing any value to
``BUS_STATUS b`` clears its dropped count. A drop in the cycle of that write
leaves a count of 1.

Words dropped for parity or lost to a full FIFO are not counted in
``SAMPLE_COUNT``. ``FIFO_OVERFLOWS`` and ``PARITY_ERRORS`` count them in the
``clk`` domain and saturate at 65,535. Each such word reaches the ``clk``
domain as one toggle, so the two counts are exact while the ``clk`` period is
shorter than the ``smp_clk`` period. A lost or dropped word is counted in one
``clk`` cycle E. Its count reads the new value from cycle E + 1, and
``IRQ_STATUS`` bit 8 or 9 reads 1 from cycle E + 2, whether the count moved
or was saturated. A write
of any value to ``PARITY_ERRORS`` clears it in the cycle in which the write
reaches the register bank, and the count reads 0 from the next cycle. A word
counted in the cycle of the clear leaves a count of 1 and sets bit 9. No
other address, and no read, changes the count. ``FIFO_OVERFLOWS`` is cleared
by reset alone, and writes to it are ignored.

``REVISION`` names the function and the register map. Its function release
is 3, that of release 1.3, and the revision is 1, release 1.4's change to
it. Releases 1.5, 2.0 and 2.1 have the same register map and read the same
value, and the part number tells the grades and releases apart. Releases 1.5
and 2.1 decode the first chip of a response by the rule of Clampa Signal
Processing, section 6.2, with a negative DC gain as well, which releases 1.4
and 2.0 do only with a DC gain of 0 or more.

6.3 Interrupt
-------------

``irq`` is registered. It is high from one ``clk`` cycle after any bit of
``IRQ_STATUS`` and ``IRQ_ENABLE`` are both 1, and never glitches.

=====  ==========================================================
Bit    Set when
=====  ==========================================================
7:0    a frame word of bus b was written
8      a sample word was lost to a full FIFO
9      a sample word was dropped for parity
10     capture reached done
11     BIST reached done
12     a frame was dropped because a bus buffer was full
13     a BIST start was refused
=====  ==========================================================

A bit that is set by hardware in the cycle that an SPI write clears it stays
set. Bits 8 and 9 are set for every word lost or dropped, also while its
count is saturated (section 6.2).

7 Memory map
============

7.1 Address space
-----------------

The SPI word address space is listed below.

==============  ===================  ====  =================================
Address         Region               Type  Contents
==============  ===================  ====  =================================
0x0000-0x00FF   registers            RW    section 6
0x1000-0x10FF   slot table           RW    entry ``0x1000 + 32 b + s``
0x2000-0x23FF   capture rings        RO    ring ``r`` at ``0x2000 + 0x100 r``
0x3000-0x33FF   response buffers     RO    buffer ``k`` at ``0x3000 + 0x200 k``
==============  ===================  ====  =================================

Reads of an unmapped address return 0 and writes to it are ignored.

7.2 Slot table
--------------

Entry ``s`` of bus ``b`` is the word at ``0x1000 + 32 b + s``.

=======  =========  ===============================================
Bits     Field      Meaning
=======  =========  ===============================================
31       valid      1 opens a window
30:27    symbols    frame length ``N`` in symbols, 4 to 8
23:12    start      window start after the sync sample, us
7:0      length     window length, us, at least 1
=======  =========  ===============================================

Bits 26:24 and 11:8 are reserved and should be written 0. An entry with
symbols outside 4 to 8 is treated as 8.

An SPI write to an entry takes effect the next time that the scheduler reads
the entry. The scheduler reads slot 0 of a bus when its sync sample arrives
and slot ``s + 1`` when window ``s`` closes, or at the bus's first sample
after slot ``s`` was read if its window had already ended (section 5.1). An
edit to the current or an earlier slot therefore applies from the next
period. When an SPI access and a scheduler read meet on the slot table in one
cycle, the scheduler's read is done first and the SPI access one cycle later.
A scheduler read that meets an SPI write to the same entry therefore returns
the old value.

7.3 Capture rings
-----------------

Ring ``r`` holds buses ``2r`` (words 0 to 127) and ``2r + 1`` (words 128 to
255). Each word holds two consecutive samples of its bus.

=======  ================================
Bits     Field
=======  ================================
31       sync flag of the second sample
25:16    second sample
15       sync flag of the first sample
9:0      first sample
=======  ================================

Writing ``CAPTURE_CONTROL.arm`` = 1 clears ``triggered`` and ``done``, sets
``armed``, and starts capture at each bus's current ``CAPTURE_PTR``. Samples
of every channel are written as they arrive, whether in a window or not, and
each bus's 128 words are used as a ring. The trigger is a write of
``CAPTURE_CONTROL.trigger`` = 1, or with ``trigger on window`` = 1 the opening
of a window on the trigger bus. After the trigger, capture goes on until the
trigger bus has taken ``CAPTURE_POST`` more samples, then stops on every bus:
``armed`` falls and ``done`` rises once the last words are in the rings. The
trigger sample itself is not counted, and a write of arm and trigger together
arms without a trigger. A word holding one sample at the stop is
written with the second half zero. The oldest sample of bus ``b`` is then in
word ``CAPTURE_PTR b`` of its region.

From release 1.2, with ``trigger on error`` = 1 a frame of the trigger bus
that completes with a status other than 0 (1 to 4, section 5.3) also
triggers the capture, whether its word is written, dropped for a full buffer
or discarded during BIST. Let F be the ``clk`` cycle in which the sample that
completed the frame (the response's last sample, or the sample that closed
the window for status 3 and 4) is read from the sample FIFO. The frame
completes in cycle F + 15, and ``CAPTURE_STATUS.triggered`` reads 1 from cycle
F + 17. Samples of the trigger bus read in cycles F + 1 to F + 16 are
written to the ring but not counted, and the ``CAPTURE_POST`` count starts
with the first sample of the trigger bus read in cycle F + 17 or later.

The outcome where the error event meets another event is listed below. A
write is counted in the cycle in which it reaches the register bank.

=============================================  ===================================================
Other event                                    Outcome
=============================================  ===================================================
Window opening or trigger write, cycle F + 15  one trigger, as from either alone
Window opening or trigger write, earlier       the error event is ignored
Frame of another bus, or bit 3 = 0             no trigger
Write of ``CAPTURE_CONTROL``, cycle F + 15     the event is judged against the fields before the
                                               write
Write of arm, cycle F + 14 or F + 15           the event is ignored, since an arm takes effect one
                                               cycle after the other fields of its write
Capture not armed, already triggered, or       the event is ignored
stopping after the last counted sample
``rst_n`` low at any time                      the event is lost and bit 3 reads 0
=============================================  ===================================================

Every write of ``CAPTURE_CONTROL`` sets bits 2, 3 and 6:4, so a write of arm
or trigger must repeat them. A trigger bus changed during capture takes
effect for frames that complete after the write, and the post count follows
the new bus. With bits 2 and 3 both set the first event triggers. Because a
window opens long before its frame completes, that is the window trigger
unless the window was already open when capture was armed. A slot without
a response completes with status 4 at its window end, and clearing the
trigger bus's ``BUS_ENABLE`` in an open window completes a frame with status
3 or 4, so both trigger.

The error is known only when the frame completes, so the ring holds the
response only as far as it fits before the post count. Figures at 150 MHz are
given in parentheses. With ``CAPTURE_POST`` = P the trigger bus's 256 samples
at the stop end with the P counted samples, at most six uncounted ones (five)
and at most one zero half word, and at least 249 - P samples (250 - P) before
them end with the sample that completed the frame. Because the channels may
arrive in any order within each microsecond (section 3.2), a bus's words can
come in consecutive ``smp_clk`` cycles, and cycles F + 1 to F + 16 (120 ns, or
107 ns) can read six of them (five). A response of N symbols spans 54 N
samples up to the completing sample, so a response of up to four symbols (216
samples) is held whole for P of 33 or less (34), and only the last 249 - P
samples (250 - P) of a longer one are held. A ``CAPTURE_POST`` of 16 is
recommended for the error trigger, which also keeps at least 17 samples (18)
from before the response. At the reset value of 128 about half of a
four-symbol response is lost.

SPI reads of the capture rings return 0 while capture is armed. A trigger
while capture is not armed is ignored. Arming while armed has no effect.

7.4 Response buffers
--------------------

Buffer ``k`` holds buses ``4k`` to ``4k + 3``, 64 frames each. Frame ``f`` of
bus ``b`` is the 64-bit entry ``64 (b mod 4) + f``, read as two words: bits
63:32 at ``0x3000 + 0x200 k + 2 e`` and bits 31:0 at the next address.
Frame ``n`` (counting from reset, mod 64) is written in entry ``n mod 64``.

The frames of a bus form a queue. Its fill level is ``FRAME_WRITE_PTR b -
FRAME_READ_PTR b`` (mod 128). The MCU reads the oldest frames and then
writes the new read pointer. A frame that completes while the fill level is
64 or more (a read pointer written ahead of the write pointer counts as
full) is dropped: it is not written, ``BUS_STATUS.buffer full`` stays set, the
dropped count rises and ``IRQ_STATUS`` bit 12 is set. No stored frame is ever
overwritten before the MCU releases it. A frame that completes in the cycle
of a ``FRAME_READ_PTR`` write is judged against the read pointer before the
write.

A read of the high word (even address) of an entry also latches the entry's
low word. A read of the low word of the same entry as the last high-word read
returns the latched value, so the two halves always belong to one frame even
when a new frame is written between them. A read of a low word of another
entry returns the memory content. One latch serves both buffers, and the end
of a BIST run empties it. Reads of the response buffers during BIST return 0.
Writes to the capture rings and response buffers are ignored.

8 SPI
=====

8.1 Transfer
------------

The SPI is mode 0 (clock idle low, data sampled on the rising edge of
``spi_sclk`` and changed after the falling edge), most significant bit
first. A transfer starts when ``spi_cs_n`` falls and ends when it rises.

================  =========  ===============================================
Phase             Bits       Content
================  =========  ===============================================
command           8          0x02 write, 0x03 read; other values are ignored
address           16         word address of the first word
turnaround        8          reads only; ``spi_miso`` is driven 0
data              32 each    one or more words; the address rises by one
                             after each word
================  =========  ===============================================

A write takes effect when the last bit of its word has been shifted in. A
partial word at the end of a write transfer is discarded. A read word is
fetched while the previous word or the turnaround is shifted, so a burst of
any length runs at full clock rate. A read of an address with side effects
(a response buffer high word) happens when the word is fetched, even when the
transfer ends before the word is shifted out, so a read transfer of ``n``
words fetches ``n + 1``.

``spi_miso`` is driven only while ``spi_cs_n`` is low and the slave is
armed. It is high-impedance otherwise, during reset and after a transfer with
an unknown command has passed its command byte.

8.2 Timing
----------

``spi_sclk`` runs at 10 MHz at most, 50 ns high and 50 ns low at the
fastest. ``spi_cs_n`` and ``spi_mosi`` are valid from 20 ns after the falling
edge of ``spi_sclk`` until the next falling edge. ``spi_miso`` is valid at most
30 ns after the falling edge of ``spi_sclk``, which is 20 ns before the rising
edge at which the MCU samples it. ``spi_cs_n`` must be high for at
least 200 ns between transfers.

8.3 Contention
--------------

An SPI access to a macro that meets a functional access to the same macro in
one cycle waits one cycle (the functional access is done first). The read
turnaround covers the wait. While BIST runs, SPI reads of any macro return 0
and SPI writes to the slot table are ignored. Register accesses are never
delayed.

9 Memory BIST
=============

Writing ``BIST_CONTROL.start`` = 1 starts March C- on all seven macros
through their BIST ports, in parallel. A start is accepted only while
``BUS_ENABLE`` is 0 and capture is not armed. Otherwise it is refused:
``BIST_STATUS.refused`` and ``IRQ_STATUS`` bit 13 are set and nothing else
changes. An accepted start clears ``done``, ``refused`` and the pass and fail
bits and sets ``running``. A start while running is ignored and does not set
``refused``. Capture writes that arrive during BIST are dropped, and a
scheduler read of the slot table during BIST returns an invalid entry. The run takes
fewer than 3,000 ``clk`` cycles. It then sets ``done``, clears ``running``,
sets one pass or fail bit per macro, clears the frame and capture pointers and
clears ``SLOT_TABLE_STATUS.valid``, so that no window opens until the MCU has
rewritten the slot table and set it again.

=====  =======================
Bit    Macro
=====  =======================
0      slot table
1-4    capture rings 0 to 3
5-6    response buffers 0, 1
=====  =======================

The macros' contents after BIST are undefined.
