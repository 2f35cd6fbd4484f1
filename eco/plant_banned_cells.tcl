# Route-5 was synthesized without the banned cells, so this writes a copy of
# a routed database in which a few permitted cells are swapped for banned
# ones of the same function, to try the ECO on. The mux4 stands in for a mux2
# with both selects on its select, which passes A0 and A3 only. The nets of
# a planted cell lose their wires, since these no longer meet its pins.
set source_db $::env(PLANT_SOURCE)
set output_db $::env(PLANT_OUTPUT)

read_db $source_db
set block [ord::get_db_block]
set db [ord::get_db]
set prefix sky130_fd_sc_hd__

proc master {name} {
  set found [$::db findMaster $::prefix$name]
  if {$found eq "NULL"} {
    puts "ERROR: no master $name"
    exit 1
  }
  return $found
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# one-for-one swaps
set swaps {
  xor2_2 xor2_1 xnor2_2 xnor2_1 xor3_2 xor3_1
  buf_1 dlygate4sd1_1 buf_2 dlygate4sd2_1 buf_4 dlygate4sd3_1
  clkbuf_1 clkdlybuf4s15_1 clkbuf_2 clkdlybuf4s25_2
}
set muxes {mux2_1 mux4_1 mux2_2 mux4_2 mux2_4 mux4_4}

set by_master [dict create]
foreach inst [$block getInsts] {
  dict lappend by_master [[$inst getMaster] getName] $inst
}
proc picked {name limit} {
  set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [expr {[dict exists $::by_master $::prefix$name] ? [dict get $::by_master $::prefix$name] : {}}]]
  set result {}
  set step [expr {max(1, [llength $insts] / $limit)}]
  for {set i 0} {$i < [llength $insts] && [llength $result] < $limit} {incr i $step} {
    set inst [lindex $insts $i]
    if {![$inst isDoNotTouch]} {
      lappend result $inst
    }
  }
  return $result
}

set planted [dict create]
set planted_nets [dict create]
foreach {from to} $swaps {
  foreach inst [picked $from 8] {
    # clock nets keep their tree
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
      continue
    }
    $inst swapMaster [master $to]
    dict incr planted $to
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set planted_nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
}

foreach {from to} $muxes {
  foreach inst [picked $from 8] {
    set a0 [pin_net $inst A0]
    set a1 [pin_net $inst A1]
    set select [pin_net $inst S]
    set output [pin_net $inst X]
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set mux [odb::dbInst_create $block [master $to] $name]
    foreach {pin net} [list A0 $a0 A1 $a0 A2 $a1 A3 $a1 S0 $select S1 $select X $output] {
      [$mux findITerm $pin] connect $net
    }
    $mux setLocation {*}$location
    $mux setOrient $orient
    $mux setPlacementStatus PLACED
    dict incr planted $to
    foreach net [list $a0 $a1 $select $output] {
      dict set planted_nets [$net getName] $net
    }
  }
}

foreach net [dict values $planted_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_connect
puts [format "unrouted %d nets" [dict size $planted_nets]]
foreach {name count} $planted {
  puts [format "planted %-20s %d" $name $count]
}
write_db $output_db
