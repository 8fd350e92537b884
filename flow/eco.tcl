source flow/settings.tcl
source flow/hold.tcl
source flow/clock.tcl

# The sign-off bounds clock-pin slew at TT. On run U's extracted layout the
# typical slew of a clock pin ran from 0.69 to 0.96 of its slew at SS, so no
# bound at SS stands for it, and these sessions load TT as a third corner.
lappend corners tt

set final_dir $build_dir/final
set reports $build_dir/reports
file mkdir $reports $final_dir

# Each pass is a session of its own and starts from the layout of the pass
# before, kept or not. The first pass starts from the finished database, so
# that a second run of the stage does not patch its own patch. Each later pass
# repairs what is left on the extraction of the pass before, whose new nets
# were only estimated.
set pass $::env(ECO_PASS)
set passes_dir $build_dir/eco
if {$pass == 1} {
  set start_db $build_dir/finish.odb
  set start_spef $build_dir/finish.spef
} else {
  set start_db $passes_dir/pass_[expr {$pass - 1}]/$design.odb
  set start_spef $passes_dir/pass_[expr {$pass - 1}]/$design.spef
}
read_db $start_db
read_timing_views
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $start_spef
}
array set scene_keys {-scenes tt}
set tt_scene [sta::parse_scenes_or_all scene_keys]
lap "read"

proc violations {} {
  global corners
  set found {}
  foreach corner $corners {
    lappend found setup_$corner [format %.1f [sta::worst_slack -scene $corner -max]]
    lappend found hold_$corner [format %.1f [sta::worst_slack -scene $corner -min]]
  }
  tee -variable checks -quiet {report_check_types -max_slew -violators}
  lappend found slew [regexp -all {VIOLATED} $checks]
  tee -variable checks -quiet {report_check_types -max_capacitance -violators}
  lappend found capacitance [regexp -all {VIOLATED} $checks]
  lappend found {*}[clock_figures]
  return $found
}

proc write_views {directory spef} {
  global design
  write_db $directory/$design.odb
  write_def $directory/$design.def
  write_verilog -remove_cells {FILLER* TAPCELL*} $directory/$design.v
  if {$spef ne ""} {
    file copy -force $spef $directory/$design.spef
  }
}

# minimum-area patches of the detailed route
proc patch_count {block} {
  set count 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_RECT} {
        incr count
      }
    }
  }
  return $count
}

# balancing chains that the routes made late
# The tree stage sizes each chain of BUFx2 on placement estimates. The
# register port's gates stand at the north edge, 80 to 100 um from their tap
# buffer, and on the routes of run J their sinks came up to 66 ps after the
# mean. In revision 2 one flop 60 um from its leaf buffer came 52 ps after the
# mean, below a chain ahead of that leaf. A chain whose latest sink is more
# than a stage after the mean loses one buffer for each further stage, as long
# as its earliest sink stays after the earliest of all.
set chain_stage 20e-12

