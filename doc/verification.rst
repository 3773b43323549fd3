.. ============================================================================
.. verification.rst : top-level testbench and its runs
.. ============================================================================

============================
Clampa Verification Plan
============================

The top-level testbench ``clampa_tb`` drives the chip at its pins alone. A
front-end model sends sample words on the DDR sample bus, an MCU model
configures the chip and reads frames, counters and capture rings over SPI,
and a monitor checks every word of the code port. All expectations come from
the Clampa Interface Specification and, for the tracker and CRC arithmetic,
from Clampa Signal Processing. The data-path runs play the generated cases of
the reference model and compare every frame and every code sent with them.

1 Testbench
===========

1.1 Parts
---------

The bench is built from the parts listed below.

=====================  ========================================================
Part                   Function
=====================  ========================================================
``clampa_tb_pkg``      register map, symbol table and CRC, frame and slot
                       encoders, the failure count
``sample_driver``      ``smp_clk`` and the sample bus, played from a stream of
                       one 16-bit word per ``smp_clk`` cycle
``spi_master``         mode 0 transfers, bursts, cut transfers and the probe
                       of ``spi_miso``
``code_monitor``       ``code_clk`` and code port timing, round robin after
                       reset, the log of every code sent
``clampa_tb``          clocks, resets, stimulus builder, tracker model, frame
                       checker, MCU interrupt service and the twelve runs
=====================  ========================================================

1.2 Clocks and pins
-------------------

The clocks and pins are driven as listed below. ``test_mode``, ``scan_en``
and ``scan_in`` stay at 0 in every run.

=============  ==============================================================
Signal         Drive
=============  ==============================================================
``clk``        ``+period_ns`` (7.5 ns, or 6.666 ns for the 150 MHz grade,
               section 7.3), first rise at 1.3 ns
``smp_clk``    20.002 ns, first rise at 3.1 ns, so its phase to ``clk`` drifts
``smp_data``   each byte changes between 1.0 ns and 4.5 ns after its launch
               edge (random bytes in between), high byte on the rising edge
``spi_sclk``   100 ns while a transfer runs, idle low
``spi_cs_n``   falls 20 ns after a virtual falling edge of ``spi_sclk``, rises
               20 ns after the last falling edge, high for 200 ns or more;
               one pulse low from 10 ns to 30 ns at power-on
``spi_mosi``   changes 20 ns after each falling edge
``spi_miso``   weak pull-up; a probe turns the pull low for 1 ps, and a pin
               that follows it is not driven
``rst_n``      high at start, low from 60 ns to 180 ns at power-on, 100 ns low
               in every later reset
=============  ==============================================================

A simulation from a random start state clears an asynchronous reset only on
its edge. The power-on sequence therefore lets the reset synchronizers fill
with ones before ``rst_n`` falls, and gives the select clear of the SPI slave
one rising edge of ``spi_cs_n``. No output is judged before the first fall of
``rst_n``.

1.3 Sample stream
-----------------

Line 0 of a stream is the word whose high byte is launched on the second
``smp_clk`` rising edge after ``rst_n`` rises, so its capture is the first to
complete with the capture logic running. Line ``n`` then has timestamp
``n // 50``. Words launched during reset are valid filler words of channel 5,
which must not be counted. In the bench's own streams each microsecond of 50
lines carries six rounds of the eight channels in lines 1 to 48 and leaves
lines 0 and 49 idle, so a timestamp that turns over one line early or late
moves no sample. Responses are built from the symbol table and CRC reset
values, each chip 18 samples at the quiescent level plus the chip level times
``LEVEL_CONTROL.step``.

1.4 Checks in every run
-----------------------

The checks below run throughout every run, besides the run's own.

- ``spi_miso`` is probed every 37 ns while ``spi_cs_n`` is high and while
  ``rst_n`` is low, and is not driven there.
- ``irq`` and ``code_valid`` are low from 1 ns after ``rst_n`` falls until
  the core leaves reset, and no output is unknown after a reset.
- ``code_clk`` toggles on every ``clk`` rise, and the code port outputs change
  only within 8.5 ns after a ``code_clk`` rise.
- After each reset the first eight codes are channels 0 to 7 in order, and
  no channel is ever sent a code equal to its last one.
- Every read has its turnaround driven low and its data bits driven.
- A watchdog ends a stuck run, and the last line is ``BENCH PASS`` or
  ``BENCH FAIL``. Every failed check is reported with ``$error``.

2 Runs
======

The runs are listed below with the review findings of the Clampa Design
Review that each covers. ``full_load``, ``partial_load`` and ``idle`` are also
the power workloads, which the Clampa Implementation Specification defines in
its section on power workloads.

=================  ==============================================================  ============
Run                Checks                                                          Findings
=================  ==============================================================  ============
``full_load``      workload case on eight buses, two eight-symbol slots a period   R8
                   at the least gap, capture armed: every frame and code,
                   ``SAMPLE_COUNT``, throughput over the 20 us stretch at
                   50 MS/s after the power window, ``FIFO_OVERFLOWS``,
                   ``CAPTURE_STATUS`` still armed at the end
``partial_load``   the same schedule on buses 0 and 1, capture armed: every        R8
                   frame and code, counters, ``CAPTURE_STATUS``
``idle``           the same stream, no bus enabled: every code; ``CODE`` b, no     R3, R8
                   frame, ``BUS_STATUS`` and ``IRQ_STATUS`` 0, read after the
                   power window
``bist``           start refused with a bus enabled and with capture armed         R5
                   (status bit, irq, nothing else changes); accepted start with
                   macro reads 0 while running, done in under 3,000 cycles, all
                   seven macros passing, pointers cleared, slot table invalid
                   and no window until it is valid again
``reset``          reset in 12 phases of a write and 10 phases of a read crossing  R1, R6, C5
                   into the core; writes straddling the release before bits 6,
                   16, 24, 40, 56 and 64 are ignored and the next transfer works;
                   ``spi_cs_n`` alone cutting a write at seven bit positions
``reset_traffic``  three resets at random times (``+seed``) in traffic, with       R1, R6, C5
                   ``spi_cs_n`` high or a transfer running; first access in the
                   first cycle after the release; reset values; every channel
                   sent after reset; exact count of the words accepted after a
                   reset in 13 phases of a word crossing the sample FIFO
``spi``            ``ID`` first; single-word accesses then all 100 registers       R2, R6, C5
                   (reset values, no stray access); unmapped addresses; unused
                   and read-only bits; every ``FRAME_READ_PTR`` written and
                   read back; bursts, a partial last word, a cut address;
                   unknown commands ignored with ``spi_miso`` released; parity
                   count, W1C and ``irq``; with the release 1.4 patch,
                   ``REVISION`` and its neighbours (7.2)
``windows``        bus 0 alone, capture disarmed and no SPI through its first      R3, C1
                   window; statuses 0 to 4 (a response at the window's first
                   chip, a frame cut after four symbols, wrong CRC, invalid
                   symbols 1 1 1 and 2 2 2, no response); a sync in an open
                   window; pre-roll and window flags; a bus disabled in its
                   open window writes its frame there and, enabled again, waits
                   for a sync; a bad-parity sync and words dropped and counted;
                   then, after a reset, late windows on bus 0 (2.1)
``errors``         generated cases ``errors`` and ``filter_timing``: every frame   R3
                   and code, parity count; with the release 1.4 patch, the
                   parity count clear and saturation (7.2)
