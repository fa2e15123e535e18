# clock gate, or clock port, behind a net of the clock network, through buffers and inverters, and through
# the clock gates too where asked
proc scan_branch {net {through_gates 0}} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {!$through_gates} {
        return [$driver getName]
      }
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# centre of an instance
proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A serpentine through a set of flops: strips from west to east, run north and south in turn. The strip count
# balances the wire along a strip against the wire between strips.
proc scan_serpentine {flops} {
  set count [llength $flops]
  if {$count < 3} {
    return [lmap flop $flops {lindex $flop 0}]
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set west [tcl::mathfunc::min {*}$xs]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $west)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set strips [expr {max(1, min($count / 2, round(sqrt($count * $width / (3.0 * $height)))))}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members {}
    foreach flop $flops {
      set index [expr {min($strips - 1, int(($strips * ([lindex $flop 1] - $west)) / $width))}]
      if {$index == $strip} {
        lappend members $flop
      }
    }
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    foreach flop [lsort -integer $direction -index 2 $members] {
      lappend order [lindex $flop 0]
    }
  }
  return $order
}

# Scan flops in chain order: the flops of one clock gate follow each other, in a serpentine, and the gates
# take their turn from west to east by their centres. Flops are given as {inst x y}.
proc scan_order_by_branch {flops} {
  set branches [dict create]
  foreach flop $flops {
    dict lappend branches [scan_branch [[[lindex $flop 0] findITerm CLK] getNet]] $flop
  }
  set groups {}
  dict for {branch members} $branches {
    set x 0.0
    foreach flop $members {
      set x [expr {$x + [lindex $flop 1]}]
    }
    lappend groups [list [expr {$x / [llength $members]}] $members]
  }
  set order {}
  foreach group [lsort -real -index 0 $groups] {
    lappend order {*}[scan_serpentine [lindex $group 1]]
  }
  return $order
}

# net that a flop's scan input follows in its chain, and the pin that follows the flop
proc scan_next_pin {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set sink [$term getInst]
    set master [[$sink getMaster] getName]
    if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
      return $term
    }
    if {[string match scan_out_buffer_* [$sink getName]]} {
      return $term
    }
    if {[string match BUF* $master]} {
      set output [[$sink findITerm Y] getNet]
      if {$output eq "NULL"} continue
      foreach bterm [$output getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return $term
        }
      }
    }
  }
  return ""
}

# After the tree, the flops of one clock gate that follow each other in a chain are put in order again, so that
# the flops of one leaf buffer follow each other, leaves in turn by nearest centre. A synchronizer's stages stay
# where they are. Returns the number of runs put in order.
proc scan_order_by_leaf {block} {
  set next {}
  set previous {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set pin [scan_next_pin $inst]
    if {$pin eq ""} {
      error "[$inst getName] has no scan successor"
    }
    dict set next $inst $pin
    set sink [$pin getInst]
    if {[string match SDFH* [[$sink getMaster] getName]]} {
      dict set previous $sink $inst
    }
  }

  # chain heads: flops that follow no flop
  set runs {}
  foreach inst [dict keys $next] {
    if {[dict exists $previous $inst]} continue
    set run {}
    set branch ""
    set flop $inst
    while {$flop ne ""} {
      set name [$flop getName]
      set own [expr {[string match *stage1_n* $name] || [string match *stage2_n* $name] ? "" :
        [scan_branch [[$flop findITerm CLK] getNet]]}]
      if {$own eq "" || $own ne $branch} {
        if {[llength $run] > 2} {
          lappend runs $run
        }
        set run {}
      }
      set branch $own
      if {$own ne ""} {
        lappend run $flop
      }
      set sink [[dict get $next $flop] getInst]
      set flop [expr {[dict exists $previous $sink] ? $sink : ""}]
    }
    if {[llength $run] > 2} {
      lappend runs $run
    }
  }

  foreach run $runs {
    # leaves of the run, each in a serpentine, in turn from the one nearest the run's entry
    set leaves [dict create]
    foreach flop $run {
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $flop {*}[scan_centre $flop]]
    }
    set entry [[[lindex $run 0] findITerm SI] getNet]
    set exit [dict get $next [lindex $run end]]
    lassign [scan_centre [lindex $run 0]] x y
    set order {}
    while {[dict size $leaves] > 0} {
      set best ""
      dict for {leaf members} $leaves {
        foreach flop $members {
          set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
          if {$best eq "" || $distance < $nearest} {
            set best $leaf
            set nearest $distance
          }
        }
      }
      set part [scan_serpentine [dict get $leaves $best]]
      if {[llength $part] > 1} {
        lassign [scan_centre [lindex $part 0]] first_x first_y
        lassign [scan_centre [lindex $part end]] last_x last_y
        if {abs($last_x - $x) + abs($last_y - $y) < abs($first_x - $x) + abs($first_y - $y)} {
          set part [lreverse $part]
        }
      }
      lappend order {*}$part
      lassign [scan_centre [lindex $part end]] x y
      dict unset leaves $best
    }

    # stitch the run again between its entry net and the pin after it
    set net $entry
    foreach flop $order {
      set input [$flop findITerm SI]
      $input disconnect
      $input connect $net
      set net [[$flop findITerm QN] getNet]
    }
    $exit disconnect
    $exit connect $net
  }
  return [llength $runs]
}

# a chain segment turned end for end when that brings its ends nearer the points it joins
proc scan_orient {order from to} {
  if {[llength $order] < 2} {
    return $order
  }
  lassign [scan_centre [lindex $order 0]] first_x first_y
  lassign [scan_centre [lindex $order end]] last_x last_y
  lassign $from from_x from_y
  lassign $to to_x to_y
  set kept [expr {abs($first_x - $from_x) + abs($first_y - $from_y) + abs($last_x - $to_x) + abs($last_y - $to_y)}]
  set turned [expr {abs($last_x - $from_x) + abs($last_y - $from_y) + abs($first_x - $to_x) + abs($first_y - $to_y)}]
  return [expr {$turned < $kept ? [lreverse $order] : $order}]
}

# location of a port's pin
proc scan_port_point {block name} {
  lassign [[$block findBTerm $name] getFirstPinLocation] found x y
  return [list $x $y]
}

# clock gate changes along a chain segment
proc scan_branch_changes {order} {
  set changes 0
  set branch ""
  foreach inst $order {
    set own [scan_branch [[$inst findITerm CLK] getNet]]
    if {$branch ne "" && $own ne $branch} {
      incr changes
    }
    set branch $own
  }
  return $changes
}