proc chain_head {inst} {
  if {![string match clkbal_* [$inst getName]]} {
    return 0
  }
  set input_net [[$inst findITerm A] getNet]
  set loads 0
  set driver ""
  foreach iterm [$input_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  return [expr {$driver eq "" || $loads != 1 || ![string match clkbal_* [$driver getName]]}]
}

proc late_chains {stage} {
  sta::find_timing
  set arrivals [lmap pin [all_registers -clock clk -clock_pins] {sink_arrival $pin}]
  set limit [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $stage}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set cuts {}
  foreach head [[ord::get_db_block] getInsts] {
    if {![chain_head $head]} continue
    set chain [list $head]
    while {1} {
      set loads [lmap load [[[output_pin [lindex $chain end]] getNet] getITerms] {
        expr {[$load isInputSignal] ? [$load getInst] : [continue]}
      }]
      if {[llength $loads] != 1 || ![string match clkbal_* [[lindex $loads 0] getName]]} break
      lappend chain [lindex $loads 0]
    }
    set pins [sinks_below [lindex $chain end]]
    if {![llength $pins]} continue
    set below [lmap pin $pins {sink_arrival $pin}]
    set latest [tcl::mathfunc::max {*}$below]
    set room [expr {int(([tcl::mathfunc::min {*}$below] - $earliest) / $stage)}]
    set cut [expr {min(int(($latest - $limit) / $stage + 0.5), [llength $chain], $room)}]
    if {$cut > 0} {
      lappend cuts [list $chain $cut]
    }
  }
  return $cuts
}

# The first buffers of the chain go, and what the last of them drove takes the
# chain's input net.
proc trim_chain {chain cut} {
  set input_net [[[lindex $chain 0] findITerm A] getNet]
  set last_net [[output_pin [lindex $chain [expr {$cut - 1}]]] getNet]
  set inputs [lmap iterm [$last_net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  foreach input $inputs {
    $input disconnect
  }
  set nets {}
  foreach buffer [lrange $chain 0 [expr {$cut - 1}]] {
    lappend nets [[output_pin $buffer] getNet]
    odb::dbInst_destroy $buffer
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  foreach input $inputs {
    $input connect $input_net
  }
}

# rising arrival at a clock pin in one corner
proc corner_arrival {pin corner} {
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  set arrival 0
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $corner} {
      set arrival [expr {max($arrival, [$path arrival])}]
    }
  }
  $paths finish
  return [expr {$arrival * 1e12}]
}

proc main_clock_sinks {} {
  set sinks [all_registers -clock clk -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend sinks [lindex [get_pins [$inst getName]/clk] 0]
    }
  }
  return $sinks
}

# clock-pin slew at TT and spread at SS
# The spread is read without the 5% late derate, which scales every arrival
# of the tree alike, since the skew target counts nominal arrivals.
set clock_slew_limit 60.0
set skew_limit 80.0

proc clock_pin_slew {pin} {
  global tt_scene
  set slew 0.0
  foreach rise_fall {rise fall} {
    set text [[lindex [$pin vertices] 0] slew_scenes_string $rise_fall $tt_scene max 0 4]
    if {![string is double -strict $text]} {
      error "no slew at [get_full_name $pin]: $text"
    }
    set slew [expr {max($slew, $text)}]
  }
  return $slew
}

proc clock_figures {} {
  global clock_slew_limit
  sta::find_timing
  set over 0
  set arrivals {}
  foreach pin [main_clock_sinks] {
    if {[clock_pin_slew $pin] > $clock_slew_limit} {
      incr over
    }
    lappend arrivals [corner_arrival $pin ss]
  }
  set spread [expr {([tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]) / 1.05}]
  return [list clock_slew $over spread_ss [format %.1f $spread]]
}

# worst hold slack through a pin in each corner
proc hold_by_corner {pin} {
  global corners
  set slacks {}
  foreach corner $corners {
    set slack 1e9
    foreach path [find_timing_paths -path_delay min -through $pin -scenes $corner] {
      set slack [get_property $path slack]
    }
    dict set slacks $corner $slack
  }
  return $slacks
}

proc setup_slack_of_inputs {cell} {
  set slack 1e9
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] eq "CLK"} continue
    set setup [get_property $pin slack_max]
    if {[string is double -strict $setup]} {
      set slack [expr {min($slack, $setup)}]
    }
  }
  return $slack
}

# Registers that launch failing paths take their clock from higher up the
# buffers above their leaf, as far as the setup paths into them and the hold
# paths out of them allow. In run K's revision 2 the worst path started at a
# register clocked 100 ps after its capture register, below eight chain
# buffers, with 630 ps of setup slack at its input and 74 ps of hold at its
# output. Hold is held corner by corner, since a step up the tree is about
# twice as long at SS as at FF. In run O's revision 2 the launch register of
# the worst path had 32 ps of hold at FF, against a step of 25 ps at SS and
# 13 ps at FF, and did not move. No register comes more than 70 ps before the
# latest clock pin, which leaves 10 ps of the skew target to routing. A leaf
# buffer left without a load is removed.
set skew_margin 10.0
set skew_budget 70.0

# Each skew step visits at most the worst skew_reach registers of a pass,
# ordered by slack, and leaves the rest to the next pass. Each visit finds the
# timing again: in run S's revision 1 (14 ns of failing setup) the two steps
# and repair_design took 3406 s of the first pass.
set skew_reach 150

proc worst_first {pairs} {
  global skew_reach
  set sorted [lsort -real -increasing -stride 2 -index 1 $pairs]
  return [lrange $sorted 0 [expr {2 * $skew_reach - 1}]]
}

