.. ============================================================================
.. algorithms.rst : bit-exact definition of the sample datapath
.. ============================================================================

=========================
Clampa Signal Processing
=========================

Every accepted sample word passes the quiescent tracker or, inside a
window's pre-roll and window, the delay line of its bus. In-window samples of
a bus that has detected a response go through the shared matched filter,
whose output drives that bus's chip timing. Every third chip value feeds the
symbol decoder, and the frame assembler turns the symbols into one frame
word per window. This document defines the arithmetic of each step exactly,
so that the RTL and the reference model in ``model/`` agree on every bit.
Register names and the window rule are those of the Clampa Interface
Specification. ``PREROLL`` is 4 us, a chip is 18 samples and one timestamp
unit is 1 us.

All shifts of signed values are arithmetic, so ``a >> n`` is the floor of
``a / 2**n``. ``FILTER_TAPS`` is written ``T``.

1 Quiescent tracker
===================

1.1 Baseline
------------

Each channel holds a 22-bit unsigned baseline ``B`` with 12 fraction bits,
reset to 0. A sample ``x`` of the channel with ``f0_track`` = 1 (outside
pre-roll and window) updates it as follows, with ``k`` from
``TRACKER_CONTROL`` clamped to 2 to 12.

.. code-block:: text

   B = B - (B >> k) + (x << (12 - k))

This is ``b = b + (x - b) / 2**k`` with the decay term truncated. Twelve
fraction bits keep ``x << (12 - k)`` exact for every legal ``k``. The sum
cannot overflow: with ``B`` at most ``2**22 - 1`` and ``x`` at most 1023, the
new value is at most ``2**22 - 2**(12-k)``. A baseline is frozen during
pre-roll and window because its channel's samples carry ``f0_track`` = 0
there.

1.2 Code and level 0
--------------------

The outputs of the tracker are listed below. The code needs no saturation
logic, because ``B >> 14`` never exceeds 255.

==================  ============  ==========================================
Output              Bits of B     Use
==================  ============  ==========================================
``baseline_int``    21:12         ``CODE b`` bits 25:16
``level0``          21:12         detection threshold and decoder level 0
``code``            21:14         code port, taken from the register of B
==================  ============  ==========================================

One datapath (an 8:1 select, a shift by ``k`` and a three-input add) serves
all channels in F0. Each channel's baseline register sits behind a clock gate
of its own, below a gate shared by the eight channels. Both open for the edge
after a tracked sample of the channel, and the register sees the datapath
result only in that cycle.

2 Code port
===========

A channel's code is pending while it differs from the code last sent for
that channel, or until it has been sent once after reset. The arbiter loads
on every second ``clk`` edge, the one at which ``code_clk`` falls, while a
code is pending and once more to clear its valid flag. It takes the first
pending channel after the channel it granted last (channel 0 first after
reset), records the code as sent and holds it for the port registers, which
load on the next ``code_clk`` rising edge. A code that changes twice before
it is granted is sent once with the newer value.

The compensation loop latency is listed below, counted from the cycle in
which the sample word is at F0.

=====  ==================================================================
Cycle  Step
=====  ==================================================================
0      word at F0, baseline update computed
1      baseline and code registered, pending flags and round-robin choice
2 (3)  arbiter registered (cycle 3 if edge 2 is a ``code_clk`` rising edge)
3 (4)  port registers loaded by ``code_clk``, code at the pins
=====  ==================================================================

The budget of 8 cycles therefore leaves four cycles of margin. Without
contention a code is at the pins 3 or 4 cycles after its F0 cycle. With all
eight channels pending, the last one follows 14 cycles later.

3 Matched filter
================

3.1 Delay lines
---------------

Each bus has a delay line of ``T`` samples of 10 bits in flops, tap 0 the
newest. It shifts on every sample of its channel with ``f0_shift`` = 1, so
through pre-roll and window. Because the 24 pre-roll samples exceed ``T``
(at most 20), the first filter output of a window sees only samples of that
window's lead-in.

