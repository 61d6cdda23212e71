# ------------------------------------------------------------------
# integration_figures.tcl : figures of the integration notes
# ------------------------------------------------------------------

# From the repository root:
#   BUILD=build/flow SIGNOFF_REPORT=build/signoff/bsu/report.json \
#     openroad -no_init -no_splash -threads 4 -exit scripts/integration_figures.tcl

foreach name {BUILD SIGNOFF_REPORT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set build  $::env(BUILD)
set script [file normalize [info script]]

proc bits {name high low} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Scan chains 0 to 13 run on clk, 14 and 15 on ring_clk.
set interfaces [list \
    pix_in_*          in  clk      pix_in_* \
    pix_out_*         out clk      pix_out_* \
    ring_in_*         in  ring_clk ring_in_* \
    ring_out_*        out ring_clk ring_out_* \
    {scan_in[13:0]}   in  clk      [bits scan_in 13 0] \
    {scan_out[13:0]}  out clk      [bits scan_out 13 0] \
    {scan_in[15:14]}  in  ring_clk [bits scan_in 15 14] \
    {scan_out[15:14]} out ring_clk [bits scan_out 15 14]]

# ------------------------------------------------------------------
# Timing session of one corner
# ------------------------------------------------------------------

# Each figure goes out as a line "= key value" for the calling session.
if {[info exists ::env(CORNER)]} {
    set ::env(VIEW_CORNER) $::env(CORNER)
    source flow/setup.tcl
    set corner $::env(CORNER)

    # bsu.sdc leaves the input driver out for a timing view, and sign-off
    # times with it.
    unset ::env(VIEW_CORNER)

    read_db $build/final.odb
    set ::clock_tree_built 1

    # The mean-arrival query of bsu.sdc builds reduced net models that the
    # timer keeps, so the SPEF is read before the constraints and again
    # after them.
    read_spef $build/final.spef
    if {$::env(CONSTRAINTS) eq "signoff"} {
        read_sdc constraints/bsu_func.sdc
        read_sdc constraints/bsu.sdc
    } else {
        read_sdc $build/bsu_func.sdc
    }
    read_spef $build/final.spef

    # Worst slack per interface
    set side [dict get {slow max fast min} $corner]
    foreach {label direction clock ports} $interfaces {
        set from  [dict get {in -from out -to} $direction]
        set paths [find_timing_paths -path_delay $side $from [get_ports $ports] -sort_by_slack -group_path_count 1]
        if {![llength $paths]} {
            error "no $side path at $label"
        }
        puts "= [list [list slack $label] [get_property [lindex $paths 0] slack]]"
    }
    if {$::env(CONSTRAINTS) ne "signoff"} {
        exit
    }

    # Reference registers of the port budgets, late at SS and early at FF
    foreach key [array names ::clock_arrival::chosen] {
        lassign [split $key ,] clock name
        set arrival [get_property $::clock_arrival::chosen($key) arrival_${side}_rise]
        puts "= [list [list reference $clock] [list $name [expr {$arrival - [mean_clock_arrival $clock]}]]]"
    }

    # Flip-flops and their clock pins, macros left out
    set flops [dict create]
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_memory]} {
            dict set flops [get_full_name $cell] $pin
        }
    }

    # Port registers: flip-flops that an input reaches, or that reach an
    # output, with no register between. Clock gates are left out.
    foreach {label direction clock ports} $interfaces {
        if {$direction eq "in"} {
            set pins [get_fanout -from [get_ports $ports] -endpoints_only -flat]
        } else {
            set pins [get_fanin -to [get_ports $ports] -startpoints_only -flat]
        }
        set registers [dict create]
        foreach pin $pins {
            if {![$pin is_top_level_port]} {
                set name [get_full_name [get_cells -of_objects $pin]]
                if {[dict exists $flops $name]} {
                    dict set registers $name [dict get $flops $name]
                }
            }
        }
        if {![dict size $registers]} {
            error "no port register at $label"
        }

        # Midway between early and late arrival, as for the mean
        set times {}
        dict for {name pin} $registers {
            set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            if {![dict exists $arrival $clock $corner]} {
                error "$name of $label has no $clock arrival at $corner"
            }
            lappend times [sta::time_sta_ui [dict get $arrival $clock $corner]]
        }
        puts "= [list [list registers $label] [dict size $registers]]"
        puts "= [list [list arrival $label] [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]]"
    }

    # Latest late arrival at flip-flop and macro clock pins
    set macro_pins {}
    foreach pin [get_pins -of_objects [get_cells -filter is_memory==1 *]] {
        if {[sta::is_clock $pin]} {
            lappend macro_pins $pin
        }
    }
    foreach {kind pins} [list flop [dict values $flops] macro $macro_pins] {
        set latest {}
        foreach pin $pins {
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                error "no arrival at [get_full_name $pin]"
            }
            lappend latest [list $arrival [get_full_name $pin]]
        }
        if {![llength $latest]} {
            error "no $kind clock pin"
        }
        puts "= [list [list latest $kind] [list [llength $pins] {*}[lindex [lsort -real -decreasing -index 0 $latest] 0]]]"
    }
    exit
}

