# ------------------------------------------------------------------
# cts.tcl : clock trees, macro clock pins and repair after the tree
# ------------------------------------------------------------------

source flow/setup.tcl
load_stage placed

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Cells that repair or the tree builder put inside a fence join it, so that
# legalization keeps them beside the logic that they serve. A fence whose
# rows are 90% full takes no more, and legalization moves the rest just
# outside it.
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
# Macro clock pins
# ------------------------------------------------------------------

# The tree builder gives macros a tree of their own, clocked well ahead of
# the flops. Each of the 40 macro clock pins is driven by its own clock
# gate in the macro wrapper, so those gates are taken off the clock net
# here and hung on the register tree once it is built.
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
        }
        set gate [$driver getInst]
        [$gate findITerm CLK] disconnect
        lappend macro_gates [list $gate $iterm]
    }
}
if {[llength $macro_gates] != 40} {
    error "expected 40 macro clock gates, found [llength $macro_gates]"
}

# ------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------

# The RTL wrapper instantiates the smallest RVT gate. A gated branch drives
# up to 286 flops, so the gates are sized up to x4 and take the tree's SLVT.
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "Clock gates: $gates"

# A gate whose flops spread over the die gives its branch long leaf wires,
# and the tree then delays every other branch to match it. Such a gate is
# cloned, one copy for each group of flops within 40 um, on the same enable
# and test inputs.
proc span_of {points} {
    global dbu
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {($dx + $dy) / double($dbu)}]
}

# Groups the points {x y object} around count centres, seeded along the
# points sorted by x.
proc group_points {points count} {
    set sorted  [lsort -integer -index 0 $points]
    set centres {}
    for {set i 0} {$i < $count} {incr i} {
        lappend centres [lrange [lindex $sorted [expr {int(($i + 0.5) * [llength $sorted] / $count)}]] 0 1]
    }
    for {set round 0} {$round < 20} {incr round} {
        set groups [lrepeat $count {}]
        foreach point $points {
            lassign $point x y
            set best    0
            set nearest ""
            for {set i 0} {$i < $count} {incr i} {
                lassign [lindex $centres $i] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                    set best    $i
                }
            }
            lset groups $best [concat [lindex $groups $best] [list $point]]
        }
        set centres [lmap group $groups centre $centres {
            if {[llength $group] == 0} {
                set centre
            } else {
                list [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group])}] \
                     [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group])}]
            }
        }]
    }
    return [list $groups $centres]
}

set clones 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set net    [[$gate findITerm GCLK] getNet]
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [list {*}[[$iterm getInst] getLocation] $iterm]
        }
    }
    set count 1
    while {$count < [llength $points] / 8} {
        lassign [group_points $points $count] groups centres
        set widest [tcl::mathfunc::max 0 {*}[lmap group $groups {expr {[llength $group] > 1 ? [span_of $group] : 0}}]]
        if {$widest <= 40} {
            break
        }
        incr count
    }
    if {$count == 1} {
        continue
    }

    set index 0
    foreach group $groups centre $centres {
        if {[llength $group] == 0} {
            continue
        }
        set copy $gate
        if {$index > 0} {
            set copy [odb::dbInst_create $block $gate_master "[$gate getName]_$index"]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set output [odb::dbNet_create $block "[$net getName]_$index"]
            $output setSigType CLOCK
            [$copy findITerm GCLK] connect $output
            foreach point $group {
                set iterm [lindex $point 2]
                $iterm disconnect
                $iterm connect $output
            }
            if {[$gate getRegion] ne "NULL"} {
                [$gate getRegion] addInst $copy
                [$gate getGroup] addInst $copy
            }
            incr clones
        }
        $copy setLocation {*}$centre
        $copy setPlacementStatus PLACED
        incr index
    }
}
global_connect
puts "Clock gate copies: $clones"

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above, so the builder and the repair below use M5's values.
set_wire_rc -clock -layer M5

# SLVT buffers take about 50 ps off an LVT tree of this size, which the
# 350 ps insertion limit needs. Dummy loads are left out, so every cell of
# the tree drives a sink.
clock_tree_synthesis \
    -buf_list                     BUFx12f_ASAP7_75t_SL \
    -root_buf                     BUFx16f_ASAP7_75t_SL \
    -sink_clustering_enable \
    -sink_clustering_size         30 \
    -sink_clustering_max_diameter 60 \
    -dont_use_dummy_load \
    -repair_clock_nets

