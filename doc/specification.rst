.. ============================================================================
.. specification.rst : Clampa implementation specification
.. ============================================================================

========================================
Clampa Implementation Specification
========================================

Clampa is an eight-channel DSI3 bus master receiver in IHP SG13G2. An analog
front end beside it drives the eight buses and digitizes each bus's sense
current. Clampa tracks each bus's quiescent current and returns a
compensation code to the front end, filters and decodes every sensor
response in the windows of a periodic-mode slot schedule, and holds the
frames with their status and timestamp for the ECU's MCU, which reads them
over SPI. The chip is one flat level, ``clampa``, with a 57-pad ring, the core
logic and seven SRAM macros, signed off as one block. It is built in two
speed grades with the same function, pinout and package: release 1.5 at
133 MHz and release 2.1 at 150 MHz. Sections 1 to 10 describe the 133 MHz
part up to release 1.4, section 11 the 150 MHz grade and section 12 the
revision that both current releases carry.

What is seen at the pins and registers is given in the Clampa Interface
Specification. The filter, chip timing, decoder, tracker and CRC arithmetic
is given in Clampa Signal Processing.

1 Targets
=========

The targets of the chip are listed below.

==============================  ==============================================
Item                            Target
==============================  ==============================================
Core clock                      133 MHz (7.5 ns) at slow_1p08V_125C
Size                            about 32,000 instances, seven SRAM macros
Sample throughput               48 MS/s sustained, none lost
Compensation loop latency       8 ``clk`` cycles from FIFO read to the pins
Core utilization                53% (cells and macros over the core)
Static IR drop                  2% per rail at 1.25 times full-load power
Idle power                      15% of full load or less (standard cells)
Partial-load power              40% of full load or less (two buses active)
Clock gating                    90% of flops behind gates, two or more levels
SRAM enables                    only in access cycles, never at idle
Memory BIST                     passes on every macro on the final netlist
Scan                            every flop, four balanced chains at 25 MHz
==============================  ==============================================

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The clocks are listed below. SDC clock names equal these names.

============  ======================  ========================  =====================================
Clock         Source                  Period                    Domain
============  ======================  ========================  =====================================
``clk``       pad, west edge          7.5 ns (func), 40 ns      core
                                      (shift)
``smp_clk``   pad, south edge         20 ns                     DDR capture, timestamp, FIFO write
``spi_sclk``  pad, west edge          100 ns or longer          SPI shift logic
``code_clk``  ``clk`` divided by two  15 ns                     code port output registers and pin
============  ======================  ========================  =====================================

``clk``, ``smp_clk`` and ``spi_sclk`` are mutually asynchronous. Setup
uncertainty is 3% of each period and hold uncertainty 50 ps. Timing is
signed off at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C with 5% OCV.

The code port's divider flop sits on the balanced ``clk`` tree. Its output
passes a test clock mux (``clk`` in test mode) and a clock buffer. The
generated clock ``code_clk`` is defined on that buffer's output, and the same
net drives the ``code_clk`` pad and the clock pins of the twelve code output
registers. The data therefore leaves on the same edge as the forwarded clock,
with a 15 ns setup relation at the pins and a hold relation that the
registers' clock-to-output delay covers.

2.2 Modes
---------

The modes are listed below.

=========  =============  ===========  ================================================
Mode       ``test_mode``  ``scan_en``  Clocking
=========  =============  ===========  ================================================
func       0              0            as in 2.1
shift      1              1            every domain on ``clk`` at 25 MHz through the
                                       test clock muxes, clock-gate test enables high
=========  =============  ===========  ================================================

2.3 Resets
----------

``rst_n`` is asserted asynchronously and released through a two-flop reset
synchronizer in each of the ``clk`` and ``smp_clk`` domains. In the
``spi_sclk`` domain ``spi_cs_n`` high clears only the bit counter, the
command state and the shift register. The request and response toggles, the
held fields and the response synchronizer are cleared by the core reset only,
so that a rising ``spi_cs_n`` never changes a toggle. In test mode the
synchronizers and the ``spi_cs_n`` clear are bypassed.

The minimum ``rst_n`` low time is 100 ns. It covers two ``smp_clk`` periods
(40 ns) for the capture flops and the FIFO write pointer, the asynchronous
clear of both FIFO pointers and their synchronizers, and the reset
synchronizers of both running clocks, with 60 ns to spare against the
asynchronous assertion.

3 Data flow
===========

3.1 Units
---------

The units are listed in data-flow order.

=====================  ==============  ============================================================
Unit                   Clock           Function
=====================  ==============  ============================================================
``sample_capture``     smp_clk         DDR capture flops by the pads, word assembly, parity,
                                       24-bit microsecond timestamp, FIFO write
``sample_fifo``        smp_clk / clk   8-entry asynchronous FIFO in flops, Gray pointers, 38-bit
                                       word, overflow and parity counts
``slot_scheduler``     clk             per-bus periodic-mode walk of the slot table, windows
``quiescent_tracker``  clk             per-channel baseline, frozen in pre-roll and windows
``code_port``          clk / code_clk  round-robin choice among changed codes, output registers
``window_stage``       clk             the window region's word register, registered level-1 request
``delay_lines``        clk_window      per channel ``FILTER_TAPS`` x 10-bit shift register
``filter_array``       clk_window      registered channel mux, ``FILTER_TAPS``/2 multipliers,
                                       adder tree, one output every two cycles
``chip_timing``        clk_window      early/late chip-timing recovery, soft chip value
``symbol_decoder``     clk_window      maximum-likelihood choice among the 16 symbols
``frame_assembler``    clk_window      frames, CRC check, status, timestamp, buffer write
``capture_writer``     clk_window      two samples per word into the capture rings
``spi_slave``          spi_sclk / clk  mode 0 shift logic, request and response handshake
``register_bank``      clk             configuration, status, counters, interrupt
``memory_access``      clk / window    arbitration for each macro, SRAM wrappers
``mbist``              clk_window      March C- over all seven macros through their BIST ports
=====================  ==============  ============================================================

3.2 Sample pipeline
-------------------

The sample path after the FIFO read is a fixed pipeline that takes one word
every two cycles at most, 66.7 MS/s against 48 MS/s offered (50 MS/s at the
most). The stages are listed below.

=======  ==================================================================
Stage    Work
=======  ==================================================================
F0       FIFO read, word registered, window classification by timestamp
F1       word and classification registered again for the window region
         (pre-roll, window and closing words only)
F2       delay-line shift for that channel; channel tap vector selected
         through the 8:1 mux and registered
F3, F4   half the taps each cycle through ``FILTER_TAPS``/2 multipliers
F5       adder tree over one half, registered
F6       sum of the two halves, filtered sample out
=======  ==================================================================

The window region works on the F1 word, so that the enable of its level-1
gate can be a register (section 5).

3.3 Compensation loop
---------------------

The budget is 8 ``clk`` cycles from the FIFO read of a sample to its code at
the pins when no other code waits. The steps are listed below.

=======  ==========================================================
Cycle    Step
=======  ==========================================================
0        FIFO read
1        baseline update (one add and one shift), registered; the
         code is its upper eight bits
2 or 3   code port arbiter, registered at the next arbiter edge
3 or 4   output register, loaded at the next ``code_clk`` rising edge
=======  ==========================================================

Four or five cycles remain, so the tracker stays one add deep.

4 Memories
==========

All seven macros are kit macros with BIST ports, each behind a wrapper
(``sram_256x32``, ``sram_256x64``) with ``A_DLY`` tied to 1 and its own clock
gate, enabled in the same cycle as ``A_MEN``. Read data is registered straight
from ``A_DOUT``, because the access time at the slow corner is about 5.2 ns of
the 7.5 ns period. The macros are listed below.

=========================  =================================  =================================
Instance                   Macro                              Contents
=========================  =================================  =================================
``u_slot_table``           RM_IHPSG13_1P_256x32_c2_bm_bist    8 buses x 32 slots
``u_capture_ring0..3``     RM_IHPSG13_1P_256x32_c2_bm_bist    2 buses each, 256 samples per bus
``u_response_buffer0..1``  RM_IHPSG13_1P_256x64_c2_bm_bist    4 buses each, 64 frames per bus
=========================  =================================  =================================

5 Power and clock gating
========================

5.1 Clock gating
----------------

Gating has four levels below the ``clk`` root, the level of a register being
the number of gates between the root and its clock pin. The gates at levels 1
to 3 are explicit gates of the wrapper ``clock_gate`` (cell sg13g2_slgcp_1).
Synthesis infers a gate from each register enable, one level below the
explicit gate over that register. The explicit gates are listed below.

=====  =============================================  ==============================================
Level  Gates                                          Enable
=====  =============================================  ==============================================
1      core gate, over every unit that is still at    any enable of the gates below it
       idle
1      test clock gate, beside the clock pad, to the  ``test_mode``
       test inputs of the three clock muxes
1      one over the trackers                          a tracked sample
1      FIFO read side: F0 word, read pointer and      a FIFO read; a read that carries out of the
       low four bits of the sample count; upper 28    low four bits; an error event and the edge
       bits; error counts, toggle copies and event    after it
       flags
1      code port: arbiter, sent codes                 the arbiter edge while a code is pending or
                                                      the valid flag is set; a grant
