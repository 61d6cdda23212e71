#!/usr/bin/env tclsh
# ------------------------------------------------------------------
# run_bench.tcl : builds and runs the testbenches at a chosen LANES
# ------------------------------------------------------------------

# tclsh tb/run_bench.tcl ?-lanes N? ?-latency? ?-jobs N? ?PLUSARGS ...?
#
# The design, bench files and runs come from design.json. With -lanes
# the build uses a copy of rtl/bsu.sv whose LANES default is changed,
# written to the build folder, so the bench itself never overrides a
# parameter. -latency builds and runs bsu_latency_tb instead of the runs.

package require json

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

# ------------------------------------------------------------------
# Options
# ------------------------------------------------------------------

set lanes   ""
set latency 0
set jobs    4
set runs    {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        -lanes   { set lanes [lindex $argv [incr i]] }
        -latency { set latency 1 }
        -jobs    { set jobs [lindex $argv [incr i]] }
        default  { lappend runs $word }
    }
}

proc fail {message} {
    puts stderr "run_bench: $message"
    exit 1
}

# ------------------------------------------------------------------
# Design description
# ------------------------------------------------------------------

set file [open design.json]
set design [json::json2dict [read $file]]
close $file

set bench [dict get $design bench]
if {$bench eq "" || $bench eq "null"} {
    fail "design.json has no bench"
}
set rtl_files   [dict get $design files]
set bench_files [dict get $bench files]
set period      [dict get [lindex [dict get $design clocks] 0] period_ns]
if {[llength $runs] == 0} {
    set runs [dict get $bench plusargs]
}

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

set build_dir [file join build bench [expr {$lanes eq "" ? "default" : "lanes$lanes"}]]
file mkdir $build_dir

if {$lanes ne ""} {
    set file [open rtl/bsu.sv]
    set text [read $file]
    close $file
    if {![regsub {parameter int LANES = [0-9]+} $text "parameter int LANES = $lanes" text]} {
        fail "no LANES default found in rtl/bsu.sv"
    }
    set top_copy [file join $build_dir bsu.sv]
    set file [open $top_copy w]
    puts -nonewline $file $text
    close $file
    set rtl_files [lmap f $rtl_files {expr {$f eq "rtl/bsu.sv" ? $top_copy : $f}}]
}

set models [concat [glob sim/macros/*.v] [list sim/cells/ICGx1_ASAP7_75t_R.v]]

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

if {$latency} {
    set top    bsu_latency_tb
    set benchs [list model/bsu_model_pkg.sv tb/bsu_latency_tb.sv]
} else {
    set top    bsu_tb
    set benchs $bench_files
}
set object_dir [file join $build_dir $top]
set log [file join $build_dir $top.build.log]
set command [list verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $jobs \
                 --top-module $top -Mdir $object_dir -o sim {*}$benchs {*}$rtl_files {*}$models]
puts "building $top in $object_dir"
if {[catch {exec {*}$command >& $log}]} {
    fail "build failed, see $log"
}
set simulator [file join $object_dir sim]

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

proc run_one {simulator arguments log} {
    set start [clock milliseconds]
    catch {exec $simulator {*}$arguments >& $log}
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    set file [open $log]
    set lines [split [string trimright [read $file]] "\n"]
    close $file
    set verdict "BENCH FAIL (no verdict)"
    foreach line $lines {
        if {[regexp {^BENCH (PASS|FAIL)} $line]} {
            set verdict $line
            if {[string match "BENCH FAIL*" $line]} {
                break
            }
        }
    }
    return [list $seconds $verdict $lines]
}

set passed 0
set failed 0
if {$latency} {
    set log [file join $build_dir latency.log]
    lassign [run_one $simulator [list +period_ns=$period] $log] seconds verdict lines
    set worst ""
    foreach line $lines {
        regexp {^LATENCY worst ([0-9]+)} $line -> worst
    }
    if {$worst eq ""} {
        set verdict "BENCH FAIL (no LATENCY line)"
    }
    puts [format "%-28s %6.2f s  %s, worst %s" latency $seconds $verdict $worst]
    if {[string match "BENCH PASS*" $verdict]} {
        incr passed
    } else {
        incr failed
    }
} else {
    set total 0.0
    foreach plusargs $runs {
        set name [string map {+ "" = - " " _} $plusargs]
        set log [file join $build_dir $name.log]
        lassign [run_one $simulator [concat $plusargs +period_ns=$period] $log] seconds verdict lines
        set total [expr {$total + $seconds}]
        puts [format "%-28s %6.2f s  %s" $plusargs $seconds $verdict]
        if {[string match "BENCH PASS*" $verdict]} {
            incr passed
        } else {
            incr failed
        }
    }
    puts [format "all runs %.1f s" $total]
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
