yosys -import
package require json

set design_file [open design.json]
set design [json::json2dict [read $design_file]]
close $design_file
set top [dict get $design top]
set build_dir build/$top
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set out_dir $build_dir/synth
file mkdir $out_dir

set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# kit cells and the SRAM as black boxes
read_liberty -lib $cell_lib
read_liberty -lib $sram_lib

# rtl
set include_args {}
if {[dict exists $design inc] && [dict get $design inc] ne "null"} {
  foreach dir [dict get $design inc] {
    lappend include_args -I $dir
  }
}
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$include_args {*}[dict get $design files]
hierarchy -check -top $top

# unit hierarchy
# Each unit instance stays a module of its own. Flat synthesis merges equal
# registers of different lanes and banks into one flop that then drives the
# whole die. Wrappers and small modules are flattened into their unit.
set units {
  ingress_lane plan_table write_xbar soft_bank burst_table launch_sched
  read_xbar decoder_port apb_regs apb_cdc
}
set unit_modules [dict create]
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
  set unit [regsub {\$.*} $module {}]
  if {$unit in $units} {
    setattr -mod -set keep_hierarchy 1 $module
    dict lappend unit_modules $unit $module
  }
}
foreach unit $units {
  if {![dict exists $unit_modules $unit]} {
    error "unit $unit has no instance in $top"
  }
}

# generic synthesis
# The early ABC pass and the full-adder cells are left out, since a full adder
# takes 1.2 ns at the slow corner. Adders become Kogge-Stone carry logic, and
# ABC maps everything once at the end.
synth -top $top -flatten -booth -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# register names
# Each flop is named after the register bit that it holds, so that
# equivalence matches registers by name.
splitnets
yosys rename -wire t:*DFF*

# cells left out of mapping
# The design is built on the kit as installed, so the cells that a later kit
# update may ban stay in. Left out are the kit's own exclusions and the cells
# not meant for logic (clock, delay, tri-state, latch, probe and low-power
# cells). Enable flops are left out too, since full scan would swap each for
# sedfxtp, which costs 0.4 ns a path at the slow corner.
set kit_exclusions_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/sky130_fd_sc_hd/drc_exclude.cells
set kit_exclusions [open $kit_exclusions_file]
set dont_use [split [string trim [read $kit_exclusions]]]
close $kit_exclusions
if {[llength $dont_use] == 0} {
  error "no cell in $kit_exclusions_file"
}
lappend dont_use \
  sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_* \
  sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s* \
  sky130_fd_sc_hd__einv* sky130_fd_sc_hd__ebufn_* \
  sky130_fd_sc_hd__dl* sky130_fd_sc_hd__sdlclkp_* \
  sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* \
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__sedf*
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# flops
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# logic mapping
# The cut-based mapper (&nf) meets the delay target with larger gates and
# recovers area off the critical paths. The older map command gave 70,062
# cells for the same area and nearly as many nets, which did not route.
# ABC sees no wires, so it gets half the core period and the rest is left
# for wiring, clock skew and setup.
set abc_target_ps 6510
set abc_script "+&get,-n;&st;&dch;&nf;&put;buffer,-c;topo;stime,-c;upsize,{D},-c;dnsize,{D},-c"
set constraints_file $out_dir/abc.constr
set constraints [open $constraints_file w]
puts $constraints "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $constraints "set_load 5"
close $constraints
abc -liberty $cell_lib -constr $constraints_file -D $abc_target_ps -script $abc_script {*}$dont_use_args

# netlist cleanup
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X
check -assert -mapped
tee -q -o $out_dir/check.txt check

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v

# reports
tee -q -o $out_dir/stat.txt stat -liberty $cell_lib -top $top
set statistics [json::json2dict [tee -q -s result.string stat -json -liberty $cell_lib]]
set modules [dict get $statistics modules]

# The top's own area is what its units leave of the design's area.
set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-14s %9s %8s %8s %7s %14s" unit instances cells flops macros cell_area_um2]
set totals {cells 0 flops 0 macros 0 area 0.0}
foreach unit [concat $units $top] {
  if {$unit eq $top} {
    set instances [list $top]
  } else {
    set instances [dict get $unit_modules $unit]
  }
  set counts {cells 0 flops 0 macros 0 area 0.0}
  foreach instance $instances {
    set module [dict get $modules "\\$instance"]
    dict for {type count} [dict get $module num_cells_by_type] {
      if {[string match sky130_fd_sc_hd__* $type]} {
        dict incr counts cells $count
        if {[string match sky130_fd_sc_hd__df* $type]} {
          dict incr counts flops $count
        }
      } elseif {[string match sky130_sram_* $type]} {
        dict incr counts macros $count
      }
    }
    dict set counts area [expr {[dict get $counts area] + [dict get $module area]}]
  }
  if {$unit eq $top} {
    dict set counts area [expr {[dict get $statistics design area] - [dict get $totals area]}]
  }
  puts $report [format "%-14s %9d %8d %8d %7d %14.0f" $unit [llength $instances] {*}[dict values $counts]]
  dict for {key value} $counts {
    dict set totals $key [expr {[dict get $totals $key] + $value}]
  }
}
puts $report [format "%-14s %9s %8d %8d %7d %14.0f" total "" {*}[dict values $totals]]
close $report
