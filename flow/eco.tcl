# ------------------------------------------------------------------
# eco.tcl : timing repair on the routed database
# ------------------------------------------------------------------

source flow/setup.tcl

read_db $build/routed.odb
set ::clock_tree_built 1
read_constraints
source_parasitics
set_routing_layers -signal M2-M7 -clock M6-M7

set block [ord::get_db_block]

# Cells that repair puts inside a fence join it while its rows are under
# 90% full. Legalization moves the others just outside.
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

proc join_fences {} {
    global block
    set room {}
    foreach region [$block getRegions] {
        dict set room $region [fence_room $region]
    }
    set joined  0
    set refused 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach region [$block getRegions] {
            set box [lindex [$region getBoundaries] 0]
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
                if {[dict get $room $region] < $area} {
                    incr refused
                    break
                }
                dict set room $region [expr {[dict get $room $region] - $area}]
                $region addInst $inst
                [lindex [$region getGroups] 0] addInst $inst
                incr joined
                break
            }
        }
    }
    puts "Cells joined to fences: $joined, left outside full fences: $refused"
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_input.spef
read_spef -corner slow $build/eco_input.spef
read_spef -corner fast $build/eco_input.spef

set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
puts [format "Routed slack: setup %.1f ps, hold %.1f ps" [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]

# Clock buffers whose sinks see a slow edge. Sign-off holds clock pins to
# 60 ps at the typical corner, which reads about 7% higher at the slow one.
# The ECO's reroute made one leaf 20 ps slower (run d02), and after a split
# at 50 ps eight pins still read 62 ps at TT (run s03), so nets over 45 ps
# at the slow corner are taken.
set slow_drivers [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max_rise] <= 45.0 && [get_property $pin slew_max_fall] <= 45.0} {
        continue
    }
    set net    [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    set inst   [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    dict set slow_drivers [$inst getName] $inst
}
puts "Clock drivers with a slow edge at a sink: [dict size $slow_drivers]"

# Data pins within 10% of Liberty's 320 ps slew limit at the slow corner
# (eight such pins failed sign-off in run d02)
set slow_pins {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    if {[get_property $pin slew_max_rise] <= 288.0 && [get_property $pin slew_max_fall] <= 288.0} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        continue
    }
    lappend slow_pins $pin
}
puts "Data pins with a slow edge: [llength $slow_pins]"

# Setup and hold alone are left to the threshold swaps of the next stage,
# which keep every wire. The reroute below moved setup by 7 ps and hold by
# 6 ps (runs d02 and e01), so it runs only for a slow edge, which a swap
# cannot mend.
# Extraction drops the detailed router's patches from the database, so the
# routed database is copied as it was read, with the parasitics beside it.
if {[dict size $slow_drivers] == 0 && [llength $slow_pins] == 0} {
    puts "ECO: no slow edge, the routed database passes through unchanged"
    file copy -force $build/routed.odb $build/eco.odb
    file copy -force $build/eco_input.spef $build/eco.spef
    exit
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Masters and locations before the repair, to find the nets to reroute
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Netlist changes from here on are routed globally at the end.
global_route -start_incremental

# The drivers of slow data pins get a stronger cell of the same function
# and threshold voltage.
proc next_size {master} {
    if {![regexp {^([A-Za-z0-9]+x)(\d+)(f?)_ASAP7_75t_([A-Z]+)$} $master -> base drive fast flavor]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            if {[regexp "^${base}(\\d+)f?_ASAP7_75t_${flavor}\$" [$candidate getName] -> other] &&
                $other > $drive && ($best eq "" || $other < $best_drive)} {
                set best       [$candidate getName]
                set best_drive $other
            }
        }
    }
    return $best
}

set resized [dict create]
foreach pin $slow_pins {
    set net    [get_nets -quiet -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
        continue
    }
    set inst   [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[dict exists $resized [$inst getName]]} {
        continue
    }
    set bigger [next_size [[$inst getMaster] getName]]
    if {$bigger ne ""} {
        dict set resized [$inst getName] 1
        puts "Slow input [get_full_name $pin]: driver [$inst getName] [[$inst getMaster] getName] to $bigger"
        $inst swapMaster [[ord::get_db] findMaster $bigger]
    }
}
puts "Drivers of slow data pins resized: [dict size $resized]"

# A larger buffer alone left such a leaf at 77 ps (run d02), since its
# wire spans a whole bank pair. Each slow clock net is therefore split in
# two groups of nearby sinks, and the second group gets a copy of the
# driver with the same inputs, at the centre of its sinks. The driver of a
# leaf moves to the centre of the sinks that it keeps: in run s04 it kept
# its place, 30 um from them, and those read 67 ps at TT.
proc region_at {x y} {
    global block
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return $region
        }
    }
    return NULL
}

