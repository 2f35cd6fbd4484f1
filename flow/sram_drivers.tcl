# sram input pins
# Pins on a net driven by a cell without inputs (a tie cell) never switch,
# so they get no buffer.
set sram_cells [get_cells -hierarchical -filter "ref_name =~ *sram*" *]
if {[llength $sram_cells] == 0} {
  fail "no SRAM macro found for the input drivers"
}

proc is_tied {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach mterm [[[$iterm getInst] getMaster] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        return 0
      }
    }
    return 1
  }
  return 0
}

set sram_pins {}
set tied_pins 0
foreach pin [get_pins -of_objects $sram_cells -filter "direction == input"] {
  if {[get_property $pin is_clock]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    fail "SRAM input [get_full_name $pin] is not connected"
  }
  if {[is_tied $net]} {
    incr tied_pins
    continue
  }
  lappend sram_pins $pin
}

# taken sites
# Cells that repair_design has just added still overlap others here. The
# detailed placement that follows moves them off the buffers, which are firm.
set rows [dict create]
set grid_x ""
set grid_y ""
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  if {$grid_x eq "" || [$box xMin] < $grid_x} {
    set grid_x [$box xMin]
  }
  if {$grid_y eq "" || [$box yMin] < $grid_y} {
    set grid_y [$box yMin]
  }
}

proc take_sites {x0 y0 x1 y1 level} {
  global taken grid_x grid_y site_width row_height
  set x [expr {$grid_x + (($x0 - $grid_x) / $site_width) * $site_width}]
  set first_y [expr {$grid_y + (($y0 - $grid_y) / $row_height) * $row_height}]
  for {} {$x < $x1} {incr x $site_width} {
    for {set y $first_y} {$y < $y1} {incr y $row_height} {
      if {![dict exists $taken $y,$x] || [dict get $taken $y,$x] < $level} {
        dict set taken $y,$x $level
      }
    }
  }
}

set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  take_sites [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {[$inst getPlacementStatus] eq "PLACED" ? 1 : 2}]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    take_sites [$box xMin] [$box yMin] [$box xMax] [$box yMax] 2
  }
}

# Returns the orientation of the row span that holds the cell at x, or an
# empty string when the sites are outside a row or taken at the given level
# (1 by any cell, 2 by a fixed or firm one).
proc free_site {x y width level} {
  global rows taken site_width
  if {![dict exists $rows $y]} {
    return ""
  }
  foreach span [dict get $rows $y] {
    lassign $span span_x0 span_x1 orient
    if {$x >= $span_x0 && $x + $width <= $span_x1} {
      for {set site $x} {$site < $x + $width} {incr site $site_width} {
        if {[dict exists $taken $y,$site] && [dict get $taken $y,$site] >= $level} {
          return ""
        }
      }
      return $orient
    }
  }
  return ""
}

# nearest free site
# Rows are searched outward from the pin, and a row stops the search once
# its distance alone exceeds the best place found.
set driver_reach [expr {300 * $dbu}]

proc nearest_site {pin_x pin_y width level} {
  global rows driver_reach site_width row_height grid_x
  set candidates {}
  foreach y [dict keys $rows] {
    set dy [expr {abs($y + $row_height / 2 - $pin_y)}]
    if {$dy <= $driver_reach} {
      lappend candidates [list $dy $y]
    }
  }
  set best ""
  set best_cost [expr {2 * $driver_reach}]
  set start [expr {$grid_x + round(double($pin_x - $width / 2 - $grid_x) / $site_width) * $site_width}]
  set steps [expr {$driver_reach / $site_width}]
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate dy y
    if {$dy >= $best_cost} {
      break
    }
    for {set step 0} {$step <= $steps} {incr step} {
      set dx [expr {$step * $site_width}]
      if {$dy + $dx >= $best_cost} {
        break
      }
      foreach x [list [expr {$start - $dx}] [expr {$start + $dx}]] {
        set orient [free_site $x $y $width $level]
        if {$orient ne ""} {
          set cost [expr {abs($x + $width / 2 - $pin_x) + $dy}]
          if {$cost < $best_cost} {
            set best [list $x $y $orient]
            set best_cost $cost
          }
        }
      }
    }
  }
  return $best
}

# buffers
# A pin that faces the core edge may have no free site nearby. Its buffer is
# then the strongest and takes the nearest site that no fixed cell holds, so
# that legalization moves ordinary cells out of its way.
set driver_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set far_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_12]
set far_distance [expr {20 * $dbu}]
set drivers {}
set far_drivers {}
set farthest 0
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $sram_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set master $driver_master
  set site [nearest_site $pin_x $pin_y [$master getWidth] 1]
  if {$site ne ""} {
    lassign $site x y orient
    if {abs($x + [$master getWidth] / 2 - $pin_x) + abs($y + $row_height / 2 - $pin_y) > $far_distance} {
      set master $far_master
      set site [nearest_site $pin_x $pin_y [$master getWidth] 2]
    }
  }
  if {$site eq ""} {
    fail "no free site within [expr {$driver_reach / $dbu}] um of [get_full_name $pin]"
  }
  lassign $site x y orient
  set width [$master getWidth]

  insert_buffer -buffer_cell [$master getName] -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name sram_driver -net_name sram_driver_net
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] getName] ne [$master getName]} {
    fail "insert_buffer left no [$master getName] on [get_full_name $pin]"
  }

  # Firm placement keeps legalization from moving the buffer off its pin.
  $driver setOrient $orient
  $driver setLocation $x $y
  $driver setPlacementStatus FIRM
  take_sites $x $y [expr {$x + $width}] [expr {$y + $row_height}] 2
  lappend drivers $driver

  set distance [expr {abs($x + $width / 2 - $pin_x) + abs($y + $row_height / 2 - $pin_y)}]
  if {$master eq $far_master} {
    lappend far_drivers [format "%s %.1f um" [get_full_name $pin] [expr {double($distance) / $dbu}]]
  } elseif {$distance > $farthest} {
    set farthest $distance
  }
}

# dont_touch keeps later repair from removing or resizing the buffers. It
# also makes global_connect skip them, so their supplies are joined first.
global_connect
foreach driver $drivers {
  $driver setDoNotTouch 1
}

set report [open $reports/3_place_sram_drivers.rpt w]
puts $report [format "SRAM input drivers   %d" [llength $drivers]]
puts $report [format "  %-18s %d, at most %.1f um from the pin" [$driver_master getName] \
  [expr {[llength $drivers] - [llength $far_drivers]}] [expr {double($farthest) / $dbu}]]
puts $report [format "  %-18s %d, no free site within %.0f um" [$far_master getName] [llength $far_drivers] \
  [expr {double($far_distance) / $dbu}]]
foreach line $far_drivers {
  puts $report "    $line"
}
puts $report [format "tied inputs          %d, not buffered" $tied_pins]
close $report
