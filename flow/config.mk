# PLATFORM
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_LIB := $(PLATFORM_DIR)/lib/NLDM
export PLATFORM_LEF := $(PLATFORM_DIR)/lef
export TECH_LEF     := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef
export SRAM_NAME    := fakeram_256x128
export SRAM_LEF     := $(PLATFORM_LEF)/$(SRAM_NAME).lef
export SRAM_LIB     := $(PLATFORM_LIB)/$(SRAM_NAME).lib

# The first threshold flavour gives the flops, ties and taps.
export VT_TAGS    ?= L R
export PRIMARY_VT := $(firstword $(VT_TAGS))
vt_lef             = $(PLATFORM_LEF)/asap7sc7p5t_28_$(1)_1x_220121a.lef
vt_lib             = $(if $(filter SL,$(1)),SLVT,$(1)VT)
export CELL_LEFS  := $(foreach vt,$(VT_TAGS),$(call vt_lef,$(vt)))

# Liberty at SS (0.63 V, 100 C) and FF. The combinational views ship gzipped and are unpacked under build.
export LIB_CACHE  := $(BUILD)/flow/lib
packed_libs        = AO_$(1)_$(2)_nldm_211120 INVBUF_$(1)_$(2)_nldm_220122 OA_$(1)_$(2)_nldm_211120 SIMPLE_$(1)_$(2)_nldm_211120
corner_libs        = $(foreach vt,$(VT_TAGS),\
                       $(foreach n,$(call packed_libs,$(call vt_lib,$(vt)),$(1)),$(LIB_CACHE)/asap7sc7p5t_$(n).lib) \
                       $(PLATFORM_LIB)/asap7sc7p5t_SEQ_$(call vt_lib,$(vt))_$(1)_nldm_220123.lib)
export SS_LIBS    := $(call corner_libs,SS)
export FF_LIBS    := $(call corner_libs,FF)
export SEQ_LIB    := $(PLATFORM_LIB)/asap7sc7p5t_SEQ_$(call vt_lib,$(PRIMARY_VT))_SS_nldm_220123.lib

# CELLS
# DFFHQx4 has no scan twin, and no scan flop has an asynchronous reset or a falling edge.
export DONT_USE    ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQN* DFFL* SDFL* DHL* DLL* ICG* SDF*
# Placement may size the scan flops and clock gates that synthesis was kept from.
export PLACE_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQN* DFFL* SDFL* DHL* DLL*
export TIE_HI      := TIEHIx1_ASAP7_75t_$(PRIMARY_VT) H
export TIE_LO      := TIELOx1_ASAP7_75t_$(PRIMARY_VT) L
export BUFFER_CELL := BUFx2_ASAP7_75t_$(PRIMARY_VT)
export INSBUF_CELL := $(BUFFER_CELL) A Y
export TAP_CELL    := TAPCELL_ASAP7_75t_$(PRIMARY_VT)
export SITE        := asap7sc7p5t
export ROW_HEIGHT  := 0.270
# Outlines and macro origins step by 0.432 um, a whole number of sites (0.054) and M5 tracks (0.048).
export X_GRID      := 0.432

# SYNTH
export CLOCK_PERIOD_PS ?= 888.9
export ABC_DRIVER      ?= $(BUFFER_CELL)
export ABC_LOAD_FF     ?= 3.898
# Delay mapping with area recovery and no ABC buffering: repair_design buffers against placed wires.
export ABC_SCRIPT      ?= +strash;dch;map,-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c
export UNITS           := lb_input_fifo lb_config lb_packer lb_read_engine lb_window lb_skid \
                          lb_barrel lb_bank lb_buffer_manager lb_clock_root
lb_port_BLACKBOXES     :=
caryatid_lb_BLACKBOXES := lb_port

# FLOORPLAN
# The outlines were sized at RTL freeze from 58% starting utilization and an aspect of 3.0 (the top
# 46% and 1.6) and are held there by the specification's die area limits.
lb_port_DIE_SIZE          ?= 122.904 42.660
# Left, bottom, right and top. The pin edges keep IO_KEEPOUT free of rows, so no cell sits under the pins.
lb_port_CORE_MARGIN       ?= 0.540 1.080 0.540 1.080
caryatid_lb_DIE_SIZE      ?= 564.192 353.430
caryatid_lb_CORE_MARGIN   ?= 1.080 1.080 1.080 1.080
# Pins on the long edges use a vertical layer, on the short edges a horizontal one.
lb_port_PIN_LAYER         ?= M5
lb_port_PIN_SIDE_LAYER    ?= M4
caryatid_lb_PIN_LAYER     ?= M5
caryatid_lb_PIN_SIDE_LAYER ?= M4
export PIN_DEPTH          ?= 0.240
export PIN_CORNER_INSET   ?= 1.0
export IO_KEEPOUT         ?= 1.08
# The partition's RTL, in the design's order
lb_port_RTL ?= $(filter rtl/lb_sync.sv rtl/lb_clock_gate.sv rtl/lb_clock_mux.sv rtl/lb_clock_buf.sv rtl/lb_input_fifo.sv \
                        rtl/lb_port_reset.sv rtl/lb_config.sv rtl/lb_packer.sv rtl/lb_read_engine.sv rtl/lb_window.sv \
                        rtl/lb_skid.sv rtl/lb_port.sv,$(RTL_FILES))
