# ------------------------------------------------------------------
# scan.tcl : plain flops replaced by scan flops
# ------------------------------------------------------------------

source flow/setup.tcl
load_stage grid

set block   [ord::get_db_block]
set db      [ord::get_db]
set enable  [$block findNet scan_en]
set swapped 0

# SDFH is DFFHQN behind a scan multiplexer, with the same D, CLK and QN pins.
# It has two more pins, so the database cannot swap the master in place: the
# flop is rebuilt under its own name, in its own fence, on the same nets.
# Flops with an asynchronous clear have no scan twin and stay.
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $name"
    }

    set inst_name [$inst getName]
    set region    [$inst getRegion]
    set group     [$inst getGroup]
    set nets      {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $inst_name]
    if {$region ne "NULL"} {
        $region addInst $flop
        $group addInst $flop
    }
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $enable
    incr swapped
}
puts "Scan flops: $swapped"

global_connect
save_stage scan
