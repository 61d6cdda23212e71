# ------------------------------------------------------------------
# setup.tcl : libraries, corners and constraints for every stage
# ------------------------------------------------------------------

set platform /opt/orfs/flow/platforms/asap7
set build    $::env(BUILD)
set macros   {fakeregfile_128x64 fakeram_256x64 fakeram_256x128}
set flavors  {L R SL}

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

# Setup is judged at SS and hold at FF. The macros have one typical view,
# which serves both corners. A timing view for chip assembly is written
# with its own corner alone, since with both loaded the fast view takes
# the slow clock-to-output delays.
set corners {slow fast}
if {[info exists ::env(VIEW_CORNER)]} {
    set corners $::env(VIEW_CORNER)
}
define_corners {*}$corners

# The kit's FF library of simple gates is a later release than its SS one,
# with extra arcs on XOR and half adder cells, and some of its output pins
# carry timing groups. Both are reported for every cell otherwise.
suppress_message STA 1111
suppress_message STA 1212

foreach {corner kit} {slow SS fast FF} {
    if {$corner ni $corners} {
        continue
    }
    foreach flavor $flavors {
        set lib $platform/lib/NLDM
        read_liberty -corner $corner $lib/asap7sc7p5t_AO_${flavor}VT_${kit}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib/asap7sc7p5t_INVBUF_${flavor}VT_${kit}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib/asap7sc7p5t_OA_${flavor}VT_${kit}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib/asap7sc7p5t_SIMPLE_${flavor}VT_${kit}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib/asap7sc7p5t_SEQ_${flavor}VT_${kit}_nldm_220123.lib
    }
    foreach macro $macros {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# ------------------------------------------------------------------
# Stage databases
# ------------------------------------------------------------------

proc read_physical_libraries {} {
    global platform macros flavors
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor $flavors {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
}

proc read_constraints {} {
    restrict_cells
    read_sdc constraints/bsu_flow.sdc
    read_sdc constraints/bsu.sdc
}

proc load_stage {name} {
    global build
    read_db $build/$name.odb
    read_constraints
    source_parasitics
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
}

# ------------------------------------------------------------------
# Parasitics and layers
# ------------------------------------------------------------------

proc source_parasitics {} {
    global platform
    source $platform/setRC.tcl
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
}

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

# Plain flops are swapped for scan flops by the flow, and clock gates come
# from the RTL only.
proc restrict_cells {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}
