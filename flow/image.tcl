# ------------------------------------------------------------------
# image.tcl : picture of the placed or routed layout
# ------------------------------------------------------------------

# IMAGE_STAGE=final gives the routed picture of a run record.
set stage placed
if {[info exists ::env(IMAGE_STAGE)]} {
    set stage $::env(IMAGE_STAGE)
}
read_db $::env(BUILD)/$stage.odb

# Cells, macros, fences and pins, without the supply nets and tracks
save_image -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Tracks/Pref false} \
    -display_option {Tracks/Non\ Pref false} \
    -display_option {Misc/Instances/Names false} \
    $::env(BUILD)/$stage.png
