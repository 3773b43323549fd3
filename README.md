# Clampa

Clampa is an eight-channel DSI3 bus master receiver in IHP SG13G2. It
captures the digitized sense current of eight buses from an analog front end
at 48 MS/s, tracks each bus's quiescent current and returns a compensation
code, filters and decodes every sensor response in the windows of a
periodic-mode slot schedule, and holds the frames with status and timestamp
for the ECU's MCU, which reads them over SPI. The chip runs at 133 MHz, holds
seven SRAM macros and has a 57-pad ring on a 2,725 x 1,749 um die. Its RTL,
release 1.2's patched RTL, which release 1.3 keeps, synthesizes to 30,806
cells as sign-off counts them (runs 034).

![Clampa routed layout](doc/images/clampa_layout.png)

The picture shows the final layout of release 1.3 (runs 034), drawn from its DEF by
`scripts/layout_picture.py` (`make picture`): the pad ring, the three macros
of the first row along the north edge, the four capture rings below the
channel, and the standard cells coloured by unit. The specification's
floorplan section holds a larger picture with the pad names and a close-up
of the channel. The picture below marks the 48 spare-cell clusters of
release 1.3 (`make spare-picture`, runs 034).

![Clampa spare-cell clusters](doc/images/clampa_spare_cells.png)

## Release 1.3

Release 1.3 is release 1.2 with spare cells, so that a later logic fix of a
shipped part changes only metal and via masks. It adds 48 clusters of spare
gates, a spare clock gate, spare scan flops and their tie cells to the
routed release 1.2 layout, in free sites, as an all-layer ECO (Clampa
Implementation Specification, section 9). It changes no function, pin,
register, timing budget or mode. Every register lies within 200 um of a
cluster, and the spare-cell map (`spare_map.tsv`, written by `make
spare-map` and kept as `runs/034_spare_map.tsv`) tells a later ECO where
each spare cell stands and what it is connected to. The release is the
clean build of commit 6703ba0 (runs 033 and 034). Three more capture cases (an arm one cycle before an error
frame completes, a trigger bus changed during the count, and an error event
in the cycle after the last counted sample) stand in `spare/` as a patch on
release 1.2's patched bench.

`make signoff` rebuilds release 1.1 and checks it against its digests (runs
028), applies and checks the release 1.2 ECO against its own digests, which
now include the scan chains (runs 032), adds the spare cells as a scripted
stage on the routed release 1.2 database, and signs off the result as
`clampa_spare` (`signoff/clampa_spare.toml`), with the same locked limits
and a `[frozen]` table. The stage placed 896 spare cells and added 97
buffers for the spare clocks, resets and scan enables and 189 delay cells on
the new scan links, 1,185 cells against a goal of at most 1,792, and moved,
resized or removed no start cell. It routed 857 nets, and the router also
rewired 400 other nets. On an earlier layout of the stage, holding every
other net as special wiring brought 375 such nets down to 220, in a trial
that is not part of the stage (runs 033).

The whole sign-off of `clampa_spare` ends **SIGNOFF PASS** with 30 checks
passed (runs 034), and the release sign-off of the same build **SIGNOFF
PASS** with 31 checks passed (runs 035). Timing closes in both modes at all three corners, with a worst
setup slack of +0.616 ns and a worst hold slack of +0.127 ns (release 1.2:
+0.606 and +0.130). The four scan chains hold 1,744 to 1,745 flops with 20
spare flops each, the hand-off netlist is proved equal to the patched RTL
at all 6,899 real registers with the 80 spare flops present, and the
`smp_clk` port registers stay within 0.588 ns of their mean (0.589 in
release 1.2). The spare cells draw 2.8% of full-load power, 0.294 mW, most
of it in their clock buffers and the clock pins of their flops, and take
0.7 points of core utilization (59.1% with their buffers and delay cells).
The release 1.3 layer digests (`runs/034_release_1.3_layers.txt`) let a
later metal-only change show that every layer below Metal1 is unchanged.

**The chip is not signed off against its specification.** The
specification counts a design as signed off when one `make signoff` gives
SIGNOFF PASS at every level and the project's own scripts pass. Sign-off
passes for all three releases, but the workload power check fails on two
targets after four attempts: idle power is 18.3% of full load against 15%,
and partial-load power 49.9% against 40% (release 1.3, runs 034;
release 1.2: 18.3% and 49.5%, runs 030). Both stand in `tb/pending` with
their figures and causes, and the chip is handed off with them.

