# Clampa

Clampa is an eight-channel DSI3 bus master receiver in IHP SG13G2. It
captures the digitized sense current of eight buses from an analog front end
at 48 MS/s, tracks each bus's quiescent current and returns a compensation
code, filters and decodes every sensor response in the windows of a
periodic-mode slot schedule, and holds the frames with status and timestamp
for the ECU's MCU, which reads them over SPI. It holds seven SRAM macros and
has a 57-pad ring on a 2,725 x 1,749 um die.

Two products are built from this repository. They share one function,
register map, pinout, package, outline, pad ring and macros, so a board
built for one takes the other with a different clock source.

| Product | Release | Core clock | Layout | Sign-off level | Build |
|---|---|---|---|---|---|
| Clampa, 133 MHz | 1.4 | 7.5 ns | release 1.3's layout with a metal-only fix | `clampa_metal` | `make signoff-metal` |
| Clampa, 150 MHz grade | 2.0 | 6.667 ns | every mask laid out anew | `clampa_150` | `make signoff-150` |

![Clampa routed layout](doc/images/clampa_layout.png)

The picture shows the final layout of release 1.4 (runs 039), drawn from its
DEF by `scripts/layout_picture.py` (`make picture`): the pad ring, the three
macros of the first row along the north edge, the four capture rings below
the channel, and the standard cells coloured by unit. The grade's layout,
with the same floorplan, is drawn in `doc/images/clampa_150_layout.png`
(runs 043).

## Release 2.0, the 150 MHz grade

Release 2.0 runs release 1.4's function with `clk` at 150 MHz and
`code_clk` at 75 MHz (Clampa Implementation Specification, section 11).
Release 1.4's final layout, timed at 6.667 ns, missed by 0.207 ns on eight
endpoints (runs 041): the BIST state into clock-gate enables and the SPI
register read path. A timing-only RTL patch holds the BIST's state decodes
and the host address decode in registers, adds no cycle, and is proved
equal to release 1.4's RTL (`make grade-rtl-equiv`). The grade is
synthesized and laid out anew with release 1.1's floorplan, pad ring,
macro places and power grid, and with release 1.3's spare clusters placed
at placement (runs 042). The clean build of commit b0277aa ends
**SIGNOFF PASS** for `clampa_150` with 29 checks passed (runs 043), and
its release sign-off of the same build **SIGNOFF PASS** with 30 (runs 044). Two further project targets
miss narrowly, a port-skew measure and the power check's unknown share,
and are listed in `tb/pending` with their figures.

## Release 1.4, the 133 MHz part

Release 1.4 is release 1.3 with the parity-error interrupt fixed and a
`REVISION` register, made in metal and via masks alone (Clampa
Implementation Specification, section 10; Clampa Release Notes, section
3). A gate-level patch rewires 53 spare gates, adds, moves or resizes no
cell, and leaves every layer below Metal1 as it was. The release is the
clean build of commit 3f28184, whose whole sign-off of `clampa_metal` ends
**SIGNOFF PASS** with 30 checks passed (runs 039), and its release
sign-off **SIGNOFF PASS** with 31 (runs 040). The
same `make signoff` as the grade's (runs 043) rebuilt releases 1.1 to 1.3
to their digests and ended **SIGNOFF PASS** for `clampa_metal` again,
with 30 checks passed and every recorded figure as in runs 039.

**Neither product is signed off against its specification.** The
specification counts a design as signed off when one `make signoff` gives
SIGNOFF PASS at every level and the project's own scripts pass. Sign-off
passes, but the workload power check fails on two targets: idle power is
18.3% of full load against 15% and partial-load power 49.9% against 40% on
release 1.4 (runs 039), and 17.4% and 48.1% on the grade (runs 043). Both
stand in `tb/pending` with their figures and causes, and both products are
handed off with them.

`make signoff` builds and signs off both products side by side from a clean
checkout, release 1.4 with the rebuilds of releases 1.1 to 1.3, and took
2 h 22 min on this machine's 15 cores (runs 043).

## Targets and results

The tables give each target of the Clampa Implementation Specification with
the measured figure and the run that made it (records in `runs/`). Release
1.4's figures come from the clean build of commit 3f28184 (runs 039 and
040), and the grade's from the clean build of commit b0277aa (runs 043
and 044).

