VIEW_CHECK_DIR := $(RESULTS_DIR)/check/views
VIEW_LIBERTY   := $(foreach corner,$(VIEW_CORNERS),$(call view,_$(corner).lib))
VIEW_LIMITS    := signoff/$(DESIGN_NAME).limits.toml

.PHONY: check-layout-views check-layout-views-bad check-view-lef check-view-liberty check-view-sdc check-view-netlist

# the hand-off views read back as the chip reads them
check-layout-views: check-view-lef check-view-liberty check-view-sdc check-view-netlist

check-view-lef: $(call view,.lef)
	CHECK_LEF=$< openroad -no_splash -exit scripts/check_lef.tcl

check-view-liberty: $(VIEW_LIBERTY) $(call view,.lef)
	python3 scripts/check_liberty.py $(VIEW_LIMITS) $(call view,.lef) $(VIEW_LIBERTY)

# a mode's constraints on the netlist view and the kit's cells: $(call check_sdc,SDC,LOG)
check_sdc = CHECK_SDC=$(1) CHECK_VIEWS=$(RESULTS_DIR)/views CHECK_NETLIST=$(call view,.v) \
	openroad -no_splash -exit scripts/check_sdc.tcl > $(2) 2>&1

check-view-sdc: $(call view,_func.sdc) $(call view,_shift.sdc) $(call view,.v)
	mkdir -p $(RESULTS_DIR)/check
	$(call check_sdc,$(call view,_func.sdc),$(RESULTS_DIR)/check/sdc_func.log) || { grep -v '^\[INFO' $(RESULTS_DIR)/check/sdc_func.log; exit 1; }
	grep -v '^\[INFO' $(RESULTS_DIR)/check/sdc_func.log
	$(call check_sdc,$(call view,_shift.sdc),$(RESULTS_DIR)/check/sdc_shift.log) || { grep -v '^\[INFO' $(RESULTS_DIR)/check/sdc_shift.log; exit 1; }
	grep -v '^\[INFO' $(RESULTS_DIR)/check/sdc_shift.log

check-view-netlist: $(call view,.v) $(SYNTH_NETLIST)
	$(call check_equivalence,$(call view,.v),$(SYNTH_DIR)/stages,$(RESULTS_DIR)/equivalence-views,scan)

# each check must fail on a view with one fault: a pin moved to another edge, the
# keep-out left open on one layer, an arc removed, an arc slowed, a fast view with
# the slow delays (as a session with several corners loaded writes it), constraints
# that source a missing file or name a missing pin, and a netlist with two outputs
# traded. The two outputs differ in the idle word that the lane sends from reset on
# (0xBCBCBCBC), so the difference shows without traffic; outputs that are equal while
# idle left the proof without an answer on the release layout
VIEW_BAD_PIN  := sns_data[0]
VIEW_BAD_HOLD := rxu_data[5]