3.2 Arithmetic
--------------

The filter output for the newest sample of a bus is its soft value ``y``.

.. code-block:: text

   sum = c[0]*x[0] + ... + c[T-1]*x[T-1]      x[i] = tap i (unsigned 10 bits)
   y   = sat(sum >> 7)                        c[i] = FILTER_COEFF i (signed 8 bits)

``sat`` limits a value to the 13-bit signed range -4,096 to 4,095. With the
reset coefficients (16 each, ``T`` = 16) one sample code is two soft units
and ``y`` stays within 0 to 2,046. No coefficient set whose magnitudes add up
to 512 or less can reach the limits. The widths follow from the operand ranges and are listed below.

==========================  =====================================  =========
Quantity                    Range                                  Bits
==========================  =====================================  =========
product ``c * x``           -130,944 to 129,921                    18 signed
half sum, ``T/2`` products  ``T/2`` x 130,944 at most              18 + ceil(log2(T/2))
full sum, ``T`` = 16        -2,095,104 to 2,078,736                22 signed
full sum, ``T`` = 20        -2,618,880 to 2,598,420                23 signed
soft value ``y``            -4,096 to 4,095 after ``sat``          13 signed
DC gain ``G = sum of c``    -2,560 to 2,540                        13 signed
==========================  =====================================  =========

3.3 Pipeline
------------

The filter uses ``T/2`` multipliers (8 at ``T`` = 16), each used twice per
output, and produces one output every two cycles. That is 66.5 MS/s at
133 MHz and 75 MS/s on the 150 MHz grade, against at most 50 MS/s offered. The window region takes each word
at F1, one cycle after its FIFO read at F0, from a register of its own. The
filter's stages are listed below.

=====  ======================================================================
Stage  Work
=====  ======================================================================
F1     word at F1, delay line shift at the edge ending F1
F2     filter channel register (loaded only for taken words) selects the
       bus's tap vector through the 8:1 mux, registered
F3     taps 0 to ``T/2 - 1`` times their coefficients, products registered
F4     taps ``T/2`` to ``T - 1`` through the same multipliers, registered,
       while the adder tree sums the first half
F5     adder tree over the second half, first-half sum moved aside
F6     sum of the halves shifted by 7, registered as ``filter_value``
=====  ======================================================================

The filter takes a word when it is in the window of a bus that has detected
a response and has not finished its chips, or when it closes the window of
a bus that has not finished (``f0_window_end``). The closing word travels
the same stages without arithmetic, so it reaches the chip timing after the
last in-window output of its bus. The channel register and the wide mux
stay still at idle and between responses.

4 Response start detection
==========================

Detection works on the raw in-window samples of a bus, at F1. With ``L0``
the bus's ``level0`` and ``S`` the value of ``LEVEL_CONTROL.step``, a sample
is above threshold when ``x > L0 + (S >> 1)``. The response start is
detected on the first in-window sample that is above threshold while the
previous in-window sample of that bus was above threshold too. The window's
first sample has no previous sample for this rule. Detection happens once per
window.

The frame timestamp is the timestamp of the detection sample. For a
response whose first chip begins at sample ``p``, detection is at sample
``p + 1``, so the timestamp is at most 1 us after the first chip begins. A
level-1 chip with a step down to 75% of ``S`` exceeds the threshold by 25%
of ``S`` (30 codes at the reset value), well above the noise. The rule needs
the first chip of a response to be level 1 or 2, which holds for every entry
of the reset symbol table.

5 Chip timing
=============

5.1 Phase counter
-----------------

From detection on, every filter output of the bus advances a 5-bit phase
counter ``r``. The first output after detection (sample ``p + 2``) sets
``r = T/2 + 5`` and is not used otherwise. Each later output is handled as
follows.

