MUTANT_DIR := $(CHECK_DIR)/mutants
comma      := ,

.PHONY: mutant-cases mutant-lookups mutant-co-fwd-drop mutant-skip-known mutant-slot-wait mutant-time-upper

mutant-cases: mutant-lookups mutant-co-fwd-drop mutant-skip-known mutant-slot-wait mutant-time-upper

# a survivor of the mutant draw applied to a copy of the RTL by scripts/mutants/NAME.sed, which
# must change one line. The run (RUN, or review22:CASE for one case that review3 also runs)
# passes on the RTL and must fail on the copy with the message.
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
	grep -E '$(4)' $(MUTANT_DIR)/$(1)/mutant_run/$(subst :,_,$(3)).log
endef

# match_engine.sv: the lookup term of packets that end here stuck at 0, caught by the lookups
# of review2 with every packet in view
mutant-lookups:
	$(call mutant_case,lookups,match_engine.sv,review2,BENCH ERROR: lookups: LOOKUPS rose by 24$(comma) the model counts 32$(comma) 8 of them at the last hop)

# ring_fwd.sv: the drop at the take stuck at 0 in CO_FWD_DROP, caught by the full coincidence
# FIFO of flow
mutant-co-fwd-drop:
	$(call mutant_case,co_fwd_drop,ring_fwd.sv,flow,BENCH ERROR: full FIFO: CO_FWD_DROP rose by [0-9]+$(comma) 40 of 296 packets found no room)

# ring_rx.sv: bit 1 of the skipped byte stuck at 0 in the 0x9C compare of skip_known, which
# takes K 0x9E for a known type, caught by the skipped start K of skipped_start
mutant-skip-known:
	$(call mutant_case,skip_known,ring_rx.sv,review22:skipped_start,BENCH ERROR: skipped start: rxd$(comma) K 0x9E in lane 1$(comma) then a good true pair in lane 0: RXD_FRAME_ERR rose by 1$(comma) expected 2)

# sns_if.sv: bit 0 of the port wait stuck at 0 in the write of input buffer slot 13, caught by the
# slot_wait case at the end of review3, whose events all wait 5 units at the port
mutant-slot-wait:
	$(call mutant_case,slot_wait,sns_if.sv,review3,BENCH ERROR: slot wait: events [0-9]+$(comma) [0-9]+ and every 21st after them$(comma) which share an input buffer slot$(comma) read [0-9.]+ units younger)

# history.sv: bit 7 of time_upper stuck at 1, so that the core's time leaps by 16,384 ticks where
# its bit 14 first rises, 1.05 ms after the core reset, caught by the events that review3 places
# across that moment
mutant-time-upper:
	$(call mutant_case,time_upper,history.sv,review3,BENCH ERROR: uptime_ages: event [0-9]+ .*sent no CDP when matched as the earlier event at age 46)