# ------------------------------------------------------------------
# Root
# ------------------------------------------------------------------

# The die centre falls on the kernel store, so the buffers that the clk
# trunk feeds are moved to the free rows nearest to it, outside every fence.
set die        [$block getDieArea]
set centre_x   [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y   [expr {([$die yMin] + [$die yMax]) / 2}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set fences {}
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_spot {width} {
    global block fences site_width centre_x centre_y dbu
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y   [$box yMin]
        if {abs($y - $centre_y) > 20 * $dbu} {
            continue
        }
        for {set x [$box xMin]} {$x + $width <= [$box xMax]} {incr x $site_width} {
            set free 1
            foreach fence $fences {
                lassign $fence x0 y0 x1 y1
                if {$x + $width > $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                    set free 0
                    break
                }
            }
            if {!$free} {
                continue
            }
            set distance [expr {abs($x + $width / 2 - $centre_x) + abs($y - $centre_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $x $y [$row getOrient]]
            }
        }
    }
    if {$best eq ""} {
        error "no free row near the die centre"
    }
    return [lrange $best 1 end]
}

# The builder's root is clkbuf_0_clk. The head of the register tree's delay
# chain, which the trunk also feeds, stays where the builder put it.
set trunk [[$block findBTerm clk] getNet]
set root  [$block findInst clkbuf_0_clk]
if {$root eq "NULL"} {
    error "the tree has no root buffer clkbuf_0_clk"
}
lassign [free_spot [[$root getMaster] getWidth]] x y orient
$root setLocation $x $y
$root setOrient $orient
puts [format "Root %s at (%.2f, %.2f) um" [$root getName] [microns $x] [microns $y]]

# ------------------------------------------------------------------
# Tree queries
# ------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
        return ""
    }
    return [get_property $pin arrival_max_rise]
}

# The clock arrival of a net, at its first load
proc net_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return [arrival $iterm]
        }
    }
    return ""
}

proc centre_of {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean arrival at the flops whose names start with a prefix
proc flop_arrival {prefix} {
    global block
    set sum   0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        if {[string first $prefix [string map {\\ ""} [$inst getName]]] != 0} {
            continue
        }
        set value [arrival [$inst findITerm CLK]]
        if {$value ne ""} {
            set sum [expr {$sum + $value}]
            incr count
        }
    }
    if {$count > 0} {
        return [expr {$sum / $count}]
    }
    set parent [string range $prefix 0 [string last . [string range $prefix 0 end-1]]]
    if {$parent eq ""} {
        error "no clocked flops under $prefix"
    }
    return [flop_arrival $parent]
}

# Nets of the clk tree that no clock gate follows, with their arrival and
# driver location
proc tree_candidates {} {
    global block
    set trunk   [[$block findBTerm clk] getNet]
    set ungated {}
    set pending [list $trunk]
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net ne $trunk} {
            lappend ungated $net
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match BUFx* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend pending $output
            }
        }
    }
    set candidates {}
    foreach net $ungated {
        set driver [$net getFirstOutput]
        set value  [net_arrival $net]
        if {$driver eq "NULL" || $value eq ""} {
            continue
        }
        lappend candidates [list $net $value {*}[centre_of $driver]]
    }
    return $candidates
}

# ------------------------------------------------------------------
# Clock buffers outside the fences
# ------------------------------------------------------------------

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

# A leaf buffer that the builder leaves over a macro or between fences would
# be legalized outside every fence. In run s02 one such leaf buffer ended
# 50 um from its 13 bank registers, and their clock pins saw 65 ps of slew.
# Each such buffer is moved to the centre of its sinks, inside the fence
# that holds most of them, or outside every fence when most lie outside.
# Sinks outside the fences vote too: counting only fenced ones pulled lane
# leaves into a bank strip 70 um from most of their registers (run c10).
# Buffers that drive further buffers or gates stay where the builder put
# them, since moving one such buffer into a corner fence added 100 ps to
# its whole subtree in the same run.
set pulled 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master getType] ne "CORE" || ![string match BUF* [$master getName]]} {
        continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
    }
    lassign [$inst getLocation] x y
    if {[region_at $x $y] ne "NULL" || ![leaf_net [$output getNet]]} {
        continue
    }
    set sinks {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [list {*}[centre_of $iterm] $iterm]
        }
    }
    if {[llength $sinks] == 0} {
        continue
    }
    place_driver $inst $sinks
    incr pulled
}
puts "Leaf clock buffers moved to the centre of their sinks: $pulled"

