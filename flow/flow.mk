include tools/tools.mk

export DESIGN_NAME  := manadora_cep
export NUM_CORES    ?= 8
export RESULTS_DIR  := build/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
          RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# cells as sign-off reads them, from the platform; SRAMs from the kit, because the
# platform's copy of the 512x64 view gives its outputs a load limit of 6.4e-14 pF
export TECH_LEF        := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF          := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS := $(foreach macro,$(MACROS),$(SRAM)/lef/$(macro).lef)
export SLOW_LIB_FILES  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                          $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
export TYP_LIB_FILES   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                          $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_typ_1p20V_25C.lib)
export FAST_LIB_FILES  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                          $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)

export VERILOG_FILES  ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE       := constraints/func.sdc

# flops with an inverted output have no scan twin of the kind the chains use, and
# latches, three-state drivers and scan flops never come from synthesis
export SYNTH_DONT_USE := sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* \
                         sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1
export DONT_USE_CELLS := sg13g2_dfrbp_* sg13g2_sdfrbp_* sg13g2_sdfbbp_1 sg13g2_dlh* sg13g2_dll* \
                         sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1

# fill cells only: the kit's decap cells break rule M1.b
export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

export MIN_ROUTING_LAYER := Metal1
export MAX_ROUTING_LAYER := Metal5

export SYNTH_DIR     := $(RESULTS_DIR)/synth
export SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v

stage = $(RESULTS_DIR)/$(1)/$(DESIGN_NAME)
VIEWS := $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES)
LAYOUT_SETTINGS := $(DONT_USE_CELLS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)
TIMING_SCRIPTS  := flow/flow_timing.tcl $(ESTIMATE_TCL)

# a stage reruns when the content of its inputs or settings changes, never for a
# newer date alone: its stamp is rewritten only when the sums differ
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# a stage that fails leaves no database behind for the next one to take
define layout_stage
	$(call run_layout,$(call stage,$(1)),$(2)) > /dev/null || { rm -f $@; tail -20 $(call stage,$(1)).log; exit 1; }
endef

.PHONY: synth floorplan scan pdn place cts grt route final gds views clock-report clock-report-cts clock-report-bad picture picture-final power-sources equivalence equivalence-place equivalence-bad early check-floorplan check-floorplan-bad check-floorplan-final check-floorplan-final-bad \
	check-place-clocks check-place-clocks-bad check-gate-enable-bad check-gate-placement-bad flow-ci FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(call stage,floorplan).odb
scan: $(call stage,scan).odb
pdn: $(call stage,pdn).odb
place: $(call stage,place).odb
cts: $(call stage,cts).odb
grt: $(call stage,grt).odb
route: $(call stage,route).odb
final: $(call stage,final).odb
gds: $(call stage,final).gds
picture: $(call stage,place).png
picture-final: doc/layout.png

flow-ci: place check-place-clocks check-place-clocks-bad check-gate-enable-bad check-gate-placement-bad \
	check-floorplan check-floorplan-bad equivalence equivalence-place equivalence-bad early

# synthesis
$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(VERILOG_FILES) $(SDC_FILE) tools/synth.tcl $(VIEWS),$(SYNTH_DONT_USE))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $@
	$(synthesize) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(SYNTH_DIR)/synth.log

# floorplan, scan flops, power grid, placement
$(RESULTS_DIR)/floorplan/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) $(SDC_FILE) flow/floorplan.tcl $(VIEWS),$(LAYOUT_SETTINGS))

$(call stage,floorplan).odb: $(RESULTS_DIR)/floorplan/inputs.sha256
	$(call layout_stage,floorplan,flow/floorplan.tcl)

$(RESULTS_DIR)/scan/inputs.sha256: $(call stage,floorplan).odb FORCE
	$(call content_stamp,$(call stage,floorplan).odb $(SDC_FILE) flow/scan_swap.tcl $(VIEWS),$(LAYOUT_SETTINGS))

$(call stage,scan).odb: $(RESULTS_DIR)/scan/inputs.sha256
	$(call layout_stage,scan,flow/scan_swap.tcl)

$(RESULTS_DIR)/pdn/inputs.sha256: $(call stage,scan).odb FORCE
	$(call content_stamp,$(call stage,scan).odb $(SDC_FILE) flow/pdn.tcl $(VIEWS),$(LAYOUT_SETTINGS))

