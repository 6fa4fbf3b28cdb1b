# ============================================================================
# views.mk : hand-off views of both levels from their final databases
# ============================================================================
# Needs flow/flow.mk and flow/umq.mk. Every rule reads only the final
# files of a level and never starts a flow stage.
HANDOFF_DIR     ?= build/handoff
UMQ_TOP_RESULTS ?= $(BUILD_DIR)/umq/results/asap7/umq/base
UMQ_TOP_VIEWS   ?= $(abspath $(BUILD_DIR))/umq/top_views
RUN             ?=
PART_RUN        ?= $(RUN)
TOP_RUN         ?= $(RUN)

# The partition's views are the ones the top is built and signed off with,
# so they must come from its final database.
ifneq ($(filter views views-check,$(MAKECMDGOALS)),)
ifneq ($(UMQ_PART_STAGE),6_final)
$(error views: the partition views come from $(UMQ_PART_STAGE), not 6_final)
endif
endif

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------
# Written as the partition's are, one openroad session per corner, with the
# partition's view of the same corner inside. The flow's SPEF is read,
# because parasitics that the session extracts itself never reach the
# timer, which then times every net without its wire.
$(UMQ_TOP_VIEWS)/umq_%.lib: $(UMQ_TOP_RESULTS)/6_final.odb $(UMQ_TOP_RESULTS)/6_final.spef \
    $(UMQ_PART_VIEWS)/umq_part_%.lib constraints/umq_func.sdc flow/umq/write_views.tcl
	mkdir -p $(UMQ_TOP_VIEWS)
	VIEW_LEVEL=umq VIEW_CORNER=$* VIEW_DB=$< VIEW_SPEF=$(UMQ_TOP_RESULTS)/6_final.spef \
	  VIEW_DIR=$(UMQ_TOP_VIEWS) FLOW_HOME=$(FLOW_HOME) UMQ_PART_VIEWS=$(UMQ_PART_VIEWS) \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/umq/write_views.tcl \
	  > $(UMQ_TOP_VIEWS)/umq_$*.log 2>&1 || { tail -20 $(UMQ_TOP_VIEWS)/umq_$*.log; exit 1; }

$(UMQ_TOP_VIEWS)/umq.lef: $(UMQ_TOP_VIEWS)/umq_ss.lib

# Corners in order, as for the partition
$(UMQ_TOP_VIEWS)/views.check: $(foreach corner,$(UMQ_VIEW_CORNERS),$(UMQ_TOP_VIEWS)/umq_$(corner).lib) \
    $(UMQ_TOP_VIEWS)/umq.lef
	@for corner in $(UMQ_VIEW_CORNERS); do \
	  grep -h "^view $$corner: clock-to-output" $(UMQ_TOP_VIEWS)/umq_$$corner.log; \
	done | tee $@.new
	@awk '{ least[$$2] = $$5 } END { exit !(least["ff:"] < least["tt:"] && least["tt:"] < least["ss:"]) }' $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# Resolved constraints
# ----------------------------------------------------------------------------
# The constraint files take their port reference from the sign-off command's
# at_mean_arrival, which a chip tool does not have. Each mode is read on the
# level's final database, at the final report's corners and parasitics, and
# written back with the reference register by name.
$(UMQ_PART_VIEWS)/umq_part_%.sdc: constraints/umq_part_%.sdc $(UMQ_PART_RESULTS)/6_final.odb \
    $(UMQ_PART_RESULTS)/6_final.spef scripts/resolve_sdc.tcl
	mkdir -p $(@D)
	SDC_LEVEL=umq_part SDC_MODE=$* SDC_DB=$(UMQ_PART_RESULTS)/6_final.odb SDC_SPEF=$(UMQ_PART_RESULTS)/6_final.spef \
	  SDC_OUT=$@.new FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash -threads $(NUM_CORES) scripts/resolve_sdc.tcl \
	  > $(@D)/umq_part_$*_sdc.log 2>&1 || { tail -20 $(@D)/umq_part_$*_sdc.log; exit 1; }
	grep "^sdc " $(@D)/umq_part_$*_sdc.log
	mv $@.new $@

