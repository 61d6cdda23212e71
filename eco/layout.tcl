# ------------------------------------------------------------------
# layout.tcl : release 1.1 cones placed and routed on release 1.0
# ------------------------------------------------------------------

source flow/setup.tcl

set base $::env(BASE)
set start [clock seconds]

read_db $base/final.odb
set ::clock_tree_built 1
read_constraints
source_parasitics
set_routing_layers -signal M2-M7 -clock M6-M7

set block [ord::get_db_block]
set db    [ord::get_db]

# The cones, written by eco/cone.py
source $build/cone.tcl

proc report_slack {stage} {
    puts [format "Slack %s: setup %.2f ps (TNS %.2f), hold %.2f ps (TNS %.2f)" $stage \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

# The worst setup and hold paths of release 1.0 and the paths through the
# changed registers, by endpoint
proc report_paths {stage} {
    global eco_registers
    foreach {delay corner} {max slow min fast} {
        set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1] 0]
        puts [format "Worst %s path %s: %.2f ps, %s to %s" $delay $stage [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    foreach {delay corner} {max slow min fast} {
        set worst ""
        foreach register $eco_registers {
            lassign $register name pin
            set paths [find_timing_paths -path_delay $delay -corner $corner -to [get_pins $name/$pin]]
            foreach path $paths {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set where $name/$pin
                }
            }
        }
        puts [format "Changed registers %s %s: worst %.2f ps at %s" $delay $stage $worst $where]
    }
}

read_spef -corner slow $base/final.spef
read_spef -corner fast $base/final.spef
read_constraints
read_spef -corner slow $base/final.spef
read_spef -corner fast $base/final.spef
report_slack "of release 1.0"
report_paths "of release 1.0"

# ------------------------------------------------------------------
# Starting layout
# ------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set total_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr total_nets
    }
}
puts "Release 1.0: [dict size $before] cells, $total_nets routed nets"

# Fill is taken out while the new cells are placed.
set fill {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
        odb::dbInst_destroy $inst
    }
}
puts "Fill removed: [llength $fill] cells"

global_route -start_incremental

# ------------------------------------------------------------------
# New cones
# ------------------------------------------------------------------

proc leaf_net {kind args} {
    global block
    if {$kind eq "port"} {
        set bterm [$block findBTerm [lindex $args 0]]
        if {$bterm eq "NULL"} {
            error "no port [lindex $args 0]"
        }
        return [$bterm getNet]
    }
    lassign $args name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no register $name in the release 1.0 database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $name/$pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "$name.eco1_$pin"]
        $iterm connect $net
    }
    return $net
}

set new_nets [dict create]
proc cone_net {connection} {
    global block new_nets
    set kind [lindex $connection 0]
    if {$kind ne "net"} {
        return [leaf_net {*}$connection]
    }
    set name [lindex $connection 1]
    if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block $name]
    }
    return [dict get $new_nets $name]
}

set added {}
foreach cell $eco_cells {
    lassign $cell name master_name source connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach connection $connections {
        set pin [lindex $connection 0]
        [$inst findITerm $pin] connect [cone_net [lrange $connection 1 end]]
    }
    lappend added $inst
}

# Each changed register input leaves its old net for the new cone.
set old_nets {}
foreach register $eco_registers {
    lassign $register name pin connection
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend old_nets $old
    }
    $iterm connect [cone_net $connection]
}

# ------------------------------------------------------------------
# Cells that no longer drive anything
# ------------------------------------------------------------------