check-layout-views-bad: $(VIEW_FILES)
	rm -rf $(VIEW_CHECK_DIR)
	mkdir -p $(VIEW_CHECK_DIR)
	scripts/break_view.py lef-pin $(call view,.lef) $(VIEW_CHECK_DIR)/moved.lef '$(VIEW_BAD_PIN)'
	! CHECK_LEF=$(VIEW_CHECK_DIR)/moved.lef openroad -no_splash -exit scripts/check_lef.tcl > $(VIEW_CHECK_DIR)/moved.log 2>&1
	grep -F 'FAIL: pin $(VIEW_BAD_PIN) at (' $(VIEW_CHECK_DIR)/moved.log | grep 'is on the top edge, the floorplan has bottom'
	scripts/break_view.py lef-obstruction $(call view,.lef) $(VIEW_CHECK_DIR)/open.lef Metal3
	! CHECK_LEF=$(VIEW_CHECK_DIR)/open.lef openroad -no_splash -exit scripts/check_lef.tcl > $(VIEW_CHECK_DIR)/open.log 2>&1
	grep 'FAIL: the keep-out is open on Metal3' $(VIEW_CHECK_DIR)/open.log
	mkdir -p $(VIEW_CHECK_DIR)/dropped $(VIEW_CHECK_DIR)/slowed $(VIEW_CHECK_DIR)/merged
	scripts/break_view.py liberty-drop $(call view,_fast_1p32V_m40C.lib) $(VIEW_CHECK_DIR)/dropped/$(DESIGN_NAME)_fast_1p32V_m40C.lib '$(VIEW_BAD_HOLD)' hold_rising
	! python3 scripts/check_liberty.py $(VIEW_LIMITS) $(call view,.lef) $(call view,_slow_1p08V_125C.lib) $(call view,_typ_1p20V_25C.lib) \
		$(VIEW_CHECK_DIR)/dropped/$(DESIGN_NAME)_fast_1p32V_m40C.lib > $(VIEW_CHECK_DIR)/dropped.log 2>&1
	grep -Fx 'FAIL: fast_1p32V_m40C: $(VIEW_BAD_HOLD) has no hold arc' $(VIEW_CHECK_DIR)/dropped.log
	scripts/break_view.py liberty-slow $(call view,_slow_1p08V_125C.lib) $(VIEW_CHECK_DIR)/slowed/$(DESIGN_NAME)_slow_1p08V_125C.lib sns_ready 5
	! python3 scripts/check_liberty.py $(VIEW_LIMITS) $(call view,.lef) $(VIEW_CHECK_DIR)/slowed/$(DESIGN_NAME)_slow_1p08V_125C.lib \
		$(call view,_typ_1p20V_25C.lib) $(call view,_fast_1p32V_m40C.lib) > $(VIEW_CHECK_DIR)/slowed.log 2>&1
	grep 'FAIL: slow_1p08V_125C: sns_ready misses its output budget by ' $(VIEW_CHECK_DIR)/slowed.log
	scripts/break_view.py liberty-corner $(call view,_slow_1p08V_125C.lib) $(VIEW_CHECK_DIR)/merged/$(DESIGN_NAME)_fast_1p32V_m40C.lib fast_1p32V_m40C
	! python3 scripts/check_liberty.py $(VIEW_LIMITS) $(call view,.lef) $(call view,_slow_1p08V_125C.lib) $(call view,_typ_1p20V_25C.lib) \
		$(VIEW_CHECK_DIR)/merged/$(DESIGN_NAME)_fast_1p32V_m40C.lib > $(VIEW_CHECK_DIR)/merged.log 2>&1
	grep -m 1 'FAIL: txu_k\[2\]: clock to output .* ns at fast_1p32V_m40C, .* ns at typ_1p20V_25C' $(VIEW_CHECK_DIR)/merged.log
	scripts/break_view.py sdc-source $(call view,_func.sdc) $(VIEW_CHECK_DIR)/sourcing.sdc $(DESIGN_NAME)_budgets.tcl
	! $(call check_sdc,$(VIEW_CHECK_DIR)/sourcing.sdc,$(VIEW_CHECK_DIR)/sourcing.log)
	grep 'FAIL: line [0-9]* runs source $(DESIGN_NAME)_budgets.tcl' $(VIEW_CHECK_DIR)/sourcing.log
	grep 'FAIL: the constraints stop: .*$(DESIGN_NAME)_budgets.tcl' $(VIEW_CHECK_DIR)/sourcing.log
	{ cat $(call view,_func.sdc); echo 'set_false_path -hold -to [get_pins {u_sns_if.missing/D}]'; } > $(VIEW_CHECK_DIR)/missing.sdc
	! $(call check_sdc,$(VIEW_CHECK_DIR)/missing.sdc,$(VIEW_CHECK_DIR)/missing.log)
	grep -F 'FAIL: get_pins u_sns_if.missing/D finds nothing' $(VIEW_CHECK_DIR)/missing.log
	scripts/break_view.py netlist-swap $(call view,.v) $(VIEW_CHECK_DIR)/traded.v 'txu_data[1]' 'txu_data[2]'
	! $(call check_equivalence,$(VIEW_CHECK_DIR)/traded.v,$(SYNTH_DIR)/stages,$(VIEW_CHECK_DIR)/equivalence,scan) > $(VIEW_CHECK_DIR)/traded.log 2>&1
	$(call equivalence_differs,$(VIEW_CHECK_DIR)/traded.log)
