source flow/settings.tcl
source flow/hold.tcl
source flow/clock.tcl

read_db $build_dir/placed.odb
read_timing_views
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# The platform estimates clock wire at 51 ohm/um. The trunk is routed on M6 and
# M7, which have 12, and the leaf nets on M2 and M3 are kept short.
set_wire_rc -clock -layer M6
lap "read"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set arrays [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]

# clock tiles
# The arrays stand in columns along the south edge. Their sinks lie in the
# strip west of the columns, in the pin channel east of each column and in the
# band north of them, and each region is cut into tiles of at most tile_size um
# a side. Every tile gets its own tap, so that no branch below a tap crosses an
# array.
set tile_size 90.0
set core [$block getCoreArea]
set spans {}
set arrays_top 0
foreach inst $arrays {
  set box [$inst getBBox]
  lappend spans [list [$box xMin] [$box xMax]]
  set arrays_top [expr {max($arrays_top, [$box yMax])}]
}
set columns {}
foreach span [lsort -integer -index 0 $spans] {
  if {[llength $columns] && [lindex $span 0] <= [lindex $columns end 1]} {
    lset columns end 1 [expr {max([lindex $columns end 1], [lindex $span 1])}]
  } else {
    lappend columns $span
  }
}
set regions [list [list [$core xMin] [$core yMin] [lindex $columns 0 0] $arrays_top]]
set channel_centres {}
foreach column $columns next [lrange $columns 1 end] {
  set east [expr {$next eq "" ? [$core xMax] : [lindex $next 0]}]
  lappend regions [list [lindex $column 1] [$core yMin] $east $arrays_top]
  lappend channel_centres [expr {([lindex $column 1] + $east) / 2}]
}
lappend regions [list [$core xMin] $arrays_top [$core xMax] [$core yMax]]

set tiles {}
foreach region $regions {
  lassign $region x0 y0 x1 y1
  set across [expr {int(ceil(($x1 - $x0) / ($tile_size * $dbu)))}]
  set up [expr {int(ceil(($y1 - $y0) / ($tile_size * $dbu)))}]
  for {set i 0} {$i < $across} {incr i} {
    for {set j 0} {$j < $up} {incr j} {
      lappend tiles [list \
        [expr {$x0 + ($x1 - $x0) * $i / $across}] [expr {$y0 + ($y1 - $y0) * $j / $up}] \
        [expr {$x0 + ($x1 - $x0) * ($i + 1) / $across}] [expr {$y0 + ($y1 - $y0) * ($j + 1) / $up}]]
    }
  }
}

# sinks by tile
set tile_of {}
set tile_sinks {}
set sink_insts [lmap pin [all_registers -clock clk -clock_pins] {[sta::sta_to_db_pin $pin] getInst}]
foreach inst [concat $sink_insts $arrays] {
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  lassign [instance_centre $inst] x y
  set tile [nearest_tile $tiles $x $y]
  dict set tile_of [$inst getName] $tile
  dict lappend tile_sinks $tile [list $x $y]
}
set taps {}
dict for {tile points} $tile_sinks {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  dict set taps $tile [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
lap "clock tiles"

# clock gates cloned by tile
# Each clock gate is cloned into every tile that holds its sinks, all clones on
# the enable and scan_en of the original, so that gating stays at the top of the
# tree and the branch below each gate stays inside its tile. Deeper gates come
# first, so that a parent sees its children's clones by tile. Each gate stands
# at the centre of its own loads in the tile.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set depth [llength [gate_path [[$inst findITerm CLK] getNet]]]
    lappend gates [list $inst $depth]
  }
}
set clones 0
foreach entry [lsort -integer -decreasing -index 1 $gates] {
  set gate [lindex $entry 0]
  set gated [[$gate findITerm GCLK] getNet]
  set groups {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[dict exists $tile_of [$load getName]]} {
      set tile [dict get $tile_of [$load getName]]
    } else {
      set tile [nearest_tile $tiles {*}[instance_centre $load]]
    }
    dict lappend groups $tile $iterm
  }
  set order [lsort -integer -decreasing -index 1 [lmap {tile iterms} $groups {list $tile [llength $iterms]}]]
  set home [lindex $order 0 0]
  foreach item [lrange $order 1 end] {
    set tile [lindex $item 0]
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_tile$tile]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated getName]_tile$tile]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach iterm [dict get $groups $tile] {
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation {*}[load_centre [dict get $groups $tile]]
    $clone setPlacementStatus PLACED
    dict set tile_of [$clone getName] $tile
    incr clones
  }
  $gate setLocation {*}[load_centre [dict get $groups $home]]
  $gate setPlacementStatus PLACED
  dict set tile_of [$gate getName] $home
}
puts "clock gates: [llength $gates], clones: $clones"
lap "clock gates by tile"

