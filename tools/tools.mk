# synthesis: gatesyn runs tools/synth.tcl from the project's root
SYNTHESIS = gatesyn tools/synth.tcl

# layout: laypnr takes OpenROAD's command line and Tcl
ROUTER = laypnr -exit

# equivalence: gatesyn writes the reference, the netlist without scan outputs and the job, which
# eqcheck then runs from the level's own folder
EQUIVALENCE_SETUP = gatesyn tools/equivalence.tcl
EQUIVALENCE = eqcheck

# sign-off
SIGNOFF = signoff run
