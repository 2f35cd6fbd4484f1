set design rcs2_combiner
set build_dir build/$design
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set reports $build_dir/reports
file mkdir $reports

read_db $build_dir/5_route.odb
source flow/setup.tcl
source flow/incremental_route.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc slack_summary {stage} {
  set lines {}
  foreach corner {slow typical fast} {
    set scene [sta::find_scenes $corner]
    lappend lines [format "%-6s %-7s setup WNS %7.3f ns TNS %9.3f ns, hold WNS %7.3f ns TNS %9.3f ns" $stage $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  puts [join $lines \n]
  return $lines
}

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {__(fill|decap)_} [$master getName]]} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  return [expr {$area / ($::dbu * $::dbu)}]
}

# extraction
source flow/extraction.tcl

# The extraction orders again the wires that it reads and drops the
# router's patches, after which the detailed router stops on non-orthogonal
# wires (DRT-1010). The routed database is therefore extracted in a session
# of its own (ROUTE_ECO_EXTRACT=1), and the repaired one after it is written.
if {[info exists ::env(ROUTE_ECO_EXTRACT)] && $::env(ROUTE_ECO_EXTRACT)} {
  extract_corners 5_route
  exit
}

set frozen_cells [dict create]
foreach inst [$block getInsts] {
  dict set frozen_cells [$inst getName] [cell_state $inst]
}
set area_before [cell_area]

remove_fillers

# parasitics
# New and changed nets are estimated from their Steiner trees, and every
# other net keeps its extracted parasitics. The global routes of the routed
# database miss some pins, on which the resizer stops (RSZ-0074), so they
# are not used for estimates.
estimate_parasitics -placement
foreach corner {slow typical fast} {
  read_spef -corner $corner $build_dir/5_route_$corner.spef
}
set routed_slack [slack_summary routed]
set routed_electrical [electrical_summary routed $reports/5_2_eco_ {slow typical fast}]
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 3 > $reports/5_2_eco_routed_setup.rpt

# repair
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met4 0.10
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
start_incremental_route

# Registers keep their size, and so their place. The reroutes of runs
# route-eco-9 and route-eco-10 stopped on DRT-1231 at a register's RESET_B
# pin, the second with the repair's cells kept a site clear of their
# neighbours. Made dont_touch, registers also refuse the buffers ahead of
# their inputs (RSZ-3006, route-eco-11), so their masters are left out of
# the repair instead.
set register_masters [lsort -unique [lmap cell [all_registers -cells] {get_property $cell ref_name}]]
set register_lib_cells [get_lib_cells [lmap master $register_masters {string cat */ $master}]]
set_dont_use $register_lib_cells

repair_design -slew_margin 10 -cap_margin 10

# The buffer-removal move of the setup repair crashes on this database
# (SIGSEGV in the resizer's slew estimate after removal), so it is skipped.
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 0.03

# The setup repair's larger cells load their drivers. After the repair of
# run route-eco-2, 31 pins were over the slew limit at ss again, so the
# electrical repair runs once more.
repair_design -slew_margin 10 -cap_margin 10

# legalization
# Abutted to unchanged cells, the repair's cells left four pins without an
# access point, and the reroute of run route-eco-9 stopped on DRT-1231 at
# u_lane[1].u_lane/wr_row[4]'s RESET_B three times. New and resized cells
# are therefore kept a site clear of their neighbours.
set repair_cells [changed_cells]
foreach inst $repair_cells {
  dpl::set_padding_inst $inst 1 1
}
place_changed_cells
foreach inst $repair_cells {
  dpl::set_padding_inst $inst 0 0
}
unset_dont_use $register_lib_cells
set repaired_slack [slack_summary repaired]

# reroute
# The route stage's violations levelled off after 14 passes, so the
# reroute stops after pass 19 as well.
set route_args [list -output_drc $reports/5_2_eco_drc.rpt -verbose 1 -droute_end_iter 19]
set reroute [finish_incremental_route $build_dir/logs/5_2_eco_route.log {*}$route_args]

# antennas
# Rerouted long nets can break the antenna rules again, so the rounds of the
# route stage run here too, up to ROUTE_ECO_ANTENNA_ROUNDS times (three when
# unset). Note that diodes dropped among routed wires are costly: 2,734 of
# them (run route-eco-3) gave 39,025 violations after the round's first pass.
set antenna_round_limit 3
if {[info exists ::env(ROUTE_ECO_ANTENNA_ROUNDS)]} {
  set antenna_round_limit $::env(ROUTE_ECO_ANTENNA_ROUNDS)
}
source flow/antenna_rounds.tcl
check_antennas -report_file $reports/5_2_eco_antenna.rpt
set antenna_nets [ant::antenna_violation_count]
set diodes [expr {[llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] *__diode_*]] - $diodes_before}]
set violations [drt::detailed_route_num_drvs]

# fill and supplies
set fill_masters {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}

# The tie cells' padding serves legalization only. Left in place, the fill
# closes it and check_placement fails (DPL-0033 on 14 cells, run
# route-eco-5), so it is taken off first.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement -prefix FILLER_ $fill_masters
global_connect
check_placement -verbose

# changed cells against the routed database
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER_* $name]} {
    continue
  }
  if {![dict exists $frozen_cells $name]} {
    incr added
  } elseif {[lindex [dict get $frozen_cells $name] 0] ne $master} {
    incr resized
  } elseif {[dict get $frozen_cells $name] ne [cell_state $inst]} {
    incr moved
  }
}
set removed 0
dict for {name state} $frozen_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set area_after [cell_area]

write_db $build_dir/5_2_eco.odb

extract_corners 5_2_eco
set eco_slack [slack_summary eco]
set eco_electrical [electrical_summary eco $reports/5_2_eco_ {slow typical fast}]

set report [open $reports/5_2_eco.rpt w]
puts $report [format "cells added             %d (%d diodes)" $added $diodes]
puts $report [format "cells resized           %d" $resized]
puts $report [format "cells moved             %d" $moved]
puts $report [format "cells removed           %d" $removed]
puts $report [format "cell area               %.0f -> %.0f um2" $area_before $area_after]
puts $report [format "nets rerouted           %d" [dict get $reroute nets]]
puts $report [format "detours straightened    %d" [dict get $reroute detours]]
puts $report [format "router violations       %d" $violations]
puts $report [format "antenna rounds          %d" $antenna_rounds]
puts $report [format "antenna nets            %d" $antenna_nets]
puts $report [join [concat $routed_slack $routed_electrical $repaired_slack $eco_slack $eco_electrical] \n]
close $report
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 3 > $reports/5_2_eco_setup.rpt
report_checks -path_delay min -scenes slow -format full_clock_expanded -digits 3 > $reports/5_2_eco_hold.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3 >> $reports/5_2_eco_hold.rpt
