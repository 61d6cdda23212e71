# ------------------------------------------------------------------
# route.tcl : global route, repair, antennas and detailed route
# ------------------------------------------------------------------

source flow/setup.tcl

# The tree exists, so the port budgets count from the mean register arrival.
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints
source_parasitics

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

proc report_slack {stage} {
    puts "Slack after $stage:"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
}

# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------

# Signals stay on M2 to M7, and M8 and M9 carry power alone. Clock nets
# above the leaves, the trunk among them, run on M6 and M7.
set_routing_layers -signal M2-M7 -clock M6-M7

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

pin_access

# Any overflow stops the flow here, with the congested edges by layer.
set congestion $build/congestion.rpt
if {[catch {global_route -congestion_report_file $congestion -congestion_iterations 30 -verbose} message]} {
    write_db $build/grouted_failed.odb
    puts "ERROR: global route left overflow: $message"
    if {[file exists $congestion]} {
        set layers [dict create]
        set stream [open $congestion]
        while {[gets $stream line] >= 0} {
            if {[regexp {on Layer (\S+)} $line -> layer]} {
                dict incr layers $layer
            }
        }
        close $stream
        dict for {layer count} $layers {
            puts "  $layer: $count congested edges"
        }
        puts "Congestion markers: $congestion"
    }
    exit 1
}
save_stage grouted

estimate_parasitics -global_routing
report_slack "global route"

# ------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------

repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
join_fences
detailed_placement -max_displacement {500 100}
global_route -end_incremental -congestion_report_file $build/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5

repair_timing -hold -hold_margin 10

global_route -start_incremental
join_fences
detailed_placement -max_displacement {500 100}
global_route -end_incremental -congestion_report_file $build/congestion_repair_timing.rpt
check_placement -verbose

global_connect
save_stage grepaired

estimate_parasitics -global_routing
report_slack "repair on global route"

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

# The ASAP7 technology LEF states no antenna rules, so the check normally
# finds nothing and no diode is placed.
set violations [check_antennas -report_file $build/antenna_grouted.rpt]
if {$violations > 0} {
    repair_antennas -iterations 5
    check_placement -verbose
    global_connect
}
save_stage antenna

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

set route_options [list \
    -output_drc             $build/route_drc.rpt \
    -output_maze            $build/route_maze.log \
    -bottom_routing_layer   M2 \
    -top_routing_layer      M7 \
    -droute_end_iter        64 \
    -drc_report_iter_step   10 \
    -verbose                1]
detailed_route {*}$route_options

# Wires that the router adds can break antenna rules again.
set round 0
while {[check_antennas -report_file $build/antenna_routed.rpt] > 0 && $round < 3} {
    repair_antennas -iterations 5
    detailed_route {*}$route_options
    incr round
}

if {![design_is_routed]} {
    error "unrouted nets remain after detailed route"
}

set markers 0
if {[file exists $build/route_drc.rpt]} {
    set stream [open $build/route_drc.rpt]
    while {[gets $stream line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $stream
}
puts "Router DRC markers: $markers"

global_connect
save_stage routed

# ------------------------------------------------------------------
# Timing on extracted parasitics
# ------------------------------------------------------------------

# The database is saved first, because extraction drops the router's
# patches. The one rule set serves both corners, read into each.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/routed.spef
read_spef -corner slow $build/routed.spef
read_spef -corner fast $build/routed.spef
report_slack "detailed route"

report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $build/routed_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded >> $build/routed_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/routed_electrical.rpt
