# ============================================================================
# clampa_150_func.sdc : functional mode constraints, 150 MHz grade
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk      -period 6.667 [get_ports clk]
create_clock -name smp_clk  -period  20.0 [get_ports smp_clk]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

# Code port clock
# code_clk is defined on the buffer after the divider flop and the test mux,
# since a clock on the divider's own output stops the tree builder. That net
# also clocks the twelve code output registers and drives the code_clk pad.
set code_clock_pin [get_pins u_core.u_code_clock_buffer.u_cell/X]
create_generated_clock -name code_clk -source [get_ports clk] -divide_by 2 $code_clock_pin

# The forwarded clock at the code_clk pin, which the code outputs are timed against
create_generated_clock -name code_clk_port -source $code_clock_pin -master_clock code_clk \
    -combinational [get_ports code_clk]

# Uncertainty
set_clock_uncertainty -setup 0.200 [get_clocks clk]
set_clock_uncertainty -setup 0.400 [get_clocks {code_clk code_clk_port}]
set_clock_uncertainty -setup 0.600 [get_clocks smp_clk]
set_clock_uncertainty -setup 3.000 [get_clocks spi_sclk]
set_clock_uncertainty -hold  0.050 [all_clocks]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Application values of the test pins. test_mode = 0 selects the functional
# clocks at the three test clock muxes and keeps the reset synchronizers in
# the path, and scan_en = 0 turns off the scan muxes and clock-gate test enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Board and variation
# ============================================================================

# 3.3 V board edges, and a receiver pin with its trace on every output
set_input_transition 1.0 [all_inputs]
set_load             8.0 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Sample bus
# ============================================================================

# One byte on each edge of smp_clk, timed at the pins
set sample_data [get_ports {smp_data[*]}]
set_input_delay -clock smp_clk             -max 4.5           $sample_data
set_input_delay -clock smp_clk             -min 1.0           $sample_data
set_input_delay -clock smp_clk -clock_fall -max 4.5 -add_delay $sample_data
set_input_delay -clock smp_clk -clock_fall -min 1.0 -add_delay $sample_data

# ============================================================================
# Code port
# ============================================================================

set code_outputs [get_ports {code_valid code_channel[*] code_value[*]}]
set_output_delay -clock code_clk_port -max 6.5 $code_outputs
set_output_delay -clock code_clk_port -min 0.0 $code_outputs

# ============================================================================
# SPI
# ============================================================================

# Mode 0: the MCU launches on the falling edge of spi_sclk and samples on the
# rising edge, and spi_miso is launched by a falling-edge flop
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay  -clock spi_sclk -clock_fall -max 20.0 $spi_inputs
set_input_delay  -clock spi_sclk -clock_fall -min  0.0 $spi_inputs
set_output_delay -clock spi_sclk             -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk             -min  0.0 [get_ports spi_miso]

# ============================================================================
# Reset, interrupt and test pins
# ============================================================================

# rst_n and irq are asynchronous to every clock. Each is held to one core
# period without clock latency, and its hold check is cut, because the reset
# is released through the reset synchronizers and irq is a level.
set_max_delay 6.667 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold                    -from [get_ports rst_n]
set_max_delay 6.667 -ignore_clock_latency -to   [get_ports irq]
set_false_path -hold                    -to   [get_ports irq]

# The scan inputs carry no function in this mode, where scan_en = 0
# deselects every scan input, and the tester holds them still. They are
# timed as inputs on clk with the quarter of the period that shift mode
# gives them, so that each chain head keeps a setup and a hold check. Heads in
# the smp_clk and spi_sclk domains fall under the crossing bounds below.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay -clock clk -max 1.667 $scan_inputs
set_input_delay -clock clk -min 0.0   $scan_inputs

# The scan outputs are bounded like asynchronous pins, to the scan budget of
# 10 ns, because no register in this mode is timed against them
set scan_outputs [get_ports {scan_out[*]}]
set_max_delay 10.0 -ignore_clock_latency -to $scan_outputs
set_false_path -hold                     -to $scan_outputs

# ============================================================================
# Crossings
# ============================================================================

# clk, smp_clk and spi_sclk are asynchronous. Every path between them is a
# Gray pointer or count into a two-flop synchronizer, a handshake toggle into
# one, or data that stays still while its pointer or toggle crosses. Each is
# held to one core period without clock latency, and its hold check is cut.
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks smp_clk]  -to [get_clocks clk]
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks smp_clk]
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks spi_sclk]
set_false_path -hold                    -from [get_clocks smp_clk]  -to [get_clocks clk]
set_false_path -hold                    -from [get_clocks clk]      -to [get_clocks smp_clk]
set_false_path -hold                    -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold                    -from [get_clocks clk]      -to [get_clocks spi_sclk]

# spi_cs_n also reaches the arming synchronizer in the clk domain. The timer
# counts the 20 ns input delay into the bound, so the bound is one core period
# past the input delay.
set_max_delay 26.667 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk]

# armed rises only while spi_cs_n is high, which holds spi_miso_oe low, and
# falls only with the core reset, so no change of it reaches the spi_miso pin.
set_false_path -from [get_clocks clk] -to [get_ports spi_miso]
