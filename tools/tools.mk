# synthesis: gatesyn runs tools/synth.tcl from the project's root
SYNTHESIS = gatesyn tools/synth.tcl

# layout: laypnr takes OpenROAD's command line and Tcl
ROUTER = laypnr -exit

# sign-off
SIGNOFF = signoff run
