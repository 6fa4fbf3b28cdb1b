# ============================================================================
# config.mk : ORFS settings of the umq top level
# ============================================================================
UMQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
UMQ_FLOW := $(UMQ_ROOT)/flow

export DESIGN_NAME     = umq
export DESIGN_NICKNAME = umq
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Partition views and libraries
# ----------------------------------------------------------------------------
# The partition's abstract and timing views are written from its own
# database by the top-views target of flow/umq.mk.
export UMQ_PART_VIEWS ?= $(UMQ_ROOT)/build/umq/views
UMQ_PART_GDS   ?= $(UMQ_ROOT)/build/umq_part/results/asap7/umq_part/base/6_final.gds

export ASAP7_USE_VT    = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(UMQ_PART_VIEWS)/umq_part.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(UMQ_PART_VIEWS)/umq_part_ss.lib
export ADDITIONAL_GDS  = $(wildcard $(UMQ_PART_GDS))

# Synthesis maps at the slow corner. The SRAM has one typical view, which
# serves both corners.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(UMQ_PART_VIEWS)/umq_part_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(UMQ_PART_VIEWS)/umq_part_ff.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# umq_part is a hardened block: its RTL stays out, and its Liberty view
# stands for it as a black box.
UMQ_PART_RTL          = $(wildcard $(UMQ_ROOT)/rtl/umq_part*.sv)
export VERILOG_FILES ?= $(UMQ_ROOT)/rtl/umq_pkg.sv \
  $(filter-out $(UMQ_ROOT)/rtl/umq_pkg.sv $(UMQ_PART_RTL),$(wildcard $(UMQ_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(UMQ_FLOW)/scripts/synth.tcl
export SDC_FILE               = $(UMQ_FLOW)/umq/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250
export ADDER_MAP_FILE         =
export CLOCK_GATE_MIN_FLOPS  ?= 4

# The result and miss data registers load on the stream readies, which
# arrive 625 and 680 ps into the cycle. They keep their enable muxes and run
# on the top's root-gated clock, because an inferred gate's clock arrives
# about 110 ps early and missed setup by 56 ps at global route.
export UMQ_UNGATED_FLOPS = u_egress.res_data* u_egress.res_config* u_egress.miss_data*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Two partitions stack with a 10 um channel between them, the die is 3:2,
# and the middle column takes the width that remains. Partitions sit on
# the core edge, 1.08 um inside the die.
UMQ_PART_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(UMQ_PART_VIEWS)/umq_part.lef 2>/dev/null)
UMQ_CHANNEL    = 10
UMQ_MARGIN     = 1.08
UMQ_DIE       := $(shell echo $(UMQ_PART_SIZE) | awk '{ \
                   h = 2 * $$2 + $(UMQ_CHANNEL) + 2 * $(UMQ_MARGIN); h = int(h / 0.27) * 0.27; \
                   w = 1.5 * h; w = int(w / 0.054 + 0.5) * 0.054; printf "%.3f %.3f", w, h }')
export DIE_AREA  = 0 0 $(UMQ_DIE)
export CORE_AREA = $(UMQ_MARGIN) $(UMQ_MARGIN) $(shell echo $(UMQ_DIE) | awk '{printf "%.3f %.3f", $$1 - $(UMQ_MARGIN), $$2 - $(UMQ_MARGIN)}')

export POST_FLOORPLAN_TCL  = $(UMQ_FLOW)/scripts/scan_swap.tcl
export IO_CONSTRAINTS      = $(UMQ_FLOW)/umq/pins.tcl
export MACRO_PLACEMENT_TCL = $(UMQ_FLOW)/umq/macro_place.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export POST_TAPCELL_TCL    = $(UMQ_FLOW)/umq/root_gates.tcl
export PDN_TCL             = $(UMQ_FLOW)/umq/pdn.tcl
export POST_PDN_TCL        = $(UMQ_FLOW)/umq/pdn_finish.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_TCL = $(UMQ_FLOW)/umq/global_place.tcl
export PLACE_DENSITY         = 0.60

# Every result and miss net crosses the east channel, so the resizer puts
# their repeaters near the channel's midpoint, where the three repeater
# rows fill over about 60 um. The legalizer may move a repeater up to
# 80 um along the rows, because its stock reach of 27 um left two of them
# without a site on the 144 um channel of the 54% outline (run T16).
export DETAIL_PLACEMENT_ARGS = -max_displacement {80 30}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
export TNS_END_PERCENT    = 100
export HOLD_SLACK_MARGIN  = 15

# The partition lost 62 ps of setup from global route to the extracted
# layout in run P6, and the root gate's enable had 9 ps at global route in
# run T6. Repair aims 20 ps and a fifth of the slew and capacitance limits
# short of them.
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN        = 20
export CAP_MARGIN         = 20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Repair after the tree waits for the port budgets, which the SDC can set
# only on the built tree. The flow drops SDC_FILE before that hook.
export UMQ_FLOW_SDC           = $(UMQ_FLOW)/umq/flow.sdc
export PRE_CTS_TCL            = $(UMQ_FLOW)/umq/pre_cts.tcl
export POST_CTS_TCL           = $(UMQ_FLOW)/umq/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL  = $(UMQ_FLOW)/umq/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(UMQ_FLOW)/umq/post_global_route.tcl

# ----------------------------------------------------------------------------
# Final report and GDS
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL  = $(UMQ_FLOW)/umq/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(UMQ_FLOW)/umq/post_final_report.tcl
