source flow/setup.tcl

set design rcs2_combiner
set build_dir build/$design
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
file mkdir $build_dir/reports

read_verilog $build_dir/synth/$design.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# floorplan targets
set target_utilization 0.45
set max_aspect 1.25
set sram_spacing 60.0
set tap_distance 14.0
set min_row_width 14.0
set halo 4.0
# A third of the tracks is taken as free for channel nets. The cells' pins use
# met1 and part of met2, rails and straps take more, and each channel also
# carries nets that only pass through it.
set track_use 0.35
set top_edge_grid 6.9
set top_edge_offset 0.8
set core_margin 10.0

# macros by master
set sram_master [$db findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
if {$sram_master eq "NULL"} {
  fail "SRAM master not loaded"
}
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

set banks [dict create]
set plan ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [$sram_master getName]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_plan} $name]} {
    set plan $inst
  } elseif {[regexp {u_bank\\?\[(\d+)} $name -> index]} {
    dict set banks $index $inst
  } else {
    fail "SRAM instance $name belongs to no bank and not to the plan"
  }
}
if {$plan eq "" || [dict size $banks] != 8} {
  fail "expected eight banks and one plan SRAM, found [dict size $banks] banks"
}

# signal pins on each macro edge
proc edge_pins {inst side} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
    set distances [list \
      west [$box xMin] \
      south [$box yMin] \
      east [expr {$width - [$box xMax]}] \
      north [expr {$height - [$box yMax]}]]
    set nearest west
    foreach {edge distance} $distances {
      if {$distance < [dict get $distances $nearest]} {
        set nearest $edge
      }
    }
    if {$nearest eq $side} {
      incr count
    }
  }
  return $count
}

set bank_pins [dict create]
foreach side {north south east west} {
  set most 0
  foreach inst [dict values $banks] {
    set most [expr {max($most, [edge_pins $inst $side])}]
  }
  dict set bank_pins $side $most
}
set plan_pins [dict create]
foreach side {north south east west} {
  dict set plan_pins $side [edge_pins $plan $side]
}

# channel widths from pin counts and tracks
set met1_pitch [microns [[$tech findLayer met1] getPitch]]
set met2_pitch [microns [[$tech findLayer met2] getPitch]]
set met3_pitch [microns [[$tech findLayer met3] getPitch]]
set met4_pitch [microns [[$tech findLayer met4] getPitch]]
set horizontal_pitch [expr {1.0 / (1.0 / $met1_pitch + 1.0 / $met3_pitch)}]
set vertical_pitch [expr {1.0 / (1.0 / $met2_pitch + 1.0 / $met4_pitch)}]

proc channel {pins pitch} {
  return [expr {$pins * $pitch / $::track_use}]
}

proc margin {width} {
  if {$width < $::min_row_width} {
    return 0.0
  }
  return $width
}

# bank channels
# Rows alternate R0 and MX, so the north edge (dout1) of rows 0 and 2 faces a read channel.
set read_pins [expr {4 * [dict get $bank_pins north]}]
set write_pins [expr {4 * [dict get $bank_pins south]}]
set gap_pins [expr {4 * ([dict get $bank_pins east] + [dict get $bank_pins west])}]
set read_channel [expr {max([channel $read_pins $horizontal_pitch], $sram_spacing)}]
set write_channel [expr {max([channel $write_pins $horizontal_pitch], $sram_spacing)}]
set column_gap [expr {max([channel $gap_pins $vertical_pitch], $sram_spacing)}]

# The crossbar's write data turns into a write channel at its west mouth,
# which overflowed by one or two tracks a gcell over eight gcells after the
# tree (run cts-12's global route), so the channel gets two gcells more.
set write_channel [expr {$write_channel + 2 * $top_edge_grid}]
set south_channel [margin [channel [expr {2 * [dict get $bank_pins south]}] $horizontal_pitch]]
set north_margin [margin [channel [expr {2 * [dict get $bank_pins south]}] $horizontal_pitch]]
set east_strip [margin [channel [expr {4 * [dict get $bank_pins east]}] $vertical_pitch]]

# The north margin carries the write data of the top row, like a write channel.
set north_margin [expr {max($north_margin, $write_channel)}]

