set design rcs2_combiner
set build_dir build/$design
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set reports $build_dir/reports
file mkdir $reports

read_db $build_dir/3_place.odb
source flow/setup.tcl
read_sdc constraints/func.sdc
set_routing_layers -signal met1-met4 -clock met3-met4

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set start_cells [llength [$block getInsts]]

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc term_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# macro keep-outs
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margin [expr {$halo eq "NULL" ? [list 0 0 0 0] : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
  lappend keep_outs [list \
    [expr {[$box xMin] - [lindex $margin 0]}] [expr {[$box yMin] - [lindex $margin 1]}] \
    [expr {[$box xMax] + [lindex $margin 2]}] [expr {[$box yMax] + [lindex $margin 3]}]]
}

proc overlaps_keep_out {x_low y_low x_high y_high} {
  foreach box $::keep_outs {
    lassign $box left bottom right top
    if {$x_low < $right && $x_high > $left && $y_low < $top && $y_high > $bottom} {
      return 1
    }
  }
  return 0
}

# fixed cells by row, so that clock buffers stay clear of the taps
set fixed_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend fixed_cells [$box yMin] [list [$box xMin] [$box xMax]]
}

proc clear_of_fixed {row_y x width site_width last} {
  if {![dict exists $::fixed_cells $row_y]} {
    return $x
  }
  set moved 1
  while {$moved && $x <= $last} {
    set moved 0
    foreach cell [dict get $::fixed_cells $row_y] {
      lassign $cell left right
      if {$x < $right && $x + $width > $left} {
        set x [expr {$x + int(ceil(double($right - $x) / $site_width)) * $site_width}]
        set moved 1
      }
    }
  }
  return [expr {$x <= $last ? $x : ""}]
}

# The buffer goes to the site nearest the point, in a row and clear of every
# macro, halo and fixed cell. Rows are searched whole, since a point inside a
# macro may be closest to a row on either side.
proc nearest_site {x y master} {
  set width [$master getWidth]
  set best ""
  set best_distance ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set row_y [$box yMin]
    set row_top [$box yMax]
    set dy [expr {$y < $row_y ? $row_y - $y : ($y > $row_top ? $y - $row_top : 0)}]
    if {$best ne "" && $dy >= $best_distance} {
      continue
    }
    set last [expr {[$box xMax] - $width}]
    if {$last < [$box xMin]} {
      continue
    }
    set site_x [expr {$origin + round(double($x - $width / 2 - $origin) / $site_width) * $site_width}]
    set site_x [expr {min(max($site_x, [$box xMin]), $last)}]
    set site_x [clear_of_fixed $row_y $site_x $width $site_width $last]
    if {$site_x eq "" || [overlaps_keep_out $site_x $row_y [expr {$site_x + $width}] $row_top]} {
      continue
    }
    set distance [expr {abs($site_x + $width / 2 - $x) + $dy}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $site_x $row_y [$row getOrient]]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no free site for a clock buffer near ([microns $x], [microns $y])"
  }
  return $best
}

proc add_clock_buffer {name master x y input_net} {
  lassign [nearest_site $x $y $master] site_x site_y orient
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
  dict lappend ::fixed_cells $site_y [list $site_x [expr {$site_x + [$master getWidth]}]]
  if {$input_net ne ""} {
    [$inst findITerm A] connect $input_net
  }
  # Verilog keeps nets and instances in one name space, so the net takes its own name.
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] connect $output
  return $output
}

# clock sinks
# Every load of the clock port is a sink: flop and clock-gate CLK pins and
# the SRAMs' clk0 and clk1. A buffer left on the port by an earlier stage
# would be buffered again below the taps, so it stops the stage instead.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if {[regexp {__(clk)?(buf|inv)} [$master getName]]} {
    fail "clk drives the buffer [[$iterm getInst] getName]; expected only sinks"
  }
  lappend sinks $iterm
}
set macro_sinks 0
foreach iterm $sinks {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    incr macro_sinks
  }
}

# clustering helpers
# An entry is a load pin with its location. Groups are split in halves
# across their longer side until each fits the span (width plus height)
# and the count.
proc sink_entry {iterm} {
  return [concat [list $iterm] [term_location $iterm]]
}