proc skew_taps {} {
  global skew_margin skew_budget corners
  sta::find_timing
  set floor [expr {[tcl::mathfunc::max {*}[lmap pin [main_clock_sinks] {corner_arrival $pin ss}]] - $skew_budget}]
  set failing {}
  foreach output [all_registers -clock clk -output_pins] {
    set launch [get_property $output slack_max]
    if {![string is double -strict $launch] || $launch >= 0} continue
    lappend failing [get_full_name $output] $launch
  }
  set taps {}
  foreach {output_name launch} [worst_first $failing] {
    set output [get_pins $output_name]
    set cell [get_cells -of_objects $output]
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set hold [hold_by_corner $output]
    set capture [expr {[setup_slack_of_inputs $cell] - $skew_margin}]

    set clock_iterm [$inst findITerm CLK]
    set clock_pin [get_pins [$inst getName]/CLK]
    foreach corner $corners {
      set arrival($corner) [corner_arrival $clock_pin $corner]
    }
    set driver [[output_pin [$clock_iterm getNet]] getInst]
    set tap ""
    while {[string match BUF* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
      set upper [output_pin $net]
      if {$upper eq ""} break
      set upper_pin [get_pins [[$upper getInst] getName]/[[$upper getMTerm] getName]]
      set upper [$upper getInst]
      set fits 1
      foreach corner $corners {
        set upper_arrival($corner) [corner_arrival $upper_pin $corner]
        set shift($corner) [expr {$arrival($corner) - $upper_arrival($corner)}]
        if {[dict get $hold $corner] - $shift($corner) < $skew_margin} {
          set fits 0
        }
      }
      if {$upper_arrival(ss) < $floor || $shift(ss) > $capture || !$fits} break
      set tap $net
      if {$shift(ss) >= 2.0 - $launch} break
      set driver $upper
    }
    if {$tap ne ""} {
      lappend taps $clock_iterm $tap
    }
  }
  return $taps
}

proc latest_sink {} {
  set latest_pin ""
  set latest 0
  foreach pin [main_clock_sinks] {
    set arrival [corner_arrival $pin ss]
    if {$latest_pin eq "" || $arrival > $latest} {
      set latest_pin $pin
      set latest $arrival
    }
  }
  return [list $latest_pin $latest]
}

# A tap loads the buffer that drives its net, which slows the net's pins and
# every sink below them. In run S a balancing BUFx2 took 14 moved clock pins,
# whose slew came to 63.6 ps at TT, and the spread of revision 2 grew from 68
# to 93 ps over two passes. The last tap onto a net is undone while the net
# has a pin within 5 ps of the slew limit, or while the net lies above the
# latest sink and that sink is later than before the taps.
set tap_slew_margin 5.0

proc tapped_net_over {net} {
  global clock_slew_limit tap_slew_margin
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[clock_pin_slew $pin] > $clock_slew_limit - $tap_slew_margin} {
      return 1
    }
  }
  return 0
}

proc hold_back_taps {moves latest} {
  set block [ord::get_db_block]
  set undone 0
  while {[llength $moves]} {
    estimate_changed_nets
    sta::find_timing
    set tapped {}
    foreach move $moves {
      dict set tapped [[lindex $move 1] getName] 1
    }
    set culprits {}
    foreach name [dict keys $tapped] {
      if {[tapped_net_over [$block findNet $name]]} {
        dict set culprits $name 1
      }
    }
    lassign [latest_sink] pin arrival
    if {$arrival > $latest + 1.0} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      while {$net ne "NULL"} {
        if {[dict exists $tapped [$net getName]]} {
          dict set culprits [$net getName] 1
          break
        }
        set driver [output_pin $net]
        if {$driver eq "" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} break
        set inst [$driver getInst]
        set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
      }
    }
    if {![dict size $culprits]} break
    foreach name [dict keys $culprits] {
      for {set index [expr {[llength $moves] - 1}]} {$index >= 0} {incr index -1} {
        lassign [lindex $moves $index] iterm tap leaf
        if {[$tap getName] eq $name} {
          $iterm disconnect
          $iterm connect $leaf
          set moves [lreplace $moves $index $index]
          incr undone
          break
        }
      }
    }
    sta::arrivals_invalid
  }
  return [list $moves $undone]
}