# ------------------------------------------------------------------
# Macro clock gates on the tree
# ------------------------------------------------------------------

estimate_parasitics -placement
set candidates [tree_candidates]

# Write clocks are hung where the tree reaches the flops of their own unit.
# Read clocks are hung one buffer earlier, which leaves the macros' 50 ps
# hold to the address and enable paths.
set early 25.0

proc macro_target {iterm} {
    global early
    set name   [string map {\\ ""} [[$iterm getInst] getName]]
    set target [flop_arrival [string range $name 0 [string first ".u_ram" $name]]]
    if {[[$iterm getMTerm] getName] eq "rclk"} {
        set target [expr {$target - $early}]
    }

    # Gated kernel column flops sit late, and a kernel macro matched to them
    # reached 347 ps in run c13, so every macro target stays 30 ps inside
    # the 350 ps insertion limit.
    return [expr {min($target, 320.0)}]
}

# The tree net nearest in arrival to the target, within reach of the pin.
# Each micron of input wire is taken to add about 0.3 ps. The kernel
# macros in the north-west corner can lie more than 60 um from every
# ungated net, so the reach grows in steps until a net is found.
proc best_net {iterm target delay} {
    global candidates dbu
    lassign [centre_of $iterm] pin_x pin_y
    foreach reach {60 90 120} {
        set best {}
        foreach candidate $candidates {
            lassign $candidate net value x y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            if {$distance > $reach} {
                continue
            }
            set cost [expr {abs($value + $delay + 0.3 * $distance - $target) + 0.2 * $distance}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $net]
            }
        }
        if {$best ne ""} {
            return [lindex $best 1]
        }
    }
    error "no clock net within 120 um of [[$iterm getInst] getName]"
}

# Each gate goes into the channel that the macro pins face, 2 um from the
# macro at the height of its pin. A macro clock pin loads 25 fF, on which
# the x5 gate gives about 38 ps of slew at the typical corner.
set macro_gate_master [$db findMaster ICGx5_ASAP7_75t_SL]
foreach entry $macro_gates {
    lassign $entry gate iterm
    set macro  [$iterm getInst]
    set box    [$macro getBBox]
    set offset [expr {2 * $dbu}]
    $gate swapMaster $macro_gate_master
    set x      [expr {[$macro getOrient] eq "MY" ? [$box xMax] + $offset : [$box xMin] - $offset - [$macro_gate_master getWidth]}]
    $gate setLocation $x [lindex [centre_of $iterm] 1]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect [best_net $iterm [macro_target $iterm] 35.0]
}
global_connect

# A second pass uses the delay that each gate has now.
estimate_parasitics -placement
foreach entry $macro_gates {
    lassign $entry gate iterm
    set input [$gate findITerm CLK]
    set delay [expr {[arrival $iterm] - [net_arrival [$input getNet]]}]
    set net   [best_net $iterm [macro_target $iterm] $delay]
    if {$net ne [$input getNet]} {
        $input disconnect
        $input connect $net
    }
}
global_connect

# ------------------------------------------------------------------
# Slow clock leaves
# ------------------------------------------------------------------

# Sign-off holds clock pins to 60 ps at the typical corner, which reads
# about 7% higher at the slow one. Release 1.1 split its slow leaves after
# routing. On its tree stage the estimate already showed them: the ten nets
# over 45 ps after routing read 47 to 74 ps here, and no routed net was
# more than 10 ps slower than its estimate. Each net whose sinks see more
# than 40 ps at the slow corner is therefore split here, in two groups of
# nearby sinks, and the second group gets a copy of the driver with the
# same inputs at the centre of its sinks. A split net is checked again in
# the next round.
proc slow_clock_drivers {} {
    set drivers [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin slew_max_rise] <= 40.0 && [get_property $pin slew_max_fall] <= 40.0} {
            continue
        }
        set net    [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {$driver eq ""} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        dict set drivers [$inst getName] $inst
    }
    return $drivers
}

