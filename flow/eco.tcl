# ------------------------------------------------------------------
# eco.tcl : timing repair on the routed database
# ------------------------------------------------------------------

source flow/setup.tcl

read_db $build/routed.odb
set ::clock_tree_built 1
read_constraints
source_parasitics
set_routing_layers -signal M2-M7 -clock M6-M7

set block [ord::get_db_block]

# Cells that repair puts inside a fence join it while its rows are under
# 90% full. Legalization moves the others just outside.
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

proc join_fences {} {
    global block
    set room {}
    foreach region [$block getRegions] {
        dict set room $region [fence_room $region]
    }
    set joined  0
    set refused 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach region [$block getRegions] {
            set box [lindex [$region getBoundaries] 0]
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
                if {[dict get $room $region] < $area} {
                    incr refused
                    break
                }
                dict set room $region [expr {[dict get $room $region] - $area}]
                $region addInst $inst
                [lindex [$region getGroups] 0] addInst $inst
                incr joined
                break
            }
        }
    }
    puts "Cells joined to fences: $joined, left outside full fences: $refused"
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_input.spef
read_spef -corner slow $build/eco_input.spef
read_spef -corner fast $build/eco_input.spef

set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
puts [format "Routed slack: setup %.1f ps, hold %.1f ps" [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]

# Clock buffers whose sinks see a slow edge. Sign-off holds clock pins to
# 60 ps at the typical corner, which reads about 7% higher at the slow one,
# so 56 ps at the slow corner leaves a margin.
set slow_drivers [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max_rise] <= 56.0 && [get_property $pin slew_max_fall] <= 56.0} {
        continue
    }
    set net    [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    set inst   [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    dict set slow_drivers [$inst getName] $inst
}
puts "Clock buffers with a slow edge at a sink: [dict size $slow_drivers]"

# A clean database passes through unchanged.
if {$setup >= 0 && $hold >= 0 && [dict size $slow_drivers] == 0} {
    save_stage eco
    exit
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Masters and locations before the repair, to find the nets to reroute
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Each such buffer takes the next drive strength.
dict for {name inst} $slow_drivers {
    set master [[$inst getMaster] getName]
    set bigger [string map {BUFx12f BUFx16f BUFx8f BUFx12f BUFx6f BUFx8f} $master]
    if {$bigger ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $bigger]
        puts "Clock buffer $name: $master to $bigger"
    }
}

# Buffering on the routed nets stopped with RSZ-0074 (a global route that
# reaches one of eight pins), and buffer removal crashed, so setup is
# repaired by sizing, threshold swaps and pin swaps alone. A fresh global
# route of every net, tried first, made the router redo the whole block.
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 5

# Unchanged cells are locked during legalization, so that only new and
# resized cells move and the other routed nets keep their wires.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
join_fences
detailed_placement -max_displacement {500 100}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Every signal net of a new, resized or moved cell loses its wires, so that
# the router connects it afresh.
set changed 0
set nets    [dict create]
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets $net 1
        }
    }
}
puts "ECO: $changed cells changed, [dict size $nets] nets touched"
global_route -end_incremental -congestion_report_file $build/congestion_eco.rpt

# With the other wires kept, the detailed router redid every tile against
# them and reached 779,332 markers in its first pass (run d02). Every wire
# is therefore removed, and the block is routed again from the global
# routes, which the incremental pass has brought up to date.
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "ECO: wires removed from $cleared nets"

detailed_route \
    -output_drc           $build/eco_drc.rpt \
    -droute_end_iter      64 \
    -verbose              1

if {![design_is_routed]} {
    error "unrouted nets remain after the ECO route"
}
global_connect
save_stage eco

# ------------------------------------------------------------------
# Timing after the ECO
# ------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
read_spef -corner slow $build/eco.spef
read_spef -corner fast $build/eco.spef
puts "Slack after the ECO:"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
