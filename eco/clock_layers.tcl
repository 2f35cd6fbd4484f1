# Clock nets back on the frozen level's layers
#
# The full reroute gives every clock net's register leaves to the global
# router, which keeps its clock layer range (met3-met4) only for clock nets
# without register pins. In run eco-11 it took leaf clkleaf_201_out (one
# register, about 450 um from its buffer) from met3 and met4 to met1 and
# met2, 360 to 913 ohm in the sign-off extraction at tt, and the register
# saw 197.89 ps of clock slew against the 150 ps of the constraints
# (147.27 ps at the frozen level); the same reroute put 100 to 390 um more
# of 26 other clock nets, most of them trunks, on met1 and met2. Given its
# frozen guides in the same full reroute (run eco-16), the router still left
# them for met1 and met2 in the repair stage, where the global route of the
# other nets had taken the met3 and met4 capacity along those guides.
#
# So once every other net is routed, in the repair stage's session before
# its antenna rounds, a clock net whose pins are the frozen level's, on
# cells in the same places, and whose wires on li1, met1 and met2 are longer
# than at the frozen level by more than ECO_CLOCK_LOW_LAYER_UM (100 um when
# unset, "none" for no such reroute) loses its wires and is routed again
# inside its frozen guides, one gcell wider, with every other net kept. Run
# in a session of its own on the repaired database (run clock-layers-1), the
# router stopped three times on DRT-1231 at a reset pin of lane 4 that the
# repair stage's own antenna rounds had routed around.
#
# Procedures only: eco/eco.tcl calls clock_layers_back.

# wire length by layer, in database units
proc layer_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set path_itr [odb::dbWirePathItr]
  $path_itr begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $shape]} {
      set box [$shape cget -shape]
      if {![$box isVia]} {
        dict incr lengths [[$shape cget -layer] getName] [expr {max([$box getDX], [$box getDY])}]
      }
    }
  }
  return $lengths
}

proc low_length {lengths} {
  set sum 0
  foreach layer {li1 met1 met2} {
    if {[dict exists $lengths $layer]} {
      incr sum [dict get $lengths $layer]
    }
  }
  return $sum
}

proc format_lengths {lengths} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set words {}
  foreach layer {li1 met1 met2 met3 met4 met5} {
    if {[dict exists $lengths $layer]} {
      lappend words "$layer [format %.1f [expr {double([dict get $lengths $layer]) / $dbu}]]"
    }
  }
  return [join $words ", "]
}

# pins and their cells' places as at the frozen level
proc pins_unchanged {net frozen_net frozen_block} {
  if {[net_terms $net] ne [net_terms $frozen_net]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set frozen_inst [$frozen_block findInst [$inst getName]]
    if {$frozen_inst eq "NULL" || [$inst getLocation] ne [$frozen_inst getLocation]
        || [$inst getOrient] ne [$frozen_inst getOrient]} {
      return 0
    }
  }
  return 1
}

# Returns the number of clock nets checked, and for each net routed again
# its name with its frozen and rerouted wire lengths by layer.
proc clock_layers_back {frozen_path limit_um log args} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set frozen_db [odb::dbDatabase_create]
  odb::read_db $frozen_db $frozen_path
  set frozen_block [[$frozen_db getChip] getBlock]
  if {$frozen_block eq "NULL"} {
    error "no block in $frozen_path"
  }
  set limit [expr {round($limit_um * [$block getDbUnitsPerMicron])}]
  set lines [[$block getGCellGrid] getGridX]
  set pitch [expr {[lindex $lines 1] - [lindex $lines 0]}]
  set die [$block getDieArea]
  set chosen {}
  set checked 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set frozen_net [$frozen_block findNet [$net getName]]
    if {$frozen_net eq "NULL" || ![pins_unchanged $net $frozen_net $frozen_block] || [llength [$frozen_net getGuides]] == 0} {
      continue
    }
    incr checked
    set now [layer_lengths $net]
    set before [layer_lengths $frozen_net]
    if {[low_length $now] - [low_length $before] <= $limit} {
      continue
    }
    lappend chosen [list [$net getName] $before $now]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $net clearGuides
    foreach guide [$frozen_net getGuides] {
      set box [$guide getBox]
      set layer [$tech findLayer [[$guide getLayer] getName]]
      set via [$tech findLayer [[$guide getViaLayer] getName]]
      set wider [odb::new_Rect [expr {max([$box xMin] - $pitch, [$die xMin])}] [expr {max([$box yMin] - $pitch, [$die yMin])}] \
        [expr {min([$box xMax] + $pitch, [$die xMax])}] [expr {min([$box yMax] + $pitch, [$die yMax])}]]
      set created [odb::dbGuide_create $net $layer $via $wider 0]
      if {[$guide isConnectedToTerm]} {
        $created setIsConnectedToTerm 1
      }
    }
  }
  odb::dbDatabase_destroy $frozen_db
  puts "clock_layers_back: [llength $chosen] of $checked unchanged clock nets routed again in their frozen guides"

  if {[llength $chosen]} {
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
  }
  return [list $checked $chosen]
}
