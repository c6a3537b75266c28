foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc find_cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco edit: no cell $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco edit: no net $name"
  }
  return $net
}

proc find_pin {name pin} {
  set iterm [[find_cell $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco edit: no pin $name/$pin"
  }
  return $iterm
}

proc add_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco edit: net $name exists"
  }
  odb::dbNet_create $::block $name
}

# new cells stand at the mean place of their logic, for detailed placement
# to legalize
proc add_cell {name master x y} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco edit: no master $master"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "eco edit: cell $name exists"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  $inst setLocation [expr {round($x * $::units)}] [expr {round($y * $::units)}]
  $inst setPlacementStatus PLACED
}

proc rename_cell {name new_name} {
  [find_cell $name] rename $new_name
}

proc attach {name pin net} {
  set iterm [find_pin $name $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "eco edit: $name/$pin is already connected to [[$iterm getNet] getName]"
  }
  $iterm connect [find_net $net]
}

proc detach {name pin} {
  set iterm [find_pin $name $pin]
  if {[$iterm getNet] eq "NULL"} {
    error "eco edit: $name/$pin is not connected"
  }
  $iterm disconnect
}

# A port buffer that the edit sweeps serves a port that the revised design
# no longer reads, and the port's net, kept from repair since the clock
# tree, is let go
proc remove_cell {name} {
  set inst [find_cell $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  odb::dbInst_destroy $inst
}

proc remove_net {name} {
  set net [find_net $name]
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
    error "eco edit: net $name still has pins"
  }
  odb::dbNet_destroy $net
}

set cells_before [llength [$block getInsts]]
source $::env(ECO_EDITS)
global_connect
puts "eco edit: [llength [$block getInsts]] cells, [expr {[llength [$block getInsts]] - $cells_before}] more than before"

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUTPUT_VERILOG)