$(call stage,pdn).odb: $(RESULTS_DIR)/pdn/inputs.sha256
	$(call layout_stage,pdn,flow/pdn.tcl)

$(RESULTS_DIR)/place/inputs.sha256: $(call stage,pdn).odb FORCE
	$(call content_stamp,$(call stage,pdn).odb $(SDC_FILE) flow/place.tcl flow/check_clocks.tcl flow/spare_cells.tcl flow/spare_clocks.tcl flow/scan_stitch.tcl $(PLATFORM_DIR)/setRC.tcl $(VIEWS),$(LAYOUT_SETTINGS))

$(call stage,place).odb: $(RESULTS_DIR)/place/inputs.sha256
	$(call layout_stage,place,flow/place.tcl)
	cat $(RESULTS_DIR)/place/slack.tsv

# reset trees, clock trunk and trees, and timing repair at both corners
$(RESULTS_DIR)/cts/inputs.sha256: $(call stage,place).odb FORCE
	$(call content_stamp,$(call stage,place).odb $(SDC_FILE) flow/cts.tcl $(TIMING_SCRIPTS) $(PLATFORM_DIR)/setRC.tcl $(VIEWS) $(FAST_LIB_FILES),$(LAYOUT_SETTINGS) $(CTS_SKEW_ARGS))

$(call stage,cts).odb: $(RESULTS_DIR)/cts/inputs.sha256
	$(call layout_stage,cts,flow/cts.tcl)
	cat $(RESULTS_DIR)/cts/slack.tsv

# global routes, antenna diodes
$(RESULTS_DIR)/grt/inputs.sha256: $(call stage,cts).odb FORCE
	$(call content_stamp,$(call stage,cts).odb $(SDC_FILE) flow/global_route.tcl $(TIMING_SCRIPTS) $(PLATFORM_DIR)/setRC.tcl $(VIEWS) $(FAST_LIB_FILES),$(LAYOUT_SETTINGS))

$(call stage,grt).odb: $(RESULTS_DIR)/grt/inputs.sha256
	$(call layout_stage,grt,flow/global_route.tcl)
	cat $(RESULTS_DIR)/grt/slack.tsv $(RESULTS_DIR)/grt/electrical.rpt

# detailed routes
$(RESULTS_DIR)/route/inputs.sha256: $(call stage,grt).odb FORCE
	$(call content_stamp,$(call stage,grt).odb $(SDC_FILE) flow/route.tcl $(TIMING_SCRIPTS) $(PLATFORM_DIR)/setRC.tcl $(VIEWS) $(FAST_LIB_FILES),$(LAYOUT_SETTINGS))

$(call stage,route).odb: $(RESULTS_DIR)/route/inputs.sha256
	$(call layout_stage,route,flow/route.tcl)

# fill, checks, the final layout and its netlist
$(RESULTS_DIR)/final/inputs.sha256: $(call stage,route).odb FORCE
	$(call content_stamp,$(call stage,route).odb $(SDC_FILE) flow/finish.tcl $(TIMING_SCRIPTS) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(VIEWS) $(FAST_LIB_FILES),$(LAYOUT_SETTINGS) $(FILL_CELLS))

$(call stage,final).odb: $(RESULTS_DIR)/final/inputs.sha256
	$(call layout_stage,final,flow/finish.tcl)
	cat $(RESULTS_DIR)/final/slack.tsv $(RESULTS_DIR)/final/electrical.rpt

# GDS: the final DEF with the kit's cell and SRAM layouts merged in
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
            $(foreach macro,$(MACROS),$(SRAM)/gds/$(macro).gds)
# the SRAMs' bit-cell kit holds placeholder cells with no shapes
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(call stage,final).gds: $(call stage,final).odb flow/stream_gds.py $(CELL_GDS)
	klayout -zz -r flow/stream_gds.py -rd def=$(call stage,final).def -rd out=$@ -rd top=$(DESIGN_NAME) \
		-rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
		-rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd gds="$(CELL_GDS)" \
		-rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(RESULTS_DIR)/final/stream.log 2>&1 || { rm -f $@; tail $(RESULTS_DIR)/final/stream.log; exit 1; }
	tail -1 $(RESULTS_DIR)/final/stream.log

