# Held wires for the ECO route

# The detailed router routes every regular net of the block again, so the
# ECO route holds each net that it must not touch as a special net: its
# wire stays in the database as it is, and a copy of its shapes as special
# boxes is what the router sees and routes round. The copies go again
# once the changed nets are routed.

# Raw rectangles of a wire
# The decoder gives no offsets for a RECT entry in Tcl, so they are read
# from the wire's own entries: the opcode, then three operands.
proc wire_rects {wire} {
    set rects {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) != 14} continue
        foreach offset {1 2 3} {
            if {([$wire getOpcode [expr {$index + $offset}]] & 0x1f) != 11} {
                error "hold: RECT entry $index of [[$wire getNet] getName] is not followed by three operands"
            }
        }
        lappend rects [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
            [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
        incr index 3
    }
    return $rects
}

# Shapes of a wire: segments, vias and rectangles
# Each is {segment LAYER X0 Y0 X1 Y1}, {via VIA X Y} or {rect LAYER X0 Y0
# X1 Y1}. A segment reaches past each end by half its width, or by the
# end's own extension.
proc wire_shapes {wire} {
    set rects [wire_rects $wire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set shapes {}
    set layer ""
    set width 0
    set previous ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode == $odb::dbWireDecoder_PATH} {
            set layer [$decoder getLayer]
            set width [$layer getWidth]
            set previous ""
        } elseif {$opcode == $odb::dbWireDecoder_RULE} {
            set rule [$decoder getRule]
            if {$rule ne "NULL" && [$rule getWidth]} { set width [$rule getWidth] }
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
            set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            lassign $previous x y
            lappend shapes [list via $via $x $y]
            set top [$via getTopLayer]
            set layer [expr {[$layer getName] eq [$top getName] ? [$via getBottomLayer] : $top}]
            set width [$layer getWidth]
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            if {$opcode == $odb::dbWireDecoder_POINT} {
                lassign [$decoder getPoint] x y
                set extension [expr {$width / 2}]
            } else {
                lassign [$decoder getPoint_ext] x y extension
            }
            if {$previous ne "" && ($x != [lindex $previous 0] || $y != [lindex $previous 1])} {
                lassign $previous x0 y0 e0
                set half [expr {$width / 2}]
                if {$y0 == $y} {
                    if {$x0 < $x} {
                        lappend shapes [list segment $layer [expr {$x0 - $e0}] [expr {$y - $half}] [expr {$x + $extension}] [expr {$y + $half}]]
                    } else {
                        lappend shapes [list segment $layer [expr {$x - $extension}] [expr {$y - $half}] [expr {$x0 + $e0}] [expr {$y + $half}]]
                    }
                } elseif {$x0 == $x} {
                    if {$y0 < $y} {
                        lappend shapes [list segment $layer [expr {$x - $half}] [expr {$y0 - $e0}] [expr {$x + $half}] [expr {$y + $extension}]]
                    } else {
                        lappend shapes [list segment $layer [expr {$x - $half}] [expr {$y - $extension}] [expr {$x + $half}] [expr {$y0 + $e0}]]
                    }
                } else {
                    error "hold: a diagonal segment in [[$wire getNet] getName]"
                }
            }
            set previous [list $x $y $extension]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            if {![llength $rects]} { error "hold: more RECT entries decoded than read in [[$wire getNet] getName]" }
            lassign [lindex $rects 0] dx0 dy0 dx1 dy1
            set rects [lrange $rects 1 end]
            lassign $previous x y
            lappend shapes [list rect $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
        } elseif {$opcode != $odb::dbWireDecoder_ITERM && $opcode != $odb::dbWireDecoder_BTERM} {
            error "hold: opcode $opcode in [[$wire getNet] getName] is not handled"
        }
    }
    if {[llength $rects]} { error "hold: [llength $rects] RECT entries of [[$wire getNet] getName] not decoded" }
    return $shapes
}

# Segments and vias as odb's own path iterator gives them, for the check
proc path_shapes {wire} {
    set iterator [odb::new_dbWirePathItr]
    $iterator begin $wire
    set path [odb::new_dbWirePath]
    set shape [odb::new_dbWirePathShape]
    set shapes {}
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set box [odb::dbWirePathShape_shape_get $shape]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getVia] }
                lappend shapes [list via [$via getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } else {
                lappend shapes [list segment [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    odb::delete_dbWirePathItr $iterator
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $shape
    return [lsort $shapes]
}

# Hold a net: special, with its shapes as special boxes
# Returns the special wire, or "" for a net with no wire. The shapes are
# checked against odb's path iterator first. Each box is a stripe, since
# the router reads a box of shape NONE as a centre line and extends it by
# half its width at both ends, which hid corner spacing to the real end.
proc hold_net {net} {
    set wire [$net getWire]
    $net setSpecial
    if {$wire eq "NULL"} { return "" }
    set shapes [wire_shapes $wire]
    set own {}
    foreach shape $shapes {
        if {[lindex $shape 0] eq "segment"} {
            lappend own [list segment [[lindex $shape 1] getName] {*}[lrange $shape 2 end]]
        } elseif {[lindex $shape 0] eq "via"} {
            lassign $shape - via x y
            set box [$via getBBox]
            lappend own [list via [$via getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    if {[lsort $own] ne [path_shapes $wire]} {
        error "hold: the shapes read for [$net getName] differ from odb's path shapes"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape - via x y
            odb::dbSBox_create $swire $via $x $y STRIPE
        } else {
            lassign $shape - layer x0 y0 x1 y1
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
        }
    }
    return $swire
}

# Sort the violations of a router DRC report
# A violation matters when one of its sources is a routed net or a new
# cell. The held nets among its sources are returned to be routed again,
# and one that names no held net is left for the caller as unresolved.
# Violations among held nets and start cells alone were there before the
# ECO, as the router's checker sees them, and are counted apart. So are
# those that name one routed net and nothing else: the checker gave the
# signed-off release 1.0 top the same end-of-line keepouts on one net
# alone, which sign-off's own routing check does not find, and no other
# net can be moved for them.
proc sort_violations {report routed new_cells} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set result [dict create total 0 before 0 alone {} unresolved {} held {}]
    foreach line [split $text "\n"] {
        if {[regexp {^\s*violation type: (.*)$} $line -> type]} {
            dict incr result total
            continue
        }
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        set nets {}
        set matters 0
        set count [llength [split [string trim $sources]]]
        foreach source [split [string trim $sources]] {
            if {[regexp {^net:(.*)$} $source -> name]} {
                if {[dict exists $routed $name]} { set matters 1 } else { lappend nets $name }
            } elseif {[regexp {^inst:(.*)$} $source -> name]} {
                if {[dict exists $new_cells $name]} { set matters 1 }
            }
        }
        if {!$matters} {
            dict incr result before
        } elseif {$count == 1} {
            dict lappend result alone "$type: [string trim $sources]"
        } elseif {![llength $nets]} {
            dict lappend result unresolved "$type: [string trim $sources]"
        } else {
            foreach name $nets {
                if {$name ni [dict get $result held]} { dict lappend result held $name }
            }
        }
    }
    return $result
}
