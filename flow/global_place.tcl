# ------------------------------------------------------------------
# global_place.tcl : scan stitching and timing-driven global placement
# ------------------------------------------------------------------

source flow/setup.tcl
load_stage scan

# ------------------------------------------------------------------
# Placement for stitching
# ------------------------------------------------------------------

global_placement -skip_io -density 0.60

source flow/stitch.tcl
source flow/pins.tcl

# ------------------------------------------------------------------
# Timing-driven placement
# ------------------------------------------------------------------

# Cells fill under half of the free rows, so the target density is kept
# near the planned channel density to hold lanes and banks together.
# Timing weights are set once, at 30% overflow. The placer's repair at its
# earlier default points stopped with RSZ-2008 on a long-wire buffer of
# this design.
global_placement \
    -timing_driven \
    -timing_driven_net_reweight_overflow {30} \
    -density   0.60 \
    -pad_left  1 \
    -pad_right 1

# ------------------------------------------------------------------
# Fence clearance
# ------------------------------------------------------------------

# The global placer keeps members inside their fence but lets other cells
# drift into it. Each such cell is moved to the nearest point just outside
# the fence that no other fence or macro covers, and legalization does the
# rest.
set block   [ord::get_db_block]
set step    [expr {round(0.54 * [$block getDbUnitsPerMicron])}]
set blocked {}
foreach region [$block getRegions] {
    lappend blocked [lindex [$region getBoundaries] 0]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend blocked [$inst getBBox]
    }
}

proc covered {x y} {
    global blocked
    foreach box $blocked {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}

set core  [$block getCoreArea]
set moved 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        if {!($x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax])} {
            continue
        }
        set best {}
        foreach {cx cy} [list \
                [expr {[$box xMin] - $step}] $y [expr {[$box xMax] + $step}] $y \
                $x [expr {[$box yMin] - $step}] $x [expr {[$box yMax] + $step}]] {
            while {[covered $cx $cy] && [$core xMin] <= $cx && $cx < [$core xMax] && [$core yMin] <= $cy && $cy < [$core yMax]} {
                set cx [expr {$cx + ($cx < [$box xMin] ? -$step : $cx >= [$box xMax] ? $step : 0)}]
                set cy [expr {$cy + ($cy < [$box yMin] ? -$step : $cy >= [$box yMax] ? $step : 0)}]
            }
            if {$cx < [$core xMin] || $cx >= [$core xMax] || $cy < [$core yMin] || $cy >= [$core yMax]} {
                continue
            }
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $cx $cy]
            }
        }
        if {$best ne ""} {
            $inst setLocation [lindex $best 1] [lindex $best 2]
            incr moved
        }
        break
    }
}
puts "Cells moved out of fences: $moved"

global_connect
save_stage global
