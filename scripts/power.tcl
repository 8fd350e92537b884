# standard-cell power at TT of the final layout, from one SAIF of the bench
source flow/settings.tcl
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/final/$design.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$build_dir/final/$design.spef"}]
set saif $::env(CHECK_SAIF)
set scope $::env(CHECK_SCOPE)
set run $::env(CHECK_RUN)

foreach file [list $odb $spef $saif] {
  if {![file exists $file]} {
    puts "power $run $file missing fail"
    exit 1
  }
}

read_db $odb
define_corners tt
foreach file $liberty(tt) {
  read_liberty -corner tt $file
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef -corner tt $spef
read_saif -scope $scope $saif

# pins by the source of their activity
tee -variable sources {report_activity_annotation}
set annotated 0
set pins 0
foreach {line source count} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $sources] {
  incr pins $count
  if {$source in {saif vcd}} {
    incr annotated $count
  }
}
puts "annotated $annotated of $pins pins"

# groups: total, sequential, combinational, clock, macro, pad, each as
# internal, switching, leakage and total
set groups [sta::design_power [sta::cmd_scene]]
if {[llength $groups] != 24} {
  puts "power $run design_power gave [llength $groups] numbers, not 24 fail"
  exit 1
}
set total [lindex $groups 3]
set macro [lindex $groups 19]
set pad [lindex $groups 23]
set cells [expr {$total - $macro - $pad}]
puts [format "power %s standard_cells %.3f mW (clock %.3f, sequential %.3f, combinational %.3f) macros %.3f mW" \
  $run [expr {$cells * 1e3}] [expr {[lindex $groups 15] * 1e3}] [expr {[lindex $groups 7] * 1e3}] \
  [expr {[lindex $groups 11] * 1e3}] [expr {$macro * 1e3}]]
