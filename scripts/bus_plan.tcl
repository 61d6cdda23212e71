# ------------------------------------------------------------------
# bus_plan.tcl : routed long buses against the bus plan
# ------------------------------------------------------------------

if {![info exists ::env(BUILD)]} {
    set ::env(BUILD) build/flow
}
set database [expr {[info exists ::env(TARGET_ODB)] ? $::env(TARGET_ODB) : "$::env(BUILD)/final.odb"}]
set spef     [expr {[info exists ::env(TARGET_SPEF)] ? $::env(TARGET_SPEF) : "$::env(BUILD)/final.spef"}]
set plan     [expr {[info exists ::env(BUS_PLAN)] ? $::env(BUS_PLAN) : "doc/spec.rst"}]
set table    [expr {[info exists ::env(BUS_TABLE)] ? $::env(BUS_TABLE) : "$::env(BUILD)/bus_plan.rst"}]
set failures 0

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
        puts "BUS PLAN CHECK FAILED: $failures rules"
        exit 1
    }
    puts "BUS PLAN CHECK PASSED"
    exit 0
}

# ------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------

# The plan is the table of the specification's section "Bus plan", read
# as written. Stations are the numbers before any comma or parenthesis
# ("1 or 2 (K6)" allows either), layers a range such as M5-M7.
proc read_plan {file} {
    set handle [open $file]
    set lines  [split [read $handle] "\n"]
    close $handle

    set start -1
    for {set index 0} {$index < [llength $lines] - 1} {incr index} {
        if {[regexp {^[0-9.]+ Bus plan$} [lindex $lines $index]] &&
            [regexp {^=+$} [lindex $lines [expr {$index + 1}]]]} {
            set start [expr {$index + 2}]
            break
        }
    }
    if {$start < 0} {
        error "no section \"Bus plan\" in $file"
    }

    set borders {}
    for {set index $start} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^[=-]+$} $line]} {
            break
        }
        if {[regexp {^=+( +=+)+$} $line]} {
            lappend borders $index
        }
    }
    if {[llength $borders] < 3} {
        error "no complete table in the section \"Bus plan\" of $file"
    }

    # Column starts from the runs of the border
    set columns [regexp -all -inline -indices {=+} [lindex $lines [lindex $borders 0]]]
    set rows {}
    for {set index [expr {[lindex $borders 1] + 1}]} {$index < [lindex $borders 2]} {incr index} {
        set line  [lindex $lines $index]
        set cells {}
        foreach column $columns next [lrange $columns 1 end] {
            set first [lindex $column 0]
            set last  [expr {$next eq "" ? [string length $line] : [lindex $next 0] - 1}]
            lappend cells [string trim [string range $line $first $last]]
        }
        if {[llength $cells] != 5 || [lindex $cells 0] eq ""} {
            error "unreadable plan row: $line"
        }
        lappend rows $cells
    }
    return $rows
}

proc planned_stations {text} {
    regsub -all {\([^)]*\)} $text "" text
    set counts [regexp -all -inline {[0-9]+} [lindex [split $text ,] 0]]
    if {![llength $counts]} {
        error "unreadable stations \"$text\""
    }
    return $counts
}

proc planned_layers {text} {
    if {[regexp {^M([0-9])-M([0-9])$} $text -> low high] && $low <= $high} {
        set layers {}
        for {set level $low} {$level <= $high} {incr level} {
            lappend layers M$level
        }
        return $layers
    }
    if {[regexp {^M[0-9]$} $text]} {
        return $text
    }
    error "unreadable layers \"$text\""
}

proc planned_bits {text} {
    if {[regexp {^([0-9]+)( x ([0-9]+))?$} $text -> count -> width]} {
        return [expr {$width eq "" ? $count : $count * $width}]
    }
    error "unreadable bits \"$text\""
}

if {[catch {read_plan $plan} plan_rows]} {
    verdict plan_table 0 $plan_rows
    finish
}
set planned [dict create]
foreach row $plan_rows {
    lassign $row name bits ends stations layers
    if {[catch {
        dict set planned $name [dict create \
            bits_text $bits bits [planned_bits $bits] \
            stations_text $stations stations [planned_stations $stations] \
            layers_text $layers layers [planned_layers $layers]]
    } message]} {
        verdict plan_table 0 "$name: $message"
        finish
    }
}
verdict plan_table 1 "[dict size $planned] buses in the section \"Bus plan\""

