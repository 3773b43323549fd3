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
| Clampa, 133 MHz | 1.5 | 7.5 ns | every mask laid out anew | `clampa_133` | `make signoff-133` |
| Clampa, 150 MHz grade | 2.1 | 6.667 ns | every mask laid out anew | `clampa_150` | `make signoff-150` |

![Clampa routed layout](doc/images/clampa_133_layout.png)

The picture shows the final layout of release 1.5 (runs 046), drawn from its
DEF by `scripts/layout_picture.py` (`make part-picture`): the pad ring, the
three macros of the first row along the north edge, the four capture rings
below the channel, and the standard cells coloured by unit. The grade's
layout, with the same floorplan, is drawn in
`doc/images/clampa_150_layout.png`.

## Releases 1.5 and 2.1

Both releases carry revision 2 of the RTL (Clampa Implementation
Specification, section 12). It applies the first chip's level rule of
Clampa Signal Processing, section 6.2, with a negative DC gain as well, and
mends the SRAM wrappers' A_BIST_EN check, which synthesis does not see, for
a reset during BIST. `REVISION` still reads 0x31, because the bench that
checks it is held fixed, so the part number tells the releases apart.

Release 1.5, the 133 MHz part, is laid out anew with release 1.1's
floorplan, pad ring, macro places and power grid and with spare clusters
placed at placement, by the grade's flow at 7.5 ns. Release 1.4 was release
1.3's layout with a metal-only fix, and revision 2 was laid out anew
instead of as a second metal-only change, which was not tried. Release 2.1
is the grade laid out again
(section 11 of the same specification). The clean build of commit 7f7580b
ends **SIGNOFF PASS** for `clampa_133` and for `clampa_150`, with 29 checks
passed each (runs 046), and their release sign-offs of the same build
**SIGNOFF PASS** with 30 each (runs 047). Each fix has a bench of its own with a fault test
(`make unit-datapath`, `make bench-bist-reset`, Clampa Verification Plan,
section 7.4), and CI runs them.

Releases 1.1 to 1.4 and 2.0, with the ECO, spare-cell and metal-change
scripts and patches that made releases 1.2 to 1.4, stay in the tree. They
are outside `make signoff` and CI and rebuild to their records at commit
c8dc473, before revision 2 changed the RTL (Clampa Release Notes, section
10).

**Neither product is signed off against its specification.** The
specification counts a design as signed off when one `make signoff` gives
SIGNOFF PASS at every level and the project's own scripts pass. Sign-off
passes, but the workload power check fails on two targets: idle power is
17.8% of full load against 15% and partial-load power 49.6% against 40% on
release 1.5, and 17.6% and 48.1% on release 2.1, whose partial-load window
also has nets unknown for 1.0% of its time, over the check's 1% (runs 046).
All three stand in `tb/pending` with their figures and causes, and both
products are handed off with them.

`make signoff` builds and signs off both products side by side from a clean
checkout and took 1 h 27 min on this machine's 15 cores (runs 046).

## Targets and results

The tables give each target of the Clampa Implementation Specification with
the measured figure and the run that made it (records in `runs/`). Both
come from the clean build of commit 7f7580b (runs 046).

### Release 1.5, 133 MHz

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 7.5 ns at slow_1p08V_125C | setup +0.640 ns, hold +0.125 ns (worst of both modes and three corners) | sign-off, runs 046 |
| Code port | 6.5 ns output delay of 15 ns | setup +5.038 ns at the slow corner, hold +0.373 ns at the fast one | sign-off timing, runs 046 |
| Size | about 32,000 instances | 30,698 synthesized cells as sign-off counts them, 6,899 registers; 44,473 placed cells with 913 spare cells | sign-off, `make part-spare-check`, runs 046 |
| Outline | die at most 4,765,000 um2 | 2,725.00 x 1,748.60 um, 4,764,935 um2 | sign-off goals, runs 046 |
| Core utilization | 53% | 59.2% on the final layout | `make measure-layout`, runs 046 |
| Sample throughput | 48 MS/s, none lost | 50.0 MS/s, 0 lost | sign-off bench, runs 046 |
| Loop latency | 8 clk cycles | 3 to 4 cycles on the final netlist | `make checks`, runs 046 |
| Static IR drop | 2% at 1.25 x full load | 0.118% (1.42 mV), worst of both rails | `make ir-map`, runs 046 |
| Idle power | 15% of full load | **17.8%** (1.900 of 10.646 mW), missed | `make checks`, runs 046 |
| Partial-load power | 40% of full load | **49.6%** (5.278 mW), missed | `make checks`, runs 046 |
| Clock gating | 90% of flops, two levels | 97.0% of flops behind a gate, 90.7% behind two or more | `make checks`, runs 046 |
| SRAM enables, BIST | only in access cycles; BIST passes on the final netlist | pass on all three workloads; all seven macros pass in 2,570 cycles, and a stuck-at cell in one macro's model is found | `make checks`, `make check-bist`, runs 046 |
| Scan | every flop, four balanced chains | 4 chains of 1,744 to 1,745 flops, 6,979 with the spare flops, shift passes | `make checks`, runs 046 |
| Port skew | `smp_clk` within 0.600 ns | 0.583 ns in the layout measure | `make measure-layout`, runs 046 |
| Coverage | 90% of lines and branches, with mutants | 98.9% of lines, 98.3% of branches; 27 of 30 and 18 of 20 mutants caught | sign-off, runs 046 |
| DRC, LVS | clean | no marker counted (738 Pad.fR markers inside the pad cells are noted, not counted); LVS 26 of 26 | sign-off, runs 046 |
| Signal layers | Metal1 to Metal5 | no signal or clock wire above Metal5 | `make measure-layout`, runs 046 |
| Equivalence | hand-off netlist equal to the RTL | final netlist equal to the RTL at all 6,899 registers, 15 outputs and 1,336 macro pins | `make equiv-final`, runs 046 |
| Clock tree | - | clk 2,250 cells, 1,008 gates, 13 levels, 2.02 to 2.90 ns at the slow corner | `make clock-tree-report`, runs 046 |
| Spare cells | every register within 200 um of a cluster | 49 clusters, 913 cells, worst register 189.5 um away, 20 spare flops in each chain | `make part-spare-check`, runs 046 |

