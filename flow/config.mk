# ----------------------------------------------------------------------------
# config.mk
# OpenROAD flow settings of the bvt block
# ----------------------------------------------------------------------------

BVT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export BVT_ROOT
export FLOW_DIR = $(BVT_ROOT)/flow

export DESIGN_NAME     = bvt
export DESIGN_NICKNAME = bvt
export PLATFORM        = ihp-sg13g2

export NUM_CORES       = 8

# ----------------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------------

RTL_PACKAGE = $(BVT_ROOT)/rtl/bvt_pkg.sv
export VERILOG_FILES ?= $(RTL_PACKAGE) \
                        $(filter-out $(RTL_PACKAGE),$(sort $(wildcard $(BVT_ROOT)/rtl/*.sv)))

export SDC_FILE      = $(BVT_ROOT)/constraints/bvt_func.sdc
# SDC_FILE is cleared after synthesis, and the clock tree hook reads it again
export BVT_SDC_FILE  = $(SDC_FILE)
# scan_en and test_mode stay free in the flow (see the constraints)
export FLOW_SCAN_FREE = 1

SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

# pad views stay out of a block
export LOAD_ADDITIONAL_FILES = 0

export CORNERS         = slow fast
export LIB_FILES       = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7407
export REMOVE_ABC_BUFFERS     = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The die is the outline fixed at RTL freeze. The core holds 400 rows and
# 4770 sites, about 20 um inside each die edge.
export DIE_AREA  = 0 0 2330 1552
export CORE_AREA = 20.16 18.9 2309.76 1530.9

export MAKE_TRACKS        = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL      = $(FLOW_DIR)/fastroute.tcl
# macros, keep-outs and pins; as a footprint it also keeps the stock pin placer out
export FOOTPRINT_TCL      = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export TAPCELL_TCL        = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL       = $(FLOW_DIR)/pdn_check.tcl

# the macro placer only sees fixed macros; its halo is kept at the back-edge value
export MACRO_PLACE_HALO = 1 1

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60

# Repair aims 30% under the 1.2 ns transition limit and 20% under the
# capacitance limits, because routed nets come out longer than estimated.
export SLEW_MARGIN            = 30
export CAP_MARGIN             = 20
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_report.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# Margins against sign-off. On the routed databases of runs 05 to 09,
# sign-off read setup 0.15 to 0.37 ns worse than the flow's own final
# report at the worst endpoint (run 04 agreed within 0.01 ns), and by a
# median of 0.17 ns over the endpoints within 1 ns of failing. Sign-off
# extracts the slow corner at maximum RC, the flow at nominal. Register
# hold differed by at most 0.043 ns. Both margins cover the largest
# difference.
export SETUP_SLACK_MARGIN     = 0.4
export HOLD_SLACK_MARGIN      = 0.05

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# Repairs after global and detailed routing run at one thread, so that a
# rebuild repeats the routing (one_thread.tcl). Before global routing the
# flow also places its own antenna diodes beside far-reached SRAM inputs and
# on long reset nets (pre_global_route.tcl, antenna_guard.tcl).
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/pre_global_route.tcl
# Global routing ends with a few gcells one track over at both ends of
# scatter bank 1's pin channel, where the supply stripes' via stacks take
# most of the horizontal tracks (18 of 1.6 million in run 20, which neither
# a layer adjustment nor the router's own release of clock rules moved).
# Detailed routing clears them, and sign-off judges its result.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# The stock repair after global routing reroutes the nets it changes
# incrementally, and that step refuses the overflow above (GRT-0232), so it
# is left out; the closure rounds repair on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1
# The stage's antenna repair reroutes its diodes incrementally and refuses
# the same overflow (GRT-0232), so it is left out; the repair after
# detailed routing and the closure rounds fix antennas on the routed nets.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export PRE_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/one_thread.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_route.tcl
