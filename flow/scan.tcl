# ============================================================================
# scan.tcl : plain flops swapped for scan flops
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build/3_pdn.odb

# ---------------------------------------------------------------- swap
# Each DFFHQNx<n> becomes the SDFHx<n> of its threshold, in place and under
# its own name. Both store on the rising edge and drive QN only, so D, CLK
# and QN keep their nets. SE joins scan_en, and SI stays open until the
# chains are stitched after placement.
set block     [ord::get_db_block]
set db        [ord::get_db]
set scan_net  [$block findNet scan_en]
set swapped   0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(S?L)$} [$master getName] -> size vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name        [$inst getName]
  set location    [$inst getLocation]
  set orientation [$inst getOrient]
  set status      [$inst getPlacementStatus]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setOrient $orientation
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_net
  incr swapped
}
puts "scan: $swapped flops swapped"

# ---------------------------------------------------------------- checks
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain} {
  error "scan: $plain flops have no scan twin"
}

global_connect
write_db $build/4_scan.odb
