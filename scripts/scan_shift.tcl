#!/usr/bin/env tclsh
# ------------------------------------------------------------------
# scan_shift.tcl : chain trace and shift simulation of a netlist
# ------------------------------------------------------------------

# tclsh scripts/scan_shift.tcl -netlist FILE -build DIR ?-faults FILE?

set netlist ""
set label   ""
set build   ""
set faults  ""
foreach {option value} $argv {
    switch -- $option {
        -netlist { set netlist [file normalize $value]; set label $value }
        -build   { set build [file normalize $value] }
        -faults  { set faults [file normalize $value] }
        default  { puts "FAIL arguments: unknown option $option"; exit 1 }
    }
}

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

set threads   2
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set failures  0
set passes    0

proc finish {} {
    global label failures passes
    set state [expr {$failures == 0 && $passes > 0 ? "PASS" : "FAIL"}]
    puts "SUMMARY scan-shift $label: $state ($passes passed, $failures failed)"
    exit [expr {$state eq "PASS" ? 0 : 1}]
}

proc abort {message} {
    global failures
    puts "FAIL $message"
    incr failures
    finish
}

proc slurp {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# Runs a command into a log and returns its exit status
proc run {log args} {
    set status [catch {exec {*}$args > $log 2>@1} message]
    if {$status && [lindex $::errorCode 0] ne "CHILDSTATUS"} {
        return -1
    }
    return [expr {$status ? [lindex $::errorCode 2] : 0}]
}

# ------------------------------------------------------------------
# Inputs and tools
# ------------------------------------------------------------------

if {$netlist eq "" || $build eq ""} {
    abort "arguments: -netlist and -build are required"
}
if {![file readable $netlist]} {
    abort "netlist: $netlist not found"
}
foreach tool {yosys python3 verilator timeout} {
    if {[auto_execok $tool] eq ""} {
        abort "tools: $tool not installed"
    }
}
file mkdir $build

# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------

# Functional models from the typical Liberty of each Vt. Clock gates have
# no Liberty function, so they come from sim/cells.
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [glob -nocomplain $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
        if {[llength $found] != 1} {
            abort "models: no single $group $vt typical Liberty under $flow_home"
        }
        lappend libraries [lindex $found 0]
    }
}
set cells $build/asap7_cells.v
set script ""
foreach library $libraries {
    append script "read_liberty -ignore_miss_func $library; "
}
append script "write_verilog -noattr $cells"
if {[run $build/models.log yosys -q -p $script] != 0} {
    abort "models: yosys failed, see $build/models.log"
}
set models [list $cells {*}[glob sim/cells/*.v] {*}[glob sim/macros/*.v]]

# ------------------------------------------------------------------
# Damaged copy
# ------------------------------------------------------------------

if {$faults ne ""} {
    set copy $build/damaged.v
    if {[run $build/damage.log python3 scripts/scan_damage.py $netlist $faults $copy {*}$models] != 0} {
        abort "damage: [string trim [slurp $build/damage.log]]"
    }
    puts "Damaged copy $copy: [string trim [slurp $build/damage.log]]"
    set netlist $copy
    set label   "$label, damaged"
}

# ------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------

file delete $build/chains.args $build/stubs.v $build/chains.order
set status [run $build/trace.log python3 scripts/scan_chains.py $netlist {*}$models \
    --plusargs $build/chains.args --stubs $build/stubs.v --order $build/chains.order]
set summary 0
foreach line [split [slurp $build/trace.log] "\n"] {
    if {[regexp {^(PASS|FAIL) } $line -> state]} {
        puts $line
        incr [expr {$state eq "PASS" ? "passes" : "failures"}]
    } elseif {[regexp {^SUMMARY scan trace: (PASS|FAIL)} $line -> state]} {
        set summary 1
    } elseif {[string trim $line] ne ""} {
        abort "trace: unparsed line '$line'"
    }
}
if {!$summary || $status < 0} {
    abort "trace: no summary, see $build/trace.log"
}
if {![file exists $build/chains.args]} {
    finish
}

# ------------------------------------------------------------------
# Shift simulation
# ------------------------------------------------------------------

# The model runs for about a second, so its C++ is compiled without
# optimization, which takes the build from three minutes to one.
set objects $build/obj
file delete -force $objects
set status [run $build/verilate.log timeout 3600 verilator --binary --timing -j $threads \
    -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module bsu_scan_tb -Mdir $objects -o scan_sim \
    tb/bsu_scan_tb.sv $netlist $build/stubs.v {*}$models]
if {$status != 0} {
    abort "simulation: Verilator build failed, see $build/verilate.log"
}

set arguments [regexp -all -inline {\S+} [slurp $build/chains.args]]
set status [run $build/shift.log timeout 1800 $objects/scan_sim {*}$arguments \
    +verilator+rand+reset+2 +verilator+seed+7]
set summary 0
set chains  0
foreach line [split [slurp $build/shift.log] "\n"] {
    if {[regexp {^(PASS|FAIL) } $line -> state]} {
        puts $line
        incr [expr {$state eq "PASS" ? "passes" : "failures"}]
        if {[string match "* shift chain *" $line]} {
            incr chains
        }
    } elseif {[regexp {^SUMMARY scan shift: (PASS|FAIL)} $line]} {
        set summary 1
    }
}
if {!$summary || $status != 0 || $chains != 16} {
    abort "simulation: incomplete run ($chains chains reported, exit $status), see $build/shift.log"
}

finish