``capture``        a ramp on every bus; trigger while not armed ignored; reads     R7
                   while armed 0; software trigger and window trigger stop after
                   ``CAPTURE_POST`` samples; ring read in order from
                   ``CAPTURE_PTR``; every bus stopped and still; sync flags in
                   both halves of the ring words of seven buses; with the
                   release 1.2 patch, the trigger on error, and with the release
                   1.3 patch, its boundary cases (2.2)
``buffer``         64 unread frames set buffer full; the next frame is dropped     C4
                   and counted with ``irq`` bit 12; no stored frame overwritten;
                   a frame written between the two halves of a read does not
                   tear; a read pointer written 64 ahead drops the next frame,
                   and an ``IRQ_STATUS`` write leaves the dropped count of bus 2
``codeport``       loop latency of one spike per channel; every code against the   R4
                   tracker arithmetic; ``CODE`` b; codes sent again after reset
=================  ==============================================================  ============

2.1 Late windows
----------------

The windows run ends with a slot table against the slot order. Slot 1 of
bus 0 starts with slot 0 (start 5, lengths 10 and 20 us), so it must open
late, once slot 0's window has ended and its frame word is complete. The
stream holds two periods, 40 us apart. The first keeps the normal word
spacing. In the second, bus 0's word after the closing one is moved up to
two lines (a few ``clk`` cycles) behind it, while slot 0's frame is still in
the pipeline. The run expects four frames with no response, slots 0 and 1 at
T0 + 5 and T0 + 15 of each period, and ``LAST_SYNC`` of the second sync.

The scenario was a separate run, ``overlap``, outside the sign-off bench.
It failed on the RTL until the scheduler fix of runs 017, and the windows
run fails in the same way on the scheduler before that fix. There the
first frame of the bunched period reads slot 1 at T0 + 15, and three frames
are written for four. ``make bench-overlap`` runs the windows
run in the four-state simulator, whose log also holds the RTL's assertions.

2.2 Trigger on error
--------------------

Release 1.2 adds ``CAPTURE_CONTROL`` bit 3, trigger on error. Its cases are
added to the bench by ``eco/capture_error_bench.patch`` and run in
``test=capture`` after the release 1.1 sequence, which is unchanged, so the
bench keeps its twelve runs. The run first plays a stream with frames on
bus 2, the trigger bus, and on bus 3. The level-0 samples of bus 2 carry an
offset of 0 to 7 codes that does not repeat, so that every ring word read
back can be placed in the stream. Each stop is checked at the sample that the
Clampa Interface Specification, section 7.3, gives: the completing sample
plus ``CAPTURE_POST``. At six samples per microsecond and bus, no sample of
the trigger bus is read in the 16 cycles after the completing one, so none
is left uncounted.

The cases of the frame stream are listed below.

========================================  ==============================================================
Case                                      Checks
========================================  ==============================================================
good frame on bus 2, status 4 on bus 3    no trigger, frame statuses 0 and 4 in the buffers
status 3 with bit 3 clear                 no trigger
status 2, ``CAPTURE_POST`` 1              done, ``IRQ_STATUS`` bit 10, stop one sample after the
                                          response's last sample
status 3, ``CAPTURE_POST`` 256            armed with bits 2 and 3 in the open window, so the error is
                                          the first event; triggered while counting, stop 256 samples
                                          after the sample that closed the window
status 4 into a full buffer               read pointer written 64 ahead of the write pointer: frame
                                          dropped (write pointer, dropped count, ``IRQ_STATUS`` bit 12)
                                          and capture triggered, stop at ``CAPTURE_POST`` 16
status 1, four symbols,                   all 128 ring words: 255 or 256 samples ending 16 after the
``CAPTURE_POST`` 16                       completing one, which hold the whole response of 216 samples
                                          and at least 21 samples before it
========================================  ==============================================================

The run then plays a stream in which bus 2 has a sync every 20 us and a
window of 1 us, whose frame completes with status 4 at the window end, with
``CAPTURE_POST`` 1. The completion cycle F + 15 and the cycle in which a
write reaches the register bank cannot be seen at the pins, so the run
places both by ``irq``. A frame of bus 2 sets its ``IRQ_STATUS`` bit in its
completion cycle, a write of ``IRQ_ENABLE`` takes effect in the cycle in
which it reaches the register bank, and ``irq`` follows both after the same
delay. The run measures the delay from a write's last SPI bit and from a
frame's completing sample to ``irq`` once. It then times each
``CAPTURE_CONTROL`` write to reach the register bank a given number of
cycles from the completion cycle, with its last bit half a cycle before a
``clk`` rise, and reads the offset reached from the frame's own ``irq``
edge. The outcome is judged for the offset reached, and the run fails unless
every offset below was reached. The frame's delay is counted from the first
``smp_clk`` rise after the capture edge of its completing sample, because
counted from the capture edge itself it changes by one cycle with the phase
of the two clocks.

The timed writes are listed below, with the offset from the completion
cycle.

===================================  ===========  ==============================================
Write (state before)                 Offset       Outcome
===================================  ===========  ==============================================
trigger (armed, bit 3, bus 2)        -1, 0, +1    one trigger, stop one sample after the
                                                  completing one
bit 3 set (armed, bus 2)             -1           trigger
                                     0            no trigger, the next frame triggers
bit 3 cleared (armed, bit 3, bus 2)  -1           no trigger, none from the next frame
                                     0            trigger
trigger bus 5 to 2 (armed, bit 3)    -1           trigger
                                     0            no trigger, the next frame triggers
arm (not armed, bit 3, bus 2)        -2           trigger
                                     0            no trigger, the next frame triggers
===================================  ===========  ==============================================

Three cases close the run. Armed with bits 2 and 3 before a window and
``CAPTURE_POST`` 10, the window triggers and the error of its frame, which
completes during the count, is ignored. A reset while the count runs after
an error trigger leaves ``CAPTURE_CONTROL``, ``CAPTURE_STATUS`` and
``IRQ_STATUS`` at 0, and a new arm waits for a trigger write. Last, five
values written to ``CAPTURE_CONTROL`` read back with bit 3.

The cases add about 2,000 us of simulated time to the run. The times below
were measured on the project's build machine by sign-off's bench check,
which builds the bench with Verilator and runs the twelve runs, before and
after the patch. The check's own time includes the build.

=======================  ================  ===============  ===============  ============
Bench                    ``capture`` run   Simulated        Twelve runs      Bench check
=======================  ================  ===============  ===============  ============
release 1.1              1.13 s            508 us           14.4 s           29.6 s
release 1.2 patch        5.18 s            2,506 us         20.0 s           36.8 s
=======================  ================  ===============  ===============  ============

On the release 1.1 RTL with the patched bench, the capture run fails with 23
failed checks and the other eleven runs pass. Each fault listed below was
made by hand in a copy of the release 1.2 RTL and makes the capture run fail
with the failed checks given.

=====================  ==========================================================  ======
Fault                  Change                                                      Failed
=====================  ==========================================================  ======
status 4 ignored       the error event also needs a status other than 4            15
any bus                the event without the compare with the trigger bus          5
writer gate            the capture writer's gate without the error event term      19
odd statuses only      status bit 0 in place of a status other than 0              18
bit 3 reset to 1       the register bank resets bit 3 to 1                         1
=====================  ==========================================================  ======

The writer gate fault also fires the capture writer's own assertion, which
the count leaves out. In the four-state simulator the twelve runs pass on the
release 1.2 RTL as well, with every assertion message of the RTL before the
first reset. That simulator must run the bench at 1 ps precision, since the
time scale of the kit's cell models otherwise carries over to the sample
driver and rounds the ``smp_clk`` period to 20.00 ns, which the timed writes
cannot follow.

