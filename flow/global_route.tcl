# ------------------------------------------------------------------
# global_route.tcl : global route, repair and antennas
# ------------------------------------------------------------------

source flow/setup.tcl

# The tree exists, so the port budgets count from the mean register arrival.
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints
source_parasitics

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

proc report_slack {stage} {
    puts "Slack after $stage:"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
}

# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------

# Signals stay on M2 to M7, and M8 and M9 carry power alone. Clock nets
# above the leaves, the trunk among them, run on M6 and M7.
set_routing_layers -signal M2-M7 -clock M6-M7

# In the first detailed route, most markers were end-of-line and short
# markers on M2 and M3, where every cell pin is reached. Those layers keep
# more room for pin access, and through-routes go higher. Over the macros
# M6 is the only horizontal layer below M7, so the upper layers are derated
# less than the platform's 25%.
set_global_routing_layer_adjustment M2    0.45
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4    0.20
set_global_routing_layer_adjustment M5-M7 0.10

# The tree builder gives every clock net above the leaves double spacing.
# Where such a net congests, the global router drops the rule and runs all
# its iterations again, one net at a time. The rule is kept on the trunks
# and the root nets only.
set kept {}
foreach port {clk ring_clk} {
    lappend kept [[$block findBTerm $port] getNet]
}
foreach root {clkbuf_0_clk clkbuf_0_ring_clk} {
    set inst [$block findInst $root]
    if {$inst ne "NULL"} {
        lappend kept [[$inst getFirstOutput] getNet]
    }
}
set dropped 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && $net ni $kept} {
        $net setNonDefaultRule NULL
        incr dropped
    }
}
puts "Double spacing dropped from $dropped clock nets"

# ------------------------------------------------------------------
# Bus layers
# ------------------------------------------------------------------

# Long buses and their planned layers, traced as in the bus plan check.
# A bit may pass buffers and inverters anywhere, and other logic only
# where "through" names it or where the flow made the cell.
set bus_routes [dict create]
dict set bus_routes "pixel input" {
    layers   M2-M4
    from     {ports pix_in_*}
    stations {}
    through  {}
    to       {cells u_input.*}
}
dict set bus_routes "raw write" {
    layers   M4-M6
    from     {registers u_input.ret0* u_input.ret1*}
    stations {u_raw.write_data_q*}
    through  {}
    to       {cells u_raw.g_macro*.u_ram.u_macro}
}
dict set bus_routes "kernel column" {
    layers   M5-M6
    from     {registers u_kernel.g_macro*.column_q*}
    stations {u_lanes.g_lane*.u_lane.tap_q*}
    through  {u_lanes.*}
    to       {cells u_lanes.g_lane*.u_lane.*}
}
dict set bus_routes "lane to bank" {
    layers   M5-M7
    from     {registers u_rotate.g_port*}
    stations {u_banks.g_bank*.u_bank.update_* u_banks.g_bank*.u_bank.read_enable$*}
    through  {}
    to       {cells u_banks.g_bank*.u_bank.*}
}
dict set bus_routes "raw read" {
    layers   M6-M7
    from     {pins u_raw.g_macro*.u_ram.u_macro rd_out*}
    stations {u_raw.read1_q* u_raw.read2_q* u_raw.raw_ret*}
    through  {u_raw.*}
    to       {cells u_correct.*}
}
dict set bus_routes "prediction gather" {
    layers   M5-M7
    from     {registers u_banks.g_bank*.u_bank.result_q*}
    stations {u_banks.row_result_q* u_banks.entry_q* u_banks.prediction_entry*}
    through  {u_banks.*}
    to       {cells u_correct.*}
}
dict set bus_routes "kernel load" {
    layers   M4-M6
    from     {registers u_ctrl.u_registers.kernel_column* u_ctrl.u_registers.kernel_address*}
    stations {}
    through  {u_kernel.*}
    to       {cells u_kernel.g_macro*.u_ram.u_macro}
}
dict set bus_routes "pixel output" {
    layers   M2-M4
    from     {registers u_correct.pix_out_* u_correct.ret0_q* u_correct.ret1_q* u_correct.valid_q u_correct.col_start_q}
    stations {}
    through  {}
    to       {ports pix_out_*}
}