# ------------------------------------------------------------------
# Buses in the netlist
# ------------------------------------------------------------------

# Each bus runs from its sources through its stations to its sinks, by
# the RTL names that the flattened netlist keeps. A bit may pass buffers
# and inverters anywhere, and other logic only where "through" names it or
# where the flow made the cell (a clone has no hierarchical name). Stations
# are entered, and sinks reached, by data pins alone.
set buses [dict create]
dict set buses "pixel input" {
    from     {ports pix_in_*}
    stations {}
    through  {}
    to       {cells u_input.*}
}
dict set buses "raw write" {
    from     {registers u_input.ret0* u_input.ret1*}
    stations {u_raw.write_data_q*}
    through  {}
    to       {cells u_raw.g_macro*.u_ram.u_macro}
}
dict set buses "kernel column" {
    from     {registers u_kernel.g_macro*.column_q*}
    stations {u_lanes.g_lane*.u_lane.tap_q*}
    through  {u_lanes.*}
    to       {cells u_lanes.g_lane*.u_lane.*}
}
# The K6 valid register is named after the wire it drives, read_enable.
dict set buses "lane to bank" {
    from     {registers u_rotate.g_port*}
    stations {u_banks.g_bank*.u_bank.update_* u_banks.g_bank*.u_bank.read_enable$*}
    through  {}
    to       {cells u_banks.g_bank*.u_bank.*}
}
dict set buses "raw read" {
    from     {pins u_raw.g_macro*.u_ram.u_macro rd_out*}
    stations {u_raw.read1_q* u_raw.read2_q* u_raw.raw_ret*}
    through  {u_raw.*}
    to       {cells u_correct.*}
}
dict set buses "prediction gather" {
    from     {registers u_banks.g_bank*.u_bank.result_q*}
    stations {u_banks.row_result_q* u_banks.entry_q* u_banks.prediction_entry*}
    through  {u_banks.*}
    to       {cells u_correct.*}
}
dict set buses "kernel load" {
    from     {registers u_ctrl.u_registers.kernel_column* u_ctrl.u_registers.kernel_address*}
    stations {}
    through  {u_kernel.*}
    to       {cells u_kernel.g_macro*.u_ram.u_macro}
}
dict set buses "pixel output" {
    from     {registers u_correct.pix_out_* u_correct.ret0_q* u_correct.ret1_q* u_correct.valid_q u_correct.col_start_q}
    stations {}
    through  {}
    to       {ports pix_out_*}
}

set unplanned {}
foreach name [dict keys $buses] {
    if {![dict exists $planned $name]} {
        lappend unplanned $name
    }
}
set undefined {}
foreach name [dict keys $planned] {
    if {![dict exists $buses $name]} {
        lappend undefined $name
    }
}
set problems {}
if {[llength $unplanned]} {
    lappend problems "not in the plan: [join $unplanned {, }]"
}
if {[llength $undefined]} {
    lappend problems "planned but not traced: [join $undefined {, }]"
}
verdict plan_buses [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems "; "] : "every planned bus is traced"}]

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
    verdict parasitics 0 "$spef not found, slack below is from placement estimates"
}
read_sdc constraints/bsu_func.sdc
read_sdc constraints/bsu.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------

proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Cell kinds: macro, register, clock gate, repeater (one input, one
# output), logic
proc kind_of {master} {
    global kinds
    if {[info exists kinds($master)]} {
        return $kinds($master)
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
    set kinds($master) $kind
    return $kind
}

proc data_pin {iterm} {
    set mterm [$iterm getMTerm]
    switch [kind_of [$mterm getMaster]] {
        register { return [expr {[$mterm getName] eq "D"}] }
        macro    { return [expr {[$mterm getSigType] ne "CLOCK" && ![string match *clk [$mterm getName]]}] }
        gate     { return 0 }
        default  { return 1 }
    }
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# A sink cell whose output goes straight on to a station, such as the
# reset gate in front of a valid register, belongs to that station's input.
proc feeds_station {inst {depth 0}} {
    global bus
    if {$depth > 2} {
        return 0
    }
    foreach net [output_nets $inst] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![data_pin $iterm]} {
                continue
            }
            set load [$iterm getInst]
            set kind [kind_of [$load getMaster]]
            if {$kind eq "register" && [matches [plain_name $load] [dict get $bus stations]]} {
                return 1
            }
            if {$kind in {repeater logic} && [feeds_station $load [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# Station counts from a net to the sinks, empty where no sink is reached.
# Bus loads are the input pins that lead on to a sink.
proc reach {net} {
    global bus reached bus_loads
    if {[info exists reached($net)]} {
        return $reached($net)
    }
    set reached($net) {}
    set counts {}

    if {[dict get $bus to kind] eq "ports"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [matches [$bterm getName] [dict get $bus to patterns]]} {
                lappend counts 0
                lappend bus_loads [list port [$bterm getName]]
            }
        }
    }

    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![data_pin $iterm]} {
            continue
        }
        set inst [$iterm getInst]
        set name [plain_name $inst]
        set kind [kind_of [$inst getMaster]]
        set found {}
        if {$kind eq "register" && [matches $name [dict get $bus stations]]} {
            foreach next [output_nets $inst] {
                foreach count [reach $next] {
                    lappend found [expr {$count + 1}]
                }
            }
        } elseif {[dict get $bus to kind] eq "cells" && [matches $name [dict get $bus to patterns]] &&
                  !($kind in {repeater logic} && [feeds_station $inst])} {
            set found 0
        } elseif {$kind eq "repeater" || ($kind eq "logic" && ([matches $name [dict get $bus through]] ||
                  [matches $name [dict get $bus to patterns]] || ![string match *.* $name]))} {
            foreach next [output_nets $inst] {
                lappend found {*}[reach $next]
            }
        }
        if {[llength $found]} {
            lappend counts {*}$found
            lappend bus_loads [list pin $iterm]
        }
    }

    set reached($net) [lsort -integer -unique $counts]
    return $reached($net)
}

# Source drivers as {net label} pairs. Macro outputs are labelled by pin
# name, since the four raw ring macros share one bus through the column
# select and each bit counts once.
proc sources {from} {
    global block
    set patterns [lassign $from kind]
    set found {}
    switch $kind {
        ports {
            foreach bterm [$block getBTerms] {
                if {[$bterm getIoType] eq "INPUT" && [matches [$bterm getName] $patterns]} {
                    lappend found [list [$bterm getNet] [$bterm getName]]
                }
            }
        }
        registers {
            foreach inst [$block getInsts] {
                if {[kind_of [$inst getMaster]] eq "register" && [matches [plain_name $inst] $patterns]} {
                    foreach net [output_nets $inst] {
                        lappend found [list $net [plain_name $inst]]
                    }
                }
            }
        }
        pins {
            lassign $patterns cells pins
            foreach inst [$block getInsts] {
                if {![matches [plain_name $inst] $cells]} {
                    continue
                }
                foreach iterm [$inst getITerms] {
                    set pin [[$iterm getMTerm] getName]
                    if {[$iterm isOutputSignal] && [string match $pins $pin] && [$iterm getNet] ne "NULL"} {
                        lappend found [list [$iterm getNet] $pin]
                    }
                }
            }
        }
    }
    return $found
}

# ------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------

# Straight pieces shorter than this are pin access, jogs and patches near
# the cells. They count in the routed length but not in the layer share.
set access_length 2.0

# The planned layers must carry this share of the remaining length.
set planned_share 0.75

proc wire_lengths {wire} {
    global dbu access_length
    set lengths [dict create]
    set paths   [odb::dbWirePathItr]
    set path    [odb::dbWirePath]
    set piece   [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} {
                continue
            }
            set dx     [$shape getDX]
            set dy     [$shape getDY]
            set length [expr {double(max($dx, $dy) - min($dx, $dy)) / $dbu}]
            set layer  [[$piece cget -layer] getName]
            dict set lengths $layer all [expr {[dict exists $lengths $layer all] ? [dict get $lengths $layer all] + $length : $length}]
            if {$length >= $access_length} {
                dict set lengths $layer long [expr {[dict exists $lengths $layer long] ? [dict get $lengths $layer long] + $length : $length}]
            }
        }
    }
    return $lengths
}

proc sta_slack {load} {
    lassign $load kind object
    if {$kind eq "port"} {
        set pin [get_ports -quiet $object]
    } else {
        set pin [get_pins -quiet "[[$object getInst] getName]/[[$object getMTerm] getName]"]
    }
    if {$pin eq ""} {
        return ""
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        return ""
    }
    return $slack
}

