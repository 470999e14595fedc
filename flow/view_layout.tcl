source flow/view_common.tcl

read_timing_views SS
read_db $source_dir/final.odb

# the logic alone, as timing and equivalence read it, and every cell with its supplies, for LVS
write_verilog -remove_cells $physical_cells $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_pg.v

write_abstract_lef -bloat_occupied_layers $views/$design.lef
