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

# Guides that stray far from their pins
# Around the write crossbar the incremental global route, which allows
# congestion, detoured changed nets by up to a millimetre (net
# u_write_xbar/net4569 of route-eco-6: three pins within 14 x 90 um, guides
# over 863 x 1028 um, 8.0 ns on its buffer). A net whose guides reach more
# than detour_gcells global cells past its pins' box gets guides over that box,
# one cell wider, on met1 to met4, and li1 guides at its pins, which the
# detailed router routes inside. Only gross detours are taken back: at three
# cells, 415 of route-eco-7's 2,263 rerouted nets were given their box, most
# of them through the crossbar's congestion, and the router stayed at about
# 1,290 violations.
set detour_gcells 20
set gcell_size 6900

proc straighten_detours {nets} {
  global detour_gcells gcell_size
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set layers {}
  foreach name {li1 met1 met2 met3 met4} {
    lappend layers [$tech findLayer $name]
  }
  lassign $layers li1 met1 met2 met3 met4
  set count 0
  foreach net $nets {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getBBox]
    }
    set x0 [$die xMax]; set y0 [$die yMax]; set x1 [$die xMin]; set y1 [$die yMin]
    foreach box $pins {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      continue
    }
    set gx0 [$die xMax]; set gy0 [$die yMax]; set gx1 [$die xMin]; set gy1 [$die yMin]
    foreach guide $guides {
      set box [$guide getBox]
      set gx0 [expr {min($gx0, [$box xMin])}]
      set gy0 [expr {min($gy0, [$box yMin])}]
      set gx1 [expr {max($gx1, [$box xMax])}]
      set gy1 [expr {max($gy1, [$box yMax])}]
    }
    set reach [expr {$detour_gcells * $gcell_size}]
    if {$gx0 >= $x0 - $reach && $gy0 >= $y0 - $reach && $gx1 <= $x1 + $reach && $gy1 <= $y1 + $reach} {
      continue
    }

    # box of the pins on the global-routing grid, one cell wider
    set bx0 [expr {max([$die xMin], ($x0 / $gcell_size - 1) * $gcell_size)}]
    set by0 [expr {max([$die yMin], ($y0 / $gcell_size - 1) * $gcell_size)}]
    set bx1 [expr {min([$die xMax], ($x1 / $gcell_size + 2) * $gcell_size)}]
    set by1 [expr {min([$die yMax], ($y1 / $gcell_size + 2) * $gcell_size)}]
    $net clearGuides
    set cells [dict create]
    foreach box $pins {
      set cx [expr {(([$box xMin] + [$box xMax]) / 2 / $gcell_size) * $gcell_size}]
      set cy [expr {(([$box yMin] + [$box yMax]) / 2 / $gcell_size) * $gcell_size}]
      if {[dict exists $cells $cx,$cy]} {
        continue
      }
      dict set cells $cx,$cy 1
      set cell [odb::Rect]
      $cell init $cx $cy [expr {min([$die xMax], $cx + $gcell_size)}] [expr {min([$die yMax], $cy + $gcell_size)}]
      set guide [odb::dbGuide_create $net $li1 $met1 $cell 0]
      $guide setIsConnectedToTerm 1
    }
    set area [odb::Rect]
    $area init $bx0 $by0 $bx1 $by1
    foreach {layer via} [list $met1 $met2 $met2 $met3 $met3 $met4 $met4 $met3] {
      odb::dbGuide_create $net $layer $via $area 0
    }
    incr count
  }
  puts "straighten_detours: guides of $count of [llength $nets] changed nets replaced by their pins' box"
  return $count
}

# The detailed router can stop with DRT-1231 on a pin that has lost its
# access point beside a new cell, also on a net that the edit did not touch.
# That net loses its wires as well and the route is run again. It names one
# pin a stop, and the reroutes of route-eco-12 and route-eco-13 met a new
# RESET_B pin in each of their first attempts, so up to ten are made.
proc finish_incremental_route {log args} {
  global incremental_global_route
  set nets [changed_nets]
  set cells [llength [changed_cells]]
  destroy_wires $nets
  set detours 0
  if {$incremental_global_route} {
    global_route -end_incremental -allow_congestion -congestion_iterations 5
    set detours [straighten_detours $nets]
  }

  set rerouted [llength $nets]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -file $log.$attempt [list detailed_route {*}$args]} message]} {
      break
    }
    set file [open $log.$attempt]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
    close $file
    if {$attempt == 10 || [llength $pins] == 0} {
      error "detailed route failed: $message"
    }
    # The router prints the database's own names, brackets escaped.
    set blocked {}
    foreach {line pin} $pins {
      set iterm [[ord::get_db_block] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "detailed route failed on $pin, which is not in the database: $message"
      }
      if {[$iterm getNet] ne "NULL"} {
        lappend blocked [$iterm getNet]
      }
    }
    destroy_wires $blocked
    incr rerouted [llength $blocked]
  }
  return [dict create cells $cells nets $rerouted detours $detours violations [drt::detailed_route_num_drvs]]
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
