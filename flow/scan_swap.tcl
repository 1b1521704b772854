# Scan flop swap (POST_FLOORPLAN_TCL)
#
# Every DFFHQNx* becomes the SDFHx* of the same drive and threshold, with SE
# on scan_en. SI stays open until the chains are stitched after global
# placement. The reset synchronizers' DFFASRHQNx1 have no scan twin and stay.
# Both cells store the complement of D and drive it on QN, so the function is
# unchanged while SE is low.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net to drive the scan enables"
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive threshold]} continue
  set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_$threshold"]
  if {$twin eq "NULL"} {
    error "no scan twin for $name"
  }

  # keep the instance name and its D, CLK and QN nets
  set inst_name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $term] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Swapped $swapped flops for their scan twins"