Release 1.3 adds the three cases below in ``spare/capture_error_cases.patch``,
which applies after the release 1.2 patches. They run at the end of the
capture run, after a reset, on a new stream of status 4 frames of bus 2 like
the one above, in which the level-0 samples of bus 3 carry offsets as well.
Their writes are placed by ``irq`` in the same way as the timed writes.

=========================================  ===================================================================
Case                                       Checks
=========================================  ===================================================================
arm in cycle F + 14                        with bit 3 set before and with bit 3 set by the arm write, no
                                           trigger from the frame, whose completion the arm reaches at offset
                                           -1 as aimed, and a trigger from the next frame
trigger bus changed during the count       bus 2 to 3 with ``CAPTURE_POST`` 20, written between the sixth
                                           counted sample of bus 2 and the next: stop at the 14th sample of
                                           bus 3 read after the write, and bus 2 at its last sample before it
error event after the last counted sample  completion in the next cycle, after a trigger write with
                                           ``CAPTURE_POST`` 13: the event is ignored, with the stop at that
                                           sample as from the trigger write alone, ``CAPTURE_STATUS``
                                           triggered and done, ``IRQ_STATUS`` bits 2 and 10, and the frame
                                           written with status 4
=========================================  ===================================================================

An arm takes effect one cycle after the other fields of its write, so the
timed writes now expect a trigger only from an arm two or more cycles before
the completion.

The last case needs a sample of the trigger bus read in cycle F + 14. The
channels may come in any order (Clampa Interface Specification, section
3.2), so the run moves the frame's completing sample and the next sample of
bus 2 to lines five apart. The 100 ns between them are read 14 cycles apart
at a third of the phases of ``clk`` and ``smp_clk``, and 13 cycles apart at
the others. Of six frames and three lines, the run takes the pair whose
crossings into the ``clk`` domain lie furthest from a ``clk`` rise (1.12 ns),
and checks that the frame's ``irq`` edge comes in the cycle that the pair
gives. The trigger write falls between the 12th and the 11th sample before
the completing one, so the 13th counted sample is the one read in cycle
F + 14.

The cases add 413 us of simulated time. The times below were measured by
sign-off's bench check with eight jobs, the two checks one after the other on
a shared machine. The unchanged runs took up to 2.2 times as long in the
second check, so the simulated time is the figure to compare.

=======================  ================  ===============  ===============  ============
Bench                    ``capture`` run   Simulated        Twelve runs      Bench check
=======================  ================  ===============  ===============  ============
release 1.2 patch        6.69 s            2,506 us         25.6 s           40 s
release 1.3 patch        7.92 s            2,919 us         34.1 s           43 s
=======================  ================  ===============  ===============  ============

On the release 1.2 RTL the twelve runs pass with the release 1.3 bench. Each
fault listed below was made by hand in a copy of that RTL and makes the
capture run fail with the failed checks given, all of them in the new cases,
while the other eleven runs pass.

====================  =================================================================  ======
Fault                 Change                                                             Failed
====================  =================================================================  ======
arm with the fields   the error event also taken in the cycle of the arm pulse, as if    2
                      the arm took effect with the other fields of its write
count bus fixed       the post count keeps the trigger bus that it started with          1
stop reopened         an error event while capture stops triggers again and restarts     1
                      the count
====================  =================================================================  ======

With the count bus fixed, every bus stops at the sample of bus 2 one line
before the expected sample of bus 3, since both buses take one sample a round,
so the ring of bus 3 ends one sample short. With the stop reopened, bus 2
stops 13 samples after the expected one. In the four-state simulator at 1 ps
precision the capture run passes with the release 1.3 bench as well, with
every assertion message of the RTL before the first reset. The other eleven
runs were not repeated there.

3 Generated cases
=================

A case is read from ``tests/cases`` as samples, slot table, frames, codes and
configuration. The configuration of a workload case also gives the first and
the end line of its power window, and every case gives the
``CAPTURE_CONTROL`` value written after the slot tables (0 for none). The MCU
model reads ``ID``, writes ``BUS_ENABLE`` and ``IRQ_ENABLE`` in one burst and
then the slot table of each enabled bus in bus order, up to and including its
first invalid entry. The burst ends 19 us after the release and each table
takes 2.6 us plus 3.2 us per entry, which is longer than the cases leave
before their first sync. The sample bus therefore carries
idle words after the reset, and line 0 of the case is captured on ``smp_clk``
edge ``50 M``, with ``M`` the smallest whole number of microseconds (at least
1) that puts every bus's first sync at least 1 us after its table is written.
The chip's timestamps are then exactly the case's plus ``M``, which the run
checks on the first frame read and then on every frame. A run also fails when
a first sync still comes before its table, and a workload run when its
configuration still runs at the start of the power window.

Frames are read by an interrupt service on the frame bits of ``IRQ_STATUS``,
one frame per flagged bus, and a final sweep up to the write pointers. The
codes of each channel must equal the case's list, the eight sends after reset
first. ``+cases=DIR`` reads the cases from another directory.

4 Figures
=========

The runs print the figures listed below.

=========================  ============  ======================================================
Figure                     Run           Meaning
=========================  ============  ======================================================
``throughput_msps``        full_load     samples per us through the filter, from two
                                         ``SAMPLE_COUNT`` reads inside the 20 us stretch at
                                         50 MS/s; at least 48
``samples_lost``           full_load     ``FIFO_OVERFLOWS`` at the end; must be 0
``loop_latency_cycles``    codeport      worst time from a spike's capture edge (its low
                                         byte) to its code at the pins, in ``clk`` cycles
``bist_cycles``            bist          ``clk`` cycles from the last bit of the start write
                                         to ``irq``; under 3,000
``workload_start_ns``      load runs     launch of the first line of the power window, the
                                         second sync sample of bus 0, in ``full_load``,
                                         ``partial_load`` and ``idle``, printed before the
                                         window starts
``workload_end_ns``        load runs     launch of the line 16,000 lines (two periods)
                                         later; the full-rate stretch and the read-out of
                                         the last frames come after it
=========================  ============  ======================================================

The FIFO read is not visible at the pins, so the loop latency is measured from
the capture edge and includes the crossing. The bound checked is two
``smp_clk`` periods, two ``clk`` cycles of synchronizer and 8 ``clk`` cycles,
115 ns in all.

5 Formal proofs
===============

The clock gates near the root and the capture writer's inputs are checked
by the four sby proofs listed below, each with a bad case that must fail
(``make test-formal-*``). All eight targets are among ``make ci``'s checks.

============================  ==============================================  ==============================
Target                        Property                                        Bad case
============================  ==============================================  ==============================
``formal-window-enable``      the registered level-1 request is high in       window stage whose request
                              every cycle in which a gate of the window       misses the F1 word
                              region is enabled
``formal-capture-writer``     the gated capture writer gives the same         writer enable without the
                              outputs as the same writer held open by its     sample term
                              test enable
``formal-capture-mask``       while capture is not armed, the writer's        core that gives the writer
                              sample inputs (``f0_channel``, ``f0_sync``,     its sample word unmasked
                              ``f0_sample``) are zero whatever the core's
                              sample word does, and while it is armed they
                              are that word
``formal-core-gate``          the core gate is enabled in every cycle in      core enable without the SPI
                              which one of the gates on ``clk_core`` is       term
                              enabled
============================  ==============================================  ==============================

The window enable harness drives the window stage, the level-1 gate and the
five units of the window region from free F0 words, levels and
configuration, which change only at rising clock edges. The filter's output
value is left free, and the frame assembler's own assertion, which relies on
the scheduler's word order, is left out. The same check runs in simulation
as an assertion in ``clampa_core`` over the whole enable. The capture writer
harness gives the scheduler's window pulse only with a sample of its bus.

