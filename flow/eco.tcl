# Timing ECO on the routed design: repair on extracted parasitics, then incremental routing

source flow/settings.tcl
source flow/libraries.tcl
source flow/report.tcl
source flow/eco_route.tcl

read_db $flow_dir/route/$design.odb
set ::clock_tree_built 1
read_sdc $sdc_file
routed_session_settings $flow_dir/eco

# parasitics
# Those of the last sign-off run on this layout are read where they exist, else the routed
# wires are extracted here.
set signoff_parasitics build/signoff/$design/parasitics
set slow_spef [glob -nocomplain -directory $signoff_parasitics *ss_*.spef]
set fast_spef [glob -nocomplain -directory $signoff_parasitics *ff_*.spef]
if {[llength $slow_spef] == 1 && [llength $fast_spef] == 1 \
    && [file mtime [lindex $slow_spef 0]] > [file mtime $flow_dir/route/$design.odb]} {
  read_spef -corner slow [lindex $slow_spef 0]
  read_spef -corner fast [lindex $fast_spef 0]
  puts "eco: parasitics of the sign-off run"
} else {
  extract_corners $flow_dir/eco
  puts "eco: parasitics extracted from the routed design"
}
report_stage eco_start

# cells as routed
set routed [placed_cells]
global_route -start_incremental

# clock balance on extracted wires
# The tree was balanced on estimated wires, which price the long SRAM branches higher than
# extraction does. Each branch whose latest sink comes more than the aim before the latest
# branch's gets more small buffers ahead of its driver at the central tap, as many as its lag
# holds of the longest delay that the existing ones show, so that no branch passes the latest.
# A branch's sinks are found through its repeaters, tap, tree and clock gates.
proc branch_sinks {branch} {
  set sinks {}
  set waiting [list [[$branch findITerm X] getNet]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {__clk(buf|inv)_|__sdlclkp_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend waiting [$output getNet]
          }
        }
      } else {
        lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set delays {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_balance_} [$inst getName]]} {
    set input [get_property [get_pins [$inst getName]/A] arrival_max_rise]
    set output [get_property [get_pins [$inst getName]/X] arrival_max_rise]
    lappend delays [expr {$output - $input}]
  }
}
set unit [expr {[llength $delays] ? [tcl::mathfunc::max 0.05 {*}$delays] : 0.2}]
set latest [dict create]
proc branch_latest {branch} {
  return [tcl::mathfunc::max {*}[lmap pin [branch_sinks $branch] { get_property $pin arrival_max_rise }]]
}
foreach inst [$block getInsts] {
  if {[regexp {^clock_branch_} [$inst getName]] && ![regexp {_repeater_[0-9]+$} [$inst getName]]} {
    dict set latest $inst [branch_latest $inst]
  }
}
set target [tcl::mathfunc::max {*}[dict values $latest]]
set added 0
# A macro's read clock (clk1) takes buffers one at a time, timed after each, until it lies within
# the read clock lead of the latest branch. It so comes ahead of the fence registers that capture
# its data half a cycle later, yet inside the skew limit.
dict for {driver arrival} $latest {
  set read_clock [string match clock_branch_sram_*_clk1 [$driver getName]]
  if {$read_clock} {
    set count [expr {$arrival < $target - $clock_read_clock_lead ? 8 : 0}]
  } else {
    set count [expr {int(floor(($target - $arrival) / $unit))}]
    if {$target - $arrival <= $clock_skew_aim} continue
  }
  if {$count < 1} continue
  set location [$driver getLocation]
  unset_dont_touch [get_cells [$driver getName]]
  for {set step 0} {$step < $count} {incr step} {
    if {$read_clock && [branch_latest $driver] >= $target - $clock_read_clock_lead} break
    unset_dont_touch [get_nets [[[$driver findITerm A] getNet] getName]]
    insert_buffer -buffer_cell $clock_balance_cell -load_pins [get_pins [$driver getName]/A] \
      -location [list [expr {[lindex $location 0] / $dbu}] [expr {[lindex $location 1] / $dbu}]] \
      -buffer_name clock_balance_eco_ -net_name clock_balance_net_eco_
    incr added
  }
}
puts [format "eco: clock branches up to %.3f ns, %d balance buffers of %.3f ns added" $target $added $unit]
foreach inst [$block getInsts] {
  if {[regexp {^clock_(branch|tap|balance)_} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[regexp {^clock_(trunk|branch|balance)_} [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}

# repair
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
legalize_new_cells $routed
check_placement -verbose
global_connect

# incremental routing
route_changed_nets $routed $flow_dir/eco

extract_corners $flow_dir/eco
report_stage eco

write_db $flow_dir/eco/$design.odb
write_def $flow_dir/eco/$design.def