lb_port_ROUTE_LAYERS      ?= M2 M6
caryatid_lb_ROUTE_LAYERS  ?= M2 M7
# Layer of the supply pins: M6 straps of the partition, M9 straps of the top under the bumps.
lb_port_SUPPLY_LAYER      ?= M6
caryatid_lb_SUPPLY_LAYER  ?= M9
export TAP_DISTANCE       ?= 25
export MACRO_HALO         ?= 2.0

# Partition rows at the top: outer edge this far inside the die edge, plain channels at most this wide.
export PORT_EDGE_MARGIN     ?= 5.40
export PORT_CHANNEL_MAX     ?= 12.0
# SRAM rows: pin channel inside a mirrored pair, gap between pairs, gap between the two rows.
export SRAM_PIN_CHANNEL     ?= 12.0
export SRAM_PAIR_GAP        ?= 4.32
export SRAM_ROW_GAP         ?= 8.64
export CENTRAL_COLUMN_WIDTH ?= 100.0
# The clock root's cells are packed into a window of this size at the die centre.
lb_port_CLOCK_ROOT_CELLS     ?=
caryatid_lb_CLOCK_ROOT_CELLS ?= u_clock_root.*
export CLOCK_ROOT_REGION     ?= 24.0 16.0
# Top ports that are not a partition's own go to the middle channel of a partition row.
export TOP_NORTH_CENTER     ?= clk_isp clk_park core_clk_sel stat_core_park
export TOP_SOUTH_CENTER     ?= clk_scan test_mode scan_en rst_core_n scan_in[32] scan_in[33] scan_out[32] scan_out[33]
export CENTER_PIN_SPAN      ?= 8.0
# One third of the M7 tracks, in bands of this pitch, stay free for the SoC's buses.
lb_port_M7_RESERVE_PITCH     ?= 0
caryatid_lb_M7_RESERVE_PITCH ?= 6.144
export M7_RESERVE_SHARE      ?= 0.3333

# SCAN
export SCAN_ENABLE_PORT     ?= scan_en
lb_port_SCAN_EXCLUDE        ?=
caryatid_lb_SCAN_EXCLUDE    ?= u_clock_root.u_switch.*
# Chains by clock domain, named by the clock port or the cell that roots the domain.
lb_port_SCAN_CHAINS         ?= core:clk_core:3 pixel:u_pix_mux:1
caryatid_lb_SCAN_CHAINS     ?= core:u_clock_root.u_scan_mux:2
lb_port_SCAN_FIRST_BIT      ?= 0
caryatid_lb_SCAN_FIRST_BIT  ?= 32

# REGISTER PULL
# Pattern and fraction of the way from a register's data driver to its loads, after global placement
lb_port_REGISTER_PULL       ?=
caryatid_lb_REGISTER_PULL   ?= u_barrel.bank_valid* 0.0 u_barrel.bank_write* 0.0 u_barrel.bank_addr* 0.0 \
                               u_barrel.bank_wdata* 0.0 u_barrel.return_data* 0.85

# PDN
export PDN_RAIL_WIDTH  ?= 0.018
export PDN_M5_WIDTH    ?= 0.120
# The partition's rails carry its whole current to the M5 straps, so they are twice as dense there.
lb_port_PDN_M5_PITCH     ?= 2.7
caryatid_lb_PDN_M5_PITCH ?= 5.4
export PDN_M6_WIDTH    ?= 0.288
export PDN_M6_PITCH    ?= 5.4
export PDN_M7_WIDTH    ?= 0.544
export PDN_M7_PITCH    ?= 12.288
export PDN_M8_WIDTH    ?= 1.6
export PDN_M8_PITCH    ?= 25.0
export PDN_M9_WIDTH    ?= 1.6
export PDN_M9_PITCH    ?= 25.0
export BUMP_PITCH      ?= 50.0

