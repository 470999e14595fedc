# picture of a level's final layout for the documents: openroad -no_splash -exit scripts/layout_picture.tcl
# with LEVEL set and QT_QPA_PLATFORM=offscreen; writes doc/LEVEL.png
set level $::env(LEVEL)
set final build/$level/final

set lef_list [open $final/lef.list]
foreach lef [split [string trim [read $lef_list]] "\n"] {
  read_lef $lef
}
close $lef_list

read_def $final/$level.def
save_image -width 600 doc/$level.png