# clock leaves split
# In run U the tree stage left a leaf of eight registers 52 um wide behind one
# BUFx16f, and its three far clock pins came to 67 to 69 ps at TT. The pins of
# a leaf that are over the slew limit, less a margin, move to a copy of the
# leaf buffer placed at their centre on the same input net, so that they keep
# the leaf's depth. Every other pin of the leaf nearer to that centre than to
# the buffer goes with them.
set leaf_slew_margin 5.0

proc split_slow_clock_leaves {} {
  global clock_slew_limit leaf_slew_margin
  set block [ord::get_db_block]
  sta::find_timing
  set slow {}
  foreach pin [main_clock_sinks] {
    if {[clock_pin_slew $pin] <= $clock_slew_limit - $leaf_slew_margin} continue
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend slow [[$iterm getNet] getName] $iterm
  }
  set added 0
  set serial 0
  dict for {net_name iterms} $slow {
    set net [$block findNet $net_name]
    set driver [output_pin $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set leaf [$driver getInst]
    lassign [load_centre $iterms] centre_x centre_y
    lassign [$leaf getLocation] leaf_x leaf_y
    set moved {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [load_centre [list $iterm]] x y
      if {abs($x - $centre_x) + abs($y - $centre_y) < abs($x - $leaf_x) + abs($y - $leaf_y)} {
        lappend moved $iterm
      }
    }
    foreach iterm $iterms {
      if {$iterm ni $moved} {
        lappend moved $iterm
      }
    }
    while {[$block findInst clkleaf_[incr serial]] ne "NULL"} {}
    set name clkleaf_$serial
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    $buffer setLocation $centre_x $centre_y
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [output_pin $buffer] connect $new_net
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $new_net
    }
    remove_unloaded_buffers $net
    incr added
  }
  return $added
}

# A buffer whose output drives nothing goes, and so on up the tree.
proc remove_unloaded_buffers {net} {
  while {$net ne "NULL" && ![llength [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]]} {
    set driver [output_pin $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Registers that capture failing paths take their clock later, through
# buffers of their own beside them, as far as the hold paths into them and the
# setup paths out of them allow. In run O's revision 2 the worst path (-48.8 ps
# at SS) ended at a fill staging register clocked 39 ps before the latest
# clock pin, with 127 ps of hold at its input and 738 ps of setup at its
# output. No register comes more than 70 ps after the earliest clock pin.
set delay_master BUFx2_ASAP7_75t_L
set delay_stages 3

proc skew_delays {} {
  global skew_margin skew_budget delay_master delay_stages
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $delay_master]
  sta::find_timing
  set ceiling [expr {[tcl::mathfunc::min {*}[lmap pin [main_clock_sinks] {corner_arrival $pin ss}]] + $skew_budget}]
  set failing {}
  foreach clock_pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $clock_pin]
    set capture [setup_slack_of_inputs $cell]
    if {$capture >= 0} continue
    lappend failing [get_full_name $cell] $capture
  }
  set added 0
  set serial 0
  foreach {cell_name capture} [worst_first $failing] {
    set cell [get_cells $cell_name]
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set hold 1e9
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] eq "CLK"} continue
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack]} {
        set hold [expr {min($hold, $slack)}]
      }
    }
    set launch 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack]} {
        set launch [expr {min($launch, $slack)}]
      }
    }
    set clock_pin [get_pins $cell_name/CLK]
    set start [corner_arrival $clock_pin ss]
    set room [expr {min($ceiling - $start, $hold - $skew_margin, $launch - $skew_margin)}]
    set clock_iterm [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    for {set stage 0} {$stage < $delay_stages} {incr stage} {
      set leaf_net [$clock_iterm getNet]

      # names left by earlier passes are skipped
      while {[$block findInst clkskew_[incr serial]] ne "NULL"} {}
      set name clkskew_$serial
      incr added
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $leaf_net
      [output_pin $buffer] connect $net
      $clock_iterm disconnect
      $clock_iterm connect $net
      estimate_changed_nets
      sta::find_timing
      set delay [expr {[corner_arrival $clock_pin ss] - $start}]
      # A removed buffer left the worst slack at -739.6 ps, on no path,
      # until the arrivals were found again.
      if {$delay > $room} {
        $clock_iterm disconnect
        $clock_iterm connect $leaf_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr added -1
        incr serial -1
        sta::arrivals_invalid
        break
      }
      if {$delay >= 2.0 - $capture} break
    }
  }
  return $added
}

