# ------------------------------------------------------------------
# trim.tcl : threshold-voltage swaps on the routed database
# ------------------------------------------------------------------

source flow/setup.tcl

read_db $build/routed.odb
set ::clock_tree_built 1
source_parasitics

set block [ord::get_db_block]
set db    [ord::get_db]

# The L, R and SL flavors of a cell share one layout apart from the
# implant layers, so a swap between them leaves every wire and pin where
# it is. The routed wires are therefore kept, and the slack found here is
# what sign-off extracts.

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The detailed route stage writes the parasitics of its database. Extracting here
# would drop the router's patches from the database that is saved (run s03
# lost 12 of them, and the GDS broke via enclosure rules by the thousand).
#
# The port budgets count from the register nearest the mean clock
# arrival, which the SDC picks when it is read. Picked before the SPEF,
# from estimated wires, that register sat 17 ps early at SS in run s04,
# and a pixel input path read +16 ps here and -1.9 ps at sign-off. The
# SPEF is therefore read first, and again after the SDC, as sign-off does,
# because the timer keeps the reduced net models that the SDC's arrival
# query built.
read_spef -corner slow $build/routed.spef
read_spef -corner fast $build/routed.spef
read_constraints
read_spef -corner slow $build/routed.spef
read_spef -corner fast $build/routed.spef

# Sign-off times one corner at a time, so its reference register is the
# one nearest the slow corner's mean. With both corners loaded, this
# session picks the register nearest the mean at both, and its offset
# from the slow mean is added to the setup margin of port paths.
sta::worst_slack_cmd max
set port_offset 0.0
foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    set latency [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1]
    if {![dict exists $latency $clock slow]} {
        error "no slow-corner latency at the reference register $label of $clock"
    }
    set offset [expr {[sta::time_sta_ui [dict get $latency $clock slow]] - [mean_clock_arrival $clock slow]}]
    puts [format "Port reference of %s: %s, %+.2f ps from the mean at SS" $clock $label $offset]
    set port_offset [expr {max($port_offset, abs($offset))}]
}

proc report_slack {stage} {
    puts [format "Slack %s: setup %.2f ps (TNS %.2f), hold %.2f ps (TNS %.2f)" $stage \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}
report_slack "before the swaps"

# ------------------------------------------------------------------
# Flavors
# ------------------------------------------------------------------

set order {L R SL}

proc flavor_of {master} {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
        return $flavor
    }
    return ""
}

# The same cell in another flavor, when its outline is the same
proc flavor_master {master flavor} {
    global db
    regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] "_ASAP7_75t_$flavor" name
    set other [$db findMaster $name]
    if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
        return NULL
    }
    return $other
}

# Data cells only: the clock tree, its gates and the macros stay as built,
# so that skew and insertion do not move.
proc swappable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [flavor_of $master] eq ""} {
        return 0
    }
    set name [$inst getName]
    if {[string match clkbuf* $name] || [string match delaybuf* $name] || [string match ICG* [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

# Cells of a timing path, in path order
proc path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin  [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ni $cells} {
            lappend cells $inst
        }
    }
    return $cells
}

set original [dict create]

proc swap {inst flavor} {
    global original
    set master [$inst getMaster]
    set other  [flavor_master $master $flavor]
    if {$other eq "NULL"} {
        return 0
    }
    if {![dict exists $original $inst]} {
        dict set original $inst [flavor_of $master]
    }
    $inst swapMaster $other
    return 1
}

# ------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------

# Every data cell on a path under the margin takes the SL flavor. A cell
# whose swap opens a hold miss goes back to its own flavor and is left
# alone from then on.
set setup_margin 10.0
set port_margin  [expr {$setup_margin + $port_offset}]
set frozen       [dict create]

# Macro clock gate enables under 100 ps of setup slack at SS break the
# floorplan rule for gate enables (specification, section 4.6), so their
# paths take the same swaps below 100 ps plus the setup margin.
set gate_margin [expr {100.0 + $setup_margin}]
set gate_pins   {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || $net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                lappend gate_pins [get_pins "[[$driver getInst] getName]/ENA"]
            }
        }
    }
}
puts "Macro clock gate enables: [llength $gate_pins]"

