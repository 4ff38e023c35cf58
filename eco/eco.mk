ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src

# an ECO's inputs have no defaults, because each belongs to one change: the routed
# layout folder that it starts from (synth/, place/ and final/ of the flow), the
# patches to rtl/ and tb/, which must hold that layout's sources, the committed
# [frozen] table to compare with and that table's hand-written groups
ECO_BASE          ?=
ECO_PATCH         ?=
ECO_FROZEN        ?=
ECO_FROZEN_GROUPS ?=

ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv)))

# the base's layout and netlists, named apart from RESULTS_DIR, which the project's
# checks take as the ECO's folder
RELEASE_NETLIST = $(ECO_BASE)/synth/$(DESIGN_NAME).v
RELEASE_FINAL   = $(ECO_BASE)/final/$(DESIGN_NAME)

.PHONY: eco-inputs

# the base's synthesis stamp holds the sums of the RTL that it was built from, which
# must be those of rtl/ here, or the patches would describe another change
eco-inputs:
	@test -n '$(ECO_BASE)' || { echo "eco: set ECO_BASE to the routed layout folder that the ECO starts from, such as build/releases/2.0/build/flow"; exit 1; }
	@test -n '$(ECO_PATCH)' || { echo "eco: set ECO_PATCH to the ECO's patches to rtl/ and tb/"; exit 1; }
	@for file in $(RELEASE_NETLIST) $(RELEASE_FINAL).odb $(RELEASE_FINAL).v $(RELEASE_FINAL).def $(ECO_BASE)/place/chains.txt \
		$(ECO_BASE)/synth/inputs.sha256 $(ECO_PATCH); do \
		test -s $$file || { echo "eco: $$file is missing or empty"; exit 1; }; \
	done
	@test "$$(grep ' rtl/' $(ECO_BASE)/synth/inputs.sha256 | awk '{ print $$2 }' | LC_ALL=C sort | xargs)" = '$(sort $(wildcard rtl/*.sv))' \
		|| { echo "eco: rtl/ holds other files than the RTL of $(ECO_BASE)"; exit 1; }
	@grep ' rtl/' $(ECO_BASE)/synth/inputs.sha256 | sha256sum --check --quiet - \
		|| { echo "eco: rtl/ differs from the RTL of $(ECO_BASE)"; exit 1; }

.PHONY: eco-src

eco-src: $(ECO_SRC)/applied

