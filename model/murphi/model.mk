# ---------------------------------------------------------------------------
# model.mk  Murphi models of the tile cache, checked with rumur
# ---------------------------------------------------------------------------

MODEL_DIR      ?= model/murphi
MODEL_BUILD    ?= $(or $(BUILD),build)/model
MODEL_THREADS  ?= 4
MODEL_CC       ?= cc
MODEL_CFLAGS   ?= -std=c11 -O2 -mcx16

RUMUR_FLAGS    := --threads $(MODEL_THREADS) --deadlock-detection stuck

# ===========================================================================
# Runs
# ===========================================================================

MODEL_RUNS     := cache_messages tag_pipeline

# Known design errors, as model-number of its FAULT constant
MODEL_FAULTS   := cache_messages-1 cache_messages-2 cache_messages-3 \
                  cache_messages-4 cache_messages-5 cache_messages-6 \
                  tag_pipeline-1 tag_pipeline-2 tag_pipeline-3 \
                  tag_pipeline-4

.PHONY: model model-faults

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.pass)

model-faults: $(MODEL_FAULTS:%=$(MODEL_BUILD)/faults/%.caught)

# ===========================================================================
# Sources
# ===========================================================================

$(MODEL_BUILD)/cache_messages.m: $(MODEL_DIR)/cache_messages.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/tag_pipeline.m: $(MODEL_DIR)/tag_pipeline.m
	mkdir -p $(@D)
	cp $< $@

# ===========================================================================
# Checks
# ===========================================================================

# The verifier exits non-zero on any error, failed cover or liveness
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	$(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	touch $@

# A fault run passes when the verifier finds the error
$(MODEL_BUILD)/faults/%.caught: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.m)
	mkdir -p $(@D)
	sed 's/^  FAULT   : 0;/  FAULT   : $(lastword $(subst -, ,$*));/' \
	  $(MODEL_BUILD)/$(firstword $(subst -, ,$*)).m > $(@D)/$*.m
	grep -q '^  FAULT   : [1-9];' $(@D)/$*.m
	rumur $(RUMUR_FLAGS) --output $(@D)/$*.c $(@D)/$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(@D)/$* $(@D)/$*.c -lpthread
	! $(@D)/$* > $(@D)/$*.log
	grep -q 'error(s) found' $(@D)/$*.log
	touch $@