Each release is rebuilt from its own commit. Release 1.3 is rebuilt by
`make signoff` at its commit, which took 2 h 03 min on 8 threads (runs 034), and
which first rebuilds releases 1.1 and 1.2 and checks both against their
digests. `make signoff-eco` runs release 1.2's whole sign-off on its own, and
`make signoff-frozen` release 1.1's; `signoff run signoff/clampa_eco.toml`
or `signoff/clampa.toml` signs off a rebuilt database alone. Releases 1.2,
1.1 and 1.0 are also rebuilt with `make signoff` at their own commits
6eb1588, bcf4cdf and 1e4d8df.

## Release 1.2

Release 1.2 is release 1.1 with one function added: capture triggered by a
frame of the trigger bus that completes with an error status
(`CAPTURE_CONTROL[3]`, Clampa Interface Specification, sections 6.2 and 7.3).
It was made as a functional ECO on the release 1.1 layout, at commit
6eb1588 (runs 029 to 031). The release 1.1 RTL, testbench, vectors, model
and layout scripts are unchanged, and the change stands as patches in
`eco/`, which make applies to a copy of the sources.

At commit 6eb1588, `make signoff` rebuilds the release 1.1 database from its frozen sources and
checks it against digests that hold no time stamp (runs 028), derives the
patch from the synthesized patched RTL and proves it against the frozen
layout's netlist, applies it as a scripted stage on the routed database, and
signs off the result as `clampa_eco` (`signoff/clampa_eco.toml`), with the
same locked limits and a `[frozen]` table. The ECO added 31 cells (2 scan
flops, 21 gates, 7 repair buffers and a clock buffer) against a goal of at
most 60, removed 8 frozen gates that it left without a load, rewired 6
frozen pins, and moved or resized no frozen cell. It routed 77 nets, and
sign-off counts 155 nets rerouted, because the router also moved wires of
neighbouring nets. The whole sign-off of `clampa_eco` ends **SIGNOFF PASS** with 30 checks
passed (runs 030), and the release sign-off of the same build **SIGNOFF PASS**
with 31 checks passed (runs 031). Timing closes in both modes at all three corners, with a worst setup
slack of +0.606 ns and a worst hold slack of +0.130 ns (release 1.1: +0.593
and +0.130). The scan chains hold 1,724 to 1,725 flops, and the hand-off
netlist is proved equal to the patched RTL at all 6,899 registers.

**Neither release is signed off against its specification.** The
specification counts a design as signed off when one `make signoff` gives
SIGNOFF PASS at every level and the project's own scripts pass. Sign-off
passes for both releases, but the workload power check fails on two targets
after four attempts: idle power is 18.3% of full load against 15%, and
partial-load power 49.5% against 40% (release 1.2, runs 030; release 1.1:
18.3% and 49.5%, runs 026). Both stand in `tb/pending` with their figures and
causes, and the chip is handed off with them.

The first `make signoff` run of runs 030 also ended with the equivalence
fault test failed, because its checker gave no answer for a fault planted
deep in the filter. That fault was moved to a counter that runs from reset,
and a second clean `make signoff` at commit fe67e52 (77 minutes, runs 030)
ended with SIGNOFF PASS with 31 checks, the fault test failing its faulted
netlist as required, and only the workload power check failed, on the two
ratios.

Release 1.2 is rebuilt by `make signoff` at its commit, which took 67 to 88
minutes on 8 threads (runs 030 and a later clean run of commit c83f7ac). The same command rebuilds release 1.1's database
before the ECO and compares it with its digests. Release 1.1's own whole
sign-off runs with `make signoff-frozen`, which took 75 minutes to 1 h 46
min at commit bcf4cdf (runs 026 and a later clean run), and `signoff run
signoff/clampa.toml` signs off a rebuilt database alone (runs 030). Release
1.0 is rebuilt from its own commit 1e4d8df with `make signoff`.

## Equivalence with the RTL

Sign-off's `rtl` check compares the netlist with the RTL at every output and
register. It passes in every run of release 1.0, but with a note that a part
of its compare points is not proved and rests on 64 random runs of 20,000
cycles. In the release sign-off (runs 021) the note reads:

