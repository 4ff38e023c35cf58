CHECK_DIR     := build/checks
CHECK_THREADS ?= 4
CHECK_RTL     := $(sort $(wildcard rtl/*.sv))
FINAL_NETLIST := build/flow/final/manadora_cep.v
SCAN_CHAINS   := build/flow/place/chains.txt

# port outputs must be known from this many cycles of their own clock after the resets end
KNOWN_AFTER := 0

.PHONY: checks checks-bad scan-shift scan-shift-bad reset-known reset-known-netlist reset-known-bad \
        stops stops-netlist stops-netlist-fast stops-seed2 stops-bad stops-undrained

checks: scan-shift reset-known reset-known-netlist stops stops-undrained stops-netlist

checks-bad: scan-shift-bad reset-known-bad stops-bad

# every chain of the final netlist, shifted at 25 MHz
scan-shift:
	tools/scan_shift.sh $(FINAL_NETLIST) $(SCAN_CHAINS) $(CHECK_DIR)/scan_shift $(CHECK_THREADS)

# the check must fail on a chain one flop short, made by swapping two scan inputs in chain 5
BROKEN_CHAIN := 5
scan-shift-bad:
	mkdir -p $(CHECK_DIR)/scan_shift_bad
	scripts/break_chain.py $(FINAL_NETLIST) $(SCAN_CHAINS) $(BROKEN_CHAIN) $(CHECK_DIR)/scan_shift_bad/manadora_cep.v
	! tools/scan_shift.sh $(CHECK_DIR)/scan_shift_bad/manadora_cep.v $(SCAN_CHAINS) $(CHECK_DIR)/scan_shift_bad $(CHECK_THREADS) \
		> $(CHECK_DIR)/scan_shift_bad/check.log 2>&1
	short=$$(awk '$$1 == "chain" && $$2 == $(BROKEN_CHAIN) { print $$4 - 1 }' $(SCAN_CHAINS)); \
		grep -x "chain $(BROKEN_CHAIN): FAIL, .* the pattern comes out after $$short" $(CHECK_DIR)/scan_shift_bad/check.log
	test $$(grep -c '^chain [0-9]*: [0-9]* flops' $(CHECK_DIR)/scan_shift_bad/check.log) -eq 7

# no port output unknown after reset, on the RTL and on the final netlist
reset-known:
	tools/reset_known.sh $(CHECK_DIR)/reset_known_rtl $(CHECK_THREADS) $(KNOWN_AFTER) $(CHECK_RTL)

reset-known-netlist:
	tools/reset_known.sh $(CHECK_DIR)/reset_known_netlist $(CHECK_THREADS) $(KNOWN_AFTER) $(FINAL_NETLIST)

# the check must fail on RTL copies in which cfg_ack loses its asynchronous reset,
# and in which the beat counter behind sns_ready loses its reset
reset-known-bad:
	rm -rf $(CHECK_DIR)/reset_known_bad
	mkdir -p $(CHECK_DIR)/reset_known_bad/async/rtl $(CHECK_DIR)/reset_known_bad/sync/rtl
	cp $(CHECK_RTL) $(CHECK_DIR)/reset_known_bad/async/rtl
	cp $(CHECK_RTL) $(CHECK_DIR)/reset_known_bad/sync/rtl
	sed -i 's/always_ff @(posedge clk or negedge arst_n)/always_ff @(posedge clk)/' $(CHECK_DIR)/reset_known_bad/async/rtl/cfg_regs.sv
	sed -i '/^ *beat_count <= 4.d0;$$/d' $(CHECK_DIR)/reset_known_bad/sync/rtl/sns_if.sv
	! cmp -s rtl/cfg_regs.sv $(CHECK_DIR)/reset_known_bad/async/rtl/cfg_regs.sv
	! cmp -s rtl/sns_if.sv $(CHECK_DIR)/reset_known_bad/sync/rtl/sns_if.sv
	! tools/reset_known.sh $(CHECK_DIR)/reset_known_bad/async $(CHECK_THREADS) $(KNOWN_AFTER) \
		$(patsubst rtl/%,$(CHECK_DIR)/reset_known_bad/async/rtl/%,$(CHECK_RTL)) > $(CHECK_DIR)/reset_known_bad/async.log 2>&1
	grep '^FAIL: cfg_ack is x in reset at ' $(CHECK_DIR)/reset_known_bad/async.log
	! tools/reset_known.sh $(CHECK_DIR)/reset_known_bad/sync $(CHECK_THREADS) $(KNOWN_AFTER) \
		$(patsubst rtl/%,$(CHECK_DIR)/reset_known_bad/sync/rtl/%,$(CHECK_RTL)) > $(CHECK_DIR)/reset_known_bad/sync.log 2>&1
	grep -m 1 '^FAIL: sns_ready is x at .* after release' $(CHECK_DIR)/reset_known_bad/sync.log

# stop-and-restart run: 30 stops over the five clocks under the workload's traffic, each
# run's report in its report.log
STOPS_SEED  ?= 1
STOPS_COUNT ?= 30
STOPS_RTL   := $(CHECK_DIR)/stops_rtl
STOPS_ZERO  := $(CHECK_DIR)/stops_netlist
STOPS_SLOW  := $(CHECK_DIR)/stops_netlist_slow
STOPS_FAST  := $(CHECK_DIR)/stops_netlist_fast

stops:
	mkdir -p $(STOPS_RTL)
	tools/stops.sh $(STOPS_RTL) 1 $(STOPS_SEED) $(STOPS_COUNT) $(CHECK_RTL) > $(STOPS_RTL)/report.log 2>&1 \
		|| { cat $(STOPS_RTL)/report.log; exit 1; }
	cat $(STOPS_RTL)/report.log

# the final netlist at zero delay, then with the slow corner's delays from the routed layout
stops-netlist: NUM_CORES = $(CHECK_THREADS)
stops-netlist: $(call view,_model.sdc)
	mkdir -p $(STOPS_ZERO) $(STOPS_SLOW)
	tools/stops.sh $(STOPS_ZERO) $(CHECK_THREADS) $(STOPS_SEED) $(STOPS_COUNT) $(FINAL_NETLIST) > $(STOPS_ZERO)/report.log 2>&1 \
		|| { cat $(STOPS_ZERO)/report.log; exit 1; }
	cat $(STOPS_ZERO)/report.log
	SDF_LIB_FILES="$(SLOW_LIB_FILES)" SDF_SDC=$(call view,_model.sdc) SDF_FILE=$(STOPS_SLOW)/$(DESIGN_NAME)_slow.sdf \
		SDF_ARRIVALS=$(STOPS_SLOW)/arrivals.txt $(call run_layout,$(STOPS_SLOW)/sdf,flow/sdf.tcl) > /dev/null \
		|| { tail $(STOPS_SLOW)/sdf.log; exit 1; }
	tools/stops.sh -d $(STOPS_SLOW)/$(DESIGN_NAME)_slow.sdf -a $(STOPS_SLOW)/arrivals.txt $(STOPS_SLOW) $(CHECK_THREADS) \
		$(STOPS_SEED) $(STOPS_COUNT) $(FINAL_NETLIST) > $(STOPS_SLOW)/report.log 2>&1 || { cat $(STOPS_SLOW)/report.log; exit 1; }
	cat $(STOPS_SLOW)/report.log

# the final netlist with the fast corner's delays, where hold and the reset paths are shortest
stops-netlist-fast: NUM_CORES = $(CHECK_THREADS)
stops-netlist-fast: $(call view,_model.sdc)
	mkdir -p $(STOPS_FAST)
	SDF_LIB_FILES="$(FAST_LIB_FILES)" SDF_SDC=$(call view,_model.sdc) SDF_FILE=$(STOPS_FAST)/$(DESIGN_NAME)_fast.sdf \
		SDF_ARRIVALS=$(STOPS_FAST)/arrivals.txt $(call run_layout,$(STOPS_FAST)/sdf,flow/sdf.tcl) > /dev/null \
		|| { tail $(STOPS_FAST)/sdf.log; exit 1; }
	tools/stops.sh -d $(STOPS_FAST)/$(DESIGN_NAME)_fast.sdf -a $(STOPS_FAST)/arrivals.txt $(STOPS_FAST) $(CHECK_THREADS) \
		$(STOPS_SEED) $(STOPS_COUNT) $(FINAL_NETLIST) > $(STOPS_FAST)/report.log 2>&1 || { cat $(STOPS_FAST)/report.log; exit 1; }
	cat $(STOPS_FAST)/report.log

# the RTL and final netlist runs again with the second seed
stops-seed2:
	$(MAKE) --no-print-directory stops stops-netlist stops-netlist-fast STOPS_SEED=2 CHECK_DIR=$(CHECK_DIR)/seed2

# every second core stop without a drain, which the stop target leaves out; the work that
# such a reset discards is counted where it is lost, so the balance is exact here too
stops-undrained:
	mkdir -p $(CHECK_DIR)/stops_undrained
	tools/stops.sh -u $(CHECK_DIR)/stops_undrained 1 $(STOPS_SEED) $(STOPS_COUNT) $(CHECK_RTL) \
		> $(CHECK_DIR)/stops_undrained/report.log 2>&1 || { cat $(CHECK_DIR)/stops_undrained/report.log; exit 1; }
	cat $(CHECK_DIR)/stops_undrained/report.log

# the run must fail on an RTL copy whose receivers do not count the packet that a reset cuts
stops-bad:
	rm -rf $(CHECK_DIR)/stops_bad
	mkdir -p $(CHECK_DIR)/stops_bad/rtl
	cp $(CHECK_RTL) $(CHECK_DIR)/stops_bad/rtl
	sed -i 's/reset_events = {2.b0, in_packet} + /reset_events = /' $(CHECK_DIR)/stops_bad/rtl/ring_rx.sv
	! cmp -s rtl/ring_rx.sv $(CHECK_DIR)/stops_bad/rtl/ring_rx.sv
	! tools/stops.sh $(CHECK_DIR)/stops_bad 1 $(STOPS_SEED) $(STOPS_COUNT) \
		$(patsubst rtl/%,$(CHECK_DIR)/stops_bad/rtl/%,$(CHECK_RTL)) > $(CHECK_DIR)/stops_bad/report.log 2>&1
	grep -E '^rx[ud] starts: receiver drops, flushed, read +[0-9]+ +[0-9]+ +[1-9][0-9]*$$' $(CHECK_DIR)/stops_bad/report.log
	grep -E '^unaccounted for: [1-9]' $(CHECK_DIR)/stops_bad/report.log
