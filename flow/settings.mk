# ============================================================================
# settings.mk : layout settings of the chip, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

export DESIGN_NAME        = clampa
export PLATFORM           = ihp-sg13g2

# Empty keeps the RTL's own filter length
export FILTER_TAPS       ?=

KIT_REF                   = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_FLOW                  = $(FLOW_HOME)/platforms/ihp-sg13g2
export PLATFORM_RC        = $(KIT_FLOW)/setRC.tcl

export TECH_LEF           = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF             = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export IO_LEF             = $(KIT_REF)/sg13g2_io/lef/sg13g2_io.lef
export BONDPAD_LEF        = $(KIT_FLOW)/lef/bondpad_70x70.lef
export MACRO_LEFS         = $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
                            $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Slow corner, which every stage up to placement times at
export SC_LIB_SLOW        = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export IO_LIB_SLOW        = $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export MACRO_LIBS_SLOW    = $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                            $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# Fast corner, which hold repair reads from the clock tree on
export SC_LIB_FAST        = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export IO_LIB_FAST        = $(KIT_REF)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export MACRO_LIBS_FAST    = $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
                            $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib

# Typical corner, for the hand-off views
export SC_LIB_TYP         = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export IO_LIB_TYP         = $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export MACRO_LIBS_TYP     = $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
                            $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Pads are never logic. Only the one flop that has a scan twin is used, and
# every clock gate is the kind with a test enable.
export DONT_USE_CELLS     = sg13g2_IOPad* sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 \
                            sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlhq_1 \
                            sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
export CLOCK_GATE_CELL    = sg13g2_slgcp_1
export TIEHI_CELL_PORT    = sg13g2_tiehi L_HI
export TIELO_CELL_PORT    = sg13g2_tielo L_LO
export PAD_PATTERN        = u_pad_*
export RESET_PORT         = rst_n
export TEST_MODE_PORT     = test_mode
export CORE_CLOCK         = clk
export CORE_CLOCK_PERIOD  = 7.5
export BUFFER_CELLS       = sg13g2_buf_* sg13g2_dlygate*
export TIE_CELLS          = sg13g2_tiehi sg13g2_tielo

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PLACE_SITE         = CoreSite
export CORE_UTILIZATION   = 53

# Rows of the core as frozen with the RTL (2,024.16 x 1,047.06 um, runs 014).
# Empty sizes the core from CORE_UTILIZATION.
export CORE_ROWS          = 277

# Die edge to core: seal ring, bond pad, I/O cell and a gap for the core ring
export IO_SEALRING_OFFSET = 70
export IO_BONDPAD_NAME    = bondpad_70x70
export IO_BONDPAD_SIZE    = 70
export IO_LENGTH          = 180
export IO_CORE_GAP        = 30
export IO_CORNER_CELL     = sg13g2_Corner
export IO_SUPPLY_FILLER   = sg13g2_Filler200
export IO_FILLER_CELLS    = sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
                            sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200

# Pad order, west to east or south to north
export IO_SOUTH_PADS      = u_pad_iovdd_south0 u_pad_iovss_south0 \
                            u_pad_smp_data7 u_pad_smp_data6 u_pad_smp_data5 u_pad_smp_data4 \
                            u_pad_smp_clk \
                            u_pad_smp_data3 u_pad_smp_data2 u_pad_smp_data1 u_pad_smp_data0 \
                            u_pad_iovss_south1 u_pad_iovdd_south1 \
                            u_pad_code_channel2 u_pad_code_channel1 u_pad_code_channel0 \
                            u_pad_code_valid u_pad_code_value7 u_pad_code_value6 \
                            u_pad_code_clk \
                            u_pad_code_value5 u_pad_code_value4 u_pad_code_value3 \
                            u_pad_code_value2 u_pad_code_value1 u_pad_code_value0
export IO_WEST_PADS       = u_pad_scan_en u_pad_test_mode u_pad_vdd_west0 u_pad_vss_west0 \
                            u_pad_clk u_pad_rst_n u_pad_irq u_pad_spi_miso u_pad_spi_mosi \
                            u_pad_spi_sclk u_pad_spi_cs_n
export IO_NORTH_PADS      = u_pad_vdd_north0 u_pad_vss_north0 u_pad_iovdd_north0 \
                            u_pad_vdd_north1 u_pad_vss_north1 u_pad_iovss_north0 \
                            u_pad_vdd_north2 u_pad_vss_north2 u_pad_iovdd_north1 \
                            u_pad_iovss_north1
export IO_EAST_PADS       = u_pad_scan_in0 u_pad_scan_in1 u_pad_scan_in2 u_pad_scan_in3 \
                            u_pad_vdd_east0 u_pad_vss_east0 \
                            u_pad_scan_out0 u_pad_scan_out1 u_pad_scan_out2 u_pad_scan_out3

# Macro rows, west to east. Row 1 is flush with the north core edge, and
# row 2 is mirrored so that both rows face their pins into the channel.
export MACRO_MASTERS      = RM_IHPSG13_1P_*
export MACRO_ROW1         = *response_buffer0* *slot_table* *response_buffer1*
export MACRO_ROW2         = *capture_ring0* *capture_ring1* *capture_ring2* *capture_ring3*
export MACRO_ROW1_ORIENT  = R0
export MACRO_ROW2_ORIENT  = MX
export MACRO_ROW1_GAP     = 40
export MACRO_ROW2_GAP     = 60
export MACRO_CHANNEL      = 200
export MACRO_HALO         = 10