proc bus_name_matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc bus_cell_kind {master} {
    global bus_kinds
    if {[info exists bus_kinds($master)]} {
        return $bus_kinds($master)
    }
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match ICG* [$master getName]]} {
        set kind gate
    } elseif {[$master isSequential]} {
        set kind register
    } else {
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
        set kind [expr {$inputs == 1 && $outputs == 1 ? "repeater" : "logic"}]
    }
    set bus_kinds($master) $kind
    return $kind
}

proc bus_data_pin {iterm} {
    set mterm [$iterm getMTerm]
    switch [bus_cell_kind [$mterm getMaster]] {
        register { return [expr {[$mterm getName] eq "D"}] }
        macro    { return [expr {[$mterm getSigType] ne "CLOCK" && ![string match *clk [$mterm getName]]}] }
        gate     { return 0 }
        default  { return 1 }
    }
}

proc bus_output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc bus_feeds_station {bus inst {depth 0}} {
    if {$depth > 2} {
        return 0
    }
    foreach net [bus_output_nets $inst] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![bus_data_pin $iterm]} {
                continue
            }
            set load [$iterm getInst]
            set kind [bus_cell_kind [$load getMaster]]
            if {$kind eq "register" && [bus_name_matches [string map {\\ ""} [$load getName]] [dict get $bus stations]]} {
                return 1
            }
            if {$kind in {repeater logic} && [bus_feeds_station $bus $load [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# A net belongs to the bus when it leads on to a sink, through stations,
# repeaters and the logic that "through" allows.
proc bus_reaches {bus net} {
    upvar #0 bus_reached reached
    if {[info exists reached($net)]} {
        return $reached($net)
    }
    set reached($net) 0
    set found 0
    set sink_kind [lindex [dict get $bus to] 0]
    set sinks     [lrange [dict get $bus to] 1 end]

    if {$sink_kind eq "ports"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [bus_name_matches [$bterm getName] $sinks]} {
                set found 1
            }
        }
    }

    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![bus_data_pin $iterm]} {
            continue
        }
        set inst [$iterm getInst]
        set name [string map {\\ ""} [$inst getName]]
        set kind [bus_cell_kind [$inst getMaster]]
        if {$kind eq "register" && [bus_name_matches $name [dict get $bus stations]]} {
            set follow 1
        } elseif {$sink_kind eq "cells" && [bus_name_matches $name $sinks] &&
                  !($kind in {repeater logic} && [bus_feeds_station $bus $inst])} {
            set found 1
            continue
        } elseif {$kind eq "repeater" || ($kind eq "logic" && ([bus_name_matches $name [dict get $bus through]] ||
                  [bus_name_matches $name $sinks] || ![string match *.* $name]))} {
            set follow 1
        } else {
            set follow 0
        }
        if {$follow} {
            foreach next [bus_output_nets $inst] {
                if {[bus_reaches $bus $next]} {
                    set found 1
                }
            }
        }
    }
    set reached($net) $found
    return $found
}

proc bus_source_nets {from} {
    set block    [ord::get_db_block]
    set patterns [lassign $from kind]
    set nets     {}
    switch $kind {
        ports {
            foreach bterm [$block getBTerms] {
                if {[$bterm getIoType] eq "INPUT" && [bus_name_matches [$bterm getName] $patterns]} {
                    lappend nets [$bterm getNet]
                }
            }
        }
        registers {
            foreach inst [$block getInsts] {
                if {[bus_cell_kind [$inst getMaster]] eq "register" &&
                    [bus_name_matches [string map {\\ ""} [$inst getName]] $patterns]} {
                    lappend nets {*}[bus_output_nets $inst]
                }
            }
        }
        pins {
            lassign $patterns cells pins
            foreach inst [$block getInsts] {
                if {![bus_name_matches [string map {\\ ""} [$inst getName]] $cells]} {
                    continue
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [string match $pins [[$iterm getMTerm] getName]] &&
                        [$iterm getNet] ne "NULL"} {
                        lappend nets [$iterm getNet]
                    }
                }
            }
        }
    }
    return $nets
}

proc bus_nets {bus} {
    global bus_reached
    array unset bus_reached
    foreach net [bus_source_nets [dict get $bus from]] {
        bus_reaches $bus $net
    }
    set nets {}
    foreach net [array names bus_reached] {
        if {$bus_reached($net)} {
            lappend nets $net
        }
    }
    return $nets
}

