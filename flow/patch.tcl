# ------------------------------------------------------------------
# patch.tcl : hold buffers for the last misses after the swaps
# ------------------------------------------------------------------

source flow/setup.tcl

read_db $build/trim.odb
set ::clock_tree_built 1
source_parasitics
set_routing_layers -signal M2-M7 -clock M6-M7

set block [ord::get_db_block]

# The swaps keep every wire, so the routed parasitics still hold. They
# are read before the constraints and again after them, as in the trim
# stage, so that the port budgets count from the same register as at
# sign-off.
read_spef -corner slow $build/routed.spef
read_spef -corner fast $build/routed.spef
read_constraints
read_spef -corner slow $build/routed.spef
read_spef -corner fast $build/routed.spef

proc report_slack {stage} {
    puts [format "Slack %s: setup %.2f ps (TNS %.2f), hold %.2f ps (TNS %.2f)" $stage \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}
report_slack "before the patch"

# A flavor swap cannot mend a hold miss whose cells are all RVT already. In
# run s05 one such path, between two leaves of the raw ring 42 ps apart,
# kept -4.72 ps. Such a miss gets a hold buffer at its endpoint, and only
# the nets that it touches are routed again.
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= 0.0} {
    puts "Patch: no hold miss, the database passes through unchanged"
    file copy -force $build/trim.odb $build/patch.odb
    file copy -force $build/routed.spef $build/patch.spef

    # A copy keeps its source's date, which would leave the stage out of
    # date for make and redo every later stage at the next make.
    file mtime $build/patch.odb [clock seconds]
    file mtime $build/patch.spef [clock seconds]
    exit
}

# ------------------------------------------------------------------
# Fences
# ------------------------------------------------------------------

# A new cell inside a fence joins it while its rows are under 90% full.
proc fence_room {region} {
    global block
    set box  [lindex [$region getBoundaries] 0]
    set rows 0.0
    foreach row [$block getRows] {
        set outline [$row getBBox]
        set x0 [expr {max([$outline xMin], [$box xMin])}]
        set x1 [expr {min([$outline xMax], [$box xMax])}]
        if {$x1 > $x0 && [$outline yMin] >= [$box yMin] && [$outline yMax] <= [$box yMax]} {
            set rows [expr {$rows + double($x1 - $x0) * [$outline dy]}]
        }
    }
    set used 0.0
    foreach inst [$region getRegionInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    return [expr {0.9 * $rows - $used}]
}

proc join_fences {insts} {
    set joined 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
        foreach region [[ord::get_db_block] getRegions] {
            set box [lindex [$region getBoundaries] 0]
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                if {[fence_room $region] >= $area} {
                    $region addInst $inst
                    [lindex [$region getGroups] 0] addInst $inst
                    incr joined
                }
                break
            }
        }
    }
    puts "New cells joined to fences: $joined of [llength $insts]"
}

# ------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# The parasitics of the untouched nets are extracted ones, so a small
# margin covers the short new wires.
repair_timing -hold -hold_margin 3

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
    }
}
join_fences $added

# A new cell that abuts a flip-flop can leave one of its pins without an
# access point (DRT-1231 on a scan enable pin, in a trial on run s05), so
# each keeps one site free on either side.
set_placement_padding -instances [lmap inst $added {$inst getName}] -left 1 -right 1

# Every other cell is locked, so that legalization moves only the new ones.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || $inst in $added} {
        continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement -max_displacement {200 40}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
foreach inst $added {
    puts [format "Hold buffer %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
        [expr {[lindex [$inst getLocation] 0] / 1000.0}] [expr {[lindex [$inst getLocation] 1] / 1000.0}]]
}

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# The nets of the new and resized cells lose their wires and are routed
# again against the kept wiring of every other net.
set nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets $net 1
        }
    }
}

# A new cell can take the access point of a neighbour's pin, and the router
# then stops with DRT-1231 on a net that was not touched (a scan enable pin
# beside a hold buffer, in a trial on run s05). The nets of every cell
# within 3 um and one row of a new cell are therefore routed again too.
set reach_x 3000
set reach_y 270
set boxes [lmap inst $added {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]
}]
set neighbours 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            incr neighbours
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
                    dict set nets $net 1
                }
            }
            break
        }
    }
}
foreach net [dict keys $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "Patch: [llength $added] cells added, $neighbours cells beside them, [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $build/congestion_patch.rpt

# The router can also stop with DRT-1231 on a pin of an untouched net far
# from any new cell (a scan enable pin in the bottom row of bank 0, in the
# same trial). The net of each pin that it names loses its wires, and the
# route is run again.
for {set attempt 1} {$attempt <= 6} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc           $build/patch_drc.rpt \
            -droute_end_iter      64 \
            -verbose              1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$attempt == 6 || [llength $pins] == 0} {
        error "patch route failed: $message"
    }
    foreach {line pin} $pins {
        set slash [string last / $pin]
        set inst  [$block findInst [string range $pin 0 $slash-1]]
        if {$inst eq "NULL"} {
            error "no instance for the pin $pin"
        }
        set net [[$inst findITerm [string range $pin $slash+1 end]] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "Patch route $attempt: no access point at $pin, net [$net getName] routed again"
    }
}

if {![design_is_routed]} {
    error "unrouted nets remain after the patch route"
}
global_connect
save_stage patch

# ------------------------------------------------------------------
# Timing after the patch
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/patch.spef
read_spef -corner slow $build/patch.spef
read_spef -corner fast $build/patch.spef
report_slack "after the patch"
