SYNTHESIS := gatesyn
LAYOUT    := laypnr

# synthesis at the slow corner, by tools/synth.tcl
synthesize = $(SYNTHESIS) tools/synth.tcl

# a layout stage: $(call run_layout,LOG_STEM,SCRIPT)
run_layout = $(LAYOUT) -exit -no_splash -threads $(NUM_CORES) -log $(1).log $(2)

# equivalence with the RTL: $(call check_equivalence,NETLIST,STAGES,FOLDER[,scan])
check_equivalence = tools/eqcheck.sh $(1) $(2) $(3) $(4)