# the base's RTL and testbench with the ECO's patches applied
$(ECO_SRC)/inputs.sha256: eco-inputs FORCE
	$(call content_stamp,$(sort $(wildcard rtl/*.sv tb/*.sv)) $(ECO_PATCH),)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $@
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)
	for patch in $(ECO_PATCH); do \
		[ -s $$patch ] || continue; \
		patch -p1 --forward --batch --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	! find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep .
	touch $@

# synthesis of the patched RTL with the release's settings
ECO_SYNTH   := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH)/$(DESIGN_NAME).v

.PHONY: eco-synth

eco-synth: $(ECO_NETLIST)

$(ECO_SYNTH)/inputs.sha256: $(ECO_SRC)/applied FORCE
	$(call content_stamp,$(ECO_RTL) $(SDC_FILE) tools/synth.tcl $(VIEWS),$(SYNTH_DONT_USE))

$(ECO_NETLIST): VERILOG_FILES = $(ECO_RTL)
$(ECO_NETLIST): SYNTH_DIR = $(ECO_SYNTH)
$(ECO_NETLIST): SYNTH_NETLIST = $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO_SYNTH)/inputs.sha256
	rm -rf $(ECO_SYNTH)/stages $@
	$(synthesize) > $(ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(ECO_SYNTH)/synth.log

# the ECO's stages
eco_stage = $(ECO_DIR)/$(1)/$(DESIGN_NAME)
ECO_ENV   = RELEASE_DIR=$(ECO_BASE) ECO_DIR=$(ECO_DIR)
CELL_LIBERTY := $(firstword $(SLOW_LIB_FILES))

# release nets that a new cone takes once z3 has proved them equal; 0 copies every gate
ECO_SHARE ?= 1

# a stage that fails leaves no database behind for the next one to take
define eco_layout_stage
	$(ECO_ENV) $(call run_layout,$(call eco_stage,$(1)),$(2)) > /dev/null || { rm -f $@; tail -20 $(call eco_stage,$(1)).log; exit 1; }
endef

# every register, port and SRAM pin of a stage's netlist against the patched synthesis
eco_cone_check = python3 eco/cones.py --check $(2) --liberty $(CELL_LIBERTY) --lef $(ADDITIONAL_LEFS) \
	--patched $(ECO_NETLIST) --layout $(call eco_stage,$(1)).v --report $(ECO_DIR)/$(1)/cone_check.rpt

.PHONY: eco-cones

eco-cones: $(call eco_stage,cones).odb

# changed cones copied in, new registers made, dead logic swept
$(ECO_DIR)/cones/inputs.sha256: $(ECO_NETLIST) FORCE
	$(call content_stamp,$(ECO_NETLIST) $(RELEASE_NETLIST) $(RELEASE_FINAL).odb eco/cones.py eco/cones.tcl $(VIEWS),$(LAYOUT_SETTINGS) $(ECO_SHARE))

$(call eco_stage,cones).odb: $(ECO_DIR)/cones/inputs.sha256
	python3 eco/cones.py --liberty $(CELL_LIBERTY) --lef $(ADDITIONAL_LEFS) --release $(RELEASE_NETLIST) \
		--patched $(ECO_NETLIST) --layout $(RELEASE_FINAL).v --patch $(ECO_DIR)/cones/patch.txt \
		--report $(ECO_DIR)/cones/cones.rpt --share $(ECO_SHARE)
	$(call eco_layout_stage,cones,eco/cones.tcl)
	$(call eco_cone_check,cones,--allow-open) || { rm -f $@; exit 1; }

.PHONY: eco-place

eco-place: $(call eco_stage,place).odb

# new cells on free sites near their nets, the release's cells locked
$(ECO_DIR)/place/inputs.sha256: $(call eco_stage,cones).odb FORCE
	$(call content_stamp,$(call eco_stage,cones).odb eco/place.tcl eco/common.tcl $(VIEWS),$(LAYOUT_SETTINGS) $(FILL_CELLS))

$(call eco_stage,place).odb: $(ECO_DIR)/place/inputs.sha256
	$(call eco_layout_stage,place,eco/place.tcl)
	grep '^eco placement' $(call eco_stage,place).log

.PHONY: eco-clock eco-scan

eco-clock: $(call eco_stage,clock).odb
eco-scan: $(call eco_stage,scan).odb

# new registers on the nearest leaves of their clock and reset trees
$(ECO_DIR)/clock/inputs.sha256: $(call eco_stage,place).odb FORCE
	$(call content_stamp,$(call eco_stage,place).odb eco/clock.tcl eco/common.tcl $(VIEWS),$(LAYOUT_SETTINGS))

$(call eco_stage,clock).odb: $(ECO_DIR)/clock/inputs.sha256
	$(call eco_layout_stage,clock,eco/clock.tcl)
	$(call eco_cone_check,clock,) || { rm -f $@; exit 1; }

# new registers stitched into their clock's chains
ECO_CHAINS := $(ECO_DIR)/scan/chains.txt

$(ECO_DIR)/scan/inputs.sha256: $(call eco_stage,clock).odb FORCE
	$(call content_stamp,$(call eco_stage,clock).odb $(ECO_BASE)/place/chains.txt eco/scan.tcl eco/common.tcl $(VIEWS),$(LAYOUT_SETTINGS))

$(call eco_stage,scan).odb: $(ECO_DIR)/scan/inputs.sha256
	$(call eco_layout_stage,scan,eco/scan.tcl)
	grep '^scan chain' $(call eco_stage,scan).log

.PHONY: eco-repair eco-route eco-final eco-gds

eco-repair: $(call eco_stage,repair).odb
eco-route: $(call eco_stage,route).odb
eco-final: $(call eco_stage,final).odb
eco-gds: $(call eco_stage,final).gds

# setup, hold, slew and load on the touched paths, at both corners
$(ECO_DIR)/repair/inputs.sha256: $(call eco_stage,scan).odb FORCE
	$(call content_stamp,$(call eco_stage,scan).odb $(SDC_FILE) eco/repair.tcl eco/common.tcl $(TIMING_SCRIPTS) $(PLATFORM_DIR)/setRC.tcl $(VIEWS) $(FAST_LIB_FILES),$(LAYOUT_SETTINGS))

$(call eco_stage,repair).odb: $(ECO_DIR)/repair/inputs.sha256
	$(call eco_layout_stage,repair,eco/repair.tcl)
	cat $(ECO_DIR)/repair/touched_before.tsv $(ECO_DIR)/repair/touched_after.tsv
	grep '^eco repair' $(call eco_stage,repair).log

# incremental global and detailed routes of the touched nets, antenna diodes
$(ECO_DIR)/route/inputs.sha256: $(call eco_stage,repair).odb FORCE
	$(call content_stamp,$(call eco_stage,repair).odb $(SDC_FILE) eco/route.tcl eco/common.tcl $(TIMING_SCRIPTS) $(PLATFORM_DIR)/setRC.tcl $(VIEWS) $(FAST_LIB_FILES),$(LAYOUT_SETTINGS))

$(call eco_stage,route).odb: $(ECO_DIR)/route/inputs.sha256
	$(call eco_layout_stage,route,eco/route.tcl)
	grep '^eco routing' $(call eco_stage,route).log

# fill, checks, extraction and reports by the release's own final stage
$(ECO_DIR)/final/inputs.sha256: $(call eco_stage,route).odb FORCE
	$(call content_stamp,$(call eco_stage,route).odb $(SDC_FILE) flow/finish.tcl $(TIMING_SCRIPTS) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(VIEWS) $(FAST_LIB_FILES),$(LAYOUT_SETTINGS) $(FILL_CELLS))

$(call eco_stage,final).odb: $(ECO_DIR)/final/inputs.sha256
	$(ECO_ENV) RESULTS_DIR=$(ECO_DIR) $(call run_layout,$(call eco_stage,final),flow/finish.tcl) > /dev/null \
		|| { rm -f $@; tail -20 $(call eco_stage,final).log; exit 1; }
	$(call eco_cone_check,final,) || { rm -f $@; exit 1; }
	cat $(ECO_DIR)/final/slack.tsv $(ECO_DIR)/final/electrical.rpt

$(call eco_stage,final).gds: $(call eco_stage,final).odb flow/stream_gds.py $(CELL_GDS)
	klayout -zz -r flow/stream_gds.py -rd def=$(call eco_stage,final).def -rd out=$@ -rd top=$(DESIGN_NAME) \
		-rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
		-rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd gds="$(CELL_GDS)" \
		-rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(ECO_DIR)/final/stream.log 2>&1 || { rm -f $@; tail $(ECO_DIR)/final/stream.log; exit 1; }
	tail -1 $(ECO_DIR)/final/stream.log

.PHONY: eco-equivalence

# the ECO's final netlist against the patched RTL, as the release's layout is checked
eco-equivalence: VERILOG_FILES = $(ECO_RTL)
eco-equivalence: $(call eco_stage,final).odb
	$(call check_equivalence,$(call eco_stage,final).v,$(ECO_SYNTH)/stages,$(ECO_DIR)/equivalence,scan)

.PHONY: eco-clock-report eco-scan-shift

# the release's clock report on the ECO's layout; its timing views are made anew
# from the ECO's final stage, since the report's rules take that stage as done
eco-clock-report: $(call eco_stage,final).odb
	rm -rf $(ECO_DIR)/views
	$(MAKE) RESULTS_DIR=$(ECO_DIR) -o $(call eco_stage,final).odb clock-report

# the release's shift simulation through the ECO's chains
eco-scan-shift: $(call eco_stage,final).odb
	$(MAKE) scan-shift FINAL_NETLIST=$(call eco_stage,final).v SCAN_CHAINS=$(ECO_CHAINS) CHECK_DIR=$(ECO_DIR)/checks

# the [frozen] table of the ECO's sign-off configuration, written again from the cells
# that the cone step removed; the committed copy must equal it
.PHONY: eco-frozen-input eco-frozen-table

eco-frozen-input:
	@test -n '$(ECO_FROZEN)' || { echo "eco: set ECO_FROZEN to the committed [frozen] table that the ECO's removed cells are compared with"; exit 1; }

eco-frozen-table: eco-frozen-input $(call eco_stage,cones).odb
	python3 eco/frozen_except.py $(ECO_DIR)/cones/removed.txt $(RELEASE_FINAL).def $(ECO_DIR)/frozen_eco.toml \
		$(if $(ECO_FROZEN_GROUPS),--groups $(ECO_FROZEN_GROUPS))
	cmp $(ECO_DIR)/frozen_eco.toml $(ECO_FROZEN) || { echo "$(ECO_FROZEN) differs from the ECO's removed cells: copy $(ECO_DIR)/frozen_eco.toml"; exit 1; }

# the cone check must fail on the ECO's netlist with the first NAND gate that the ECO
# added made an AND gate
.PHONY: eco-cone-check-bad

eco-cone-check-bad: $(call eco_stage,final).odb
	mkdir -p $(ECO_DIR)/check_bad
	awk '!done && /^ *sg13g2_nand2_1 eco_/ { sub(/sg13g2_nand2_1/, "sg13g2_and2_1"); done = 1 } { print }' \
		$(call eco_stage,final).v > $(ECO_DIR)/check_bad/$(DESIGN_NAME).v
	! cmp -s $(call eco_stage,final).v $(ECO_DIR)/check_bad/$(DESIGN_NAME).v
	! python3 eco/cones.py --check --liberty $(CELL_LIBERTY) --lef $(ADDITIONAL_LEFS) --patched $(ECO_NETLIST) \
		--layout $(ECO_DIR)/check_bad/$(DESIGN_NAME).v --report $(ECO_DIR)/check_bad/cone_check.rpt \
		> $(ECO_DIR)/check_bad/cone_check.log 2>&1
	grep -E '^roots compared [0-9]+, differ [1-9]' $(ECO_DIR)/check_bad/cone_check.log
