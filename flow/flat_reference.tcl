source flow/flat_design.tcl
source flow/flat_ports.tcl

# The reference registers of the port budgets as the top's own constraints take them, with the
# partition as its timing view, one mode and one corner a session. Flat timing puts them in place of
# the registers that its own reading of the SDC would take.
set mode $::env(MODE)
set corner $::env(CORNER)
read_level corowa_mtb $corner
read_referenced_constraints corowa_mtb $mode

set taken [taken_references]
if {![dict size $taken]} {
  error "the $mode constraints have no port delay with a reference pin"
}
set handle [open $flat_dir/reference_${mode}_$corner.txt w]
dict for {clock name} $taken {
  puts $handle [list $clock $name]
}
close $handle
puts "references: $taken"
