# ============================================================================
# flow.mk : ORFS stages of each level into $(BUILD_DIR)/<level>
# ============================================================================
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

# The platform overwrites DONT_USE_CELLS from its own config, so the list
# goes on the command line. DFFHQx4 has no scan twin.
ORFS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ----------------------------------------------------------------------------
# Stage rules of one level
# ----------------------------------------------------------------------------
# $(1) target prefix, $(2) design, then the inputs of each stage: $(3)
# synthesis, $(4) floorplan, $(5) placement, $(6) clock tree, $(7) global
# route, $(8) detailed route, $(9) final report and GDS, $(10) the repair
# of the routed database and $(11) its hold step. Each stage keeps
# a digest of its inputs' content, with the digest of the stage before it,
# and runs again only when that digest changes; a new date alone reruns
# nothing. BUILD_DIR moves every level's work folder.
BUILD_DIR ?= build

# Hold step of both levels' repair
ECO_HOLD = $(addprefix flow/scripts/,eco_hold.tcl eco_hold_apply.tcl)

# Digest of one stage: $(1) design, $(2) stage, $(3) the stage before it,
# $(4) its own inputs
define orfs_stage
$(BUILD_DIR)/$(1)/$(2).inputs: $(3) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(3) $(4) > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new
endef

define orfs_level
$(1)_ORFS = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$(CURDIR)/flow/$(2)/config.mk WORK_HOME=$$(abspath $(BUILD_DIR)/$(2)) \
  FLOW_HOME=$$(FLOW_HOME) NUM_CORES=$$(NUM_CORES) DONT_USE_CELLS='$$(ORFS_DONT_USE)'

$$(eval $$(call orfs_stage,$(2),synth,,$(3) flow/$(2)/config.mk))
$$(eval $$(call orfs_stage,$(2),floorplan,$(BUILD_DIR)/$(2)/synth.done,$(4)))
$$(eval $$(call orfs_stage,$(2),place,$(BUILD_DIR)/$(2)/floorplan.done,$(5)))
$$(eval $$(call orfs_stage,$(2),cts,$(BUILD_DIR)/$(2)/place.done,$(6)))
$$(eval $$(call orfs_stage,$(2),grt,$(BUILD_DIR)/$(2)/cts.done,$(7)))
$$(eval $$(call orfs_stage,$(2),route,$(BUILD_DIR)/$(2)/grt.done,$(8)))
$$(eval $$(call orfs_stage,$(2),eco,$(BUILD_DIR)/$(2)/route.done,$(10)))
$$(eval $$(call orfs_stage,$(2),hold,$(BUILD_DIR)/$(2)/eco.done,$(11)))
$$(eval $$(call orfs_stage,$(2),final,$(BUILD_DIR)/$(2)/hold.done,$(9)))

