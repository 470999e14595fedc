source flow/view_common.tcl

# Read as the flow's checks read it, both corners and the extracted tree, so that the port budgets
# name the same reference register; the written file then holds plain constraints alone.
set mode $::env(MODE)
read_corner_views {SS FF}
read_db $source_dir/final.odb
set ::clock_tree_built 1
read_spef $source_dir/final/$design.spef
read_sdc constraints/$design.$mode.sdc
write_sdc $views/${design}_$mode.sdc

# write_sdc names the library of each driving cell, which is the slow corner's and is missing from a
# session at another corner. The name is taken out, so that each corner finds the cell in its own.
set file [open $views/${design}_$mode.sdc]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
set file [open $views/${design}_$mode.sdc w]
puts -nonewline $file $text
close $file