1      window region's F1 word                        a pre-roll, window or closing word at F0, and
                                                      the edge after it
2      one over the window region                     any pre-roll, window or drain, any macro
                                                      access (scheduler slot reads, SPI, frame and
                                                      capture writes), BIST
2      per bus: scheduler walk state; one over the    a word of that bus while it is enabled or
       scheduler's slot read queue                    walking, its grant or its slot entry; a grant
                                                      or a slot read in flight
2      per unit: register bank, SPI core side,        a host request or response, a BIST end, a W1S
       memory access control                          pulse, an interrupt event; a host access, a
                                                      frame write, a slot read or a macro read
2      capture writer                                 arming, a pointer clear, the done pulse, the
                                                      edge after a window trigger, and while armed
                                                      a sample, a trigger, the flush or the edge
                                                      after a ring write
2      per channel: tracker gate                      a sample of that channel outside its window
3      per bus: window gate (delay line, chip         that bus's pre-roll, window, or pipeline busy
       timing, decoder, frame state)                  until the frame word is written
3      per unit: filter array, each macro, BIST       an in-window sample in flight; an access;
                                                      running
=====  =============================================  ==============================================

The test clock gate is placed in the row nearest the ``clk`` pad, so that
its wires to the three muxes are still in the functional mode, in which it
is closed and ``clk`` does not reach the muxes' unselected inputs. The core
gate opens in every cycle in which one of the gates below it opens, so that
each of them passes the same edges as it would on ``clk``. Its enable is the
combinational OR of their enables, which a formal proof shows to cover every
gate on ``clk_core`` (``make formal-core-gate``). The core gate is placed by
the placer near the gates below it. Placed beside the clock pad, it
lengthened every gated branch by the way to the core's centre, and the tree
drew 0.67 mW more at full load (runs 025). The window region's F1 gate,
whose request runs through the scheduler's classification, stays on ``clk``
with the window region's request flop, so that this long path does not
reach the core gate's enable, which is clocked near the top of the tree.

The window region's gate is clocked near the top of the tree below the core
gate, so its enable is an OR of flops and of a few gates from flops. The
window region's own term is a
flop on ``clk`` that is set for the next cycle by a word taken into F1 or by
any gate enable of the region in the current cycle. A register of the region
changes only on an edge of its own gate, so every cycle in which the
combinational OR of those enables is high finds the flop set. An assertion
in ``clampa_core`` checks this in simulation, and a formal proof over the
window region shows it for every input sequence. The cost is one spare
window gate edge at the end of each burst of activity.

The capture writer is clocked only in the cycles in which one of its
registers changes, from a gate of its own below the core gate, so that armed
capture opens neither the window gate nor the core gate beyond those cycles
(runs 019, 020 and 025). A formal proof compares the gated writer with the
same writer clocked on every edge (``make formal-capture-writer``). Its
sample, sync and channel inputs pass through an AND with ``capture_armed``,
so that they are still while capture is off.

The clock gating target of section 1 is read as the share of all flops behind
at least one gate, with gates at two or more levels. The flops of the final
netlist (runs 026) are listed below by level.

============  ========  ========  ========  ========  ========  ========
Root          Level 0   Level 1   Level 2   Level 3   Level 4   Flops
============  ========  ========  ========  ========  ========  ========
``clk``       33        130       373       3,199     2,657     6,392
``smp_clk``   51        328       0         0         0         379
``spi_sclk``  126       0         0         0         0         126
============  ========  ========  ========  ========  ========  ========

Of the 6,897 flops, 97.0% sit behind at least one gate and 90.3% behind two
or more.

In the ``smp_clk`` domain each of the eight FIFO entries has a gate that
opens only for the write to that entry, and the microsecond count has one
that opens once per microsecond. A word is written from the capture flops at
the edge after its low byte, with the microsecond count of that cycle as its
timestamp. The overflow and parity events cross into ``clk`` as toggles
through one-bit synchronizers and are counted there.

Every change of a flop's D input costs internal power, whether the flop
loads or not (0.022 pJ per rising edge for sg13g2_sdfrbpq_1 at the typical
corner, about twice a clock edge). Where one value feeds a group of gated
registers of which only one loads, that value therefore reaches each register
through an AND with its own load condition. The groups are listed below.

=============================  ===================  ==============================
Registers                      Shared value         Passed only
=============================  ===================  ==============================
FIFO entries, 8 x 14 bits      channel, sync and    in the write cycle of the entry
                               sample of the word
tracker baselines, 8 x 22      datapath result      for a tracked sample of the
bits                                                channel
=============================  ===================  ==============================

The FIFO entries' timestamp field is shared too, but it changes once per
microsecond and stays direct. An AND in front of a register that keeps an
enable implying the AND's condition is removed by synthesis, so each of
these registers loads on every edge of its own gate.

At idle only the sample capture, the FIFO, the tracker datapath and the
trackers of the quiet channels and the code port receive a clock. The
scheduler, the register bank, the SPI core side and the memory access control
stay still until an enabled bus's word or a host access arrives, and the core
gate over them is closed. The
scheduler's timers are the samples' own timestamps, so they switch at the
sample rate, not at the core clock. The filter's channel
select is a register of its own, loaded only for in-window samples, so the
wide channel mux is still at idle.

5.2 Power workloads
-------------------

The power targets are measured on the routed netlist with its extracted
parasitics at the typical corner, from gate-level simulation of three runs of
the testbench. Each run plays a sample stream of 560 us (28,000 ``smp_clk``
lines) from the case generator of the reference model. The streams have the
same form and differ in the buses enabled, the responses and capture, as
listed below. Partial load is full load's schedule on two buses, with
capture running as in full load.

================  ==============  ==============================  ========  ==============================
Workload          Buses enabled   Responses                       Capture   SPI in the power window
================  ==============  ==============================  ========  ==============================
``full_load``     0 to 7          a valid frame with good CRC in  armed     interrupt service of every
                                  every slot                                frame
``partial_load``  0 and 1         the same, on buses 0 and 1      armed     interrupt service of buses 0
                                                                            and 1
``idle``          none            none                            off       none
================  ==============  ==============================  ========  ==============================

In every workload the front end sends all eight channels at 48 MS/s and the
period syncs of every bus, so the quiescent trackers run on every channel. A
disabled bus ignores its syncs and opens no window, and its channel draws the
quiescent current. Capture is armed after the slot tables are written and is
never triggered, so it runs through the whole window. It has no bus select,
and in partial load it still writes the rings of all eight channels.

Full load is the heaviest schedule that the Clampa Interface Specification
allows. Every slot holds the longest frame of eight symbols, and each window
follows the previous one, or the sync, at the least legal distance. The slot
table of each enabled bus has two slots, derived below.

=========================  ====================================================  ==========
Item                       Derivation                                            Value (us)
=========================  ====================================================  ==========
Frame                      8 symbols x 3 chips x 3 us                            72
Window length              72 + 4 for the response start (0.2 to 2.5 us after    76
                           the window start) and the decision of the last chip
Start of slot 0            least start after the sync                            4
Gap between windows        pre-roll, the least distance from a window's end to   4
                           the next start
Start of slot 1            4 + 76 + 4                                            84
Period                     2 x (76 + 4)                                          160
=========================  ====================================================  ==========

The least legal period of ``n`` slots of ``N`` symbols is therefore
``n (9 N + 8)`` us. The next sync sample of a bus arrives half a microsecond
into the timestamp in which its last window closes, three samples after the
closing sample, when the walk has ended. The gap from the last window to slot
0 of the next period is then 4 us as well, and pre-roll and windows cover the
whole period. The tracker takes only the sample that closes each window and
the two that follow it before a sync, so the baseline hardly moves under full
load. Bus ``b`` syncs ``b`` us after bus 0.

The stream holds three periods. The first is a warm-up, and the power window
is the two that follow, from the second sync sample of bus 0 (line 10,325)
for 16,000 lines. That is 320.03 us or 42,671 ``clk`` cycles, and a power
window must stay under 50,000 cycles. The configuration comes before the
window, and the full-rate stretch of the throughput check (lines 26,800 to
27,800) and the read-out of the last frames after it. Partial load and idle
are measured over the same lines. The testbench prints the window of each run
as the figures ``workload_start_ns`` and ``workload_end_ns``, and the power
and IR drop checks of sign-off (on full load) and the project's own power
check take the window from them.

The standard-cell power of the three workloads on the final layout is
listed below (runs 026). The targets of section 1 are 40% for partial load
and 15% for idle, and both are missed.

================  ==========  ==============
Workload          Power (mW)  Of full load
================  ==========  ==============
``full_load``     10.192      100%
``partial_load``  5.043       49.5%
``idle``          1.862       18.3%
================  ==========  ==============

6 Floorplan
===========

6.1 Die and core
----------------

The south edge carries the sample bus, the code port and their four I/O
supply pads in the front end's pin order, and it sets the die width. The pad
cells are 80 um wide and 180 um deep, and the corner cells 180 um square. A
supply pad that meets another pad needs a 1 um I/O filler between them, so
the five such joints of the south row add 5 um. The main sizes are derived
below.