proc cluster {entries span count} {
  set xs {}
  set ys {}
  foreach entry $entries {
    lappend xs [lindex $entry 1]
    lappend ys [lindex $entry 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $entries] < 2 || ($width + $height <= $span && [llength $entries] <= $count)} {
    return [list $entries]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cluster [lrange $sorted 0 [expr {$half - 1}]] $span $count] [cluster [lrange $sorted $half end] $span $count]]
}

proc extent {entries} {
  set xs {}
  set ys {}
  foreach entry $entries {
    lappend xs [lindex $entry 1]
    lappend ys [lindex $entry 2]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set buffer_counts [dict create]
proc next_name {prefix} {
  dict incr ::buffer_counts $prefix
  return ${prefix}_[dict get $::buffer_counts $prefix]
}

# One buffer at the centre of each group drives the group. The buffers'
# inputs are returned as the entries of the level above.
proc buffer_groups {groups master prefix} {
  set entries {}
  foreach group $groups {
    set x 0
    set y 0
    foreach entry $group {
      set x [expr {$x + [lindex $entry 1]}]
      set y [expr {$y + [lindex $entry 2]}]
    }
    set count [llength $group]
    set name [next_name $prefix]
    set output [add_clock_buffer $name $master [expr {$x / $count}] [expr {$y / $count}] ""]
    foreach entry $group {
      set iterm [lindex $entry 0]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $output
    }
    lappend entries [sink_entry [[$::block findInst $name] findITerm A]]
  }
  return $entries
}

set trunk_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set repeater_master [$db findMaster sky130_fd_sc_hd__clkinv_16]
set leaf_master [$db findMaster sky130_fd_sc_hd__clkbuf_8]
set leaf_span [expr {100 * $dbu}]
set leaf_count 20
set mid_span [expr {350 * $dbu}]
set mid_count 10
set hub_span [expr {700 * $dbu}]
set hub_count 8

foreach iterm $sinks {
  $iterm disconnect
}

# trees behind the clock gates
# A gate drives a small, close group of registers itself. Any other group is
# split into groups of leaf size, and the gate, moved to the centre of its
# registers, drives one clkbuf_16 beside it for each. One clkbuf_16 for a
# whole gated group, up to 40 registers over a few hundred microns, left
# 2,859 of its 3,130 clock pins above the 150 ps clock-slew limit at tt (run
# cts-5, placement parasitics), and a gate driving 24 registers itself left
# all of its 224 over. Leaf buffers behind the gate would add a stage that
# the free registers do not have (study C-1).
set gate_direct_span [expr {60 * $dbu}]
set gate_direct_count 8
# Gated groups are split more coarsely than the free registers: at the leaf
# span a table buffer's 22 registers became 13 groups, and the gate, loaded
# with 13 buffers, gave them a 0.7 ns edge (study C-3).
set gate_group_span [expr {300 * $dbu}]
set far_span [expr {1200 * $dbu}]
# Placement put some gates a few hundred microns from their registers. The
# gate moves to the centre of its registers, beside the buffers it drives,
# so its output sees no long wire. Detailed placement legalizes it with the
# other cells.
proc move_beside {inst x y} {
  lassign [nearest_site $x $y [$inst getMaster]] site_x site_y orient
  $inst setLocation $site_x $site_y
  $inst setOrient $orient
}

set gates {}
set gate_inputs [dict create]
set far_gates {}
set gated_nets 0
foreach inst [$block getInsts] {
  if {![regexp {__sdlclkp} [[$inst getMaster] getName]]} {
    continue
  }
  incr gated_nets
  lappend gates $inst
  set gated_net [[$inst findITerm GCLK] getNet]
  set entries {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend entries [sink_entry $iterm]
    }
  }
  if {![llength $entries] || ([llength $entries] <= $gate_direct_count && [extent $entries] <= $gate_direct_span)} {
    continue
  }
  if {[extent $entries] <= $far_span} {
    set x 0
    set y 0
    foreach entry $entries {
      set x [expr {$x + [lindex $entry 1]}]
      set y [expr {$y + [lindex $entry 2]}]
    }
    move_beside $inst [expr {$x / [llength $entries]}] [expr {$y / [llength $entries]}]
    lassign [term_location [$inst findITerm GCLK]] x y
    foreach group [cluster $entries $gate_group_span $leaf_count] {
      set driver [add_clock_buffer [next_name clkleaf] $trunk_master $x $y $gated_net]
      foreach entry $group {
        [lindex $entry 0] disconnect
        [lindex $entry 0] connect $driver
      }
    }
    continue
  }

  # far-flung registers
  # The gate stands at the centre of its registers.
  lappend far_gates $inst
  set x 0
  set y 0
  foreach entry $entries {
    set x [expr {$x + [lindex $entry 1]}]
    set y [expr {$y + [lindex $entry 2]}]
  }
  move_beside $inst [expr {$x / [llength $entries]}] [expr {$y / [llength $entries]}]
  lassign [term_location [$inst findITerm GCLK]] x y

  # A buffer right ahead of the gate gives its clock pin a sharp edge, which
  # shortens the gate's own delay.
  set clock_pin [$inst findITerm CLK]
  $clock_pin connect [add_clock_buffer [next_name clk_gate_feeder] $trunk_master $x $y ""]
  dict set gate_inputs $inst [[$block findInst clk_gate_feeder_[dict get $buffer_counts clk_gate_feeder]] findITerm A]

  # groups by direction from the gate, one for each eighth of a turn
  set sectors [dict create]
  foreach entry $entries {
    set angle [expr {atan2([lindex $entry 2] - $y, [lindex $entry 1] - $x)}]
    dict lappend sectors [expr {round($angle / (acos(-1) / 4)) % 8}] $entry
  }
  # Each sector's driver stands beside the gate and drives a leaf buffer for
  # each group of its registers, since a driver's wire straight to registers
  # 700 um away left them above the clock-slew limit (study C-4).
  foreach sector [dict values $sectors] {
    set driver [add_clock_buffer [next_name clk_gate_driver] $trunk_master $x $y $gated_net]
    foreach entry [buffer_groups [cluster $sector $leaf_span $leaf_count] $leaf_master clkleaf] {
      [lindex $entry 0] connect $driver
    }
  }
}

set gate_entries {}
foreach inst $gates {
  lappend gate_entries [sink_entry [expr {[dict exists $gate_inputs $inst] ? [dict get $gate_inputs $inst] : [$inst findITerm CLK]}]]
}

# leaves, mids and hubs
set free_entries {}
set quadrant_sinks [dict create]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach iterm $sinks {
  set entry [sink_entry $iterm]
  lassign $entry - x y
  dict incr quadrant_sinks [expr {$y < $centre_y ? "south" : "north"}]_[expr {$x < $centre_x ? "west" : "east"}]
  if {![regexp {__sdlclkp} [[[$iterm getInst] getMaster] getName]]} {
    lappend free_entries $entry
  }
}
set leaves [buffer_groups [cluster $free_entries $leaf_span $leaf_count] $leaf_master clkleaf]
set leaf_buffers [dict get $buffer_counts clkleaf]
# The clock gates hang on the hubs, a level above the leaves, because a gate
# and the buffer behind it take about as long as a mid and a leaf.
set mids [buffer_groups [cluster $leaves $mid_span $mid_count] $trunk_master clk_mid]
set hubs [buffer_groups [cluster [concat $mids $gate_entries] $hub_span $hub_count] $trunk_master clk_hub]

# trunks from the pin to the hubs
# Each hub gets its own repeated trunk from the pin, so the far hubs see
# no more stages than their distance needs. A trunk climbs in the macro-free
# column that leaves the least of its path over macros, since the SRAMs
# block met1 to met4 and repeaters can only stand in rows.
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set trunk_step [expr {1450 * $dbu}]

proc blocked_length {x0 y0 x1 y1} {
  set low_x [expr {min($x0, $x1)}]
  set high_x [expr {max($x0, $x1)}]
  set low_y [expr {min($y0, $y1)}]
  set high_y [expr {max($y0, $y1)}]
  set blocked 0
  foreach box $::keep_outs {
    lassign $box left bottom right top
    if {$low_y == $high_y && $low_y > $bottom && $low_y < $top} {
      set blocked [expr {$blocked + max(0, min($high_x, $right) - max($low_x, $left))}]
    } elseif {$low_x == $high_x && $low_x > $left && $low_x < $right} {
      set blocked [expr {$blocked + max(0, min($high_y, $top) - max($low_y, $bottom))}]
    }
  }
  return $blocked
}

proc free_columns {low_x high_x low_y high_y} {
  set free [list [list $low_x $high_x]]
  foreach box $::keep_outs {
    lassign $box left bottom right top
    if {$bottom >= $high_y || $top <= $low_y} {
      continue
    }
    set remaining {}
    foreach gap $free {
      lassign $gap low high
      if {$right <= $low || $left >= $high} {
        lappend remaining $gap
        continue
      }
      if {$left > $low} {
        lappend remaining [list $low $left]
      }
      if {$right < $high} {
        lappend remaining [list $right $high]
      }
    }
    set free $remaining
  }
  return $free
}

proc point_along {path distance} {
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $leg} {
      set fraction [expr {$leg == 0 ? 0.0 : double($distance) / $leg}]
      return [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
    }
    set distance [expr {$distance - $leg}]
  }
  return [lindex $path end]
}