# plan SRAM
# Turned by R90, the master's north edge faces west, its south edge east, its west edge
# south and its east edge north.
set plan_orient R90
set plan_width $sram_height
set plan_height $sram_width
set plan_west_margin [margin [channel [dict get $plan_pins north] $vertical_pitch]]
# The port-0 address and control pins of the turned plan SRAM face the south
# edge, so rows stay under it for their drivers.
set plan_south_margin [expr {max([channel [dict get $plan_pins west] $horizontal_pitch], 2 * $min_row_width)}]
set plan_channel_pins [expr {[dict get $plan_pins south] + 2 * [dict get $bank_pins west]}]
# The lanes' write data, 32 bits from each lane, runs along the plan channel
# to the four bank rows. Without its tracks the channel overflowed, and nets
# between the bank rows were routed over the banks: 3,402 of 6,100 overflow
# in study V-2a. With them the overflow fell to 568 (study V-3b, 160 um of
# the 224 um that they take here).
set lane_write_bits [llength [get_nets {wr_data[*]}]]
if {$lane_write_bits == 0} {
  fail "no lane write data nets (wr_data) in the netlist"
}
set plan_channel_pins [expr {$plan_channel_pins + $lane_write_bits}]
set plan_channel [expr {max([channel $plan_channel_pins $vertical_pitch], $sram_spacing)}]

# grid snapping
proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_top {top} {
  set steps [expr {ceil(($top - $::top_edge_offset) / $::top_edge_grid - 1e-9)}]
  return [expr {$steps * $::top_edge_grid + $::top_edge_offset}]
}

