# ------------------------------------------------------------------
# damage_bus.tcl : routed copy with one bus net unrouted
# ------------------------------------------------------------------

set build   [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
set source  [expr {[info exists ::env(TARGET_ODB)] ? $::env(TARGET_ODB) : "$build/final.odb"}]
set damaged [expr {[info exists ::env(DAMAGED_ODB)] ? $::env(DAMAGED_ODB) : "$build/damaged_bus.odb"}]

read_db $source
set block [ord::get_db_block]

# The wire of one kernel column bit, from its register towards the lanes
set register NULL
foreach inst [$block getInsts] {
    if {[string match {u_kernel.g_macro\[2\].column_q\[5\]$*} [string map {\\ ""} [$inst getName]]]} {
        set register $inst
        break
    }
}
if {$register eq "NULL"} {
    error "no kernel column register"
}
set net  [[$register getFirstOutput] getNet]
set wire [$net getWire]
if {$wire eq "NULL"} {
    puts "Net [$net getName] already has no wire"
} else {
    odb::dbWire_destroy $wire
    puts "Wire of [$net getName] removed"
}

write_db $damaged