# ------------------------------------------------------------------
# Measure
# ------------------------------------------------------------------

set results {}
foreach name [dict keys $planned] {
    if {![dict exists $buses $name]} {
        continue
    }
    set bus [dict get $buses $name]
    set to  [dict get $bus to]
    dict set bus to [dict create kind [lindex $to 0] patterns [lrange $to 1 end]]
    array unset reached
    set bus_loads {}

    # Bits and stations
    set bits   {}
    set stray  {}
    set fewest {}
    set most   {}
    foreach source [sources [dict get $bus from]] {
        lassign $source net label
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr loads
            }
        }
        if {$loads == 0} {
            continue
        }
        set counts [reach $net]
        if {![llength $counts]} {
            lappend stray $label
            continue
        }
        lappend bits $label
        lappend fewest [lindex $counts 0]
        lappend most   [lindex $counts end]
    }
    set bits [llength [lsort -unique $bits]]

    # Wires of every net on the way
    set nets {}
    foreach net [array names reached] {
        if {[llength $reached($net)]} {
            lappend nets $net
        }
    }
    set unrouted    {}
    set layers      [dict create]
    set total       0.0
    set longest     0.0
    set longest_net none
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend unrouted [string map {\\ ""} [$net getName]]
            continue
        }
        set net_length 0.0
        dict for {layer parts} [wire_lengths $wire] {
            foreach part {all long} {
                if {[dict exists $parts $part]} {
                    set value [dict get $parts $part]
                    dict set layers $layer $part [expr {[dict exists $layers $layer $part] ? [dict get $layers $layer $part] + $value : $value}]
                }
            }
            set net_length [expr {$net_length + [dict get $parts all]}]
        }
        set total [expr {$total + $net_length}]
        if {$net_length > $longest} {
            set longest     $net_length
            set longest_net [$net getName]
        }
    }

    # Layer share beyond pin access
    set plan_row [dict get $planned $name]
    set on_plan  0.0
    set beyond   0.0
    dict for {layer parts} $layers {
        if {[dict exists $parts long]} {
            set beyond [expr {$beyond + [dict get $parts long]}]
            if {$layer in [dict get $plan_row layers]} {
                set on_plan [expr {$on_plan + [dict get $parts long]}]
            }
        }
    }
    set share [expr {$beyond > 0 ? $on_plan / $beyond : 0.0}]
    set used {}
    foreach layer [lsort -dictionary [dict keys $layers]] {
        if {[dict exists $layers $layer long] && $beyond > 0 && [dict get $layers $layer long] / $beyond >= 0.05} {
            lappend used [format "%s %.0f%%" $layer [expr {100 * [dict get $layers $layer long] / $beyond}]]
        }
    }

    # Worst setup slack on the bus's own loads
    set slack ""
    foreach load [lsort -unique $bus_loads] {
        set value [sta_slack $load]
        if {$value eq ""} {
            continue
        }
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }

    # Verdict
    set problems {}
    if {$bits == 0} {
        lappend problems "no bit reaches its sink"
    }
    if {[llength $stray]} {
        lappend problems "source bits that never reach the sink: [llength $stray] ([join [lrange [lsort -unique $stray] 0 2] {, }])"
    }
    set stations_found [lsort -integer -unique [concat $fewest $most]]
    foreach count $stations_found {
        if {$count ni [dict get $plan_row stations]} {
            lappend problems "stations [join $stations_found { to }] against [dict get $plan_row stations_text]"
            break
        }
    }
    # The layer share is a rule of its own, so that a listed layer miss
    # never hides a bus that is broken or unrouted.
    set layer_problems {}
    if {[llength $unrouted]} {
        lappend problems "nets not routed: [llength $unrouted] ([join [lrange $unrouted 0 2] {, }])"
    } elseif {$beyond == 0} {
        lappend problems "no routed length beyond pin access"
    } elseif {$share < $planned_share} {
        lappend layer_problems [format "%.0f%% on %s, %.0f%% needed" [expr {100 * $share}] [dict get $plan_row layers_text] [expr {100 * $planned_share}]]
    }
    if {$slack eq ""} {
        lappend problems "no timed path through the bus"
    }

    # Bits in the plan's own form, such as 16 x 28
    set bits_text $bits
    if {[regexp {^([0-9]+) x} [dict get $plan_row bits_text] -> ways] && $bits % $ways == 0} {
        set bits_text "$ways x [expr {$bits / $ways}]"
    }

    set rule "bus_[string map {" " _} $name]"
    set station_text [expr {[llength $stations_found] ? [join $stations_found " to "] : "none"}]
    set slack_text   [expr {$slack eq "" ? "none" : [format "%.1f ps" $slack]}]
    verdict $rule [expr {![llength $problems]}] [format \
        "%s bits (plan %s), stations %s (plan %s), %.0f%% on %s beyond pin access (%.0f%% of the length), %.0f um routed, longest net %.0f um (%s), slack %s%s" \
        $bits_text [dict get $plan_row bits_text] $station_text [dict get $plan_row stations_text] [expr {100 * $share}] \
        [dict get $plan_row layers_text] [expr {$total > 0 ? 100 * $beyond / $total : 0}] $total $longest \
        [string map {\\ ""} $longest_net] $slack_text \
        [expr {[llength $problems] ? "; [join $problems {; }]" : ""}]]
    verdict "layers_[string map {" " _} $name]" [expr {![llength $layer_problems] && ![llength $unrouted] && $beyond > 0}] [format \
        "%.0f%% of the routed length beyond pin access on %s%s" [expr {100 * $share}] [dict get $plan_row layers_text] \
        [expr {[llength $layer_problems] ? "; [join $layer_problems {; }]" : ""}]]

    lappend results [dict create name $name bits $bits_text stations $station_text \
        routed [expr {[llength $unrouted] ? "no" : "yes"}] used $used share $share \
        layers $layers total $total longest $longest slack $slack_text \
        result [expr {[llength $problems] || [llength $layer_problems] ? "FAIL" : "PASS"}] plan $plan_row nets [llength $nets]]
}

# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

proc rst_table {header rows} {
    set widths {}
    foreach cell $header {
        lappend widths [string length $cell]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set border [join [lmap width $widths {string repeat = $width}] "  "]
    set lines  [list $border]
    foreach row [concat [list $header] [list {}] $rows] {
        if {$row eq ""} {
            lappend lines $border
            continue
        }
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format "%-*s" $width $cell]
        }
        lappend lines [string trimright [join $cells "  "]]
    }
    lappend lines $border
    return [join $lines "\n"]
}

set summary {}
set by_layer {}
set all_layers {M1 M2 M3 M4 M5 M6 M7}
foreach result $results {
    set plan_row [dict get $result plan]
    lappend summary [list \
        [dict get $result name] \
        "[dict get $plan_row bits_text] / [dict get $result bits]" \
        "[dict get $plan_row stations_text] / [dict get $result stations]" \
        [dict get $plan_row layers_text] \
        [expr {[llength [dict get $result used]] ? [join [dict get $result used] ", "] : "none"}] \
        [format "%.0f%%" [expr {100 * [dict get $result share]}]] \
        [format "%.0f" [dict get $result total]] \
        [format "%.0f" [dict get $result longest]] \
        [dict get $result slack] \
        [dict get $result result]]
    set row [list [dict get $result name]]
    foreach layer $all_layers {
        lappend row [expr {[dict exists $result layers $layer all] ? [format "%.0f" [dict get $result layers $layer all]] : "0"}]
    }
    lappend by_layer $row
}

file mkdir [file dirname $table]
set handle [open $table w]
puts $handle "Bus plan against the routed database"
puts $handle "===================================="
puts $handle ""
puts $handle "Each bus of the plan is traced in the netlist from its sources through its"
puts $handle "stations to its sinks and measured on its routed wires. Bits and stations are"
puts $handle "given as planned and as found. Wire pieces shorter than [format %.0f $access_length] um are pin access"
puts $handle "and are left out of the layer shares, and the planned layers must carry at"
puts $handle "least [format %.0f [expr {100 * $planned_share}]]% of the remaining length. The slack is the worst setup slack at"
puts $handle "the slow corner on the paths through the bus."
puts $handle ""
puts $handle [rst_table {Bus Bits Stations Layers "Layers used" "On plan" "Length (um)" "Longest net (um)" "Worst slack" Result} $summary]
puts $handle ""
puts $handle "The routed length of each bus is split by layer below, in um."
puts $handle ""
puts $handle [rst_table [concat Bus $all_layers] $by_layer]
close $handle
puts "Bus table: $table"

finish