# The repeaters are clkinv_16, which take about half the delay of a
# clkbuf_16 at the same load, so every trunk has an even number of them.
# One root buffer for every six trunks keeps the pin's first stage fast
# against the inverters' larger input.
set roots {}
for {set index 0} {$index < ([llength $hubs] + 5) / 6} {incr index} {
  lappend roots [add_clock_buffer [next_name clk_root] $trunk_master $pin_x $pin_y $clock_net]
}
set trunk_nets [concat [list $clock_net] $roots]
set trunk_buffers [llength $roots]
set hub_index 0
set longest_trunk 0
foreach hub $hubs {
  lassign $hub hub_input hub_x hub_y
  set candidates [list $pin_x $hub_x]
  foreach gap [free_columns [expr {min($pin_x, $hub_x)}] [expr {max($pin_x, $hub_x)}] [expr {min($pin_y, $hub_y)}] [expr {max($pin_y, $hub_y)}]] {
    lappend candidates [expr {([lindex $gap 0] + [lindex $gap 1]) / 2}]
  }
  set best ""
  foreach climb_x $candidates {
    set length [expr {abs($climb_x - $pin_x) + abs($hub_y - $pin_y) + abs($hub_x - $climb_x)}]
    set blocked [expr {[blocked_length $pin_x $pin_y $climb_x $pin_y] + [blocked_length $climb_x $pin_y $climb_x $hub_y] + [blocked_length $climb_x $hub_y $hub_x $hub_y]}]
    set score [expr {$length + 10 * $blocked}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $climb_x $length]
    }
  }
  lassign $best - climb_x path_length
  set longest_trunk [expr {max($longest_trunk, $path_length)}]
  set path [list [list $pin_x $pin_y] [list $climb_x $pin_y] [list $climb_x $hub_y] [list $hub_x $hub_y]]
  set segments [expr {2 * max(1, int(ceil(double($path_length) / (2 * $trunk_step))))}]
  set net [lindex $roots [expr {$hub_index % [llength $roots]}]]
  incr hub_index
  for {set step 0} {$step < $segments} {incr step} {
    lassign [point_along $path [expr {$path_length * $step / $segments}]] x y
    set net [add_clock_buffer [next_name [expr {$step == 0 ? "clk_trunk_head" : "clk_trunk_repeater"}]] $repeater_master $x $y $net]
    lappend trunk_nets $net
    incr trunk_buffers
  }
  [lindex $hub 0] connect $net
}

