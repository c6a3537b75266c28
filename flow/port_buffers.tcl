# a port net is buffered where it meets buffers alone
proc port_buffered {net} {
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# The nets between the ports and their buffers are kept from repair, which
# leaves the buffers free to be resized. Setup repair takes out buffers that
# lie on no critical path, and at the compact top it took the one that
# buffer_ports had put on rst_core_n, whose synchronizers stand beside the
# pin; sign-off wants a buffer at each port.
proc keep_port_buffers {} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![llength [$net getITerms]] || ![port_buffered $net]} continue
    $net setDoNotTouch 1
    incr count
  }
  puts "port buffers: $count port nets kept from repair"
}

# every data port meets buffers alone
proc check_port_buffers {} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![llength [$net getITerms]]} continue
    if {![port_buffered $net]} {
      lappend bare [$bterm getName]
    }
  }
  if {[llength $bare]} {
    error "port buffers: [join $bare {, }] without a buffer"
  }
  puts "port buffers: every data port has its buffer"
}