proc has_load {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed {}
set pending $old_nets
set lost_pins {}
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[$net isSpecial] || [has_load $net]} {
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [$inst isFixed]} {
            continue
        }
        set idle 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} {
                set idle 0
            }
        }
        if {!$idle} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} {
                lappend inputs $input
            }
        }
        lappend removed [list [$inst getName] [$master getName] {*}[$inst getLocation]]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            lappend pending $input
            dict set lost_pins [$input getName] 1
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        if {[dict exists $lost_pins [$net getName]]} {
            dict unset lost_pins [$net getName]
        }
        odb::dbNet_destroy $net
    }
}
puts "Cells removed: [llength $removed]"
foreach cell $removed {
    lassign $cell name master x y
    puts [format "Removed %s %s at (%.3f, %.3f)" $name $master [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# ------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# A new cell starts at the drivers of the old nets that it reads and at
# the register pins that it drives, and is then drawn towards the new
# cells beside it.
set is_new [dict create]
foreach inst $added {
    dict set is_new [$inst getName] 1
}
set anchors [dict create]
set neighbours [dict create]
foreach inst $added {
    set name [$inst getName]
    dict set anchors $name {}
    dict set neighbours $name {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            set owner [[$other getInst] getName]
            if {$owner eq $name} {
                continue
            }
            if {[dict exists $is_new $owner]} {
                dict lappend neighbours $name $owner
            } elseif {[$other isOutputSignal] || [$iterm isOutputSignal]} {
                dict lappend anchors $name [centre [$other getBBox]]
            }
        }
        foreach bterm [$net getBTerms] {
            dict lappend anchors $name [centre [$bterm getBBox]]
        }
    }
}

proc mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

set all_anchors {}
dict for {name points} $anchors {
    lappend all_anchors {*}$points
}
set position [dict create]
foreach inst $added {
    set name [$inst getName]
    set points [dict get $anchors $name]
    dict set position $name [mean [expr {[llength $points] > 0 ? $points : $all_anchors}]]
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $added {
        set name [$inst getName]
        set points [dict get $anchors $name]
        foreach other [dict get $neighbours $name] {
            lappend points [dict get $position $other]
        }
        if {[llength $points] > 0} {
            dict set position $name [mean $points]
        }
    }
}
foreach inst $added {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# A new cell inside a fence joins it while its rows are under 90% full,
# as in the patch stage of release 1.0.
proc fence_room {region} {
    global block
    set box  [lindex [$region getBoundaries] 0]
    set rows 0.0
    foreach row [$block getRows] {
        set outline [$row getBBox]
        set x0 [expr {max([$outline xMin], [$box xMin])}]
        set x1 [expr {min([$outline xMax], [$box xMax])}]
        if {$x1 > $x0 && [$outline yMin] >= [$box yMin] && [$outline yMax] <= [$box yMax]} {
            set rows [expr {$rows + double($x1 - $x0) * [$outline dy]}]
        }
    }
    set used 0.0
    foreach inst [$region getRegionInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    return [expr {0.9 * $rows - $used}]
}

set fenced {}
foreach inst $added {
    lassign [$inst getLocation] x y
    set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            if {[fence_room $region] >= $area} {
                $region addInst $inst
                [lindex [$region getGroups] 0] addInst $inst
                lappend fenced [list [$inst getName] [$region getName]]
            }
            break
        }
    }
}
puts "New cells joined to fences: [llength $fenced] of [llength $added]"

# One free site on either side keeps the neighbours' pin access points,
# as in the patch stage.
set_placement_padding -instances [lmap inst $added {$inst getName}] -left 1 -right 1

# Every other cell is locked, so that legalization moves only the new ones.
set status [dict create]
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || [dict exists $is_new [$inst getName]]} {
        continue
    }
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement {200 40}
dict for {inst placement} $status {
    $inst setPlacementStatus $placement
}
set_placement_padding -instances [lmap inst $added {$inst getName}] -left 0 -right 0
check_placement -verbose

foreach inst $added {
    set box [$inst getBBox]
    set fence "none"
    if {[$inst getRegion] ne "NULL"} {
        set fence [[$inst getRegion] getName]
    }
    puts [format "Added %s %s at (%.3f, %.3f), fence %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] $fence]
}

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# The finish stage's filler placement is run again. It names each filler
# by its row and site and fills a gap from the largest filler down, so
# every gap that the ECO left alone gets back the same fillers under the
# same names, and only the gaps beside new or removed cells change.
set fillers {}
foreach flavor {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose
global_connect

set now [dict create]
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        dict set now [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
}
set displaced {}
set kept_fill 0
foreach filler $fill {
    lassign $filler name master orient x y
    if {[dict exists $now $name] && [dict get $now $name] eq [list $master $x $y]} {
        incr kept_fill
        dict unset now $name
    } else {
        lappend displaced [list $name $master $x $y]
    }
}
set new_fill [dict size $now]
puts "Fill kept: $kept_fill cells, displaced: [llength $displaced], new: $new_fill"
foreach filler $displaced {
    puts "Displaced fill [lindex $filler 0] [lindex $filler 1]"
}

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Only the nets whose pins changed lose their wires: the nets of the new
# cells and the nets that fed a removed cell.
set reroute [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set reroute [$net getName] $net
        }
    }
}
foreach name [dict keys $lost_pins] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set reroute $name $net
    }
}
set cleared 0
dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "Nets routed again: [dict size $reroute] ($cleared had wires), of $total_nets routed nets"
global_route -end_incremental -congestion_report_file $build/congestion_eco1.rpt

