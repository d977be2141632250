# ==============================================================================
# wire_steps.tcl: dbWire to and from a Tcl list of steps
# ==============================================================================

# The Tcl binding of dbWireDecoder::getRect takes no output arguments, and
# dbWirePathItr skips RECT entries, so the router's patches are read from
# the raw entries instead: a RECT entry and its three operands hold the
# offsets from the last point, on the layer of the current path.
proc wire_patches {wire} {
  set patches {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) != 14} continue
    lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                          [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    incr index 3
  }
  return $patches
}

# One decoder, one encoder and one path iterator serve every wire. Made
# and deleted for each wire, SWIG's Tcl objects freed memory twice and
# the session aborted.
set wire_decoder   [odb::dbWireDecoder]
set wire_encoder   [odb::dbWireEncoder]
set wire_paths     [odb::dbWirePathItr]
set wire_path      [odb::dbWirePath]
set wire_shape     [odb::dbWirePathShape]

# Steps of a wire, in the decoder's order
proc wire_ops {wire} {
  set patches [wire_patches $wire]
  set ops {}
  set decoder $::wire_decoder
  $decoder begin $wire
  while {true} {
    set op [$decoder next]
    switch -- $op \
      $odb::dbWireDecoder_END_DECODE {
        break
      } $odb::dbWireDecoder_PATH {
        lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend ops [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_SHORT {
        lappend ops [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_VWIRE {
        lappend ops [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_POINT {
        lappend ops [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend ops [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend ops [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
      } $odb::dbWireDecoder_VIA {
        lappend ops [list via [[$decoder getVia] getName] [$decoder getJunctionId]]
      } $odb::dbWireDecoder_RECT {
        set patches [lassign $patches patch]
        lappend ops [list rect {*}$patch]
      } $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
        set last [lindex $ops end]
        lset ops end [list {*}$last [[$rule getNonDefaultRule] getName]]
      } $odb::dbWireDecoder_BTERM {
        lappend ops [list bterm [[$decoder getBTerm] getName]]
      } default {
        error "wire_ops: step $op of [[$wire getNet] getName] is not handled"
      }
  }
  return $ops
}

# Layer rule of a non-default rule, of the block or else of the tech
proc layer_rule {block name layer} {
  set rule [$block findNonDefaultRule $name]
  if {$rule eq "NULL"} {
    set rule [[[$block getDataBase] getTech] findNonDefaultRule $name]
  }
  return [$rule getLayerRule $layer]
}

# Writes the steps as a new wire of net
proc wire_encode {net ops} {
  set block   [$net getBlock]
  set tech    [[$block getDataBase] getTech]
  set wire    [odb::dbWire_create $net]
  set encoder $::wire_encoder
  set ids     [dict create]
  $encoder begin $wire
  foreach op $ops {
    set args [lassign $op kind]
    switch -- $kind {
      path {
        lassign $args layer type rule
        set layer [$tech findLayer $layer]
        if {$rule eq ""} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type [layer_rule $block $rule $layer]
        }
      }
      junction {
        lassign $args id layer type rule
        if {$rule eq ""} {
          $encoder newPath [dict get $ids $id] $type
        } else {
          $encoder newPath [dict get $ids $id] $type \
            [layer_rule $block $rule [$tech findLayer $layer]]
        }
      }
      short {
        lassign $args id layer type
        $encoder newPathShort [dict get $ids $id] [$tech findLayer $layer] $type
      }
      vwire {
        lassign $args id layer type
        $encoder newPathVirtualWire [dict get $ids $id] [$tech findLayer $layer] $type
      }
      point {
        lassign $args x y id
        dict set ids $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $args x y extension id
        dict set ids $id [$encoder addPoint $x $y $extension]
      }
      tech_via {
        lassign $args name id
        dict set ids $id [$encoder addTechVia [$tech findVia $name]]
      }
      via {
        lassign $args name id
        set via [$block findVia $name]
        if {$via eq "NULL"} {
          error "wire_encode: block via $name of [$net getName] is not in the database"
        }
        dict set ids $id [$encoder addVia $via]
      }
      rect {
        $encoder addRect {*}$args
      }
      iterm {
        lassign $args inst pin
        $encoder addITerm [[$block findInst $inst] findITerm $pin]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $args 0]]
      }
    }
  }
  $encoder end
  return $wire
}

# Wires of the nets as steps, one line a net (name, steps), into a file that
# flow/eco_splice.tcl reads; a net without a wire is named under the
# label and left out. Returns the count of such nets.
proc wire_write {nets file label} {
  set stream [open $file w]
  set unrouted 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      incr unrouted
      puts "$label: [$net getName] has no wire"
      continue
    }
    puts $stream [list [$net getName] [wire_ops $wire]]
  }
  close $stream
  return $unrouted
}
