# Lugworm-CE on sky130hd, for OpenROAD-flow-scripts

export PROJECT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
BUILD ?= $(PROJECT)/build/lugworm

export DESIGN_NAME = lugworm
export DESIGN_NICKNAME = lugworm
export PLATFORM = sky130hd

# Netlist and constraints
# Synthesis runs ahead of the flow; the flow starts from its netlist.
export SYNTH_NETLIST_FILES = $(BUILD)/synth/synth.v
export SDC_FILE = $(PROJECT)/constraints/func.sdc

# Libraries
KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export SRAM_VIEWS = $(BUILD)/sram
SRAM = $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(SRAM).lef
# Each corner reads the SRAM's view of that corner.
export ADDITIONAL_LIBS = $(SRAM)_tt_025C_1v80.lib
export ADDITIONAL_GDS = $(SRAM).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM)_ss_100C_1v60.lib
export FAST_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM)_ff_n40C_1v95.lib

# Floorplan
# Core of 6,261 sites by 706 rows (2,880.06 x 1,920.32 um), 44% utilization at 3:2 for the planned size.
export DIE_AREA = 0 0 2900.30 1942.08
export CORE_AREA = 10.12 10.88 2890.18 1931.20
export MACRO_TABLE = $(PROJECT)/doc/floorplan_macros.csv
export FOOTPRINT_TCL = $(PROJECT)/flow/pin_order.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT)/flow/channels.tcl
export TAPCELL_TCL = $(PROJECT)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT)/flow/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# Synthesis to floorplan
# The flow times scan_en and test_mode free, so that shift paths get hold repair; each sign-off mode holds them.
export POST_SYNTH_TCL = $(PROJECT)/flow/synth_post.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scan_swap.tcl

# Placement
# Chains 0 to 6 hold the clk flops and chain 7 the pclk flops; the shift constraints budget them so.
export SCAN_CLOCK_CHAINS = clk 7 pclk 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/detail_place_post.tcl
export PLACE_DENSITY = 0.55
# The SRAM read data pins' one sink each, fixed beside the pin before global placement. A pin may carry 3.5 fF at the
# constraints' 0.75 ns slew at the slow corner, which leaves 1.81 fF of wire beside a buf_2 (1.69 fF, the larger of
# the two sinks). A routed layout's read data wires beside the macros carried 0.24 fF a micrometre (2.69 fF on
# 11.3 um), so the reach is 7 um.
export PRE_GLOBAL_PLACE_TCL = $(PROJECT)/flow/capture_place.tcl
export SRAM_READ_REACH = 7
export TNS_END_PERCENT = 100
export PRE_DETAIL_PLACE_TCL = $(PROJECT)/flow/tie_padding.tcl

# Clock tree
# Timing is repaired in POST_CTS_TCL, after the SRAM clock branch is hung and the constraints are read again.
export PRE_CTS_TCL = $(PROJECT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Left to choose, the tree builder took one buffer family on some placements, about 0.9 ns later than a tree of
# buffers and inverters, so it gets the four families.
export CTS_BUF_LIST = $(foreach cell,buf_2 buf_4 buf_6 buf_8 buf_12 buf_16 clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 \
    clkbuf_16 clkinv_1 clkinv_2 clkinv_4 clkinv_8 clkinv_16 inv_1 inv_2 inv_4 inv_6 inv_8 inv_12 inv_16,sky130_fd_sc_hd__$(cell))
# Delays that the SRAM clock step may put in front of each group of capture registers. A plus joins cells in
# series, from the tree's side. The step takes, for each group, the latest that keeps the registers inside the
# window of every macro that they read, at both corners. The pairs fill the steps between the single cells, which
# are up to 0.38 ns apart at the slow corner. The chains of three to five cells reach the late end of the window that
# the measured valid time leaves at ff (about 1.2 ns), since the measured read access takes most of the half cycle.
export SRAM_CAPTURE_DELAYS = none clkbuf_2 clkdlybuf4s15_2 clkdlybuf4s18_2 clkdlybuf4s25_2 clkdlybuf4s25_1 \
    clkdlybuf4s25_2+clkbuf_2 clkdlybuf4s25_2+clkdlybuf4s15_2 clkdlybuf4s50_2 clkdlybuf4s50_1 clkdlybuf4s50_2+clkbuf_2 \
    clkdlybuf4s50_2+clkdlybuf4s15_2 clkdlybuf4s50_2+clkdlybuf4s25_2 clkdlybuf4s50_2+clkdlybuf4s50_2 \
    clkdlybuf4s50_2+clkdlybuf4s50_2+clkdlybuf4s25_2 clkdlybuf4s50_2+clkdlybuf4s50_2+clkdlybuf4s50_2 \
    clkdlybuf4s50_2+clkdlybuf4s50_2+clkdlybuf4s50_2+clkdlybuf4s25_2 \
    clkdlybuf4s50_2+clkdlybuf4s50_2+clkdlybuf4s50_2+clkdlybuf4s50_2 \
    clkdlybuf4s50_2+clkdlybuf4s50_2+clkdlybuf4s50_2+clkdlybuf4s50_2+clkdlybuf4s25_2 \
    clkdlybuf4s50_2+clkdlybuf4s50_2+clkdlybuf4s50_2+clkdlybuf4s50_2+clkdlybuf4s50_2
# Least time by which each SRAM clock pin leads its capture registers, at both corners. The measured read access
# takes most of the half cycle, so the capture registers clock as late as the read window at ff allows (valid time
# 1.23 ns less hold and 0.05 ns), and the branches are hung to keep that lead.
export SRAM_PIN_LEAD = 0.9
# Room that the SRAM clock step leaves under the late end of each read window. On a routed trial the capture
# registers' lag at ff came out up to 0.4 ns over the step's estimate, so the step aims 0.4 ns inside the window,
# while its last check and sign-off keep review R28's 0.05 ns.
export SRAM_VALID_MARGIN = 0.4
# The constraints' early derate on the macro's delays, which sign-off applies to the valid time too (run M missed
# hold at ss by 0.10 ns on E's port 0 without it)
export SRAM_VALID_DERATE = 0.9
export CONSTRAINTS_SDC = $(PROJECT)/constraints/func.sdc
# The SRAM clock step, its last check and hold on the SRAM paths read each corner from a session that loads that
# corner alone, as sign-off does. Each flow corner is paired with the sign-off corner that its constraints are given.
export SESSION_CORNERS = slow ss_100C_1v60 fast ff_n40C_1v95
# Hold is repaired to 0.12 ns at the flow's estimate: at 0.1 sign-off read 0.088 ns on a shift register of the
# estimator between two gated branches, against release 1.1's 0.095 ns.
export HOLD_SLACK_MARGIN = 0.12
# Repair aims 0.6 ns inside the clock: with the gated branches balanced only coarsely by the tree builder, two
# layouts of the same gated netlist ended 1.28 and 0.38 ns from it at 0.05.
export SETUP_SLACK_MARGIN = 0.6

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/global_route_post.tcl

# Fill
# Decap cells take every free run of three sites or more once routing and the timing ECO are done, largest first,
# and plain fill the one- and two-site gaps. The decap cells draw only li1 and the met1 rails, which the routing
# (met1 and up, reaching cell pins by mcon) does not use outside the cells.
export FILL_CELLS = sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1

# Runs
export NUM_CORES ?= 8