==================================  =================================  ==============
Item                                Derivation                         Size (um)
==================================  =================================  ==============
South pad row                       26 x 80 + 5 x 1                    2,085
Ring depth, die edge to core        70 + 70 + 180 + 30                 350
Die width                           2,085 + 2 x 180 + 2 x 140          2,725
Core width                          2,085 - 2 x 30, on the site grid   2,024.16
Core height                         see 6.3                            1,047.06
Die height                          1,047.06 + 2 x 350, on the grid    1,748.60
==================================  =================================  ==============

The ring depth holds the seal-ring margin (70 um), the bond pad (70 um), the
I/O cell (180 um) and a 30 um gap to the core. The core is 1.93:1.

6.2 Macro placement
-------------------

The macros sit in two rows along the north edge of the core, with their pin
edges facing a shared channel between the rows. The rows are listed below.

=====================================  ============  ===========  ==========================
Row                                    Orientation   Pins face    Width
=====================================  ============  ===========  ==========================
1, flush with the north core edge:     R0            south        2 x 784.48 + 416.64 +
response buffer 0, slot table,                                    2 x 18.24 = 2,022.1
response buffer 1
2, below the channel:                  MX            north        4 x 416.64 + 3 x 60 =
capture rings 0 to 3                                              1,846.6
=====================================  ============  ===========  ==========================

The channel between the rows is about 200 um high.

The standard cells are placed without regions, so each unit lies where
timing and wire length put it. Figure 1 shows the final layout of runs 026.
The channel holds the macro wrappers of ``memory_access`` along the pin
edges of both rows, the SPI slave, the capture writer, the BIST and the east
half of ``frame_assembler``, and the SPI pads enter it from the west edge.
``delay_lines`` fills the west edge from the south pad row up to row 2, with
``filter_array`` east of it below capture rings 0 and 1. ``sample_capture``
and ``sample_fifo`` sit just below capture rings 0 and 1, their registers at
a median y of 856 and 888 um, some 500 um north of the core's south edge.
``slot_scheduler`` lies in the centre below capture ring 2, with
``quiescent_tracker`` and ``code_port`` south of it, about 200 um from the
south edge. ``chip_timing`` lies south of capture ring 3, and
``symbol_decoder`` takes the south-east quarter. The register bank lies west
of the centre, with groups of its configuration registers beside the units
that they drive. The positions are the medians of each unit's registers in
the final DEF of runs 026.

.. figure:: images/clampa_layout_large.png
   :width: 100%
   :alt: Clampa final layout, standard cells coloured by unit

   Figure 1. The final layout of release 1.2 (runs 030), drawn from its DEF by
   ``scripts/layout_picture.py`` (``make picture``). Standard cells are
   coloured by unit, clock tree buffers are grey and fill is left out. Logic
   cells and repair buffers, which synthesis names without their hierarchy,
   take the unit of most of the cells that they connect to.

Figure 2 shows the macro rows and the channel between them at a larger
scale.

.. figure:: images/clampa_channel.png
   :width: 100%
   :alt: Macro rows and channel of the Clampa final layout

   Figure 2. Macro rows and channel of the final layout of release 1.2 (runs 030), drawn by
   ``scripts/layout_picture.py``.

The sample path runs in every workload, so a placement with it fenced at the
south core edge was tried (runs 024). Capture and FIFO were fenced under the
sample pads and the tracker and code port by the code pads, each fence a
stack of four-row stripes with two free rows between them for the logic that
carries no unit name. It shortened the ``smp_clk`` tree and the sample lines,
but the FIFO's read word then ran north to the window region, and after the
clock tree the idle power was 0.030 mW higher and setup 0.133 ns lower than
with the placement above. The fences are therefore off (``SAMPLE_FENCES`` =
0), and the placement above stands.

6.3 Utilization
---------------

The macros take 2 x 784.48 x 118.78 + 5 x 416.64 x 118.78 = 433,800 um2. The
core height is set so that cells, with every flop at its scan size, and
macros take 53% of the core. With the synthesized netlist of the frozen RTL
(30,469 instances at 18 taps) this gives a core of 2,024.16 x 1,047.06 um, or
2,119,400 um2, and a die of 2,725.00 x 1,748.60 um, or 4,764,900 um2. Since
the freeze the floorplan holds these 277 rows (``CORE_ROWS``) whatever the
cells' area, and the cells and macros of the final RTL take 52.8% of the
core at the floorplan. The clock trees, timing repair and hold buffers then
raise the utilization to 58.2% after the ECO stage (runs 026).

6.4 RTL freeze
--------------

The RTL is frozen with ``FILTER_TAPS`` = 18, 30,469 synthesized instances and
the outline of 6.3. Later RTL changes need a reason from a report, a review
finding or a failing test. The sample path change for power (runs 016), the
scheduler fixes (runs 017), the capture writer's clock (runs 020) and the
core gate (runs 025) bring the count to 30,772 instances (30,747 cells as
sign-off counts them, runs 026), inside the same outline.

6.5 Power grid
--------------

Signal and clock routing uses Metal1 to Metal5. The layout measures of the
final DEF (``make measure-layout``) fail on any wire or via of a signal or
clock net above Metal5 outside the I/O cells and bond pads, whose ports stand
on TopMetal2. The grid is a TopMetal1 and TopMetal2
core ring fed by the ten core supply pads, TopMetal1 (vertical) and TopMetal2
(horizontal) straps over the whole core, Metal1 rails, and Metal5 straps over
each macro that cross its Metal4 supply pins. TopMetal2 wires wider than 5 um
keep 5 um from their neighbours over 50 um of parallel run (TM2.bR). The
south band has no supply pad, so its current comes through the straps from
the west, north and east pads, and its straps are not thinned. The limit of
2% static drop at 1.25 times full-load power is 1.6% at full load, because
static drop scales with current.

Each core supply pad joins its ring by a strap from its bus on the pad's core
side. A pad's bus is 65 to 80 um wide, and the kit wants a slit in top metal
wider than 30 um (Slt.c), so each strap is split along the pad edge into
fingers of 25 um at most, 5 um apart, the TM2.bR space of wide TopMetal2.

The static drop at 1.25 times full-load power is solved for each rail by
OpenROAD's ``analyze_power_grid`` on the final layout (``make ir-map``, with
``scripts/ir_map.py`` and ``scripts/ir_map.tcl``). Each standard cell and
macro takes 1.25 times its power in the sign-off's power check of the
``full_load`` workload, which gives 9.92 mW of its 17.02 mW total to them in
runs 026. The pad cells' 7.10 mW are left out, because that power is mostly
the output drivers' on the I/O supply, and what the pad cells draw from the
core supply runs in the pad ring's buses. Each rail is fed at the ten feed
points of the sign-off configuration, the middle of each supply pad's first
strap finger over its bus, through a 10 um square at each point. Squares of
10 and 25 um give drops within 1.5% of each other. Drops are given in % of
the typical supply, 1.20 V, against the limit of 2% (24 mV).

The figures of the final layout of runs 026 are listed below.

======================  ===========================  ===========================
Item                    VDD                          VSS
======================  ===========================  ===========================
Power                   12.40 mW (1.25 x 9.92 mW)    12.40 mW (1.25 x 9.92 mW)
Worst drop              1.152 mV (0.096%)            1.173 mV (0.098%)
Average drop            0.541 mV (0.045%)            0.575 mV (0.048%)
Place of the worst      875.52, 544.32 um            864.96, 548.10 um
Instance at the worst   ``FILLER_50_1092``           ``FILLER_51_1070``
Limit                   24 mV (2%), met              24 mV (2%), met
======================  ===========================  ===========================

Both worst points lie in the southern half of the core, west of centre,
where the current comes through the straps from the west and north pads. Figure 3 shows the
drop of both rails over the die.

.. figure:: images/clampa_ir_map.png
   :width: 100%
   :alt: Static IR drop of VDD and VSS at 1.25 times full load

   Figure 3. Static drop of VDD and rise of VSS at 1.25 times full load on
   the final layout of release 1.2 (runs 030), drawn by ``scripts/ir_map.py``
   (``make ir-map``). Each 10 um square takes the worst cell pin in it.
   Black squares are the feed points and the red ring is the worst pin.

6.6 Metal fill
--------------

Metal1 to Metal5 fill is cut from the free area of each layer, 0.42 um from
its drawn metal, the kit's least filler space. Open ground takes squares of
3.0 um at a pitch of 4.2 um (51%); the rest, between the routes, takes
squares of 1.2 um 0.42 um apart, and keeps every piece that is 1.0 um wide,
the kit's least filler width. The coverage of open ground stays below the
60% global and 75% window limits. Bond pads and macros keep their own metal,
and of the I/O cells only Metal2 is filled, since their Metal3 to Metal5
buses already cover 75 to 90% and their Metal2 only 2 to 4%. Active and
poly fill lie outside every cell outline.

7 Test
======

Every flop is a scan flop (sg13g2_sdfrbpq_1), stitched by location into four
chains of equal length after the first global placement. No chain ends on a
synchronizer's first stage. Falling-edge capture flops go at the head of
their chain. BIST is started by a register write and runs March C- on all
seven macros in parallel.

8 Release 1.2 ECO
=================