=================  =========================================================
Condition          Action
=================  =========================================================
``r`` = 0          centre: the output is the chip value, ``r`` = 17
``r`` = 9          boundary: the output is kept as ``m``, ``r`` = ``r`` - 1
otherwise          ``r`` = ``r`` - 1
=================  =========================================================

With a filter of ``T`` taps, the output at sample ``p + T/2 + 8 + 18 j`` has
its taps centred on chip ``j``, and the output 9 samples after a centre has
half its taps in each of two chips. After ``3 N`` chip values the bus is
done, and its later outputs and its window end are ignored.

5.2 Early/late correction
-------------------------

At every centre after the first, the previous chip value ``v_p``, the
boundary output ``m`` between the two chips and the new chip value ``v_n``
give a timing error ``e`` and a transition ``d``.

.. code-block:: text

   e = 2*m - v_p - v_n
   d = v_n - v_p

For a rectangular filter and a chip boundary that lies ``a`` samples later
than assumed, ``e = -2 a d / T``. The correction is applied when the
transition is real and the boundary output is more than about half a sample
off, as follows.

=====================================  ======================================
Condition                              Correction of ``r``
=====================================  ======================================
``2|d| > s`` and ``16|e| > |d|``,      ``r = r + 1`` (next centre one sample
signs of ``e`` and ``d`` differ        later)
``2|d| > s`` and ``16|e| > |d|``,      ``r = r - 1`` (next centre one sample
signs equal                            earlier)
otherwise                              none
=====================================  ======================================

``s`` is the nominal step in soft units (section 6.1). The correction acts on
the counter before it reaches the next boundary, so every chip is sampled
17, 18 or 19 outputs after the previous one. The error is computed in two
pipeline stages (``e`` and ``d``, then their magnitudes) and applied three
cycles after the centre.

6 Levels
========

6.1 References
--------------

When a bus's window opens, the level-0 reference and the nominal step in
soft units are formed from the frozen baseline, the step register and the
filter's DC gain.

.. code-block:: text

   l0 = sat((L0 * G) >> 7)        (per bus)
   s  = sat((S * G) >> 7)         (shared)

One serial shift-add unit forms both products in 12 cycles, serving waiting
buses in order of bus number. Even with all eight windows opening together,
the last reference is ready 96 cycles later, while the first chip value of
a response comes at least 14 samples (2.3 us) after its window opens. The
baseline stays frozen in between, so the late read gives the same value.

6.2 Start from the first chip
-----------------------------

Levels 1 and 2 are set from the first chip value ``v`` of the response,
with ``u = v - l0``, as listed below. The step of a response can then be
anywhere from 75% to 125% of nominal, because level 1 is then at most 1.25
``s`` and level 2 at least 1.5 ``s``.

=====================  ==================  ====================================
Condition              Level 1             Level 2
=====================  ==================  ====================================
``8u >= 11s``          ``l0 + (u >> 1)``   ``v``
otherwise              ``v``               ``sat(l0 + 2u)``
=====================  ==================  ====================================

6.3 Tracking
------------

After each decided symbol, level ``j`` (1 and 2) moves a quarter of the way
to the value of the first chip of the symbol that was given level ``j``.
Level 0 stays at the frozen reference.

.. code-block:: text

   l_j = l_j + ((v_c - l_j) >> 2)

7 Symbol decoder
================

The decoder runs when the third chip of a symbol arrives. With chip values
``v_1``, ``v_2``, ``v_3`` and levels ``l_0``, ``l_1``, ``l_2`` of the bus,
the soft distance of chip ``c`` to level ``j`` is ``D(c, j) = |v_c - l_j|``
(13 bits unsigned). The metric of table entry ``t`` with chips
``(a, b, c)`` is ``M(t) = D(1, a) + D(2, b) + D(3, c)`` (15 bits). A chip
code of 3 in ``SYMBOL_TABLE`` counts as level 2.