# PLACE
# Range that the placed design's utilization must stay in, repair buffers included.
lb_port_UTILIZATION_RANGE     ?= 0.55 0.75
caryatid_lb_UTILIZATION_RANGE ?= 0.43 0.60
lb_port_PLACE_DENSITY     ?= 0.66
caryatid_lb_PLACE_DENSITY ?= 0.60
export SETUP_MARGIN_PS    ?= 0
# The top's crossings to the partitions lost about 100 ps from the placement's wire estimate to
# global route, while the tree stage's repair stopped at 0 ps. It now aims 60 ps above zero there,
# where resizing and buffering are cheapest.
export TOP_SETUP_MARGIN_PS ?= 60
# Detailed route lost another 5 to 20 ps on the crossings against global route (R19, R26).
export TOP_GROUTE_SETUP_MARGIN_PS ?= 20
# Extracted wires came out slower than the estimate; repair leaves this share of the slew and
# capacitance limits free. With 10% the top still had 67 pins over the limit after detailed route
# (R18), most on the barrel's select nets.
lb_port_REPAIR_SLEW_MARGIN_PCT     ?= 10
caryatid_lb_REPAIR_SLEW_MARGIN_PCT ?= 20
# Longest wire that repair leaves without a repeater. The top's bank return nets run up to 350 um
# from the central column to a partition: in R18 one took 399 ps and reached 1.2 ns of slew.
lb_port_REPAIR_MAX_WIRE_UM         ?=
caryatid_lb_REPAIR_MAX_WIRE_UM     ?= 150
# Setup repair keeps the repeaters of design repair (1) or may remove buffers (0).
lb_port_REPAIR_KEEP_BUFFERS        ?= 0
caryatid_lb_REPAIR_KEEP_BUFFERS    ?= 1
export HOLD_MARGIN_PS     ?= 0
export REPORT_PATHS       ?= 5

# CTS
# Strong buffers from the primary flavour; the tree is sized for wires on M5.
export CTS_BUFFERS          ?= BUFx12_ASAP7_75t_$(PRIMARY_VT)
export CTS_ROOT_BUFFER      ?= BUFx24_ASAP7_75t_$(PRIMARY_VT)
export CTS_WIRE_LAYER       ?= M5
export CTS_CLUSTER_SIZE     ?= 24
export CTS_CLUSTER_DIAMETER ?= 40
# Flat timing reads hold inside a partition 4 to 6 ps worse than the partition alone, so the
# partition keeps that much more than the 8 ps that left 3.5 ps at FF in its own sign-off.
export CTS_HOLD_MARGIN_PS   ?= 16
export CTS_CLOCK_GATE       ?= ICGx3_ASAP7_75t_$(PRIMARY_VT)
export CTS_CLOCK_PORTS      ?= clk_core clk_pix clk_scan
export CTS_CORE_CLOCK       ?= clk_isp
export WINDOW_CLOCK_CELL    ?= u_win_clk.u_buf
export SIGNAL_LAYERS        ?= M2-M6
export CLOCK_LAYERS         ?= M4-M6

# VIEWS
# The top drives each partition clock pin from a buffer beside it; each corner's views take the slew
# that R20's finals give there (19.3 to 19.7 ps at SS, 11.5 to 12.0 at FF, 14.1 to 14.5 at TT).
export VIEW_CLOCK_SLEW_PS_ss ?= 20
export VIEW_CLOCK_SLEW_PS_ff ?= 12
export VIEW_CLOCK_SLEW_PS_tt ?= 14
# Slews of the data pins at which the views' setup and hold tables are measured
export VIEW_DATA_SLEWS_PS    ?= 5 20 50 120

# ROUTE
export ROUTE_LAYER_ADJUSTMENT ?= 0.25
export ROUTE_ITERATIONS       ?= 64
export ROUTE_MIN_SETUP_PS     ?= -20

