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

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
