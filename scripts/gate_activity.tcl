#!/usr/bin/env tclsh
# ------------------------------------------------------------------
# gate_activity.tcl : macro clock edges and power in the workload
# ------------------------------------------------------------------

# tclsh scripts/gate_activity.tcl ?-build DIR? ?-out FILE?

package require json

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

set build build/gate_activity
set out   ""
foreach {option value} $argv {
    switch -- $option {
        -build  { set build $value }
        -out    { set out $value }
        default { puts stderr "gate_activity: unknown option $option"; exit 1 }
    }
}
file mkdir $build

proc abort {message} {
    puts "FAIL gate_activity: $message"
    exit 1
}

proc slurp {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

# The locked bench runs inside a monitor that reads the edge counters of
# the macro wrappers at both ends of a time window.
set design [json::json2dict [slurp design.json]]
set period [dict get [lindex [dict get $design clocks] 0] period_ns]
set bench  [dict get $design bench]
set files  [concat [dict get $bench files] tb/bsu_gate_activity.sv [dict get $design files] \
    [glob sim/macros/*.v] sim/cells/ICGx1_ASAP7_75t_R.v]
if {[catch {exec verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
        --top-module bsu_gate_activity -Mdir $build/obj -o sim {*}$files >& $build/build.log}]} {
    abort "Verilator build failed, see $build/build.log"
}

# ------------------------------------------------------------------
# Workload
# ------------------------------------------------------------------

# The first run finds the window that sign-off's power analysis uses, and
# the second counts the edges inside it.
proc workload {build arguments log} {
    catch {exec $build/obj/sim +test=workload {*}$arguments >& $log}
    set text [slurp $log]
    if {![regexp -line {^BENCH PASS} $text]} {
        abort "workload run failed, see $log"
    }
    return $text
}

set text [workload $build [list +period_ns=$period] $build/window.log]
if {![regexp -line {^FIGURE workload_start_ns ([0-9.]+)} $text -> start] ||
    ![regexp -line {^FIGURE workload_end_ns ([0-9.]+)} $text -> end]} {
    abort "no workload window in $build/window.log"
}
set text [workload $build [list +window_start_ns=$start +window_end_ns=$end +period_ns=$period] $build/edges.log]

set edges [dict create]
foreach {line port count} [regexp -all -line -inline {^EDGES (\S+) ([0-9]+)$} $text] {
    dict set edges $port $count
}
if {[dict size $edges] != 40} {
    abort "[dict size $edges] of 40 macro clock pins counted, see $build/edges.log"
}

# ------------------------------------------------------------------
# Clock energy from Liberty
# ------------------------------------------------------------------

# Energy of one edge at a macro clock pin, in pJ (pF and V)
proc edge_energy {macro pin direction} {
    set library /opt/orfs/flow/platforms/asap7/lib/NLDM/$macro.lib
    if {[info exists ::env(FLOW_HOME)]} {
        set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
    }
    set text  [slurp $library]
    set at    [string first "pin($pin)" $text]
    set at    [expr {$at < 0 ? -1 : [string first "${direction}_power(" $text $at]}]
    set at    [expr {$at < 0 ? -1 : [string first "values" $text $at]}]
    if {$at < 0 || ![regexp {^values *\("([0-9.]+)} [string range $text $at end] -> value]} {
        abort "no $direction energy for $macro/$pin"
    }
    return $value
}

set classes {
    bank.rclk   fakeregfile_128x64 rclk {bank([0-9]+)\.rclk}
    bank.wclk   fakeregfile_128x64 wclk {bank([0-9]+)\.wclk}
    kernel.clk  fakeram_256x64     clk  {kernel([0-9]+)\.clk}
    raw.clk     fakeram_256x128    clk  {raw([0-9]+)\.clk}
}

set cycles [expr {($end - $start) / $period}]
set frequency [expr {1.0 / $period}]
set lines {}
lappend lines [format "%-12s %5s %10s %10s %8s %12s %12s" Port Pins Edges Cycles Busy "Free mW" "Gated mW"]
set free_total 0.0
set gated_total 0.0
foreach {class macro pin pattern} $classes {
    set energy [expr {[edge_energy $macro $pin rise] + [edge_energy $macro $pin fall]}]
    set pins 0
    set count 0
    dict for {port value} $edges {
        if {[regexp "^$pattern\$" $port]} {
            incr pins
            incr count $value
        }
    }
    # pJ per cycle at GHz gives mW
    set free  [expr {$pins * $energy * $frequency}]
    set gated [expr {$count / $cycles * $energy * $frequency}]
    set free_total  [expr {$free_total + $free}]
    set gated_total [expr {$gated_total + $gated}]
    lappend lines [format "%-12s %5d %10d %10.0f %7.1f%% %12.2f %12.2f" $class $pins $count [expr {$pins * $cycles}] \
        [expr {100.0 * $count / ($pins * $cycles)}] $free $gated]
}
lappend lines [format "%-12s %5d %10s %10s %8s %12.2f %12.2f" total 40 "" "" "" $free_total $gated_total]
lappend lines [format "Window %.1f to %.1f ns, %.0f cycles of %.4f ns" $start $end $cycles $period]
lappend lines [format "Saving %.2f mW" [expr {$free_total - $gated_total}]]
foreach port [lsort -dictionary [dict keys $edges]] {
    lappend lines [format "  %-12s %8d" $port [dict get $edges $port]]
}

puts [join $lines "\n"]
if {$out ne ""} {
    set file [open $out w]
    puts $file [join $lines "\n"]
    close $file
}
