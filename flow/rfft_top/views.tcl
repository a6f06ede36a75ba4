source flow/rfft_top/setup.tcl

# The top's own views for chip integration, one corner in each session like the lane's.
read_db $results/final.odb
load_constraints $sdc
set ::clock_tree_built 1
load_constraints $sdc
read_spef $results/final.spef

set name [string tolower [lindex $corners 0]]
write_timing_model -library_name rfft_top_$name $results/rfft_top_$name.lib
if {$name eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $results/rfft_top.lef
}