# trunk routing rule
# The trunk gets twice the minimum width and spacing on every routing layer,
# so that pin access on met1 and met2 obeys the same rule as met3 and met4.
set widths {}
set spacings {}
foreach layer_name {met1 met2 met3 met4} {
  set layer [$tech findLayer $layer_name]
  lappend widths $layer_name [microns [expr {2 * [$layer getWidth]}]]
  lappend spacings $layer_name [microns [expr {2 * [$layer getSpacing]}]]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net [lrange $trunk_nets 1 end] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# apb_pclk tree
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [[[$block findBTerm apb_pclk] getNet] getName] \
  -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 60 \
  -sink_clustering_buffer sky130_fd_sc_hd__clkbuf_16 \
  -distance_between_buffers 400 \
  -apply_ndr none \
  -repair_clock_nets \
  -dont_use_dummy_load

# delay ahead of the early subtrees
# The tree is walked from the pin. Each hub, mid, leaf or gate whose latest
# sink arrives early at the slow corner gets delay buffers ahead of it, until
# that sink comes close to the latest sink outside the far-flung gates'
# trees. The pin's and the trunks' buffers get none, so that their loads stay
# light. The first rounds count a stage at more than a buffer's delay, and
# the rounds repeat with fresh timing, so that no subtree is pushed past the
# target.
set delay_master [$db findMaster sky130_fd_sc_hd__clkbuf_8]
set stage_delay 0.24
set balance_margin 0.05

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc node_output {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {__clkbuf_} $master]} {
    return [[$inst findITerm X] getNet]
  }
  if {[regexp {__clkinv_} $master]} {
    return [[$inst findITerm Y] getNet]
  }
  if {[regexp {__sdlclkp} $master]} {
    return [[$inst findITerm GCLK] getNet]
  }
  return ""
}

