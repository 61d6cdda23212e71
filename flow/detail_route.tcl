# ------------------------------------------------------------------
# detail_route.tcl : detailed route and timing on extracted parasitics
# ------------------------------------------------------------------

source flow/setup.tcl

read_db $build/antenna.odb
set ::clock_tree_built 1
read_constraints
source_parasitics
set_routing_layers -signal M2-M7 -clock M6-M7

proc report_slack {stage} {
    puts "Slack after $stage:"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
}

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

set route_options [list \
    -output_drc             $build/route_drc.rpt \
    -output_maze            $build/route_maze.log \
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
