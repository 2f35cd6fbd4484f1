# Changed nets are routed globally as before, but a net whose new guides
# run more than two gcells beyond its pins' box and its frozen guides, or
# are over twice as long as its frozen guides (three times the pins'
# half-perimeter for a new net) plus eight gcells, gets its frozen guides
# back with guides over the pins' box, one gcell wider, on every signal
# layer. So does a new net that the global router left without guides. The
# incremental global route sees the kept wires only as blockages and sends
# nets in the congested write crossbar on long detours (runs eco-1 to
# eco-3), while the frozen guides alone, or with the pins' box for every
# changed net, left the detailed router with over 5,000 violations after
# seven passes (runs eco-5 and eco-6).

proc grid_span {lines low high limit} {
  set first [lsearch -bisect -integer $lines $low]
  set last [expr {[lsearch -bisect -integer $lines [expr {$high - 1}]] + 1}]
  set start [lindex $lines [expr {max($first - 1, 0)}]]
  set end [expr {$last + 1 < [llength $lines] ? [lindex $lines [expr {$last + 1}]] : $limit}]
  return [list $start $end]
}

proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  return $boxes
}

proc guide_new_net {net} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set lines_x [$grid getGridX]
  set lines_y [$grid getGridY]
  set die [$block getDieArea]
  set boxes [pin_boxes $net]
  if {[llength $boxes] < 2} {
    return 0
  }

  # one-gcell access guides on li1
  set x0 [$die xMax]
  set y0 [$die yMax]
  set x1 [$die xMin]
  set y1 [$die yMin]
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [lsearch -bisect -integer $lines_x $cx]
    set row [lsearch -bisect -integer $lines_y $cy]
    set gx1 [expr {$column + 1 < [llength $lines_x] ? [lindex $lines_x [expr {$column + 1}]] : [$die xMax]}]
    set gy1 [expr {$row + 1 < [llength $lines_y] ? [lindex $lines_y [expr {$row + 1}]] : [$die yMax]}]
    odb::dbGuide_create $net [$tech findLayer li1] [$tech findLayer met1] \
      [odb::new_Rect [lindex $lines_x $column] [lindex $lines_y $row] $gx1 $gy1] 0
  }

  # routing layers over the pins' box
  lassign [grid_span $lines_x $x0 $x1 [$die xMax]] gx0 gx1
  lassign [grid_span $lines_y $y0 $y1 [$die yMax]] gy0 gy1
  set layers {met1 met2 met3 met4}
  foreach layer $layers via [lrange [concat $layers met4] 1 end] {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect $gx0 $gy0 $gx1 $gy1] 0
  }
  return 1
}

# The global route and the retry on DRT-1231 are those of
# finish_incremental_route in the flow's incremental route.
proc guide_list {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $guides
}

# extent and length of a guide list
proc guide_reach {guides} {
  set x0 {}
  set length 0
  foreach guide $guides {
    lassign $guide layer via gx0 gy0 gx1 gy1
    if {$x0 eq ""} {
      lassign [list $gx0 $gy0 $gx1 $gy1] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, $gx0)}]
    set y0 [expr {min($y0, $gy0)}]
    set x1 [expr {max($x1, $gx1)}]
    set y1 [expr {max($y1, $gy1)}]
    if {[$layer getName] ne "li1"} {
      incr length [expr {max($gx1 - $gx0, $gy1 - $gy0)}]
    }
  }
  return [list $x0 $y0 $x1 $y1 $length]
}

