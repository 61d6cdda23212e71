# ------------------------------------------------------------------
# finish.tcl : fill, final database, DEF, netlist and parasitics
# ------------------------------------------------------------------

source flow/setup.tcl

read_db $build/patch.odb
set ::clock_tree_built 1
read_constraints
source_parasitics

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Plain fillers close every row. Decap cells placed after routing can
# break spacing to the pin-access wires, so none are used.
set fillers {}
foreach flavor {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose
global_connect

# ------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------

# Written before extraction, which drops the router's patches
save_stage final
write_def $build/final.def

# Fillers and taps have no function, so the netlist leaves them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/final.v

# ------------------------------------------------------------------
# Parasitics and timing
# ------------------------------------------------------------------

# ASAP7 has one extraction rule set. Its SPEF is read into each corner,
# since a single read annotates only the first.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef

puts "Final slack:"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

set report $build/final_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $report
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_electrical.rpt
report_design_area

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

# The routed layout without supply nets, for the README
if {[ord::openroad_gui_compiled]} {
    set ::env(QT_QPA_PLATFORM) offscreen
    gui::show "save_image -width 900 \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {Tracks/Pref false} \
        -display_option {Tracks/Non\\ Pref false} \
        -display_option {Misc/Instances/Names false} \
        $build/routed.png" false
}
