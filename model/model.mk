# ============================================================================
# model.mk : Murphi models of the ordering and list rules
# ============================================================================

RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 300
MODEL_BUILD   ?= build/model

MODELS := umq_messages umq_list_pipeline umq_list_pipeline_depth2 \
  umq_list_change umq_list_change_six

# Each rule switch, cleared alone, must make its model fail.
MODEL_RULES := \
  umq_messages:CREDIT_RULE \
  umq_messages:POST_ORDER_RULE \
  umq_messages:RELEASE_RULE \
  umq_messages:DECISION_WAIT \
  umq_list_pipeline:SKIP_RULE \
  umq_list_pipeline:SKIP_UNLINKED \
  umq_list_pipeline:TAIL_RULE \
  umq_list_pipeline:LINKING_RULE \
  umq_list_pipeline:FULL_RULE \
  umq_list_pipeline:ORDER_RULE \
  umq_list_pipeline:KEPT_START \
  umq_list_change:END_BYPASS \
  umq_list_change:FOLLOW_RULE \
  umq_list_change:PASS_DROP \
  umq_list_change:FREE_RULE \
  umq_list_change:WALK_STOP \
  umq_list_change:COMPARE_HOLD \
  umq_list_change:REFILL_DROP

RUMUR_FLAGS := --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off

.PHONY: model model-check model-rules model-clean
.SECONDARY: $(MODELS:%=$(MODEL_BUILD)/%.c) $(MODELS:%=$(MODEL_BUILD)/%.verifier) \
  $(MODEL_BUILD)/umq_list_pipeline_depth2.m $(MODEL_BUILD)/umq_list_change_six.m

model: model-check model-rules

model-check: $(MODELS:%=$(MODEL_BUILD)/%.pass)

# ----------------------------------------------------------------------------
# Models as written
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

# The pipeline model runs a second time with two writes per bank buffer.
$(MODEL_BUILD)/umq_list_pipeline_depth2.m: model/umq_list_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^\(  BUFFER_DEPTH *: *\)1;/\12;/' $< > $@
	grep -q '^  BUFFER_DEPTH *: *2;' $@

# The change model runs a second time with six entries and one post, the
# smallest size at which a walk meets three dead entries in a row while an
# insertion holds back its take-out.
$(MODEL_BUILD)/umq_list_change_six.m: model/umq_list_change.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^\(  ENTRIES *: *\)5;/\16;/; s/^\(  NIL *: *\)5;/\16;/; s/^\(  POSTS *: *\)2;/\11;/' $< > $@
	grep -q '^  ENTRIES *: *6;' $@ && grep -q '^  NIL *: *6;' $@ && grep -q '^  POSTS *: *1;' $@

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on an error, and timeout exits 124 when the
# run is cut off, so either fails the target.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log; \
	status=$$?; \
	grep -A2 'error trace for' $(MODEL_BUILD)/$*.log | tail -1 | sed 's/^[ \t]*//'; \
	echo "$*: $$(grep 'states,' $(MODEL_BUILD)/$*.log | tr -s ' \t' ' ') exit $$status"; \
	test $$status -eq 0 && grep -q 'No error found' $(MODEL_BUILD)/$*.log
	@touch $@

# ----------------------------------------------------------------------------
# Rule switches
# ----------------------------------------------------------------------------

model-rules:
	@mkdir -p $(MODEL_BUILD)/rules
	@failed=0; \
	for rule in $(MODEL_RULES); do \
	  name=$${rule%%:*}; switch=$${rule##*:}; base=$(MODEL_BUILD)/rules/$$name-$$switch; \
	  sed "s/^\(  $$switch *: *\)true;/\1false;/" model/$$name.m > $$base.m; \
	  grep -q "^  $$switch *: *false;" $$base.m || { echo "$$rule: no such switch"; failed=1; continue; }; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $$base.c $$base.m || { failed=1; continue; }; \
	  $(MODEL_CC) -O2 -mcx16 -o $$base.verifier $$base.c -lpthread || { failed=1; continue; }; \
	  timeout $(MODEL_LIMIT) $$base.verifier > $$base.log; status=$$?; \
	  found=$$(grep -A2 'error trace for' $$base.log | tail -1 | sed 's/^[ \t]*//; s/^Assertion failed: [^ ]*: //'); \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && [ -n "$$found" ]; then \
	    echo "$$rule cleared: $$found"; \
	  else \
	    echo "$$rule cleared: no counterexample (exit $$status)"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

model-clean:
	rm -rf $(MODEL_BUILD)
