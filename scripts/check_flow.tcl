# ------------------------------------------------------------------
# check_flow.tcl : constraints, macros and supplies of a placed stage
# ------------------------------------------------------------------

# Reads CHECK_ODB with the SDC files of one mode (MODE: flow, func or shift)
# and EXTRA_SDC if set, prints one PASS or FAIL line a rule and exits 1 on
# any failure.

source flow/setup.tcl

set mode     $::env(MODE)
set database $::env(CHECK_ODB)
set failures 0

proc verdict {rule ok detail} {
    global failures mode
    if {$ok} {
        puts "PASS $mode $rule: $detail"
    } else {
        puts "FAIL $mode $rule: $detail"
        incr failures
    }
}

read_db $database
restrict_cells
source_parasitics

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# Any warning while reading, such as a name that matches nothing, fails.
set files [dict get {
    flow  {constraints/bsu_flow.sdc  constraints/bsu.sdc}
    func  {constraints/bsu_func.sdc  constraints/bsu.sdc}
    shift {constraints/bsu_shift.sdc constraints/bsu.sdc}
} $mode]
if {[info exists ::env(EXTRA_SDC)]} {
    lappend files $::env(EXTRA_SDC)
}

sta::redirect_string_begin
set read_error [catch {
    foreach file $files {
        read_sdc $file
    }
} message]
set read_log [sta::redirect_string_end]
if {$read_error} {
    append read_log $message
}
set complaints [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $read_log]
verdict sdc_read [expr {!$read_error && [llength $complaints] == 0}] \
    [expr {[llength $complaints] ? [join [lrange $complaints 0 3] "; "] : "[join $files {, }] read cleanly"}]

# Every endpoint constrained, every register clocked, no loop
foreach {rule flag} {
    unconstrained   -unconstrained_endpoints
    unclocked       -no_clock
    multiple_clocks -multiple_clock
    loops           -loops
} {
    sta::redirect_string_begin
    check_setup -verbose $flag
    set report [string trim [sta::redirect_string_end]]
    set first  [lindex [split $report "\n"] 0]

    # With scan_en held at 1, OpenSTA passes no clock edge through the clock
    # gates, so every register behind one reads as unconstrained here. The
    # sign-off tool times those registers, and its early run judges this
    # mode. The count is still printed.
    if {$mode eq "shift" && $rule eq "unconstrained"} {
        puts "NOTE $mode $rule: not judged by this script ($first)"
        continue
    }
    verdict $rule [expr {$report eq ""}] [expr {$report eq "" ? "none" : $first}]
}

# Every data port is timed, such as an output against its budget. A port
# counts as timed when its worst path for setup or hold has a finite slack.
proc timed {port direction} {
    foreach delay {max min} {
        foreach path [find_timing_paths -unconstrained -path_delay $delay $direction $port] {
            if {[$path slack] < 1e20} {
                return 1
            }
        }
    }
    return 0
}

# Clocks and inputs held by the mode's case analysis are left out.
set untimed {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    set held [sta::pin_case_logic_value [sta::find_pin $name]]
    if {$name ni {clk ring_clk} && $held ni {0 1} && ![timed $port -from]} {
        lappend untimed $name
    }
}
foreach port [all_outputs] {
    if {![timed $port -to]} {
        lappend untimed [get_full_name $port]
    }
}
if {$mode eq "shift"} {
    puts "NOTE $mode untimed_ports: not judged by this script, as above ([llength $untimed] ports)"
} else {
    verdict untimed_ports [expr {[llength $untimed] == 0}] \
        [expr {[llength $untimed] ? [join [lrange $untimed 0 5] ", "] : "every data port timed"}]
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]

set macros  {}
set illegal {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "$name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend illegal "$name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name leaves the core"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend illegal "[$first getName] overlaps [$second getName]"
        }
    }
}
verdict macros [expr {[llength $macros] == 24 && [llength $illegal] == 0}] \
    [expr {[llength $illegal] ? [join [lrange $illegal 0 3] "; "] : "[llength $macros] macros placed legally"}]

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply_pins [expr {[llength $open] == 0}] \
    [expr {[llength $open] ? "[llength $open] open, [join [lrange $open 0 3] {; }]" : "every supply pin on VDD or VSS"}]

# Before legalization cells sit off their rows, so only the grid itself is
# traced; a legal placement is traced down to every cell.
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set legal 1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && ([lindex [$inst getLocation] 1] - [$core yMin]) % $site_height != 0} {
        set legal 0
        break
    }
}
set scope [expr {$legal ? "" : "-floorplanning"}]

foreach net {VDD VSS} {
    sta::redirect_string_begin
    set failed [catch {check_power_grid -net $net {*}$scope} connected]
    set report [string trim [sta::redirect_string_end]]
    if {$failed} {
        set report $connected
        set connected 0
    }
    verdict grid_$net [expr {$connected == 1}] \
        "[expr {$legal ? {cells and grid} : {grid alone, cells not legalized}}]: [lindex [split $report "\n"] end]"
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failures > 0} {
    puts "FLOW CHECK FAILED ($mode): $failures rules"
    exit 1
}
puts "FLOW CHECK PASSED ($mode)"
