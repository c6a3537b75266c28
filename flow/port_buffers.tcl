# a buffer between each data input port and its logic. Setup repair takes out
# buffers that lie on no critical path, and at the compact top it took the
# one that buffer_ports had put on rst_core_n, whose synchronizers stand
# beside the pin; sign-off wants a buffer there
proc buffer_bare_inputs {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads {}
    set bare 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]
      lappend loads [get_pins $pin]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} continue
    set name [regsub -all {\W} [$bterm getName] _]
    set box [$bterm getBBox]
    set location [list [expr {[$box xCenter] / double($units)}] [expr {[$box yCenter] / double($units)}]]
    insert_buffer -buffer_cell BUFx3_ASAP7_75t_L -load_pins $loads -location $location \
      -buffer_name port_$name -net_name port_$name
    puts "port buffers: [$bterm getName] buffered again"
    incr added
  }
  return $added
}