# hand-off views: LEF, Liberty and SPEF per corner, netlist and the SDC of each mode
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
lib_files_slow_1p08V_125C := $(SLOW_LIB_FILES)
lib_files_typ_1p20V_25C   := $(TYP_LIB_FILES)
lib_files_fast_1p32V_m40C := $(FAST_LIB_FILES)
view = $(RESULTS_DIR)/views/$(DESIGN_NAME)$(1)
VIEW_FILES := $(call view,.lef) $(call view,.v) $(call view,_func.sdc) $(call view,_shift.sdc) \
              $(foreach corner,$(VIEW_CORNERS),$(call view,_$(corner).lib) $(call view,_$(corner).spef))

views: $(VIEW_FILES) $(call stage,final).gds

# timing models take the clock port's driving cell into every arc, so they are
# written from constraints without it
$(call view,_model.sdc): $(SDC_FILE)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(call view,_%.lib) $(call view,_%.spef): $(call stage,final).odb $(call view,_model.sdc) flow/timing_view.tcl
	VIEW_CORNER=$* VIEW_LIB_FILES="$(lib_files_$*)" VIEW_SDC=$(call view,_model.sdc) \
		$(call run_layout,$(call view,_$*),flow/timing_view.tcl) > /dev/null || { tail $(call view,_$*).log; exit 1; }

$(call view,_%.sdc): $(call stage,final).odb constraints/%.sdc flow/abstract.tcl
	@mkdir -p $(@D)
	VIEW_MODE=$* $(call run_layout,$(call view,_$*),flow/abstract.tcl) > /dev/null || { tail $(call view,_$*).log; exit 1; }

$(call view,.lef) $(call view,.v): $(call view,_func.sdc)

# clock trees and reset release against the targets, at every corner
CLOCK_REPORT_ENV = CLOCK_SPEF=$(call view,_%s.spef) TYP_LIB_FILES="$(TYP_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)"

clock-report: $(call stage,final).odb $(foreach corner,$(VIEW_CORNERS),$(call view,_$(corner).spef))
	CLOCK_DEF=$(call stage,final).def CLOCK_REPORT=$(RESULTS_DIR)/final/clock_report.tsv $(CLOCK_REPORT_ENV) \
		openroad -no_splash -exit scripts/clock_report.tcl > $(RESULTS_DIR)/final/clock_report.log 2>&1 \
		|| { grep 'clock report' $(RESULTS_DIR)/final/clock_report.log; exit 1; }
	grep -E '^(slow|typ|fast)|clock report' $(RESULTS_DIR)/final/clock_report.log

# the same after the clock tree step, on wires estimated from the placement by the
# layers' values alone, which put more capacitance on short nets than extraction
# does: its delays come out high, and it guides the tree rather than signs it off
clock-report-cts: $(call stage,cts).odb
	CLOCK_DEF=$(call stage,cts).def CLOCK_REPORT=$(RESULTS_DIR)/cts/clock_report.tsv CLOCK_SPEF=placement \
		TYP_LIB_FILES="$(TYP_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
		openroad -no_splash -exit scripts/clock_report.tcl > $(RESULTS_DIR)/cts/clock_report.log 2>&1 \
		|| { grep -E '^(slow|typ|fast)|clock report' $(RESULTS_DIR)/cts/clock_report.log; exit 1; }
	grep -E '^(slow|typ|fast)|clock report' $(RESULTS_DIR)/cts/clock_report.log

