# ------------------------------------------------------------------
# image.tcl : picture of the placed layout
# ------------------------------------------------------------------

read_db $::env(BUILD)/placed.odb

# Cells, macros, fences and pins, without the supply nets and tracks
save_image -width 1000 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Tracks/Pref false} \
    -display_option {Tracks/Non\ Pref false} \
    -display_option {Misc/Instances/Names false} \
    $::env(BUILD)/placed.png
