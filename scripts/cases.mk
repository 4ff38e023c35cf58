# cases of the review22 run, each on the RTL and on release 2.1's: it passes on the RTL and
# fails on release 2.1's with the message of the defect that it was written for
CASES_DIR     := $(CHECK_DIR)/cases
CASES_RELEASE := 2.1
CASES_COMMIT   = $(call release_field,$(CASES_RELEASE),2)
CASES_OLD_RTL  = $(addprefix $(CASES_DIR)/release/,$(shell git ls-tree --name-only $(CASES_COMMIT) rtl/))

.PHONY: cases-before cases-release-rtl case-config-timing

cases-release-rtl:
	@[ -n "$(CASES_COMMIT)" ] || { echo "release $(CASES_RELEASE) is not in $(RELEASE_TABLE)"; exit 1; }
	rm -rf $(CASES_DIR)/release
	mkdir -p $(CASES_DIR)/release
	git archive $(CASES_COMMIT) rtl | tar -x -C $(CASES_DIR)/release

# $(call case_before,CASE,MESSAGE)
define case_before
	tools/bench_run.sh $(CASES_DIR)/$(1)/rtl_run review22:$(1) $(CHECK_RTL)
	tools/bench_run.sh $(CASES_DIR)/$(1)/release_run review22:$(1) $(CASES_OLD_RTL); test $$? -eq 1
	grep -m 1 -E '$(2)' $(CASES_DIR)/$(1)/release_run/review22_$(1).log
endef

cases-before: cases-release-rtl
	$(call case_before,sensor_stop,BENCH ERROR: sensor stop [0-9]+$(comma) .*so the clk_sns stop is missing from its age)
	$(call case_before,rx_reset,BENCH ERROR: rx reset: rx[ud]$(comma) .*RESET_DROP rose by 0$(comma) expected 1 for the packet that the reset cut)
	$(call case_before,rx_stop_publish,BENCH ERROR: rx stop publish: rx[ud]$(comma) .*so its wait behind the stopped clock is missing from its age)
	$(call case_before,realign_errors,BENCH ERROR: re-alignment errors: rx[ud]$(comma) .*FRAME_ERR rose by [0-9]+$(comma) expected [23])
	$(call case_before,resent_age,BENCH ERROR: resent_age: true pair sent after the clk_tx reset with age 63$(comma) expected)
	$(call case_before,stop_node,BENCH ERROR: stop_node: .*STATUS reads ring_stop 1 stop_node [0-9]+$(comma) the lanes send stop 1 stop_node)
	$(call case_before,retire_held,BENCH ERROR: retire_held: CDPs that arrived .* after their events reached RETENTION joined them)
	$(call case_before,rated_timeouts,BENCH ERROR: rated_timeouts: holder .* first matched at age [0-9.]+$(comma) after HOLD_TIMEOUT 36$(comma) sent a time-out CDP)
	$(call case_before,sweep_reads,BENCH ERROR: txd: forwarded coincidence .* has age below [0-9]+ after [0-9]+ ns in the node)
	$(call case_before,join_waits,BENCH ERROR: txu: forwarded (CDP|pair) .* has age below [0-9]+ after [0-9]+ ns in the node)
	$(call case_before,unused_bits,BENCH ERROR: txu: bad packet: nonzero unused bits in CDP W3)

# the configuration crossings: a simulation without delays cannot show a register sampled
# while it changes, so config_timing runs on the final netlist with the slow corner's delays
# of the routed layout, where it must pass, and on release 2.1's, whose lanes and receivers
# take the configuration without synchronization, where timing checks must fail in the
# transmit lanes and in a receiver
CASES_TIMING := $(CASES_DIR)/config_timing
RELEASE_SDF   = $(call release_tree,$(CASES_RELEASE))/$(STOPS_SLOW)

case-config-timing: stops-netlist
	$(MAKE) --no-print-directory release-layout-$(CASES_RELEASE)
	$(call release_make,$(CASES_RELEASE),stops-netlist)
	tools/timing_case.sh -d $(STOPS_SLOW)/$(DESIGN_NAME)_slow.sdf -a $(STOPS_SLOW)/arrivals.txt \
		$(CASES_TIMING)/rtl_run $(CHECK_THREADS) review22:config_timing $(FINAL_NETLIST)
	tools/timing_case.sh -d $(RELEASE_SDF)/$(DESIGN_NAME)_slow.sdf -a $(RELEASE_SDF)/arrivals.txt \
		$(CASES_TIMING)/release_run $(CHECK_THREADS) review22:config_timing \
		$(call release_tree,$(CASES_RELEASE))/$(FINAL_NETLIST); test $$? -eq 1
	grep -E '^timing check: .*\.u_ring_tx\.' $(CASES_TIMING)/release_run/violations.txt
	grep -E '^timing check: .*\.u_ring_rx[ud]\.' $(CASES_TIMING)/release_run/violations.txt