proc subtree_latest {iterm} {
  if {[dict exists $::latest $iterm]} {
    return [dict get $::latest $iterm]
  }
  set late [expr {[dict exists $::arrival $iterm] ? [dict get $::arrival $iterm] : -1e9}]
  set output [node_output $iterm]
  if {$output ne ""} {
    foreach load [clock_loads $output] {
      set late [expr {max($late, [subtree_latest $load])}]
    }
  }
  dict set ::latest $iterm $late
  return $late
}

proc tree_sinks {net} {
  set found {}
  foreach iterm [clock_loads $net] {
    set output [node_output $iterm]
    if {$output eq ""} {
      lappend found $iterm
    } else {
      set found [concat $found [tree_sinks $output]]
    }
  }
  return $found
}

set delay_stages 0
proc balance {net added} {
  set inserted 0
  foreach iterm [clock_loads $net] {
    set output [node_output $iterm]
    if {$output eq ""} {
      continue
    }
    set late [expr {[subtree_latest $iterm] + $added}]
    set stages [expr {min(12, int(floor(($::target - $late - $::balance_margin) / $::stage_delay)))}]
    if {[regexp {^clk_(root|trunk_)} [[$iterm getInst] getName]] || [lsearch -exact $::far_gates [$iterm getInst]] >= 0} {
      set stages 0
    } elseif {[regexp {^clk_gate_feeder} [[$iterm getInst] getName]]} {
      # A far-flung gate's own clock pin is the earliest sink, so its
      # registers may end up to half a stage past the target.
      set stages [expr {min(12, int(round(($::target - $late) / $::stage_delay)))}]
    }
    if {$stages > 0} {
      lassign [term_location $iterm] x y
      set input [$iterm getNet]
      for {set stage 0} {$stage < $stages} {incr stage} {
        set input [add_clock_buffer [next_name clk_delay] $::delay_master $x $y $input]
        [$::block findInst clk_delay_[dict get $::buffer_counts clk_delay]] setPlacementStatus PLACED
      }
      $iterm disconnect
      $iterm connect $input
      incr ::delay_stages $stages
      incr inserted $stages
    }
    if {[lsearch -exact $::far_gates [$iterm getInst]] < 0} {
      incr inserted [balance $output [expr {$added + max(0, $stages) * $::stage_delay}]]
    }
  }
  return $inserted
}

set far_sinks [dict create]
foreach inst $far_gates {
  foreach iterm [tree_sinks [[$inst findITerm GCLK] getNet]] {
    dict set far_sinks $iterm 1
  }
}

