# The lane's clock trunk on M5 and M6, with the branches from the hub (and their halves behind the relays)
# matched in length, by the layout
# tool's own net routing command. The trunk's nets are found by the names that the clock stage gives them.
set trunk_nets {}
set branch_nets {}
set relay_nets {}
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {$name in {clk_root_clk clk_hub_clk}} {
    lappend trunk_nets $name
  } elseif {[string match clk_branch_*_clk $name]} {
    lappend branch_nets $name
  } elseif {[string match clk_relay_*_clk $name]} {
    lappend relay_nets $name
  }
}
if {[llength $trunk_nets] != 2 || ![llength $branch_nets] || [llength $relay_nets] ni [list 0 [llength $branch_nets]]} {
  error "lane clock trunk: found [llength $trunk_nets] trunk nets, [llength $branch_nets] branches and [llength $relay_nets] relays"
}
set_net_routing -layers M5-M6 [get_nets $trunk_nets]
set_net_routing -layers M5-M6 -match_length 2 [get_nets $branch_nets]
if {[llength $relay_nets]} {
  set_net_routing -layers M5-M6 -match_length 2 [get_nets $relay_nets]
}
puts "lane clock trunk: [llength $trunk_nets] trunk nets, [llength $branch_nets] matched branches and [llength $relay_nets] matched relays on M5 and M6"
