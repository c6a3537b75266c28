source $::env(FLOW_DIR)/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6 at the widths of the kit's own
# grid; a level's supply pins are its top routing layer's straps (M6 in a
# partition, M7 at the top)
set pitch $::env(PDN_STRAP_PITCH)
set pin_layer $::env(MAX_ROUTING_LAYER)
define_pdn_grid -name core -pins $pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M7 straps stand between the bands kept for the NoC; the default vias
# between M6 and M7 stand 34 nm apart where the rules want 45
if {$pin_layer eq "M7"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 9.6 -offset 5.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
}

set masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]]
set partitions [lmap master $masters {
  if {$master ni $::env(PARTITIONS)} continue
  set master
}]
set srams [lmap master $masters {
  if {$master in $::env(PARTITIONS)} continue
  set master
}]

# SRAM supply pins are M4 bars across the macro, joined to the M5 straps
# that pass over it
if {[llength $srams]} {
  define_pdn_grid -macro -cells $srams -name sram -halo {1.08 1.08 1.08 1.08} \
    -orient {R0 R180 MX MY}
  add_pdn_connect -grid sram -layers {M4 M5}
}

# partitions bring their supply out on M6 straps, which the top's M7 straps
# cross
if {[llength $partitions]} {
  define_pdn_grid -macro -cells $partitions -name partitions -halo {1.08 1.08 1.08 1.08} \
    -orient {R0 R180 MX MY}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}

pdngen

# whether one of a via's landings stands within the spacing window of a pin
# on its layer; counts the via under that layer's name
proc near_pin {sbox pins along across counts} {
  upvar $counts removed
  foreach shape [$sbox getViaBoxes] {
    set layer [$shape getTechLayer]
    if {[$layer getType] ne "ROUTING" || ![dict exists $pins [$layer getName]]} continue
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
    foreach pin [dict get $pins [$layer getName]] {
      lassign $pin px0 py0 px1 py1
      set gap_x [expr {max($px0 - $x1, $x0 - $px1)}]
      set gap_y [expr {max($py0 - $y1, $y0 - $py1)}]
      if {$horizontal ? ($gap_x < $along && $gap_y < $across) : ($gap_y < $along && $gap_x < $across)} {
        dict incr removed [$layer getName]
        return 1
      }
    }
  }
  return 0
}

# A grid via whose landing stands within the kit's line-end spacing of a
# macro's signal pin on the same layer is taken out, since the pin is fixed
# and the router's wire on it starts at the pin's edge: M4.S.2 to M7.S.2 ask
# 40 nm along the track where the two overlap across it, and M4.S.3 to
# M7.S.3 the same of tips on nearby tracks, each shape widened by 48 nm
# across the track, so the window across is 96 nm. An SRAM's supply bars
# end 24 nm inside its pin edge, so a strap that passes over the pin column
# would land its vias there. The macro keeps its other straps.
proc clear_vias_at_macro_pins {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set along [expr {round(0.040 * $units)}]
  set across [expr {round(0.096 * $units)}]
  # each layer's signal pin shapes of the macros, with the layer's direction
  set pins [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
          set box [odb::Rect]
          $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          $transform apply $box
          dict lappend pins [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set removed [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      set doomed {}
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [near_pin $sbox $pins $along $across removed]} {
          lappend doomed $sbox
        }
      }
      foreach sbox $doomed {
        odb::dbSBox_destroy $sbox
      }
    }
  }
  if {[dict size $removed] == 0} {
    puts "pdn: no grid via near a macro's signal pin"
  }
  dict for {layer count} $removed {
    puts "pdn: $count grid vias taken out whose $layer landing stands near a macro's signal pin"
  }
}
clear_vias_at_macro_pins

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
