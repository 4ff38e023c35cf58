SYNTHESIS := gatesyn
LAYOUT    := laypnr

# synthesis at the slow corner, by tools/synth.tcl
synthesize = $(SYNTHESIS) tools/synth.tcl

# wire estimates that foretell extraction, sourced by the layout stages after
# the platform's layer values
export ESTIMATE_TCL := tools/estimates.tcl

# the tree builder spends skew on timing unless this bounds it
export CTS_SKEW_ARGS := -max_skew 0.25

# a layout stage: $(call run_layout,LOG_STEM,SCRIPT)
run_layout = $(LAYOUT) -exit -no_splash -threads $(NUM_CORES) -log $(1).log $(2)

# equivalence with the RTL: $(call check_equivalence,NETLIST,STAGES,FOLDER[,scan])
check_equivalence = tools/eqcheck.sh $(1) $(2) $(3) $(4)

# a proof that ended on a difference, as against one that could not run: $(call equivalence_differs,LOG)
equivalence_differs = grep 'Verdict: NOT-EQUIVALENT' $(1)

# the SDF writer leaves out the reset and constant arcs, which the timer does not use,
# unless asked; the stop-and-restart run needs the reset-to-output delays
export SDF_ARGS := -compute_unused_arcs
