# ------------------------------------------------------------------
# report_targets.tcl : routed design against the block's own targets
# ------------------------------------------------------------------

if {![info exists ::env(BUILD)]} {
    set ::env(BUILD) build/flow
}
set database  [expr {[info exists ::env(TARGET_ODB)] ? $::env(TARGET_ODB) : "$::env(BUILD)/final.odb"}]
set spef      [expr {[info exists ::env(TARGET_SPEF)] ? $::env(TARGET_SPEF) : "$::env(BUILD)/final.spef"}]
set floorplan [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$::env(BUILD)/taps.odb"}]
set report    [expr {[info exists ::env(INSERTION_REPORT)] ? $::env(INSERTION_REPORT) : "$::env(BUILD)/insertion.rpt"}]
set failures  0

# Known misses
# A rule listed by name in signoff/pending still runs and prints MISS, but
# does not fail the check.
set listed {}
set pending_file [file join [file dirname [info script]] .. signoff pending]
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^([A-Za-z0-9_]+)\s} $line -> key]} {
            lappend listed $key
        }
    }
    close $handle
}

proc verdict {rule ok detail} {
    global failures listed
    if {$ok} {
        puts "PASS $rule: $detail"
    } elseif {$rule in $listed} {
        puts "MISS $rule: $detail (listed in signoff/pending)"
    } else {
        puts "FAIL $rule: $detail"
        incr failures
    }
}

proc finish {} {
    global failures
    if {$failures > 0} {
        puts "TARGET CHECK FAILED: $failures rules"
        exit 1
    }
    puts "TARGET CHECK PASSED"
    exit 0
}

proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# Standard cells without fill, taps and decaps, and the macros
proc used_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]] ||
            [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    return [list [expr {100.0 * $area / (double([$core dx]) * [$core dy])}] [$core dx] [$core dy]]
}

# ------------------------------------------------------------------
# Floorplan figure
# ------------------------------------------------------------------

# The 52% target holds at the floorplan and is checked there. Its figure is
# taken here only to show the growth up to the routed design.
set start ""
if {[file exists $floorplan]} {
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $floorplan
    set start [used_area [[$floorplan_db getChip] getBlock]]
}

# ------------------------------------------------------------------
# Database and timing
# ------------------------------------------------------------------

# Only the slow corner is loaded. bsu.sdc leaves the input driver out while
# VIEW_CORNER is set, so the variable is cleared before the constraints.
if {![file exists $database]} {
    verdict database 0 "$database not found"
    finish
}
set ::env(VIEW_CORNER) slow
source flow/setup.tcl
unset ::env(VIEW_CORNER)

read_db $database
set ::clock_tree_built 1
source_parasitics
if {[file exists $spef]} {
    read_spef $spef
    verdict parasitics 1 "extracted parasitics from $spef"
} else {
    estimate_parasitics -placement
    verdict parasitics 0 "$spef not found, delays below are from placement estimates"
}
read_sdc constraints/bsu_func.sdc
read_sdc constraints/bsu.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------

# The routed figure may grow up to the 65% density that holds after hold
# repair.
lassign [used_area $block] utilization core_dx core_dy
if {$start eq ""} {
    verdict utilization 0 [format "%.1f%% of the core routed, floorplan %s not found" $utilization $floorplan]
} elseif {[lindex $start 1] != $core_dx || [lindex $start 2] != $core_dy} {
    verdict utilization 0 [format "%.1f%% of the core routed, but %s has another core" $utilization $floorplan]
} else {
    set growth [expr {$utilization - [lindex $start 0]}]
    verdict utilization [expr {$utilization <= 65.0}] [format \
        "%.1f%% of the core routed, %.1f%% at the floorplan, %+.1f points (%+.0f%% cell area), limit 65%%" \
        $utilization [lindex $start 0] $growth [expr {100 * $growth / [lindex $start 0]}]]
}

# ------------------------------------------------------------------
# Outline and pins
# ------------------------------------------------------------------

set ratio [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($ratio - 1.5) <= 0.005}] \
    [format "die %.2f x %.2f um, ratio %.4f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $ratio]

set sides {
    pix_in_*     west
    pix_out_*    east
    clk          north
    rst_n        north
    ring_*       north
    scan_*       south
    test_mode    south
}

proc side_of {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}

set wrong {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set want ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set want $side
            break
        }
    }
    set have [expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? "unplaced" : [side_of $bterm]}]
    if {$have ne $want} {
        lappend wrong "$name on $have, wanted $want"
    }
}
verdict pin_sides [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 4] "; "] : "every signal pin on its own edge"}]

# ------------------------------------------------------------------
# Clock insertion delay
# ------------------------------------------------------------------

# Flop and macro clock pins behind each clock port's buffers and gates
proc single_stage {master} {
    set inputs  0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT  { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc clock_sinks {port} {
    global block
    set sinks   {}
    set seen    {}
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                lappend sinks [list macro $iterm]
            } elseif {[string match ICG* [$master getName]] || (![$master isSequential] && [single_stage $master])} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks [list flop $iterm]
            }
        }
    }
    return $sinks
}

proc arrival {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
        return ""
    }
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

proc pin_name {iterm} {
    return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

# Every clock pin of a flop or macro in the design
set flop_pins  {}
set macro_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
                lappend macro_pins [pin_name $iterm]
            }
        }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend flop_pins "[plain_name $inst]/CLK"
    }
}

