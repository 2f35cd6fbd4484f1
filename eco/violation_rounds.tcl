# Violations left after the reroute and its antenna rounds
# In runs eco-15 and eco-16 one or two met1 shorts between a pin's access
# and a supply rail outlived the detailed router's 19 passes and the
# antenna rounds. Each signal net in a violation loses its wires and is
# routed again with guides one gcell wider around the violation on every
# routing layer, up to violation_round_limit rounds, with every other net
# kept. The router's report is read from violation_report, the file that
# route_args names with -output_drc.

proc violation_nets {report} {
  set block [ord::get_db_block]
  set found [dict create]
  set names {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      set names {}
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend names [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict lappend found $name [list $x0 $y0 $x1 $y1]
        }
      }
    }
  }
  close $file
  return $found
}

proc route_violation_round {round report args} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$block getDbUnitsPerMicron]
  set gcell 6900
  set nets [violation_nets $report]
  if {[dict size $nets] == 0} {
    error "violation round $round: [drt::detailed_route_num_drvs] violations, no signal net parsed from $report"
  }
  set layers [lmap name {li1 met1 met2 met3 met4} {$tech findLayer $name}]
  dict for {name boxes} $nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    foreach box $boxes {
      lassign [lmap value $box {expr {round($value * $units)}}] x0 y0 x1 y1
      set area [odb::Rect]
      $area init [expr {($x0 / $gcell - 1) * $gcell}] [expr {($y0 / $gcell - 1) * $gcell}] \
        [expr {($x1 / $gcell + 2) * $gcell}] [expr {($y1 / $gcell + 2) * $gcell}]
      foreach layer $layers via [concat [lrange $layers 1 end] [lindex $layers 3]] {
        odb::dbGuide_create $net $layer $via $area 0
      }
    }
  }
  puts "violation round $round: [dict size $nets] nets routed again ([join [dict keys $nets] {, }])"

  # a pin without an access point (DRT-1231) loses its net's wires too
  for {set attempt 1} {1} {incr attempt} {
    set log [file rootname $report]_round${round}.log
    if {![catch {tee -file $log [list detailed_route {*}$args]} message]} {
      return
    }
    set file [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
    close $file
    if {$attempt == 3 || [llength $pins] == 0} {
      error "detailed route of violation round $round failed: $message"
    }
    foreach {line pin} $pins {
      set iterm [$block findITerm [string map [list "\\\[" "\[" "\\\]" "\]"] $pin]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        odb::dbWire_destroy [[$iterm getNet] getWire]
      }
    }
  }
}

set violation_rounds 0
while {$violation_rounds < $violation_round_limit && [drt::detailed_route_num_drvs] > 0} {
  incr violation_rounds
  route_violation_round $violation_rounds $violation_report {*}$route_args
}
