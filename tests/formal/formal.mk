# ============================================================================
# formal.mk : room reset and spill fence proofs at full size
# ============================================================================

FORMAL_BUILD  ?= build/formal
FORMAL_SOURCE  = tests/formal
FORMAL_OUT     = $(abspath $(FORMAL_BUILD))

ROOM_MUTANT    = $(FORMAL_BUILD)/resp_poster_room_mutant.sv
SPILL_STALL    = $(FORMAL_BUILD)/bank_xbar_stall.sv

.PHONY: prove-room prove-room-negative prove-spill prove-spill-negative

# $(call sby_run,file,task,folder,seconds): the outer limit backs up the
# budget that each task sets in its .sby file
sby_run = (cd $(FORMAL_SOURCE) && timeout $(4) sby -f $(1) -d $(FORMAL_OUT)/$(3) $(2)) \
	  > $(FORMAL_BUILD)/$(3).log 2>&1

# ----------------------------------------------------------------------------
# Mutant
# ----------------------------------------------------------------------------

# The copy must differ from the RTL by exactly the reset branch of the slack
# and the module name, or the proof would be about another design.
$(ROOM_MUTANT): rtl/resp_poster_room.sv
	mkdir -p $(@D)
	sed -e 's/^module resp_poster_room$$/module resp_poster_room_mutant/' \
	    -e "/^ *if (rst)\$$/{N;/slack\\[q\\] <= '0;/d}" \
	    -e 's/else if (clear_select\[q\])/if (clear_select[q])/' \
	    $< > $@.tmp
	grep -q '^module resp_poster_room_mutant$$' $@.tmp
	! grep -q "slack\[q\] <= '0;" $@.tmp
	grep -q '^ *if (clear_select\[q\])$$' $@.tmp
	test $$(( $$(wc -l < $<) - $$(wc -l < $@.tmp) )) = 2
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

prove-room: $(ROOM_MUTANT)
	status=0; \
	$(call sby_run,room_reset.sby,prove,room_prove,200) || status=1; \
	$(call sby_run,room_reset.sby,reach,room_reach,110) || status=1; \
	$(call sby_run,poster_enable.sby,prove,poster_prove,200) || status=1; \
	$(call sby_run,poster_enable.sby,reach,poster_reach,110) || status=1; \
	for run in room_prove room_reach poster_prove poster_reach; do \
	  echo "$$run: $$(grep -h 'DONE' $(FORMAL_BUILD)/$$run.log || echo 'no result')"; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Negative cases
# ----------------------------------------------------------------------------

# Each restart rule is dropped in turn: the room flags must then differ,
# with a counterexample trace
prove-room-negative: $(ROOM_MUTANT)
	status=0; \
	for task in free_enable free_clear; do \
	  $(call sby_run,room_reset.sby,$$task,room_$$task,65) || status=1; \
	  grep -q 'failed assertion' $(FORMAL_BUILD)/room_$$task.log || status=1; \
	  test -f $(FORMAL_BUILD)/room_$$task/engine_0/trace.vcd || status=1; \
	  echo "room_$$task: $$(grep -h 'DONE' $(FORMAL_BUILD)/room_$$task.log || echo 'no result')"; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Spill fence
# ----------------------------------------------------------------------------

prove-spill:
	status=0; \
	$(call sby_run,spill_fence.sby,prove,spill_prove,80) || status=1; \
	$(call sby_run,spill_fence.sby,reach,spill_reach,140) || status=1; \
	$(call sby_run,spill_fence.sby,prove_wide,spill_prove_wide,80) || status=1; \
	$(call sby_run,spill_fence.sby,reach_wide,spill_reach_wide,140) || status=1; \
	for run in spill_prove spill_reach spill_prove_wide spill_reach_wide; do \
	  echo "$$run: $$(grep -h 'DONE' $(FORMAL_BUILD)/$$run.log || echo 'no result')"; \
	done; \
	exit $$status

# The stalled copy differs from the RTL in the spill read alone, so the
# spill queue never drains and the fence assertion must fail.
$(SPILL_STALL): rtl/bank_xbar.sv
	mkdir -p $(@D)
	sed -e "s/= (spill_count != '0) & head_room;$$/= 1'b0;/" $< > $@.tmp
	grep -q "^ *assign spill_read *= 1'b0;$$" $@.tmp
	test $$(diff $< $@.tmp | grep -c '^[<>]') = 2
	mv $@.tmp $@

prove-spill-negative: $(SPILL_STALL)
	status=0; \
	$(call sby_run,spill_fence.sby,stall,spill_stall,80) || status=1; \
	grep -q 'failed assertion spill_fence\.fence ' $(FORMAL_BUILD)/spill_stall.log || status=1; \
	test -f $(FORMAL_BUILD)/spill_stall/engine_0/trace.vcd || status=1; \
	echo "spill_stall: $$(grep -h 'DONE' $(FORMAL_BUILD)/spill_stall.log || echo 'no result')"; \
	exit $$status
