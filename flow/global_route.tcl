source flow/settings.tcl
source flow/hold.tcl
source flow/clock.tcl

# tap buffers by tile: the last buffer of each trunk branch
proc tap_buffers {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_tap(\d+)_(\d+)$} [$inst getName] -> tile stage]} {
      if {![dict exists $taps $tile] || [lindex [dict get $taps $tile] 1] < $stage} {
        dict set taps $tile [list $inst $stage]
      }
    }
  }
  return [dict map {tile entry} $taps {lindex $entry 0}]
}

# latest and earliest sink arrival below each tap, at ss
proc tap_arrivals {} {
  sta::find_timing
  set result {}
  dict for {tile buffer} [tap_buffers] {
    set arrivals [lmap pin [sinks_below $buffer] {sink_arrival $pin}]
    dict set result $tile [list $buffer [tcl::mathfunc::min {*}$arrivals] \
      [tcl::mathfunc::max {*}$arrivals] [llength $arrivals] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }
  return $result
}

proc report_tap_arrivals {channel} {
  puts $channel "tap  sinks  earliest    mean  latest (ps, ss)"
  dict for {tile entry} [tap_arrivals] {
    lassign $entry buffer earliest latest count mean
    puts $channel [format "%3d  %5d  %8.0f  %6.0f  %6.0f" $tile $count [expr {$earliest * 1e12}] \
      [expr {$mean * 1e12}] [expr {$latest * 1e12}]]
  }
}

# mean, earliest and latest arrival at ss by unit
proc report_unit_arrivals {channel} {
  set sinks [all_registers -clock clk -clock_pins]
  foreach inst [clock_arrays] {
    lappend sinks [lindex [get_pins [$inst getName]/clk] 0]
  }
  set units {}
  foreach pin $sinks {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set unit [lindex [split [$inst getName] .] 0]
    if {![string match u_* $unit]} {
      set unit top
    }
    dict lappend units $unit [expr {[sink_arrival $pin] * 1e12}]
  }
  puts $channel "unit                 sinks   mean  earliest  latest (ps, ss)"
  foreach unit [lsort [dict keys $units]] {
    set arrivals [dict get $units $unit]
    puts $channel [format "%-18s %7d %6.0f %9.0f %7.0f" $unit [llength $arrivals] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}

read_db $build_dir/cts.odb
read_timing_views
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
lap "read"

set reports $build_dir/reports
file mkdir $reports

# The route finishes with any overflow left, so that the congestion report and
# the database can be read, and the stage then stops on it.
proc route_overflow {args} {
  tee -variable messages [list global_route {*}$args -allow_congestion -verbose]
  set overflow 0
  foreach line [split $messages "\n"] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
      set overflow $total
    }
  }
  return $overflow
}

# The bank columns leave M6 as the only horizontal layer above the arrays, and
# their read data crosses there, and on M4 in the channels between them. With
# the platform's reserve of 0.25 on every layer both overflowed, so M6 gets its
# full capacity and M4 a reserve of 0.10.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.0

pin_access
lap "pin access"
set overflow [route_overflow -congestion_report_file $reports/route_congestion.rpt]
lap "global route"
if {$overflow} {
  write_db $build_dir/global_route_overflow.odb
  error "global route left an overflow of $overflow, see $reports/route_congestion.rpt"
}

estimate_parasitics -global_routing
sta::find_timing
set clock_report [open $reports/global_route_clock.rpt w]
puts $clock_report "on the global routes, before the repairs"
report_clock_spread $clock_report
report_tap_arrivals $clock_report
report_clock_extremes $clock_report


# repair on route parasitics
# Placement buffers that drive long routed wires broke the slew limit at 2,253
# pins in run D, so the electrical repair runs here, where the router still
# takes the changed nets. The resizer reroutes what it changes itself, and only
# legalization is wrapped in an incremental route: wrapped around the resizer,
# the estimator stops on EST-0104 (inconsistent parasitics state). Setup repair
# is bounded in moves. Extraction raised the slew misses of run E from 129 at
# global route to 647, so slew is repaired with a margin of 20%.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
connect_supplies
global_route -end_incremental -allow_congestion
lap "electrical repair"
estimate_parasitics -global_routing

# margins on route parasitics
# From the global routes of run E to its extracted layout, setup moved by
# 39 ps (-131.7 to -170.9 ps). Hold at FF moved by 16 ps in run F (+4.7 to
# -11.4 ps, on array write-data inputs), more than the 7 ps at SS of run E.
set route_setup_margin 40
set route_hold_margin 20
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -max_iterations 200
global_route -start_incremental
detailed_placement
connect_supplies
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
lap "setup repair"

# hold on route parasitics
# Hold is repaired before detailed routing, so that the ECO stage is left with
# what extraction moves and routes a few changed nets only.
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $route_hold_margin
global_route -start_incremental
detailed_placement
connect_supplies
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
set hold_added [expr {[llength [$block getInsts]] - $cells_before_hold}]
lap "hold repair"

# taps corrected on the global routes
# The taps were balanced on estimates with one wire RC for every clock net. On
# the routes each tap's mean arrival is measured again, and a tap that is a
# whole stage early gets a longer chain ahead of its tap buffer, which is routed
# incrementally. The mean is taken, not the latest sink: in run F the latest
# sinks were single arrays, and lifting every tap to them widened the spread at
# FF from 38 to 52 ps, since a chain of cells scales with the corner and wire
# does not. The correction comes after the repairs, because the resizer stops
# on EST-0104 after an incremental route of changes made by script.
set chain_master [[ord::get_db] findMaster $chain_master_name]
set arrivals [tap_arrivals]
set latest [tcl::mathfunc::max {*}[lmap {tile entry} $arrivals {lindex $entry 4}]]
set added 0
global_route -start_incremental
dict for {tile entry} $arrivals {
  lassign $entry tap_buffer earliest tap_latest count tap_mean
  set stages [expr {int(($latest - $tap_mean) / 24e-12)}]
  if {$stages < 1} continue
  lassign [$tap_buffer getLocation] x y
  set input [$tap_buffer findITerm A]
  set net [$input getNet]
  $input disconnect
  for {set i 0} {$i < $stages} {incr i} {
    set buffer [odb::dbInst_create $block $chain_master clktap_route_$added]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clktap_route_net_$added]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    incr added
  }
  $input connect $net
}
detailed_placement
connect_supplies
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
sta::find_timing
puts $clock_report "\non the global routes after the repairs, $added buffers added ahead of the taps"
report_clock_spread $clock_report
report_tap_arrivals $clock_report
report_unit_arrivals $clock_report
report_clock_extremes $clock_report
close $clock_report
lap "taps corrected"
write_db $build_dir/global_route.odb

set report [open $reports/global_route.rpt w]
puts $report "overflow $overflow"
puts $report "tap buffers added on the routes: $added"
puts $report "cells added by hold repair: $hold_added"
report_corners $report
close $report
report_design_area >> $reports/global_route.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/global_route.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout cap slew} \
  -format full_clock_expanded > $reports/global_route_timing.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {fanout cap slew} \
  -format full_clock_expanded >> $reports/global_route_timing.rpt
lap "reports"