# An ECO mends what routing left: hold, slew and capacitance, and setup. After
# the first routes the worst setup paths were weak placement buffers driving
# routed wires of 20 to 60 fF (run C), which repair reaches, so setup repair
# runs at any miss, bounded to 300 moves.
set eco_setup_reach -1e9
set block [ord::get_db_block]
set before [violations]
set patches_before [patch_count $block]
if {$pass == 1} {
  set report [open $reports/eco.rpt w]
  puts $report "before: $before"
  report_corners $report
  report_clock_spread $report
  set late [late_chains $chain_stage]
} else {
  set report [open $reports/eco.rpt a]
  puts $report "pass $pass before: $before"
  set late {}
}
flush $report
set to_fix [expr {[dict get $before slew] + [dict get $before capacitance] + [dict get $before clock_slew] > 0}]
if {[llength $late]} {
  set to_fix 1
}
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

# The first pass writes the finished database as the final views, so that
# they stand should every pass fail or be worse. A run with ECO_SKIP set stops
# there and leaves them to the sign-off.
if {$pass == 1} {
  file delete -force $passes_dir
  file mkdir $passes_dir
  write_views $final_dir $build_dir/finish.spef
  set kept [open $passes_dir/kept.tcl w]
  puts $kept [list set start_figures $before]
  puts $kept [list set kept_pass 0]
  puts $kept [list set kept_figures $before]
  close $kept
}
if {[info exists ::env(ECO_SKIP)]} {
  puts $report "repair not run (ECO_SKIP), final views written unpatched"
  set to_fix 0
} elseif {!$to_fix} {
  puts $report "pass $pass: nothing within the ECO's reach"
}
if {!$to_fix} {
  close $report
  exit
}

# Changed nets get Steiner estimates on the platform's layer RC, while every
# other net keeps its extracted parasitics. Without a source the resizer fell
# back to wire-load models (EST-0027) and sized for no wire at all: in run J's
# revision 2 a BUFx3 was left driving 64 fF, and setup went from -105 to -171 ps.
proc estimate_changed_nets {} {
  est::set_parasitics_src placement
}

# The router took about twice the Steiner length for long nets that the ECO
# added (run K, revision 2: net42044, 152 um apart, routed over 324 um), and
# their far ends came out over the slew limit. repair_design therefore
# estimates new wire at twice the platform's signal RC, given here in kohm/um
# and fF/um.
set detour 2.0
set scene [sta::cmd_scene]
set wire_r [expr {[est::wire_signal_resistance $scene] * 1e-9}]
set wire_c [expr {[est::wire_signal_capacitance $scene] * 1e9}]

proc with_detour {script} {
  global detour wire_r wire_c
  set_wire_rc -signal -resistance [expr {$detour * $wire_r}] -capacitance [expr {$detour * $wire_c}]
  set failed [catch {uplevel 1 $script} message]
  set_wire_rc -signal -resistance $wire_r -capacitance $wire_c
  if {$failed} {
    error $message
  }
}

proc with_slvt {script} {
  global dont_use_cells
  unset_dont_use *_ASAP7_75t_SL
  set_dont_use [lsearch -all -inline -not $dont_use_cells *_SL]
  set failed [catch {uplevel 1 $script} message]
  set_dont_use $dont_use_cells
  if {$failed} {
    error $message
  }
}

proc tear_up {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    return 1
  }
  return 0
}

proc unwired_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

# repair_design buffers a net on its own estimate only. A net that keeps its
# extracted parasitics is left as it is however far its far end is over the
# slew limit: in run R's revision 2, place15461/A stayed at 362.7 ps behind
# 56.7 fF of routed wire from the second pass to the fifth, and repair_design,
# run again on that layout, counted five nets repaired and changed none. Each
# load pin still over the limit after repair_design is moved to a buffer placed
# halfway between it and its driver.
set slew_master BUFx4f_ASAP7_75t_R

