# OpenSTA alone times from Liberty, needs no LEF and names the cone queries all_fanin and all_fanout.
if {[info commands read_lef] eq ""} {
  proc read_lef {file} {}
}
if {[info commands get_fanin] eq ""} {
  interp alias {} get_fanin {} all_fanin
  interp alias {} get_fanout {} all_fanout
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set output $::env(FLAT_OUTPUT)