### Release 2.1, 150 MHz grade

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 6.667 ns at slow_1p08V_125C | setup +0.263 ns, hold +0.113 ns (worst of both modes and three corners) | sign-off, runs 046 |
| Code port | 6.5 ns output delay of 13.334 ns | setup +3.384 ns at the slow corner, hold +0.310 ns at the fast one | sign-off timing, runs 046 |
| Size | about 32,000 instances | 30,926 synthesized cells as sign-off counts them, 6,927 registers; 44,301 placed cells with 981 spare cells | sign-off, `make grade-spare-check`, runs 046 |
| Outline | die at most 4,765,000 um2 | 2,725.00 x 1,748.60 um, the 133 MHz part's outline and pad ring | sign-off goals, runs 046 |
| Core utilization | 53% | 60.0% on the final layout | `make measure-layout`, runs 046 |
| Sample throughput | 48 MS/s, none lost | 50.0 MS/s, 0 lost | sign-off bench, runs 046 |
| Loop latency | 8 clk cycles (53.3 ns) | 3 to 4 cycles on the final netlist | `make checks`, runs 046 |
| Static IR drop | 2% at 1.25 x full load | 0.121% (1.45 mV), worst of both rails | `make ir-map`, runs 046 |
| Idle power | 15% of full load | **17.6%** (1.992 of 11.335 mW), missed | `make checks`, runs 046 |
| Partial-load power | 40% of full load | **48.1%** (5.454 mW), missed; nets unknown for **1.0%** of its window, over the check's 1% | `make checks`, runs 046 |
| Clock gating | 90% of flops, two levels | 97.0% of flops behind a gate, 90.7% behind two or more | `make checks`, runs 046 |
| SRAM enables, BIST | only in access cycles; BIST passes on the final netlist | pass on all three workloads; all seven macros pass in 2,570 cycles | `make checks`, `make check-bist`, runs 046 |
| Scan | every flop, four balanced chains | 4 chains of 1,751 to 1,752 flops, 7,007 with the spare flops, shift passes | `make checks`, runs 046 |
| Port skew | `smp_clk` within 0.600 ns | 0.505 ns in the layout measure | `make measure-layout`, runs 046 |
| Coverage | 90% of lines and branches, with mutants | 99.3% of lines, 98.6% of branches; 26 of 30 and 18 of 20 mutants caught | sign-off, runs 046 |
| DRC, LVS | clean | no marker counted; LVS 26 of 26 | sign-off, runs 046 |
| Equivalence | netlists equal to the RTL | final netlist equal to the grade's RTL at all 6,927 registers; the grade's RTL proved equal to release 1.5's | `make equiv-final`, `make grade-rtl-equiv`, runs 046 |
| Clock tree | - | clk 1,786 cells, 1,015 gates, 14 levels, 2.41 to 3.12 ns at the slow corner | `make clock-tree-report`, runs 046 |
| Spare cells | every register within 200 um of a cluster | 53 clusters, 981 cells, worst register 190.0 um away, 20 spare flops in each chain | `make grade-spare-check`, runs 046 |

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
| `eco/`, `spare/`, `metal/` | patches of releases 1.2, 1.3 and 1.4, which both products' sources apply, and release 1.4's gate-level patch of the spare cells |
| `grade/` | the grade's patches of the design description, the RTL (timing only) and the bench |
| `signoff/` | sign-off configurations of the releases and the grade (`clampa_133`, `clampa_150`), and the locked limits |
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
| `make signoff` | both products from an empty build folder, side by side: `signoff-133` and `signoff-150` |
| `make signoff-133` | release 1.5, from synthesis at 7.5 ns, with its spare checks, the whole sign-off of `clampa_133` and the project's checks on its final layout |
| `make signoff-150` | release 2.1, from synthesis at 6.667 ns, with its RTL proof, spare checks, the whole sign-off of `clampa_150` and the project's checks on its final layout |
| `make part-<target>`, `make grade-<target>` | a target of the flow or a check, run on release 1.5 or 2.1, such as `make part-place` or `make grade-gds` |
| `make unit-datapath`, `make bench-bist-reset` | the benches of revision 2's fixes, each with a `test-` target that undoes the fix |
| `make checks` | scan shift, reset, clock gating, SRAM enables, power and loop latency on a netlist |
| `make equiv-final` | the hand-off netlist against the RTL, every register, output and macro pin compared |

Build results go to `build/`. The hand-off views (the final GDS, LEF,
Liberty at three corners, netlist, SPEF, and the SDC of the func and shift
modes) are written to `build/clampa_133/handoff/` for release 1.5 and
`build/clampa_150/handoff/` for release 2.1. The targets of releases 1.1 to
1.4 (`signoff-metal`, `signoff-spare`, `signoff-eco`, `signoff-frozen`, the
census and their stages) run as recorded at commit c8dc473.