# trunk
# A spine runs north from the clk pin up the nearest pin channel to a hub at
# the centre of the taps, and a branch of repeaters runs from the hub to each
# tap, first along the channel and then across. The tap buffer drives the gates
# of its tile and a buffer for its ungated registers. The trunk nets get double
# width and spacing on M4 to M7.
set trunk_step [expr {120.0 * $dbu}]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set clock_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {[$core yMin]}]
set tap_xs [lmap {tile point} $taps {lindex $point 0}]
set tap_ys [lmap {tile point} $taps {lindex $point 1}]
set hub_y [expr {([tcl::mathfunc::min {*}$tap_ys] + [tcl::mathfunc::max {*}$tap_ys]) / 2}]
set hub_x $pin_x

set trunk_nets {}
set trunk_buffers 0
proc trunk_chain {net from to name} {
  global block trunk_master trunk_step trunk_nets trunk_buffers
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / $trunk_step)))}]
  for {set i 0} {$i <= $stages} {incr i} {
    set along [expr {$length * $i / $stages}]
    set rise [expr {abs($y1 - $y0)}]
    if {$along <= $rise} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? $along - $rise : $rise - $along)}]
      set y $y1
    }
    set buffer [odb::dbInst_create $block $trunk_master ${name}_$i]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net_$i]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend trunk_nets $net
    incr trunk_buffers
  }
  return $net
}

