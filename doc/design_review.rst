.. ============================================================================
.. design_review.rst : review findings and their coverage
.. ============================================================================

==========================
Clampa Design Review
==========================

The implementation plan was reviewed before design work by working concrete
cases through it. Each finding below shows a failing case of the plan as it
stood, and the plan was changed as stated. Findings R1 to R8 come from the
first review of the plan, C1 to C5 from a second reading of the plan and
the requirements, P1 to P3 from the review of the sample path power
change (runs 016), W1 and W2 from the review of the capture writer's gate
(runs 019 and 020), and G1 to G11 from the review of the core gate change
(runs 025), which worked mode changes, reset, the last sample of a window,
capture and SPI traffic at idle through the RTL and the bench. E1 to E4 come
from a reading of the release 1.2 ECO plan, N1 to N11 from a review of the
frame error trigger that worked cases through the RTL before the patch was
written, and T1 from the release 1.2 capture tests. S1 to S5 come from a
reading of the release 1.3 spare-cell plan, and V1 to V9 from a review that
worked cases through the spare stage's scripts, with figures from the release
1.2 layout, before they were written. M1 to M5 come from a reading of the
first draft of the release 1.4 metal-only change against the sample FIFO and
register bank RTL, the release 1.1 power record, the release 1.3 spare map
and the kit's Liberty. F1 to F4 come from a reading of the release 2.0
speed-grade plan against the locked bench, the grade's sign-off
configuration and the census of the release 1.4 layout (runs 041), and F5
and F6 from the grade's first bench runs. Each row names the bench run,
sign-off item or project check that covers it.

