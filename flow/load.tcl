foreach lib $::env(LIBS) {
  read_liberty $lib
}

if {$::env(INPUT_DB) ne ""} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}

read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# routing layers, which placement's congestion estimate reads too; the
# floorplan has no tracks yet
if {$::env(INPUT_DB) ne ""} {
  set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.25
}
