#!/usr/bin/env tclsh
# ------------------------------------------------------------------
# crossing_bench.tcl : crossing bench runs at 8 and 16 lanes
# ------------------------------------------------------------------

# tclsh scripts/crossing_bench.tcl ?-build DIR? ?-patch FILE? ?-jobs N?

package require json

set root [file dirname [file dirname [file normalize [info script]]]]

set build build/crossing
set patch ""
set jobs  4
set lane_counts {8 16}
set runs  {{+test=kernel +seed=1} {+test=snapshot +seed=1}}

proc abort {message} {
    puts "FAIL crossing_bench: $message"
    puts "CROSSING BENCH FAIL"
    exit 1
}

foreach {option value} $argv {
    switch -- $option {
        -build  { set build $value }
        -patch  { set patch [file normalize $value] }
        -jobs   { set jobs $value }
        default { abort "unknown option $option" }
    }
}

cd $root
file mkdir $build

proc slurp {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc spill {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

set design [json::json2dict [slurp design.json]]
set period [dict get [lindex [dict get $design clocks] 0] period_ns]
set sources $root
file delete -force $build/tree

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

set bench_files {model/bsu_model_pkg.sv tb/bsu_tb_pkg.sv tb/bsu_crossing_tb.sv}
set models [concat [lsort [glob sim/macros/*.v]] [list sim/cells/ICGx1_ASAP7_75t_R.v]]

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

# The runs raise Verilator's error limit, so that a failed assertion is
# counted and the bench still reaches its own verdict.
proc run_one {simulator arguments log} {
    set start [clock milliseconds]
    set status 0
    if {[catch {exec timeout 300 $simulator {*}$arguments >& $log}]} {
        set status [expr {[lindex $::errorCode 0] eq "CHILDSTATUS" ? [lindex $::errorCode 2] : -1}]
    }
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    set verdict ""
    set first ""
    set asserts {}
    foreach line [split [slurp $log] "\n"] {
        if {[regexp {^BENCH (PASS|FAIL)} $line]} {
            set verdict $line
            if {$first eq "" && [string match "BENCH FAIL*" $line]} {
                set first $line
            }
        }
        if {[regexp {%Error.*Assertion failed} $line]} {
            lappend asserts [string trim $line]
        }
    }
    if {$status == 124} {
        set verdict "BENCH FAIL (timed out after 300 s)"
    } elseif {$verdict eq ""} {
        set verdict "BENCH FAIL (no verdict, status $status)"
    }
    set passed [expr {$verdict eq "BENCH PASS" && [llength $asserts] == 0 && $status == 0}]
    return [list $passed $seconds $verdict $first $asserts]
}

set passed 0
set failed 0
foreach lanes $lane_counts {
    set dir [file join $build lanes$lanes]
    file mkdir $dir

    # top level with its LANES default changed, so the bench sets no parameter
    set text [slurp $sources/rtl/bsu.sv]
    if {![regsub {parameter int LANES = [0-9]+} $text "parameter int LANES = $lanes" text]} {
        abort "no LANES default found in rtl/bsu.sv"
    }
    spill $dir/bsu.sv $text
    set rtl_files {}
    foreach file [dict get $design files] {
        lappend rtl_files [expr {$file eq "rtl/bsu.sv" ? "$dir/bsu.sv" : "$sources/$file"}]
    }

    file delete -force $dir/obj/sim
    set command [list verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $jobs \
                     --top-module bsu_crossing_tb -Mdir $dir/obj -o sim \
                     {*}$bench_files {*}$rtl_files {*}$models]
    if {[catch {exec {*}$command >& $dir/build.log}] || ![file executable $dir/obj/sim]} {
        abort "Verilator build at $lanes lanes failed, see $dir/build.log"
    }

    foreach plusargs $runs {
        set name [string map {+ "" = - " " _} $plusargs]
        set log [file join $dir $name.log]
        set arguments [concat $plusargs +period_ns=$period +verilator+error+limit+1000]
        lassign [run_one $dir/obj/sim $arguments $log] ok seconds verdict first asserts
        set label [format "lanes %2d %-24s" $lanes $plusargs]
        puts [format "%s %s %6.1f s  %s" [expr {$ok ? "PASS" : "FAIL"}] $label $seconds $verdict]
        if {$first ne "" && $first ne $verdict} {
            puts "    $label first: $first"
        }
        if {[llength $asserts] > 0} {
            puts "    $label [llength $asserts] failed assertions, first: [lindex $asserts 0]"
        }
        if {$ok} {
            incr passed
        } else {
            incr failed
        }
    }
}

puts "$passed passed, $failed failed, logs in $build"
if {$failed > 0 || $passed != [llength $lane_counts] * [llength $runs]} {
    puts "CROSSING BENCH FAIL"
    exit 1
}
puts "CROSSING BENCH PASS"
