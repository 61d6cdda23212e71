#!/usr/bin/env tclsh
# ------------------------------------------------------------------
# gate_hold.tcl : macro clock gates closed in reset and shift
# ------------------------------------------------------------------

# tclsh scripts/gate_hold.tcl ?-build DIR? ?-patch FILE?

package require json

set root [file dirname [file dirname [file normalize [info script]]]]

set build build/gate_hold
set patch ""
foreach {option value} $argv {
    switch -- $option {
        -build  { set build $value }
        -patch  { set patch [file normalize $value] }
        default { puts "FAIL gate_hold: unknown option $option"; puts "GATE HOLD FAIL"; exit 1 }
    }
}

cd $root
file mkdir $build

proc abort {message} {
    puts "FAIL gate_hold: $message"
    puts "GATE HOLD FAIL"
    exit 1
}

proc slurp {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

set design [json::json2dict [slurp design.json]]
set period [dict get [lindex [dict get $design clocks] 0] period_ns]
set sources $root
file delete -force $build/tree

# A patch is applied to a copy that holds rtl/ alone, and the bench is
# built from that copy.
if {$patch ne ""} {
    if {![file readable $patch]} {
        abort "patch $patch not found"
    }
    set sources $build/tree
    file mkdir $sources
    file copy rtl $sources/rtl
    if {[catch {exec patch -p1 --batch -d $sources -i $patch >& $build/patch.log}]} {
        abort "patch did not apply, see $build/patch.log"
    }
    puts "Patched copy $sources: [file tail $patch]"
}

set files {}
foreach file [dict get $design files] {
    lappend files $sources/$file
}
lappend files {*}[glob sim/macros/*.v] sim/cells/ICGx1_ASAP7_75t_R.v tb/bsu_gate_hold_tb.sv

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

# The wrapper assertions are left out, because they stop the run at the
# first stray edge, and the counts of the bench are to give the verdict.
file delete -force $build/obj/sim $build/run.log
if {[catch {exec verilator --binary --timing --no-assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
        --top-module bsu_gate_hold_tb -Mdir $build/obj -o sim {*}$files >& $build/build.log}] ||
    ![file executable $build/obj/sim]} {
    abort "Verilator build failed, see $build/build.log"
}

# ------------------------------------------------------------------
# Run
# ------------------------------------------------------------------

set start [clock milliseconds]
set status 0
if {[catch {exec timeout 30 $build/obj/sim +period_ns=$period >& $build/run.log}]} {
    set status [expr {[lindex $::errorCode 0] eq "CHILDSTATUS" ? [lindex $::errorCode 2] : -1}]
}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# Lines of the simulator itself begin with "- " or "%".
set last ""
foreach line [split [slurp $build/run.log] "\n"] {
    if {[regexp {^(PASS|FAIL) } $line]} {
        puts $line
    }
    if {[string trim $line] ne "" && ![regexp {^(- |%)} $line]} {
        set last $line
    }
}
puts [format "Run %.1f s, see %s" $seconds $build/run.log]

if {$status == 124} {
    abort "run timed out after 30 s"
}
if {$status != 0} {
    abort "run ended with status $status"
}
if {$last ne "GATE HOLD PASS"} {
    if {$last eq "GATE HOLD FAIL"} {
        puts $last
        exit 1
    }
    abort "no verdict at the end of the run"
}
puts $last
