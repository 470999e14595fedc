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

# four-state simulation: poppy compiles and runs a file list (-f) in one call, and exits non-zero on $error
# or a failed assertion
SIMULATOR = poppy sim
SIMULATOR_TOP = --top
SIMULATOR_SEED = --seed
SIMULATOR_THREADS = --threads
# gate-level runs take the kit's cell models with their specify blocks off
SIMULATOR_GATES = -nospecify
