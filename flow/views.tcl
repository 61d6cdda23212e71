# ------------------------------------------------------------------
# views.tcl : timing model and abstract for chip assembly
# ------------------------------------------------------------------

source flow/setup.tcl

set corner $::env(VIEW_CORNER)

read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/bsu_func.sdc
read_sdc constraints/bsu.sdc
read_spef $build/final.spef

write_timing_model -library_name bsu_$corner -cell_name bsu $build/bsu_$corner.lib

# The abstract is the same at every corner, so the slow session writes it.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/bsu.lef
}
