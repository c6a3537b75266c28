proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "missing or empty file $path"
  }
  return $path
}

proc write_report {file args} {
  sta::redirect_file_begin $file
  set failed [catch {uplevel 1 $args} message]
  sta::redirect_file_end
  if {$failed} {
    error $message
  }
}

proc report_group {name args} {
  puts "[clock format [clock seconds] -format %T] paths $name"
  set options [list -path_delay $::delay -endpoint_path_count 1 -sort_by_slack {*}$args]
  write_report $::output/$name.rpt report_checks {*}$options \
    -group_path_count $::detailed_count -fields {slew capacitance input_pin net} -digits 1
  write_report $::output/$name.json report_checks {*}$options \
    -group_path_count $::path_count -format json
}

if {[catch {
  set corner [need FLAT_CORNER]
  set output [need FLAT_OUTPUT]
  set path_count [need FLAT_PATHS]
  set detailed_count 3
  if {$corner eq "SS"} {
    set delay max
  } elseif {$corner eq "FF"} {
    set delay min
  } else {
    error "corner $corner is neither SS nor FF"
  }
  file mkdir $output

  # libraries
  foreach library [need FLAT_LIBERTY] {
    read_liberty [need_file $library]
  }

  # netlists
  foreach netlist [need FLAT_NETLISTS] {
    read_verilog [need_file $netlist]
  }
  link_design [need FLAT_TOP]

  # parasitics
  # each level is extracted alone, so a partition's file is read under its
  # instance and joins the top's nets at the partition pins
  set partitions {}
  foreach {instance spef} [need FLAT_SPEF] {
    need_file $spef
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    if {$instance eq "-"} {
      read_spef $spef
    } else {
      if {[get_cells -quiet $instance] eq ""} {
        error "no instance $instance in [need FLAT_TOP]"
      }
      read_spef -path $instance $spef
      lappend partitions $instance
    }
    sta::set_path_divider /
  }

  # annotation
  # a driver without parasitics counts only where its net has a load. the
  # unused outputs of adders and SRAM data bits have no wire at all. a partly
  # annotated driver is followed by the loads that its parasitics miss
  write_report $output/annotation.rpt report_parasitic_annotation -report_unannotated
  set channel [open $output/annotation.rpt]
  set lines [split [read $channel] \n]
  close $channel
  set loaded {}
  set section ""
  set counts {}
  foreach line $lines {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      dict set counts unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set counts partial $count
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
      dict lappend counts ${section}_pins $name
    } elseif {[regexp {^  (\S+)$} $line -> name] && $section eq "partial"} {
      continue
    } elseif {[string trim $line] ne ""} {
      error "unexpected line in the annotation report: $line"
    }
  }
  foreach section {unannotated partial} {
    if {![dict exists $counts $section]} {
      error "the annotation report has no count of $section drivers"
    }
    set pins [expr {[dict exists $counts ${section}_pins] ? [dict get $counts ${section}_pins] : {}}]
    if {[llength $pins] != [dict get $counts $section]} {
      error "the annotation report lists [llength $pins] $section drivers, not [dict get $counts $section]"
    }
    foreach name $pins {
      set net [[get_pins $name] net]
      set loads 0
      if {$net ne "NULL"} {
        set connected [$net connected_pin_iterator]
        while {[$connected has_next]} {
          incr loads [[$connected next] is_load]
        }
        $connected finish
      }
      if {$loads || $section eq "partial"} {
        lappend loaded "$section $name"
      }
    }
  }
  set channel [open $output/unannotated.txt w]
  puts -nonewline $channel [join [concat $loaded {{}}] \n]
  close $channel

  # constraints
  # the port budgets are measured on the built tree, so the clock arrival procedure in the
  # constraints needs the flag before they are read
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func

  # port budgets count from the mean clock arrival at the top's own registers,
  # where the partitions are blocks. flat, that procedure would average the
  # partitions' registers and SRAMs in as well and move every port budget, so
  # its register list is cut back to the top's each time it is sourced
  set ::partition_prefixes [lmap instance $partitions { string cat $instance / }]
  proc in_partition {pin} {
    set name [sta::get_full_name $pin]
    foreach prefix $::partition_prefixes {
      if {[string match $prefix* $name]} {
        return 1
      }
    }
    return 0
  }
  proc top_registers_only {} {
    if {[info commands ::clock_arrival::latencies] eq ""} {
      error "the clock arrival procedures have no latencies procedure"
    }
    if {[info commands ::clock_arrival::all_latencies] ne ""} {
      rename ::clock_arrival::all_latencies {}
    }
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies
    proc ::clock_arrival::latencies {{skip {}}} {
      dict map {clock pins} [all_latencies $skip] {
        dict filter $pins script {pin corners} { expr {![::in_partition $pin]} }
      }
    }
    set ::top_registers_only 1
  }
  rename source ::flat_source
  proc source {args} {
    set result [uplevel 1 [list ::flat_source {*}$args]]
    if {[file tail [lindex $args end]] eq "sdc.tcl"} {
      top_registers_only
    }
    return $result
  }
  read_sdc [need_file [need FLAT_SDC]]
  rename source {}
  rename ::flat_source source
  if {![info exists ::top_registers_only]} {
    error "the constraints never sourced the clock arrival procedures"
  }
  set_propagated_clock [all_clocks]
  set references [lsort [array names ::clock_arrival::chosen]]
  if {![llength $references]} {
    error "the constraints chose no reference pin for the port budgets"
  }

  # the SRAMs have a typical view only, and each partition's constraints
  # derate them by 10% both ways. the top's constraints do not, so the
  # derate is repeated here for the flat view
  foreach memory {fakeregfile_128x64 fakeram_256x128} {
    set cells [get_lib_cells */$memory]
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late -cell_delay 1.10 $cells
  }

  # clk_core and clk_fab share no period, and their crossings are bounded by
  # maximum delays, so the warning would only break the json reports
  suppress_msg 1010

  # whole design
  puts "[clock format [clock seconds] -format %T] timing"
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  report_group worst

  # across each partition boundary
  foreach instance $partitions {
    report_group into_$instance -through [get_pins -filter "direction == input" $instance/*]
    report_group out_of_$instance -through [get_pins -filter "direction == output" $instance/*]
  }

  # inside each partition
  foreach instance $partitions {
    set cells [get_cells $instance/*]
    report_group inside_$instance -from $cells -to $cells
  }

  # inside the top
  set top_cells {}
  foreach cell [get_cells *] {
    if {[get_full_name $cell] ni $partitions} {
      lappend top_cells $cell
    }
  }
  report_group inside_top -from [concat $top_cells [all_inputs]] -to [concat $top_cells [all_outputs]]

  set figures [open $output/figures.tsv w]
  puts $figures "corner\t$corner"
  puts $figures "delay\t$delay"
  puts $figures "worst_slack_ps\t$worst"
  puts $figures "total_negative_slack_ps\t$total"
  puts $figures "unannotated_drivers\t[dict get $counts unannotated]"
  puts $figures "partially_unannotated_drivers\t[dict get $counts partial]"
  puts $figures "unannotated_loaded\t[llength $loaded]"
  puts $figures "partitions\t$partitions"
  foreach reference $references {
    puts $figures "reference\t$reference"
  }
  close $figures
} message]} {
  puts "Error: $message"
  exit 1
}
exit 0