1 Findings
==========

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An SPI transfer straddling the end of reset is taken up mid-word, a
       data byte is read as the command, and slot data is written to another
       address.
     - high
     - The slave arms only after it has seen ``spi_cs_n`` high with the core
       out of reset.
     - bench ``test=reset`` and ``test=reset_traffic``: transfers straddling
       the release at six bit positions are ignored, the next one works
   * - R2
     - ``spi_cs_n`` high cleared the request toggle, so every single-word
       transfer ran a phantom access at address 0, and in shift mode the SPI
       flops froze.
     - high
     - ``spi_cs_n`` clears only the bit counter, command state and shift
       register. Toggles and held fields are cleared by the core reset only,
       and the clear is bypassed in test mode.
     - bench ``test=spi``: single-word accesses and a register dump;
       ``make check-scan-shift`` with ``spi_cs_n`` high
   * - R3
     - One gate per bus could not clock both the tracker and the window
       units. A closing window froze the last chip and the frame write, and a
       new window started with stale delay-line samples.
     - medium
     - Separate tracker and window gates per bus, a pre-roll of 4 us, the
       window gate open until the frame word is written, and a truncated
       status for a frame cut by its window.
     - bench ``test=idle`` (codes track on quiet buses), ``test=errors``
       (truncated frame), ``test=windows`` (response at the window's first
       chip)
   * - R4
     - Code registers launched on every ``clk`` edge with ``code_clk``
       forwarded from the same edge failed hold by about 0.35 ns at the fast
       corner, and the repair left no setup room.
     - high
     - The twelve code registers are clocked by ``code_clk``, the buffered
       divider output that also drives the pad. Port registers sit at their
       clock's mean insertion.
     - sign-off timing of the code port in ``func`` at every corner; bench
       ``test=codeport`` (waveform and loop latency); ``make
       check-loop-latency``
   * - R5
     - BIST during traffic dropped capture and frame writes and left a
       zeroed slot table. Stopping BIST switched the macro clock mux
       mid-cycle.
     - medium
     - BIST only with the scheduler and capture disabled, else refused.
       Macro access is blocked during BIST, ``A_BIST_EN`` changes with the
       macro clock gated, and pointers are cleared and the slot table marked
       invalid afterwards.
     - bench ``test=bist`` on the RTL and in sign-off's gate simulation of
       the final netlist, including refused starts
   * - R6
     - ``spi_miso`` always driven corrupts reads of another slave on a
       shared SPI bus.
     - medium
     - Tristate pad, driven only while ``spi_cs_n`` is low and the slave is
       armed.
     - every bench run: MISO high-impedance whenever deselected and in reset
   * - R7
     - The capture rings were read while being rewritten, so one SPI burst
       mixed about ten laps.
     - medium
     - Capture is armed, stops on a trigger after a set count and reports
       done. Reads while armed return 0.
     - bench ``test=capture``: a known ramp stopped by either trigger and
       read back in order
   * - R8
     - Idle and partial power came to about 27 to 30% and 45% of full load,
       against 15% and 40%.
     - medium
     - One level-1 gate over the window region with per-bus gates below,
       timers on the sample timestamps, and the filter's own channel-select
       register.
     - ``make check-power`` (three workloads) and ``make check-clock-gating``
       on the placed and the final netlist
   * - C1
     - With one bus active, capture disarmed and SPI quiet, the level-1 gate
       stayed closed during the scheduler's slot read and the pre-roll, so
       the scheduler used stale read data and the first window's filter
       outputs mixed in old samples.
     - high
     - Any pre-roll and every functional macro access, scheduler slot reads
       included, are terms of the level-1 enable.
     - bench ``test=windows``: one bus, capture disarmed, no SPI traffic,
       first window decodes
   * - C2
     - In shift mode the code registers were clocked by the divider flop,
       itself a chain bit, so their chain segment lost bits.
     - high
     - A test clock mux between the divider flop and the ``code_clk``
       buffer selects ``clk`` in test mode.
     - ``make check-scan-shift`` through every chain on the scanned netlist
   * - C3
     - The plan did not say whether the high byte is launched or captured on
       the rising edge, and both readings met the same constraints.
     - medium
     - The Clampa Interface Specification, section on the sample bus, gives
       the launch and capture edge of each byte with a waveform.
     - the bench drives each byte from its launch edge with the 4.5 ns and
       1.0 ns delays; sign-off port timing on both edges
   * - C4
     - A full response buffer had no rule, and a 64-bit frame read as two
       SPI words could mix two frames.
     - medium
     - A frame arriving at a full bus buffer is dropped and counted, and a
       high-word read latches the low word.
     - bench ``test=buffer``: 64 unread frames, the next dropped, and a
       frame written between the two halves of a read
   * - C5
     - Reads during reset were specified both as zero and as undriven. With
       a pull-up the MCU read all ones as live status.
     - low
     - ``spi_miso`` stays high-impedance until the slave is armed and the
       value is undefined. An ``ID`` register lets the MCU check the link
       first.
     - bench ``test=reset`` and ``test=spi``: MISO undriven in and straight
       after reset, ``ID`` read first
   * - P1
     - Read as 90% of flops behind two or more gates, the clock gating
       target was missed before the sample path change (88.9%) and further
       after it (86.8%), because the tracker baselines lost their inferred
       inner gate. The gating table gave kinds of gate as levels, and several
       "level 2" gates sat on the ``clk`` root.
     - medium
     - The specification states the reading of the target (flops behind at
       least one gate, gates at two or more levels), gives each gate's level
       as its depth below the root, and lists the flops by level. A shared
       tracker gate puts the baselines two gates deep again.
     - ``make check-clock-gating``, which prints both shares and the flops by
       level
   * - P2
     - The specification and the run record gave the D-pin power of a flop
       that does not load as the effect of a stopped gate holding its clock
       low. The kit's Liberty charges every D edge the same at either clock
       level, and the FIFO read-side row left out the moved toggle copies.
     - low
     - The reason is given as the cost of every D edge, and the row names
       the toggle copies. The isolation and its figures stand.
     - none; the figures come from the power check
   * - P3
     - The specification gave 30,469 synthesized instances for the frozen
       RTL, while the changed sample path synthesizes to more.
     - low
     - The RTL freeze section gives the new count with its run. The cell
       area fell, so the outline and its utilization stand.
     - ``make synth``, runs 016
   * - W1
     - The capture writer's assertion that no register changes without its
       clock is sampled on the writer's own clock, the level-1 window gate's
       output, so it is never evaluated in a cycle in which that gate is
       closed. A writer whose enable lacks the sample term lost every ring
       write with the other level-1 terms held low and raised no message.
     - low
     - A formal proof compares the gated writer with the same writer held
       open by its test enable, over every input sequence in which the
       window pulse comes with a sample of its bus. The RTL change "Put the
       idle units behind a core gate, the capture writer on a gate of its
       own, and keep idle data still" closes the finding. The writer's
       ``clk`` port is now the ungated core clock, and only its own gate
       takes ``gate_clk``. Its assertions on ``clk`` are therefore sampled
       in every cycle, also in those in which the writer gate is closed,
       and their text is unchanged.
     - ``make formal-capture-writer``, which fails on a writer without the
       sample term (``make test-formal-capture-writer``), and bench
       ``test=capture``, which raises no writer assertion after reset
   * - W2
     - After the writer change the gating table still gave "capture armed"
       as a term of the level-1 gate and "armed" as the writer's enable, and
       called the level-1 enable an OR of flop outputs alone. The writer's
       comment gives a reason for the window trigger's term that no reachable
       state needs, since the trigger flag implies capture armed.
     - low
     - The table and the text follow the RTL. With the core gate change
       the comment now says that the trigger is set only while armed, so its
       own term adds no edge to the armed term.
     - none; documentation

   * - G1
     - Both gating proofs failed on the first core gate RTL. Neither harness
       connected the units' new ``gate_clk`` input, so the prover took the
       gate clock as a free input, and the writer's bad case, a full copy of
       the old writer, no longer elaborated.
     - high
     - The harnesses clock the gates from the harness clock, and each bad
       case is a patch applied to a copy of the current RTL at test time. A
       patch that does not apply makes the test fail as "cannot run".
     - ``make formal-window-enable``, ``make formal-capture-writer`` and
       their ``test-`` targets, in CI
   * - G2
     - The core gate is clocked beside the clock pad, about 0.1 ns down the
       tree against 2.4 to 3.0 ns at the registers of its enable, and the
       enable is a combinational OR of every unit's request. The window
       stage's request runs through the scheduler's classification, 3.5 ns
       of logic at the slow corner, and made the core gate's enable the worst
       setup path (-0.217 ns after the tree, +0.513 ns routed, -0.20 ns in a
       placement estimate).
     - high
     - The window stage's gate and its request flop stay on ``clk``, as in
       release 1.0, so the stage's request is no term of the core gate. The
       remaining terms come from flops through at most the scheduler's bus
       enable, the MBIST read and the host decode. The core gate is left to
       the placer, near the gates below it, which also kept the tree from
       growing (runs 025).
     - sign-off ``slack`` at the three corners on the routed layout
       (runs 025 and 026)
   * - G3
     - The AND of the F1 word with its take term, meant to keep the F1 data
       pins still at idle, was removed by synthesis, since the F1 registers
       keep an enable that implies it (section 5.1 of the implementation
       specification). The comment claimed a saving that the netlist did not
       have.
     - low
     - The AND is taken out. The capture writer's inputs, ANDed with
       ``capture_armed`` in ``clampa_core``, keep their AND, because the
       writer's registers load on conditions of their own.
     - ``make synth``; runs 025
   * - G4
     - The implementation specification still put the capture writer below
       the window gate, gave three gating levels and stated that every
       level-1 enable is made of flops and a few gates. Review finding W2's
       comment was unchanged.
     - low
     - Section 5.1 gives the core gate, the test clock gate, four levels and
       the core gate's combinational enable with its slack. The comment is
       corrected.
     - none; documentation
   * - G5
     - ``test_mode`` rising or falling with clocks running, shift, and
       capture for ATPG through the core gate, the test clock gate and the
       three muxes.
     - low
     - No change. In shift every gate is held open by its test enable. The
       test clock gate's latch waits for a low phase of ``clk``, so it adds
       no short pulse at a ``test_mode`` change, and the pulses of the
       asynchronous mux select remain as before. The core gate drives only
       gates, so a stuck-at-1 fault in its enable cone cannot be seen in
       capture, which was not measured.
     - ``make check-scan-shift`` on the final netlist (four chains, every
       flop)
   * - G6
     - The core gate and the unit gates while ``core_rst_n`` is low, and the
       first cycles after its release, such as the SPI slave's arming.
     - low
     - No change. Every term of the core gate's enable resets to 0, and the
       ``spi_cs_n`` synchronizer stays on ``clk``, so the arming opens the
       core gate and the SPI core gate two edges after release.
     - bench ``test=reset`` and ``test=reset_traffic``, ``make
       check-reset-x``
   * - G7
     - The last sample of a window and the capture writer's last ring write,
       now that the writer is no longer below the window gate.
     - low
     - No change. The window enable is a term of the core enable, and the
       ring write still opens the window gate through the memory access
       request. The last request always comes while capture is armed, so the
       writer's own edge that clears it is given.
     - ``make formal-window-enable``, bench ``test=capture`` and
       ``test=windows``
   * - G8
     - Arming, trigger, stop, done pulse and pointer clear with the writer's
       channel, sync and sample inputs ANDed with ``capture_armed``, and the
       BIST start refused while armed.
     - low
     - No change. Every use of those inputs is qualified by capturing or
       flushing. A proof that a writer with the ANDed inputs equals one with
       the raw inputs passed in the review and is not part of the project.
     - bench ``test=capture`` and ``test=bist``, ``make
       formal-capture-writer``
   * - G9
     - A register below the core gate that changes under an enable that is
       not a term of the core gate's enable.
     - medium
     - None found. The core gate drives only the fourteen gates whose
       enables make up its own.
     - ``make formal-core-gate``, which finds the gates on ``clk_core`` in
       the design that it proves and fails on an enable without the SPI term
       (``make test-formal-core-gate``)
   * - G10
     - A register read over SPI at idle, with every gate below the core gate
       closed.
     - low
     - No change. The request toggle crosses on ``clk``, and the new request
       opens the core gate and the SPI core gate, then the register gate.
     - bench ``test=spi`` and ``test=idle``
   * - G11
     - The gates placed beside the clock pad are set on the core's edge plus
       whole sites, which is on the site grid only while the core's edge is.
     - low
     - No change. Only the test clock gate stands there now. The placement
       check passes at every stage, and the stage log prints the gate's
       location.
     - placement stage log, sign-off ``placement``
   * - E1
     - A rebuild of the release 1.1 GDS can never match the SHA-256 of runs
       026, because the GDS writer stamps the build time into the library and
       every structure header, so a check on that hash fails on every
       rebuild.
     - high
     - Rebuilds are compared with digests that hold no time stamp: the final
       DEF, the GDS with its header dates cleared and the hand-off netlist,
       written from the runs 026 build.
     - ``make rebuild-check`` and ``make test-rebuild-check`` (runs 028), run
       by ``make signoff``
   * - E2
     - Fillers that give way to ECO cells listed under the frozen check's
       ``except`` make it fail, since its placement item compares only cells
       with signal pins and an unmatched name fails.
     - medium
     - No filler is listed. ``except`` holds only the eight frozen gates that
       the patch leaves without a load, which the stage removes.
     - sign-off ``frozen`` of ``clampa_eco``
   * - E3
     - A start cell resized for hold or slew overlaps its neighbour, and
       legalization then moves a start cell.
     - medium
     - Start cells are locked through every legalization of the stage and
       held from repair, so no start cell is resized. A moved or resized start
       cell stops the stage.
     - sign-off ``frozen`` placement, goal ``cells_moved`` of 0, the stage's
       own count
   * - E4
     - A response of five to eight symbols (270 to 432 samples) is never
       whole in the ring, since the error is known only when the frame
       completes.
     - medium
     - The Clampa Interface Specification, section 7.3, gives the record
       depth (at least 249 - P samples before the post count, 250 - P at
       150 MHz) and recommends a ``CAPTURE_POST`` of 16.
     - bench ``test=capture``: a four-symbol error frame at a post count of
       16, all 128 ring words compared
   * - N1
     - The writer's gate is shut in the cycle of the frame word when no
       sample word, write request or trigger comes with it, so the error flag
       is never set and about half of the error frames are lost at the full
       word rate.
     - high
     - The writer's enable takes the frame word while armed with bit 3 set,
       and the flag itself for the next cycle.
     - bench ``test=capture``, whose error frames fail 19 checks on a copy of
       the RTL without the frame term; ``make formal-capture-writer`` on the
       patched RTL
   * - N2
     - The writer's assertion that no register changes while its gate is
       shut does not name the new flag, so it stays silent on N1.
     - medium
     - The assertion names the flag and its whole next-state term.
     - bench ``test=capture``: the assertion fires on the copy without the
       frame term
   * - N3
     - The capture writer's proof leaves the new inputs free in each of its
       two writers, and a bad case patch whose context the change touches no
       longer applies.
     - medium
     - The new terms stand above the bad case's context, which still applies
       to the patched RTL.
     - ``make formal-capture-writer`` and ``make test-formal-capture-writer``
       on the patched RTL
   * - N4
     - ``frame_write_req`` in the core gate's enable adds a path from a
       level-3 gated register to the gate beside the clock root.
     - medium
     - Neither new term reaches the core gate. It is open in both cycles for
       the frame assembler's own request.
     - ``make formal-core-gate`` on the patched RTL; the ECO stage's path
       report at the writer gate's enable
   * - N5
     - Where the post count starts after an error trigger is undefined:
       trigger-bus samples read between the frame's last sample and the
       trigger are written but not counted.
     - medium
     - Section 7.3 of the interface specification: the count starts with the
       first trigger-bus sample read 17 or more cycles after the completing
       sample.
     - bench ``test=capture``: every stop point checked against the
       completing sample and the post count
   * - N6
     - At the reset post count of 128 only about half of a four-symbol
       response is kept, and status 3 and 4 frames keep the end of the
       window, not its start.
     - medium
     - Section 7.3 gives the depth, the bound P of 33 or less (34 at
       150 MHz) for a whole four-symbol response and the recommended 16.
     - bench ``test=capture``, four-symbol case
   * - N7
     - With bits 2 and 3 both set, the window trigger always comes first,
       because a window opens long before its frame completes.
     - low
     - Section 7.3 says so.
     - bench ``test=capture``: both bits set, armed inside an open window,
       and a window trigger with the error ignored
   * - N8
     - A write of ``CAPTURE_CONTROL`` in the cycle of the frame word, and the
       rewrite of bit 3 by every write of arm or trigger.
     - low
     - Section 7.3: the event is judged against the fields before the write,
       and a write of arm or trigger must repeat the fields.
     - bench ``test=capture``: writes placed one cycle before, in and after
       the completion cycle by the ``irq`` pin
   * - N9
     - The read path of ``CAPTURE_CONTROL`` gives bit 3 as a constant 0, and
       the SPI run writes bit 3 as 0.
     - low
     - The read path returns the bit. The SPI run stays as in release 1.1.
     - bench ``test=capture``, read-back of bit 3
   * - N10
     - Frames that trigger without a sensor error: an empty slot (status 4),
       a trigger bus disabled in an open window, a frame discarded during
       BIST.
     - low
     - Section 7.3 lists them as triggers.
     - bench ``test=capture``: a status 4 frame dropped into a full buffer;
       legal traffic cannot discard an error frame during BIST (Clampa
       Verification Plan, section 8)
   * - N11
     - The new registers need an asynchronous reset, the new compare points
       must be proved, and the path from the frame word to the writer is new.
     - low
     - Both new registers reset with the core reset.
     - ``make check-reset-x`` on the ECO netlist, sign-off ``equiv`` and
       ``rtl``, ``make equiv-final``, the ECO stage's path report
   * - T1
     - An arm that reaches the register bank one cycle before the frame
       completes is ignored by the error event, while a write of bit 3 in
       that cycle counts, because the arm passes the register bank's pulse
       register.
     - low
     - Section 7.3 says that an arm in either cycle misses the event.
     - bench ``test=capture``: arms two cycles before and in the completion
       cycle, and from release 1.3 one cycle before it, with bit 3 set before
       and by the arm's own write
   * - S1
     - A spare gate clocked behind a gate that synthesis inferred from a
       register enable passes an edge only when that gate's own enable is
       true. 900 of the 965 gates sit at levels 3 and 4 over 3 to 6
       registers, so a fix would get a register that never loads.
     - high
     - The spare gate's CLK joins a leaf below a ``clock_gate`` wrapper of the
       RTL, and the spare map gives that wrapper and its enable.
     - ``make spare-check`` (gate clock rule; ``make test-spare-check`` with
       a gate moved below ``clockgate$_636``), ``make spare-map``
   * - S2
     - Clusters do not fit where they are densest: around the register bank
       no row has a gap for a scan flop, and a split cluster puts its flops
       400 um from their gate (280 ps of slew against 150 ps).
     - high
     - Each cluster is placed whole in the nearest free window, flops within
       50 um of their gate or behind a buffer beside it, and clusters are
       added until every register has one within 200 um.
     - ``make spare-check`` (reach and flop rules, each seen to fail once),
       sign-off ``clocks``, the plan report's windows
   * - S3
     - With each pair on its nearest chain the chains cannot stay within one
       flop of each other.
     - medium
     - Each chain takes exactly 20 spare flops.
     - ``make spare-check`` (chain rule), ``make check-scan-shift`` on the
       final netlist
   * - S4
     - Spare flops with RESET_B tied high escape the reset, and a fix that
       uses one gets a register that is unknown after reset.
     - medium
     - RESET_B goes to a leaf of the reset tree with room under the fanout
       limit.
     - ``make check-reset-x`` on the final netlist, sign-off recovery and
       removal
   * - S5
     - The cluster count and the cells added goal were stated for 17 cells a
       cluster, and the sample path units no longer sit at the south edge.
     - low
     - Counts follow the real cluster, and every unit gets a cluster placed
       by its registers' places.
     - sign-off goal on cells added, ``make spare-check`` (unit rule)
   * - V1
     - A spare gate with GATE tied low and the scan enable held at 0 passes no
       clock in the functional mode. A five-cell case in the timer gave an
       unconstrained scan input behind each spare flop, 80 in all, which
       sign-off's ``constrained`` fails.
     - high
     - GATE is tied high. The flops take their branch's edges, hold D low and
       stay at 0, and a fix rewires GATE as before.
     - sign-off ``constrained`` and ``slack``
   * - V2
     - The cluster count follows from the 200 um rule, so the spare flops are
       not 80 and the chains' quota of 20 cannot hold (a replay of the plan
       gave 54 clusters and 108 flops).
     - high
     - The plan keeps 80 flops: the clusters added last for reach keep one
       flop, and the plan fails if the chains cannot get their quota.
     - the plan report, ``make spare-check`` (chain quota and each flop's
       planned chain)
   * - V3
     - Dealing the spare flops to chains by height sends flops in the macro
       channel to a chain south of row 2, with links of about 450 um.
     - medium
     - The plan assigns flops to chains by least total distance under the
       quota.
     - the plan report's longest distance to a chain, sign-off ``slack`` and
       ``electrical`` in the shift mode
   * - V4
     - The nearest scan enable and reset leaves with room stand up to 206 um
       and 114 um from a cluster, driven by sg13g2_buf_1, and the stage
       cannot repair their start drivers.
     - medium
     - A leaf farther than 50 um feeds a buffer beside its driver, and the
       buffer drives the cluster's pins.
     - sign-off recovery and removal, ``electrical``
   * - V5
     - A spare clock pin on a start leaf delays that leaf's registers, and a
       leaf that feeds a gate or a macro passes the delay on.
     - medium
     - Only leaves that clock registers alone are used, each takes one spare
       clock pin at most, and the stage reports every such leaf's slew and
       arrival before and after.
     - the stage's leaf report, sign-off ``slack`` and ``clocks``
   * - V6
     - The nearest leaf is most often below a per-bus gate, which opens only
       in one bus's windows.
     - medium
     - A unit's or the core's gate is taken unless only a per-bus gate has a
       leaf within 50 um, and the map gives each wrapper.
     - ``make spare-map``
   * - V7
     - A cluster aimed at the sample capture lands 23 um from a ``smp_clk``
       port register, whose skew stands at 0.589 of 0.600 ns at the fast
       corner.
     - medium
     - No window lies within 60 um of those registers.
     - ``make measure-layout`` (port skew at both corners), sign-off
       ``clocks``
   * - V8
     - Some units' medians fall on a macro or in the gaps of row 2, which
       carry the routes across the row, and the window stage gets no cluster.
     - low
     - The macro rows are left out of the free-site map whole, and the window
       stage counts as a unit.
     - the plan report, ``make spare-check`` (unit rule)
   * - V9
     - A spare flop spliced beside a ``code_clk`` register gets a link across
       clocks in the shift mode, with hold near 0.
     - low
     - A flop goes only between neighbours that both take ``clk`` through
       buffers and gates alone.
     - ``make spare-check`` (link rule), sign-off ``crossings`` and shift
       ``slack``
   * - M1
     - A clear with no error in flight gets no clock edge. The counters, the
       seen flops and the event flags are clocked by the
       ``u_error_count_gate`` wrapper, whose enable is the error changes and
       events alone (open 0.0% of cycles in every workload). With
       ``PARITY_ERRORS`` at 0xFFFF and the fault gone, a write leaves 0xFFFF.
     - high
     - The wrapper's enable takes the write term of 0x0F, and it is timed as
       a clock-gate enable.
     - patched bench ``test=errors``: clears from 2 and from 0xFFFF with no
       error in flight; sign-off slack on
       ``u_error_count_gate.u_cell/GATE`` (+2.335 ns setup at the slow corner in the stage's timing)
   * - M2
     - A clear registered in a spare flop never loads or never returns to 0:
       c40's spare gate hangs below the filter and window gates, closed for
       a register access at idle, and c12's and c09's gates open only in the
       request cycle, so the flop would hold the counter clear.
     - medium
     - The clear is combinational from the write decode, with no new
       register. A spare flop used later must get an edge for its load and
       its return, shown by the proof against the RTL.
     - patched bench ``test=errors``: clears one cycle before, in and after
       an error; ``make metal-patch-proof``; sign-off ``equiv``
   * - M3
     - The register-level equivalence leaves out every flop of the spare plan
       by name, so a used spare flop would be exempt and its RTL register
       never compared.
     - medium
     - Only the spare flops that the patch leaves free are left out
       (``make metal-free-flops``), and any other register without a
       reference stops the run.
     - ``make equiv-final`` on the release 1.4 netlist and
       ``make test-equiv-final``; the patch uses no spare flop
   * - M4
     - Clearing both counters needs 32 gated bits, at most five a cluster,
       about 100 to 115 cells from nine or ten clusters, while only c00,
       c12, c15 and c28 lie within 200 um of the counters' leaves.
     - medium
     - Only ``PARITY_ERRORS`` is cleared. The patch is written out by master
       and cluster with its count before layout, spares beyond 200 um are
       used with their wires timed, and ``REVISION`` costs only its ones.
     - ``make metal-patch-list`` (53 cells from six clusters, 42 clusters
       left free); the regenerated spare map
   * - M5
     - The event flags take the counter's step, so a saturated counter sets
       no interrupt bit 8 or 9 for later errors, against the Clampa
       Interface Specification, section 6.3, and a clear in the cycle of an
       error would count it but raise no interrupt. This is a defect of
       releases 1.0 to 1.3.
     - low in use, listed as a defect
     - Each event flag takes the error change itself. The saturation and the
       clear are specified, and the release notes list the defect.
     - patched bench ``test=errors``: 65,534 errors from reset, then three
       more that each set bit 9; ``make unit-error-count``: bit 8 after
       65,535 lost words with the read side held
   * - F1
     - A draft tied each spare clock gate's GATE low. With ``scan_en`` at 0
       no edge then reaches the 80 spare flops, their scan inputs are
       unconstrained, and sign-off's ``constrained`` fails, as in V1 of
       release 1.3.
     - high
     - GATE stays on the cluster's tie-high. The spare flops take their
       branch's edges, which costs about 0.09 mW at full load.
     - sign-off ``constrained`` and ``slack`` of ``clampa_150``, the grade's
       spare check
   * - F2
     - A draft gave ``REVISION`` a value of its own for the grade, but the
       locked release 1.4 bench expects 0x31 in its spi run, which then
       fails at 0x64.
     - high
     - ``REVISION`` keeps 0x31, which names the function and register map
       that both grades share, and the part number tells the grades apart.
       The Clampa Interface Specification, section 6.2, words the fields so
       that they fit both.
     - bench ``test=spi`` on the grade's RTL and final netlist
   * - F3
     - The frame path has no spare cycle. A frame word is complete exactly
       15 ``clk`` cycles after its window's last sample is read, against a
       bound of 15. The chip-timing bus into the distance registers lies on
       that path, and a register stage there makes it 16, which no pin
       shows.
     - medium
     - No cycle is added on the frame path. A cycle added elsewhere keeps a
       stated bound and gets an RTL assertion, seen to fail on a copy of the
       RTL that is one cycle late.
     - the assertion and the bench runs on the grade's RTL and netlist
   * - F4
     - The locked code monitor holds the code outputs to release 1.4's
       window of 8.5 ns (15 - 6.5). At 13.334 ns the window is 6.834 ns, so
       an output 8 ns late passes the bench.
     - low
     - Sign-off's port check judges the code port at 13.334 ns with its
       6.5 ns output delay.
     - sign-off timing port items of ``clampa_150``
   * - F5
     - The grade's bench at 6.667 ns has half periods of 3.3335 ns, which
       the simulator's 1 ps grid rounds, so the bench's clock ran at
       6.668 ns while its own edge arithmetic drifted 1 ps a cycle. The
       errors run missed its timed parity clears after 950 us on a design
       without fault.
     - medium
     - The grade's bench runs at 6.666 ns, the nearest period that the grid
       holds in two equal halves, 1 ps faster than the grade's period.
     - bench ``test=errors`` on the grade's RTL at 6.666 ns, which passes
   * - F6
     - The locked capture run's release 1.3 case "capture bounds: error
       event after the last counted sample" needs two samples five lines
       (100 ns) apart to be read 14 ``clk`` cycles apart. That happens at a
       third of the clock phases at 7.5 ns (13.3 cycles) and never at
       6.666 ns (15.0 cycles), so the capture run fails on the grade
       whatever the design.
     - medium
     - In the grade's bench (``grade/capture_bounds_bench.patch``) the case
       runs where its 14-cycle pair can exist, and an added case reaches the
       same cycle on a stream of its own with ``smp_clk`` at 19.598 ns; the
       release 1.4 bench is unchanged.
     - bench ``test=capture`` on the grade's RTL and netlists; the added
       case fails on two capture writers that stop one sample late
