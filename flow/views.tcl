set design rcs2_combiner
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set views $build_dir/views
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
# The ECO level gives the updated kit's Liberty (VIEW_CELL_LIB_DIR), whose
# banned cells are marked dont_use.
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
if {[info exists ::env(VIEW_CELL_LIB_DIR)] && $::env(VIEW_CELL_LIB_DIR) ne ""} {
  set cell_lib_dir $::env(VIEW_CELL_LIB_DIR)
}
set sram_name sky130_sram_2kbyte_1rw1r_32x512_8
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
file mkdir $views

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

set_thread_count $::env(NUM_THREADS)

proc cell_lib {corner} {
  set lib $::cell_lib_dir/sky130_fd_sc_hd__$corner.lib
  if {![file exists $lib]} {
    fail "no cell library for corner $corner"
  }
  return $lib
}

# The constraint and model sessions read the hand-off netlist with the LEF
# views instead of the database, because the database's supply ports take
# the SDC's set_load and crash OpenSTA once the timing graph exists.
proc read_netlist {corner_list} {
  global platform_dir sram_name views design
  foreach lef [list $platform_dir/lef/sky130_fd_sc_hd.tlef $platform_dir/lef/sky130_fd_sc_hd_merged.lef \
                 build/kit/$sram_name.lef] {
    read_lef $lef
  }
  define_corners {*}$corner_list
  foreach corner $corner_list {
    read_liberty -corner $corner [cell_lib $corner]
    read_liberty -corner $corner build/kit/$sram_name.lib
  }
  read_verilog $views/$design.v
  link_design $design
  foreach corner $corner_list {
    read_spef -corner $corner $views/${design}_$corner.spef
  }
}

# Slack per corner and of every port, written the same way by both sessions
# so that the second can compare them one by one.
proc timing_figures {corner_list} {
  set figures {}
  foreach corner $corner_list {
    set scene [sta::find_scenes $corner]
    foreach side {max min} {
      dict set figures "$corner worst_$side" [format %.4f [expr {1e9 * [sta::worst_slack_scene $scene $side]}]]
      dict set figures "$corner total_$side" [format %.4f [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
    }
  }
  foreach side {max min} {
    dict set figures "violations_$side" [sta::endpoint_violation_count $side]
  }
  foreach port [get_ports *] {
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {[string is double -strict $slack]} {
        set slack [format %.4f $slack]
      }
      dict set figures "[get_name $port] slack_$side" $slack
    }
  }
  return $figures
}

# constraints
# The committed SDC places each port delay at the layout's mean clock
# arrival through the sign-off command's helper. The hand-off copy is
# written out with the reference pins that the helper picked over all three
# corners, so it reads without the helper. A second session reads the copy
# and must give the same slack at every corner and port.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  set sdc $views/$mode.sdc
  set figures_file $views/$mode.slack
  read_netlist $corners
  if {[info exists ::env(VIEW_SDC_CHECK)] && $::env(VIEW_SDC_CHECK)} {
    read_sdc $sdc
    set figures [open $figures_file]
    set expected [read $figures]
    close $figures
    set measured [timing_figures $corners]
    set differences {}
    dict for {key value} $expected {
      set read_back missing
      if {[dict exists $measured $key]} {
        set read_back [dict get $measured $key]
      }
      if {$value eq $read_back} {
        set differs 0
      } elseif {[string is double -strict $value] && [string is double -strict $read_back]} {
        set differs [expr {abs($value - $read_back) > 0.001}]
      } else {
        set differs 1
      }
      if {$differs} {
        lappend differences "$key $value against $read_back"
      }
    }
    foreach corner $corners {
      puts [format "%s: setup %s ns, hold %s ns" $corner \
        [dict get $measured "$corner worst_max"] [dict get $measured "$corner worst_min"]]
    }
    if {[dict size $measured] != [dict size $expected] || [llength $differences]} {
      fail "$sdc times [llength $differences] of [dict size $expected] figures otherwise than constraints/$mode.sdc,\
        first [lrange $differences 0 2]"
    }
    puts "$sdc: [dict size $expected] slack figures as with constraints/$mode.sdc"
    exit 0
  }
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  write_sdc -digits 4 $sdc
  set figures [open $figures_file w]
  dict for {key value} [timing_figures $corners] {
    puts $figures [list $key $value]
  }
  close $figures
  exit 0
}

# timing model
# One corner is loaded per session. With several loaded, the model of the
# fast corner takes clock-to-output delays from the slow one and hides hold
# misses at the chip level.
if {[info exists ::env(VIEW_MODEL)]} {
  set corner $::env(VIEW_MODEL)
  read_netlist [list $corner]
  read_sdc $views/model/func.sdc
  write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  exit 0
}

read_db $build_dir/final.odb
set block [ord::get_db_block]

# parasitics
# Each corner takes the PDK's rules for it (maximum at ss, nominal at tt,
# minimum at ff) and the cut resistances of the sign-off extraction, which
# the rules files leave to the technology LEF.
if {[info exists ::env(VIEW_EXTRACT)]} {
  set corner $::env(VIEW_EXTRACT)
  set spef $views/${design}_$corner.spef
  set routed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $spef
  } elseif {[info exists ::env(VIEWS_FROM_PLACEMENT)] && $::env(VIEWS_FROM_PLACEMENT)} {
    puts "WARNING: [$block getName] has no routing, so the parasitics are estimated from placement"
    read_liberty [cell_lib $corner]
    read_liberty build/kit/$sram_name.lib
    source $platform_dir/setRC.tcl
    set_wire_rc -signal -layers {met2 met3}
    set_wire_rc -clock -layers {met3 met4}
    estimate_parasitics -placement -spef_file $spef
  } else {
    fail "[$block getName] has no routing to extract"
  }
  exit 0
}

# abstract
# The flow's abstract obstructs each layer up to the last shape on it, which
# leaves a strip along the north edge open, and obstructs met5 too. Met5
# holds only the supply straps, which are pins, and is otherwise the chip's.
# The obstructions are therefore written again over the whole outline on
# every layer below met5, once no signal pin or wire is found on met5.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "met5"} {
          fail "signal pin [$bterm getName] is on met5"
        }
      }
    }
  }
}
set def [open $build_dir/final.def]
set inside 0
while {[gets $def line] >= 0} {
  if {[string match "NETS *" $line]} {
    set inside 1
  } elseif {[string match "END NETS*" $line]} {
    break
  } elseif {$inside && [string match "* met5 *" $line]} {
    fail "a signal net is routed on met5: $line"
  }
}
close $def

set lef_file $views/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file
set lef [open $lef_file]
set text [read $lef]
close $lef
set start [string first "\n  OBS\n" $text]
if {$start < 0 || ![regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
  fail "no size or obstruction found in $lef_file"
}
set layers {}
foreach {match layer} [regexp -all -inline {LAYER (\S+) ;} [string range $text $start end]] {
  lappend layers $layer
}
foreach layer {met1 met2 met3 met4 met5} {
  if {$layer ni $layers} {
    fail "no $layer obstruction found in $lef_file"
  }
}
set obstructions "\n  OBS\n"
foreach layer $layers {
  if {$layer ne "met5"} {
    append obstructions "    LAYER $layer ;\n      RECT 0 0 $width $height ;\n"
  }
}
append obstructions "  END\nEND $design\nEND LIBRARY\n"
set lef [open $lef_file w]
puts -nonewline $lef "[string range $text 0 [expr {$start - 1}]]$obstructions"
close $lef