set_propagated_clock [all_clocks]
set gate_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ *sdlclkp*" *] -filter "lib_pin_name == CLK"]
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set arrival [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    dict set arrival [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
  }
  foreach pin $gate_clock_pins {
    dict set arrival [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
  }
  if {$round == 0} {
    set target -1e9
    foreach iterm [dict keys $arrival] {
      if {![dict exists $far_sinks $iterm]} {
        set target [expr {max($target, [dict get $arrival $iterm])}]
      }
    }
  }
  if {$round == 2} {
    set stage_delay 0.2
  }
  set latest [dict create]
  puts [format "clock balance round %d: target %.3f ns" $round $target]
  if {![balance $clock_net 0]} {
    break
  }
}
set tree_cells [expr {[llength [$block getInsts]] - $start_cells}]

# timing with the tree
# Port budgets count from the mean clock arrival at the registers, so the
# constraints are read again now that the arrival is known.
#
# The constraints put a load on every port, VDD and VSS included, and
# OpenSTA crashes on a supply port once the timing graph exists. While they
# are read again, set_load leaves the supply ports out.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

rename set_load set_load_on_ports
proc set_load {args} {
  set signal_ports {}
  foreach object [lindex $args end] {
    set bterm [$::block findBTerm [get_full_name $object]]
    if {$bterm eq "NULL" || [$bterm getSigType] ni {POWER GROUND}} {
      lappend signal_ports $object
    }
  }
  set_load_on_ports {*}[lrange $args 0 end-1] $signal_ports
}
read_sdc constraints/func.sdc
rename set_load {}
rename set_load_on_ports set_load
set_propagated_clock [all_clocks]

# timing repair
estimate_parasitics -placement
proc slack_summary {stage} {
  set lines {}
  foreach corner {slow typical fast} {
    set scene [sta::find_scenes $corner]
    lappend lines [format "%-7s %-8s setup WNS %7.3f ns TNS %9.3f ns, hold WNS %7.3f ns TNS %9.3f ns" $stage $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  puts [join $lines \n]
  return $lines
}
set tree_slack [slack_summary tree]

repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin 0.04

# A second setup pass takes up the few endpoints that the first one left,
# once the hold buffers stand. Its margin covers what legalization takes
# back. Hold is then checked again.
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.04
set repair_cells [expr {[llength [$block getInsts]] - $start_cells - $tree_cells}]

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build_dir/4_cts.odb

# reports
estimate_parasitics -placement
set report [open $reports/4_cts.rpt w]
puts $report [format "trunk                %d root buffers and clkinv_16 repeaters from the pin to %d hubs, longest path %.0f um" \
  $trunk_buffers [llength $hubs] [microns $longest_trunk]]
foreach quadrant [lsort [dict keys $quadrant_sinks]] {
  puts $report [format "sinks %-14s %d" $quadrant [dict get $quadrant_sinks $quadrant]]
}
puts $report [format "SRAM clock pins      %d" $macro_sinks]
puts $report [format "gated nets           %d" $gated_nets]
puts $report [format "cells added, tree    %d (%d of them leaf buffers, %d mids, %d delay stages)" $tree_cells $leaf_buffers [llength $mids] $delay_stages]
puts $report [format "cells added, repair  %d" $repair_cells]
puts $report [join [concat $tree_slack [slack_summary placed]] \n]
close $report
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 3 > $reports/4_cts_setup.rpt
report_checks -path_delay min -scenes slow -format full_clock_expanded -digits 3 > $reports/4_cts_hold.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3 >> $reports/4_cts_hold.rpt

# clock figures
# Insertion and skew cover every register and SRAM clock pin. They are given
# with the constraints' 5% derates and without them, since the derates alone
# spread early and late arrivals by a tenth of the insertion delay.
proc clock_figures {corner clock} {
  sta::redirect_string_begin
  report_clock_latency -clocks $clock -scenes $corner -include_internal_latency -digits 3
  set text [sta::redirect_string_end]
  if {![regexp {([-\d.]+)\s+([-\d.]+) latency\n\s+([-\d.]+) skew} $text -> early late skew]} {
    fail "report_clock_latency gave no figures for $clock at $corner"
  }
  return [list $early $late $skew]
}

set lines {}
foreach derates {with without} {
  if {$derates eq "without"} {
    unset_timing_derate
  }
  foreach corner {slow typical fast} {
    foreach clock {clk apb_pclk} {
      lassign [clock_figures $corner $clock] early late skew
      lappend lines [format "%-8s %-8s %-7s derates  insertion %6.3f to %6.3f ns, skew %6.3f ns" $clock $corner $derates $early $late $skew]
    }
  }
}
set report [open $reports/4_cts.rpt a]
puts $report [join $lines \n]
close $report

# clock slew at every register and SRAM clock pin, typical corner
# The sign-off limit on clock slew is 150 ps at tt_025C_1v80. With placement
# parasitics this is an estimate; the routed figure comes from sign-off.
set clock_slew_limit 0.150
set worst_slew 0.0
set slew_over 0
set slew_pins 0
set typical_scene [sta::find_scenes typical]
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set slew [expr {max([$vertex slew_scenes_string rise $typical_scene max 0 4], [$vertex slew_scenes_string fall $typical_scene max 0 4])}]
  incr slew_pins
  set worst_slew [expr {max($worst_slew, $slew)}]
  if {$slew > $clock_slew_limit} {
    incr slew_over
  }
}
set report [open $reports/4_cts.rpt a]
puts $report [format "clock slew, typical  worst %.3f ns, %d of %d clock pins over %.3f ns (placement parasitics)" $worst_slew $slew_over $slew_pins $clock_slew_limit]
close $report