# The cells of every path under the margin. A search frees the paths of
# the one before it, so each result is read at once.
proc setup_cells {} {
    global setup_margin port_margin gate_margin gate_pins
    set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $setup_margin]
    set cell_lists [lmap path $paths {path_cells $path}]
    foreach ports [list [list -from [all_inputs]] [list -to [all_outputs]]] {
        set paths [find_timing_paths {*}$ports -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $port_margin]
        lappend cell_lists {*}[lmap path $paths {path_cells $path}]
    }
    set paths [find_timing_paths -to $gate_pins -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $gate_margin]
    lappend cell_lists {*}[lmap path $paths {path_cells $path}]
    return $cell_lists
}

for {set round 1} {$round <= 8} {incr round} {
    set cell_lists [setup_cells]
    if {[llength $cell_lists] == 0} {
        break
    }
    set swapped {}
    foreach cells $cell_lists {
        foreach inst $cells {
            if {[dict exists $frozen $inst] || ![swappable $inst] || [flavor_of [$inst getMaster]] eq "SL"} {
                continue
            }
            if {[swap $inst SL]} {
                lappend swapped $inst
            }
        }
    }
    if {[llength $swapped] == 0} {
        break
    }

    set reverted 0
    set misses [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max 0]
    foreach cells [lmap path $misses {path_cells $path}] {
        foreach inst $cells {
            if {$inst in $swapped && ![dict exists $frozen $inst]} {
                swap $inst [dict get $original $inst]
                dict set frozen $inst 1
                incr reverted
            }
        }
    }
    puts [format "Setup round %d: %d paths under %.1f ps, %d cells to SL, %d put back for hold" \
        $round [llength $cell_lists] $setup_margin [llength $swapped] $reverted]
    report_slack "after setup round $round"
}

# ------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------

