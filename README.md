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
(@@RUN@@).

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
at placement (runs 042). @@SIGNOFF20@@

## Release 1.4, the 133 MHz part

Release 1.4 is release 1.3 with the parity-error interrupt fixed and a
`REVISION` register, made in metal and via masks alone (Clampa
Implementation Specification, section 10; Clampa Release Notes, section
3). A gate-level patch rewires 53 spare gates, adds, moves or resizes no
cell, and leaves every layer below Metal1 as it was. The release is the
clean build of commit 3f28184, whose whole sign-off of `clampa_metal` ends
**SIGNOFF PASS** with 30 checks passed (runs 039), and its release
sign-off **SIGNOFF PASS** with 31 (runs 040). @@SIGNOFF14@@

**Neither product is signed off against its specification.** The
specification counts a design as signed off when one `make signoff` gives
SIGNOFF PASS at every level and the project's own scripts pass. Sign-off
passes, but the workload power check fails on two targets: idle power is
18.3% of full load against 15% and partial-load power 49.9% against 40% on
release 1.4 (runs 039), and @@RATIOS20@@ on the grade (runs 043). Both stand
in `tb/pending` with their figures and causes, and both products are handed
off with them.

## Targets and results

The tables give each target of the Clampa Implementation Specification with
the measured figure and the run that made it (records in `runs/`). Release
1.4's figures come from the clean build of commit 3f28184 (runs 039 and
040), and the grade's from the clean build of commit @@COMMIT@@ (runs 043
and 044).

@@TABLES@@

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