Release 1.2 adds the capture trigger on a frame error (``CAPTURE_CONTROL[3]``,
the Clampa Interface Specification, sections 6.2 and 7.3) as a functional ECO
on the routed layout of release 1.1. The RTL, testbench, vectors, model and
layout scripts of release 1.1 stay as they are, and make still rebuilds its
database from them.

8.1 Change
----------

The frame word's completion, bus and status are registered once in the
capture writer (``error_trigger``), as the window trigger is, so the frame
assembler's status logic stays out of the writer's paths. The error flag
joins the trigger term. The writer's gate opens in the cycle of the frame
word and in the cycle of the flag. The core gate reads neither term, because
it is open in both cycles for the frame assembler's own request
(``window_request``), which ``make formal-core-gate`` proves on the patched
RTL. The register bank gains the bit (``trigger_error``) on the gated branch
of the other ``CAPTURE_CONTROL`` fields, and its read path returns it.

8.2 Method
----------

The patch stands in ``eco/`` and is applied to a copy of the sources, which
is synthesized with the script and settings of release 1.1. The ECO itself is
two steps, both run by make:

- ``scripts/eco_plan.py`` compares the netlist of the frozen layout with the
  synthesis of the patched RTL. Registers, ports, macro pins and clock gates
  take the same random values in both, and 4,096 patterns per net find the
  frozen nets that the patched logic can read. Where the patched logic
  differs from the frozen logic only through the new registers, frozen pins
  are rewired to the new nets instead of copying the whole cone. Each changed
  end is then proved equal to the patched synthesis by SAT on the two logic
  cones, with every shared net free. A failing end is planned again without
  rewires, then with no frozen net matched in its cone. The frozen side is
  the layout's netlist, not its synthesis, because timing repair remapped
  some gates that kept their names.
- ``flow/eco_function.tcl`` applies the plan to the rebuilt final database of
  release 1.1. New cells take free sites beside their logic with every start
  cell locked, and a start cell that moves stops the stage. The gates that the
  patch leaves without a load are removed. Each new register joins the
  nearest leaf of its gated clock branch, of its reset tree and of the scan
  enable tree that has room under the fanout limit of 8, and goes into one of
  the shortest scan chains between its nearest rising-edge neighbours. Repair
  of slew, setup and hold reaches only the patch's nets and never resizes a
  start cell. Only the patch's nets lose their wires before routing.

8.3 Targets
-----------

The targets of the ECO are listed below. They stand in the ECO's sign-off
configuration (``signoff/clampa_eco.toml``) beside the specification's limits.

======================  ============================================================
Item                    Target
======================  ============================================================
Cells added             at most 60, twice the estimate of 30: 2 registers, about 20
                        gates and a few repair buffers
Cells moved             0
Start cells removed     only gates that the patch leaves without a load
Every other figure      as release 1.1: timing in both modes at all corners, IR,
                        DRC, LVS, antennas, slew, capacitance, clocks, port skew,
                        BIST, scan, loop latency and SRAM enables
======================  ============================================================

8.4 Results
-----------

The ECO's figures are listed below against its targets. They are those of
the clean build of runs 030, and the figures of sections 1 to 7 remain those
of release 1.1 (runs 026) unless this table gives others.

======================  ============================================================
Item                    Result
======================  ============================================================
Cells added             31: 2 scan flops, 21 gates, 6 slew and fanout buffers, 1 hold
                        buffer and 1 clock buffer (target at most 60)
Cells moved, resized    0, 0
Cells removed           8 frozen gates and repair buffers left without a load
Nets                    77 routed by the stage; sign-off counts 155 rerouted, since
                        the router also moved wires of neighbouring nets
Scan chains             1,724, 1,725, 1,725 and 1,725 flops
Timing                  setup +0.606 ns, hold +0.130 ns, worst of both modes and
                        three corners (release 1.1: +0.593 and +0.130)
Clocks                  slew 129.6 ps, port registers of ``smp_clk`` within 0.589
                        ns of their mean at the fast corner (0.600 allowed)
IR drop                 0.098% at 1.25 times full load
DRC, LVS, antennas      no marker counted, 26 of 26, pass
BIST, scan, latency     pass on the ECO netlist: BIST in 2,570 cycles, scan shift,
                        loop latency 3 to 4 cycles, SRAM enables
Power                   10.202, 5.052 and 1.863 mW at full load, partial load and
                        idle (49.5% and 18.3%, both missed as in release 1.1)
======================  ============================================================

9 Release 1.3 spare cells
=========================

Release 1.3 adds clusters of spare cells to the routed layout of release 1.2,
so that a later logic fix of a shipped part changes only metal and via
masks. It changes no function, pin, register, budget or mode. The cells take
free sites of the closed database, every start cell stays in place, and
release 1.3 is signed off on its own (``signoff/clampa_spare.toml``). The
sources, patches and scripts of releases 1.1 and 1.2 stay as they are, and
make rebuilds both databases from them and checks each against its recorded
digests first.

9.1 Cluster
-----------

Each cluster holds the cells listed below, 19 in all and 332 um2, within a
window of 40 x 40 um.

=====================================================  ======  =============================================
Cells                                                  Count   Connection
=====================================================  ======  =============================================
sg13g2_nand2_2, sg13g2_nor2_2, sg13g2_inv_4            2 each  inputs low, output open
sg13g2_mux2_2, sg13g2_a21oi_2, sg13g2_o21ai_1,         1 each  inputs low, output open
sg13g2_xor2_1, sg13g2_buf_4
sg13g2_slgcp_1 (spare clock gate)                      1       GATE high, SCE to the scan enable, CLK to a
                                                               leaf of a wrapper gate's branch
sg13g2_sdfrbpq_1 (spare scan flop)                     2 or 1  D low, CLK from the spare gate, RESET_B to a
                                                               reset leaf, SCE to the scan enable, SCD and Q
                                                               in a chain
sg13g2_tielo                                           4       each drives 5 or 6 inputs of its cluster
sg13g2_tiehi                                           1       the spare gate's GATE
=====================================================  ======  =============================================

The mix differs from a single tie cell of each kind and a closed gate for two
reasons:

- A cluster has 23 or 24 inputs tied low, and the kit's fanout limit of 8
  binds every net, so four tie-low cells share them.
- A spare gate whose GATE is held low by a constant passes no clock in the
  functional mode, which leaves its flops unclocked and the scan links into
  them unconstrained, and sign-off counts both. With GATE high, the flops take
  the edges of their branch, hold D low and stay at their reset value of 0.

A cluster serves only its own fixes, so each tie cell drives only inputs of
its own cluster and a fix can cut one input free in metal without touching
another cluster.

9.2 Count and placement
-----------------------

``scripts/spare_plan.py`` places the clusters on the free-site map of the
release 1.2 layout, which is its rows less every placed cell. The macro rows
are left out whole, so that the gaps between the macros of row 2 keep their
routes, and so is every site within 60 um of the ``smp_clk`` port registers,
whose skew has the least margin (section 8.4). A cluster is placed whole in
the nearest window that takes all of its cells, with the gate and the flops
nearest the window's center. Clusters are placed in this order:

1. one for each of the 16 units of section 3.1, at the median of its
   registers' places;
2. a second one for each control unit in and south of the macro channel
   (register bank, SPI slave, memory access, slot scheduler, capture writer
   and frame assembler), at the two halves of its registers;
3. more, until every register lies within 200 um (Manhattan) of a cluster's
   center, each aimed where it reaches the most registers still out of reach.

This takes 48 clusters. The chains take exactly 20 spare flops each (section
9.3), so 80 flops are placed, and the 16 clusters added last for reach keep
a single flop.

9.3 Clock, reset and scan
-------------------------

``flow/spare_cells.tcl`` adds the clusters to the routed database of release
1.2 with every start cell locked.

- The spare gate's CLK joins a leaf of the buffer tree below a `clock_gate`
  wrapper of the RTL on the ``clk`` tree, never below a gate that synthesis
  inferred from a register enable, because such a gate opens only for its own
  few registers. The test clock gate, the BIST gate and the macros' wrapper
  gates are left out. The leaf must clock registers alone, so that no gate or
  macro sees a later clock, and each leaf takes one spare clock pin at most.
  A unit's or the core's gate is chosen ahead of a per-bus gate unless only
  the per-bus gate has a leaf within 50 um.
- A clock, reset or scan enable leaf whose driver stands farther than 50 um
  from the cluster gets a buffer beside that driver (sg13g2_buf_8 for the
  clock, sg13g2_buf_2 for the others), so that the leaf's own registers see
  no longer wire. A flop farther than 50 um from its spare gate gets a clock
  buffer beside the gate.
- RESET_B takes the reset tree of the registers below the same wrapper, so
  that the spare flops are in the clock's reset domain.
- Each chain takes exactly 20 spare flops and ends at 1,744 or 1,745 flops
  (6,979 in all). The plan assigns the flops to chains by least total
  distance under that quota, and each flop is spliced between the two
  neighbours nearest to it that both take ``clk`` through buffers and gates
  alone.
- Hold on the new scan links is mended with delay cells (sg13g2_dlygate4sd1_1)
  to 0.18 ns at the stage's own estimate, in the functional and the shift
  mode, before and after routing.
