# ------------------------------------------------------------------
# pins.tcl : signal pins by side, away from edge macros
# ------------------------------------------------------------------

# Sourced by the floorplan, and again after the scan chains are stitched so
# that the scan pins follow their chains. The core clock pin is fixed by the
# floorplan and is not moved here.

set pin_block  [ord::get_db_block]
set pin_dbu    [$pin_block getDbUnitsPerMicron]
set pin_die    [$pin_block getDieArea]
set pin_core   [$pin_block getCoreArea]

set pin_core_x [expr {double([$pin_core xMin]) / $pin_dbu}]
set pin_core_y [expr {double([$pin_core yMin]) / $pin_dbu}]
set pin_height [expr {double([$pin_die yMax]) / $pin_dbu}]
set pin_scale  [list [expr {[$pin_core dx] / 240.0 / $pin_dbu}] [expr {[$pin_core dy] / 160.0 / $pin_dbu}]]

# Port names that match any of the patterns
proc ports_matching {patterns} {
    global pin_block
    set names {}
    foreach bterm [$pin_block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

# Edge intervals over macros that are flush with the north or south core edge
set pin_excluded {}
foreach inst [$pin_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0  [expr {double([$box xMin]) / $pin_dbu}]
    set x1  [expr {double([$box xMax]) / $pin_dbu}]
    if {[$box yMin] - [$pin_core yMin] < 0.01 * $pin_dbu} {
        lappend pin_excluded -exclude bottom:$x0-$x1
    }
    if {[$pin_core yMax] - [$box yMax] < 0.01 * $pin_dbu} {
        lappend pin_excluded -exclude top:$x0-$x1
    }
}

# Pixels in on the west between the raw ring and the kernel store, beside
# the input registers; out on the east
set west_low  [expr {$pin_core_y + 88 * [lindex $pin_scale 1]}]
set west_high [expr {$pin_core_y + 116 * [lindex $pin_scale 1]}]
set_io_pin_constraint -region left:$west_low-$west_high -pin_names [ports_matching {pix_in_*}]
set_io_pin_constraint -region right:*                     -pin_names [ports_matching {pix_out_*}]

# Ring, ring clock and resets over the control region on the north edge
set north_high [expr {$pin_core_x + 91 * [lindex $pin_scale 0]}]
set_io_pin_constraint -region top:0-$north_high -pin_names [ports_matching {rst_n ring_*}]

# Scan on the south edge
set_io_pin_constraint -region bottom:* -pin_names [ports_matching {scan_* test_mode}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 0.192 {*}$pin_excluded