$(UMQ_TOP_VIEWS)/umq_%.sdc: constraints/umq_%.sdc $(UMQ_TOP_RESULTS)/6_final.odb $(UMQ_TOP_RESULTS)/6_final.spef \
    $(UMQ_PART_VIEWS)/umq_part_ss.lib $(UMQ_PART_VIEWS)/umq_part_ff.lib scripts/resolve_sdc.tcl
	mkdir -p $(@D)
	SDC_LEVEL=umq SDC_MODE=$* SDC_DB=$(UMQ_TOP_RESULTS)/6_final.odb SDC_SPEF=$(UMQ_TOP_RESULTS)/6_final.spef \
	  SDC_OUT=$@.new FLOW_HOME=$(FLOW_HOME) UMQ_PART_VIEWS=$(UMQ_PART_VIEWS) \
	  openroad -exit -no_splash -threads $(NUM_CORES) scripts/resolve_sdc.tcl \
	  > $(@D)/umq_$*_sdc.log 2>&1 || { tail -20 $(@D)/umq_$*_sdc.log; exit 1; }
	grep "^sdc " $(@D)/umq_$*_sdc.log
	mv $@.new $@

# ----------------------------------------------------------------------------
# Hand-off sets
# ----------------------------------------------------------------------------
# Each set holds GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF and
# the resolved constraints of both modes. The top's GDS holds the
# partition's.
VIEWS_umq_part   = $(UMQ_PART_VIEWS)
VIEWS_umq        = $(UMQ_TOP_VIEWS)
RESULTS_umq_part = $(UMQ_PART_RESULTS)
RESULTS_umq      = $(UMQ_TOP_RESULTS)
RUN_umq_part     = $(PART_RUN)
RUN_umq          = $(TOP_RUN)
HANDOFF_LEVELS   = umq_part umq

# $(1) level, $(2) file, $(3) source, $(4) what else must be done first
define handoff_copy
$(HANDOFF_DIR)/$(1)/$(2): $(3) $(4)
	@mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_FILES_$(1) += $(HANDOFF_DIR)/$(1)/$(2)
HANDOFF_SOURCES_$(1) += $(2)=$(3)
endef

$(foreach level,$(HANDOFF_LEVELS), \
  $(foreach kind,gds v spef, \
    $(eval $(call handoff_copy,$(level),$(level).$(kind),$(RESULTS_$(level))/6_final.$(kind)))) \
  $(foreach view,.lef $(foreach corner,$(UMQ_VIEW_CORNERS),_$(corner).lib), \
    $(eval $(call handoff_copy,$(level),$(level)$(view),$(VIEWS_$(level))/$(level)$(view),$(VIEWS_$(level))/views.check))) \
  $(foreach mode,func shift, \
    $(eval $(call handoff_copy,$(level),$(level)_$(mode).sdc,$(VIEWS_$(level))/$(level)_$(mode).sdc))))

# The manifest is written on every call, because the commit and the run
# name can change while no file does.
$(foreach level,$(HANDOFF_LEVELS), \
  $(eval $(HANDOFF_DIR)/$(level)/manifest.txt: $(HANDOFF_FILES_$(level)) FORCE) \
  $(eval $(HANDOFF_DIR)/$(level)/manifest.txt: MANIFEST_RUN = $(RUN_$(level))) \
  $(eval $(HANDOFF_DIR)/$(level)/manifest.txt: MANIFEST_SOURCES = $(HANDOFF_SOURCES_$(level))))

$(HANDOFF_DIR)/%/manifest.txt:
	@test -n "$(MANIFEST_RUN)" || { echo "views: name the run that made $*, e.g. make views RUN=S6" >&2; exit 1; }
	@commit=$$(git rev-parse HEAD) || exit 1; \
	changed=$$(git status --porcelain | wc -l); \
	{ \
	  printf '%-8s %s\n' level "$*" run "$(MANIFEST_RUN)" commit "$$commit"; \
	  if [ "$$changed" -gt 0 ]; then \
	    printf '%-8s %s\n' tree "dirty, $$changed paths differ from the commit"; \
	  else \
	    printf '%-8s %s\n' tree clean; \
	  fi; \
	  echo; \
	  printf '%-20s %12s  %-64s  %s\n' file bytes sha256 source; \
	  for pair in $(MANIFEST_SOURCES); do \
	    file=$${pair%%=*}; \
	    printf '%-20s %12d  %-64s  %s\n' $$file $$(stat -L -c %s $(@D)/$$file) \
	      $$(sha256sum $(@D)/$$file | cut -d' ' -f1) $${pair#*=}; \
	  done; \
	} > $@.new
	mv $@.new $@
	@cat $@

.PHONY: views views-check
views: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/manifest.txt)

# Both sets read and timed, the partition's views held to its flat timing,
# the constraints to their sources and the top's supply pins to its straps
views-check: views
	HANDOFF_DIR=$(HANDOFF_DIR) PART_RESULTS=$(UMQ_PART_RESULTS) TOP_RESULTS=$(UMQ_TOP_RESULTS) \
	  FLOW_HOME=$(FLOW_HOME) scripts/check_views.sh