- Only the new nets, the split scan links and the leaves that gained a pin
  lose their wires before routing, and every start cell and its nets are held
  from repair. The router still moves wires of neighbouring nets, which
  ``make spare-rerouted`` counts. Holding every other net as special wiring
  during the route (``make hold-route``) was tried apart from the stage and
  took the count from 375 to 220, but cannot reach 0, because held wires
  close the way into some new pins, and it is not part of the stage.

9.4 A metal-only fix
--------------------

The spare-cell map (``spare_map.tsv`` beside the GDS, written by
``scripts/spare_map.py``) lists every spare cell with its cluster, place,
tie nets, clock leaf, upstream wrapper gate with its enable, reset and scan
enable nets, and chain position. A fix that needs a new register uses a spare
flop as follows:

1. Cut D from its tie net and connect it to the new logic, built from the
   cluster's gates, and connect Q to its readers. The chain stays whole,
   because SCD and Q's link to the next flop are kept.
2. Cut GATE from the tie-high cell and connect it to the new register's
   enable, or leave it high for a register that loads in every cycle of its
   branch.
3. If the upstream wrapper gate can be closed in a cycle in which the new
   register must load, add a term to that gate's enable as well. The map
   gives the wrapper and its enable net.

A fix that needs only gates cuts their inputs from the tie nets. Every
layer below Metal1, the contact layer and the base-layer fill must stay
unchanged, which the layer digests of release 1.3 show (section 9.6).

9.5 Spare registers in the checks
---------------------------------

The spare flops have no counterpart in the RTL or in release 1.2's
synthesis. Sign-off's ``equiv`` and ``rtl`` compare the final netlist with
those, register by register, and find no register to match the spare flops
with. The spare flops reach only the scan inputs of their chain neighbours,
which the functional mode's scan enable of 0 ignores, so the checks prove
every real register and output with the spare flops present. The project's
register-level equivalence (``make equiv-final``) brings every register of
the netlist out as a compare point. It leaves out only the flops that the
spare plan lists, and stops on any other register without a reference and
on any listed flop that the netlist lacks. No real register leaves a proof.
Scan shift, the four-state reset check and BIST run on the final netlist
with the spare flops in place.

9.6 Targets
-----------

The targets of release 1.3 are listed below. The first two stand in its
sign-off configuration beside the specification's limits.

======================  ============================================================
Item                    Target
======================  ============================================================
Cells added             at most 1,792, twice the plan's 896 spare cells
Cells moved             0, and no start cell resized or removed
Reach                   every register within 200 um of a cluster; every spare flop
                        within 50 um of its gate or behind a buffer beside it
Scan chains             1,744 to 1,745 flops, 20 spare flops each
Every other figure      as release 1.2: timing in both modes at all corners, IR,
                        DRC, LVS, antennas, slew, capacitance, clocks, port skew,
                        BIST, scan, loop latency, SRAM enables, four-state reset
                        and signal layers Metal1 to Metal5
======================  ============================================================

9.7 Results
-----------

The figures of release 1.3 are listed below against its targets. They are
those of the clean build of runs 034, and the figures of sections 1 to 8
remain those of the earlier releases unless this table gives others.

======================  ============================================================
Item                    Result
======================  ============================================================
Clusters                48, 896 spare cells, 16 of the clusters with one spare flop
Cells added             1,185: 896 spare cells, 97 clock, reset and scan enable
                        buffers, 189 delay cells and 3 repair buffers (target at most
                        1,792)
Cells moved, resized    0, 0, and no start cell removed
Reach                   every register within 199.7 um of a cluster, every spare flop
                        within 50 um of its gate
Nets                    857 routed by the stage; the router rewired 400 others
Scan chains             1,744, 1,745, 1,745 and 1,745 flops, 6,979 in all
Timing                  setup +0.616 ns, hold +0.127 ns, worst of both modes and
                        three corners (release 1.2: +0.606 and +0.130)
Clocks                  slew 129.6 ps, port registers of ``smp_clk`` within 0.588
                        ns of their mean at the fast corner (0.600 allowed)
IR drop                 0.100% at 1.25 times full load
DRC, LVS, antennas      no marker counted, 26 of 26, pass
BIST, scan, latency     pass on the final netlist: BIST in 2,570 cycles, scan shift,
                        loop latency 3 to 4 cycles, SRAM enables, four-state reset
Power                   10.524, 5.250 and 1.922 mW at full load, partial load and
                        idle (49.9% and 18.3%, both missed as before), of which the
                        spare cells draw 0.294, 0.180 and 0.054 mW; 49.6% and 18.3%
                        without them
Area                    14,922 um2 of spare cells and 4,171 um2 of their buffers and
                        delay cells, 0.7 and 0.2 points of utilization, which goes
                        from 58.2% to 59.1% of the core
======================  ============================================================

10 Release 1.4 parity count fix
===============================

Release 1.4 fixes the parity-error interrupt and makes ``PARITY_ERRORS``
clearable, with a ``REVISION`` register, as a change in metal and via masks
alone on the routed layout of release 1.3. It rewires 53 of release 1.3's
spare cells, adds, moves, resizes and removes no cell, and keeps every layer
below Metal1. The function is defined in the Clampa Interface
Specification, sections 6.2 and 6.3. Release 1.4 is signed off on its own
(``signoff/clampa_metal.toml``). The sources, patches and scripts of
releases 1.1 to 1.3 stay as they are, and make rebuilds their databases and
checks each against its recorded digests first.

10.1 Function
-------------

Three changes are made, all in the sample FIFO's error counts and the
register bank's host decode.

- The event flags behind ``IRQ_STATUS`` bits 8 and 9 take the error change
  itself, where releases 1.0 to 1.3 took the counter's step. A saturated
  counter therefore no longer stops the interrupt.
- A write of any value to ``PARITY_ERRORS`` (0x0F) clears it, from the
  register bank's write decode in the same cycle, with no new register. A
  parity error changing in that cycle leaves a count of 1 and sets bit 9.
  The counters, the seen flops and the event flags are clocked by the
  ``u_error_count_gate`` wrapper, whose enable opened only for an error
  change or a pending event, so the clear is added to that enable as well.
  ``FIFO_OVERFLOWS`` stays cleared by reset only.
- ``REVISION`` (0x64) reads 0x0000_0031: bits 7:4 give the function
  release of the register map (3, that of release 1.3) and bits 3:0 its
  revision (1). Up to release 1.3 the address is unmapped and reads 0. The value is
  ORed into the read data beside the address decode, so only its three ones
  cost gates, and the term holds the host request, in whose cycle every
  register read answers.

