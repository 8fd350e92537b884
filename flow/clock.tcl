# delay cell of the balancing chains
set chain_master_name BUFx2_ASAP7_75t_L

proc clock_arrays {} {
  lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driver"
}

proc nearest_gate {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]
        || [string match clk_free_* [$driver getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc sink_groups {clock arrays level} {
  set sinks [all_registers -clock $clock -clock_pins]
  set parents {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict set parents [nearest_gate [[$inst findITerm CLK] getNet]] 1
    }
  }
  foreach inst $arrays {
    lappend sinks [lindex [get_pins [$inst getName]/clk] 0]
    dict set parents [nearest_gate [[$inst findITerm clk] getNet]] 1
  }
  sta::find_timing
  set groups {}
  foreach pin $sinks {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    set gate [nearest_gate [$iterm getNet]]
    if {$level eq "gate" && $gate ne "" && ![dict exists $parents $gate]} {
      set point [$gate findITerm [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]]
    } else {
      set point $iterm
      set net [$iterm getNet]
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set leaf 1
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [regexp {^(BUF|ICG)} [[[$load getInst] getMaster] getName]]} {
            set leaf 0
          }
        }
        if {$leaf} {
          set point [[$driver getInst] findITerm A]
        }
      }
    }
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    set arrival 0
    while {[$paths has_next]} {
      set arrival [expr {max($arrival, [[$paths next] arrival])}]
    }
    $paths finish
    dict lappend groups $point $arrival
  }
  return $groups
}

# the sinks at both ends of the spread, with their drivers, at ss
proc report_clock_extremes {channel} {
  set sinks [all_registers -clock clk -clock_pins]
  foreach inst [clock_arrays] {
    lappend sinks [lindex [get_pins [$inst getName]/clk] 0]
  }
  set arrivals {}
  foreach pin $sinks {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq "ss"} {
        lappend arrivals [list [expr {[$path arrival] * 1e12}] $pin]
      }
    }
    $paths finish
  }
  set arrivals [lsort -real -index 0 $arrivals]
  foreach entry [concat [lrange $arrivals 0 4] [lrange $arrivals end-4 end]] {
    lassign $entry arrival pin
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [[[driver_of $net] getInst] getName]
    puts $channel [format "  %5.0f ps  %-48s driven by %s, gate %s" $arrival [get_full_name $pin] \
      $driver [expr {[set gate [nearest_gate $net]] eq "" ? "none" : [$gate getName]}]]
  }
}


proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the tile that holds a point, or else the one whose edge is nearest
proc nearest_tile {tiles x y} {
  set best ""
  set best_distance 0
  foreach tile $tiles index [lsearch -all $tiles *] {
    lassign $tile x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    set distance [expr {$dx + $dy}]
    if {$best eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  return $best
}

# clock sinks below a buffer, through buffers and clock gates
proc sinks_below {inst} {
  set sinks {}
  set pending [list [[output_pin $inst] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[regexp {^(BUF|ICG)} [$master getName]]} {
        set next [[output_pin $load] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } else {
        lappend sinks [get_pins [$load getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

# latest rising arrival at a clock pin, over the corners
proc sink_arrival {pin} {
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  set arrival 0
  while {[$paths has_next]} {
    set arrival [expr {max($arrival, [[$paths next] arrival])}]
  }
  $paths finish
  return $arrival
}

# centre of the pins, since an array's clock pin lies at its edge, far from its
# centre
proc load_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}