# The global router takes one layer range for signals and one for clock
# nets that reach no register clock pin, and has none per net. Each group
# of buses is therefore typed CLOCK and given the clock range while it is
# rerouted incrementally, and typed back afterwards. An incremental route
# only reroutes a net whose pins moved, so one pin per net is disconnected
# for a first pass and connected again for a second. Where the range is
# full, the router still spills onto other layers.
proc steer_buses {} {
    global bus_routes
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set clock_layers [format "%s-%s" \
        [[$tech findRoutingLayer [$block getMinLayerForClock]] getName] \
        [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]]

    set groups [dict create]
    dict for {name bus} $bus_routes {
        dict lappend groups [dict get $bus layers] {*}[bus_nets $bus]
    }

    dict for {layers nets} $groups {
        set retyped {}
        foreach net $nets {
            if {[$net getSigType] ne "CLOCK"} {
                lappend retyped [list $net [$net getSigType]]
                $net setSigType CLOCK
            }
        }
        set_routing_layers -clock $layers

        set lifted {}
        global_route -start_incremental
        foreach net $nets {
            set pin ""
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set pin $iterm
                    break
                }
            }
            if {$pin eq ""} {
                set pin [lindex [$net getITerms] 0]
            }
            if {$pin ne ""} {
                $pin disconnect
                lappend lifted [list $pin $net]
            }
        }
        global_route -end_incremental

        global_route -start_incremental
        foreach pair $lifted {
            lassign $pair pin net
            $pin connect $net
        }
        global_route -end_incremental -verbose

        foreach pair $retyped {
            lassign $pair net type
            $net setSigType $type
        }
        puts "Buses on $layers: [llength $nets] nets rerouted"
    }
    set_routing_layers -clock $clock_layers
}

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

pin_access

# Any overflow stops the flow here, with the congested edges by layer.
set congestion $build/congestion.rpt
if {[catch {global_route -congestion_report_file $congestion -congestion_iterations 30 -verbose} message]} {
    write_db $build/grouted_failed.odb
    puts "ERROR: global route left overflow: $message"
    if {[file exists $congestion]} {
        set layers [dict create]
        set stream [open $congestion]
        while {[gets $stream line] >= 0} {
            if {[regexp {on Layer (\S+)} $line -> layer]} {
                dict incr layers $layer
            }
        }
        close $stream
        dict for {layer count} $layers {
            puts "  $layer: $count congested edges"
        }
        puts "Congestion markers: $congestion"
    }
    exit 1
}
steer_buses
save_stage grouted

estimate_parasitics -global_routing
report_slack "global route"

# ------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------

# Release 1.1 mended its slow data pins after routing. Its routed scan
# links read up to 354 ps at the slow corner against Liberty's 320 ps,
# after a repair here to 288 ps, so the slew margin is 25%.
repair_design -slew_margin 25 -cap_margin 10
global_route -start_incremental
join_fences
detailed_placement -max_displacement {500 100}
global_route -end_incremental -congestion_report_file $build/congestion_repair_design.rpt
steer_buses

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5

# The margin is the one of the repair after the tree, for the same reason.
repair_timing -hold -hold_margin 6
source flow/hold_report.tcl
report_hold_buffers "global route"

global_route -start_incremental
join_fences
detailed_placement -max_displacement {500 100}
global_route -end_incremental -congestion_report_file $build/congestion_repair_timing.rpt
steer_buses

# Steering reroutes the nets that repair and legalization touched, which
# can cost a few picoseconds on the buses, so setup is repaired once more.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5
global_route -start_incremental
join_fences
detailed_placement -max_displacement {500 100}
global_route -end_incremental -congestion_report_file $build/congestion_bus_layers.rpt
steer_buses
check_placement -verbose

global_connect
save_stage grepaired

estimate_parasitics -global_routing
report_slack "repair on global route"

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

# The ASAP7 technology LEF states no antenna rules, so the check normally
# finds nothing and no diode is placed.
set violations [check_antennas -report_file $build/antenna_grouted.rpt]
if {$violations > 0} {
    repair_antennas -iterations 5
    check_placement -verbose
    global_connect
}
save_stage antenna

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $build/grouted_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded >> $build/grouted_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/grouted_electrical.rpt
