# ============================================================================
# clampa_setup.toml : sign-off set-up shared by every release and grade
# ============================================================================

# The layout is read from its DEF, which needs the pad views beside the cells
[platform]
lef     = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
           "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
           "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds     = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
           "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl",
           "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl"]

# ============================================================================
# Corners and macros
# ============================================================================

# The pad ring is timed by the kit's I/O library at each core corner
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ============================================================================
# Timing
# ============================================================================

# Scan pins in shift mode
[[timing.port]]
name      = ["scan_in"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]

[[timing.port]]
name      = ["scan_out"]
modes     = ["shift"]
output_ns = [0.0, 10.0]

# A receiver pin and its board trace
[[timing.port]]
name    = ["*"]
load_ff = 8000.0

# The output pads drive the board, whose load lies above their Liberty
# capacitance limits but inside their delay tables
[[timing.macro_pin]]
name   = ["u_pad_code_*.u_cell/pad", "u_pad_irq.u_cell/pad", "u_pad_spi_miso.u_cell/pad", "u_pad_scan_out*.u_cell/pad"]
reason = "each output pad drives an 8 pF board load, above its 2.1 pF limit and inside its tables"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is released through a two-flop reset synchronizer in each of the clk and smp_clk domains"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_sample_fifo.write_gray", "u_core.u_sample_fifo.read_gray"]
reason = "sample FIFO pointers, in Gray code, into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_sample_fifo.overflow_toggle", "u_core.u_sample_fifo.parity_toggle"]
reason = "overflow and parity error events, as toggles, into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_sample_fifo.g_storage*"]
reason = "FIFO words, read only behind the synchronized write pointer that covers them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi_slave.request_toggle", "u_core.u_spi_slave.response_toggle"]
reason = "SPI request and response toggles into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_slave.held_write", "u_core.u_spi_slave.held_address", "u_core.u_spi_slave.held_data", "u_core.u_spi_slave.response_data"]
reason = "fields held still from their toggle's change until the other side has taken them"

[[crossing]]
scheme = "synchroniser"
from   = ["spi_cs_n"]
reason = "spi_cs_n into the two-flop synchronizer that arms the SPI slave"

[[crossing]]
scheme = "static"
from   = ["u_core.u_spi_slave.armed"]
reason = "armed rises only while spi_cs_n is high, which holds the shift logic clear and spi_miso_oe low, and falls only with the core reset"

[[crossing]]
scheme = "other"
from   = ["u_core.u_core_reset_sync.stage2"]
to     = ["u_core.u_spi_slave.*"]
modes  = ["func"]
reason = "the core reset clears the SPI flops, and until the slave is armed after it they hold their reset values whatever spi_sclk does"

# ============================================================================
# Scan and power
# ============================================================================

# Synthesis joins these registers with others that equal them from reset on,
# which the register-by-register comparison with the RTL cannot follow. The
# equivalence check of the placed netlist against the RTL proves them.
[[retimed]]
registers = ["u_core.u_capture_writer.half_sync*", "u_core.u_capture_writer.write_first_sync"]
reason    = "joined with registers equal to them from reset on, proved by the flow's equivalence check"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

[power]
workload = "test=full_load"

# Two whole periods of the schedule, as the bench prints them for every
# workload; the configuration, the warm-up period, the full-rate stretch and
# the read-out lie outside, and the window stays under 50,000 core cycles
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"

# Each rail is fed where the first finger of the strap from a core supply
# pad meets the pad's bus, as the power grid stage reports them
sources.VDD = [
  ["TopMetal2", 2436.00, 796.66],   # u_pad_vdd_east0
  ["TopMetal2", 452.67, 1459.00],   # u_pad_vdd_north0
  ["TopMetal2", 1040.66, 1459.00],   # u_pad_vdd_north1
  ["TopMetal2", 1628.66, 1459.00],   # u_pad_vdd_north2
  ["TopMetal2", 289.00, 553.66],   # u_pad_vdd_west0
]
sources.VSS = [
  ["TopMetal2", 2416.00, 896.86],   # u_pad_vss_east0
  ["TopMetal1", 649.50, 1439.00],   # u_pad_vss_north0
  ["TopMetal1", 1225.85, 1439.00],   # u_pad_vss_north1
  ["TopMetal1", 1814.88, 1439.00],   # u_pad_vss_north2
  ["TopMetal2", 309.00, 651.97],   # u_pad_vss_west0
]