proc slew_violators {} {
  tee -variable checks -quiet {report_check_types -max_slew -violators -verbose}
  set pins {}
  foreach {line name} [regexp -all -inline -line {^Pin (\S+) [\^v] \(corner} $checks] {
    lappend pins $name
  }
  if {[regexp -all {VIOLATED} $checks] != [llength $pins]} {
    error "slew violators: [regexp -all {VIOLATED} $checks] violations, [llength $pins] pins read"
  }
  return [lsort -unique $pins]
}

proc split_slow_loads {} {
  global slew_master
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $slew_master]
  set serial 0
  set added 0
  foreach pin_name [slew_violators] {
    set iterm [$block findITerm [string map {\\ {}} $pin_name]]
    if {$iterm eq "NULL"} {
      error "slew violator $pin_name is not in the database"
    }
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || [$net getSigType] eq "CLOCK"} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} continue
    lassign [$driver getLocation] driver_x driver_y
    lassign [[$iterm getInst] getLocation] load_x load_y
    while {[$block findInst eco_slew_[incr serial]] ne "NULL"} {}
    set name eco_slew_$serial
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [output_pin $buffer] connect $new_net
    $iterm disconnect
    $iterm connect $new_net
    incr added
  }
  return $added
}

# One pass repairs on the parasitics at hand, legalizes and routes what it
# changed, and extracts the layout again.
proc repair_pass {pass fix_setup} {
  global block report reports late setup_margin signal_layers clock_layers \
    build_dir corners platform_dir patches_before design passes_dir

  # place and master of every cell before the repairs
  remove_fillers
  foreach inst [$block getInsts] {
    set kept([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  lap "pass $pass, cells recorded"

  global_route -start_incremental
  if {$pass == 1} {
    set trimmed 0
    foreach entry $late {
      trim_chain {*}$entry
      incr trimmed [lindex $entry 1]
    }
    puts $report "balancing chains trimmed [llength $late], buffers removed $trimmed"
    flush $report
    lap "chains trimmed"
  }
  estimate_changed_nets
  sta::find_timing
  set latest [lindex [latest_sink] 1]
  set moves {}
  foreach {iterm net} [skew_taps] {
    lappend moves [list $iterm $net [$iterm getNet]]
    $iterm disconnect
    $iterm connect $net
  }
  lassign [hold_back_taps $moves $latest] moves undone
  foreach leaf_name [lsort -unique [lmap move $moves {[lindex $move 2] getName}]] {
    set leaf_net [$block findNet $leaf_name]
    if {$leaf_net ne "NULL"} {
      remove_unloaded_buffers $leaf_net
    }
  }
  sta::arrivals_invalid
  puts $report "pass $pass: registers clocked earlier for setup [llength $moves], taps undone $undone"
  lap "pass $pass, earlier launch"
  estimate_changed_nets
  set delays [skew_delays]
  puts $report "pass $pass: clock buffers added for later capture $delays"
  flush $report
  lap "pass $pass, later capture"
  estimate_changed_nets
  puts $report "pass $pass: clock leaves split for slew [split_slow_clock_leaves]"
  flush $report

  # scan_en nets are repaired with the case lifted, since it hides them.
  # The 5% slew margin covers the step from these estimates to extraction, which
  # left one pin 1 ps over the limit in run H.
  estimate_changed_nets
  unset_case_analysis [get_ports scan_en]
  with_detour {
    repair_design -slew_margin 5 -cap_margin 5
  }
  set_case_analysis 0 [get_ports scan_en]
  lap "pass $pass, repair_design"
  estimate_changed_nets
  puts $report "pass $pass: load pins moved behind slew buffers [split_slow_loads]"
  flush $report
  estimate_changed_nets
  set hold_repair [repair_hold]
  lap "pass $pass, hold repair"

  # SLVT cells are allowed here only, on paths that still fail once routed.
  # Buffer removal merges the global routes of two nets, which stopped the
  # repair on a routed net with GRT-0703. Later passes run without buffering
  # and cloning, whose new wire they could only estimate.
  if {$fix_setup} {
    estimate_changed_nets
    set moves [expr {$pass == 1 ? {} : {-skip_buffering -skip_gate_cloning}}]
    lappend moves -skip_buffer_removal
    with_slvt {
      repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 300 {*}$moves
    }
    lap "pass $pass, setup repair"
  }

  # Only new and resized cells may move, and new cells keep a site clear on
  # either side. In run H's revision 2 a new cell set against a routed flop
  # left its SE pin with no access point (DRT-1231), which no reroute mends.
  # With resized cells padded as well, revision 2 could not be legalized in
  # run N (DPL-0036).
  set held {}
  set padded_names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![info exists kept($name)]} {
      dict set padded_names $name 1
    } elseif {[lindex $kept($name) 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set padded_cells {}
  foreach cell [get_cells *] {
    if {[dict exists $padded_names [[sta::sta_to_db_inst $cell] getName]]} {
      lappend padded_cells $cell
    }
  }
  if {[llength $padded_cells]} {
    set_placement_padding -instances $padded_cells -left 1 -right 1
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  connect_supplies
  lap "pass $pass, legalization"

  # cells the repair added, resized or moved
  set changed {}
  set added 0
  set resized 0
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![info exists kept($name)]} {
      incr added
    } elseif {[lindex $kept($name) 0] ne [lindex $now 0]} {
      incr resized
    } elseif {$kept($name) ne $now} {
      incr moved
    } else {
      continue
    }
    lappend changed $inst
  }
  set removed [expr {[array size kept] - ([llength [$block getInsts]] - $added)}]
  set unwired_before [unwired_nets $block]

  # The incremental global router is told of every connection, move and master
  # swap by the database, and -end_incremental destroys the wiring of each such
  # net before it routes it again. Pin swaps and removed buffers leave no trace
  # on the cells, so only the router sees those. The nets of changed cells are
  # checked afterwards, and any that still has wiring is torn up here.
  global_route -end_incremental -congestion_report_file $reports/eco_congestion_$pass.rpt
  lap "pass $pass, incremental global route"

  set left_wired 0
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        incr left_wired [tear_up $net]
      }
    }
  }
  set torn [expr {[unwired_nets $block] - $unwired_before}]
  puts $report "pass $pass: cells added $added, resized $resized, moved $moved, removed $removed"
  puts $report "pass $pass: nets torn up $torn, of which after the global route $left_wired"
  puts $report "pass $pass: hold repair done[string map {, :} $hold_repair]"
  flush $report

  # The router can stop on a pin that it finds no access to (DRT-1231), on a net
  # that the repair did not touch. The error it raises names no pin, so the pins
  # are read from its log. Their nets' wiring is torn up as well and the route is
  # run again.
  set_routing_layers -signal $signal_layers -clock $clock_layers
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {
      tee -variable route_log [list detailed_route -output_drc $reports/eco_drc_$pass.rpt -verbose 1]
    } message]} break
    set blocked [lsort -unique [regexp -all -inline {DRT-1231\] Pin \S+ does not have} $route_log]]
    if {$attempt == 3 || ![llength $blocked]} {
      error $message
    }
    foreach line $blocked {
      set pin_name [lindex [split $line] 2]
      set iterm [$block findITerm $pin_name]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ {}} $pin_name]]
      }
      if {$iterm eq "NULL"} {
        error "DRT-1231 on $pin_name, which is not in the database"
      }
      puts $report "pass $pass: detailed route attempt $attempt stopped at DRT-1231 on $pin_name"
      tear_up [$iterm getNet]
    }
    flush $report
    lap "pass $pass, detailed route, attempt $attempt"
  }
  set router_violations [drt::detailed_route_num_drvs]
  set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
  lap "pass $pass, detailed route"

  # one filler pair for each Vt, so that every gap gets the implant of its neighbours
  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  connect_supplies
  check_placement -verbose

  # The pass is kept only if its route kept its patches. The nets that it
  # reroutes carry a few hundred of them. Extraction drops every patch from
  # the wiring in memory (211,345 to none on run N's finished database of
  # revision 1), so they are counted, and the layout is written, before it.
  set patches_after [patch_count $block]
  puts $report "pass $pass: minimum-area patches $patches_before before, $patches_after after"
  flush $report
  if {$patches_before - $patches_after > $patches_before / 100} {
    error "pass $pass lost [expr {$patches_before - $patches_after}] of $patches_before minimum-area patches"
  }
  if {![design_is_routed]} {
    error "eco routing left unrouted nets, $router_violations router violations and $antennas antenna violations"
  }
  set pass_dir $passes_dir/pass_$pass
  file mkdir $pass_dir
  write_views $pass_dir ""
  lap "pass $pass, layout written"

  define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $pass_dir/$design.spef
  foreach corner $corners {
    read_spef -corner $corner $pass_dir/$design.spef
  }
  lap "pass $pass, fill and extraction"

  set after [violations]
  puts $report "pass $pass after: $after"
  puts $report "pass $pass: router violations $router_violations, antenna violations $antennas"
  flush $report
  return [dict create after $after router_violations $router_violations antennas $antennas]
}

