include flow/flow.mk
include model/model.mk
include scripts/checks.mk
include scripts/views.mk
include eco/eco.mk

SIGNOFF_CONFIG := signoff/manadora_cep.toml
SIGNOFF_JOBS   ?= 8

# checks that need only the sources
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: all ci function signoff signoff-record

# the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) and the picture
all: views picture

function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/function

ci:
	scripts/ci.sh

# every level from a clean checkout to GDS, then the sign-off run and the project's own checks
signoff: final gds clock-report clock-report-bad check-floorplan-final check-views check-views-bad checks
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/full

signoff-record: final gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff/full