```
not a full proof: 187 of 22030 compare points rest on 20000 random cycles (u_core.u_chip_timing.change_size[1], u_core.u_chip_timing.g_bus[3].detected_q, u_core.u_filter_array.half_sum[10] and 184 more)
```

The count depends on the netlist and on the run. All four sign-offs of the
1.0 RTL (runs 020 and 021) left 187, though not always the same 187, and the
sign-offs of the earlier RTL left 201 (runs 011) and 99 (runs 014). The
points are registers loaded from wide arithmetic: 137 in the filter array
(the upper 13 bits of each of the nine tap products and 20 bits of the
adder tree's sum), 48 in the symbol decoder (the DC gain and the per-bus
level references) and 2 in the chip timing. The Clampa Verification Plan,
section 6, lists them by register and says why each is hard to prove.

The sign-off of release 1.1 left 191 of 22,031 points (runs 026), and those
of releases 1.2 and 1.3 185 of 22,037 (runs 030 and 034).

`make equiv-final` proves the hand-off netlist equal to the RTL with the
equivalence checker, with every register compared in every cycle as well as
the outputs and macro pins. It passes on the hand-off netlist of release 1.0
in about 22 s on 4 threads, and all 187 points are among the registers
proved (runs 023). On the hand-off netlist of release 1.1 it passes in 14 s
on 8 threads (runs 026), and on the ECO hand-off netlist of release 1.2,
against the patched RTL, at all 6,899 registers in 14 s (runs 030).

`make test-equiv-final` shows it failing on a copy of the hand-off netlist
with one gate changed. Its fault first sat in a filter multiplier, where the
checker needs a trace of about 9,900 steps from reset: it failed the copy in
two runs on the release 1.1 netlist (524 s and 512 s) and got no answer in
the make signoff runs of release 1.1 and of runs 030. The fault now sits in
the sample capture's microsecond cycle counter, which runs from reset, and
the test failed the copy at the fifth frame in each of three runs, two on
the release 1.2 netlist (57 s and 55 s) and one on the release 1.1 netlist
(60 s), on 4 threads (runs 030). Both run after sign-off in `make signoff`.

On the final netlist of release 1.3, which holds 80 spare flops that the RTL
lacks, `make equiv-final` leaves out only the flops that the spare plan
lists, stops on any other register without a reference, and proves all
6,899 real registers in 16 s on 8 threads; the fault test again fails its
copy at the fifth frame (runs 034).

## Targets and results

