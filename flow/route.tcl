set design rcs2_combiner
set build_dir build/$design
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set reports $build_dir/reports
file mkdir $reports

# ROUTE_FROM_GLOBAL=1 goes on from the 5_1_grt.odb of a run that stopped
# before detailed routing. ROUTE_FROM_REPAIR=1 goes on from the
# 5_1_grt_global.odb of an earlier run, the global route ahead of the
# antenna and timing repairs, with that run's lines in 5_route.rpt.
set from_global [expr {[info exists ::env(ROUTE_FROM_GLOBAL)] && $::env(ROUTE_FROM_GLOBAL)}]
set from_repair [expr {[info exists ::env(ROUTE_FROM_REPAIR)] && $::env(ROUTE_FROM_REPAIR)}]
if {$from_global && $from_repair} {
  puts "ERROR: ROUTE_FROM_GLOBAL and ROUTE_FROM_REPAIR exclude each other"
  exit 1
}
if {$from_global} {
  read_db $build_dir/5_1_grt.odb
} elseif {$from_repair} {
  read_db $build_dir/5_1_grt_global.odb
} else {
  read_db $build_dir/4_cts.odb
}
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

proc slack_summary {stage} {
  set lines {}
  foreach corner {slow fast} {
    set scene [sta::find_scenes $corner]
    lappend lines [format "%-10s %-5s setup WNS %7.3f ns TNS %9.3f ns, hold WNS %7.3f ns TNS %9.3f ns" $stage $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  puts [join $lines \n]
  return $lines
}

proc slow_setup {} {
  return [expr {1e9 * [sta::worst_slack_scene [sta::find_scenes slow] max]}]
}

proc route_overflow {report} {
  set overflow ""
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
      set overflow $total
    }
  }
  close $file
  if {$overflow eq ""} {
    fail "no congestion table in $report"
  }
  return $overflow
}

proc antenna_nets {report} {
  check_antennas -report_file $report
  return [ant::antenna_violation_count]
}

proc diode_count {} {
  return [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] *__diode_*]]
}

# routing layers
# The layer adjustments are those of the placement's congestion estimate,
# so that the two overflow figures compare.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met4 0.10
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc write_report {lines} {
  global reports
  set report [open $reports/5_route.rpt w]
  puts $report [join $lines \n]
  close $report
}