The decided symbol is the entry with the smallest metric, the lower value
winning a tie. The symbol is invalid when ``M`` of the decided entry exceeds
``D(1) + D(2) + D(3)``, where ``D(c)`` is the smallest distance of chip
``c`` to any level. In other words, the chips' nearest levels form no table
entry. The frame then holds the decided entry, which is the nearest valid
symbol.

The decoder is one shared pipeline for all buses. Because a third chip
arrives at most every second cycle, eight metric adders serve the sixteen
entries in two consecutive cycles. The stages are listed below. A symbol or
end event leaves the decoder 6 cycles after the chip event.

=====  ====================================================================
Stage  Work
=====  ====================================================================
D1     nine distances
D2     metrics of entries 0 to 7, minimum distance of each chip
D3     metrics of entries 8 to 15, best of entries 0 to 7, sum of minima
D4     best of entries 8 to 15
D5     best entry, invalid flag, chips of the best entry
D6     level tracking, symbol event registered
=====  ====================================================================

8 Frame assembly
================

8.1 CRC
-------

The CRC runs over the ``4N - 8`` data bits, most significant bit of the
first symbol first. It starts at ``CRC_CONTROL`` bits 15:8 (seed), loaded
when the window opens, and takes one bit ``b`` at a time with the polynomial
``P`` from bits 7:0.

.. code-block:: text

   f   = crc[7] xor b
   crc = (crc << 1) and 0xFF
   if f: crc = crc xor P

Four steps are done per data symbol. Symbol ``N - 2`` carries CRC bits 7:4
and symbol ``N - 1`` bits 3:0, and the frame's CRC is good when these equal
the computed value.

8.2 Frame word
--------------

The frame word has the layout of the Clampa Interface Specification,
section 5.3. Each window writes one word, as listed below, and then ignores
the rest of its events.

=====================================  ======  ===========================
Event                                  Status  Frame field
=====================================  ======  ===========================
``N`` th symbol, any symbol invalid    2       all ``N`` symbols
``N`` th symbol, CRC good              0       all ``N`` symbols
``N`` th symbol, CRC bad               1       all ``N`` symbols
window end after detection             3       symbols so far
window end without detection           4       0
=====================================  ======  ===========================

A truncated frame reports status 3 whatever its symbols, and its CRC is not
checked. The timestamp is that of the detection sample, or of the window's
first sample when no response was detected. The word is written 15 cycles
after the F0 cycle of the sample that completes it, and windows of
different buses are written in the F0 order of those samples.

9 Clock gating
==============

Every register of the tracker and of the window region sits behind a clock
gate (``clock_gate``, test enable from ``scan_en``), and the code port's
registers use enables only. The gate enables are listed below. Each
enable is computed from registers and the F1 word in the cycle before the
edge that it lets through. The request ``window_clock_request`` is the OR
of all enables of the window region. The level-1 gate takes it one cycle
early, from a register that is set by the request and by a word taken into
F1, so with no pre-roll or window open the window region receives no clock
edge at all.

=====================  ======  ================================================
Gate                   Count   Open for
=====================  ======  ================================================
tracker, shared        1       a tracked sample
tracker                8       a tracked sample of the channel
delay line             8       a sample of the bus with ``f0_shift``
filter                 1       a taken word in F1 to F6, and the edge that
                               clears the output flags
chip timing, per bus   8       an in-window sample before detection, the
                               window's first sample, an output of the bus,
                               a timing correction
chip timing, shared    1       detection, chip and end events, error pipeline
level references       1       a window's first sample, a waiting bus and the
                               shift-add
decoder, per bus       8       a chip of the bus, level writes
decoder pipeline       1       any event in D1 to D6
frame, per bus         8       window opening, detection, symbol or end event
frame word register    1       a write and the edge after it
=====================  ======  ================================================

10 Tolerances
=============

The decoder is specified for the conditions listed below, with the reset
values of every register and 48 valid words in every 50 ``smp_clk`` cycles.
The generated cases cover each of them.