The core gate harness reads the whole core in functional mode, with the
sample and SPI pins free in every solver step. Its list of gates is not
written by hand: before the proof, ``scripts/formal_prove.py
--gates-below u_core.u_core_gate.u_cell`` elaborates the same files with
the same read commands in Yosys, traces the core gate's output through
logic alone (clock buffers and muxes, not registers) to the clock pins of
the clock gate cells, and writes the enables of the gates that it reaches
for the harness. On the RTL it finds fourteen: the window gate, the capture
writer's gate, the scheduler's eight bus gates and its queue gate, and the
gates of the register bank, the memory control and the SPI core side. A
gate added below the core gate, also behind a clock buffer, is covered
without an edit. The run fails ("cannot run") when it finds no gate, when a
gate is not the cell of a ``clock_gate`` whose enable drives it, or when
the design or the harness does not elaborate. The memories' read data and
the filter products are left free, which only widens what the proof covers,
and the units' own assertions are not read.

The capture mask harness reads the whole core in the same way and takes
the writer's sample inputs at its own ports. Zero while capture is not
armed means that no register or logic below the writer's gate sees the
sample word then; the writer's own logic already ignores it while not
armed, so the proof is about the mask, which keeps those inputs still.
The armed half shows that the mask drops no sample. An RTL that holds the
inputs still at another value than zero would fail it and needs the
harness changed.

