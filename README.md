# Clampa

Clampa is an eight-channel DSI3 bus master receiver in IHP SG13G2. It
captures the digitized sense current of eight buses from an analog front end
at 48 MS/s, tracks each bus's quiescent current and returns a compensation
code, filters and decodes every sensor response in the windows of a
periodic-mode slot schedule, and holds the frames with status and timestamp
for the ECU's MCU, which reads them over SPI. The chip runs at 133 MHz, holds
seven SRAM macros and has a 57-pad ring on a 2,725 x 1,749 um die. The RTL
of release 1.4 synthesizes to 30,829 cells as sign-off counts them (runs
039).

![Clampa routed layout](doc/images/clampa_layout.png)

The picture shows the final layout of release 1.4 (runs 039), drawn from its
DEF by `scripts/layout_picture.py` (`make picture`): the pad ring, the three
macros of the first row along the north edge, the four capture rings below
the channel, and the standard cells coloured by unit. The Clampa
Implementation Specification, section 6.2, holds a larger picture with the
pad names and a close-up of the channel.

## Release 1.4

Release 1.4 is release 1.3 with the parity-error interrupt fixed and a
`REVISION` register, made in metal and via masks alone (Clampa
Implementation Specification, section 10). Every lost or dropped sample
word now sets its `IRQ_STATUS` bit, saturated count or not, which releases
1.0 to 1.3 did not do (Clampa Release Notes, section 2.4). A write to
`PARITY_ERRORS` clears it, and `REVISION` (0x64) reads 0x31. A gate-level
patch rewires 53 spare gates of six of release 1.3's clusters, adds, moves
or resizes no cell, routes the 118 nets that it touches with every other
net held, and leaves every layer below Metal1 as it was. The release is
the clean build of commit 3f28184 (runs 038 and 039). Its whole sign-off, of
`clampa_metal`, ends **SIGNOFF PASS** with 30 checks passed (runs 039),
and the release sign-off of the same build **SIGNOFF PASS** with 31
checks passed (runs 040). Timing closes in both modes at all three corners.
The Clampa Release Notes give the changes and figures of release 1.4 in
section 2, those of releases 1.3 to 1.0 in sections 3 to 6, and the
rebuild of each release in section 8.

**The chip is not signed off against its specification.** The
specification counts a design as signed off when one `make signoff` gives
SIGNOFF PASS at every level and the project's own scripts pass. Sign-off
passes for all four releases, but the workload power check fails on two
targets after four attempts: idle power is 18.3% of full load against 15%,
and partial-load power 49.9% against 40% (release 1.4, runs 039; release
1.3 the same, runs 034). Both stand in `tb/pending` with their figures and
causes, and the chip is handed off with them.

The project's own checks also stand where sign-off proves less. Sign-off's
`rtl` check leaves 180 of its 22,037 compare points to 20,000 random cycles
(runs 039). `make metal-patch-proof` proves the patch equal to the patched
RTL before layout, and `make equiv-final` proves the final netlist equal to
it at all 6,899 registers, 15 outputs and 1,336 macro pins, with the used
and free spare cells present (runs 039). The Clampa Release Notes, section
7, give these runs for every release.

Release 1.4 is rebuilt by `make signoff`, which took 2 h 22 min on 8 threads
(runs 039) and which first rebuilds releases 1.1, 1.2 and 1.3 and checks
each against its digests.

## Targets and results