The table gives each target of the Clampa Implementation Specification with
the measured figure and the run that made it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 7.5 ns at slow_1p08V_125C | setup +0.616 ns, hold +0.127 ns (worst of both modes and three corners) | sign-off, runs 034 |
| Size | about 32,000 instances | 30,806 synthesized cells of release 1.2's patched RTL as sign-off counts them, 6,899 registers, 18 taps; 44,378 placed cells with 1,185 spare cells and their buffers | sign-off, runs 034 |
| Outline | die at most 4,765,000 um2 | 2,725.00 x 1,748.60 um, 4,764,935 um2, kept by both ECOs | sign-off goals and frozen, runs 034 |
| Core utilization | 53% | 52.8% at the floorplan, 59.1% on the final layout | `make signoff`, runs 034 |
| Sample throughput | 48 MS/s, none lost | 50.0 MS/s, 0 lost | sign-off bench, `test=full_load`, runs 034 |
| Loop latency | 8 clk cycles | 3 to 4 cycles on the final netlist | `make checks`, runs 034 |
| Static IR drop | 2% at 1.25 x full load | 0.100% (1.20 mV) at 1.25 x full load, worst of both rails | `make ir-map`, runs 034 |
| Idle power | 15% of full load | **18.3%** (1.922 of 10.524 mW, spare cells included; 18.3% without them), missed after four attempts | `make checks`, runs 034 |
| Partial-load power | 40% of full load | **49.9%** (5.250 mW; 49.6% without the spare cells), missed after four attempts | `make checks`, runs 034 |
| Clock gating | 90% of flops, two levels | 97.0% of flops behind a gate, 90.4% behind two or more, four levels | `make checks`, runs 034 |
| SRAM enables | only in access cycles, none at idle | pass on all three workloads, final netlist | `make checks`, runs 034 |
| Memory BIST | passes on every macro, final netlist | all seven pass in 2,570 cycles on the final netlist; a stuck-at cell in one macro's model is found | `make check-bist`, runs 034 |
| Scan | every flop, four balanced chains | 4 chains of 1,744 to 1,745 flops, all 6,979 with the spare flops, shift passes on the final netlist | `make checks`, runs 034 |
| Coverage | 90% of lines and branches, with mutants | 98.9% of lines, 98.3% of branches; 90% and 90% of mutants caught | sign-off coverage and mutants, runs 034 |
| DRC, LVS | clean | no marker counted (738 Pad.fR markers inside the pad cells are noted, not counted); LVS 26 of 26 | sign-off, runs 034 |
| Signal layers | Metal1 to Metal5 | no signal or clock wire above Metal5 | `make measure-layout`, runs 034 |
| Equivalence | hand-off netlist equal to the RTL | final netlist proved equal to the patched RTL at all 6,899 registers, 15 outputs and 1,336 macro pins, spare flops present | `make equiv-final`, runs 034 |
| Clock tree | - | clk 2,214 cells, 1,004 gates, 16 levels, 1.71 to 3.08 ns at the slow corner | `make clock-tree-report`, runs 034 |
| Spare cells | every register within 200 um of a cluster, none moved | 48 clusters, worst register 199.7 um away; 1,185 cells added (goal at most 1,792), 0 moved; 857 nets routed, 400 others rewired | `make spare-check`, sign-off frozen and goals, runs 034 |
| ECO cells (release 1.2) | at most twice the estimate of 30, none moved | 31 added, 8 removed, 0 moved or resized, 77 nets routed (155 rerouted) | sign-off frozen and goals, runs 030 |
| Rebuilds of 1.1 and 1.2 | equal to the released layouts | 1.1: DEF, date-cleared GDS and netlist equal to runs 026; 1.2: the same and the scan chains equal to runs 030 | `make rebuild-check`, `make eco-rebuild-check`, runs 032 and 034 |
Power figures are standard-cell power from gate-level simulation of the
bench workloads on the routed netlist with its SPEF at the typical corner
(specification, section 5.2), and the SRAM views used are the kit's.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, signal processing, integration notes, design review, verification plan |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking chip testbench and the list of open items (`tb/pending`) |
| `model/` | reference model and the case generator |
| `tests/cases/` | generated test vectors and checker inputs |
| `tests/unit/`, `tests/chip/` | unit benches of the RTL and benches of the netlist checks |
| `tests/formal/` | formal proof harnesses |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | layout scripts, one per stage, and their settings |
| `tools/` | tool commands, synthesis and equivalence scripts, tool versions |
| `scripts/` | the project's own checks |
| `eco/` | release 1.2's patches of the RTL, bench, model and proof harnesses |
| `spare/` | release 1.3's further patch of the bench |
| `signoff/` | sign-off configurations of the three releases and the locked limits |
| `runs/` | run table and run records |

## Use

