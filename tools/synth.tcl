lassign $argv top file_list sdc_file out_dir threads
set extra [lrange $argv 5 end]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out_dir
set_thread_count $threads

# slow corner, LVT first so it sets the units and the main threshold
foreach vt {LVT SLVT RVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# macros last, as black boxes with timing
set macro_libs [glob $lib_dir/fakeram*.lib $lib_dir/fakeregfile*.lib]
foreach {box lib} $extra {
  lappend macro_libs $lib
}
read_liberty $macro_libs

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
flow_source $platform/setRC.tcl

# cell choice
# Flops must have a scan twin (SDFH), so only DFFHQN maps; scan cells and clock gates come in later by hand.
# RVT is read only for cells that the RTL places itself: given the choice, the build takes RVT for most cells.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* SDF* ICG*]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set sources {}
set includes {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
  set line [string trim [regsub {//.*|#.*} $line {}]]
  if {$line eq ""} continue
  if {[string match +incdir+* $line]} {
    lappend includes [string range $line 8 end]
  } else {
    lappend sources $line
  }
}
close $handle
set options [list -top $top]
foreach dir $includes {
  lappend options -include $dir
}
foreach {box lib} $extra {
  lappend options -blackbox $box
}
read_rtl {*}$options $sources

read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates that the RTL places stay, also those that are always enabled.
set gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out_dir/stages
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 10 > $out_dir/paths.txt