# the report must fail without parasitics, on a register and a spare flop clocked
# from the trunk, on a clock gate whose output is cut and on a spare flop whose
# clock pin is cut
CHECK_REGISTER := u_cfg_regs.busy$$_DFF_P_
CHECK_GATE     := u_cfg_regs.u_cfg_gate.u_cell
CHECK_SPARE_TRUNK := spare_05_dff_0
CHECK_SPARE_CUT   := spare_05_dff_1
clock-report-bad: clock-report
	mkdir -p $(RESULTS_DIR)/check
	! CLOCK_DEF=$(call stage,final).def CLOCK_REPORT=$(RESULTS_DIR)/check/clock_missing.tsv $(CLOCK_REPORT_ENV) \
		CLOCK_SPEF=$(RESULTS_DIR)/check/none_%s.spef openroad -no_splash -exit scripts/clock_report.tcl > $(RESULTS_DIR)/check/clock_missing.log 2>&1
	grep 'FAIL: cannot read .*none_slow_1p08V_125C.spef' $(RESULTS_DIR)/check/clock_missing.log
	awk -v pin='( $(CHECK_REGISTER) CLK )' -v gate='( $(CHECK_GATE) GCLK )' \
		-v spare='( $(CHECK_SPARE_TRUNK) CLK )' -v spare_cut='( $(CHECK_SPARE_CUT) CLK )' ' \
		function cut(text) { at = index($$0, text); if (at) $$0 = substr($$0, 1, at - 1) substr($$0, at + length(text)) } \
		{ cut(pin); cut(gate); cut(spare); cut(spare_cut) } \
		/^ *- clk_core_trunk_1 / { at = index($$0, " + USE"); $$0 = substr($$0, 1, at - 1) " " pin " " spare substr($$0, at) } { print }' \
		$(call stage,final).def > $(RESULTS_DIR)/check/early_register.def
	! CLOCK_DEF=$(RESULTS_DIR)/check/early_register.def CLOCK_REPORT=$(RESULTS_DIR)/check/clock_early.tsv $(CLOCK_REPORT_ENV) \
		openroad -no_splash -exit scripts/clock_report.tcl > $(RESULTS_DIR)/check/clock_early.log 2>&1
	grep 'FAIL: slow_1p08V_125C clk_core skew' $(RESULTS_DIR)/check/clock_early.log
	grep 'FAIL: clock gate $(CHECK_GATE) clocks no register' $(RESULTS_DIR)/check/clock_early.log
	grep -x 'clock report: FAIL: spare flop $(CHECK_SPARE_TRUNK) is not on a leaf of the clk_core tree' $(RESULTS_DIR)/check/clock_early.log
	grep -x 'clock report: FAIL: spare flop $(CHECK_SPARE_CUT) has no clock' $(RESULTS_DIR)/check/clock_early.log

# the router's database is not readable by openroad, so the picture comes from the DEF
$(RESULTS_DIR)/picture/inputs.sha256: $(call stage,place).odb FORCE
	$(call content_stamp,$(call stage,place).def flow/picture.tcl,)

$(call stage,place).png: $(RESULTS_DIR)/picture/inputs.sha256
	PICTURE_STAGE=place PICTURE_WIDTH=1600 PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(RESULTS_DIR)/picture/picture.log 2>&1 \
		|| { tail $(RESULTS_DIR)/picture/picture.log; exit 1; }

# the routed layout by unit, with macros, keep-out and port groups, and the small
# copy that the README shows: $(call draw_layout,PNG,WIDTH,LOG)
draw_layout = klayout -zz -r flow/layout_picture.py -rd def=$(call stage,final).def \
	-rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd out=$(1) -rd width=$(2) > $(3) 2>&1 || { tail $(3); exit 1; }

$(RESULTS_DIR)/picture_final/inputs.sha256: $(call stage,final).odb FORCE
	$(call content_stamp,$(call stage,final).def flow/layout_picture.py $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),)

$(call stage,final).png: $(RESULTS_DIR)/picture_final/inputs.sha256
	$(call draw_layout,$@,1600,$(RESULTS_DIR)/picture_final/picture.log)

doc/layout.png: $(call stage,final).png
	$(call draw_layout,$@,640,$(RESULTS_DIR)/picture_final/small.log)

# equivalence with the RTL, of the synthesized and of the placed netlist
equivalence: $(SYNTH_NETLIST)
	$(call check_equivalence,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,$(RESULTS_DIR)/equivalence)

equivalence-place: $(call stage,place).odb
	$(call check_equivalence,$(call stage,place).v,$(SYNTH_DIR)/stages,$(RESULTS_DIR)/equivalence-place,scan)

# the check must find the difference when the AND before the cfg_ack register is
# an OR, and must fail, not pass, when the proof runs out of time
equivalence-bad: $(SYNTH_NETLIST)
	mkdir -p $(RESULTS_DIR)/check
	perl -0pe '($$net) = /cfg_ack\$$_DFF\w*\s+\(.*?\.D\((\w+)\)/s; s/sg13g2_and2_1(\s+\S+\s+\(\s*\.X\(\Q$$net\E\))/sg13g2_or2_1$$1/s' \
		$(SYNTH_NETLIST) > $(RESULTS_DIR)/check/ack_or.v
	test $$(diff $(SYNTH_NETLIST) $(RESULTS_DIR)/check/ack_or.v | grep -c '^>') -eq 1
	status=0; $(call check_equivalence,$(RESULTS_DIR)/check/ack_or.v,$(SYNTH_DIR)/stages,$(RESULTS_DIR)/equivalence-bad) \
		> $(RESULTS_DIR)/check/ack_or.log 2>&1 || status=$$?; test $$status -eq 1
	grep -x 'equivalence: FAIL, the netlist differs from the RTL: .*cfg_ack.*' $(RESULTS_DIR)/check/ack_or.log
	status=0; EQUIVALENCE_SECONDS=2 $(call check_equivalence,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,$(RESULTS_DIR)/equivalence-short) \
		> $(RESULTS_DIR)/check/short.log 2>&1 || status=$$?; test $$status -eq 2
	grep -x 'equivalence: FAIL, no answer: .*' $(RESULTS_DIR)/check/short.log