The RTL, model and bench changes are patches of their own (``metal/*.patch``),
applied after ``eco/*.patch`` and ``spare/*.patch``. The patched RTL is
synthesized by the release 1.1 script, and that netlist is the reference of
sign-off's ``equiv``.

10.2 Patch
----------

The layout change is a gate-level patch, ``metal/parity_clear.eco``, that
names every used spare by instance with each of its pins' nets, and every
input of an existing cell that moves to a new net. New nets are named
``metal_*``. An input that a used spare does not need stays on its own
cluster's tie net. The patch uses the spare masters listed below, and no
spare flop or spare clock gate.

==================  ======  ======
Master              Used    Placed
==================  ======  ======
sg13g2_nand2_2      9       96
sg13g2_nor2_2       11      96
sg13g2_inv_4        11      96
sg13g2_mux2_2       6       48
sg13g2_a21oi_2      5       48
sg13g2_o21ai_1      4       48
sg13g2_xor2_1       4       48
sg13g2_buf_4        3       48
sg13g2_sdfrbpq_1    0       80
sg13g2_slgcp_1      0       48
Total               53      656
==================  ======  ======

The clusters used and their share of the fix are listed below. Only c00 and
c28 lie within 200 um of the counters. The clusters north of the capture
ring macros (c09, c18) were tried for counter bits first, and their wires
had to pass the gap between capture rings 1 and 2, up to 1 mm a bit, so the
far bits go to c12 and c17, south of the macro row, at 230 to 340 um.

=========  =====  ============================================================
Cluster    Cells  Function
=========  =====  ============================================================
c00        11     counter bits 0 to 4 (bit 0 takes the parity change when
                  cleared), the parity change into its event flag, a clear
                  buffer
c12        10     write decode of 0x0F, the count gate's enable term, counter
                  bits 5 to 7, the overflow change into its event flag
c28        10     counter bits 8 to 12, a clear buffer
c17        6      counter bits 13 to 15, a clear buffer
c09        8      ``REVISION`` address decode, from the address registers
                  beside the cluster
c08        8      ``REVISION`` read term into response data bits 0, 4 and 5
=========  =====  ============================================================

Each counter bit is cleared by one cell (mux2 with a tie-low input) or by a
gate with an inverter (inv_4 and nor2_2, xor2_1 as inverter and a21oi_2,
nand2_2 as inverter and o21ai_1), so a cluster clears five bits at most.
Each ``REVISION`` bit enters the last gate of its read data bit at that
o21ai's B1 input, which has about 2 ns more slack than the read mux's
input (runs 038), so the read path keeps its slack. No decode net of the read path takes a new
load. ``make metal-patch-list`` writes the list with every wire's length.
The longest new wire runs 559 um from the clear's inverter in c12 to the
clear buffer of c17, cell to cell (runs 039).

10.3 Proof and checks before layout
-----------------------------------

``make metal-patch-check`` reads the patch against the release 1.3 layout
and stops on any unknown instance or pin, a used spare with a pin left out,
a tie net of another cluster, a new net without a driver or with two, a
fanout over 8 or an unparsed line. ``make metal-patch-proof`` applies the
patch to release 1.3's netlist and proves it against the patched RTL,
register by register, with only the spare flops that stay free left
without a reference. ``make test-metal-patch-proof`` moves one input of the
counter's bit 2 to another new net, and the proof must fail at that bit.

10.4 Metal stage
----------------

``flow/metal_change.tcl`` reads the routed database of release 1.3, makes
the patch's connections, removes the wiring of every net that gains or
loses a pin (118 nets, 53 of them new) and routes them. That route is kept
as the count of nets that the router disturbs when left free: it rewired 97
others. The final wiring comes from the held-net route (``scripts/hold.mk``),
in which every other net is held as special wiring, and which rewired none.
``flow/metal_final.tcl`` reads that result, checks its rules, wiring and
antennas, times every new path in both modes at the flow's corners and
writes the final database and netlist. No cell is added for repair and no
delay cell is used. Metal fill, the seal ring, the GDS and the hand-off
views are then written by the rules of release 1.1. The base-layer fill is
drawn from the cell outlines, the seal ring and the frame, so it comes out
the same.

10.5 Targets
------------

The targets of release 1.4 are listed below. The first three stand in its
sign-off configuration beside the specification's limits.

======================  ============================================================
Item                    Target
======================  ============================================================
Cells added, moved      0 and 0
Frozen                  ports, pins, pin order, outline, placement and base layers
                        of the release 1.3 layout, with no exception
Equivalence             ``equiv``, ``rtl`` and ``make equiv-final`` with the used and
                        free spares present
Layers                  every base layer equal to release 1.3's digests; the metal
                        and via masks that changed listed
``smp_clk`` port skew   no worse than release 1.3's 0.588 ns
Every other figure      as release 1.3
======================  ============================================================

10.6 Results
------------

The figures of release 1.4 are listed below against its targets. They are
those of the clean build of runs 039, and the figures of sections 1 to 9
remain those of the earlier releases unless this table gives others.

======================  ============================================================
Item                    Result
======================  ============================================================
Cells added, moved      0 and 0; none resized or removed
Spare cells used        53 gates of clusters c00, c08, c09, c12, c17 and c28; no spare
                        flop or spare gate; 843 spare cells and 42 whole clusters
                        left
Frozen                  ports, pins, pin order, outline, placement and base layers
                        unchanged
Nets                    118 routed, 53 of them new; 0 others rewired (97 by the
                        router alone, runs 038)
Layers                  10 of 10 base layers equal to release 1.3's; Metal2 to Metal5
                        and Via1 to Via4 changed; Metal1 and the top metals unchanged
Timing                  setup +0.603 ns, hold +0.127 ns, worst of both modes and three
                        corners (release 1.3: +0.616 and +0.127); the new paths
                        +1.284 ns setup and +0.247 ns hold in the stage's timing
Clocks                  slew 129.9 ps, port registers of ``smp_clk`` within 0.588 ns
                        of their mean at the fast corner, as in release 1.3
Equivalence             ``equiv`` and ``rtl`` pass (180 of 22,037 points on random
                        cycles); ``make equiv-final`` at all 6,899 registers with the
                        80 free spare flops left out
IR drop                 0.100% at 1.25 times full load
DRC, LVS, antennas      no marker counted, 26 of 26, pass
BIST, scan, latency     pass on the final netlist: BIST in 2,570 cycles, scan shift
                        through 4 chains of 1,744 to 1,745 flops, loop latency 3 to 4
                        cycles, SRAM enables, four-state reset
Power                   10.527, 5.252 and 1.923 mW at full load, partial load and
                        idle (49.9% and 18.3%, both missed as before), of which the
                        spare cells, used and free, draw 0.294, 0.179 and 0.054 mW;
                        49.6% and 18.3% without them
======================  ============================================================

11 Release 2.0: 150 MHz grade
=============================

Release 2.0 is a second product, a 150 MHz speed grade of Clampa (level
``clampa_150``). It keeps release 1.4's function, registers, pinout,
package, outline, pad ring and macros, and every mask is laid out anew from
the RTL. A board built for release 1.4 takes it with a faster clock source.
The 133 MHz part is built and signed off beside it, as release 1.5 from
revision 2 on (section 12). The grade's sources are those of release 1.4 with the patches of
``grade/`` applied last. ``grade/clampa_150_design.patch`` gives the grade's
design description its clock and constraints, and RTL changes made for
timing alone go into ``grade/clampa_150_timing.patch``. The grade is signed
off on its own (``signoff/clampa_150.toml``), against the specification's
limits at 6.667 ns and with the modes of ``signoff/clampa_150_modes.toml``.

11.1 Clocks
-----------

The clocks of the grade are listed below. Only ``clk`` and ``code_clk`` of
the func mode change (``constraints/clampa_150_func.sdc``). The other clocks
belong to the front end, the MCU and the tester and keep release 1.4's
periods, and the shift mode shares ``constraints/clampa_shift.sdc`` with
release 1.4. Setup uncertainty is 3% of each period and hold uncertainty
50 ps, as in section 2.1.

=====  ============  ====================  ===========  ===========  ==================================
Mode   Clock         Period                Setup        Hold         Source
                                           uncertainty  uncertainty
=====  ============  ====================  ===========  ===========  ==================================
func   ``clk``       6.667 ns (150 MHz)    0.200 ns     0.050 ns     pad, west edge, from the board
func   ``code_clk``  13.334 ns (75 MHz)    0.400 ns     0.050 ns     ``clk`` divided by two
func   ``smp_clk``   20 ns                 0.600 ns     0.050 ns     pad, south edge, from the front end
func   ``spi_sclk``  100 ns or longer      3.000 ns     0.050 ns     pad, west edge, from the MCU
shift  ``clk``       40 ns                 1.200 ns     0.050 ns     pad, west edge, from the tester
shift  ``code_clk``  80 ns                 2.400 ns     0.050 ns     ``clk`` divided by two
=====  ============  ====================  ===========  ===========  ==================================

The port budgets are those of release 1.4. The sample bus has an input
delay of 4.5 ns in each 10 ns half period of ``smp_clk`` and a hold of
1.0 ns, the code port an output delay of 6.5 ns against the ``code_clk``
pin, and the SPI pins 20 ns. The crossing bounds (``set_max_delay``
between ``clk`` and the asynchronous clocks, from ``rst_n`` and to ``irq``)
are one core period, 6.667 ns. The bound from ``spi_cs_n`` into ``clk`` is
its 20 ns input delay plus one period, 26.667 ns, and the func mode's scan
inputs take a quarter of the period, 1.667 ns, as input delay.

11.2 Budgets
------------

The flop and macro figures of the budgets are read from the kit's Liberty
at slow_1p08V_125C, at the table points listed below. The flop is
sg13g2_sdfrbpq_1 in the functional mode (SCE low), the macros are read
through their functional port, and the worse of rise and fall is taken.

======================  ===============================  ===================================  =========
Figure                  Cell                             Table point                          Value
======================  ===============================  ===================================  =========
CLK to Q                sg13g2_sdfrbpq_1                 clock slew 0.0966 ns, load           0.435 ns
                                                         0.0234 pF (rise and fall)
D setup                 sg13g2_sdfrbpq_1                 D and clock slew 0.0186 ns (fall)    0.342 ns
A_CLK to A_DOUT         RM_IHPSG13_1P_256x32_c2_bm_bist  clock slew 0.1072 ns, load           5.178 ns
                                                         0.0051 pF (rise)
A_CLK to A_DOUT         RM_IHPSG13_1P_256x64_c2_bm_bist  the same                             5.203 ns
``A_MEN`` setup         both macros                      pin and clock slew 0.1072 ns (fall)  0.447 ns
``A_ADDR`` setup        both macros                      the same (fall)                      -0.597 ns
======================  ===============================  ===================================  =========

The budgets that follow from the period are derived below beside those of
release 1.4.

=========================  ============================================  =========  =========
Item                       Derivation                                    150 MHz    133 MHz
=========================  ============================================  =========  =========
Code port output window    ``code_clk`` period less the 6.5 ns output    6.834 ns   8.5 ns
                           delay
Filter array capacity      one filtered sample every two cycles          75 MS/s    66.7 MS/s
Compensation loop bound    8 ``clk`` cycles                              53.3 ns    60 ns
Frame path                 cycles from a window's last sample read to    15 of 15   15 of 15
                           its complete frame word, against the bound
Synchronizer settling      period less CLK to Q and D setup              5.890 ns   6.723 ns
SRAM read, 256x32          period less access time and D setup of the    1.147 ns   1.980 ns
                           read-back register
SRAM read, 256x64          the same                                      1.122 ns   1.955 ns
SRAM enable                period less CLK to Q and ``A_MEN`` setup      5.785 ns   6.618 ns
=========================  ============================================  =========  =========

The code outputs must settle within 6.834 ns of a rising edge of
``code_clk`` at the pin. The filter array still takes every sample with
room to spare, 75 MS/s against the 48 MS/s offered. The compensation loop
keeps its bound of 8 cycles, and the code path still uses 3 to 4 of them
(section 3.3), so the tracker stays one add deep.

The frame path has no spare cycle. A frame word is complete exactly 15
``clk`` cycles after its window's last sample is read, and the Clampa
Interface Specification, section 5.1, bounds it at 15. No register stage may
therefore be added on that path, which includes the chip-timing bus into the
decoder's distance registers.

The two-flop synchronizers into ``clk`` keep their depth, with the settling
time above for the first flop of each. The kit's Liberty gives no
resolution time constant, so no failure rate is derived from it.

The read data of every macro are registered straight from ``A_DOUT`` in the
read-back registers (section 4). What is left of the period is for the wire
from the macro pin to the register, and the 0.200 ns setup uncertainty and
the skew between the macro's clock and the register's come off it. The
address setup is negative, so the address may arrive after the clock edge,
and the enable sets the timing of the paths into the macro.

11.3 Census
-----------

The census (``make census``, runs 041) timed the final layout of release 1.4
with sign-off's extraction of it under the grade's constraints, with the
libraries that sign-off reads, in both modes at the three corners. The worst
slacks are listed below.

=====  ===============  ==========  =========
Mode   Corner           Setup (ns)  Hold (ns)
=====  ===============  ==========  =========
func   slow_1p08V_125C  -0.207      +0.378
func   typ_1p20V_25C    +2.190      +0.226
func   fast_1p32V_m40C  +2.800      +0.127
shift  slow_1p08V_125C  +3.230      +0.378
shift  typ_1p20V_25C    +5.853      +0.226
shift  fast_1p32V_m40C  +7.004      +0.127
=====  ===============  ==========  =========

The func setup slack at the slow corner lies where the plan estimated it.
Release 1.4's slack of +0.603 ns loses 0.833 ns of period and gains
0.025 ns of uncertainty, which gives -0.205 ns. The shift mode is unchanged
by the grade. Eight endpoints fail, all of them in func
at the slow corner, and they are listed below by unit and cause. No endpoint
fails for wire length, macro access or I/O.

==================  ================================  ====================================  ==========
Cause               Unit                              Endpoint                              Slack (ns)
==================  ================================  ====================================  ==========
clock-gate enable   ``mbist`` into the top level      synthesis-inferred ``clockgate$_20``  -0.207
clock-gate enable   ``mbist`` into the top level      synthesis-inferred ``clockgate$_19``  -0.204
clock-gate enable   ``mbist`` into ``memory_access``  wrapper gate of capture ring 3        -0.120
clock-gate enable   ``mbist`` into ``memory_access``  wrapper gate of capture ring 0        -0.033
clock-gate enable   ``spi_slave`` into the core gate  core gate, from ``host_address[9]``   -0.020
logic depth         ``spi_slave``, ``register_bank``  ``response_data[5]`` from             -0.162
                                                      ``host_address``, 17 stages
logic depth         ``spi_slave``, ``register_bank``  ``response_data[3]``                  -0.075
clock skew          ``spi_slave``, ``register_bank``  ``response_data[6]``                  -0.015
==================  ================================  ====================================  ==========

The last three are the SPI register read path, from the host address
through the register bank's read mux to the response register. With ideal
clocks ``response_data[5]`` still fails, at -0.127 ns, and
``response_data[6]`` passes.

The flow's repairs read the kit's own Liberty, with which the census gave
-0.405 ns and 18 failing endpoints. Among those that sign-off's libraries
pass are the chip-timing bus into the decoder's distance registers
(``chip_timing.chip_bus`` to ``symbol_decoder.distance``, -0.046 ns, skew),
the window stage into the frame assembler (-0.051 ns, skew) and two SRAM
enables (macro access). The plan expected the chip-timing bus to be the
third worst path, and with sign-off's libraries it passes at +0.259 ns.

The census decides what goes to the RTL. The clock-gate enables from the
MBIST state and the SPI read path are the RTL's candidates, because they are
the worst of their causes, neither lies on the frame path, and the read path
fails with ideal clocks as well, so the clock tree cannot take it back. The
first layout of the grade without them (runs 042, run a) met timing, but
the same layout with the spare clusters (run d) failed sign-off by 0.009 ns
on the BIST state into the core gate's enable, so both went into the RTL.
The skew endpoints and the paths that only the kit's Liberty fails are left
to synthesis, placement and the clock tree at the grade's period, the
chip-timing bus into the distance registers among them (it passes with
ideal clocks, and lies on the frame path).

The grade's timing changes are listed below. They stand in
``grade/clampa_150_timing.patch``, which make applies after the patches of
releases 1.2 to 1.4. The census slack is that of release 1.4's layout at
6.667 ns with sign-off's libraries (runs 041). The synthesis figures are
the synthesis estimate of the worst path of each kind without and with the
patch, and the layout figure is the worst path of that kind in the grade's
final layout at sign-off (runs 043).

==========================  ==================================  =======  ================  ========
Change                      Path                                Census   Synthesis         Layout
==========================  ==================================  =======  ================  ========
BIST decodes in flops       ``mbist.state`` into the top-level  -0.207   +1.908 to +4.756  +0.292
                            and SRAM wrapper gates' enables
Read-capture gate enable    the same top-level gates            -0.204   with the above    -
widened
Host decode registered      ``host_address`` into               -0.162   +1.385 to +2.827  +0.496
with ``host_address``       ``response_data`` and the core
                            gate's enable
==========================  ==================================  =======  ================  ========

The BIST holds ``running``, ``in_march``, ``finish``, ``op_read`` and
``op_write`` in flops that load the decode of the next state in the edges
that load the state, and its memory enable is the ``in_march`` flop, since
every march step reads or writes. The read-capture gate opens in every
cycle that can load the read registers, which changes when they are
clocked but not what they hold. The register bank's 13 group, 8 place and
memory-region selects are decoded from the next host address and loaded on
``host_address``'s own gated clock with its enable.

No change adds a ``clk`` cycle at a port or a register, so no cycle bound
moves and no bound assertion is needed. The added registers (6 BIST flags,
22 decode flops) hold functions of registers that release 1.4 already has,
loaded in the same edges, and RTL checks (left out of synthesis) compare
each registered decode with what it decodes from the first reset on.
Synthesis of the grade's RTL gives 31,032 cells and 6,927 registers against
30,885 and 6,899 without the patch. ``make grade-rtl-equiv`` proves the
grade's RTL equal to release 1.4's patched RTL: both chips start from one
reset with every pin free, and the outputs, the registers of the core and
the changed units, the added registers against their release 1.4 decodes,
and the pins of twelve unchanged units (kept as boxes, whose sources the
script checks to be identical) and of the macros are compared in every
step. It passed in 61 s; ``make test-grade-rtl-equiv`` refutes a copy of
the patch with one term of the read-capture enable inverted, in frame 4.

11.4 Floorplan
--------------

The floorplan of release 1.4 is kept: the outline and core of section 6.1,
the pad ring, the macro places of section 6.2, the fences off
(``SAMPLE_FENCES`` = 0) and the power grid of release 1.1 (section 6.5). The
census found no endpoint that fails for wire length, macro access or I/O
with sign-off's libraries, so no path asks for a macro, a pad or a unit to
move. The cells themselves are placed anew at the grade's period.

11.5 Spare cells
----------------

The grade carries the spare cells of release 1.3, placed by a stage between
global placement and scan stitch by the rules of section 9. Every register
lies within 200 um (Manhattan) of a cluster's center, each cluster is the
19-cell cluster of section 9.1 with its own tie cells, and each spare
gate's GATE is on its cluster's tie-high. The 80 spare flops go 20 into
each of the four chains. The grade's final layout holds 53 clusters with
981 spare cells, and its worst register lies 187.8 um from a cluster's
center (runs 043). The clusters take their places from the global
placement, and the stage keeps each one in a window of 40 x 40 um until
detailed placement has put its cells on sites. Because the timing patch
adds 28 registers, the four chains hold 1,751 to 1,752 flops, 20 of them
spare flops each.

11.6 Bench period
-----------------

The bench runs the grade at 6.666 ns, 1 ps faster than its period, from
the period of the grade's design description. Half of 6.667 ns is not on
the simulator's 1 ps grid, and 6.666 ns is the nearest period whose two
halves are. The Clampa Verification Plan, section 7.3, gives the failure
that the rounding caused.

11.7 Continuous integration
---------------------------

``make ci-grade`` checks the grade's sources and placed design with the
checks listed below. Routing, the final layout and the whole sign-off are
left to ``make signoff-150``.

========================  ================================================================
Check                     What it covers
========================  ================================================================
sign-off function checks  ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` of
                          ``clampa_150`` on the grade's sources
flow                      synthesis at the grade's period, floorplan, power grid,
                          placement and scan stitch, with the stage reports
                          (``check-reports``) and the floorplan check
                          (``check-floorplan``)
early sign-off            the constraints and taps of both modes on the placed design
equivalence               the placed netlist against the grade's RTL
========================  ================================================================


11.8 Targets
------------

The targets of release 2.0 are listed below. The first one stands in its
sign-off configuration beside the specification's limits.

======================  ============================================================
Item                    Target
======================  ============================================================
Core clock              150 MHz (6.667 ns) at slow_1p08V_125C, setup and hold met in
                        both modes at all three corners
Function                release 1.4's function and registers, ``REVISION`` 0x31
Pins, package           release 1.4's pinout, pad ring and package
Floorplan               as section 11.4
Spare cells             as section 11.5
Equivalence             ``equiv`` and ``rtl`` against the grade's synthesis and RTL,
                        and ``make equiv-final`` with only the free spare flops left
                        out
Every other figure      as section 1: throughput, loop latency, IR drop, DRC, LVS,
                        antennas, slew, capacitance, clocks, port skew, power ratios,
                        clock gating, SRAM enables, BIST, scan and four-state reset
======================  ============================================================

11.9 Results
------------

The grade's layouts were judged at placement and global route while its
RTL, spare stage and settings were settled (runs 042). Its final layout is
the clean build of ``make signoff`` in runs 043, on 7 threads, whose worst
slacks by stage are listed below. The flow's figures use the kit's Liberty,
estimated parasitics up to global routing and the router's extraction after
it, all at the slow corner.

==================  ==========  =================================================
Stage               Slack (ns)  Timing
==================  ==========  =================================================
placement           +0.401      setup, estimated parasitics and ideal clocks
clock tree          +0.326      setup
global route        +0.329      setup, no gcell edge over its capacity
detailed route      +0.310      setup, at the flow's extraction
ECO stage           +0.115      hold
==================  ==========  =================================================

The figures of the grade's final layout are listed below against its
targets, from sign-off and the project's checks in runs 043.

======================  ============================================================
Item                    Result
======================  ============================================================
Sign-off                SIGNOFF PASS, 29 checks passed (``clampa_150``)
Timing, func            setup +0.260 / +2.697 / +2.635 ns and hold +0.389 / +0.214 /
                        +0.122 ns at slow, typical and fast
Timing, shift           setup +2.913 / +5.664 / +6.999 ns and hold +0.389 / +0.213 /
                        +0.122 ns
Code port               setup +3.388 ns at the slow corner, hold +0.380 ns at the fast
                        one, against the pin of ``code_clk``
Clock tree, ``clk``     1,814 cells and 1,015 gates, 15 levels, insertion 2.28 to
                        3.50 ns (mean 3.22 ns) at the slow corner
Port skew               ``smp_clk`` 0.578 ns at the fast corner in sign-off (0.600
                        allowed); 0.609 ns in the layout measure, a miss
Synthesis, layout       31,007 synthesized cells as sign-off counts them, 6,927
                        registers; 44,943 placed cells; 60.3% of the core's rows
                        filled
Power                   full load 11.550 mW, partial load 5.551 mW (48.1%), idle
                        2.005 mW (17.4%), standard cells at the typical corner
IR drop                 0.129% (1.55 mV) at 1.25 x full load, worst of both rails
Scan, BIST, latency     4 chains of 1,751 to 1,752 flops; BIST passes on every macro
                        in 2,570 cycles; loop latency 3 to 4 cycles
Equivalence             final netlist equal to the grade's RTL at all 6,927
                        registers, 15 outputs and 1,336 macro pins (15 s)
======================  ============================================================

The two power ratios miss their targets, as on release 1.4, and the
partial-load window has nets unknown for 1.0% of its time, over the power
check's 1%. Both stand in ``tb/pending`` with the layout measure's port
skew.

12 Revision 2: releases 1.5 and 2.1
===================================

Revision 2 mends two faults of the RTL in both products. Release 1.5 is the
133 MHz part laid out anew (level ``clampa_133``), and release 2.1 is the
150 MHz grade laid out again (level ``clampa_150``). Both keep the
function, registers, pinout, package, outline, pad ring, macros and
floorplan of releases 1.4 and 2.0. ``REVISION`` still reads 0x31, because
the bench, which is held fixed, checks that value, so the part number tells
revision 2 from revision 1.

12.1 Function
-------------

The two changes are listed below.

- The soft step ``s`` of Clampa Signal Processing, section 6.1, is a signed
  13-bit value in the symbol decoder, the core and the chip timing unit, so
  the first chip's compare ``8u >= 11s`` (section 6.2 there) holds for a
  negative DC gain as well.
- The SRAM wrappers' check ``a_bist_switch`` skips the first edge of the
  wrapper's clock after power-up or a reset. That clock stops while
  ``rst_n`` clears A_BIST_EN, so the first edge after a reset has no
  earlier value to compare with. The reset's own check marks that edge in
  a variable that only the checks' actions write, so synthesis sees no
  register for it (runs 045).

Both changes are made in ``rtl/`` itself, under the patches of releases 1.2
to 1.4 and of the grade, which apply to it unchanged. The sources of
releases 1.1 to 1.4 therefore no longer match their records, and their
stages, the ECO, spare-cell and metal-change scripts with their rebuild
checks, reproduce them at commit c8dc473 only. Neither ``make signoff`` nor
CI runs them.

12.2 Release 1.5 layout
-----------------------

Release 1.5's sources are those of release 1.4, made from ``rtl/`` with
``eco/``, ``spare/`` and ``metal/`` applied (``make part-sources``), at
7.5 ns with the constraints of section 2. Its layout takes the flow of the
grade (section 11): release 1.1's floorplan, pad ring, macro places,
fences and power grid (sections 6.1 to 6.5), the spare clusters placed
between global placement and scan stitch (section 11.5), the global-route
adjustments and the capacitance margin of 25%, on 8 threads. The spare
stage planned 49 clusters with 913 spare cells, and the four chains hold
1,744 to 1,745 flops, 20 spare flops in each. Both layouts run the routed
repair whole, whose slew and load pass found one load over its limit on
the grade's first layout (runs 045). ``make ci-133`` runs the checks of
section 11.7 on release 1.5, and ``make ci`` runs both products' with the
project's own checks.

12.3 Tests
----------

Each fix has a bench of its own beside the products' benches, which are
unchanged: the datapath unit bench with four cases of a negative DC gain
(``make unit-datapath``) and a chip bench of resets during BIST on both
products' sources (``make bench-bist-reset``). Each has a fault test that
undoes the fix in a copy of the sources and must see the bench fail, and
both failed on the sources before the fixes (Clampa Verification Plan,
section 7.4). CI runs all four.

12.4 Results
------------

The figures of both final layouts are listed below, from the clean build
of ``make signoff`` in runs 046, against the targets of sections 1 and
11.8.

=======================  ==========================================  ==========================================
Item                     Release 1.5, 133 MHz                        Release 2.1, 150 MHz
=======================  ==========================================  ==========================================
Sign-off                 SIGNOFF PASS, 29 checks (``clampa_133``);   SIGNOFF PASS, 29 checks (``clampa_150``);
                         release sign-off 30 checks (runs 047)       release sign-off 30 checks (runs 047)
Timing, func             setup +0.640 / +2.113 / +2.943 ns and       setup +0.263 / +2.299 / +2.896 ns and
                         hold +0.170 / +0.221 / +0.125 ns at slow,   hold +0.389 / +0.217 / +0.113 ns
                         typical and fast
Timing, shift            setup +3.252 / +5.864 / +6.954 ns and       setup +3.145 / +5.831 / +7.001 ns and
                         hold +0.398 / +0.221 / +0.125 ns            hold +0.389 / +0.217 / +0.113 ns
Code port                setup +5.038 ns, hold +0.373 ns             setup +3.384 ns, hold +0.310 ns
Synthesis, layout        30,698 cells, 6,899 registers; 44,473       30,926 cells, 6,927 registers; 44,301
                         placed; 59.2% of the core's rows            placed; 60.0% of the core's rows
Clock tree, ``clk``      2,250 cells, 1,008 gates, 13 levels,        1,786 cells, 1,015 gates, 14 levels,
                         insertion 2.02 to 2.90 ns                   insertion 2.41 to 3.12 ns
Port skew, ``smp_clk``   0.583 ns in the layout measure (0.600       0.505 ns
                         allowed)
Power                    full load 10.646 mW, partial load           full load 11.335 mW, partial load
                         5.278 mW (49.6%), idle 1.900 mW (17.8%)     5.454 mW (48.1%), idle 1.992 mW (17.6%)
IR drop                  0.118% (1.42 mV) at 1.25 x full load        0.121% (1.45 mV)
Scan, BIST, latency      4 chains of 1,744 to 1,745 flops; BIST      4 chains of 1,751 to 1,752 flops; the
                         passes in 2,570 cycles; loop latency 3 to   same BIST and latency
                         4 cycles
Spare cells              49 clusters, 913 cells, worst register      53 clusters, 981 cells, worst register
                         189.5 um away                               190.0 um away
Equivalence              final netlist equal to the RTL at all       at all 6,927 registers (17 s), and the
                         6,899 registers, 15 outputs and 1,336       grade's RTL proved equal to release
                         macro pins (16 s)                           1.5's (44 s)
=======================  ==========================================  ==========================================

Code port slacks are sign-off's func timing at the slow corner for setup
and the fast one for hold. The two power ratios miss their targets on both
products, and on the grade the partial-load window has nets unknown for
1.0% of its time, over the power check's 1%. All three stand in
``tb/pending``.
