include flow/flow.mk
include model/model.mk
include scripts/checks.mk
include scripts/mutant_cases.mk
include scripts/cases.mk
include scripts/views.mk
include eco/eco.mk
include scripts/power.mk
include scripts/releases.mk
include scripts/probe.mk

SIGNOFF_CONFIG := signoff/manadora_cep.toml
SIGNOFF_JOBS   ?= 8

# checks that need only the sources
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: all ci function signoff signoff-record check-views check-views-bad spare-table density-report

# the hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode), the
# pictures, the spare cell table and the densities for the chip's fill
all: views picture-final spare-table density-report

spare-table: doc/spare_groups.rst

doc/spare_groups.rst: $(call stage,final).odb scripts/spare_table.tcl
	SPARE_DEF=$(call stage,final).def SPARE_TABLE=$@ openroad -no_splash -exit scripts/spare_table.tcl \
		> $(RESULTS_DIR)/final/spare_table.log 2>&1 || { grep 'spare table' $(RESULTS_DIR)/final/spare_table.log; exit 1; }
	grep 'spare table' $(RESULTS_DIR)/final/spare_table.log

# the kit's density deck on the final GDS, for the chip's fill: the block carries none,
# so the deck's minimum densities are missed by design and the run's verdict is not used
DENSITY_DIR  := $(RESULTS_DIR)/density
DENSITY_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc

density-report: doc/density.rst

doc/density.rst: $(call stage,final).gds scripts/density_table.py
	rm -rf $(DENSITY_DIR)
	mkdir -p $(DENSITY_DIR)
	cd $(DENSITY_DECK) && $(PYTHON_EXE) run_drc.py --path=$(CURDIR)/$(call stage,final).gds --topcell=$(DESIGN_NAME) \
		--density_only --density_thr=$(CHECK_THREADS) --run_dir=$(CURDIR)/$(DENSITY_DIR)/run > $(CURDIR)/$(DENSITY_DIR)/density.log 2>&1 || true
	python3 scripts/density_table.py $(DENSITY_DIR)/run/$(DESIGN_NAME)_$(DESIGN_NAME)_density.lyrdb $(DENSITY_DIR)/density.log $@

check-views: check-layout-views

check-views-bad: check-layout-views-bad

function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/function

ci:
	scripts/ci.sh

# the layout from a clean checkout, the project's checks on it, then the whole sign-off run
signoff: final gds clock-report clock-report-bad check-floorplan-final check-floorplan-final-bad \
		check-place-clocks check-place-clocks-bad check-gate-enable-bad check-gate-placement-bad \
		check-layout-views check-layout-views-bad checks checks-bad stops-netlist-fast stops-seed2 mutant-cases cases-before case-config-timing
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/full

signoff-record: final gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff/full
