include flow/flow.mk
include model/model.mk
include scripts/checks.mk
include scripts/views.mk
include eco/eco.mk
include scripts/power.mk
include scripts/releases.mk

SIGNOFF_CONFIG := signoff/manadora_cep.toml
SIGNOFF_JOBS   ?= 8

# checks that need only the sources
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: all ci function signoff signoff-record check-views check-views-bad spare-table

# the hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode), the
# pictures and the spare cell table
all: views picture-final spare-table

spare-table: doc/spare_groups.rst

doc/spare_groups.rst: $(call stage,final).odb scripts/spare_table.tcl
	SPARE_DEF=$(call stage,final).def SPARE_TABLE=$@ openroad -no_splash -exit scripts/spare_table.tcl \
		> $(RESULTS_DIR)/final/spare_table.log 2>&1 || { grep 'spare table' $(RESULTS_DIR)/final/spare_table.log; exit 1; }
	grep 'spare table' $(RESULTS_DIR)/final/spare_table.log

check-views: check-layout-views

check-views-bad: check-layout-views-bad

function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/function

ci:
	scripts/ci.sh

# the layout from a clean checkout, the project's checks on it, then the whole sign-off run
signoff: final gds clock-report clock-report-bad check-floorplan-final check-layout-views check-layout-views-bad \
		checks stops-netlist-fast stops-seed2
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/full

signoff-record: final gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff/full
