MUTANT_DIR := $(CHECK_DIR)/mutants
comma      := ,

.PHONY: mutant-cases mutant-lookups mutant-co-fwd-drop mutant-time-upper

mutant-cases: mutant-lookups mutant-co-fwd-drop mutant-time-upper

# a survivor of the mutant draw applied to a copy of the RTL by scripts/mutants/NAME.sed, which
# must change one line. The run passes on the RTL and must fail on the copy with the message.
# $(call mutant_case,NAME,FILE,RUN,MESSAGE)
define mutant_case
	rm -rf $(MUTANT_DIR)/$(1)
	mkdir -p $(MUTANT_DIR)/$(1)/rtl
	cp $(CHECK_RTL) $(MUTANT_DIR)/$(1)/rtl
	sed -i -f scripts/mutants/$(1).sed $(MUTANT_DIR)/$(1)/rtl/$(2)
	test "$$(diff rtl/$(2) $(MUTANT_DIR)/$(1)/rtl/$(2) | grep -c '^>')" -eq 1
	tools/bench_run.sh $(MUTANT_DIR)/$(1)/rtl_run $(3) $(CHECK_RTL)
	tools/bench_run.sh $(MUTANT_DIR)/$(1)/mutant_run $(3) \
		$(patsubst rtl/%,$(MUTANT_DIR)/$(1)/rtl/%,$(CHECK_RTL)); test $$? -eq 1
	grep -E '$(4)' $(MUTANT_DIR)/$(1)/mutant_run/$(3).log
endef

# match_engine.sv: the lookup term of packets that end here stuck at 0, caught by the lookups
# of review2 with every packet in view
mutant-lookups:
	$(call mutant_case,lookups,match_engine.sv,review2,BENCH ERROR: lookups: LOOKUPS rose by 24$(comma) the model counts 32$(comma) 8 of them at the last hop)

# ring_fwd.sv: the drop at the take stuck at 0 in CO_FWD_DROP, caught by the full coincidence
# FIFO of flow
mutant-co-fwd-drop:
	$(call mutant_case,co_fwd_drop,ring_fwd.sv,flow,BENCH ERROR: full FIFO: CO_FWD_DROP rose by [0-9]+$(comma) 40 of 296 packets found no room)

# history.sv: bit 7 of time_upper stuck at 1, so that the core's time leaps by 16,384 ticks where
# its bit 14 first rises, 1.05 ms after the core reset, caught by the events that review3 places
# across that moment
mutant-time-upper:
	$(call mutant_case,time_upper,history.sv,review3,BENCH ERROR: uptime_ages: event [0-9]+ .*sent no CDP when matched as the earlier event at age 46)
