# Shapes of a routed wire

# List the rectangles and vias of a wire
# Each item is {rect LAYER X1 Y1 X2 Y2} or {via VIA X Y}, with the via's origin. dbWirePathItr gives the segments,
# with their extensions and widths, and the vias, but it leaves out the RECT patches. The decoder finds the layer
# and the point of each patch, but its getRect takes output arguments that Tcl can't pass, so the four offsets are
# read from the wire's operands after each RECT opcode (14 in the wire encoding). Both counts must agree.
# The iterators are made once and kept, since deleting them from Tcl corrupted the heap.
namespace eval wire_shapes {
  variable path [odb::dbWirePath]
  variable path_shape [odb::dbWirePathShape]
  variable iterator [odb::dbWirePathItr]
  variable decoder [odb::dbWireDecoder]
}

proc wire_shapes {wire} {
  upvar #0 wire_shapes::path path wire_shapes::path_shape path_shape wire_shapes::iterator iterator \
    wire_shapes::decoder decoder
  set shapes {}
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getType] == 1 ? [$shape getTechVia] : [$shape getVia]}]
        set box [$via getBBox]
        lappend shapes [list via $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
      } else {
        lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  # Find the patch offsets
  set offsets {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend offsets [lmap operand {0 1 2 3} {$wire getData [expr {$index + $operand}]}]
      incr index 3
    }
  }
  if {![llength $offsets]} {
    return $shapes
  }

  # Place each patch at its point and layer
  $decoder begin $wire
  set count 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lassign [lindex $offsets $count] dx1 dy1 dx2 dy2
      lappend shapes [list rect $layer [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
        [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
      incr count
    }
  }
  if {$count != [llength $offsets]} {
    error "wire_shapes: [[$wire getNet] getName] has [llength $offsets] patch operands but $count RECT records"
  }
  return $shapes
}