# FINISH
export FILL_CELLS ?= $(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export STREAM_GDS ?= $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export KLAYOUT_TECH ?= $(PLATFORM_DIR)/KLayout/asap7.lyt

# VIEWS
export TT_LIBS ?= $(call corner_libs,TT)
export RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules

# TOP CLOCK TREE
# The core tree starts at the scan mux output at the die centre.
export CORE_CLOCK_ROOT            ?= u_clock_root.u_scan_mux.u_ao/Y
export TOP_CTS_BUFFERS            ?= BUFx12_ASAP7_75t_$(PRIMARY_VT)
export TOP_CTS_ROOT_BUFFER        ?= BUFx24_ASAP7_75t_$(PRIMARY_VT)
export TOP_CTS_CLUSTER_SIZE       ?= 24
export TOP_CTS_CLUSTER_DIAMETER   ?= 40
export TOP_CTS_MAX_DELAY_BUFFERS  ?= 12
export TOP_PIN_BALANCE_PS         ?= 12
export TOP_DELAY_BUFFER_PS        ?= 26
# Leaves later than this share of the leaves get branches of their own; the rest are evened to it.
export TOP_LEAF_TARGET_QUANTILE   ?= 0.8
# Registers clocked early by useful skew for cycle 4, and by how much. The offset stays inside the
# skew window, with the partitions' own spread.
export TOP_EARLY_REGISTERS        ?= u_barrel.return_data* u_barrel.return_slot*
export TOP_EARLY_PS               ?= 25
# SRAM clock pins run this far ahead of the registers' mean.
export SRAM_CLOCK_OFFSET_PS       ?= 50
# Registers clocked with the SRAMs, none since the skew window counts every register
export SRAM_CLOCK_REGISTERS       ?=
# Register groups of the tree report, and the estimated skew over all registers that the tree
# stage accepts, 15 ps inside the specification's 100 ps for the change on extraction
export TOP_CLOCK_GROUPS           ?= select u_bank*.read_select* return {u_barrel.return_data* u_barrel.return_slot*} \
                                     request u_barrel.bank_* slot u_barrel.request_slot* manager u_bm.*
export TOP_SKEW_TARGET_PS         ?= 85
# The partition's core clock pin
export PORT_CLOCK_PIN             ?= clk_core
export TOP_REPEATER_UM            ?= 60
export TOP_PORT_REPEATER_UM       ?= 100
export TOP_SIGNAL_LAYERS          ?= M2-M7
export TOP_CLOCK_LAYERS           ?= M4-M7
export TOP_HOLD_MARGIN_PS         ?= 8
export TOP_HOLD_BUFFER_PERCENT    ?= 10
# The partition's routed timing views and clock reports, one session a corner.
export PORT_VIEWS                 ?= $(BUILD)/lb_port/views
export TOP_MACRO_LIBS_SS           = $(SRAM_LIB) $(PORT_VIEWS)/lb_port_ss.lib
export TOP_MACRO_LIBS_FF           = $(SRAM_LIB) $(PORT_VIEWS)/lb_port_ff.lib

# TOP ROUTE
# M7 keeps the reservation blockages of the floorplan, so it needs no adjustment of its own. Usage is
# about 12%, and the overflow of R6 lay in single gcells by the SRAM pins and the column edges, so a
# light adjustment leaves those tracks to the detailed router.
export TOP_ROUTE_LAYER_ADJUSTMENT ?= 0.15
# The first route only gives repair its parasitics; the route after repair is the one kept.
export TOP_ROUTE_FIRST_ITERATIONS ?= 3
# In R11 fifteen passes after repair cut the overflow from 113 to 75 gcells, but setup came out at
# -252 ps against -84 ps before repair, so the second pass is kept as short as the first. Ten passes
# again cost cycle 4 62 ps of detours (R31).
export TOP_ROUTE_CONGESTION_ITERATIONS ?= 3
# Three passes left 31 gcells of one M4 row in the barrel one track over (R31). M4 keeps 12% of its
# tracks back instead of 15%, as the router advises (GRT-0704).
export TOP_ROUTE_M4_ADJUSTMENT ?= 0.12
export TOP_ROUTE_ITERATIONS       ?= 64
export TOP_ROUTE_THREADS          ?= 12

# TOP ECO
export TOP_ECO_THREADS            ?= 8
# R12's worst setup path read 37 ps worse extracted than at global route.
export TOP_ECO_SETUP_MARGIN_PS    ?= 10
# Hold kept at the window-ready inputs where their hold buffer is taken out for setup; sign-off's SDC
# adds 10 ps of hold uncertainty on the core clock on top.
export TOP_READY_HOLD_MARGIN_PS   ?= 4
# Sign-off limits register clock-pin slew to 60 ps at TT. On R26's leaves SS read 1.08 to 1.22 times TT,
# so a leaf over 50 ps at SS is split.
export TOP_CLOCK_LEAF_SLEW_PS     ?= 50

# LEVEL SETTINGS PASSED TO EVERY STAGE
LEVEL_SETTINGS := BLACKBOXES DIE_SIZE CORE_MARGIN PIN_LAYER PIN_SIDE_LAYER ROUTE_LAYERS \
                  M7_RESERVE_PITCH SCAN_EXCLUDE SCAN_CHAINS SCAN_FIRST_BIT PLACE_DENSITY UTILIZATION_RANGE \
                  PDN_M5_PITCH CLOCK_ROOT_CELLS SUPPLY_LAYER REGISTER_PULL REPAIR_SLEW_MARGIN_PCT REPAIR_MAX_WIRE_UM REPAIR_KEEP_BUFFERS
