source $::env(FLOW_DIR)/load.tcl

# each DFFHQN becomes its SDFH twin of the same drive and threshold, under
# the same name, so that registers still pair by name with the RTL; SE joins
# scan_en, and SI stays open until the chains are stitched by location
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "scan swap: no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive threshold]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  if {$twin eq "NULL"} {
    error "scan swap: no scan twin of $master"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_en
  incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
puts "scan swap: $swapped flip-flops now have a scan twin, $left plain flip-flops left"
if {$left} {
  error "scan swap: $left flip-flops have no scan twin"
}
global_connect

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