The tools that the flow needs are listed in `tools/README.rst`, with their
versions and the step that each runs. The sign-off command `signoff` is also
required, and only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (this is the test command) |
| `make place` | synthesis, floorplan, power grid, placement and scan |
| `make gds handoff` | clock trees, routing, GDS with seal ring and fill, hand-off views |
| `make signoff` | release 1.3 from an empty build folder: the release 1.1 database and its rebuild check, the release 1.2 ECO and its rebuild check, the proofs on the patched RTL, the spare stage, its check, map, rerouted-net count, picture and layer digests, the whole sign-off of `clampa_spare` and, on the final layout, the layout measures, the clock tree report, the read-back of the hand-off views, the worst endpoints, the IR map, the pictures, `make checks`, BIST and the equivalence of the hand-off netlist (`SIGNOFF_RECORD=--record` records the figures, `SIGNOFF_RELEASE=--release` applies the release bars) |
| `make signoff-eco` | the same for release 1.2 alone, with the sign-off of `clampa_eco` |
| `make signoff-frozen` | the same for release 1.1 alone, with the sign-off of `clampa` |
| `make eco-gds` | the patched sources, their synthesis, the proved patch plan, the ECO stage on the release 1.1 database, and the ECO layout's GDS and hand-off views in `build/clampa_eco/` |
| `make rebuild-check` | the release 1.1 final DEF, GDS with its header dates cleared and hand-off netlist against the digests of runs 026 (`make test-rebuild-check` shows it failing on a moved cell) |
| `make eco-formal` | the four proofs and their bad cases on the patched RTL, and a writer without the frame term, which must fail |
| `make spare-gds` | the spare plan, the spare stage on the release 1.2 database, and the final layout's GDS and hand-off views in `build/clampa_spare/` |
| `make eco-rebuild-check` | the release 1.2 final DEF, GDS without dates, hand-off netlist and scan chains against the digests of runs 032 (`make test-eco-rebuild-check` shows it failing) |
| `make spare-check` | the spare rules on the final layout: reach, flop-to-gate distance, wrapper gates, ties, inputs, chains and units (`make test-spare-check` shows it failing on three bad layouts) |
| `make spare-map` | the spare-cell map of the final layout for a later ECO, `build/clampa_spare/results/spare_map.tsv` |
| `make spare-rerouted` | the nets that the router rewired besides those the spare stage routed |
| `make spare-layer-digest` | one digest for each layer of the final GDS (`make layer-digest-check LAYER_SCOPE=base LAYER_DIGEST=runs/034_release_1.3_layers.txt` checks a later GDS against those of release 1.3 below Metal1) |
| `make hold-route` | the spare stage's nets routed with every other net held as special wiring, a trial apart from the stage (runs 033) |
| `make eco-picture` | the ECO's added and removed cells over the frozen layout, into `doc/images/` |
| `make final-checks` | `make checks` on the final layout of a finished build |
| `make bench-overlap` | the windows run, which ends with the late windows at normal and bunched word spacing, in the four-state simulator |
| `make formal-window-enable` | the proof that the registered level-1 request covers the window region (each `formal-` target and its `test-` target read the RTL from `FORMAL_RTL_DIR`, `rtl` by default) |
| `make formal-capture-writer` | the proof that the capture writer's gate drops no register change |
| `make formal-capture-mask` | the proof that the capture writer's sample inputs are held at zero while capture is not armed |
| `make formal-core-gate` | the proof that the core gate is open whenever a gate below it is enabled, over the gates found below it in the design |
| `make power-tree` | the workload power and power table after the clock tree, with parasitics estimated from the placement |
| `make clock-tree-report` | cells, gates, levels and insertion of each clock tree of the final layout |
| `make worst-endpoints` | the ten worst func setup endpoints at the slow corner with their path classes |
| `make power-table` | the workload power of the last power check by unit and cell class |
| `make power-record` | the run record of the last power check by register group, clock gate and sample path stage, with the clk trunk's sinks and the window gate's enable terms |
| `make checks` | scan shift, reset, clock gating, SRAM enables, power and loop latency on a netlist |
| `make picture` | the layout pictures of the final layout, into `doc/images/` |
| `make ir-map` | the static IR drop map at 1.25 x full load of the final layout, into `doc/images/` (`IR_POWER` names the per-instance power of full load, by default that of the whole sign-off) |
| `make handoff-check` | reads every hand-off view back and holds each mode's worst slack at the slow corner, timed alone, to sign-off's (`HANDOFF_SIGNOFF` names the sign-off output folder) |
| `make equiv-final` | the hand-off netlist against the RTL, every register, output and macro pin compared (`EQUIV_SIGNOFF_POINTS` names sign-off's list of points left to simulation, each of which must then be among them) |
| `make test-equiv-final` | the same run on a copy of the hand-off netlist with one gate of the sample capture's microsecond cycle counter changed, chosen from the netlist alone among those shown to change the counter from reset, on 4 threads, which must fail and name a register of that counter |
| `make check-bist` | the bench's BIST run on the hand-off netlist, with each macro's cycles and result |

Build results go to `build/`. The hand-off views (the final GDS, LEF,
Liberty at three corners, netlist, SPEF, and the SDC of the func and shift
modes) are written to `build/clampa_spare/handoff/` for release 1.3,
`build/clampa_eco/handoff/` for release 1.2 and `build/clampa/handoff/` for
release 1.1. `make test-handoff-check` and
`make test-check-bist` show both checks failing, on a bad set of views and
on an SRAM model with one stuck-at cell.