# Each cell on a path under the hold margin tries the other flavors, and
# keeps the one that gives its endpoint the most hold slack while setup
# stays above its floor. The slower flavor is not always the later one: in
# a trial on run s02, L in place of R made a buffer behind a weak flop 4 ps
# faster at the fast corner.
#
# Hold inside a block reads 4 to 6 ps worse in flat timing of the chip than
# in the block alone, so the swaps aim at 5 ps rather than 0. They may not
# take setup below the setup margin, or below what the setup rounds left.
set hold_margin 5.0
set setup_floor [expr {min($setup_margin, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]

proc pin_slack {pin kind} {
    set value [get_property $pin slack_$kind]
    if {$value eq "INF" || $value eq ""} {
        return 1e9
    }
    return $value
}

proc gate_slack {} {
    global gate_pins
    set worst 1e9
    foreach pin $gate_pins {
        set worst [expr {min($worst, [pin_slack $pin max])}]
    }
    return $worst
}

set gate_floor [expr {min($gate_margin, [gate_slack])}]
puts [format "Gate enable slack after the setup rounds: %.2f ps" [gate_slack]]

proc port_slack {} {
    set worst 1e9
    foreach ports [list [list -from [all_inputs]] [list -to [all_outputs]]] {
        foreach path [find_timing_paths {*}$ports -path_delay max -group_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

# The port search takes seconds, so it runs only where the two reference
# registers differ by more than 1 ps.
proc setup_ok {} {
    global port_offset setup_floor gate_floor
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_floor} {
        return 0
    }
    if {[gate_slack] < $gate_floor} {
        return 0
    }
    if {$port_offset > 1.0} {
        return [expr {[port_slack] >= $port_offset}]
    }
    return 1
}

for {set round 1} {$round <= 4} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $hold_margin]
    if {[llength $paths] == 0} {
        break
    }
    set work {}
    foreach path $paths {
        lappend work [list [get_full_name [get_property $path endpoint]] [path_cells $path]]
    }
    set kept 0
    foreach item $work {
        lassign $item endpoint cells
        set pin [get_pins $endpoint]
        foreach inst $cells {
            if {![swappable $inst]} {
                continue
            }
            set start [flavor_of [$inst getMaster]]
            set best  $start
            set best_slack [pin_slack $pin min]
            foreach flavor $order {
                if {$flavor eq $start || ![swap $inst $flavor]} {
                    continue
                }
                set slack [pin_slack $pin min]
                if {$slack > $best_slack + 0.01 && [setup_ok]} {
                    set best       $flavor
                    set best_slack $slack
                }
            }
            swap $inst $best
            if {$best ne $start} {
                incr kept
            }
            if {$best_slack >= $hold_margin} {
                break
            }
        }
    }
    puts [format "Hold round %d: %d paths under %.1f ps, %d cells changed" $round [llength $paths] $hold_margin $kept]
    report_slack "after hold round $round"
    if {$kept == 0} {
        break
    }
}

# ------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------

# No stage after global route repairs slew, and a routed net can come out
# slower than its estimate there (run s23: raw_ret0[32] at 329.9 ps at SS,
# against Liberty's limit of 320 ps). The driver of each net within 3% of
# the limit takes a faster flavor, which keeps every wire, as long as hold
# stays above what the hold rounds left.
set slew_limit  320.0
set slew_margin 0.97
set hold_floor  [expr {min($hold_margin, [sta::time_sta_ui [sta::worst_slack_cmd min]])}]
set faster      [dict create R {L SL} L {SL} SL {}]

# The macros' Liberty gives their pins no slew limit, and sign-off judges
# none, so the design-wide limit set below leaves them out.
proc slew_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            set pin [get_pins -quiet $name]
            if {$pin ne "" && [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
                continue
            }
            lappend pins $name
        } elseif {[string match "*VIOLATED*" $line]} {
            error "slew report line not understood: $line"
        }
    }
    return $pins
}

proc slew_drivers {pins} {
    set drivers {}
    foreach name $pins {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {$net eq ""} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {$inst ni $drivers} {
                lappend drivers $inst
            }
        }
    }
    return $drivers
}

set_max_transition [expr {$slew_limit * $slew_margin}] [current_design]
set near [slew_pins]
set changed_drivers 0
foreach inst [slew_drivers $near] {
    if {![swappable $inst]} {
        puts "Slew: driver [$inst getName] is not swappable"
        continue
    }
    set start [flavor_of [$inst getMaster]]
    set kept  $start
    foreach flavor [dict get $faster $start] {
        if {![swap $inst $flavor]} {
            continue
        }
        if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $hold_floor && [setup_ok]} {
            set kept $flavor
            break
        }
    }
    swap $inst $kept
    if {$kept ne $start} {
        incr changed_drivers
        puts "Slew: [$inst getName] from $start to $kept"
    }
}
puts [format "Slew round: %d pins within %.0f%% of %.0f ps, %d drivers changed" \
    [llength $near] [expr {100.0 * (1.0 - $slew_margin)}] $slew_limit $changed_drivers]
set_max_transition $slew_limit [current_design]
puts "Pins over the slew limit after the swaps: [llength [slew_pins]]"

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

set changed 0
set count   [dict create L 0 R 0 SL 0]
dict for {inst flavor} $original {
    if {[flavor_of [$inst getMaster]] ne $flavor} {
        incr changed
        dict incr count [flavor_of [$inst getMaster]]
    }
}
puts "Cells swapped: $changed (to L [dict get $count L], to R [dict get $count R], to SL [dict get $count SL])"
report_slack "after the swaps"
puts [format "Gate enable slack after the swaps: %.2f ps" [gate_slack]]

save_stage trim