# Routing layers and tracks
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5
export TRACK_LAYERS       = Metal1 Metal2 Metal3 Metal4 Metal5
export TRACK_PITCH_X      = 0.48
export TRACK_PITCH_Y      = 0.42

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# TopMetal2 wider than 5 um needs 5 um beside a long neighbour, so the ring
# keeps exactly that between VDD and VSS
export PDN_RING_WIDTH     = 10.0
export PDN_RING_SPACING   = 5.0
export PDN_RING_OFFSET    = 2.5
export PDN_PAD_MARGIN     = 5.0
export PDN_FINGER_WIDTH   = 25.0
export PDN_FINGER_SLOT    = 5.0
export PDN_RAIL_WIDTH     = 0.44
export PDN_TM1_WIDTH      = 4.0
export PDN_TM1_PITCH      = 75.6
export PDN_TM1_OFFSET     = 18.9
export PDN_TM2_WIDTH      = 8.0
export PDN_TM2_PITCH      = 75.6
export PDN_TM2_OFFSET     = 18.9
export PDN_MACRO_WIDTH    = 2.0
export PDN_MACRO_PITCH    = 20.0
export PDN_MACRO_OFFSET   = 5.0

# ----------------------------------------------------------------------------
# Scan and placement
# ----------------------------------------------------------------------------

export SCAN_FLOP_CELL     = sg13g2_sdfrbpq_1
export SCAN_SWAP_CELLS    = sg13g2_dfrbpq_1
export SCAN_CHAINS        = 4
export SCAN_ENABLE_PORT   = scan_en
export SCAN_OUT_PORT      = scan_out
export SCAN_ENABLE_PAD    = u_pad_scan_en
export SCAN_IN_PADS       = u_pad_scan_in0 u_pad_scan_in1 u_pad_scan_in2 u_pad_scan_in3
export SCAN_OUT_PADS      = u_pad_scan_out0 u_pad_scan_out1 u_pad_scan_out2 u_pad_scan_out3

export PLACE_DENSITY      = 0.60
export GPL_TIMING_DRIVEN  = 1

# Fences of the sample path on the south core edge, as west edge, east edge
# (um) and stripe count: capture and FIFO under the sample pads, tracker and
# code port by the code pads. The stripes are filled to about 58% by the
# units' named cells, and the free rows between them take their logic. The
# fences are off, because they cost 0.03 mW at idle and 0.13 ns of setup
# after the tree (runs 024).
export SAMPLE_FENCES      = 0
export SAMPLE_FENCE       = 470.40 1209.60 5
export CODE_FENCE         = 1320.00 2001.60 3
export FENCE_STRIPE_ROWS  = 4
export FENCE_CHANNEL_ROWS = 2

# Gates that stand where clk enters the core, from the core's edge inwards.
# The core gate is left to the placer: beside the pad it lengthened every
# gated branch by the way to the core's centre, and the tree builder then
# drove the deeper branches with three times as many buf_16 cells (runs 025).
export ROOT_CLOCK_GATES   = u_core.u_test_clock_gate.u_cell
export ROOT_GATE_INSET_SITES = 10

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------

# Leaf clusters are bounded by the fanout limit and the slew aim, not by
# their span: a buf_8 drives eight clock pins across 300 um within the aim.
# No distance between tree buffers is set, because the builder otherwise
# strings repeaters along every long branch and balances the rest against it.
export CTS_BUF_CELLS      = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUF       = sg13g2_buf_16
export CTS_CLUSTER_SIZE   = 8
export CTS_CLUSTER_DIAMETER = 300

# Sign-off's slow RC corner read a long path into an SRAM address 0.43 ns
# worse than the routed repair did, so setup is repaired to a margin before
# routing while the tree leaves room for it. Hold into the SRAMs needs a
# tenth of a nanosecond in hand.
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN  = 0.1

# Percent of each capacitance and slew limit kept in hand by the repairs
# after the tree. The slew margin holds data edges under 0.75 ns, because a
# path with slower edges read 0.44 ns worse at sign-off than at the router.
export CAP_MARGIN         = 15
export SLEW_MARGIN        = 70

# The routed repair times on nominal extraction, and sign-off on its slow
# RC corner with derates, so setup is repaired to a margin
export ECO_SETUP_MARGIN   = 0.1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Share of each layer's tracks that global routing leaves free. The gaps
# of macro row 2 take every vertical crossing of the row on Metal2 and
# Metal4, so those two keep nearly all their tracks.
export GRT_LAYER_ADJUSTMENTS = Metal2 0.05 Metal3 0.25 Metal4 0.0 Metal5 0.15
export GRT_CONGESTION_ITERATIONS = 50

export ANTENNA_DIODE_CELL   = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN = 10
export ANTENNA_ROUNDS       = 3

# Decap cells break Metal1 spacing, so rows get plain fill only
export FILL_CELLS         = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ----------------------------------------------------------------------------
# GDS and hand-off views
# ----------------------------------------------------------------------------

export LAYER_MAP          = $(KIT_FLOW)/sg13g2.map
export CELL_GDS_FILES     = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                            $(KIT_REF)/sg13g2_io/gds/sg13g2_io.gds \
                            $(KIT_FLOW)/gds/bondpad_70x70.gds \
                            $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
                            $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
export RCX_RULES          = $(KIT_FLOW)/rcx_patterns.rules
export HANDOFF_CORNERS    = slow typ fast

# Ports with a delay against a clock, whose registers sit at the clock's
# mean arrival
export TIMED_PORTS        = smp_data* code_valid code_channel* code_value* spi_cs_n spi_mosi \
                            spi_miso scan_in*

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

export CLOCK_PORTS        = clk smp_clk spi_sclk