# constraints and taps of the placed design
EARLY_CONFIG ?= signoff/$(DESIGN_NAME).toml

early: $(call stage,place).odb
	signoff run $(EARLY_CONFIG) --early $(call stage,place).def --out $(RESULTS_DIR)/early -j $(NUM_CORES)

# floorplan and scan targets of the placed and of the routed design
check-floorplan: $(call stage,place).odb
	CHECK_STAGE=placed CHECK_DEF=$(call stage,place).def openroad -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-final: $(call stage,final).odb
	CHECK_STAGE=routed CHECK_DEF=$(call stage,final).def openroad -no_splash -exit scripts/check_floorplan.tcl \
		> $(RESULTS_DIR)/final/check_floorplan.log 2>&1 || { cat $(RESULTS_DIR)/final/check_floorplan.log; exit 1; }
	cat $(RESULTS_DIR)/final/check_floorplan.log

# on the routed design the check must fail on a wire run into the keep-out, on a
# layout over 54.3 % (four hundred buffers upsized) and on the spare cells' faults
check-floorplan-final-bad: $(call stage,final).odb
	mkdir -p $(RESULTS_DIR)/check
	awk '/^DIEAREA/ { x = $$7 - 100000; y = $$8 - 100000 } /^ +- clk_core [(] PIN / { net = 1 } \
		net && /\+ ROUTED / { sub(/\+ ROUTED /, "+ ROUTED Metal2 ( " x " " y " ) ( " x " " y - 20000 " )\n    NEW "); net = 0 } { print }' \
		$(call stage,final).def > $(RESULTS_DIR)/check/keepout_wire.def
	! CHECK_STAGE=routed CHECK_DEF=$(RESULTS_DIR)/check/keepout_wire.def openroad -no_splash -exit scripts/check_floorplan.tcl \
		> $(RESULTS_DIR)/check/keepout_wire.log 2>&1
	grep 'FAIL: 1 wiring statements reach into the keep-out' $(RESULTS_DIR)/check/keepout_wire.log
	! CHECK_STAGE=routed CHECK_DEF=$(call stage,place).def openroad -no_splash -exit scripts/check_floorplan.tcl \
		> $(RESULTS_DIR)/check/placed_as_routed.log 2>&1
	grep 'FAIL: utilization .* when routed' $(RESULTS_DIR)/check/placed_as_routed.log
	awk '/^COMPONENTS / { cells = 1 } cells && / sg13g2_buf_1 \+ / && swapped < 400 { sub(/ sg13g2_buf_1 /, " sg13g2_buf_16 "); swapped++ } \
		{ print }' $(call stage,final).def > $(RESULTS_DIR)/check/over_budget.def
	! CHECK_STAGE=routed CHECK_DEF=$(RESULTS_DIR)/check/over_budget.def openroad -no_splash -exit scripts/check_floorplan.tcl \
		> $(RESULTS_DIR)/check/over_budget.log 2>&1
	grep -E 'FAIL: utilization 54\.[4-9] % against 53\.7 to 54\.3 % when routed' $(RESULTS_DIR)/check/over_budget.log
	$(call spare_faults,$(call stage,final).def,$(RESULTS_DIR)/check/spare_routed.def)
	! CHECK_STAGE=routed CHECK_DEF=$(RESULTS_DIR)/check/spare_routed.def openroad -no_splash -exit scripts/check_floorplan.tcl \
		> $(RESULTS_DIR)/check/spare_routed.log 2>&1
	for line in $(SPARE_FAULTS); do grep -x "$$line" $(RESULTS_DIR)/check/spare_routed.log || exit 1; done

