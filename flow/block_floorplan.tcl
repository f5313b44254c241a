namespace eval block_floorplan {
    # MACRO ROWS
    # One row of ten upright macros along the south edge and one along the north edge, with the
    # logic band between them. The macros of a row stand in facing pairs, pin edge to pin edge
    # across a narrow channel, and back to back between pairs. The fifth and sixth macro face a
    # wide channel in the middle of the row, which holds cells. A pattern finds a macro by the
    # instance path of its SRAM wrapper; the list runs west to east.
    variable rows {
        south {
            {g_poly\[0\]\.g_macro\[0\]} {g_poly\[0\]\.g_macro\[1\]} {g_poly\[0\]\.g_macro\[2\]}
            {g_poly\[0\]\.g_macro\[3\]} {g_twiddle\[0\]} {g_twiddle\[1\]} {g_poly\[1\]\.g_macro\[0\]}
            {g_poly\[1\]\.g_macro\[1\]} {g_poly\[1\]\.g_macro\[2\]} {g_poly\[1\]\.g_macro\[3\]}
        }
        north {
            {g_poly\[2\]\.g_macro\[0\]} {g_poly\[2\]\.g_macro\[1\]} {g_poly\[2\]\.g_macro\[2\]}
            {g_poly\[2\]\.g_macro\[3\]} {g_twiddle\[2\]} {g_twiddle\[3\]} {g_coset\[0\]}
            {g_coset\[1\]} {g_coset\[2\]} {g_coset\[3\]}
        }
    }
    variable macro_suffix {\.u_sram\.u_macro$}

    # MY and R180 put the pins on the east edge, R0 and MX on the west edge. A macro's clock pin
    # lies at the top of its pin edge, so the north macros of the facing channels stand upside
    # down (MX, R180) with the clock pin next to the logic. The two beside the middle channel
    # keep their read pins next to the logic, as the channel's rows reach their clock pins.
    variable orientations {
        south {MY R0 MY R0 MY R0 MY R0 MY R0}
        north {R180 MX R180 MX MY R0 R180 MX R180 MX}
    }

    # The middle channel holds cells, so it needs room for taps; the facing channels only carry
    # the pin wires up to M5 and M6.
    variable min_channel 14.0
    variable min_facing 2.0

    # Macros that stand back to back keep two tracks apart, clear of the spacing of their
    # obstructions.
    variable back_gap 0.096

    # The north row stands below a strip of cell rows along the core's north edge, so that each
    # stream input's buffer can stand under its pin and the port net is a few microns long. The
    # strip is the rows' 2 um halo above the macros and four rows of cells.
    variable north_strip 3.1

    # Pins lie every 0.144 um up the pin edge on M4, so each macro sits on the M4 track grid.
    # The MY macro of a pair stands one track higher than its partner, so the pins that face
    # each other across a channel lie on different tracks. Upside down, the pins sit half a
    # track off, so MX and R180 macros are lifted by half a track, up and down.
    variable track_pitch 0.048
    variable lift {MY 0.048 R0 0.0 MX 0.024 R180 -0.024}

    proc snap {value step} {
        expr {round(floor($value / $step + 1e-6)) * $step}
    }

    proc snap_up {value step} {
        expr {round(ceil($value / $step - 1e-6)) * $step}
    }

    # The floorplan for a core {llx lly urx ury} and the macro size {width height}: a dict with
    # the macro places, the channels, the logic band and the span of the north row.
    proc derive {core macro_size} {
        variable rows
        variable macro_suffix
        variable orientations
        variable min_channel
        variable min_facing
        variable track_pitch
        variable lift
        variable back_gap
        variable north_strip
        lassign $core llx lly urx ury
        lassign $macro_size width height

        # Widths: ten macros, four facing channels, four gaps behind macros and the middle
        # channel. Snapping each macro to the track grid can take up to one track each.
        set spare [expr {($urx - $llx) - 10 * $width - 4 * $back_gap - 10 * $track_pitch}]
        set middle $min_channel
        set facing [snap [expr {($spare - $middle) / 4.0}] $track_pitch]
        if {$facing < $min_facing} {
            error "floorplan: core is [format %.2f [expr {$urx - $llx}]] um wide, which leaves [format %.2f $facing] um for each facing channel against $min_facing"
        }
        set middle [expr {$spare - 4 * $facing}]

        # West to east: pair, pair, lone macro, middle channel, lone macro, pair, pair
        set xs {}
        set channels {}
        set x $llx
        for {set index 0} {$index < 10} {incr index} {
            lappend xs [format %.3f [snap_up $x $track_pitch]]
            set x [expr {[lindex $xs end] + $width}]
            if {$index in {0 2 6 8}} {
                lappend channels [list facing $x [expr {$x + $facing}]]
                set x [expr {$x + $facing}]
            } elseif {$index == 4} {
                lappend channels [list middle $x [expr {$x + $middle}]]
                set x [expr {$x + $middle}]
            } else {
                set x [expr {$x + $back_gap}]
            }
        }

        set south_y [format %.3f [snap_up $lly $track_pitch]]
        set north_y [format %.3f [snap [expr {$ury - $north_strip - $height - $track_pitch}] $track_pitch]]
        set placed {}
        foreach {side y} [list south $south_y north $north_y] {
            set index 0
            foreach pattern [dict get $rows $side] {
                set orient [lindex [dict get $orientations $side] $index]
                dict set placed "$side$index" [dict create pattern "$pattern$macro_suffix" side $side \
                    x [lindex $xs $index] y [format %.3f [expr {$y + [dict get $lift $orient]}]] orient $orient]
                incr index
            }
        }

        # The west and east pins beside the north row, and those at the top of the band, keep
        # the places they had before the row stepped down for the strip, so that the neighbours'
        # pins need not move. They still stand beside the row.
        set pin_north_y [format %.3f [snap [expr {$ury - $height - $track_pitch}] $track_pitch]]
        return [dict create macros $placed channels $channels facing $facing middle $middle \
            band [list [expr {$south_y + $height + $track_pitch}] $north_y] \
            north [list $north_y [expr {$north_y + $height + $track_pitch}]] \
            south [list $south_y [expr {$south_y + $height + $track_pitch}]] \
            pin_band_top $pin_north_y \
            pin_north [list $pin_north_y [expr {$pin_north_y + $height + $track_pitch}]] \
            macro_size $macro_size core $core]
    }
}