for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set slow_drivers [slow_clock_drivers]
    puts "Round $round: clock drivers with a slow edge at a sink: [dict size $slow_drivers]"
    if {[dict size $slow_drivers] == 0} {
        break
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

        set copy [odb::dbInst_create $block [$inst getMaster] "${name}_split$round"]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        set half [odb::dbNet_create $block "[$net getName]_split$round"]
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
        puts "Clock net [$net getName]: [llength $kept] sinks kept at $kept_at, [llength $moved] moved to ${name}_split$round at $moved_at"
    }
    global_connect
    puts "Round $round: clock nets split: $split"
}

# ------------------------------------------------------------------
# Write register clocks
# ------------------------------------------------------------------

# The tree builder balances gated branches coarsely. In run d02 a copy of a
# bank's write gate clocked its part of the write data register 45 ps ahead
# of the select registers that start the one-cycle accumulate, although the
# bank's means differed by under 10 ps. Each copy of each write gate is
# therefore moved to the tree net that brings its own registers to 25 ps
# after the latest select, which also covers the 5% derates on the parts of
# the two clock paths that are not shared. The write register then has most of a cycle to
# the macro, whose write clock is hung on the tree afterwards as before.
estimate_parasitics -placement

# The splits above changed the arrivals, so the tree nets are read again.
estimate_parasitics -placement
set candidates [tree_candidates]

# Clock pins of the registers behind a clock net, through its buffers
proc registers_below {net} {
    set pins    {}
    set pending [list $net]
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUFx* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

proc arrivals_of {pins pattern} {
    set values {}
    foreach iterm $pins {
        if {[string match $pattern [string map {\\ ""} [[$iterm getInst] getName]]]} {
            set value [arrival $iterm]
            if {$value ne ""} {
                lappend values $value
            }
        }
    }
    return $values
}

for {set bank 0} {$bank < 16} {incr bank} {
    # Brackets are escaped, since the names are matched as patterns.
    set prefix "u_banks.g_bank\\\[$bank\\\].u_bank"
    set selects    {}
    set gates      {}
    set accumulate {}
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[string match "$prefix.u_accumulate_gate.u_icg*" $name]} {
            lappend selects {*}[arrivals_of [registers_below [[$inst findITerm GCLK] getNet]] "$prefix.select_q*"]
            lappend accumulate $inst
        } elseif {[string match "$prefix.u_write_gate.u_icg*" $name]} {
            lappend gates $inst
        }
    }
    if {[llength $selects] == 0 || [llength $gates] == 0} {
        error "bank $bank: no select registers or no write gate found"
    }
    set latest [tcl::mathfunc::max {*}$selects]
    foreach gate $gates {
        set writes [arrivals_of [registers_below [[$gate findITerm GCLK] getNet]] "$prefix.write_data_q*"]
        if {[llength $writes] == 0} {
            continue
        }
        set mean   [expr {[tcl::mathop::+ {*}$writes] / [llength $writes]}]
        set shift  [expr {$latest + 25.0 - $mean}]

        # The move stops 10 ps short of the 350 ps insertion limit, which
        # bank 6's write registers passed by 2 ps in run c05.
        set room [expr {340.0 - [tcl::mathfunc::max {*}$writes]}]
        if {$shift > $room} {
            set shift $room
        }
        set clock  [$gate findITerm CLK]
        set net    [best_net $clock [expr {[arrival $clock] + $shift}] 0.0]
        if {$net ne [$clock getNet]} {
            $clock disconnect
            $clock connect $net
        }
        puts [format "%s: %d write registers at %+.1f ps against the latest select, moved by %+.1f ps" \
            [$gate getName] [llength $writes] [expr {$mean - $latest}] $shift]
    }

    # What the tree's nets and the insertion limit leave short is taken
    # from the other side: the select registers' gates move to an earlier
    # tree net. In run c15 bank 5's write registers stayed level with its
    # selects, because no net near the write gates arrived late enough.
    estimate_parasitics -placement
    set short 0.0
    foreach gate $gates {
        set writes [arrivals_of [registers_below [[$gate findITerm GCLK] getNet]] "$prefix.write_data_q*"]
        if {[llength $writes] > 0} {
            set mean  [expr {[tcl::mathop::+ {*}$writes] / [llength $writes]}]
            set short [expr {max($short, $latest + 25.0 - $mean)}]
        }
    }
    if {$short > 5.0} {
        foreach gate $accumulate {
            set clock [$gate findITerm CLK]
            set net   [best_net $clock [expr {[arrival $clock] - $short}] 0.0]
            if {$net ne [$clock getNet]} {
                $clock disconnect
                $clock connect $net
            }
            puts [format "%s: select registers moved by %+.1f ps" [$gate getName] [expr {-$short}]]
        }
    }
}
global_connect