if {$from_global} {
  # report lines of the run that stopped at global route
  set report [open $reports/5_route.rpt]
  set report_lines {}
  foreach line [split [string trim [read $report]] \n] {
    if {[regexp {^setup at ss, global-route estimate} $line]} {
      set setup_lines [list $line]
    } elseif {![regexp {^(detailed routing|setup at ss)} $line]} {
      lappend report_lines $line
    }
  }
  close $report
  if {![info exists setup_lines]} {
    fail "no global-route estimate in $reports/5_route.rpt"
  }
} elseif {$from_repair} {
  # global-route lines of the run that wrote 5_1_grt_global.odb
  set report [open $reports/5_route.rpt]
  set earlier [split [string trim [read $report]] \n]
  close $report
  set grt_slack [lsearch -all -inline -regexp $earlier {^grt +(slow|fast) }]
  set overflow_lines [lsearch -all -inline -regexp $earlier {^global route overflow +0$}]
  set rule_lines [lsearch -all -inline -regexp $earlier {^clock trunk rules +kept in global and detailed routing}]
  if {[llength $grt_slack] != 2 || [llength $overflow_lines] != 1 || [llength $rule_lines] != 1} {
    fail "$reports/5_route.rpt gives no global route without overflow and with every trunk rule kept, which ROUTE_FROM_REPAIR needs"
  }
  set overflow 0
  regexp {^clock trunk rules +(.*)$} [lindex $rule_lines 0] -> trunk_rules
  set ruled_nets {}
  puts "resumed from 5_1_grt_global.odb:\n[join $grt_slack \n]"
}
if {!$from_global} {
 if {!$from_repair} {
  # global route
  # The router gives up a routing rule one net a round, each round a full set
  # of congestion iterations, so on a die that overflows it would take hours
  # to give up. Congestion is therefore judged first with every net on the
  # default rule, and the stage stops there if more overflow is left than
  # ROUTE_OVERFLOW_LIMIT allows (none by default).
  set ruled_nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend ruled_nets [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  # Ten congestion iterations left 128 overflow on cts-12, fifty none.
  tee -file $reports/5_1_grt_congestion.rpt [list global_route -allow_congestion -congestion_iterations 50 -verbose \
    -congestion_report_file $reports/5_1_grt_congestion.drc]
  set overflow [route_overflow $reports/5_1_grt_congestion.rpt]

  set overflow_limit 0
  if {[info exists ::env(ROUTE_OVERFLOW_LIMIT)]} {
    set overflow_limit $::env(ROUTE_OVERFLOW_LIMIT)
  }
  if {$overflow > $overflow_limit} {
    fail "global routing overflows by $overflow; see $reports/5_1_grt_congestion.rpt"
  }

  # Without overflow the trunks are routed again on their own rule, and the
  # stage stops if the router gives up the rule on any net or overflows.
  # With overflow let through, the trunks stay on the default rule in global
  # routing, since the router would spend hours giving the rules up.
  set trunk_rules "kept in global and detailed routing"
  if {$overflow == 0} {
    foreach entry $ruled_nets {
      lassign $entry net rule
      $net setNonDefaultRule $rule
    }
    # The router keeps the name of the last congestion report, and without a
    # new one it wrote the markers of this call to a freed string (ODB-0269,
    # route-12's first attempt), so each call names its own.
    tee -file $reports/5_1_grt_ruled.rpt [list global_route -allow_congestion -congestion_iterations 50 -verbose \
      -congestion_report_file $reports/5_1_grt_ruled.drc]
    set ruled_overflow [route_overflow $reports/5_1_grt_ruled.rpt]
    set file [open $reports/5_1_grt_ruled.rpt]
    set dropped [regexp -all {GRT-0273} [read $file]]
    close $file
    foreach entry $ruled_nets {
      lassign $entry net rule
      if {[$net getNonDefaultRule] eq "NULL"} {
        incr dropped
      }
    }
    set ruled_limit 0
    if {[info exists ::env(ROUTE_RULED_OVERFLOW_LIMIT)]} {
      set ruled_limit $::env(ROUTE_RULED_OVERFLOW_LIMIT)
    }
    if {$ruled_overflow > $ruled_limit || $dropped > 0} {
      fail "global routing with the trunk rules overflows by $ruled_overflow and drops $dropped rules; see $reports/5_1_grt_ruled.rpt"
    }
    if {$ruled_overflow > 0} {
      set trunk_rules "kept in global and detailed routing, with $ruled_overflow overflow let through by ROUTE_RULED_OVERFLOW_LIMIT $ruled_limit"
    }
  } elseif {[llength $ruled_nets] > 0} {
    set trunk_rules "dropped on [llength $ruled_nets] nets"
  }

  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  set grt_slack [slack_summary grt]
  report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 3 > $reports/5_1_grt_setup.rpt
  report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3 > $reports/5_1_grt_hold.rpt
  write_db $build_dir/5_1_grt_global.odb

  # The repairs run in a session of their own, from 5_1_grt_global.odb, as
  # they do under ROUTE_FROM_REPAIR. The global router's state of this
  # session changes their incremental routes: from route-22's global route,
  # the first diodes gave -3.465 ns at ss in its session and -2.180 ns in a
  # new one. A run from the tree and a resumed run thus take the same path.
  # With overflow let through, the trunks' rules are held in this session,
  # so the stage goes on in it.
  if {$overflow == 0} {
    write_report [list [format "global route overflow   %d" $overflow] \
      [format "clock trunk rules       %s" $trunk_rules] {*}$grt_slack]
    set ::env(ROUTE_FROM_REPAIR) 1
    if {[catch {exec openroad -no_init -exit flow/route.tcl >@ stdout 2>@ stderr} message]} {
      fail "repairs from 5_1_grt_global.odb: $message"
    }
    exit
  }
 }
  set cells_before_repair [llength [$block getInsts]]

  # antennas on the global routes
  # The SRAM's run-time LEF carries the gate area of its inputs, so nets into
  # the macros are repaired too. The repair's incremental global route must
  # allow the overflow that the stage lets through, or it marks the guides
  # congested and the detailed router refuses them (DRT-0352, run route-5a).
  # The repairs on the global routes place diodes only. Jumpers moved some
  # 500 nets' segments up a layer and the incremental routes after them and
  # after the setup repair ended congested: route-21 went from -2.708 ns at
  # ss to -3.252 ns after the diodes and -2.647 ns after the repair, and a
  # probe with diodes only and thirty congestion iterations to -2.180 and
  # -0.273 ns. The incremental routes get the thirty iterations too, since
  # five had left route-20's repair at -5.892 ns.
  set antenna_before [antenna_nets $reports/5_1_grt_antenna_before.rpt]
  set diodes_before [diode_count]
  set incremental_iterations 30
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion -diode_only
  check_placement -verbose
  global_connect
  set first_diodes [expr {[diode_count] - $diodes_before}]
  set antenna_diodes [antenna_nets $reports/5_1_grt_antenna_diodes.rpt]

  # A repair after the diodes stops on EST-0104 (inconsistent parasitics
  # state, route-9's first attempt and route-11a), since the estimator keeps
  # the nets that the diodes changed as pending and only a placement estimate
  # clears them. The global routes are therefore brought up to date, and a
  # placement estimate runs ahead of the global-route one.
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_iterations $incremental_iterations
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  set diode_slack [slack_summary diodes]

  # repair parasitics
  # The repair reads the global routes, which see the detours around the
  # bank columns. On Steiner trees (ROUTE_REPAIR_PARASITICS=placement), which
  # cost no routing, route-14 took 17 minutes against route-14g's 47 but
  # entered detailed routing at -6.227 ns against -3.249 ns in the estimate
  # and -4.831 ns against -2.359 ns extracted.
  set repair_parasitics global_routing
  if {[info exists ::env(ROUTE_REPAIR_PARASITICS)]} {
    set repair_parasitics $::env(ROUTE_REPAIR_PARASITICS)
  }
  if {$repair_parasitics ni {placement global_routing}} {
    fail "ROUTE_REPAIR_PARASITICS must be placement or global_routing, not $repair_parasitics"
  }
  proc repair_estimate {} {
    global repair_parasitics
    estimate_parasitics -placement
    if {$repair_parasitics eq "global_routing"} {
      estimate_parasitics -global_routing
    }
  }
  proc record_estimate {} {
    estimate_parasitics -placement
    estimate_parasitics -global_routing
  }
  repair_estimate

  # repair
  # The margins cover the difference between these estimates and the
  # sign-off extraction. On route-8 the repair ended at -0.223 ns setup at ss,
  # the flow's extraction gave -0.761 ns and sign-off -1.227 ns; sign-off's
  # wire capacitance was 1.16 times the Steiner estimate on a sample of 173
  # nets, and its slew check counted 4,570 pins over at ss. The hold margin
  # covers route-8's -0.056 ns at ff after a repair that had left +0.021 ns.
  # ROUTE_SETUP_MARGIN (0.5 ns by default) is the setup repair's margin.
  set slew_margin 20
  set cap_margin 20
  set setup_margin 0.5
  if {[info exists ::env(ROUTE_SETUP_MARGIN)]} {
    set setup_margin $::env(ROUTE_SETUP_MARGIN)
  }
  if {![string is double -strict $setup_margin] || $setup_margin < 0} {
    fail "ROUTE_SETUP_MARGIN must be a margin in ns of 0 or more, not $setup_margin"
  }
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_iterations $incremental_iterations
  repair_estimate
  set electrical_slack [slack_summary electrical]

  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin 0.10
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_iterations $incremental_iterations
  check_placement -verbose
  global_connect
  set repair_cells [expr {[llength [$block getInsts]] - $cells_before_repair - $first_diodes}]
  record_estimate
  set repaired_slack [slack_summary repaired]
  set antenna_repair [antenna_nets $reports/5_1_grt_antenna_repair.rpt]

  # antennas on the repaired nets
  set diodes_before_second [diode_count]
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion -diode_only
  check_placement -verbose
  global_connect
  set second_diodes [expr {[diode_count] - $diodes_before_second}]
  set antenna_second [antenna_nets $reports/5_1_grt_antenna_second.rpt]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_iterations $incremental_iterations
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  set antenna_slack [slack_summary antennas]
  # a database for probes of the last repair
  write_db $build_dir/5_1_grt_antennas.odb

  # The second diodes took route-11 from -0.010 to -1.383 ns at ss: a
  # nor2_8 in the crossbar drove 481 fF at 2.63 ns through the wire to its
  # diodes. The repair therefore runs once more with the diodes in place.
  # Its own incremental global route moves nets as well: on route-15g one
  # lane's write-data net of 185 um between its pins was routed again over
  # some 3,400 um, and left on a buf_1 at 6.98 ns, since no repair followed.
  # The repair is therefore repeated, ROUTE_FINAL_REPAIR_ROUNDS times at
  # most (3 by default), until the estimate at ss reaches the setup repair's
  # margin or moves by less than 0.05 ns from the round before. A round that
  # loses ground gets another: on route-22 the second round went from
  # -0.957 to -6.231 ns (one crossbar net detoured by its incremental global
  # route), and a probe of the rounds at six threads read -0.181, -0.093,
  # -0.491 and -0.337 ns. Each round's database is written, and the round
  # with the best estimate at ss goes on to detailed routing.
  set final_rounds 3
  if {[info exists ::env(ROUTE_FINAL_REPAIR_ROUNDS)]} {
    set final_rounds $::env(ROUTE_FINAL_REPAIR_ROUNDS)
  }
  if {![string is integer -strict $final_rounds] || $final_rounds < 1} {
    fail "ROUTE_FINAL_REPAIR_ROUNDS must be a whole number of at least 1, not $final_rounds"
  }
  # With overflow left, the trunks were routed globally on the default rule.
  # The detailed router takes them on their own rule again, inside those
  # guides, since the trunks' met3 and met4 gcells are a quarter full. Each
  # round's database is written with the rules restored.
  proc set_trunk_rules {restore} {
    global overflow ruled_nets
    if {$overflow > 0} {
      foreach entry $ruled_nets {
        lassign $entry net rule
        $net setNonDefaultRule [expr {$restore ? $rule : "NULL"}]
      }
    }
  }
  if {$overflow > 0 && [llength $ruled_nets] > 0} {
    set trunk_rules "$trunk_rules in global routing, restored for detailed routing"
  }
  set cells_before_final [llength [$block getInsts]]
  set final_slack {}
  set round_setups {}
  set previous_setup ""
  set kept_round 0
  for {set round 1} {$round <= $final_rounds} {incr round} {
    repair_estimate
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_iterations $incremental_iterations
    repair_estimate
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_timing -hold -hold_margin 0.10
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_iterations $incremental_iterations
    check_placement -verbose
    global_connect
    record_estimate
    lappend final_slack {*}[slack_summary "final $round"]
    set setup [slow_setup]
    lappend round_setups [format "%.3f" $setup]
    set round_antennas [antenna_nets $reports/5_1_grt_antenna_final_$round.rpt]
    set round_cells [expr {[llength [$block getInsts]] - $cells_before_final}]
    report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 3 > $reports/5_1_grt_final_${round}_setup.rpt
    report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3 > $reports/5_1_grt_final_${round}_hold.rpt
    set_trunk_rules 1
    write_db $build_dir/5_1_grt_final_$round.odb
    set_trunk_rules 0
    if {$kept_round == 0 || $setup > $estimate_setup} {
      set kept_round $round
      set estimate_setup $setup
      set antenna_final $round_antennas
      set final_cells $round_cells
    }
    if {$setup >= $setup_margin || ($round > 1 && abs($setup - $previous_setup) < 0.05)} {
      break
    }
    set previous_setup $setup
  }
  set last_round [llength $round_setups]
  foreach side {setup hold} {
    file copy -force $reports/5_1_grt_final_${kept_round}_$side.rpt $reports/5_1_grt_repaired_$side.rpt
  }
  file copy -force $reports/5_1_grt_antenna_final_$kept_round.rpt $reports/5_1_grt_antenna_final.rpt
  if {$kept_round == $last_round} {
    set_trunk_rules 1
    write_db $build_dir/5_1_grt.odb
  } else {
    file copy -force $build_dir/5_1_grt_final_$kept_round.odb $build_dir/5_1_grt.odb
  }

  set overflow_line [format "global route overflow   %d" $overflow]
  if {$overflow > 0} {
    append overflow_line ", let through by ROUTE_OVERFLOW_LIMIT $overflow_limit"
  }
  set report_lines [list $overflow_line \
    [format "clock trunk rules       %s" $trunk_rules] \
    [format "setup repair margin     %.2f ns" $setup_margin] \
    [format "repair parasitics       %s" [expr {$repair_parasitics eq "placement" ? "placement (Steiner trees, fitted layer RC)" : "global routes"}]] \
    [format "antenna nets, global    %d before diodes, %d after them, %d after repair, %d after the second diodes, %d after the last repair" \
      $antenna_before $antenna_diodes $antenna_repair $antenna_second $antenna_final] \
    [format "antenna diodes, global  %d before repair, %d after it" $first_diodes $second_diodes] \
    [format "cells added, repair     %d, and %d in the repair after the second diodes" $repair_cells $final_cells] \
    [format "last repair rounds      %d of %d, setup at ss after each %s ns, round %d kept" $last_round $final_rounds \
      [join $round_setups {, }] $kept_round] \
    {*}$grt_slack {*}$diode_slack {*}$electrical_slack {*}$repaired_slack {*}$antenna_slack {*}$final_slack]
  set setup_lines [list [format "setup at ss, global-route estimate  %7.3f ns" $estimate_setup]]

  # A layout can be judged at global route without the hour of detailed
  # routing.
  if {[info exists ::env(ROUTE_STOP_BEFORE_DETAILED)] && $::env(ROUTE_STOP_BEFORE_DETAILED)} {
    lappend report_lines "detailed routing        not run (ROUTE_STOP_BEFORE_DETAILED)" {*}$setup_lines \
      "setup at ss, flow extraction        not run" "setup at ss, sign-off               not run by this stage"
    write_report $report_lines
    exit
  }

  # The session holds the last round, so detailed routing of a kept earlier
  # round runs in a session of its own, from 5_1_grt.odb.
  if {$kept_round != $last_round} {
    lappend report_lines "detailed routing        in a session of its own, from round $kept_round" {*}$setup_lines
    write_report $report_lines
    set ::env(ROUTE_FROM_GLOBAL) 1
    unset -nocomplain ::env(ROUTE_FROM_REPAIR)
    if {[catch {exec openroad -no_init -exit flow/route.tcl >@ stdout 2>@ stderr} message]} {
      fail "detailed routing of round $kept_round: $message"
    }
    exit
  }
}

# detailed route
set iteration_args {}
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set iteration_args [list -droute_end_iter $::env(ROUTE_ITERATIONS)]
}
set route_args [list -output_drc $reports/5_route_drc.rpt -verbose 1 {*}$iteration_args]
detailed_route {*}$route_args

# antennas after detailed routing
write_db $build_dir/5_route_drt.odb
source flow/antenna_rounds.tcl

set antenna_nets [ant::antenna_violation_count]
set drt_diodes [expr {[diode_count] - $diodes_before}]
set violations [drt::detailed_route_num_drvs]

# The database is written before extraction, which drops the router's
# patches.
write_db $build_dir/5_route.odb

# extracted timing
source flow/extraction.tcl
extract_corners 5_route
set route_slack [slack_summary route]
set extracted_setup [slow_setup]

# reports
lappend report_lines [format "antenna diodes, rounds  %d in %d rounds after detailed routing" $drt_diodes $antenna_rounds] \
  [format "antenna nets, routed    %d" $antenna_nets] [format "router violations       %d" $violations] \
  {*}$route_slack {*}$setup_lines [format "setup at ss, flow extraction        %7.3f ns" $extracted_setup] \
  "setup at ss, sign-off               not run by this stage"
write_report $report_lines
foreach corner {slow typical fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/5_route_${corner}_setup.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/5_route_${corner}_hold.rpt
}
check_antennas -report_file $reports/5_route_antenna.rpt