set root_loads [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach iterm $root_loads {
  $iterm disconnect
}
set hub_net [trunk_chain $clock_net [list $pin_x $pin_y] [list $hub_x $hub_y] clk_spine]

# The branches start on a grid of 6 um around the hub, five to a row. With
# every first buffer at the hub, 17 BUFx16f stood within 4 um of each other
# and gave revision 2 its worst static drop.
set hub_pitch [expr {6.0 * $dbu}]
set branch 0
set tap_nets {}
dict for {tile point} $taps {
  set column [expr {$branch % 5 - 2}]
  set row [expr {$branch / 5 - 1}]
  set start [list [expr {$hub_x + $column * $hub_pitch}] [expr {$hub_y + $row * $hub_pitch}]]
  set tap_net [trunk_chain $hub_net $start $point clk_tap$tile]
  dict set tap_nets $tile $tap_net
  incr branch
}

# ungated sinks by tile
# The gates hang on the tap net, and the registers that no gate stops hang on a
# buffer of their own below it. The gate rounds treat that buffer as a gate, so
# the lift that ungated registers need against the gated branches is one chain
# ahead of it, instead of one chain ahead of every leaf, which toggled whether
# or not the slice was idle.
set ungated {}
foreach iterm $root_loads {
  set inst [$iterm getInst]
  if {[dict exists $tile_of [$inst getName]]} {
    set tile [dict get $tile_of [$inst getName]]
  } else {
    set tile [nearest_tile $tiles {*}[instance_centre $inst]]
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $iterm connect [dict get $tap_nets $tile]
  } else {
    dict lappend ungated $tile $iterm
  }
}
set ungated_nets {}
dict for {tile iterms} $ungated {
  set buffer [odb::dbInst_create $block $trunk_master clk_free_$tile]
  $buffer setLocation {*}[load_centre $iterms]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [dict get $tap_nets $tile]
  set net [odb::dbNet_create $block clk_free_net_$tile]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  lappend ungated_nets $net
}
create_ndr -name clock_trunk -width {M4 *2 M5 *2 M6 *2 M7 *2} -spacing {M4 *2 M5 *2 M6 *2 M7 *2}
foreach net $trunk_nets {
  if {[lsearch -exact [dict values $tap_nets] $net] < 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
puts "trunk: [dict size $taps] taps, $trunk_buffers buffers, [dict size $ungated] ungated roots, hub at [expr {$hub_x / $dbu}] [expr {$hub_y / $dbu}] um"
detailed_placement
lap "trunk"

# The tree builder would give the arrays a macro tree of their own, clocked well
# before the registers. Their clock pins are taken off until the register tree
# is built, and then hung on it.
set array_clocks {}
foreach inst $arrays {
  set pin [$inst findITerm clk]
  lappend array_clocks [list $inst [$pin getNet]]
  $pin disconnect
}

# trees below the gates
# Only the listed nets get a tree: every gated net, the ungated buffers' nets
# and the register clock. The trunk stays as built, and each tap buffer drives
# its tile's gates and ungated buffer directly, because a tree on the tap net
# toggles while the slice is idle.
set tree_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set sinks [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  if {$sinks} {
    lappend tree_nets $net
  }
}
lappend tree_nets {*}$ungated_nets
lappend tree_nets [[$block findBTerm reg_clk] getNet]

# Dummy loads are left out: the tree builder finds no LEF master for the
# inverter it picks for them (CTS-0118), although the LEF has it. Leaf
# clusters stay within 30 um, because leaf nets are routed on M2 and M3.
clock_tree_synthesis \
  -clk_nets [lmap net $tree_nets {$net getName}] \
  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 \
  -balance_levels \
  -dont_use_dummy_load \
  -apply_ndr none \
  -repair_clock_nets
lap "clock_tree_synthesis"

# arrays on the register tree
# Each array gets a buffer of its own beside its clock pin, fed from the net that
# feeds the nearest leaf buffer of its unit's tree. A leaf is a net that reaches
# registers before any further clock gate, so the array keeps its unit's gating
# and sits one buffer below the same branch point as those registers.
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set reaches_sink 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        set reaches_sink 1
      }
    }
    if {$reaches_sink} {
      lappend leaves $current
    }
  }
  return $leaves
}

set feeds {}
foreach entry $array_clocks {
  lassign $entry inst gated_net
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set nearest ""
  set best 0
  foreach leaf [leaf_nets $gated_net] {
    set driver [driver_of $leaf]
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $driver
      set best $distance
    }
  }
  lappend feeds [list $inst $nearest $pin_x $pin_y $best $gated_net]
}

