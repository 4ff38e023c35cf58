# measurement of the interface figures that rest on the RTL's structure (lookup edges, status
# fill against the true fill, cycles between drops) in every bench run, with the probe bound
# into the testbench top; it judges nothing, and a run without the probe's lines fails
PROBE_DIR  := $(RESULTS_DIR)/probe
PROBE_RUNS := $(patsubst +test=%,%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))'))
PROBE_JOBS ?= 6

.PHONY: probe-interface probe-interface-bad

probe-interface:
	rm -rf $(PROBE_DIR)
	mkdir -p $(PROBE_DIR)
	echo $(PROBE_RUNS) | tr ' ' '\n' | xargs -P $(PROBE_JOBS) -I RUN sh -c 'tools/probe_run.sh $(PROBE_DIR) RUN > $(PROBE_DIR)/RUN.result 2>&1'
	for run in $(PROBE_RUNS); do cat $(PROBE_DIR)/$$run.result; done | tee $(PROBE_DIR)/summary.txt
	test $$(grep -c ': pass$$' $(PROBE_DIR)/summary.txt) -eq $(words $(PROBE_RUNS))

# the bad input: a probe that prints nothing, on which the run must end in exit 2
probe-interface-bad:
	mkdir -p $(PROBE_DIR)/bad
	printf 'module interface_probe;\nendmodule\n' > $(PROBE_DIR)/bad/silent_probe.sv
	PROBE_FILE=$(PROBE_DIR)/bad/silent_probe.sv tools/probe_run.sh $(PROBE_DIR)/bad crc; test $$? -eq 2
