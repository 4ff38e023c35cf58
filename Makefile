include flow/flow.mk
include model/model.mk

SIGNOFF_CONFIG := signoff/manadora_cep.toml
SIGNOFF_JOBS   ?= 8

# checks that need only the sources
CI_CHECKS ?= lock,design,bench

.PHONY: all ci function signoff

all: place picture

function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/function

ci:
	scripts/ci.sh

signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/full
