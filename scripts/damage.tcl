# ------------------------------------------------------------------
# damage.tcl : placed copy with floorplan faults for the check
# ------------------------------------------------------------------

# Writes BUILD/damaged.odb, in which one bank macro is turned R180, one
# input pin is moved to the east edge, one cell sits in a macro keep-out and
# one scan flop loses its scan input. check_floorplan.tcl must fail on it.

read_db $::env(BUILD)/placed.odb
set block [ord::get_db_block]
set die   [$block getDieArea]

# Bank macro turned, so its pins face the core edge
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        break
    }
}

# Pixel input pin on the east edge
set bterm [$block findBTerm "pix_in_ret0\[0\]"]
foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - 100}] 50000 [$die xMax] 50024
$bpin setPlacementStatus PLACED

# A cell against a macro
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set macro [$inst getBBox]
        break
    }
}
foreach inst [$block getInsts] {
    if {[string match INV* [[$inst getMaster] getName]]} {
        $inst setLocation [$macro xMax] [$macro yMin]
        break
    }
}

# A scan flop off its chain
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}

write_db $::env(BUILD)/damaged.odb
