# gatesyn script for cde
# gatesyn tools/synth.tcl OUT_DIR LANES SDC THREADS RTL_FILES..

lassign $argv out_dir lanes sdc threads
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir

set_thread_count $threads

# slow corner, LVT first so that it sets the units and gives the flops
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# SRAMs stay black boxes with their Liberty timing
foreach macro {fakeram_32x46 fakeram7_64x256 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

# The platform bars the fractional-drive cells to ease routing, and the flow does the same.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Flops are LVT and map to DFFHQNx*, each of which has an SDFH twin for the scan swap.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* SDF* DHL* DLL* ICG*}
set_dont_use {*DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL}
set_dont_use {DFFASRHQNx1_*}

# Registers keep their names, values and polarity, so that the RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# One module a unit, optimised across the borders, so that cells can be counted by unit.
set_keep_hierarchy -all -across

read_rtl -top cde -parameter LANES=$lanes {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt

# cells and area by unit, from the first level of the flat names
set units [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {![regexp {^(u_[^./]+)} $name -> unit]} {
    set unit top
  }
  dict incr units "$unit cells"
  set area [get_property $cell area]
  dict set units "$unit area" [expr {([dict exists $units "$unit area"] ? [dict get $units "$unit area"] : 0.0) + $area}]
}
set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-20s %8s %12s" unit cells area_um2]
foreach key [lsort [dict keys $units "* cells"]] {
  set unit [lindex $key 0]
  puts $report [format "%-20s %8d %12.1f" $unit [dict get $units "$unit cells"] [dict get $units "$unit area"]]
}
close $report
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist -flat -paths $out_dir/cde.v
