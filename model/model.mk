# ============================================================================
# model.mk : protocol model checks of the queue ring and bank
# ============================================================================

MODEL_BUILD   := build/model
MODEL_TIME    := 300
MODEL_THREADS := 4
MODEL_CC      := cc -O2 -mcx16

# Checks that must pass
MODEL_PASS := queue_ring queue_ring_rev_b bank_pipeline \
              bank_live_one_bank bank_live_one_slot

queue_ring_source       := queue_ring
queue_ring_edit         :=
queue_ring_rev_b_source := queue_ring
queue_ring_rev_b_edit   := -e 's/^\(  OQ_SIZE *\): 3;/\1: 4;/' \
                           -e 's/^\(  REVISION *\): 1;/\1: 2;/'
bank_pipeline_source    := bank_pipeline
bank_pipeline_edit      :=

# The liveness proof is too slow at full size, so it runs on smaller banks.
bank_live_one_bank_source := bank_pipeline
bank_live_one_bank_edit   := -e 's/^\(  CHECK_LIVE *\): false;/\1: true;/' \
                             -e 's/^\(  BANKS *\): 2;/\1: 1;/'
bank_live_one_slot_source := bank_pipeline
bank_live_one_slot_edit   := -e 's/^\(  CHECK_LIVE *\): false;/\1: true;/' \
                             -e 's/^\(  SLOTS *\): 2;/\1: 1;/'

# Deliberate faults that must fail
MODEL_FAIL := ring_rev_b_small_oq ring_no_owed ring_small_stage \
              bank_count_at_end bank_key_no_skip bank_no_hold \
              bank_fence_no_drain bank_ftl_early

ring_rev_b_small_oq_source := queue_ring
ring_rev_b_small_oq_edit   := -e 's/^\(  REVISION *\): 1;/\1: 2;/'
ring_no_owed_source        := queue_ring
ring_no_owed_edit          := -e 's/^\(  ADMISSION *\): true;/\1: false;/' \
                              -e 's/^\(  OQ_SIZE *\): 3;/\1: 2;/'
ring_small_stage_source   := queue_ring
ring_small_stage_edit     := -e 's/^\(  OQ_SIZE *\): 3;/\1: 4;/' \
                              -e 's/^\(  REVISION *\): 1;/\1: 2;/' \
                              -e 's/^\(  STAGE_DEPTH *\): 2;/\1: 1;/' \
                              -e 's/^\(  IDS *\): 2;/\1: 3;/' \
                              -e 's/^\(  JUNK_IUS *\): 1;/\1: 0;/'
bank_count_at_end_source   := bank_pipeline
bank_count_at_end_edit     := -e 's/^\(  COUNT_IN_SCAN *\): true;/\1: false;/'
bank_key_no_skip_source    := bank_pipeline
bank_key_no_skip_edit      := -e 's/^\(  KEY_QUEUE_DEPTH *\): 2;/\1: 1;/' \
                              -e 's/^\(  ALLOC_SKIP *\): true;/\1: false;/' \
                              -e 's/^\(  SLOTS *\): 2;/\1: 3;/'
bank_no_hold_source        := bank_pipeline
bank_no_hold_edit          := -e 's/^\(  HOLD *\): true;/\1: false;/'
bank_fence_no_drain_source := bank_pipeline
bank_fence_no_drain_edit   := -e 's/^\(  FENCE_DRAIN *\): true;/\1: false;/'
bank_ftl_early_source      := bank_pipeline
bank_ftl_early_edit        := -e 's/^\(  FTL_RULE *\): true;/\1: false;/'

# Build and run one variant
# The edit must change the model, so a fault run never checks the clean copy.
define model_variant
$(MODEL_BUILD)/$(1).log: model/$($(1)_source).m model/model.mk
	mkdir -p $(MODEL_BUILD)
	sed -e '' $($(1)_edit) $$< > $(MODEL_BUILD)/$(1).m
	test -z "$($(1)_edit)" || ! cmp -s $$< $(MODEL_BUILD)/$(1).m
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	/usr/bin/time -f 'wall %e s' -o $(MODEL_BUILD)/$(1).time \
	  timeout $(MODEL_TIME) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).out 2>&1; \
	  echo $$$$? > $(MODEL_BUILD)/$(1).rc
	mv $(MODEL_BUILD)/$(1).out $$@
endef

$(foreach v,$(MODEL_PASS) $(MODEL_FAIL),$(eval $(call model_variant,$(v))))

.PHONY: model
model: $(foreach v,$(MODEL_PASS) $(MODEL_FAIL),$(MODEL_BUILD)/$(v).log)
	@status=0; \
	for v in $(MODEL_PASS); do \
	  rc=$$(cat $(MODEL_BUILD)/$$v.rc); \
	  if [ "$$rc" = 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$v.log; then \
	    echo "PASS $$v ($$(grep -o '[0-9]* states' $(MODEL_BUILD)/$$v.log | tail -1), $$(cat $(MODEL_BUILD)/$$v.time))"; \
	  else \
	    echo "FAIL $$v (exit $$rc)"; status=1; \
	  fi; \
	done; \
	for v in $(MODEL_FAIL); do \
	  rc=$$(cat $(MODEL_BUILD)/$$v.rc); \
	  if [ "$$rc" != 0 ] && [ "$$rc" != 124 ] && grep -q 'error(s) found' $(MODEL_BUILD)/$$v.log; then \
	    echo "PASS $$v fails as expected: $$(grep -A2 'error trace for' $(MODEL_BUILD)/$$v.log | sed -n 3p | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "FAIL $$v was expected to fail (exit $$rc)"; status=1; \
	  fi; \
	done; \
	exit $$status
