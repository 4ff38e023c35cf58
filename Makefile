include flow/flow.mk
include model/model.mk
include scripts/checks.mk
include scripts/views.mk
include eco/eco.mk

SIGNOFF_CONFIG := signoff/manadora_cep.toml
ECO_CONFIG     := signoff/manadora_cep_eco.toml
SIGNOFF_JOBS   ?= 8

# checks that need only the sources, of release 1.0 and of the patched copy
CI_CHECKS     ?= lock,design,bench,coverage,mutants
ECO_CI_CHECKS ?= lock,design,bench

# the project's rules run on the ECO layout: the release's targets with the ECO's folders,
# its netlist, chains, patched RTL and testbench, and its final database taken as built
ECO_FINAL  := build/eco/final/$(DESIGN_NAME)
ECO_CHAINS ?= build/eco/scan/chains.txt
eco_make = $(MAKE) --no-print-directory RESULTS_DIR=build/eco VERILOG_FILES="$(ECO_RTL)" \
	FINAL_NETLIST=$(ECO_FINAL).v SCAN_CHAINS=$(ECO_CHAINS) CHECK_DIR=build/eco/checks \
	CHECK_RTL="$(ECO_RTL)" BENCH_DESIGN=eco/design.json \
	-o $(ECO_FINAL).odb -o $(ECO_FINAL).gds -o build/eco/synth/$(DESIGN_NAME).v

.PHONY: all ci function eco-function signoff signoff-record signoff-release signoff-release-record \
        release-layout check-views check-views-bad eco-checks eco-views-source

# the rules above take the ECO's layout as built, so views made from another ECO layout
# are removed first, judged by the content of the layout and its extraction
eco-views-source: eco-gds
	@mkdir -p build/eco/views
	@sha256sum $(ECO_FINAL).odb $(ECO_FINAL).spef > build/eco/views/source.sha256.new
	@if cmp -s build/eco/views/source.sha256.new build/eco/views/source.sha256; then \
		rm build/eco/views/source.sha256.new; \
	else \
		rm -rf build/eco/views/* && sha256sum $(ECO_FINAL).odb $(ECO_FINAL).spef > build/eco/views/source.sha256; \
	fi

# the hand-off views of release 1.1 (GDS, LEF, Liberty and SPEF per corner, netlist, SDC
# per mode) from the ECO database, and the pictures
all: eco-views-source eco-src
	$(eco_make) views picture-final

check-views: eco-views-source eco-src
	$(eco_make) check-layout-views

check-views-bad: eco-views-source eco-src
	$(eco_make) check-layout-views-bad

function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/function

eco-function: eco-src
	signoff run $(ECO_CONFIG) --only $(ECO_CI_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/eco_function

ci:
	scripts/ci.sh

# the release layout rebuilt from the committed release scripts is the one that release
# 1.0 signed off
release-layout: final gds
	sha256sum --check eco/release.sha256

# the project's checks on the ECO layout
eco-checks: eco-views-source eco-src eco-equivalence eco-frozen-table eco-cone-check-bad
	$(eco_make) clock-report clock-report-bad check-floorplan-final check-layout-views check-layout-views-bad \
		checks stops-netlist-fast

# release 1.1: both layouts from a clean checkout, the ECO's sign-off run and the project's checks
signoff: release-layout eco-checks
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/eco

signoff-record: release-layout eco-gds eco-src
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff/eco

# release 1.0's configuration on the release layout
signoff-release: final gds clock-report clock-report-bad check-floorplan-final check-layout-views check-layout-views-bad checks
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/full

signoff-release-record: final gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff/full
