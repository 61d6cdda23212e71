# ------------------------------------------------------------------
# eco_picture.tcl : routed ECO layout with the new cells highlighted
# ------------------------------------------------------------------

set build $::env(BUILD)

source flow/setup.tcl
read_physical_libraries
read_db $build/final.odb

# The cells of the new cones are named eco1_ within their module.
set ::env(QT_QPA_PLATFORM) offscreen
gui::show "select -type Inst -name *eco1_* -highlight 0; \
    save_image -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Tracks/Pref false} \
    -display_option {Tracks/Non\\ Pref false} \
    -display_option {Misc/Instances/Names false} \
    $build/eco1_cells.png" false