# Two groups by alternating assignment and centres, starting from the two
# sinks furthest apart along the net's wider side
proc two_groups {sinks} {
    set xs   [lmap sink $sinks {lindex $sink 0}]
    set ys   [lmap sink $sinks {lindex $sink 1}]
    set wide [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sorted  [lsort -integer -index $wide $sinks]
    set centres [list [lrange [lindex $sorted 0] 0 1] [lrange [lindex $sorted end] 0 1]]
    for {set pass 0} {$pass < 10} {incr pass} {
        set groups {{} {}}
        foreach sink $sorted {
            lassign $sink x y
            set distances [lmap centre $centres {expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}}]
            set side [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
            lset groups $side [linsert [lindex $groups $side] end $sink]
        }
        if {[llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0} {
            set half [expr {[llength $sorted] / 2}]
            return [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
        }
        set centres [lmap group $groups {
            list [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}] \
                 [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
        }]
    }
    return $groups
}

# The driver goes to the centre of its sinks, inside the fence that holds
# most of them, or outside every fence when most lie outside them.
proc place_driver {inst sinks} {
    set master [$inst getMaster]
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / double([llength $sinks]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks]))}]
    set votes [dict create]
    foreach sink $sinks {
        dict incr votes [region_at [lindex $sink 0] [lindex $sink 1]]
    }
    set best NULL
    dict for {region count} $votes {
        if {$best eq "NULL" || $count > [dict get $votes $best]} {
            set best $region
        }
    }
    if {[$inst getRegion] ne "NULL" && [$inst getRegion] ne $best} {
        [$inst getGroup] removeInst $inst
        [$inst getRegion] removeInst $inst
    }
    if {$best ne "NULL"} {
        set box [lindex [$best getBoundaries] 0]
        set x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
        if {[$inst getRegion] eq "NULL"} {
            $best addInst $inst
            [lindex [$best getGroups] 0] addInst $inst
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return [format "(%.1f, %.1f) in %s" [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$best eq "NULL" ? "no fence" : [$best getName]}]]
}

# A net that feeds further clock buffers or gates keeps its driver where
# it is, because moving it shifts the latency of whole subtrees (moving
# them all opened hold misses of 17 ps in a trial on run s04).
proc leaf_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        foreach other [[$iterm getInst] getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
                return 0
            }
        }
    }
    return 1
}

set split 0
dict for {name inst} $slow_drivers {
    set output [$inst getFirstOutput]
    set net    [$output getNet]
    set sinks  {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [list {*}[[$iterm getInst] getLocation] $iterm]
        }
    }
    if {[llength $sinks] < 4} {
        continue
    }
    lassign [two_groups $sinks] kept moved

    set copy [odb::dbInst_create $block [$inst getMaster] "${name}_split"]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    set half [odb::dbNet_create $block "[$net getName]_split"]
    $half setSigType CLOCK
    [$copy findITerm [[$output getMTerm] getName]] connect $half
    foreach sink $moved {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $half
    }
    set kept_at  "(kept in place)"
    if {[leaf_net $net]} {
        set kept_at [place_driver $inst $kept]
    }
    set moved_at [place_driver $copy $moved]
    incr split
    puts "Clock net [$net getName]: [llength $kept] sinks kept at $kept_at, [llength $moved] moved to ${name}_split at $moved_at"
}
global_connect
puts "Clock nets split: $split"

# Buffering on the routed nets stopped with RSZ-0074 (a global route that
# reaches one of eight pins), and buffer removal crashed, so setup is
# repaired by sizing, threshold swaps and pin swaps alone. A fresh global
# route of every net, tried first, made the router redo the whole block.
# The reroute after the repair moved setup by 7 ps (run d02), so the repair
# aims 15 ps above zero.
repair_timing -setup -setup_margin 15 -skip_buffering -skip_gate_cloning -skip_buffer_removal

# Hold repaired to 5 ps here came out at -4.64 ps after the reroute (run
# e03), so the margin is 12 ps.
repair_timing -hold -hold_margin 12

# Unchanged cells are locked during legalization, so that only new and
# resized cells move and the other routed nets keep their wires.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
join_fences
detailed_placement -max_displacement {500 100}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Every signal net of a new, resized or moved cell loses its wires, so that
# the router connects it afresh.
set changed 0
set nets    [dict create]
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets $net 1
        }
    }
}
puts "ECO: $changed cells changed, [dict size $nets] nets touched"
global_route -end_incremental -congestion_report_file $build/congestion_eco.rpt

# With the other wires kept, the detailed router redid every tile against
# them and reached 779,332 markers in its first pass (run d02). Every wire
# is therefore removed, and the block is routed again from the global
# routes, which the incremental pass has brought up to date.
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "ECO: wires removed from $cleared nets"

detailed_route \
    -output_drc           $build/eco_drc.rpt \
    -droute_end_iter      64 \
    -verbose              1

if {![design_is_routed]} {
    error "unrouted nets remain after the ECO route"
}
global_connect
save_stage eco

# ------------------------------------------------------------------
# Timing after the ECO
# ------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
read_spef -corner slow $build/eco.spef
read_spef -corner fast $build/eco.spef
puts "Slack after the ECO:"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

set slow_clock_pins 0
set worst_clock_slew 0.0
foreach pin [get_pins -hierarchical */CLK] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst_clock_slew [expr {max($worst_clock_slew, $slew)}]
    if {$slew > 45.0} {
        incr slow_clock_pins
    }
}
puts [format "Clock pins over 45 ps at SS after the ECO: %d, worst %.1f ps" $slow_clock_pins $worst_clock_slew]