# spare cells gone wrong: an output on a functional net, a flop's data on the
# tie-high net and its clock on a tie-low net, a cell in a macro's halo and one left
# movable: $(call spare_faults,DEF,OUT)
spare_faults = awk -v output='( spare_03_nand2 Y )' -v data='( spare_04_dff_0 D )' -v clock='( spare_05_dff_1 CLK )' ' \
	function cut(pin) { at = index($$0, pin); if (at) $$0 = substr($$0, 1, at - 1) substr($$0, at + length(pin) + 1) } \
	NR == FNR { if (/^ +- u_history[^ ]* RM_/) { x = $$7 + 50000; y = $$8 - 11340 } next } \
	/^NETS / { nets = 1 } { cut(data); cut(clock) } \
	nets && /^ +- cfg_ack / { sub(/^ +- [^ ]+ /, "&" output " ") } \
	/^ +- spare_04_tiehi_net / { sub(/^ +- [^ ]+ /, "&" data " ") } \
	/^ +- spare_05_tielo_2_net / { sub(/^ +- [^ ]+ /, "&" clock " ") } \
	/^ +- spare_00_inv_0 / { sub(/[(] [0-9]+ [0-9]+ [)]/, "( " x " " y " )") } \
	/^ +- spare_07_mux2 / { sub(/ FIXED /, " PLACED ") } { print }' $(1) $(1) > $(2)
SPARE_FAULTS := 'FAIL: spare output spare_03_nand2/Y drives cfg_ack' \
	'FAIL: spare_04_dff_0/D is not on a tie-low net of spare_04' \
	'FAIL: spare flop spare_05_dff_1 has no clock on its clock pin' \
	'FAIL: spare_00_inv_0 lies in the halo of u_history_ram.u_macro' \
	'FAIL: spare_07_mux2 is PLACED, not fixed'

# the check must fail on a macro turned by 90 degrees, on a pin moved to another edge
# and on the spare cells' faults
check-floorplan-bad: $(call stage,place).odb
	mkdir -p $(RESULTS_DIR)/check
	sed -E 's/^( +- [^ ]*u_history[^ ]* RM_[^ ]+ \+ FIXED \( [0-9]+ [0-9]+ \)) N ;/\1 W ;/' \
		$(call stage,place).def > $(RESULTS_DIR)/check/rotated.def
	awk '/^DIEAREA/ { top = $$8 } /^ +- sns_data\[0\] / { pin = 1 } pin && /PLACED/ { sub(/ [0-9]+ \) N ;/, " " top - 360 " ) S ;"); pin = 0 } { print }' \
		$(call stage,place).def > $(RESULTS_DIR)/check/moved.def
	! CHECK_STAGE=placed CHECK_DEF=$(RESULTS_DIR)/check/rotated.def openroad -no_splash -exit scripts/check_floorplan.tcl > $(RESULTS_DIR)/check/rotated.log 2>&1
	grep 'FAIL: .*u_history.* is turned to R90' $(RESULTS_DIR)/check/rotated.log
	! CHECK_STAGE=placed CHECK_DEF=$(RESULTS_DIR)/check/moved.def openroad -no_splash -exit scripts/check_floorplan.tcl > $(RESULTS_DIR)/check/moved.log 2>&1
	grep 'FAIL: port sns_data\[0\] is on the top edge' $(RESULTS_DIR)/check/moved.log
	$(call spare_faults,$(call stage,place).def,$(RESULTS_DIR)/check/spare_placed.def)
	! CHECK_STAGE=placed CHECK_DEF=$(RESULTS_DIR)/check/spare_placed.def openroad -no_splash -exit scripts/check_floorplan.tcl > $(RESULTS_DIR)/check/spare_placed.log 2>&1
	for line in $(SPARE_FAULTS); do grep -x "$$line" $(RESULTS_DIR)/check/spare_placed.log || exit 1; done

# the placement step's clock checks, run alone on a database: $(call check_clocks,ODB,STAGE,CHECKS,LOG_STEM)
CLOCK_CHECK_DIR := $(RESULTS_DIR)/check/clocks
check_clocks = CHECK_DB=$(1) CHECK_STAGE=$(2) CHECK_CLOCKS='$(3)' $(call run_layout,$(4),scripts/check_place_clocks.tcl) > /dev/null

# a bad copy of a stage's database: $(call break_clocks,ODB,EDIT,COPY)
break_clocks = mkdir -p $(CLOCK_CHECK_DIR) && BREAK_DB=$(1) BREAK_EDIT='$(2)' BREAK_OUT=$(3) \
	$(call run_layout,$(basename $(3))_edit,scripts/break_clocks.tcl) > /dev/null