set array_buffers {}
foreach entry $feeds {
  lassign $entry inst nearest pin_x pin_y distance gated_net
  if {$nearest eq ""} {
    set leaf_buffer [[driver_of $gated_net] getInst]
    set feed $gated_net
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  } elseif {[string match BUF* [[[$nearest getInst] getMaster] getName]]} {
    set leaf_buffer [$nearest getInst]
    set feed [[$leaf_buffer findITerm A] getNet]
    set master [$leaf_buffer getMaster]
  } else {
    set leaf_buffer [$nearest getInst]
    set feed [$nearest getNet]
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  }
  set name [string map {.u_macro {}} [$inst getName]]
  set buffer [odb::dbInst_create $block $master clkbuf_array_$name]
  $buffer setLocation [expr {$pin_x - [$master getWidth]}] $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set array_net [odb::dbNet_create $block clk_array_$name]
  $array_net setSigType CLOCK
  [$buffer findITerm Y] connect $array_net
  [$inst findITerm clk] connect $array_net
  lappend array_buffers [list [$inst getName] [$feed getName] [$leaf_buffer getName] [expr {$distance / $dbu}]]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::find_timing
report_clock_spread stdout
lap "array clock buffers"

# Chains are of BUFx2, which costs a quarter of the power of a BUFx12 for the
# same delay, and scales over the corners as the tree's buffers do. Run F's
# chains of BUFx12 took 3.3 mW while idle and 9.6 mW under the workload.
set balance_master [[ord::get_db] findMaster $chain_master_name]
set balance_log {}
# taps balanced
# Each tap's latest sink is lifted to the latest of all by a chain ahead of its
# tap buffer, so that the rounds below are left with the spread inside a tile.
set tap_buffers 0
foreach round {1 2} {
  detailed_placement
  estimate_parasitics -placement
  sta::find_timing
  set tap_latest {}
  foreach pin [concat [all_registers -clock clk -clock_pins] [lmap inst $arrays {lindex [get_pins [$inst getName]/clk] 0}]] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set tile [dict get $tile_of [$inst getName]]
    set arrival [sink_arrival $pin]
    if {![dict exists $tap_latest $tile] || [dict get $tap_latest $tile] < $arrival} {
      dict set tap_latest $tile $arrival
    }
  }
  set latest [tcl::mathfunc::max {*}[dict values $tap_latest]]
  set earliest [tcl::mathfunc::min {*}[dict values $tap_latest]]
  dict for {tile arrival} $tap_latest {
    set stages [expr {int(($latest - $arrival) / 24e-12)}]
    if {$stages < 1} continue
    set tap_buffer [[driver_of [dict get $tap_nets $tile]] getInst]
    lassign [$tap_buffer getLocation] x y
    set input [$tap_buffer findITerm A]
    set net [$input getNet]
    $input disconnect
    for {set i 0} {$i < $stages} {incr i} {
      set buffer [odb::dbInst_create $block $balance_master clktap_$tap_buffers]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block clktap_net_$tap_buffers]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      incr tap_buffers
    }
    $input connect $net
  }
  lappend balance_log [format "clk      by tap   %4d taps, %4.0f to %4.0f ps at ss, %5d buffers" \
    [dict size $tap_latest] [expr {$earliest * 1e12}] [expr {$latest * 1e12}] $tap_buffers]
  puts [lindex $balance_log end]
}
lap "balance taps"

# balance the gated branches
# The tree builder leaves the branches below different clock gates up to 320 ps
# apart at SS, and the leaves below one gate apart as well. A group of sinks
# that arrives early gets a chain of buffers ahead of its own clock gate, or
# ahead of its leaf buffer where its gate also drives further gates or an array.
# Two rounds by gate lift each gate's latest sink to the clock's latest sink,
# and two rounds by leaf buffer lift each leaf's mean to the same target. The
# chains below a unit gate stop with it when the unit is idle.

# One BUFx2 driving the next adds 19 to 23 ps at SS. Every round but the last
# counts 24 and rounds down, so that no sink overshoots. The target stays the
# one the gate rounds found, because a target taken afresh follows the last
# round's overshoot upwards. Each round measures a legal placement, since
# spreading a chain over the rows lengthens its wires.
set balance_buffers 0
foreach {clock clock_arrays} [list clk $arrays reg_clk {}] {
  foreach {level stage_delay rounding} {gate 24e-12 0.0 gate 24e-12 0.0 leaf 24e-12 0.0 leaf 20e-12 0.5} {
    detailed_placement
    estimate_parasitics -placement
    set groups [sink_groups $clock $clock_arrays $level]
    set reference {}
    dict for {point arrivals} $groups {
      if {$level eq "gate"} {
        dict set reference $point [tcl::mathfunc::max {*}$arrivals]
      } else {
        dict set reference $point [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      }
    }
    if {$level eq "gate"} {
      set latest [tcl::mathfunc::max {*}[dict values $reference]]
    }
    dict for {point mean} $reference {
      set stages [expr {int(($latest - $mean) / $stage_delay + $rounding)}]
      if {$stages < 1} continue
      lassign [[$point getInst] getLocation] x y
      set net [$point getNet]
      $point disconnect
      for {set i 0} {$i < $stages} {incr i} {
        set buffer [odb::dbInst_create $block $balance_master clkbal_$balance_buffers]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block clkbal_net_$balance_buffers]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        incr balance_buffers
      }
      $point connect $net
    }
    lappend balance_log [format "%-8s by %-5s %4d groups, latest %4.0f ps at ss, %5d buffers" \
      $clock $level [dict size $reference] [expr {$latest * 1e12}] $balance_buffers]
    puts [lindex $balance_log end]
    lap "balance $clock by $level"
  }
}
detailed_placement
connect_supplies

