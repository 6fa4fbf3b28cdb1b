# ============================================================================
# umq.mk : top level stages and partition views into build/umq
# ============================================================================
# Needs orfs_level from flow/flow.mk.
UMQ_PART_RESULTS ?= $(BUILD_DIR)/umq_part/results/asap7/umq_part/base
UMQ_PART_STAGE   ?= 6_final
UMQ_PART_VIEWS   ?= $(abspath $(BUILD_DIR))/umq/views
UMQ_PART_GDS     ?= $(abspath $(UMQ_PART_RESULTS))/6_final.gds
export UMQ_PART_VIEWS UMQ_PART_GDS

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# One openroad session per corner, because with several corners loaded
# every view gets the slow corner's clock-to-output.
UMQ_VIEW_CORNERS = ss tt ff
UMQ_VIEWS = $(UMQ_PART_VIEWS)/umq_part.lef \
  $(foreach corner,$(UMQ_VIEW_CORNERS),$(UMQ_PART_VIEWS)/umq_part_$(corner).lib $(UMQ_PART_VIEWS)/umq_part_$(corner).clock)

# The final database is timed with the flow's own SPEF. Parasitics
# extracted in the view's session never reached the timer, which left
# the clock-to-output of run P8's views 116 ps early at SS on average.
UMQ_PART_SPEF = $(if $(filter 6_final,$(UMQ_PART_STAGE)),$(UMQ_PART_RESULTS)/6_final.spef)

$(UMQ_PART_VIEWS)/umq_part_%.lib: $(UMQ_PART_RESULTS)/$(UMQ_PART_STAGE).odb \
    constraints/umq_part_func.sdc flow/umq/write_views.tcl
	mkdir -p $(UMQ_PART_VIEWS)
	VIEW_CORNER=$* VIEW_DB=$< VIEW_DIR=$(UMQ_PART_VIEWS) VIEW_SPEF=$(UMQ_PART_SPEF) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/umq/write_views.tcl \
	  > $(UMQ_PART_VIEWS)/umq_part_$*.log 2>&1

$(UMQ_PART_VIEWS)/umq_part.lef: $(UMQ_PART_VIEWS)/umq_part_ss.lib

# Register clock arrivals, written beside each corner's view
$(UMQ_PART_VIEWS)/umq_part_%.clock: $(UMQ_PART_VIEWS)/umq_part_%.lib
	test -s $@

# A fast view with the slow corner's clock-to-output would hide hold misses
# at the top, so the corners must come out in order.
$(UMQ_PART_VIEWS)/views.check: $(UMQ_VIEWS)
	@for corner in $(UMQ_VIEW_CORNERS); do \
	  grep -h "^view $$corner: clock-to-output" $(UMQ_PART_VIEWS)/umq_part_$$corner.log; \
	done | tee $@.new
	@awk '{ least[$$2] = $$5 } END { exit !(least["ff:"] < least["tt:"] && least["tt:"] < least["ss:"]) }' $@.new
	mv $@.new $@

.PHONY: top-views
top-views: $(UMQ_PART_VIEWS)/views.check

# The views are brought up to date before the top's synthesis digests them,
# so that any top stage follows a changed partition.
$(BUILD_DIR)/umq/synth.inputs: $(UMQ_PART_VIEWS)/views.check

# ----------------------------------------------------------------------------
# Top stages
# ----------------------------------------------------------------------------
TOP_SYNTH_INPUTS = $(filter-out rtl/umq_part%,$(wildcard rtl/*.sv)) \
  constraints/umq_func.sdc flow/umq/flow.sdc \
  flow/scripts/synth.tcl flow/scripts/sync_reset_map.v $(UMQ_VIEWS)
TOP_FLOORPLAN_INPUTS = $(addprefix flow/umq/,macro_place.tcl pins.tcl root_gates.tcl pdn.tcl pdn_finish.tcl) \
  flow/scripts/scan_swap.tcl
TOP_PLACE_INPUTS = $(addprefix flow/umq/,global_place.tcl scan_stitch.tcl)
TOP_CTS_INPUTS = $(addprefix flow/umq/,pre_cts.tcl post_cts.tcl clock_report.tcl)
TOP_GRT_INPUTS = $(addprefix flow/umq/,pre_global_route.tcl post_global_route.tcl)
TOP_ROUTE_INPUTS =
TOP_FINAL_INPUTS = $(addprefix flow/umq/,pre_final_report.tcl post_final_report.tcl) \
  $(wildcard $(UMQ_PART_GDS))
ECO_ROUND_umq  = flow/umq/eco_round.tcl
TOP_ECO_INPUTS = flow/scripts/eco.tcl flow/scripts/eco_apply.tcl $(ECO_ROUND_umq)

$(eval $(call orfs_level,top,umq,$(TOP_SYNTH_INPUTS),$(TOP_FLOORPLAN_INPUTS),$(TOP_PLACE_INPUTS),$(TOP_CTS_INPUTS),$(TOP_GRT_INPUTS),$(TOP_ROUTE_INPUTS),$(TOP_FINAL_INPUTS),$(TOP_ECO_INPUTS),$(ECO_HOLD)))

# Global-route overflow in the channels, at every placement
$(BUILD_DIR)/umq/channels.rpt: $(BUILD_DIR)/umq/place.done flow/umq/channels.tcl flow/umq/pre_global_route.tcl
	CHANNEL_RESULTS=$(BUILD_DIR)/umq/results/asap7/umq/base CHANNEL_REPORTS=$(BUILD_DIR)/umq \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/umq/channels.tcl > $(BUILD_DIR)/umq/channels.log 2>&1
	cat $@
	grep -q "^channels: pass" $@

top-place: $(BUILD_DIR)/umq/channels.rpt

# ----------------------------------------------------------------------------
# Sign-off power sources
# ----------------------------------------------------------------------------
# The bump feed points follow the die, so the sources arrays of the [power]
# table are rewritten from the floorplan's report. Other keys of the table
# stay as they are.
UMQ_REPORTS ?= $(BUILD_DIR)/umq/reports/asap7/umq/base
UMQ_SIGNOFF ?= signoff/umq.toml

.PHONY: top-power-sources
top-power-sources: $(BUILD_DIR)/umq/floorplan.done
	awk -v report=$(UMQ_REPORTS)/power_sources.toml -f flow/umq/power_sources.awk $(UMQ_SIGNOFF) > $(UMQ_SIGNOFF).new
	mv $(UMQ_SIGNOFF).new $(UMQ_SIGNOFF)
