proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}

# cells and nets before an edit
proc start_incremental_route {{global_route 1}} {
  global incremental_cells incremental_nets incremental_global_route
  set block [ord::get_db_block]

  set incremental_cells [dict create]
  foreach inst [$block getInsts] {
    dict set incremental_cells [$inst getName] [cell_state $inst]
  }
  set incremental_nets [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set incremental_nets [$net getName] [net_terms $net]
    }
  }

  set incremental_global_route $global_route
  if {$global_route} {
    global_route -start_incremental
  }
}

proc changed_cells {} {
  global incremental_cells
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $incremental_cells $name] || [dict get $incremental_cells $name] ne [cell_state $inst]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Cells that the edit left alone are locked while the placer legalizes the
# rest, so only new and resized cells move. Each keeps its own status after.
proc place_changed_cells {} {
  global incremental_cells
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $incremental_cells $name]
        && [lindex [dict get $incremental_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc changed_nets {} {
  global incremental_nets
  set nets [dict create]
  foreach inst [changed_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $incremental_nets $name] || [dict get $incremental_nets $name] ne [net_terms $net]} {
      dict set nets $name $net
    }
  }
  return [dict values $nets]
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# The detailed router can stop with DRT-1231 on a pin that has lost its
# access point beside a new cell, also on a net that the edit did not touch.
# That net loses its wires as well and the route is run again.
proc finish_incremental_route {log args} {
  global incremental_global_route
  set nets [changed_nets]
  set cells [llength [changed_cells]]
  destroy_wires $nets
  if {$incremental_global_route} {
    global_route -end_incremental -allow_congestion -congestion_iterations 5
  }

  set rerouted [llength $nets]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -file $log.$attempt [list detailed_route {*}$args]} message]} {
      break
    }
    set file [open $log.$attempt]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
    close $file
    if {$attempt == 3 || [llength $pins] == 0} {
      error "detailed route failed: $message"
    }
    set blocked {}
    foreach {line pin} $pins {
      set iterm [[ord::get_db_block] findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend blocked [$iterm getNet]
      }
    }
    destroy_wires $blocked
    incr rerouted [llength $blocked]
  }
  return [dict create cells $cells nets $rerouted violations [drt::detailed_route_num_drvs]]
}

# slew, capacitance and fanout violators by corner, one report a corner
proc electrical_summary {stage prefix corners} {
  set lines {}
  foreach corner $corners {
    set file ${prefix}${stage}_electrical_$corner.rpt
    report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators > $file
    set count [dict create slew 0 capacitance 0 fanout 0]
    set check ""
    set report [open $file]
    foreach line [split [read $report] \n] {
      regexp {^max (slew|capacitance|fanout)} $line -> check
      if {[string match *VIOLATED* $line]} {
        dict incr count $check
      }
    }
    close $report
    lappend lines [format "%-8s %-7s pins over slew %5d, capacitance %5d, fanout %5d" $stage $corner \
      [dict get $count slew] [dict get $count capacitance] [dict get $count fanout]]
  }
  puts [join $lines \n]
  return $lines
}
