source flow/settings.tcl
source flow/hold.tcl

set final_dir $build_dir/final
set reports $build_dir/reports
file mkdir $reports $final_dir

# The stage starts from the finished database every time, so that a second run
# does not patch its own patch.
read_db $build_dir/finish.odb
read_timing_views
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build_dir/finish.spef
}
lap "read"

proc violations {} {
  global corners
  set found {}
  foreach corner $corners {
    dict set found setup_$corner [format %.1f [sta::worst_slack -scene $corner -max]]
    dict set found hold_$corner [format %.1f [sta::worst_slack -scene $corner -min]]
  }
  tee -variable checks -quiet {report_check_types -max_slew -max_capacitance -violators}
  dict set found electrical [regexp -all {VIOLATED} $checks]
  return $found
}

proc write_final {} {
  global final_dir design build_dir
  write_db $final_dir/$design.odb
  write_def $final_dir/$design.def
  write_verilog -remove_cells {FILLER* TAPCELL*} $final_dir/$design.v
}

# An ECO mends what routing left: hold, slew and capacitance, and setup. After
# the first routes the worst setup paths were weak placement buffers driving
# routed wires of 20 to 60 fF (run C), which repair reaches, so setup repair
# runs at any miss, bounded to 300 moves.
set eco_setup_reach -1e9
set before [violations]
set report [open $reports/eco.rpt w]
puts $report "before: $before"
set to_fix [expr {[dict get $before electrical] > 0}]
set fix_setup 0
foreach corner $corners {
  set setup [dict get $before setup_$corner]
  if {$setup < 0 && $setup >= $eco_setup_reach} {
    set fix_setup 1
  }
  if {[dict get $before hold_$corner] < 0} {
    set to_fix 1
  }
}
if {$fix_setup} {
  set to_fix 1
}
# A second session after a failed repair, or a run with ECO_SKIP set, writes
# the routed database unchanged, so that the sign-off can judge it, and the
# report says so.
if {[info exists ::env(ECO_FAILED)]} {
  puts $report "repair failed, final views written unpatched (see logs/eco.log)"
  set to_fix 0
} elseif {[info exists ::env(ECO_SKIP)]} {
  puts $report "repair not run (ECO_SKIP), final views written unpatched"
  set to_fix 0
} elseif {!$to_fix} {
  puts $report "nothing within the ECO's reach"
}
if {!$to_fix} {
  close $report
  write_final
  file copy -force $build_dir/finish.spef $final_dir/$design.spef
  exit
}

# Each net's pins and the place and master of each instance, so that only the
# wiring of nets that the repair touches is torn up.
proc net_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

set block [ord::get_db_block]
remove_fillers
set kept [net_shapes $block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design
lap "repair_design"
set hold_repair [repair_hold]
lap "hold repair"
if {$fix_setup} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
    -max_iterations 300
  lap "setup repair"
}

# Only new and resized cells may move.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
connect_supplies
lap "legalization"

proc tear_up {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    return 1
  }
  return 0
}

# The net list is walked as a plain list: in this session dict for failed with
# an unknown subcommand "fon" after the repairs.
set torn 0
foreach {name pins} [net_shapes $block] {
  if {![dict exists $kept $name] || [dict get $kept $name] ne $pins} {
    incr torn [tear_up [$block findNet $name]]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
lap "incremental route"

# The router can stop on a pin that it finds no access to (DRT-1231), on a net
# that the repair did not touch. That net's wiring is torn up as well and the
# route is run again.
set_routing_layers -signal $signal_layers -clock $clock_layers
for {set attempt 1} {1} {incr attempt} {
  if {![catch {
    detailed_route \
      -output_drc $reports/eco_drc.rpt \
      -verbose 1
  } message]} break
  if {$attempt == 3 || ![regexp {DRT-1231\] Pin (\S+) does not have} $message -> pin_name]} {
    error $message
  }
  set iterm [$block findITerm $pin_name]
  puts "retry after DRT-1231 on $pin_name"
  incr torn [tear_up [$iterm getNet]]
}
set router_violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
lap "detailed route"

# one filler pair for each Vt, so that every gap gets the implant of its neighbours
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
connect_supplies
check_placement -verbose
write_final

define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
foreach corner $corners {
  read_spef -corner $corner $final_dir/$design.spef
}
lap "extraction"
puts $report "nets rerouted $torn"
puts $report "hold repair done[string map {, :} $hold_repair]"
puts $report "after: [violations]"
puts $report "router violations $router_violations"
puts $report "antenna violations $antennas"
report_corners $report
report_clock_spread $report
close $report
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout cap slew} \
  -format full_clock_expanded > $reports/eco_timing.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {fanout cap slew} \
  -format full_clock_expanded >> $reports/eco_timing.rpt

if {![design_is_routed]} {
  error "eco routing left unrouted nets, $router_violations router violations and $antennas antenna violations"
}