# ------------------------------------------------------------------
# Sign-off report and timing sessions
# ------------------------------------------------------------------

package require json

proc lookup {data keys what} {
    if {![dict exists $data {*}$keys]} {
        error "$what not found"
    }
    return [dict get $data {*}$keys]
}

set handle [open $::env(SIGNOFF_REPORT)]
set report [json::json2dict [read $handle]]
close $handle

# Setup at SS and hold at FF. The sign-off times one corner per session
# and counts the port budgets from the register nearest that corner's
# mean, so each corner and constraint set gets a session of its own.
set timing [dict create]
foreach corner {slow fast} {
    foreach constraints {signoff handoff} {
        set ::env(CORNER)      $corner
        set ::env(CONSTRAINTS) $constraints
        if {[catch {exec openroad -no_init -no_splash -threads [thread_count] -exit $script 2>@1} output]} {
            error "$corner $constraints timing session failed:\n$output"
        }
        foreach line [split $output "\n"] {
            if {[string match "= *" $line]} {
                dict set timing $corner $constraints {*}[string range $line 2 end]
            }
        }
    }
}
unset ::env(CORNER) ::env(CONSTRAINTS)

read_db $build/final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
    global dbu
    format %.3f [expr {double($value) / $dbu}]
}

# ------------------------------------------------------------------
# 2 Signal pins
# ------------------------------------------------------------------

set pin_groups {pix_in_* pix_out_* ring_in_* ring_out_* ring_clk ring_rst_n rst_n clk scan_en test_mode scan_in* scan_out*}
set rows [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name  [$bterm getName]
    set group ""
    foreach pattern $pin_groups {
        if {[string match $pattern $name]} {
            set group $pattern
            break
        }
    }
    if {$group eq ""} {
        error "port $name belongs to no pin group"
    }
    set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
    if {[llength $boxes] != 1} {
        error "port $name has [llength $boxes] pin shapes"
    }
    set box [lindex $boxes 0]
    if {[$box xMin] <= [$die xMin]} {
        set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
    } else {
        error "port $name is on no edge"
    }
    if {$edge in {west east}} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
        lassign [list [$box getDY] [$box getDX]] width depth
    } else {
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lassign [list [$box getDX] [$box getDY]] width depth
    }
    set key [list $edge $group [[$box getTechLayer] getName]]
    dict lappend rows $key [list $centre $width $depth]
}

proc span {values} {
    set low  [um [tcl::mathfunc::min {*}$values]]
    set high [um [tcl::mathfunc::max {*}$values]]
    if {$low eq $high} {
        return $low
    }
    return "$low-$high"
}

puts "\n2 Signal pins by edge (final.odb), pin centres along the edge in um"
puts [format "%-6s %-12s %-6s %5s  %-18s %-12s %-12s" Edge Ports Layer Pins Span Width Depth]
foreach edge {west east north south} {
    foreach key [lsort [dict keys $rows]] {
        set pins [dict get $rows $key]
        lassign $key pin_edge group layer
        if {$pin_edge ne $edge} {
            continue
        }
        set axis [expr {$edge in {west east} ? "y" : "x"}]
        puts [format "%-6s %-12s %-6s %5d  %-18s %-12s %-12s" $edge $group $layer [llength $pins] \
            "$axis [span [lmap pin $pins {lindex $pin 0}]]" \
            [span [lmap pin $pins {lindex $pin 1}]] [span [lmap pin $pins {lindex $pin 2}]]]
    }
}

# ------------------------------------------------------------------
# 4.2 Mean clock arrival and port delays
# ------------------------------------------------------------------

set mean [dict create]
puts "\n4.2 Mean clock arrival (sign-off report), ps"
puts [format "%-10s %8s %8s %8s" Clock SS TT FF]
foreach clock {clk ring_clk} {
    set values {}
    foreach kit {SS TT FF} {
        set key clock_arrival_${clock}_func_${kit}_ns
        set value [expr {1000 * [lookup $report [list checks clocks figures $key value] "sign-off figure $key"]}]
        dict set mean $clock $kit $value
        lappend values $value
    }
    puts [format "%-10s %8.1f %8.1f %8.1f" $clock {*}$values]
}

