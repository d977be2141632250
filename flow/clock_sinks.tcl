# ==============================================================================
# clock_sinks.tcl: register and macro clock pins on trunk nets
# ==============================================================================

# Shared by the repair after the tree (flow/cts_repair.tcl), which moves such
# pins to a leaf, and by the clock report (scripts/clock_skew.tcl), which
# fails on any. Reads the database only.
#
# A clock net is a trunk net when it is a clock port's net or when it drives
# a buffer or an inverter of the tree that drives a pin. The buffer pairs
# that feed the SRAMs and the port registers (clkbuf_sram_feed_*,
# clkbuf_port_feed_*) hang on whatever net suits their arrival, a leaf too,
# and do not make a trunk. A
# register on a trunk net sees the slew of a wire that was sized for other
# buffers: in run r10 two flops behind a long-wire buffer had 180 ps of clock
# slew at the typical corner, against the limit of 60 ps.

namespace eval clock_sinks {
  variable clock_ports {clk pclk}

  # A buffer or inverter that drives a pin. The tree builder's dummy loads
  # on the leaves drive nothing.
  proc is_tree_cell {inst} {
    if {[string match clkbuf_*_feed_* [$inst getName]]} {
      return 0
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]]} {
        return 1
      }
    }
    return 0
  }

  proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
  }

  # Register or macro clock pin
  proc is_sink {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return 1
    }
    if {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
      return [expr {[[$iterm getMTerm] getName] eq "CLK"}]
    }
    return 0
  }

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  # Every clock net, from the clock ports through tree cells and clock gates
  proc nets {} {
    variable clock_ports
    set block [ord::get_db_block]
    set found {}
    set stack {}
    foreach name $clock_ports {
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend stack [$bterm getNet]
      }
    }
    set seen [dict create]
    while {[llength $stack]} {
      set stack [lassign $stack net]
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      lappend found $net
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} continue
        if {[is_gate $inst] && [[$iterm getMTerm] getName] ne "CLK"} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend stack [$output getNet]
          }
        }
      }
    }
    return $found
  }

  proc is_trunk {net} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[is_tree_cell [$iterm getInst]]} {
        return 1
      }
    }
    return 0
  }

  # List of {sink iterm, net} for each register or macro clock pin on a
  # trunk net
  proc on_trunks {} {
    set found {}
    foreach net [nets] {
      if {![is_trunk $net]} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [is_sink $iterm]} {
          lappend found [list $iterm $net]
        }
      }
    }
    return $found
  }

  # The net at the top of a branch: up through tree cells to a clock gate's
  # output or a clock port
  proc branch_root {net} {
    while {[set iterm [driver $net]] ne ""} {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} break
      set input [$inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set net [$input getNet]
    }
    return $net
  }

  # Leaf nets of a branch: nets below the root through tree cells that are
  # not trunks and already clock a register
  proc leaves {root} {
    set found {}
    set stack [list $root]
    set seen [dict create]
    while {[llength $stack]} {
      set stack [lassign $stack net]
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend stack [$output getNet]
            }
          }
        } elseif {[is_sink $iterm] && ![[$inst getMaster] isBlock]} {
          incr registers
        }
      }
      if {$registers && ![is_trunk $net]} {
        lappend found $net
      }
    }
    return $found
  }

  # Moves each register on a trunk net to the leaf of its own branch whose
  # driver stands nearest. Macros are left to the caller, which feeds them
  # by buffer pairs. Returns the number moved.
  proc move_to_leaves {} {
    set moved 0
    foreach entry [on_trunks] {
      lassign $entry iterm net
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      set best ""
      foreach leaf [leaves [branch_root $net]] {
        set source [driver $leaf]
        if {$source eq ""} continue
        lassign [lrange [$source getAvgXY] 1 2] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best          $leaf
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        error "clock_sinks: no leaf for [$inst getName] on [$net getName]"
      }
      $iterm disconnect
      $iterm connect $best
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      puts [format "Trunk sink: %s moved from %s to %s, %.1f um from its driver" \
              [$inst getName] [$net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
      incr moved
    }
    return $moved
  }
}