set result [repair_pass $pass $fix_setup]
set router_violations [dict get $result router_violations]
set antennas [dict get $result antennas]

# The final views are those of the best pass so far. A pass can be kept only
# if its route is clean and no check is worse than on the finished database,
# where the spread may grow up to the skew target.
# It then replaces the views if it fails fewer of the three sign-off items that
# the ECO repairs (slack: any setup or hold slack below zero; electrical: any
# slew or capacitance pin; clocks: a clock pin over the slew bound or a spread
# over the skew target), or as many with fewer slew and capacitance pins, or
# as many pins and a better worst slack. In run R the fifth pass of revision 2
# met setup (+1.0 ps) with two slew pins, and was not kept under a rule that
# ranked pins first, so the views kept -24.2 ps and one slew pin, failing both
# items. The next pass starts from it either way: in run Q
# the first pass of revision 1 fixed hold and slew but took setup at SS from
# -66.6 to -72.8 ps with 141 router violations, and the second pass, from that
# layout, reached -11.0 ps with every other check met. In run N the second
# pass of revision 1 took setup at SS from -26.9 to -134.8 ps on its
# extraction, with 10 slew pins, and was not kept.
source $passes_dir/kept.tcl
set after [dict get $result after]
set worse {}
dict for {key start} $start_figures {
  set end [dict get $after $key]
  if {[regexp {^(setup|hold)_} $key]} {
    if {$end < min($start, 0.0) - 0.5} {
      lappend worse "$key $start to $end"
    }
  } elseif {$key eq "spread_ss"} {
    if {$end > max($start, $skew_limit)} {
      lappend worse "$key $start to $end"
    }
  } elseif {$end > $start} {
    lappend worse "$key $start to $end"
  }
}
if {$router_violations > 0} {
  lappend worse "$router_violations router violations"
}
if {$antennas > 0} {
  lappend worse "$antennas antenna violations"
}