Every proof reads the RTL from ``FORMAL_RTL_DIR`` (``rtl`` by default),
which ``formal_prove.py`` gives to sby as ``FORMAL_RTL``, so that the same
targets prove another copy of the RTL, such as ``make formal-core-gate
FORMAL_RTL_DIR=build/clampa_eco/src/rtl CHECKS_DIR=...``. Each bad case is
a patch on the RTL (``tests/cases/*_bad/*.patch``), which the test target
applies to a copy of the file from that same folder in its own work folder
before the proof. A patch that no longer applies exactly (an offset in
lines is taken, a changed context is not), or that changes nothing, ends
the run as "cannot run", and the test target fails. A patch must then be
made again on the RTL as it stands. All eight targets were run on a copy of
the RTL in another folder, with lines added to ``clampa_core.sv``,
``capture_writer.sv`` and ``register_bank.sv`` and one more clock gate on
``clk_core`` behind a clock buffer: the patches applied with an offset, each
proof passed and each bad case failed, and the core gate proof listed
fifteen gates; with that gate's enable outside the core enable it failed.

The proofs share one model of the kit's latch clock gate
(``tests/formal/common/clock_gate_cell.sv``), which takes its enable at the
falling edge, giving the same gated clock while the enable changes only
after rising edges.

The times below were measured on this machine on the release 1.1 RTL, one
run each, as the time of the whole make target.

==============================  ===========  ======
Target                          Result       Time
==============================  ===========  ======
``formal-window-enable``        proved       14 s
``test-formal-window-enable``   failed       12 s
``formal-capture-writer``       proved       71 s
``test-formal-capture-writer``  failed       4 s
``formal-capture-mask``         proved       17 s
``test-formal-capture-mask``    failed       40 s
``formal-core-gate``            proved       21 s
``test-formal-core-gate``       failed       32 s
==============================  ===========  ======

``make eco-formal`` runs the same eight targets on the release 1.2 RTL, the
copy that ``eco/*.patch`` makes, with the harnesses that the patches bring.
The capture writer harness then takes the frame word, its bus and status and
``cfg_trigger_error`` as shared inputs, free in every cycle, which is wider
than the frame assembler's word, since that never comes two cycles in a
row. One more bad case, a writer whose gate lacks the frame term
(``tests/cases/capture_error_bad``), must fail the writer proof. The results
on the release 1.2 RTL are listed below, one run each on this machine.

==============================  ===========  ======
Target on the release 1.2 RTL   Result       Time
==============================  ===========  ======
``formal-window-enable``        proved       11 s
``formal-capture-writer``       proved       53 s
writer without the frame term   failed       2 s
``formal-capture-mask``         proved       36 s
``formal-core-gate``            proved       35 s
==============================  ===========  ======

The core gate proof found the same fourteen gates. It passes although
neither new term of the writer's gate is a term of the core gate's enable,
because the frame assembler's own request keeps the core gate open in both
cycles; the proof covers that over every input sequence.

6 Equivalence with the RTL
==========================

6.1 Sign-off's RTL check
------------------------

Sign-off's ``rtl`` check compares the netlist with the RTL at every output
and at the next state of every register. It passes in every run of release
1.0, but a part of its compare points is not proved. Its SAT sweep gives up
on them, and they are only simulated in 64 random runs of 20,000 cycles,
which found no difference. The note of the release sign-off (runs 021) is
shown below, and the full list is ``rtl/points.txt`` in sign-off's output
folder.

.. code-block:: text

   not a full proof: 187 of 22030 compare points rest on 20000 random cycles
   (u_core.u_chip_timing.change_size[1], u_core.u_chip_timing.g_bus[3].detected_q,
   u_core.u_filter_array.half_sum[10] and 184 more)

The count depends on the netlist and on the run, as the table below shows.
The four sign-offs of release 1.0 gave two lists of 187 points, which share
180. The filter array's points are the same in both, while seven of the
symbol decoder and chip timing change with the run.

=============================  ===============  ============  ==============
Sign-off                       RTL              Not proved    Compare points
=============================  ===============  ============  ==============
runs 011                       runs 011 to 014  201           22,207
runs 014, both runs            runs 011 to 014  99            22,207
runs 020, first attempt        release 1.0      187           22,030
runs 020                       release 1.0      187           22,030
runs 021, release              release 1.0      187           22,030
runs 021, second clean build   release 1.0      187           22,030
runs 026                       release 1.1      191           22,031
=============================  ===============  ============  ==============

The 187 points of the release sign-off are grouped by unit and register in
the table below.

==============  ================================  ====  ======================================
Unit            Register                          Bits  Bits not proved
==============  ================================  ====  ======================================
filter array    ``product[0]`` to ``product[8]``  117   5 to 17 of each of the nine products
filter array    ``half_sum``                      20    2 to 21
symbol decoder  ``scale_gain``                    12    1 to 12
symbol decoder  ``g_bus[b].level_two_q``          32    all 13 of buses 0 and 1, one of buses
                                                        2, 5, 6 and 7, two of bus 4
symbol decoder  ``g_bus[b].level_one_q``          4     two of bus 0, one of buses 1 and 4
chip timing     ``change_size``                   1     bit 1
chip timing     ``g_bus[3].detected_q``           1     the flag
==============  ================================  ====  ======================================

Every one of them is loaded from wide arithmetic, which synthesis rebuilds
in another structure than the RTL's. A SAT proof of two differently built
multipliers or multi-operand adders grows steeply with their width, and the
sweep stops at its limit.

- ``product[i]`` is the product of a 10-bit unsigned sample and an 8-bit
  signed coefficient, with both operands chosen between the two halves of
  the tap line and of the coefficients. Its five low bits depend on few
  partial products and are proved, while the 13 upper bits depend on most
  of them and on their carries.
- ``half_sum`` is the 22-bit sum of the nine 18-bit products through a
  four-level adder tree.
- ``scale_gain`` is loaded with the filter's DC gain, the sum of the 18
  sign-extended coefficient bytes through a five-level adder tree.
- ``level_one_q`` and ``level_two_q`` are loaded either with the quiescent
  level plus half or twice the rise of the first chip, saturated, or with
  the update ``(v + 3 l) / 4``. Both ``l`` and ``v`` are chosen by 8-to-1
  bus multiplexers and the chip-level decode, and the eight buses share the
  adders.
- ``change_size`` is the absolute value of a 14-bit difference of filter
  values, and ``detected_q`` compares a sample with its channel's quiescent
  level plus half the level step, chosen by an 8-to-1 multiplexer.

6.2 Register comparison of the hand-off netlist
-----------------------------------------------

``make equiv-final`` proves the hand-off netlist equal to the RTL with the
equivalence checker. The checker compares the outputs and the pins of the
macros in every cycle, for every input sequence and from every power-up
state of the netlist, and leaves registers free to be matched by its own
search. To compare the registers as well, every register of the netlist is
brought out on an extra output of both designs. The RTL's value of a
register that resets to 1 is the complement of its scan flop's output,
since the kit's scan flop has only a reset. The intermediate netlists that
synthesis writes are given to the checker as hints, which guide its search
through the rebuilt multipliers and adder trees.

The proof holds under the conditions below.

- ``scan_en`` is held at 0, and the scan outputs are left out of both
  designs.
- The two unknowns of the RTL that the reference's findings name, an x
  constant and an indexed select, may take any value.
- Glitches on clocks and resets are not looked for, since the chip has
  three clocks.
- A clock gate of the netlist may stand for the enable of its registers.
- The signal pads are read as buffers. The tristate pad and the seven
  SRAMs are compared at their pins.

The hand-off netlist of release 1.0 passes in 21 to 23 s on 4 threads
(runs 023), with all 6,897 registers, the 15 outputs and 1,336 macro pins
compared and none left open, and that of release 1.1 in 14 s on 8 threads
(runs 026). Every one of the 187 points of sign-off's note
is one of those registers. Given sign-off's list (``EQUIV_SIGNOFF_POINTS``),
the run fails unless each point is among the registers compared.

``make test-equiv-final`` swaps one NAND2 or NOR2 gate for its dual in a copy
of the netlist made in an emptied ``FAULT_DIR``, and the run must then fail
and name a register of the faulted word as differing.
``scripts/netlist_fault.py`` takes only gates of the input cone of one bit of
the word whose every path ends in the word, and shows for each that the
fault is seen from reset: it evaluates the word's input cone on the good and
on the faulted netlist from the cells' Liberty functions, with the registers
that reset holds at their reset value and the others free (4,096 fixed
values). A gate whose fault changes the word with every register of the cone
at reset is taken first, then the one that changes it for the most values,
the most bits, and the first by name, so the choice depends on the netlist
alone. The checker runs on ``FAULT_THREADS`` = 4 threads with a budget of its
own (``FAULT_BUDGET`` = 1800 s), whatever ``THREADS`` the build uses.

The fault first sat in the multiplier of the filter's ``product[3]``. The
checker's SAT sweep names the differing next states and the faulted gate
within seconds, but its verdict rests on a run from power-up in which a port
shows the difference, and a run that loads ``product[3]`` with a differing
value needs the bus, the slot table and a window configured: a walk of 9,902
clock steps in the checker's search. That walk is one of many that its four
search threads try against the clock, so whether it is reached depends on how
the threads are scheduled and on the machine's load. The test failed the
copy as required in two runs on the release 1.1 netlist (524 s and 512 s),
and got no answer after about 9.5 minutes in the make signoff runs of release
1.1 and of runs 030, which found no run of the chip that shows the
difference. Naming the reset to the checker was tried and gave no answer
in 689 s.

The fault now sits in the sample capture's microsecond cycle counter
(``us_cycle``), which counts from reset on ``smp_clk`` with no configuration,
so a difference shows within a few clock steps. On the release 1.2 netlist
``_32905_`` (a NAND2 made NOR2) is taken; it reaches 5 bits and changes the
counter for 32 of its 64 values. The runs below were measured on this
machine, each as the whole make target from an emptied ``FAULT_DIR`` on 4
threads, on the build of runs 030.

=================================  =======================================================  =======
Netlist                            Result                                                   Target
=================================  =======================================================  =======
release 1.2, first run             failed at frame 5; ``us_cycle[1]`` and the next states   57 s
                                   of bits 1 to 5 named, suspect ``_32905_``
release 1.2, second run            the same                                                 55 s
release 1.1 (rebuilt)              failed at frame 5, suspect ``_32905_``                   60 s
=================================  =======================================================  =======

A run that ends with no answer still fails the test as "did not fail on a
target", never as a pass.

7 Release 1.2 ECO
=================

The ECO of release 1.2 (Clampa Implementation Specification, section 8) is
checked by the steps below, all of which ``make signoff`` ran up to commit
c8dc473 (section 7.4).

==============================  ===============================================================
Check                           What it shows
==============================  ===============================================================
plan proof                      ``scripts/eco_plan.py`` proves each changed end of the frozen
                                layout's netlist, with the plan applied, equal to the patched
                                synthesis by SAT on the two logic cones (20 ends, one round)
``make test-eco-plan-proof``    the proof fails when one rewire of the read path is moved to
                                another new net
``make test-eco-plan``          the plan refuses a patch that drops a frozen register
``make test-eco-sources``       a patch that does not apply stops the source copy
``make rebuild-check``          the rebuilt release 1.1 layout equals its recorded digests
                                (runs 028); ``make test-rebuild-check`` fails on a moved cell
``make eco-formal``             the proofs on the patched RTL (section 5)
sign-off ``equiv``, ``rtl``     the ECO netlist against the patched synthesis and RTL
sign-off ``gatesim``            every run of the patched bench on the synthesis and the ECO
                                netlist
``make equiv-final``            the ECO hand-off netlist against the patched RTL at every
                                register, output and macro pin
sign-off ``frozen``             ports, pins, pin order, outline and placement of the frozen
                                layout kept
==============================  ===============================================================

The plan finds unchanged ends by random simulation and proves only the ends
that it changes. A change that no new register reaches and that only a rare
register address shows would be left out of the plan; the equivalence checks
of sign-off and ``make equiv-final`` would then fail. No such change is in
the release 1.2 patch, whose every changed term reads a new register.

7.1 Release 1.3 spare cells
---------------------------

The spare cells of release 1.3 (Clampa Implementation Specification,
section 9) are checked by the steps below, all of which ``make signoff``
ran up to commit c8dc473. The bench of release 1.3 is release 1.2's patched bench with the
further capture cases of ``spare/capture_error_cases.patch`` (section 2.2).

=================================  ============================================================
Check                              What it shows
=================================  ============================================================
``make eco-rebuild-check``         the rebuilt release 1.2 layout equals its digests of the
                                   final DEF, the GDS without dates, the hand-off netlist and
                                   the scan chains (runs 032); ``make test-eco-rebuild-check``
                                   fails on a moved cell and two swapped chain flops
``make spare-check``               every register within 200 um of a cluster, every spare flop
                                   within 50 um of its gate or behind a buffer beside it, every
                                   spare gate below a wrapper gate, ties within the cluster,
                                   no open input, chains of 1,744 to 1,745 flops with 20 spare
                                   flops each, scan links and planned chains, a cluster for
                                   every unit
``make test-spare-check``          the check fails on a cluster moved away, a spare flop 80 um
                                   from its gate and a spare gate moved below ``clockgate$_636``
``make spare-rerouted``            the nets that the router rewired besides those the stage
                                   routed; ``make test-spare-rerouted`` stops on a start
                                   layout without nets
``make spare-layer-digest``        one digest for each GDS layer, kept as
                                   ``runs/034_release_1.3_layers.txt``;
                                   ``make test-spare-layer-digest`` fails on a square added on
                                   Activ and passes a square added on Metal2 in the base-layer
                                   check
sign-off ``equiv``, ``rtl``        the final netlist with its spare flops against release 1.2's
                                   patched synthesis and RTL
``make equiv-final``               every real register, output and macro pin of the hand-off
                                   netlist against the patched RTL; only the flops that the spare
                                   plan lists are left without a reference, and any other
                                   register without one stops the run
``make check-scan-shift``          shift through all four chains, spare flops included, on the
                                   final netlist
=================================  ============================================================

7.2 Release 1.4 metal change
----------------------------

Release 1.4 clears ``PARITY_ERRORS`` on a write, sets ``IRQ_STATUS`` bits 8
and 9 for every lost or dropped word also while its count is saturated, and
adds ``REVISION`` (Clampa Interface Specification, sections 6.2 and 6.3). The
bench of release 1.4 is release 1.3's patched bench with
``metal/parity_clear_bench.patch``, which applies after the patches of
releases 1.2 and 1.3. Its cases run at the end of the errors run and inside
the spi run, so the bench keeps its twelve runs, and the register dump of the
spi run now reads 0x00 to 0x65.

The count is not preloaded. Sign-off's bench check fails a bench that reaches
inside the design, and its gate-level runs use the same bench on netlists
that have no RTL register to deposit into. The errors run therefore reaches
saturation at the pins, from a reset, with one bad word in every ``smp_clk``
cycle. That is 1,318 us of the 1,731 us of simulated time that the cases add
to the run.

The cases of the errors run are listed below. They follow a reset, on a
stream of idle words in which the run places single words with odd parity,
each launched so that its crossing into the ``clk`` domain lies at least
1 ns from a ``clk`` rise. Every value is read over SPI.

============================  ==============================================================  =========
Case                          Checks                                                          Simulated
============================  ==============================================================  =========
calibration                   delay from a write's last bit to ``irq`` and from a word's      28 us
                              crossing to ``irq``, both 4 cycles; two errors counted
clear, no error in flight     count 2 cleared by a write of FFFF_FFFF and count 1 by a write  45 us
                              of 0: ``PARITY_ERRORS`` 0, ``IRQ_STATUS`` 0, ``irq`` low
writes elsewhere              count 2; a write of ``FIFO_OVERFLOWS``, after which both        111 us
                              counts read 0 and 2; a burst to 0x0D and 0x0E; writes of 0x10,
                              0x1F, 0x4F, 0x8F, 0x010F, 0x100F, 0x200F, 0x300F, 0x800F and
                              ``IRQ_STATUS``: ``PARITY_ERRORS`` 2 and ``IRQ_STATUS`` 0
burst to 0x0F                 a two-word write from 0x0E: both counts 0                       19 us
clear at an error             counts 2, 3 and 3, cleared by writes that reach the register    104 us
                              bank one cycle before, in and one cycle after the cycle in
                              which a bad word is counted: ``PARITY_ERRORS`` 1, 1 and 0,
                              ``IRQ_STATUS`` bit 9 in each
saturation from reset         a reset, then 65,534 bad words in consecutive lines:            1,318 us
                              ``PARITY_ERRORS`` 65,534
errors after saturation       three bad words, each after a W1C of bit 9: ``irq`` rises,      61 us
                              ``IRQ_STATUS`` bit 9, ``PARITY_ERRORS`` 65,535
clear of the saturated count  a write of 5A5A with no error in flight: ``PARITY_ERRORS`` 0,   39 us
                              ``IRQ_STATUS`` 0; the next bad word counts 1 and sets bit 9
============================  ==============================================================  =========

The spi run reads ``REVISION`` (0x31) in its register dump and again after
writes of FFFF_FFFF to 0x63, 0x64 and 0x65. A burst read of 0x62 to 0x65
returns 0x31 in its third word alone, 0x65 and 0x0164 read 0 with the
unmapped addresses, and slot entry 0x1064, written 0, reads 0. These checks
add 47 us to the run.

The cycle in which a word is counted and the cycle in which a write reaches
the register bank cannot be seen at the pins, so the run places both by
``irq``, as the capture run places its timed writes (section 2.2). A word
counted in cycle E sets ``IRQ_STATUS`` bit 9 from cycle E + 2, so with bit 9
enabled ``irq`` rises at the end of cycle E + 2. A write of ``IRQ_ENABLE``
takes effect in the cycle in which it reaches the register bank, and
``irq`` rises two cycles after that cycle starts. The run measures both
delays once, counting a word's from the ``clk`` rise after the ``smp_clk``
rise at which its error toggles, two ``smp_clk`` rises after its capture
edge. Each timed clear then has its last bit half a cycle before a ``clk``
rise, and the run reads the offset reached from the word's own ``irq``
edge. It fails when that edge is not at the cycle that the delay gives, and
unless offsets -1, 0 and +1 were all reached.

The times below were measured by sign-off's bench check with four jobs. The
first row is release 1.3's patched bench on the release 1.4 sources, whose spi
run fails at address 0x64. The second check ran at a load average of about
8 against 5, which also slowed the unchanged runs, so the simulated time is
the figure to compare.

=========================  ===============  ===============  ============  ===========  ============
Bench                      ``errors`` run   Simulated        ``spi`` run   Twelve runs  Bench check
=========================  ===============  ===============  ============  ===========  ============
release 1.3 patch          1.48 s           700 us           3.79 s        25.0 s       46 s
release 1.4 patch          6.90 s           2,431 us         4.05 s        32.2 s       53 s
=========================  ===============  ===============  ============  ===========  ============

At the errors run's speed of about 350 us of simulated time a second, the
saturation from reset takes about 3.7 s and the other cases about 1.2 s,
while the spi run's checks take about 0.1 s. The twelve runs stay below the
bench's budget of 40 s.

``make metal-bench-parity`` runs the patched errors and spi runs in the
four-state simulator, where both pass (10 s and 3 s) with every assertion
message of the RTL before the first reset. The sample driver, the SPI master
and the code monitor now set the 1 ns / 1 ps time scale themselves, so that
the kit's cell models no longer pass theirs on to them in that simulator and
the ``smp_clk`` period stays 20.002 ns, which the timed clears need.

Words lost to a full FIFO cannot be caused at the pins. ``make
unit-error-count`` drives the patched sample FIFO and register bank alone,
with the FIFO's read side held so that every word after the first eight is
lost, and a parity error with each word. Both counts reach 65,534 and 65,535
from reset, and three more words each set ``IRQ_STATUS`` bits 8 and 9 with
both counts at 65,535. Writes of ``FIFO_OVERFLOWS`` leave its count at 100
and at 65,535. Writes to the other 255 register addresses and to 0x010F, 0x0F0F and
0xFF0F leave the parity count. Clears are placed at the cycle level one cycle
before, in and one cycle after a change, at 65,535 and at 5, and leave 1, 1
and 0, and a clear reads 0 in the next cycle. In every cycle each event
flag must follow its count's change of the cycle before, and the flags must
match the words lost and dropped (65,538 and 196,630). The bench runs
3,940 us of simulated time in 7 s.

Each fault listed below was made in a copy of the release 1.4 RTL, and the
patched errors and spi runs were run on it in the four-state simulator,
with the unit bench where the fault lies in its units. The release 1.3 RTL
gave the same counts in the sign-off simulator. The twelve runs and the unit
bench pass on the release 1.4 RTL.

==================  ==========================================================  ======  ===  ==========
Fault               Change                                                      errors  spi  Unit bench
==================  ==========================================================  ======  ===  ==========
release 1.3 RTL     no clear, event flags on a step, no ``REVISION``            21      3    refused
event on a step     event flags from the count's step, as in release 1.3        4       0    18
no clear            the register bank never decodes the clear                   16      0    20
clear wins          a clear in the cycle of a change leaves 0                   2       0    5
step wins           a change in the cycle of a clear is added to the old count  2       0    4
no gate term        the counter's clock gate opens without the clear term       13      0    6
low nibble          the clear decodes index bits 3:0 alone                      1       0    not run
0x0E clears         a write to 0x0E also clears ``PARITY_ERRORS``               3       0    not run
both cleared        a write to 0x0E or 0x0F clears both counts                  3       0    15
``REVISION`` alias  ``REVISION`` read without the register region               0       2    not run
no saturation       the parity count wraps                                      2       0    4
==================  ==========================================================  ======  ===  ==========

The unit bench does not build on the release 1.3 RTL, whose units have no
clear port. With the event flags on a step, the errors run misses ``irq`` and
bit 9 after the 65,536th and the 65,537th word, and the unit bench misses
bits 8 and 9 after saturation and the flags of 10 changes. With no gate term
the clear still acts when a change or its event flag opens the gate, so the
clears in and after the change cycle pass and all others fail. A write to
0x0E that clears ``FIFO_OVERFLOWS`` as well cannot be told at the pins, where
that count stays 0, and only the unit bench sees it.

Sign-off's coverage and mutants checks on the release 1.4 sources
(``--only coverage,mutants``) give the figures of release 1.3 (runs 034), as
the table below shows. None of the 14 lines and 10 branches left lies in the
release 1.4 change. Among them are the overflow paths of the sample FIFO,
which the unit bench reaches instead.

=========================  ===========  ===========
Figure                     Release 1.3  Release 1.4
=========================  ===========  ===========
lines covered              98.9 %       98.9 %
branches covered           98.3 %       98.3 %
mutants caught, all drawn  90 %         90 %
mutants caught, control    90 %         90 %
=========================  ===========  ===========

The five survivors of the default draw are those that section 8.1 gives for
the draw from the release 1.2 RTL, and no mutant of that draw lies in the
logic of the release 1.4 patch. Nor does any of a second draw for review
(``--seed 2``), which caught 22 of 30 and 16 of 20 on release 1.4's
sources. Its survivors lie in the logic of release 1.1, and section 7.3
gives each with its cause and the grade's case that kills it. The release
1.4 bench is left as it is.

7.3 Release 2.0 150 MHz grade
-----------------------------

The 150 MHz grade (Clampa Implementation Specification, section 11) is
verified with release 1.4's bench on the grade's sources, RTL and netlists,
at the grade's clock period. Three patches of ``grade/`` change the grade's
copy of the bench alone, and the release 1.4 bench is unchanged:
``clampa_150_design.patch`` gives the design description its period,
``capture_bounds_bench.patch`` adapts one capture case to it, and
``mutant_cases_bench.patch`` adds the cases of the second mutant draw.

The bench runs the grade at 6.666 ns, the period of ``clk`` in the grade's
design description, and the project's bench-driven checks take the same
period. At 6.667 ns each half period is 3.3335 ns, which the simulator's
1 ps grid rounds to 3.334 ns. The bench's clock then ran at 6.668 ns, while
the bench's own edge arithmetic counted 6.667 ns and drifted 1 ps a cycle
from it, and after 950 us the errors run missed its timed parity clears.
6.666 ns is the nearest period that the grid holds in two equal halves, and
it is 1 ps faster than the grade's period. At 6.666 ns the errors run
passes, and the loop latency bound of section 4 becomes 106.7 ns
(40.0 + 10 x 6.666).

The capture run's release 1.3 case "error event after the last counted
sample" (section 2.2) needs the frame's completing sample and the next
sample of bus 2, five lines (100 ns) apart, to be read 14 ``clk`` cycles
apart, so that the frame completes in the first cycle after the last
counted sample. At 7.5 ns the two lie 13.3 cycles apart, and a third of the
phases of ``clk`` and ``smp_clk`` give 14. At 6.666 ns a line is 3.0 cycles,
so two samples n lines apart are read 3n or 3n + 1 cycles apart, and no
line gap or phase gives 14. The event can therefore never fall in that
cycle on the grade with its clocks in specification, and the case failed on
any design. In the grade's bench the case runs where its pair can exist and
is otherwise left to an added case, ``capture_error_after_count``, which
runs a stream of its own with ``smp_clk`` at 19.598 ns, the nearest line
period at which five lines lie inside 13 to 15 cycles with 2 ns to spare,
and then makes the release 1.3 case's checks. The added case fails on two
copies of the capture writer that stop one sample late. The boundary is
thus checked on the grade's RTL only with a sample clock 2% faster than the
specification's, which the release 1.4 bench does not need.

The second mutant draw (``--seed 2``) is the same on release 1.4's and the
grade's sources. Its twelve survivors are listed below with their causes.
``grade/mutant_cases_bench.patch`` adds a file of cases
(``tb/clampa_tb_cases.svh``) to the grade's bench, and
``model/generate_filter_cases.py`` writes the two new vector sets
(``tests/cases/chip_drift.*`` and ``tests/cases/one_tap.*``) from the model.

=====  ========================  ====================================  ===========================================
No.    Place                     Mutant and cause                      Case that kills it, or reason
=====  ========================  ====================================  ===========================================
5      ``filter_array.sv``       filter value reloads on every edge;   equivalent: no level update reads a window
                                 differs only with ``filter_valid``    end's value
                                 low
12     ``clampa_core.sv``        window gate always enabled            equivalent in function (power only): every
                                                                       register below has its own gate or enable
14     ``window_stage.sv``       ``f1_sample[5]`` set with no word     equivalent: read only with ``f1_valid``
                                 taken
15     ``reset_sync.sv``         ``rst_n`` never reaches the core in   test-mode reset, reset run
                                 test mode; ``test_mode`` not driven
16     ``delay_lines.sv``        one tap bit of bus 6 stuck; moves     ``one_tap`` vectors (tap 12 at 127, buses
                                 the output by 8 of a 270 step         4 to 7), errors run
20     ``pad_in.sv``             ``scan_in[2]`` stuck at 0; not        scan shift of 2,000 cycles each of 0101 and
                                 driven                                1010, reset run
23     ``pad_out.sv``            ``scan_out[2]`` stuck at 1; not       the same scan shift
                                 checked
24     ``clock_buffer.sv``       ``code_clk`` inverted; the code       ``code_clk`` low in reset, every run
                                 monitor's window takes both edges
95     ``chip_timing.sv``        no early or late correction; the      ``chip_drift`` vectors (chips 1% long and
                                 drift vectors decode without it       short, channels shuffled), codeport run
96     ``register_bank.sv``      a write to any address ending in 7    full queues on all eight buses with writes
                                 clears bus 7's dropped count          to their other registers, reset_traffic run
101    ``slot_scheduler.sv``     bus 0 reads its current slot again;   the current slot made invalid after a sync,
                                 no case edits it in a period          reset_traffic run
107    ``chip_timing.sv``        correction judged on the previous     the same ``chip_drift`` vectors
                                 launch's error
=====  ========================  ====================================  ===========================================

With the cases, the draw catches 27 of 30 and 20 of 20 on the grade's RTL
(against 22 and 16), and the same on release 1.4's RTL with the grade's
bench at 7.5 ns; the three left are the equivalent mutants above. The
default draw catches 26 of 30 and 18 of 20 on the grade, at the first bar.
Its one survivor that release 1.4's draw does not have, a clock gate of
sample FIFO entry 4 held open, shows only when an entry is read more than
one ``smp_clk`` period after it was written, and at 6.666 ns every read
comes within 19.998 ns of its write. The scan case turns the RTL's
assertions and the code and MISO monitors off during the shift, because the
shift moves every register through values that no functional cycle gives.
The cases add 1,143 us of simulated time, and the twelve runs take about
35 s of the 40 s budget.

The code monitor holds the code outputs to a window of 8.5 ns after each
``code_clk`` rise (section 1.4), release 1.4's period of 15 ns less the
6.5 ns output delay. The grade's window is 6.834 ns, so an output 8 ns late
would still pass the bench. The grade's code port is therefore judged by
sign-off's port check at 13.334 ns, in the timing port items of
``clampa_150`` (Clampa Design Review, F4).

The spi run checks that ``REVISION`` reads 0x31 on the grade's RTL and
final netlist, as on release 1.4 (Clampa Design Review, F2). No cycle may be
added on the frame path. Any cycle that the grade's timing patch adds
elsewhere keeps a stated bound and gets an RTL assertion, which must be seen
to fail on a copy of the RTL that is one cycle late (Clampa Design Review,
F3).

``make ci-grade`` runs sign-off's ``lock``, ``design``, ``bench``,
``coverage`` and ``mutants`` checks of ``clampa_150`` on the grade's
sources, the grade's flow through placement with the stage report and
floorplan checks, its early sign-off and the equivalence of the placed
netlist with the grade's RTL (Clampa Implementation Specification, section
11.7). ``make signoff-150`` runs the bench on the grade's synthesis and final
netlist in sign-off's gate-level simulation, and the project's checks on the
final layout.

7.4 Revision 2
--------------

From revision 2 on, ``make signoff`` builds releases 1.5 and 2.1 alone, and
the checks of sections 7 to 7.2 that build releases 1.1 to 1.4 run as
recorded at commit c8dc473 only. Release 1.5's sources are release 1.4's,
so its bench runs every case of sections 7 to 7.2, and ``make
unit-error-count`` and ``make metal-bench-parity`` run on them in CI.

Revision 2 (Clampa Implementation Specification, section 12) is verified
with the bench of each product unchanged, and with two benches of the
project's own beside it, each with a fault test on a copy of the sources
with the fix undone. Both run in the four-state simulator, whose logs hold
the RTL's assertions.

========================  ==============================================  ==============================================
Target                    What it runs                                    Fault test
========================  ==============================================  ==============================================
``unit-datapath``         the datapath unit bench (filter, chip timing,   ``test-unit-datapath``: the soft step unsigned
                          decoder, frame assembler, tracker and code      again in the decoder and the chip timing unit;
                          port) against the model on the five earlier     the first case must read frame 0x0201 and every
                          cases and four with a negative DC gain          random case must differ
``bench-bist-reset``      a chip bench of both products: eight seeded     ``test-bench-bist-reset``: the switch check
                          resets of 100 to 200 ns, 50 ns to 15 us after   without its first-edge mark; it must fail in
                          a BIST start, each followed by a                the slot table, capture rings 2 and 3 and
                          ``BIST_STATUS`` read and by writes and          response buffer 0 after the first trial's reset
                          read-backs of the slot table, capture rings 2
                          and 3 and response buffer 0, and a power-on
                          reset from a random start with A_BIST_EN high
========================  ==============================================  ==============================================

The negative-gain cases are written by ``tests/unit/datapath/make_gain_cases.py``
into ``tests/cases/negative_gain*``. The first is the case of Clampa Signal
Processing, sections 6.1 and 6.2: every coefficient at -16 (G = -288), the
reset step of 120 (s = -270), a quiescent current of 200 codes without
noise and a response of symbols 0x0201 whose first chip is level 1. The
model decodes it as frame field 0x8A8A with status 1, which the script
checks. The other three draw coefficients of -24 to -4 and two responses a
bus on all eight buses. On the sources of commit c8dc473 the first case
read 0x0201, and the random cases differed in 23 frames. The unit bench
connects the decoder to the chip timing unit directly, so the core's
declaration of the soft step is covered by the chip bench alone.

The BIST reset bench takes each product's ``clk`` period from its design
description. In the random start, the BIST and reset synchronizer flops
start from two-state seed 3, which gives A_BIST_EN = 1 in both products,
and the errors that the four-state part of the chip reports before the
power-on reset are left aside. On the sources of commit c8dc473
``a_bist_switch`` failed in all seven wrappers after every trial's reset,
since they share the window clock and A_BIST_EN, and after the power-on
reset of the random start.

8 Not covered
=============

The bench does not cover the cases below. Each is either not reachable at the
pins under legal traffic or is checked elsewhere.

- a word lost to a full sample FIFO, which legal traffic never causes; the
  error-count unit bench covers it for release 1.4 (7.2)
- a status bit set by hardware in the cycle of its W1C write, an SPI access
  meeting a scheduler read of the slot table, and a code that changes twice
  before it is sent, which the pins cannot place in one cycle
- a BIST start while BIST runs, and a slot entry with a symbol count outside
  4 to 8
- test mode and scan shift in the release 1.4 bench, which have a
  simulation of their own (the grade's bench adds a test-mode reset and a
  scan shift, section 7.3), and timing, which sign-off checks
- a window of the trigger bus that opens in the completion cycle of an
  error frame of the same bus, because a late window opens only once that
  frame is complete, in a cycle that the pins do not show; the capture run
  covers a window that triggers before the error instead
- an error frame discarded during BIST, because no frame completes while
  BIST runs. A start is accepted only while ``BUS_ENABLE`` is 0, and every
  slot read during BIST returns an invalid entry, so no window is open or
  opens during the run. A window closed by clearing ``BUS_ENABLE`` writes its
  frame 15 cycles after the bus's next sample, which comes within 2 us, while
  the start's SPI write ends at least 5.8 us after that of ``BUS_ENABLE``.
  The arm that the trigger needs must follow the start as well, since an
  armed capture refuses it.

8.1 Mutants that the pins cannot show
-------------------------------------

With its default draw, the mutation check of sign-off leaves four survivors
that no run can catch, because each changes no pin under legal traffic.

- The chip timing of bus 0 setting its done flag one chip late
  (``chip_count + 0`` in place of ``+ 1``). The frame is complete at its last
  symbol and the frame assembler closes it there. The one extra chip fills no
  symbol, and an end event that now passes finds the frame closed. Only the
  filter works one chip longer.
- The F1 word's pre-roll and window flag (``f1_shift``) without its reset.
  Every unit reads it only together with the F1 valid flag, which is reset,
  and the flag is loaded in the cycle that sets the valid flag.
- The first stage of the error event synchronizer in the sample FIFO without
  its reset. It samples the error toggles on every ``clk`` edge, and the
  toggles are held at 0 through the reset, during which both clocks must run.
  It is clear before the core leaves reset, so the counts cannot differ.
- A slot entry read kept although its bus restarts or is disabled in the
  cycle before the entry returns. After a restart the bus reads slot 0, which
  replaces the stale entry a few cycles later. The stale entry is slot 0
  itself or, with slots in increasing order of start, one that starts at
  least 9 us after the sync, so it opens no pre-roll or window in between.
  After a disable the bus's next word ends the walk again, and no SPI write
  can enable the bus between two of its words.

The draw from the release 1.2 RTL (runs 030) keeps the first three of these
and the slot entry read, and adds one more that no pin can show: the
register bank's clock enable term ``irq_next != irq`` stuck at 1, which only
adds edges to the register gate. None of the drawn mutants lies in the logic
of the release 1.2 patch.