proc port_set {names} {
    lsort [lmap port [get_ports $names] {get_name $port}]
}

set delays [dict create]
set handle [open $build/bsu_func.sdc]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^set_(?:input|output)_delay -clock (\S+) -(max|min) (\S+) \[get_ports (.+)\]$} $line -> clock side value ports]} {
        dict set delays [port_set [lindex $ports 0]] $side [list $clock $value]
    }
}
close $handle

puts "\n4.2 Port delays of the hand-off bsu_func.sdc, ps"
puts [format "%-16s %-10s %10s %10s" Ports Clock Max Min]
foreach {label direction clock ports} $interfaces {
    set key [port_set $ports]
    lassign [lookup $delays [list $key max] "max delay of $label in bsu_func.sdc"] max_clock max
    lassign [lookup $delays [list $key min] "min delay of $label in bsu_func.sdc"] min_clock min
    if {$max_clock ne $clock || $min_clock ne $clock} {
        error "bsu_func.sdc times $label on $max_clock and $min_clock, not $clock"
    }
    puts [format "%-16s %-10s %10s %10s" $label $clock $max $min]
}

# ------------------------------------------------------------------
# 4.3 Port registers
# ------------------------------------------------------------------

puts "\n4.3 Port registers, clock arrival midway between early and late, ps"
puts [format "%-16s %-10s %9s  %-16s %-16s" Interface Clock Registers "SS min-max" "FF min-max"]
set offsets [dict create]
foreach {label direction clock ports} $interfaces {
    set count [lookup $timing [list slow signoff [list registers $label]] "SS port register count of $label"]
    if {$count != [lookup $timing [list fast signoff [list registers $label]] "FF port register count of $label"]} {
        error "$label has other port registers at FF than at SS"
    }
    set columns {}
    foreach {corner kit} {slow SS fast FF} {
        lassign [lookup $timing [list $corner signoff [list arrival $label]] "$kit arrival at $label"] low high
        lappend columns [expr {abs($high - $low) < 0.05 ? [format %.1f $low] : [format %.1f-%.1f $low $high]}]
        set offset [expr {max(abs($low - [dict get $mean $clock $kit]), abs($high - [dict get $mean $clock $kit]))}]
        if {![dict exists $offsets $clock $kit] || $offset > [dict get $offsets $clock $kit]} {
            dict set offsets $clock $kit $offset
        }
    }
    puts [format "%-16s %-10s %9d  %-16s %-16s" $label $clock $count {*}$columns]
}

puts "\n4.3 Widest offset of a port register from its clock's mean, ps"
puts [format "%-10s %8s %8s" Clock SS FF]
foreach clock {clk ring_clk} {
    puts [format "%-10s %8.1f %8.1f" $clock [dict get $offsets $clock SS] [dict get $offsets $clock FF]]
}

puts "\n4.3 Latest late clock arrival at SS, ps"
puts [format "%-8s %6s %8s  %s" Pins Count Arrival "At"]
foreach kind {flop macro} {
    lassign [lookup $timing [list slow signoff [list latest $kind]] "latest $kind arrival"] count arrival pin
    puts [format "%-8s %6d %8.1f  %s" $kind $count $arrival $pin]
}

# ------------------------------------------------------------------
# 4.4 Slack at the ports
# ------------------------------------------------------------------

puts "\n4.4 Worst slack per interface in functional mode, setup at SS and hold at FF, ps"
puts [format "%-16s %16s %16s %16s %16s" Interface "Setup, sign-off" "Setup, hand-off" "Hold, sign-off" "Hold, hand-off"]
foreach {label direction clock ports} $interfaces {
    set columns {}
    foreach {corner constraints} {slow signoff slow handoff fast signoff fast handoff} {
        lappend columns [lookup $timing [list $corner $constraints [list slack $label]] "$corner $constraints slack at $label"]
    }
    puts [format "%-16s %16.2f %16.2f %16.2f %16.2f" $label {*}$columns]
}

puts "\nReference registers of the sign-off port budgets, offset from the clock's mean, ps"
puts [format "%-10s %-6s %8s  %s" Clock Corner Offset Register]
foreach clock {clk ring_clk} {
    foreach {corner kit} {slow SS fast FF} {
        lassign [lookup $timing [list $corner signoff [list reference $clock]] "$kit reference register of $clock"] name offset
        puts [format "%-10s %-6s %+8.2f  %s" $clock $kit $offset $name]
    }
}

