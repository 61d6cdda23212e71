# ------------------------------------------------------------------
# damage_flow.tcl : placed copy with macro and supply faults
# ------------------------------------------------------------------

# Writes BUILD/damaged_global.odb, in which one kernel macro is turned R90
# and pushed over its neighbour, and one cell loses its VDD pin.
# check_flow.tcl must fail on it.

read_db $::env(BUILD)/global.odb
set block [ord::get_db_block]

# Kernel macro turned and moved onto the next one
set kernel {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend kernel $inst
    }
}
lassign $kernel first second
lassign [$second getLocation] x y
$first setPlacementStatus PLACED
$first setOrient R90
$first setLocation [expr {$x + 2000}] [expr {$y + 2000}]

# A cell off its supply
foreach inst [$block getInsts] {
    if {[string match INV* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}

write_db $::env(BUILD)/damaged_global.odb