$(BUILD_DIR)/$(2)/synth.done: $(BUILD_DIR)/$(2)/synth.inputs
	$$($(1)_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $$< $$@

$(BUILD_DIR)/$(2)/floorplan.done: $(BUILD_DIR)/$(2)/floorplan.inputs
	$$($(1)_ORFS) do-floorplan
	cp $$< $$@

$(BUILD_DIR)/$(2)/place.done: $(BUILD_DIR)/$(2)/place.inputs
	$$($(1)_ORFS) do-place
	cp $$< $$@

$(BUILD_DIR)/$(2)/cts.done: $(BUILD_DIR)/$(2)/cts.inputs
	$$($(1)_ORFS) do-cts
	cp $$< $$@

$(BUILD_DIR)/$(2)/grt.done: $(BUILD_DIR)/$(2)/grt.inputs
	$$($(1)_ORFS) do-5_1_grt
	cp $$< $$@

$(BUILD_DIR)/$(2)/route.done: $(BUILD_DIR)/$(2)/route.inputs
	$$($(1)_ORFS) $$(ROUTE_SETTINGS_$(2)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $$< $$@

# The repair reads the router's database and writes 5_route.odb again. A
# level may add steps of its own that reroute (ECO_ROUND_<design>, scripts
# run in order, each logged as 5_6_<script>). The hold step times the
# repaired layout on its own parasitics and may reroute once more, so it
# is a stage of its own and a change to it keeps the round's reroute.
$(BUILD_DIR)/$(2)/eco.done: $(BUILD_DIR)/$(2)/eco.inputs
	$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply
	$$(foreach script,$$(ECO_ROUND_$(2)),$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/$$(script) RUN_LOG_NAME_STEM=5_6_$$(basename $$(notdir $$(script))) &&) true
	cp $$< $$@

$(BUILD_DIR)/$(2)/hold.done: $(BUILD_DIR)/$(2)/hold.inputs
	$$(foreach script,$(11),$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/$$(script) RUN_LOG_NAME_STEM=5_6_$$(basename $$(notdir $$(script))) &&) true
	cp $$< $$@

$(BUILD_DIR)/$(2)/final.done: $(BUILD_DIR)/$(2)/final.inputs
	$$($(1)_ORFS) do-finish do-gds
	cp $$< $$@

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-hold $(1)-final
$(1)-synth: $(BUILD_DIR)/$(2)/synth.done
$(1)-floorplan: $(BUILD_DIR)/$(2)/floorplan.done
$(1)-place: $(BUILD_DIR)/$(2)/place.done
$(1)-cts: $(BUILD_DIR)/$(2)/cts.done
$(1)-grt: $(BUILD_DIR)/$(2)/grt.done
$(1)-route: $(BUILD_DIR)/$(2)/route.done
$(1)-eco: $(BUILD_DIR)/$(2)/eco.done
$(1)-hold: $(BUILD_DIR)/$(2)/hold.done
$(1)-final: $(BUILD_DIR)/$(2)/final.done
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
PART_SYNTH_INPUTS = $(addprefix rtl/,umq_pkg.sv umq_clock_gate.sv umq_sram.sv umq_part.sv) \
  $(wildcard rtl/umq_part_*.sv) \
  constraints/umq_part_func.sdc flow/umq_part/flow.sdc \
  flow/scripts/synth.tcl flow/scripts/sync_reset_map.v
PART_FLOORPLAN_INPUTS = $(addprefix flow/umq_part/,macro_place.tcl pins.tcl pdn.tcl) \
  flow/scripts/scan_swap.tcl
PART_PLACE_INPUTS = flow/scripts/scan_stitch.tcl flow/umq_part/detail_place.tcl
PART_CTS_INPUTS = $(addprefix flow/scripts/,pre_cts.tcl post_cts.tcl gate_balance.tcl clock_report.tcl)
PART_GRT_INPUTS = flow/umq_part/global_route.tcl
include flow/umq_part/route.mk
PART_ROUTE_INPUTS = flow/umq_part/route.mk
PART_FINAL_INPUTS = $(addprefix flow/scripts/,final_corners.tcl clock_report.tcl)
ECO_ROUND_umq_part = flow/umq_part/eco_round.tcl
PART_ECO_INPUTS = flow/scripts/eco.tcl flow/scripts/eco_apply.tcl $(ECO_ROUND_umq_part)

$(eval $(call orfs_level,part,umq_part,$(PART_SYNTH_INPUTS),$(PART_FLOORPLAN_INPUTS),$(PART_PLACE_INPUTS),$(PART_CTS_INPUTS),$(PART_GRT_INPUTS),$(PART_ROUTE_INPUTS),$(PART_FINAL_INPUTS),$(PART_ECO_INPUTS),$(ECO_HOLD)))

# Floorplan and scan rules on the placed partition
.PHONY: part-check
part-check: $(BUILD_DIR)/umq_part/place.done
	FLOORPLAN_DB=$(BUILD_DIR)/umq_part/results/asap7/umq_part/base/2_floorplan.odb \
	  openroad -exit -no_splash -db $(BUILD_DIR)/umq_part/results/asap7/umq_part/base/3_place.odb \
	  scripts/check_floorplan.tcl