# ------------------------------------------------------------------
# Scan order by leaf
# ------------------------------------------------------------------

source flow/restitch.tcl

# ------------------------------------------------------------------
# Legalization of the tree
# ------------------------------------------------------------------

join_fences
detailed_placement -max_displacement {500 100}
check_placement -verbose

# ------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------

# The port budgets count from the mean register arrival, which exists only
# now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

# The flow constraints leave scan_en and test_mode free, so functional and
# shift paths are repaired together. Setup binds at the slow corner and hold
# at the fast one. The constraints already hold 10 ps of hold uncertainty,
# so the hold margin only covers what routing moves: the worst hold slack
# fell by 4.6 ps from global to detailed route in run d03, and by 5.6 ps
# through the ECO's reroute in run e01.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold  -hold_margin 6
source flow/hold_report.tcl
report_hold_buffers "the tree"

join_fences
detailed_placement -max_displacement {500 100}
optimize_mirroring
check_placement -verbose

global_connect
save_stage cts

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement

# Clock sinks of a port: flop and macro clock pins behind its buffers and
# clock gates
proc clock_sinks {port} {
    global block
    set sinks   {}
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            set name   [$master getName]
            if {[string match BUFx* $name] || [string match ICG* $name]} {
                set output [[$iterm getInst] getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } elseif {[$master isBlock]} {
                lappend sinks [list macro $iterm]
            } elseif {[$master isSequential]} {
                lappend sinks [list flop $iterm]
            }
        }
    }
    return $sinks
}

# Insertion delay of every register and macro clock pin at the slow corner,
# with the late derate of the sign-off constraints
set report [open $build/cts_insertion.rpt w]
puts $report [format "%-70s %-8s %-8s %8s" "Clock pin" "Clock" "Class" "Arrival"]
set classes [dict create]
foreach clock {clk ring_clk} {
    foreach sink [clock_sinks $clock] {
        lassign $sink class iterm
        set value [arrival $iterm]
        if {$value eq ""} {
            error "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict lappend classes "$clock $class" $value
        puts $report [format "%-70s %-8s %-8s %8.1f" \
            "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" $clock $class $value]
    }
}
close $report

puts "Insertion delay at the slow corner, ps:"
puts [format "  %-16s %6s %8s %8s %8s" "Sinks" "Count" "Min" "Mean" "Max"]
dict for {key values} $classes {
    set sorted [lsort -real $values]
    set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "  %-16s %6d %8.1f %8.1f %8.1f" $key [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
    if {[lindex $sorted end] > 350.0} {
        puts "WARNING: $key insertion delay over 350 ps"
    }
}

# Clock pin slew at the slow corner, on estimated wires
set worst_slew 0.0
set worst_pin  ""
set over       0
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk] [get_pins -hierarchical */rclk] [get_pins -hierarchical */wclk]] {
    if {[get_nets -quiet -of_objects $pin] eq ""} {
        continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > 40.0} {
        incr over
    }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin  [get_full_name $pin]
    }
}
puts [format "Clock pin slew at the slow corner: worst %.1f ps at %s, %d pins over 40 ps" $worst_slew $worst_pin $over]

# Clock buffers against the macro boxes
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set overlaps 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set outline [$macro getBBox]
        if {[$box xMax] > [$outline xMin] && [$box xMin] < [$outline xMax] && [$box yMax] > [$outline yMin] && [$box yMin] < [$outline yMax]} {
            puts "WARNING: clock buffer [$inst getName] overlaps macro [$macro getName]"
            incr overlaps
        }
    }
}
puts "Clock buffers over macros: $overlaps"

report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $build/cts_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded >> $build/cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_electrical.rpt
