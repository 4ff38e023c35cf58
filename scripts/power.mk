POWER_DIR      := build/power
BASELINE       := 1.1
BASELINE_TREE   = $(call release_tree,$(BASELINE))
BASELINE_POWER  = $(BASELINE_TREE)/build/signoff/power
BASELINE_FINAL  = $(BASELINE_TREE)/$(call release_field,$(BASELINE),4)/$(DESIGN_NAME)

.PHONY: power-baseline gate-duty power-derivation power-final

# sign-off's power check on the rebuilt layout of release 1.1, split by unit, kind and
# register group
power-baseline: release-layout-$(BASELINE)
	[ -s $(BASELINE_POWER)/power/instances.tsv ] || \
		( cd $(BASELINE_TREE) && signoff run signoff/manadora_cep_eco.toml --only power -j $(SIGNOFF_JOBS) --out build/signoff/power )
	$(call power_split,$(BASELINE_FINAL).def,$(BASELINE_POWER),$(POWER_DIR)/baseline)

# the layout's flops with their clock-pin part, then the tables
define power_split
	mkdir -p $(3)
	SPLIT_DEF=$(1) SPLIT_SPEF=$(2)/parasitics/typ_1p20V_25C.spef SPLIT_ACTIVITY=$(2)/activity/activity.tcl \
		SPLIT_OUT=$(3)/flops.tsv openroad -no_splash -exit -threads 1 scripts/power_split.tcl > $(3)/split.log 2>&1 \
		|| { tail $(3)/split.log; exit 1; }
	python3 scripts/power_groups.py --instances $(2)/power/instances.tsv --flops $(3)/flops.tsv --def $(1) --out $(3)/
	cat $(3)/kinds.tsv
endef

# the fraction of cycles in which each gate is open, on the sustained workload
gate-duty:
	tools/gate_duty.sh $(POWER_DIR)/duty 1

# the expected saving of each gate, from the release 1.1 layout's power
power-derivation: power-baseline gate-duty $(SYNTH_NETLIST)
	python3 scripts/gating_derivation.py --instances $(BASELINE_POWER)/power/instances.tsv \
		--flops $(POWER_DIR)/baseline/flops.tsv --def $(BASELINE_FINAL).def --netlist $(SYNTH_NETLIST) \
		--duty $(POWER_DIR)/duty/duty.tsv --out $(POWER_DIR)/derivation.tsv

# the same tables for this layout, from its whole sign-off run
power-final:
	[ -s build/signoff/full/power/instances.tsv ] || { echo "power-final: run make signoff first"; exit 1; }
	$(call power_split,$(call stage,final).def,build/signoff/full,$(POWER_DIR)/final)

# the placed layout with its clock trees and estimated wires, before routing, with the
# activity of the whole sign-off run's workload on the final netlist, whose cells it
# shares but for the hold and antenna cells added later
.PHONY: power-cts

power-cts: $(call stage,cts).odb
	[ -s build/signoff/full/activity/activity.tcl ] || { echo "power-cts: run make signoff first"; exit 1; }
	mkdir -p $(POWER_DIR)/cts
	SPLIT_DEF=$(call stage,cts).def SPLIT_SPEF=placement SPLIT_ACTIVITY=build/signoff/full/activity/activity.tcl \
		SPLIT_OUT=$(POWER_DIR)/cts/flops.tsv SPLIT_INSTANCES=$(POWER_DIR)/cts/instances.tsv \
		openroad -no_splash -exit -threads 1 scripts/power_split.tcl > $(POWER_DIR)/cts/split.log 2>&1 \
		|| { tail $(POWER_DIR)/cts/split.log; exit 1; }
	python3 scripts/power_groups.py --instances $(POWER_DIR)/cts/instances.tsv --flops $(POWER_DIR)/cts/flops.tsv \
		--def $(call stage,cts).def --out $(POWER_DIR)/cts/
	cat $(POWER_DIR)/cts/kinds.tsv
