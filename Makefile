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

.PHONY: all ci function signoff signoff-record check-views check-views-bad

# the hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode) and
# the pictures
all: views picture-final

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