# The hand-off check writes one line per mode and corner.
set handoff [dict create]
foreach file [glob -nocomplain $build/handoff_check*.log] {
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(func|shift)\s+(?:slow|fast)\s+(setup|hold)\s+worst\s+(-?[0-9.]+) ps} $line -> mode check slack]} {
            dict set handoff $mode $check $slack
        }
    }
    close $handle
}

puts "\n4.4 Worst slack of the whole block, setup at SS and hold at FF, ps"
puts [format "%-6s %-6s %16s %16s" Mode Check "Hand-off check" Sign-off]
foreach mode {func shift} {
    foreach {check kit} {setup SS hold FF} {
        set own [lookup $handoff [list $mode $check] "$mode $check slack in $build/handoff_check*.log"]
        set key ${check}_slack_${mode}_${kit}_ns
        set signoff [expr {1000 * [lookup $report [list figures $key] "sign-off figure $key"]}]
        puts [format "%-6s %-6s %16.2f %16.2f" $mode $check $own $signoff]
    }
}

# ------------------------------------------------------------------
# 7 Power
# ------------------------------------------------------------------

# Straps by net and layer, one entry per centre line
set straps [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ni {M8 M9}} {
                continue
            }
            if {[$wire getDY] > [$wire getDX]} {
                set shape [list vertical [expr {([$wire xMin] + [$wire xMax]) / 2.0}] [$wire getDX] [$wire yMin] [$wire yMax]]
            } else {
                set shape [list horizontal [expr {([$wire yMin] + [$wire yMax]) / 2.0}] [$wire getDY] [$wire xMin] [$wire xMax]]
            }
            dict lappend straps [list [$net getName] [[$wire getTechLayer] getName]] $shape
        }
    }
}
if {![dict size $straps]} {
    error "no supply strap on M8 or M9"
}

puts "\n7 Supply straps on M8 and M9 (final.odb), um"
puts [format "%-5s %-5s %-11s %5s %7s %7s  %-14s %s" Net Layer Direction Count Width Pitch "First centre" Extent]
foreach key [lsort -decreasing -index 1 [lsort -decreasing -index 0 [dict keys $straps]]] {
    lassign $key net layer
    set shapes [dict get $straps $key]
    set directions [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    if {[llength $directions] != 1} {
        error "$net straps on $layer run both ways"
    }
    set centres [lsort -real -unique [lmap shape $shapes {lindex $shape 1}]]
    set pitches {}
    foreach low [lrange $centres 0 end-1] high [lrange $centres 1 end] {
        lappend pitches [expr {$high - $low}]
    }
    if {![llength $pitches]} {
        error "$net has a single strap on $layer"
    }
    set axis [expr {$directions eq "vertical" ? "x" : "y"}]
    set along [expr {$directions eq "vertical" ? "y" : "x"}]
    puts [format "%-5s %-5s %-11s %5d %7s %7s  %-14s %s" $net $layer $directions [llength $centres] \
        [span [lmap shape $shapes {lindex $shape 2}]] [span $pitches] "$axis [um [lindex $centres 0]]" \
        "$along [span [concat {*}[lmap shape $shapes {lrange $shape 3 4}]]]"]
}

puts "\n7 Static IR drop (sign-off report)"
puts [format "%-5s %8s %8s %9s %8s  %s" Rail "Drop %" "Drop mV" "Limit %" "Share" "Worst at"]
set items [lookup $report {checks ir items} "IR drop items of the sign-off report"]
foreach rail {VDD VSS} {
    set text ""
    foreach item $items {
        if {[dict get $item name] eq "drop/$rail"} {
            set text [dict get $item text]
        }
    }
    if {$text eq ""} {
        error "no IR drop of $rail in the sign-off report"
    }
    if {![regexp {^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (.+)$} $text -> percent limit millivolts place]} {
        error "IR drop of $rail not understood: $text"
    }
    puts [format "%-5s %8s %8s %9s %7.0f%%  %s" $rail $percent $millivolts $limit [expr {100 * $percent / $limit}] $place]
}
foreach note [lookup $report {checks ir notes} "IR drop notes"] {
    puts "Note: $note"
}

puts "\n7 Power and worst drop (sign-off report figures)"
foreach key {power_mw macro_power_mw ir_drop_mv ir_drop_pct} {
    puts [format "%-16s %9.3f" $key [lookup $report [list figures $key] "sign-off figure $key"]]
}