===============================  ==============================================
Condition                        Range
===============================  ==============================================
response start phase             anywhere, including the window's first sample
level step of a response         75% to 125% of ``LEVEL_CONTROL.step``
noise                            about 2 codes rms on each sample
chip duration                    within 1% of 3 us
sample spacing                   channels in any order within each 1 us
===============================  ==============================================

These ranges hold for ``T`` up to 18 with the reset coefficients. With
``T`` = 20 and all coefficients equal the filter spans more than a chip, and
the step range shrinks. Loading 0 into ``FILTER_COEFF`` 0 and 19 restores the
ranges above. The tightest margin is the level-1 or level-2 decision on the
first chip at the step limits, 12.5% of ``S`` (15 codes) before the filter averages the
noise. The level-0 reference relies on a settled baseline. With ``k`` = 6 a
baseline settles within a code about 70 us after reset. A response that
outlasts its window is tracked as quiescent current once the window has
closed, so the next window of that bus should start after the baseline has
settled again.

11 Reference model and vectors
==============================

The model in ``model/clampa_model.py`` follows sections 1 to 8 event by
event, together with the window rule of the Clampa Interface Specification,
section 5.1. ``model/generate_cases.py`` builds the front end's sense
current for each channel (quiescent current with a slow drift that stops
during pre-roll and windows, three-level responses, Gaussian noise), samples
it into sample-bus words with fixed seeds, runs the model and writes the
files listed below into ``tests/cases``. It also checks that every frame
carries the intended symbols and status. A word on sample line ``i`` is
taken to have timestamp ``i // 50``.

=====================  ========================================================
File                   Contents, one value per line
=====================  ========================================================
``CASE.samples.hex``   16-bit sample-bus word per ``smp_clk`` cycle
``CASE.slots.hex``     256 slot table entries
``CASE.frames.hex``    bus (1 digit) and 64-bit frame word, in write order
``CASE.codes.hex``     channel (1 digit) and code (2 digits), the eight sends
                       after reset first, then every change in sample order
``CASE.config.hex``    ``BUS_ENABLE``, sample lines, frame lines
=====================  ========================================================

The cases are listed below. All use ``FILTER_TAPS`` = 16 and must be
generated again if it changes.

=================  ===========================================================
Case               Content
=================  ===========================================================
``full_load``      eight buses, every slot answering, frames of 4 to 8 symbols,
                   a 20 us stretch at 50 MS/s between windows (358 us)
``partial_load``   buses 0 and 1 active, the others quiet (358 us)
``idle``           no bus enabled, trackers running with drift (358 us)
``errors``         CRC error, invalid symbols, a truncated frame, a slot without
                   response, parity errors inside and outside a response
``filter_timing``  steps at 75% and 125%, chips 1% long and short, a start at
                   the window's first sample, a window ending on a chip centre,
                   channels shuffled within each microsecond
=================  ===========================================================

``tests/unit/datapath/make_gain_cases.py`` writes four more cases with a
negative DC gain, each with a ``CASE.coeff.hex`` file of the filter
coefficients, and checks the first one's frame.

=========================  ===================================================
Case                       Content
=========================  ===================================================
``negative_gain``          every coefficient at -16 (G = -288, s = -270), one
                           bus with a quiescent current of 200 codes and a
                           response of symbols 0x0201 whose first chip is
                           level 1, which decodes as frame field 0x8A8A with
                           status 1
``negative_gain_1`` to     coefficients of -24 to -4 drawn from a seed, eight
``negative_gain_3``        buses, two responses of random symbols a bus
=========================  ===================================================

The datapath units are checked against the model by the testbench in
``tests/unit/datapath`` (``make unit-datapath``, or
``tests/unit/datapath/run.sh``). It drives the units
at F0 from the model's classification of every word and compares every frame
word, every code sent, every chip value and every symbol decision with its
tracked levels.
