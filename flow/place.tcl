# ------------------------------------------------------------------
# place.tcl : electrical repair, detailed placement and timing
# ------------------------------------------------------------------

source flow/setup.tcl
load_stage global

# Repair buffers join no fence. Those that lie inside one join it, so that
# legalization keeps them beside the logic that they serve.
proc join_fences {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach region [$block getRegions] {
            set box [lindex [$region getBoundaries] 0]
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $region addInst $inst
                [lindex [$region getGroups] 0] addInst $inst
                break
            }
        }
    }
}

# ------------------------------------------------------------------
# Legalization of the global placement
# ------------------------------------------------------------------

join_fences
detailed_placement -max_displacement {1000 400}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

estimate_parasitics -placement

# Inputs and outputs get their own buffers at the pins.
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0

# ------------------------------------------------------------------
# Final legalization
# ------------------------------------------------------------------

join_fences
detailed_placement -max_displacement {1000 400}

# Legalization pushes some repaired cells out of the crowded bank fences,
# so timing is repaired once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
join_fences
detailed_placement -max_displacement {1000 400}
optimize_mirroring
check_placement -verbose

global_connect
save_stage placed

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
set report $build/placed_timing.rpt
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min

report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -corner fast -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