# Arrival of the rising edge at the slow corner, late, with the sign-off
# derates. It counts from the clock's source, so it holds the delay of the
# driver that the constraints put on each clock port.
set limit   350.0
set entries {}
set reached {}
foreach clock {clk ring_clk} {
    foreach sink [clock_sinks $clock] {
        lassign $sink class iterm
        set name [pin_name $iterm]
        dict set reached $name 1
        lappend entries [list $name $clock $class [arrival $iterm]]
    }
}

set unclocked {}
foreach name [concat $flop_pins $macro_pins] {
    if {![dict exists $reached $name]} {
        lappend unclocked $name
    }
}
set no_arrival {}
foreach entry $entries {
    if {[lindex $entry 3] eq ""} {
        lappend no_arrival [lindex $entry 0]
    }
}

set problems {}
if {[llength $macro_pins] != 40} {
    lappend problems "[llength $macro_pins] macro clock pins, 40 planned"
}
if {[llength $unclocked]} {
    lappend problems "pins reached by no clock: [llength $unclocked] ([join [lrange $unclocked 0 2] {, }])"
}
if {[llength $no_arrival]} {
    lappend problems "pins without an arrival: [llength $no_arrival] ([join [lrange $no_arrival 0 2] {, }])"
}
verdict clock_pins [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] :
    "[llength $flop_pins] flop and [llength $macro_pins] macro clock pins, each with an arrival"}]

# Figures by class
set classes [dict create]
foreach entry $entries {
    lassign $entry name clock class value
    if {$value ne ""} {
        dict lappend classes "$clock $class" $value
    }
}
puts "Insertion delay at the slow corner, ps:"
puts [format "  %-16s %6s %8s %8s %8s" Sinks Count Min Mean Max]
dict for {key values} $classes {
    set sorted [lsort -real $values]
    set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "  %-16s %6d %8.1f %8.1f %8.1f" $key [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}

foreach class {flop macro} {
    set values {}
    set over   {}
    foreach entry [lsearch -all -inline -index 2 $entries $class] {
        lassign $entry name clock kind value
        if {$value eq ""} {
            continue
        }
        lappend values $value
        if {$value > $limit} {
            lappend over [list $name $value]
        }
    }
    if {![llength $values]} {
        verdict insertion_$class 0 "no $class clock pin with an arrival"
        continue
    }
    set over  [lsort -real -decreasing -index 1 $over]
    set worst [tcl::mathfunc::max {*}$values]
    set detail [format "%d pins, worst %.1f ps, limit %.0f ps" [llength $values] $worst $limit]
    if {[llength $over]} {
        set named {}
        foreach item [lrange $over 0 4] {
            lappend named [format "%s %.1f" {*}$item]
        }
        append detail ", [llength $over] over: [join $named {, }]"
    }
    verdict insertion_$class [expr {![llength $over]}] $detail
    foreach item $over {
        puts [format "  over %s %.1f ps" {*}$item]
    }
}

# Every pin, latest first
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle [format "%-70s %-8s %-6s %8s" "Clock pin" Clock Class "Arrival"]
foreach entry [lsort -real -decreasing -index 3 [lsearch -all -inline -index 3 -not $entries {}]] {
    lassign $entry name clock class value
    puts $handle [format "%-70s %-8s %-6s %8.1f%s" $name $clock $class $value [expr {$value > $limit ? "  over" : ""}]]
}
foreach name [concat $no_arrival $unclocked] {
    puts $handle [format "%-70s %-8s %-6s %8s" $name - - none]
}
close $handle
puts "Insertion report: $report"

# ------------------------------------------------------------------
# Macro clock gate enables
# ------------------------------------------------------------------

# Each macro clock pin is driven by its own clock gate. An enable with less
# than 100 ps of setup slack at the slow corner is to be registered in the
# macro's channel, and an enable that is not timed at all fails too.
set gate_report [expr {[info exists ::env(GATE_REPORT)] ? $::env(GATE_REPORT) : "$::env(BUILD)/gate_enables.rpt"}]
set handle [open $gate_report w]
puts $handle [format "%-58s %-40s %10s" "Macro clock pin" "Gate" "Setup ps"]
set gated   0
set worst   ""
set missing {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
            continue
        }
        set net  [$iterm getNet]
        set gate ""
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
                    set gate [$other getInst]
                }
            }
        }
        if {$gate eq ""} {
            lappend missing "[pin_name $iterm] (no gate)"
            continue
        }
        set pin   [get_pins -quiet "[$gate getName]/ENA"]
        set slack [expr {$pin eq "" ? "" : [get_property $pin slack_max]}]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            lappend missing "[plain_name $gate]/ENA (not timed)"
            continue
        }
        incr gated
        puts $handle [format "%-58s %-40s %10.1f" [pin_name $iterm] [plain_name $gate] $slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [plain_name $gate]]
        }
    }
}
close $handle
if {$worst eq ""} {
    verdict gate_enables 0 "no timed macro clock gate; missing: [join $missing {, }]"
} else {
    verdict gate_enables [expr {$gated == 40 && [llength $missing] == 0 && [lindex $worst 0] >= 100.0}] \
        [format "%d of 40 macro clock gates timed, worst enable setup slack %.1f ps at %s, limit 100 ps%s" \
            $gated {*}$worst [expr {[llength $missing] ? "; missing: [join $missing {, }]" : ""}]]
}

# ------------------------------------------------------------------
# Threshold voltage mix
# ------------------------------------------------------------------

set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match FILLER* [$master getName]] ||
        [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
verdict slvt_share [expr {$cells > 0 && $share <= 35.0}] \
    [format "%d of %d standard cells are SLVT, %.1f%%, limit 35%%" $slvt $cells $share]

finish
