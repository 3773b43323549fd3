.. ============================================================================
.. 041_census.rst : release 1.4 layout timed at the grade's period
.. ============================================================================

==================================================
Run 041: census of release 1.4 at 6.667 ns
==================================================

Before any layout of the 150 MHz grade, the final layout of release 1.4
(the clean build of runs 039) was timed under the grade's constraints
(``constraints/clampa_150_func.sdc``, and ``constraints/clampa_shift.sdc``
for the shift mode) with sign-off's own extraction of that layout, in both
modes at the three corners, one corner a session (``make census``, on 2
threads, 4 s for the six sessions). The cells were timed with the flow
platform's copy of the kit's Liberty, which sign-off reads. Each failing
endpoint was then timed again with every clock ideal, and its worst path was
given the first cause that applies: I/O (a port at either end), macro access
(an SRAM pin at either end), clock-gate enable, clock skew (a miss that
passes with ideal clocks), wire length (a quarter or more of the data path
delay in wires) and logic depth.

The worst slacks are listed below. The shift mode keeps its periods and
equals release 1.4's figures.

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

Release 1.4's worst func setup of +0.603 ns, less 0.833 ns of period and
plus 0.025 ns of uncertainty, gives -0.205 ns, and the census reads
-0.207 ns. Eight endpoints fail, all in func mode at the slow corner. Their
counts by unit and cause are listed below.

================================  =================  =====
Unit of the endpoint              Cause              Count
================================  =================  =====
top-level inferred clock gates    clock-gate enable  2
``memory_access`` wrapper gates   clock-gate enable  2
core gate                         clock-gate enable  1
``spi_slave``                     logic depth        2
``spi_slave``                     clock skew         1
any                               wire length        0
any                               macro access       0
any                               I/O                0
================================  =================  =====

The worst twenty endpoints of func mode at the slow corner follow in short,
with slack, slack with ideal clocks, cause and cell stages.

.. code-block:: text

    1 -0.207 ideal +0.150 clock_gate 18  u_mbist -> top              clockgate$_20/GATE
    2 -0.204 ideal +0.150 clock_gate 18  u_mbist -> top              clockgate$_19/GATE
    3 -0.162 ideal -0.127 depth      17  u_spi_slave                 response_data[5]   <- host_address[0]
    4 -0.120 ideal +0.405 clock_gate 18  u_mbist -> u_memory_access  u_capture_ring3.u_clock_gate
    5 -0.075 ideal -0.041 depth      15  u_spi_slave                 response_data[3]   <- host_address[0]
    6 -0.033 ideal +0.458 clock_gate 17  u_mbist -> u_memory_access  u_capture_ring0.u_clock_gate
    7 -0.020 ideal +2.220 clock_gate 13  u_spi_slave -> u_core_gate  u_core_gate.u_cell <- host_address[9]
    8 -0.015 ideal +0.092 skew       16  u_spi_slave                 response_data[6]   <- host_address[0]
    9 +0.023 ideal +0.289 macro      17  u_mbist -> u_memory_access  u_capture_ring3.u_macro/A_MEN
   10 +0.035 ideal +0.072 depth      21  u_spi_slave                 response_data[1]   <- host_address[1]
   11 +0.062 ideal +0.304 macro      16  u_mbist -> u_memory_access  u_capture_ring0.u_macro/A_MEN
   12 +0.080 ideal +0.127 depth      22  u_spi_slave                 response_data[4]   <- host_address[1]
   13 +0.081 ideal +0.588 clock_gate 18  u_mbist -> u_memory_access  u_response_buffer1.u_clock_gate
   14 +0.105 ideal +0.140 depth      16  u_spi_slave                 response_data[0]   <- host_address[0]
   15 +0.167 ideal +0.420 depth      19  u_window_stage -> u_frame_assembler  g_bus[7].frame_q[23]
   16 +0.195 ideal +0.447 macro      17  u_mbist -> u_memory_access  u_response_buffer1.u_macro/A_MEN
   17 +0.199 ideal +0.449 depth      19  u_window_stage -> u_frame_assembler  g_bus[7].frame_q[25]
   18 +0.217 ideal +0.450 depth      19  u_window_stage -> u_frame_assembler  g_bus[7].frame_q[22]
   19 +0.217 ideal +0.411 macro       1  u_memory_access             u_capture_ring1.read_data[22] <- A_DOUT
   20 +0.218 ideal +0.452 depth      19  u_window_stage -> u_frame_assembler  g_bus[7].frame_q[26]

All the clock-gate misses start at ``u_core.u_mbist.state[1]`` or at the SPI
host address. A clock gate's enable is checked at the gate's own clock pin,
which stands higher in the tree than the register that launches them. In
release 1.4's sign-off report the worst one's gate takes its clock 2.31 ns
after the clock pad and the BIST state register 2.69 ns after it, and the
gate's setup time of 0.26 ns comes on top. The SPI read path is deep: it decodes the host address and
multiplexes every register onto ``response_data``.

The plan named the chip-timing bus into the decoder's distance registers as
the third failing endpoint. With sign-off's libraries it passes at +0.259
ns. With the kit's own Liberty, which the flow's repairs read, the same
layout reads -0.405 ns with 18 failing endpoints, among them that path
(-0.046 ns, skew), two frame assembler paths from the window stage (skew)
and two SRAM enables (macro access). The flow therefore works against a
slower view than sign-off's, by about 0.2 ns on the worst path.

Decision. No endpoint fails for wire length, macro access or I/O, so the
floorplan, pad ring, macro places and power grid of release 1.1 are kept.
The clock-gate enables from the BIST state and the SPI read path are deep
logic that the RTL can shorten, and are candidates for the grade's timing
patch. Everything else is left to synthesis at 6.667 ns, placement and the
clock tree, which run 042 judges.