# standard-cell area with every flop at its scan twin
set cell_area 0.0
set cell_count 0
set flop_count 0
set south_units {u_apb_regs u_apb_cdc u_core_reset u_apb_reset}
set east_units {u_port u_read_xbar}
set channel_units {u_write_xbar}
set west_units {u_lane u_burst_table u_launch}
set unit_area [dict create south 0.0 east 0.0 west 0.0 table 0.0 channel 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set unit [regsub {[\\\[./].*} [$inst getName] {}]
  set name [$master getName]
  if {[regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} $name -> library base]} {
    set twin [$db findMaster ${library}s$base]
    if {$twin eq "NULL"} {
      fail "flop master $name has no scan twin"
    }
    set master $twin
    incr flop_count
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  foreach region {south east west channel} {
    if {$unit in [set ${region}_units]} {
      dict set unit_area $region [expr {[dict get $unit_area $region] + $area}]
    }
  }
  if {$unit in {u_burst_table u_launch}} {
    dict set unit_area table [expr {[dict get $unit_area table] + $area}]
  }
}

# tap share of the rows
set tap_master [$db findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set tap_fraction [expr {[microns [$tap_master getWidth]] / (2.0 * $tap_distance)}]
set free_needed [expr {$cell_area / ($target_utilization - $tap_fraction)}]

# strips sized by the units they hold
# The south channel holds the launch scheduler and the APB units along the
# bank columns, besides the write pins of the bottom row. The
# east strip holds the decoder ports and the read crossbar along the column
# height, and carries the read data of one column's half (four banks) past
# the middle to the far port.
set row_use [expr {$target_utilization - $tap_fraction}]
set south_length [expr {2 * $sram_width + $column_gap}]
set column_height [expr {4 * $sram_height + 2 * $read_channel + $write_channel}]
set south_cells [expr {[dict get $unit_area south] / ($row_use * $south_length)}]
set east_cells [expr {[dict get $unit_area east] / ($row_use * $column_height)}]
set south_channel [expr {$south_channel + $south_cells}]

# The write crossbar's multiplexers sit between the lanes and the west
# column, in the channel beside the plan SRAM.
set channel_cells [expr {[dict get $unit_area channel] / ($row_use * $column_height)}]
set plan_channel [expr {$plan_channel + $channel_cells}]
set east_strip [expr {$east_strip + $east_cells + [channel [expr {4 * [dict get $bank_pins north]}] $vertical_pitch]}]

# least macro stack
set site_width [microns [[$db findMaster sky130_fd_sc_hd__inv_1] getWidth]]
set row_height [microns [[$db findMaster sky130_fd_sc_hd__inv_1] getHeight]]
set halo_box_area [expr {($sram_width + 2 * $halo) * ($sram_height + 2 * $halo)}]
set macro_area [expr {9 * $halo_box_area - ($plan_south_margin == 0 ? $halo * ($plan_width + 2 * $halo) : 0)}]
set stack_height [expr {$south_channel + 4 * $sram_height + 2 * $read_channel + $write_channel + $north_margin + 4 * $top_edge_grid}]

# The west strip above the plan SRAM holds the burst table and the lanes. It
# is made wide enough for them to fit beside the bank stack's own height,
# which gives the smallest die: a narrower strip made the die taller by more
# than it saved in width (die 2,225.94 x 2,594.88 um against 2,346.00 x
# 2,380.00 um, studies V-1a and V-2a). The burst table's fill is low because
# global placement in routability mode inflated its cells by 74% and found no
# room left in its band at a fill of 0.30 (study R-A).
set region_fill 0.55
set lane_fill 0.45
set table_fill 0.20
set lane_area [expr {[dict get $unit_area west] - [dict get $unit_area table]}]
set west_area [expr {[dict get $unit_area table] / $table_fill + $lane_area / $lane_fill}]

# stack height within the aspect cap
# A strip of height h beside the stack is west_area / h wide, so larger lanes
# widen the die. Where that would break the aspect cap, the stack is made tall
# enough for the strip to fit within it. The die is taken at its least height
# (no top edge raised by the grid) and its greatest width (every column edge
# one site further east), so the cap holds after snapping.
set west_base [expr {$plan_height + 2 * $halo}]
set plan_least_width [expr {$plan_west_margin + $plan_width}]
set other_width [expr {$plan_channel + 2 * $sram_width + $column_gap + $east_strip + 4 * $site_width + 2 * [snap $core_margin $site_width]}]
set height_offset [expr {$west_base + 2 * [snap $core_margin $row_height] - 4 * $top_edge_grid}]
set slope [expr {$max_aspect * $height_offset - $other_width}]
set strip_for_lanes [expr {(-$slope + sqrt($slope * $slope + 4.0 * $max_aspect * $west_area)) / (2.0 * $max_aspect)}]
set strip_for_plan [expr {($plan_least_width - $slope) / $max_aspect}]
set west_extra [expr {max(0.0, $west_base + max($strip_for_lanes, $strip_for_plan) - $stack_height)}]

# The channels and margins between the bank rows share the added height.
set read_channel [expr {$read_channel + $west_extra / 5.0}]
set write_channel [expr {$write_channel + $west_extra / 5.0}]
set north_margin [expr {$north_margin + $west_extra / 5.0}]
set south_channel [expr {$south_channel + $west_extra / 5.0}]
set stack_height [expr {$stack_height + $west_extra}]

set west_min_width [expr {$west_area / ($stack_height - $west_base)}]
if {$west_min_width > $plan_west_margin + $plan_width} {
  set plan_west_margin [expr {$west_min_width - $plan_width}]
}
set stack_width [expr {$plan_west_margin + $plan_width + $plan_channel + 2 * $sram_width + $column_gap + $east_strip}]
set stack_free [expr {$stack_width * $stack_height - $macro_area}]

# growth toward a square
set extra [expr {max(0.0, $free_needed - $stack_free)}]
set grow_width 0.0
set grow_height 0.0
if {$stack_width >= $stack_height} {
  set grow_height [expr {min($stack_width - $stack_height, $extra / $stack_width)}]
} else {
  set grow_width [expr {min($stack_height - $stack_width, $extra / $stack_height)}]
}
set remaining [expr {$extra - ($stack_width + $grow_width) * ($stack_height + $grow_height) + $stack_width * $stack_height}]
if {$remaining > 0} {
  set side [expr {$stack_width + $grow_width}]
  set both [expr {-$side + sqrt($side * $side + $remaining)}]
  set grow_width [expr {$grow_width + $both}]
  set grow_height [expr {$grow_height + $both}]
}

# extra width by port pins
set west_ports [llength [get_ports ing_*]]
set east_ports [llength [get_ports dec_*]]
set west_share [expr {double($west_ports) / ($west_ports + $east_ports)}]
set plan_channel [expr {$plan_channel + $west_share * $grow_width}]
set east_strip [expr {$east_strip + (1.0 - $west_share) * $grow_width}]
set south_channel [expr {$south_channel + $grow_height}]

# macro positions
set core_x0 [snap $core_margin $site_width]
set core_y0 [snap $core_margin $row_height]
set plan_x [expr {$core_x0 + [snap $plan_west_margin $site_width]}]
set plan_y [expr {[snap_top [expr {$core_y0 + $plan_south_margin + $plan_height}]] - $plan_height}]
set west_x [expr {$core_x0 + [snap [expr {$plan_x - $core_x0 + $plan_width + $plan_channel}] $site_width]}]
set east_x [expr {$core_x0 + [snap [expr {$west_x - $core_x0 + $sram_width + $column_gap}] $site_width]}]
set core_x1 [expr {$core_x0 + [snap [expr {$east_x - $core_x0 + $sram_width + $east_strip}] $site_width]}]

set row_bottom [dict create]
set bottom [expr {$core_y0 + $south_channel}]
foreach row {0 1 2 3} channel [list $read_channel $write_channel $read_channel $north_margin] {
  set top [snap_top [expr {$bottom + $sram_height}]]
  dict set row_bottom $row [expr {$top - $sram_height}]
  set bottom [expr {$top + $channel}]
}
set core_y1 [expr {$core_y0 + [snap [expr {$bottom - $core_y0}] $row_height]}]
set die_width [expr {$core_x1 + $core_x0}]
set die_height [expr {$core_y1 + $core_y0}]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
if {$aspect > $max_aspect} {
  fail [format "aspect %.3f over %.2f" $aspect $max_aspect]
}

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site unithd
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl

# banks
foreach index [lsort -integer [dict keys $banks]] {
  set inst [dict get $banks $index]
  set row [expr {$index % 4}]
  set x [expr {$index < 4 ? $west_x : $east_x}]
  set orient [expr {$row % 2 == 0 ? "R0" : "MX"}]
  place_macro -macro_name [$inst getName] -location [list $x [dict get $row_bottom $row]] -orientation $orient -exact
}
place_macro -macro_name [$plan getName] -location [list $plan_x $plan_y] -orientation $plan_orient -exact

# turned macros on met3 tracks
# A turned macro's met4 pins lie across met4's direction, and the router can
# reach them only along the face on met4, since a via up would land on met5.
# With every pin centred on a met3 track and met4 kept out between the pins,
# each pin is reached by a via down to met3 and a straight met3 escape. The
# macro moves up to the next place where that holds.
set met3_grid [$block findTrackGrid [$tech findLayer met3]]
lassign [$met3_grid getGridPatternY 0] met3_origin met3_count met3_step
set met4 [$tech findLayer met4]
set turned_forms {R90 R270 MXR90 MYR90}

proc face_pins {inst layer} {
  set box [$inst getBBox]
  set faces [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    if {[$shape getTechLayer] ne $layer} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      dict lappend faces west $iterm
    } elseif {[$pin xMax] == [$box xMax]} {
      dict lappend faces east $iterm
    }
  }
  return $faces
}

proc pin_centre_y {iterm} {
  set pin [$iterm getBBox]
  return [expr {([$pin yMin] + [$pin yMax]) / 2}]
}

set turned_macros {}
foreach inst [concat [dict values $banks] [list $plan]] {
  if {[$inst getOrient] ni $turned_forms} {
    continue
  }
  lappend turned_macros $inst
  set faces [face_pins $inst $met4]
  set first [lindex [concat {*}[dict values $faces]] 0]
  set shift [expr {($met3_origin - [pin_centre_y $first]) % $met3_step}]
  set origin [$inst getLocation]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [lindex $origin 0] [expr {[lindex $origin 1] + $shift}]
  $inst setPlacementStatus $status
  foreach iterm [concat {*}[dict values $faces]] {
    if {([pin_centre_y $iterm] - $met3_origin) % $met3_step != 0} {
      fail "[$inst getName] pin [[$iterm getMTerm] getName] is off the met3 tracks"
    }
  }
}

# met4 keep-outs between the pins of each turned face, 0.3 um clear of every
# connected pin; unconnected pins lie under them
set keepout_clearance [expr {round(0.3 * $dbu)}]
set keepouts 0
foreach inst $turned_macros {
  set box [$inst getBBox]
  dict for {face iterms} [face_pins $inst $met4] {
    set band [[lindex $iterms 0] getBBox]
    set pin_height [$band dy]
    set connected {}
    foreach iterm $iterms {
      if {[$iterm getNet] ne "NULL"} {
        lappend connected [[$iterm getBBox] yMin]
      }
    }
    set bottom [$box yMin]
    foreach pin_bottom [lsort -integer $connected] {
      if {$pin_bottom - $keepout_clearance - $bottom >= $keepout_clearance} {
        odb::dbObstruction_create $block $met4 [$band xMin] $bottom [$band xMax] [expr {$pin_bottom - $keepout_clearance}]
        incr keepouts
      }
      set bottom [expr {$pin_bottom + $pin_height + $keepout_clearance}]
    }
    odb::dbObstruction_create $block $met4 [$band xMin] $bottom [$band xMax] [$box yMax]
    incr keepouts
  }
}

# keep-out halos and rows
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [concat [dict values $banks] [list $plan]] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $min_row_width
tapcell \
  -distance $tap_distance \
  -tapcell_master [$tap_master getName] \
  -halo_width_x $halo \
  -halo_width_y $halo

# placement regions
# Global placement spreads a unit that talks to many others across the die,
# and its own nets then fill the channels. Each lane, the burst table, the
# south-band units and each decoder port get a fenced region near their pins
# for global placement, sized for their cells at the region fill below. The
# placement stage removes the regions after global placement, so buffers, the
# clock tree and legalization are free of them. The burst table and the launch
# scheduler take a band of the west strip amid the lanes, at a lower fill
# because every descriptor register is written from every lane.
set region_area [dict create]
set region_members [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_lane\\?\[(\d+)} $name -> index]} {
    set region lane$index
  } elseif {[regexp {^u_port\\?\[(\d+)} $name -> index]} {
    set region port$index
  } elseif {[regsub {[\\\[./].*} $name {}] in {u_burst_table u_launch}} {
    set region table
  } elseif {[regsub {[\\\[./].*} $name {}] in $south_units} {
    set region south
  } elseif {[string match {u_plan/*} $name] && ![regexp {^u_plan/port[01]_} $name]} {
    set region plan
  } else {
    continue
  }
  set twin [$db findMaster [regsub {^sky130_fd_sc_hd__(e?df)} [$master getName] {sky130_fd_sc_hd__s\1}]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  dict lappend region_members $region $inst
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  dict set region_area $region [expr {([dict exists $region_area $region] ? [dict get $region_area $region] : 0.0) + $area}]
}

set lane_x1 [expr {$plan_x + $plan_width}]
set table_height [expr {[dict get $region_area table] / ($table_fill * ($lane_x1 - $core_x0))}]
set west_bottom [expr {$plan_y + $plan_height + $halo}]

# pins
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set carriers [llength [get_ports ing_valid*]]
# The burst table sits between the upper and the lower half of the lanes, so
# no lane is more than half the strip away from it.
set ingress_top $core_y1
set carrier_span [expr {($ingress_top - $west_bottom - $table_height) / $carriers}]
set table_y1 [expr {$ingress_top - ($carriers / 2) * $carrier_span}]
set table_y0 [expr {$table_y1 - $table_height}]

proc lane_top {carrier} {
  set top [expr {$::ingress_top - $carrier * $::carrier_span}]
  if {$carrier >= $::carriers / 2} {
    set top [expr {$top - $::table_height}]
  }
  return $top
}
for {set carrier 0} {$carrier < $carriers} {incr carrier} {
  set names {}
  foreach bus {ing_valid ing_sob ing_eob ing_slot ing_scale ing_llr} {
    set bits [llength [get_ports $bus*]]
    set width [expr {$bits / $carriers}]
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend names {*}[port_names "$bus\[[expr {$carrier * $width + $bit}]\]"]
    }
  }
  set top [lane_top $carrier]
  set bottom [expr {$top - $carrier_span}]
  set_io_pin_constraint -region [format "left:%.2f-%.2f" $bottom $top] -pin_names $names -group -order
}

set decoder_ports [llength [get_ports dec_valid*]]
set decoder_span [expr {($core_y1 - $core_y0) / $decoder_ports}]
for {set port 0} {$port < $decoder_ports} {incr port} {
  set names {}
  foreach bus {dec_valid dec_ready dec_sob dec_eob dec_llr dec_desc} {
    set bits [llength [get_ports $bus*]]
    set width [expr {$bits / $decoder_ports}]
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend names {*}[port_names "$bus\[[expr {$port * $width + $bit}]\]"]
    }
  }
  set top [expr {$core_y1 - $port * $decoder_span}]
  set bottom [expr {$top - $decoder_span}]
  set_io_pin_constraint -region [format "right:%.2f-%.2f" $bottom $top] -pin_names $names
}

# south edge
set south_start [expr {$plan_x + $plan_width}]
set south_end $core_x1
set south_split [expr {$south_start + 0.6 * ($south_end - $south_start)}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $south_start $south_split] \
  -pin_names [port_names apb_*]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $south_split [expr {$south_end - 40}]] \
  -pin_names [port_names {scan_* test_mode rst_n}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$south_end - 20}] $south_end] \
  -pin_names [port_names clk]

set placed_ports [concat \
  [get_ports ing_*] [get_ports dec_*] [get_ports apb_*] \
  [get_ports {scan_* test_mode rst_n clk}]]
if {[llength $placed_ports] != [llength [get_ports *]]} {
  fail "[expr {[llength [get_ports *]] - [llength $placed_ports]}] ports have no edge"
}
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks

proc fence {name x0 y0 x1 y1 members} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "region %-8s %8.2f %8.2f %8.2f %8.2f  %d cells" $name $x0 $y0 $x1 $y1 [llength $members]]
}

# burst table between the lane halves
fence table $core_x0 $table_y0 $lane_x1 $table_y1 [dict get $region_members table]

# lanes in carrier order beside their pins
for {set carrier 0} {$carrier < $carriers} {incr carrier} {
  set top [lane_top $carrier]
  set height [expr {min($carrier_span, [dict get $region_area lane$carrier] / ($lane_fill * ($lane_x1 - $core_x0)))}]
  set y1 [expr {$top - ($carrier_span - $height) / 2.0}]
  fence lane$carrier $core_x0 [expr {$y1 - $height}] $lane_x1 $y1 [dict get $region_members lane$carrier]
  set band_fill [expr {[dict get $region_area lane$carrier] / ($carrier_span * ($lane_x1 - $core_x0))}]
  if {$band_fill > 0.7} {
    fail [format "lane %d fills its band of the west strip to %.2f" $carrier $band_fill]
  }
}

# bank registers against their pins
# The bank write registers sit in the write channels against the din0 pins and
# the capture registers in the read channels against the dout1 pins
# (*rcs2_combiner architecture*, Floorplan). Global placement minimizes wire
# length as if the banks were not there: left free, the write registers of a
# top-row bank settled in the write channel two rows below, beside the
# crossbar, and their nets crossed a bank (study R-A). A thin fenced region
# for them made global placement diverge, so each register is placed here in
# the rows beside its pin, in pin order, and held firm through global
# placement; the placement stage then releases it to legalization. A
# register is a flop whose output reaches a port-0 input of the bank, or whose
# input comes from the bank's dout1, directly or through one buffer.
proc pin_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return "NULL"
}
proc is_flop {inst} {
  return [[$inst getMaster] isSequential]
}
proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]
}
proc box_centre_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set row_boxes {}
foreach row [$block getRows] {
  lappend row_boxes [list [$row getBBox] [$row getOrient]]
}
set site_dbu [expr {round($site_width * $dbu)}]
set register_count 0
set register_rows 0
foreach bank_index [lsort -integer [dict keys $banks]] {
  set bank [dict get $banks $bank_index]
  set bank_box [$bank getBBox]
  foreach port {0 1} {
    set registers [dict create]
    set pin_ys {}
    foreach iterm [$bank getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      if {$port == 0 && [regexp {^(din0|addr0|wmask0|csb0|web0)} $pin]} {
        set driver [pin_driver $iterm]
        if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
          set driver [pin_driver [[$driver getInst] findITerm A]]
        }
        if {$driver ne "NULL" && [is_flop [$driver getInst]]} {
          dict set registers [$driver getInst] [box_centre_x [$iterm getBBox]]
          lappend pin_ys [[$iterm getBBox] yMin]
        }
      } elseif {$port == 1 && [regexp {^dout1} $pin]} {
        lappend pin_ys [[$iterm getBBox] yMin]
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set inst [$load getInst]
          if {[is_flop $inst]} {
            dict set registers $inst [box_centre_x [$iterm getBBox]]
          } elseif {[is_buffer $inst]} {
            foreach next [[[$inst findITerm X] getNet] getITerms] {
              if {[$next isInputSignal] && [is_flop [$next getInst]]} {
                dict set registers [$next getInst] [box_centre_x [$iterm getBBox]]
              }
            }
          }
        }
      }
    }
    if {[dict size $registers] == 0} {
      fail "bank $bank_index has no registers on its port-$port pins"
    }
    set pin_ys [lsort -integer $pin_ys]
    set pin_y [lindex $pin_ys [expr {[llength $pin_ys] / 2}]]
    set north [expr {abs($pin_y - [$bank_box yMax]) < abs($pin_y - [$bank_box yMin])}]
    # rows beside the pin edge, nearest first
    set edge_rows {}
    foreach entry $row_boxes {
      lassign $entry box orient
      if {[$box xMax] <= [$bank_box xMin] || [$box xMin] >= [$bank_box xMax]} {
        continue
      }
      if {$north && [$box yMin] >= [$bank_box yMax]} {
        lappend edge_rows [list [$box yMin] [$box xMin] [$box xMax] $orient]
      } elseif {!$north && [$box yMax] <= [$bank_box yMin]} {
        lappend edge_rows [list [$box yMin] [$box xMin] [$box xMax] $orient]
      }
    }
    set edge_rows [lsort -integer -index 0 {*}[expr {$north ? {-increasing} : {-decreasing}}] $edge_rows]
    set order {}
    dict for {inst x} $registers {
      lappend order [list $inst $x]
    }
    set order [lsort -integer -index 1 $order]
    set row_index 0
    set cursor -1
    foreach entry $order {
      lassign $entry inst x
      set width [[$inst getMaster] getWidth]
      while 1 {
        if {$row_index >= [llength $edge_rows]} {
          fail "no row left beside bank $bank_index for [$inst getName]"
        }
        lassign [lindex $edge_rows $row_index] row_y row_x0 row_x1 row_orient
        set left [expr {max($x - $width / 2, $cursor, $row_x0)}]
        set left [expr {$row_x0 + (($left - $row_x0 + $site_dbu - 1) / $site_dbu) * $site_dbu}]
        if {$left + $width <= min($row_x1, [$bank_box xMax])} {
          break
        }
        incr row_index
        set cursor -1
      }
      $inst setOrient $row_orient
      $inst setLocation $left $row_y
      $inst setPlacementStatus FIRM
      set cursor [expr {$left + $width}]
      incr register_count
    }
    set register_rows [expr {max($register_rows, $row_index + 1)}]
  }
}
puts [format "bank registers       %d placed beside their pins, at most %d rows deep" $register_count $register_rows]

# south-band units between the plan SRAM and the bank columns
set south_x0 [expr {$plan_x + $plan_width + $halo}]
set south_y1 [expr {[dict get $row_bottom 0] - $halo}]
set south_width [expr {[dict get $region_area south] / ($region_fill * ($south_y1 - $core_y0))}]
fence south $south_x0 $core_y0 [expr {$south_x0 + $south_width}] $south_y1 [dict get $region_members south]

# plan table logic beside the plan SRAM
# Left free, the plan table's lookup guard and pick logic spread among the
# lanes whose slots they read, and its worst path ran from the APB index
# register in the south band up the lane strip and back to the SRAM's port-1
# address register, 32 stages and 11.3 ns (probe round-2 on route-15g). Its
# cells, but for the SRAM's pin registers, are held in the plan channel at
# the plan SRAM's north-east corner, between the APB units and the lanes.
set plan_fence_x0 [expr {$plan_x + $plan_width + $halo}]
set plan_fence_x1 [expr {$west_x - $halo}]
set plan_fence_height [expr {[dict get $region_area plan] / ($region_fill * ($plan_fence_x1 - $plan_fence_x0))}]
set plan_fence_y0 [expr {$west_bottom - $plan_fence_height / 2.0}]
fence plan $plan_fence_x0 $plan_fence_y0 $plan_fence_x1 [expr {$plan_fence_y0 + $plan_fence_height}] [dict get $region_members plan]

# decoder ports beside their pins
set port_x0 [expr {$east_x + $sram_width + $halo}]
for {set port 0} {$port < $decoder_ports} {incr port} {
  set centre [expr {$core_y1 - ($port + 0.5) * $decoder_span}]
  set height [expr {min($decoder_span, [dict get $region_area port$port] / ($region_fill * ($core_x1 - $port_x0)))}]
  fence port$port $port_x0 [expr {$centre - $height / 2.0}] $core_x1 [expr {$centre + $height / 2.0}] [dict get $region_members port$port]
}

source flow/pdn.tcl

# report
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set tap_area 0.0
set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [$tap_master getName]} {
    set tap_area [expr {$tap_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    incr tap_count
  }
}
set utilization [expr {($cell_area + $tap_area) / $row_area}]

set report [open $build_dir/reports/2_floorplan.rpt w]
puts $report [format "die                  %.2f x %.2f um, aspect %.3f" $die_width $die_height $aspect]
puts $report [format "core                 %.2f %.2f %.2f %.2f um" $core_x0 $core_y0 $core_x1 $core_y1]
puts $report [format "cells                %d, %d flops counted as scan flops" $cell_count $flop_count]
puts $report [format "cell area            %.0f um2 (scan flops)" $cell_area]
puts $report [format "taps                 %d, %.0f um2" $tap_count $tap_area]
puts $report [format "row area             %.0f um2" $row_area]
puts $report [format "utilization          %.2f %%" [expr {100 * $utilization}]]
puts $report [format "stack                %.2f x %.2f um, grown by %.2f x %.2f um" $stack_width $stack_height $grow_width $grow_height]
puts $report [format "height for aspect    %.2f um shared by the bank channels and margins" $west_extra]
puts $report [format "turned macros        %d on met3 tracks, %d met4 keep-outs" [llength $turned_macros] $keepouts]
puts $report [format "die set by           %s" [expr {$extra > 0 ? "cell area" : "macro stack"}]]
puts $report [format "bank pins            north %d south %d east %d west %d" \
  [dict get $bank_pins north] [dict get $bank_pins south] [dict get $bank_pins east] [dict get $bank_pins west]]
puts $report [format "plan pins            north %d south %d east %d west %d" \
  [dict get $plan_pins north] [dict get $plan_pins south] [dict get $plan_pins east] [dict get $plan_pins west]]
puts $report [format "track pitch          horizontal %.4f vertical %.4f um, %.0f %% usable" $horizontal_pitch $vertical_pitch [expr {100 * $track_use}]]
puts $report [format "read channel         %.2f um (%d pins)" $read_channel $read_pins]
puts $report [format "write channel        %.2f um (%d pins)" $write_channel $write_pins]
puts $report [format "column gap           %.2f um (%d pins)" $column_gap $gap_pins]
puts $report [format "plan channel         %.2f um (%d pins)" $plan_channel $plan_channel_pins]
puts $report [format "plan margins         west %.2f south %.2f um" $plan_west_margin $plan_south_margin]
puts $report [format "south channel        %.2f um" $south_channel]
puts $report [format "north margin         %.2f um" $north_margin]
puts $report [format "east strip           %.2f um" $east_strip]
puts $report [format "unit rows            south %.2f um, east %.2f um, plan channel %.2f um" $south_cells $east_cells $channel_cells]
puts $report [format "halo                 %.2f um" $halo]
foreach inst [concat [dict values $banks] [list $plan]] {
  set box [$inst getBBox]
  puts $report [format "macro %-40s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report
puts [read [open $build_dir/reports/2_floorplan.rpt]]

write_db $build_dir/2_floorplan.odb