# scan chains by leaf
# Revision 2 was stitched before placement in the order that revision 1 takes
# here, which it keeps, because the frozen logic check compares every scan
# input with revision 1's.
set reports $build_dir/reports
file mkdir $reports
if {$revision == 1} {
  set chain_report [open $reports/scan_chains_cts.txt w]
  set chain_listing [open $reports/scan_chains.list w]
  reorder_chains 25 $chain_report $chain_listing
  close $chain_listing
  close $chain_report
  detailed_placement
  connect_supplies
  lap "scan chains by leaf"
}

# scan_en delayed at its root
# In shift, scan_en counts from the clock's mean arrival and must reach every
# SE pin after that pin's own clock, plus its hold time, while setup has most of
# a 10 ns period. A chain of hold buffers beside the port delays the whole
# distribution at once, in place of padding at each SE pin. Four stages give
# about 120 ps at FF and 240 ps at SS. scan_en is held at 0 in func.
set scan_en_stages 4
set scan_en_net [[$block findBTerm scan_en] getNet]
set scan_en_loads [lmap iterm [$scan_en_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set y [expr {[$core yMax] - 2 * $dbu}]
set net $scan_en_net
set hold_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
foreach iterm $scan_en_loads {
  $iterm disconnect
}
for {set i 0} {$i < $scan_en_stages} {incr i} {
  set buffer [odb::dbInst_create $block $hold_master scan_en_delay_$i]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block scan_en_delay_net_$i]
  [$buffer findITerm Y] connect $net
}
foreach iterm $scan_en_loads {
  $iterm connect $net
}
detailed_placement
connect_supplies
lap "scan_en root delay"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup > $reports/cts_skew_built.rpt
report_clock_skew -hold >> $reports/cts_skew_built.rpt
report_clock_spread stdout
report_clock_extremes stdout

# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $func_sdc
lap "constraints after the tree"

# repair at both corners
# Slew on the gates' enable nets adds to the gates' setup time, so the electrical
# repair runs first.
estimate_parasitics -placement
# scan_en is held by case analysis, which hides its nets from repair_design,
# and the gate clones have spread its branches over the tiles. The case is
# lifted for the electrical repair, as at placement.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
lap "electrical repair"
estimate_parasitics -placement
report_corners stdout
foreach corner $corners {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
}
# A setup move takes about 1 s once the tree is built, and each failing
# endpoint gets its turn, up to 400 moves in all.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
  -max_iterations 400
lap "setup repair"
pad_shift_hold 5 cts
detailed_placement
estimate_parasitics -placement
lap "shift hold"
# Hold on the array inputs lost about 30 ps from these estimates to the global
# routes of run F, where the repair is slow, so the margin here covers it.
repair_timing -hold -hold_margin 30
lap "hold repair"
detailed_placement
check_placement -verbose
connect_supplies
lap "legalization"

estimate_parasitics -placement
write_db $build_dir/cts.odb

# tree and timing
set report [open $reports/cts.rpt w]
puts $report "branch balancing"
foreach line $balance_log {
  puts $report "  $line"
}
puts $report "array clock buffers"
foreach entry $array_buffers {
  puts $report [format "  %-40s from %-36s beside %-28s %6.1f um" {*}$entry]
}
report_corners $report
report_clock_spread $report
close $report
foreach corner $corners {
  report_clock_skew -setup -scenes $corner >> $reports/cts.rpt
  report_clock_skew -hold -scenes $corner >> $reports/cts.rpt
  report_clock_latency -scenes $corner >> $reports/cts.rpt
}
report_cts -out_file $reports/cts_tree.rpt
report_design_area >> $reports/cts.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout cap slew} \
  -format full_clock_expanded > $reports/cts_timing.rpt
foreach corner $corners {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {fanout cap slew} \
    -format full_clock_expanded >> $reports/cts_timing.rpt
}
lap "reports"