### Release 2.0, 150 MHz grade

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 6.667 ns at slow_1p08V_125C | setup +0.260 ns, hold +0.122 ns (worst of both modes and three corners) | sign-off, runs 043 |
| Code port | 6.5 ns output delay of 13.334 ns | setup +3.388 ns at the slow corner, hold +0.380 ns at the fast one | `make grade-census` timing, runs 043 |
| Size | about 32,000 instances | 31,007 synthesized cells of the grade's RTL as sign-off counts them (31,032 in the synthesis report), 6,927 registers; 44,943 placed cells with 981 spare cells | sign-off and `make grade-spare-check`, runs 043 |
| Outline | die at most 4,765,000 um2 | 2,725.00 x 1,748.60 um, release 1.4's outline and pad ring | sign-off goals, runs 043 |
| Core utilization | 53% | 60.3% on the final layout | `make measure-layout`, runs 043 |
| Sample throughput | 48 MS/s, none lost | 50.0 MS/s, 0 lost | sign-off bench, runs 043 |
| Loop latency | 8 clk cycles (53.3 ns) | 3 to 4 cycles on the final netlist | `make checks`, runs 043 |
| Static IR drop | 2% at 1.25 x full load | 0.129% (1.55 mV), worst of both rails | `make ir-map`, runs 043 |
| Idle power | 15% of full load | **17.4%** (2.005 of 11.550 mW) | `make checks`, runs 043 |
| Partial-load power | 40% of full load | **48.1%** (5.551 mW); nets unknown for **1.0%** of its window, over the check's 1% | `make checks`, runs 043 |
| Clock gating | 90% of flops, two levels | 97.0% of flops behind a gate, 90.7% behind two or more | `make checks`, runs 043 |
| SRAM enables, BIST | only in access cycles; BIST passes on the final netlist | pass on all three workloads; all seven macros pass in 2,570 cycles | `make checks`, `make check-bist`, runs 043 |
| Scan | every flop, four balanced chains | 4 chains of 1,751 to 1,752 flops, 7,007 with the spare flops, shift passes | `make checks`, runs 043 |
| Port skew | `smp_clk` within 0.600 ns | 0.578 ns at sign-off; **0.609 ns** in the layout measure | sign-off clocks, `make measure-layout`, runs 043 |
| Coverage | 90% of lines and branches, with mutants | 99.2% of lines, 98.6% of branches; 87% and 90% of mutants caught; seed 2: 27 of 30 and 20 of 20 | sign-off, runs 043; verification plan 7.3 |
| DRC, LVS | clean | no marker counted; LVS 26 of 26 | sign-off, runs 043 |
| Equivalence | netlists equal to the RTL | final netlist equal to the grade's RTL at all 6,927 registers; the grade's RTL proved equal to release 1.4's | `make equiv-final`, `make grade-rtl-equiv`, runs 043 |
| Clock tree | - | clk 1,814 cells, 1,015 gates, 15 levels, 2.28 to 3.50 ns at the slow corner | `make clock-tree-report`, runs 043 |
| Spare cells | every register within 200 um of a cluster | 53 clusters, worst register 187.8 um away, 20 spare flops in each chain | `make grade-spare-check`, runs 043 |

### Release 1.4, 133 MHz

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
| `model/` | reference model and the case generators |
| `tests/cases/` | generated test vectors and checker inputs |
| `tests/unit/`, `tests/chip/` | unit benches of the RTL and benches of the netlist checks |
| `tests/formal/` | formal proof harnesses |
| `constraints/` | SDC for the func and shift modes, and the grade's func SDC |
| `flow/` | layout scripts, one per stage, and their settings |
| `tools/` | tool commands, synthesis and equivalence scripts, tool versions |
| `scripts/` | the project's own checks |
| `eco/`, `spare/`, `metal/` | patches of releases 1.2, 1.3 and 1.4, and release 1.4's gate-level patch of the spare cells |
| `grade/` | the grade's patches of the design description, the RTL (timing only) and the bench |
| `signoff/` | sign-off configurations of the releases and the grade, and the locked limits |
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
| `make place` | synthesis, floorplan, power grid, placement and scan of release 1.1 |
| `make gds handoff` | clock trees, routing, GDS with seal ring and fill, hand-off views |
| `make signoff` | both products from an empty build folder, side by side: `signoff-metal` and `signoff-150` |
| `make signoff-metal` | release 1.4, with the rebuilds of releases 1.1 to 1.3, the patch proof, the metal stage, the whole sign-off of `clampa_metal` and the project's checks on its final layout |
| `make signoff-150` | the grade, from synthesis at 6.667 ns, with its RTL proof, spare checks, the whole sign-off of `clampa_150` and the project's checks on its final layout |
| `make census` | release 1.4's final layout timed under the grade's constraints |
| `make grade-<target>` | a target of the flow or a check, run on the grade |
| `make signoff-spare`, `signoff-eco`, `signoff-frozen` | releases 1.3, 1.2 and 1.1 alone, with their sign-offs |
| `make checks` | scan shift, reset, clock gating, SRAM enables, power and loop latency on a netlist |
| `make equiv-final` | the hand-off netlist against the RTL, every register, output and macro pin compared |

Build results go to `build/`. The hand-off views (the final GDS, LEF,
Liberty at three corners, netlist, SPEF, and the SDC of the func and shift
modes) are written to `build/clampa_150/handoff/` for the grade and
`build/clampa_metal/handoff/` for release 1.4, and to the `handoff/`
folders of `build/clampa_spare/`, `build/clampa_eco/` and `build/clampa/`
for releases 1.3, 1.2 and 1.1.