# A new cell can leave a neighbour's pin without an access point, and the
# router then stops with DRT-1231, as in the patch stage of release 1.0.
# The net of each pin that it names loses its wire too, and the route is
# run again.
set retries {}
for {set attempt 1} {$attempt <= 6} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc           $build/eco1_drc.rpt \
            -droute_end_iter      64 \
            -verbose              1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$attempt == 6 || [llength $pins] == 0} {
        error "ECO route failed: $message"
    }
    foreach {line pin} $pins {
        set slash [string last / $pin]
        set inst  [$block findInst [string range $pin 0 $slash-1]]
        if {$inst eq "NULL"} {
            error "no instance for the pin $pin"
        }
        set net [[$inst findITerm [string range $pin $slash+1 end]] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set reroute [$net getName] $net
        lappend retries "$attempt $line"
        puts "ECO route $attempt: $line, net [$net getName] routed again"
    }
}

if {![design_is_routed]} {
    error "unrouted nets remain after the ECO route"
}
set markers 0
if {[file exists $build/eco1_drc.rpt]} {
    set stream [open $build/eco1_drc.rpt]
    while {[gets $stream line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $stream
}
puts "Router DRC markers: $markers"
set antennas [check_antennas -report_file $build/antenna_eco1.rpt]
puts "Antenna violations: $antennas"
global_connect

# ------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------

# Written before extraction, which drops the router's patches
save_stage final
write_def $build/final.def

set physical {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/final.v

# ------------------------------------------------------------------
# Parasitics and timing
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
report_slack "after the ECO"
report_paths "after the ECO"

set report $build/final_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $report
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_electrical.rpt
report_design_area

# ------------------------------------------------------------------
# Size of the change
# ------------------------------------------------------------------

set moved 0
set resized 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    incr kept
    lassign [dict get $before $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
        incr moved
    }
}
set summary [open $build/eco1_summary.txt w]
puts $summary "cone_cells_added      [llength $added]"
puts $summary "cells_removed_logic   [llength $removed]"
puts $summary "fill_displaced        [llength $displaced]"
puts $summary "fill_added            $new_fill"
puts $summary "old_cells_moved       $moved"
puts $summary "old_cells_resized     $resized"
puts $summary "new_cells_in_fences   [llength $fenced]"
puts $summary "nets_routed_again     [dict size $reroute]"
puts $summary "routed_nets_before    $total_nets"
puts $summary "route_retries         [llength $retries]"
puts $summary "router_markers        $markers"
puts $summary "antenna_violations    $antennas"
puts $summary "seconds               [expr {[clock seconds] - $start}]"
foreach line $retries {
    puts $summary "retry $line"
}
foreach pair $fenced {
    puts $summary "fence [lindex $pair 0] [lindex $pair 1]"
}
close $summary
puts [exec cat $build/eco1_summary.txt]

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

if {[ord::openroad_gui_compiled]} {
    set ::env(QT_QPA_PLATFORM) offscreen
    gui::show "save_image -width 900 \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {Tracks/Pref false} \
        -display_option {Tracks/Non\\ Pref false} \
        -display_option {Misc/Instances/Names false} \
        $build/routed.png" false
}