# the same checks on the placed database
check-place-clocks: $(call stage,place).odb
	mkdir -p $(CLOCK_CHECK_DIR)
	$(call check_clocks,$(call stage,place).odb,placed,endpoints crossings enables gates,$(CLOCK_CHECK_DIR)/placed) \
		|| { grep FAIL $(CLOCK_CHECK_DIR)/placed.log; exit 1; }
	grep -E '^(endpoints|clock crossings|clock gate enables|clock gates|clock checks):' $(CLOCK_CHECK_DIR)/placed.log

# the endpoint check must fail on a register whose clock is cut before placement, and
# on a spare flop whose clock is cut after it
CHECK_SPARE_FLOP := spare_07_dff_0
check-place-clocks-bad: $(call stage,place).odb
	$(call break_clocks,$(call stage,pdn).odb,cut-clock $(CHECK_REGISTER),$(CLOCK_CHECK_DIR)/register_cut.odb)
	! $(call check_clocks,$(CLOCK_CHECK_DIR)/register_cut.odb,pdn,endpoints,$(CLOCK_CHECK_DIR)/register_cut)
	grep -x 'FAIL: [0-9]* unconstrained or unclocked pins, such as {$(CHECK_REGISTER)/CLK}.*' $(CLOCK_CHECK_DIR)/register_cut.log
	$(call break_clocks,$(call stage,place).odb,cut-clock $(CHECK_SPARE_FLOP),$(CLOCK_CHECK_DIR)/spare_cut.odb)
	! $(call check_clocks,$(CLOCK_CHECK_DIR)/spare_cut.odb,placed,endpoints,$(CLOCK_CHECK_DIR)/spare_cut)
	grep -x 'FAIL: 1 spare flops with a clock pin that reaches no clock, such as $(CHECK_SPARE_FLOP)' $(CLOCK_CHECK_DIR)/spare_cut.log

# the enable check must fail on a core gate whose enable is taken from a sensor flop
CHECK_ENABLE_GATE := u_history.u_load_gate.u_cell
CHECK_SENSOR_FLOP := u_sns_if.valid_q$$_DFF_P_
check-gate-enable-bad: $(call stage,place).odb
	$(call break_clocks,$(call stage,place).odb,enable-from $(CHECK_ENABLE_GATE) $(CHECK_SENSOR_FLOP),$(CLOCK_CHECK_DIR)/foreign_enable.odb)
	! $(call check_clocks,$(CLOCK_CHECK_DIR)/foreign_enable.odb,placed,enables,$(CLOCK_CHECK_DIR)/foreign_enable)
	grep -x 'FAIL: 1 clock gate enables take another clock.s flops, such as {$(CHECK_ENABLE_GATE)/GATE from $(CHECK_SENSOR_FLOP)}' \
		$(CLOCK_CHECK_DIR)/foreign_enable.log

# the gate placement check must fail on a spare flop clocked from a gate, and on a gate
# moved 100 um east of where placement left it
check-gate-placement-bad: $(call stage,place).odb
	$(call break_clocks,$(call stage,place).odb,behind-gate $(CHECK_SPARE_FLOP) $(CHECK_ENABLE_GATE),$(CLOCK_CHECK_DIR)/spare_gated.odb)
	! $(call check_clocks,$(CLOCK_CHECK_DIR)/spare_gated.odb,placed,gates,$(CLOCK_CHECK_DIR)/spare_gated)
	grep -x 'FAIL: spare flop $(CHECK_SPARE_FLOP) is behind clock gate $(CHECK_ENABLE_GATE)' $(CLOCK_CHECK_DIR)/spare_gated.log
	$(call break_clocks,$(call stage,place).odb,move $(CHECK_ENABLE_GATE) 100 0,$(CLOCK_CHECK_DIR)/gate_moved.odb)
	! $(call check_clocks,$(CLOCK_CHECK_DIR)/gate_moved.odb,placed,gates,$(CLOCK_CHECK_DIR)/gate_moved)
	grep -x 'FAIL: 1 clock gates stand more than 50 um from the centroid of their flops, such as $(CHECK_ENABLE_GATE) ([0-9.]* um)' \
		$(CLOCK_CHECK_DIR)/gate_moved.log

FORCE:

# the chip's feed points for the static drop, from the routed grid; the result is committed
power-sources: $(call stage,final).odb
	python3 scripts/power_sources.py $(call stage,final).def signoff/power.toml