The table gives each target of the Clampa Implementation Specification with
the measured figure and the run that made it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 7.5 ns at slow_1p08V_125C | setup +0.603 ns, hold +0.127 ns (worst of both modes and three corners) | sign-off, runs 039 |
| Size | about 32,000 instances | 30,829 synthesized cells of release 1.4's patched RTL as sign-off counts them, 6,899 registers, 18 taps; 44,378 placed cells with 1,185 spare cells and their buffers | sign-off, runs 039 |
| Outline | die at most 4,765,000 um2 | 2,725.00 x 1,748.60 um, 4,764,935 um2, kept by all three changes | sign-off goals and frozen, runs 039 |
| Core utilization | 53% | 52.8% at the floorplan, 59.1% on the final layout | `make signoff`, runs 039 |
| Sample throughput | 48 MS/s, none lost | 50.0 MS/s, 0 lost | sign-off bench, `test=full_load`, runs 039 |
| Loop latency | 8 clk cycles | 3 to 4 cycles on the final netlist | `make checks`, runs 039 |
| Static IR drop | 2% at 1.25 x full load | 0.100% (1.20 mV) at 1.25 x full load, worst of both rails | `make ir-map`, runs 039 |
| Idle power | 15% of full load | **18.3%** (1.923 of 10.527 mW, spare cells included; 18.3% without them), missed after four attempts | `make checks`, runs 039 |
| Partial-load power | 40% of full load | **49.9%** (5.252 mW; 49.6% without the spare cells), missed after four attempts | `make checks`, runs 039 |
| Clock gating | 90% of flops, two levels | 97.0% of flops behind a gate, 90.4% behind two or more, four levels | `make checks`, runs 039 |
| SRAM enables | only in access cycles, none at idle | pass on all three workloads, final netlist | `make checks`, runs 039 |
| Memory BIST | passes on every macro, final netlist | all seven pass in 2,570 cycles on the final netlist; a stuck-at cell in one macro's model is found | `make check-bist`, runs 039 |
| Scan | every flop, four balanced chains | 4 chains of 1,744 to 1,745 flops, all 6,979 with the spare flops, shift passes on the final netlist | `make checks`, runs 039 |
| Coverage | 90% of lines and branches, with mutants | 98.9% of lines, 98.3% of branches; 90% and 90% of mutants caught | sign-off coverage and mutants, runs 039 |
| DRC, LVS | clean | no marker counted (738 Pad.fR markers inside the pad cells are noted, not counted); LVS 26 of 26 | sign-off, runs 039 |
| Signal layers | Metal1 to Metal5 | no signal or clock wire above Metal5 | `make measure-layout`, runs 039 |
| Equivalence | hand-off netlist equal to the RTL | final netlist proved equal to release 1.4's patched RTL at all 6,899 registers, 15 outputs and 1,336 macro pins, used and free spare cells present | `make equiv-final`, runs 039 |
| Clock tree | - | clk 2,214 cells, 1,004 gates, 16 levels, 1.71 to 3.08 ns at the slow corner | `make clock-tree-report`, runs 039 |
| Spare cells (release 1.3) | every register within 200 um of a cluster, none moved | 48 clusters, worst register 199.7 um away; 1,185 cells added (goal at most 1,792), 0 moved; 857 nets routed, 400 others rewired; 843 left free after release 1.4 | `make spare-check`, `make metal-spare-check`, runs 034 and 039 |
| Metal change (release 1.4) | spare cells only, every base layer kept | 53 spare gates of six clusters rewired, 0 cells added or moved, 118 nets routed and 0 others rewired; 10 of 10 base layers equal to release 1.3's, Metal2 to Metal5 and Via1 to Via4 changed | sign-off frozen and goals, `make metal-layer-check`, runs 039 |
| ECO cells (release 1.2) | at most twice the estimate of 30, none moved | 31 added, 8 removed, 0 moved or resized, 77 nets routed (155 rerouted) | sign-off frozen and goals, runs 030 |
| Rebuilds of 1.1 to 1.3 | equal to the released layouts | 1.1: DEF, date-cleared GDS and netlist equal to runs 026; 1.2 and 1.3: the same and the scan chains equal to runs 030 and 034 | `make rebuild-check`, `make eco-rebuild-check`, `make spare-rebuild-check`, runs 032, 036 and 039 |

Power figures are standard-cell power from gate-level simulation of the
bench workloads on the routed netlist with its SPEF at the typical corner
(Clampa Implementation Specification, section 5.2), and the SRAM views used
are the kit's.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, signal processing, integration notes, design review, verification plan, release notes |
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
| `metal/` | release 1.4's patches of the RTL, model and bench, and its gate-level patch of the spare cells |
| `signoff/` | sign-off configurations of the four releases and the locked limits |
| `runs/` | run table and run records |

## Use

The tools of the flow, their versions and the step that each runs are
listed in Tools, sections 1 and 2 (`tools/`). The sign-off command `signoff`
is also required, and only its SIGNOFF PASS counts as signed off. The main
commands are listed below, and the Clampa Integration Notes, section 8, list
every make target.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (this is the test command) |
| `make place` | synthesis, floorplan, power grid, placement and scan |
| `make gds handoff` | clock trees, routing, GDS with seal ring and fill, hand-off views |
| `make signoff` | release 1.4 from an empty build folder, with the rebuilds of releases 1.1 to 1.3, the patch proof, the metal stage, the whole sign-off of `clampa_metal` and the project's checks on the final layout |
| `make signoff-spare` | the same for release 1.3 alone, with the sign-off of `clampa_spare` |
| `make signoff-eco` | the same for release 1.2 alone, with the sign-off of `clampa_eco` |
| `make signoff-frozen` | the same for release 1.1 alone, with the sign-off of `clampa` |
| `make metal-gds` | the metal stage on the release 1.3 database and the final layout's GDS and hand-off views |
| `make checks` | scan shift, reset, clock gating, SRAM enables, power and loop latency on a netlist |
| `make final-checks` | `make checks` on the final layout of a finished build |
| `make equiv-final` | the hand-off netlist against the RTL, every register, output and macro pin compared |
| `make picture` | the layout pictures of the final layout, into `doc/images/` |

Build results go to `build/`. The hand-off views (the final GDS, LEF,
Liberty at three corners, netlist, SPEF, and the SDC of the func and shift
modes) are written to `build/clampa_metal/handoff/` for release 1.4,
`build/clampa_spare/handoff/` for release 1.3, `build/clampa_eco/handoff/`
for release 1.2 and `build/clampa/handoff/` for release 1.1.
