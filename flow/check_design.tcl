# the constraints are read in a run that stops at any object that they name
# and the design lacks
source $::env(FLOW_DIR)/load.tcl

set faults 0

check_setup -unconstrained_endpoints -no_clock -verbose > $::env(STAGE_DIR)/unconstrained.txt
if {[file size $::env(STAGE_DIR)/unconstrained.txt] > 0} {
  puts "check: unconstrained endpoints or unclocked registers, see $::env(STAGE_DIR)/unconstrained.txt"
  incr faults
}

# every supply pin of every instance on its net; the grids themselves are
# checked where taps and then all cells stand legally
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open < 10} {
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open
    }
  }
}
if {$open} {
  puts "check: $open supply pins unconnected"
  incr faults
}

if {$faults} {
  error "check: $faults faults in the constraints or supplies"
}
puts "check: constraints match the design, every endpoint is timed, supplies are connected"
