# ============================================================================
# config.mk : ORFS settings of the umq_part partition
# ============================================================================
UMQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
UMQ_FLOW := $(UMQ_ROOT)/flow

export DESIGN_NAME     = umq_part
export DESIGN_NICKNAME = umq_part
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
export ASAP7_USE_VT = LVT RVT SLVT
SRAM_MASTERS        = fakeram_256x64 fakeram7_256x34 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Synthesis maps at the slow corner. The SRAMs have one typical view, which
# serves both corners.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export VERILOG_FILES = $(addprefix $(UMQ_ROOT)/rtl/,umq_pkg.sv umq_clock_gate.sv umq_sram.sv) \
  $(wildcard $(UMQ_ROOT)/rtl/umq_part_*.sv) $(UMQ_ROOT)/rtl/umq_part.sv
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(UMQ_FLOW)/scripts/synth.tcl
export SDC_FILE               = $(UMQ_FLOW)/umq_part/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250
export ADDER_MAP_FILE         =

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Cells after the scan swap, taps and SRAMs fill at most 54% of the core,
# kept at the width to height ratio of the first plan (1.14): 9,359 um2 in
# the floorplan of the frozen RTL over a core of 140.616 x 123.66 um. The
# die is on the 0.054 um track pitch and the 0.27 um row height.
export DIE_AREA  = 0 0 142.776 125.82
export CORE_AREA = 1.08 1.08 141.696 124.74

export MACRO_PLACEMENT_TCL = $(UMQ_FLOW)/umq_part/macro_place.tcl
# No rows within 2 um of an SRAM, which keeps cells off its pins and edges.
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export IO_CONSTRAINTS      = $(UMQ_FLOW)/umq_part/pins.tcl
export PDN_TCL             = $(UMQ_FLOW)/umq_part/pdn.tcl
export POST_FLOORPLAN_TCL  = $(UMQ_FLOW)/scripts/scan_swap.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(UMQ_FLOW)/scripts/scan_stitch.tcl
export PLACE_PINS_ARGS               = -min_distance 2 -min_distance_in_tracks
export PLACE_DENSITY                 = 0.60
export PRE_DETAIL_PLACE_TCL          = $(UMQ_FLOW)/umq_part/detail_place.tcl

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
export TNS_END_PERCENT    = 100
export HOLD_SLACK_MARGIN  = 15

# Repair aims 20 ps and a fifth of the slew and capacitance limits short of
# them. The pin channels hold no cells since run P9, so the SRAM read nets
# no longer detour and lose the 62 ps of run P6 after global route. At an
# aim of 40 ps the frozen RTL's repair after the tree ran an hour and
# stopped at +29.7 ps (run R7).
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN        = 20
export CAP_MARGIN         = 20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Timing repair waits for POST_CTS_TCL, which reads the flow SDC again so
# that the port delays follow the built tree. The tree is built of SLVT
# BUFx12f only: at SS its mean register arrival is 282 ps against 325 ps in
# LVT, for about 700 SLVT cells.
export UMQ_SDC_FILE           = $(UMQ_FLOW)/umq_part/flow.sdc
export PRE_CTS_TCL            = $(UMQ_FLOW)/scripts/pre_cts.tcl
export POST_CTS_TCL           = $(UMQ_FLOW)/scripts/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(UMQ_FLOW)/umq_part/global_route.tcl

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------
export POST_FINAL_REPORT_TCL = $(UMQ_FLOW)/scripts/final_corners.tcl