proc guides_detour {net frozen} {
  set boxes [pin_boxes $net]
  set guides [guide_list $net]
  if {[llength $boxes] < 2 || [llength $guides] == 0} {
    return 0
  }
  set lines [[[ord::get_db_block] getGCellGrid] getGridX]
  set pitch [expr {[lindex $lines 1] - [lindex $lines 0]}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set allowed [expr {3 * ($x1 - $x0 + $y1 - $y0)}]
  if {[llength $frozen]} {
    lassign [guide_reach $frozen] fx0 fy0 fx1 fy1 frozen_length
    set x0 [expr {min($x0, $fx0)}]
    set y0 [expr {min($y0, $fy0)}]
    set x1 [expr {max($x1, $fx1)}]
    set y1 [expr {max($y1, $fy1)}]
    set allowed [expr {2 * $frozen_length}]
  }
  lassign [guide_reach $guides] gx0 gy0 gx1 gy1 length
  return [expr {$gx0 < $x0 - 2 * $pitch || $gy0 < $y0 - 2 * $pitch || $gx1 > $x1 + 2 * $pitch
                || $gy1 > $y1 + 2 * $pitch || $length > $allowed + 8 * $pitch}]
}

proc reroute_changed_nets {log args} {
  set nets [changed_nets]
  set cells [llength [changed_cells]]
  set frozen [dict create]
  foreach net $nets {
    dict set frozen $net [guide_list $net]
  }
  destroy_wires $nets
  global_route -end_incremental -allow_congestion -congestion_iterations 5

  set guided 0
  set bounded 0
  foreach net $nets {
    if {[$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      incr guided [guide_new_net $net]
    } elseif {[guides_detour $net [dict get $frozen $net]]} {
      $net clearGuides
      foreach guide [dict get $frozen $net] {
        lassign $guide layer via x0 y0 x1 y1
        odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] 0
      }
      incr bounded [guide_new_net $net]
    }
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
  return [dict create cells $cells nets $rerouted guided $guided bounded $bounded kept 0 violations [drt::detailed_route_num_drvs]]
}

# Full reroute (ECO_REROUTE=full): every signal and clock net loses its
# wires and guides and is routed again on the replaced placement as the
# route stage routes it: global routing with the trunks on the default rule
# and the route stage's layer adjustments, the trunks' rule given back for
# detailed routing. Unchanged cells keep their places, so only wires differ
# from the frozen database.
# A clock net whose pins did not change is routed again inside the guides
# it had before the reroute, which for the replace stage are the frozen
# level's, with ECO_FROZEN_CLOCK_GUIDES=1 (or leaves, below). The
# global router keeps its layer range for clock nets off the leaves, so in
# run eco-11 it took leaf clkleaf_201_out from met3 and met4 to met1 and
# met2 (360 to 913 ohm in the sign-off extraction at tt), and the leaf's one
# register saw 197.89 ps of clock slew at tt against 150 ps (147.27 ps at
# the frozen level). Keeping those nets' wires instead (run eco-14) left
# 359 of them with other wires than before, and the detailed router,
# reporting no violation, dropped the 843 um of met4 that joined
# clk_trunk_repeater_29_out's two pins.
proc reroute_all_nets {log args} {
  set block [ord::get_db_block]
  set cells [llength [changed_cells]]
  set frozen_guides [dict create]
  # ECO_FROZEN_CLOCK_GUIDES=leaves leaves the trunks, the nets on a
  # non-default rule, to the global router, which keeps them on met3-met4
  # Off when unset: in run eco-16 the replace stage kept clkleaf_201_out on
  # met3 and met4 this way, but the repair stage's reroute put it on met1
  # and met2 again (209.1 ps at tt) and left a short at a crossbar pin.
  set which [expr {[info exists ::env(ECO_FROZEN_CLOCK_GUIDES)] ? $::env(ECO_FROZEN_CLOCK_GUIDES) : 0}]
  if {$which ni {0 1 leaves}} {
    error "ECO_FROZEN_CLOCK_GUIDES is $which, not 0, 1 or leaves"
  }
  if {$which ne "0"} {
    set changed [dict create]
    foreach net [changed_nets] {
      dict set changed [$net getName] 1
    }
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getSigType] eq "CLOCK" && ![dict exists $changed [$net getName]]
          && [llength [$net getGuides]] > 0 && ($which eq "1" || [$net getNonDefaultRule] eq "NULL")} {
        dict set frozen_guides [$net getName] [guide_list $net]
      }
    }
  }
  set nets {}
  set ruled {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    lappend nets $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $net clearGuides
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend ruled [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  tee -file $log.grt [list global_route -allow_congestion -congestion_iterations 10 -verbose]
  foreach entry $ruled {
    lassign $entry net rule
    $net setNonDefaultRule $rule
  }

  # clock nets back in their own guides, one gcell wider
  # Inside the guides as they were, the router left a met1 short between
  # trunk clk_trunk_repeater_81_out and VDD after 19 passes (run eco-15).
  set lines [[$block getGCellGrid] getGridX]
  set pitch [expr {[lindex $lines 1] - [lindex $lines 0]}]
  set die [$block getDieArea]
  dict for {name guides} $frozen_guides {
    set net [$block findNet $name]
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via x0 y0 x1 y1
      set box [odb::new_Rect [expr {max($x0 - $pitch, [$die xMin])}] [expr {max($y0 - $pitch, [$die yMin])}] \
        [expr {min($x1 + $pitch, [$die xMax])}] [expr {min($y1 + $pitch, [$die yMax])}]]
      odb::dbGuide_create $net $layer $via $box 0
    }
  }
  puts "reroute_all_nets: [dict size $frozen_guides] unchanged clock nets routed in their own guides"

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
    foreach {line pin} $pins {
      set iterm [$block findITerm [string map [list "\\\[" "\[" "\\\]" "\]"] $pin]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        odb::dbWire_destroy [[$iterm getNet] getWire]
      }
    }
  }
  return [dict create cells $cells nets $rerouted detours 0 kept [dict size $frozen_guides] violations [drt::detailed_route_num_drvs]]
}