proc ranking {figures} {
  global skew_limit
  set pins [expr {[dict get $figures slew] + [dict get $figures capacitance]}]
  set worst 0.0
  dict for {key slack} $figures {
    if {[regexp {^(setup|hold)_} $key]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  set clock [expr {[dict get $figures clock_slew] > 0 || [dict get $figures spread_ss] > $skew_limit}]
  set failing [expr {($worst < 0.0) + ($pins > 0) + $clock}]
  return [list $failing $pins $worst]
}

lassign [ranking $after] failing pins worst
lassign [ranking $kept_figures] kept_failing kept_pins kept_worst
set better [expr {$failing < $kept_failing || ($failing == $kept_failing &&
  ($pins < $kept_pins || ($pins == $kept_pins && $worst > $kept_worst + 0.5)))}]
if {[llength $worse]} {
  puts $report "pass $pass not kept, worse than the finished database: [join $worse {, }]"
} elseif {!$better} {
  puts $report "pass $pass not kept, no better than [expr {$kept_pass ? "pass $kept_pass" : "the finished database"}]"
}
if {[llength $worse] || !$better} {
  close $report
  exit
}

set kept [open $passes_dir/kept.tcl w]
puts $kept [list set start_figures $start_figures]
puts $kept [list set kept_pass $pass]
puts $kept [list set kept_figures $after]
close $kept
foreach extension {odb def v spef} {
  file copy -force $passes_dir/pass_$pass/$design.$extension $final_dir/$design.$extension
}
puts $report "views written from pass $pass"
puts $report "after: $after"
puts $report "router violations $router_violations"
puts $report "antenna violations $antennas"
report_corners $report
report_clock_spread $report
close $report
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout cap slew} \
  -format full_clock_expanded > $reports/eco_timing.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {fanout cap slew} \
  -format full_clock_expanded >> $reports/eco_timing.rpt

lap "reports"
