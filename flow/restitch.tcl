# ------------------------------------------------------------------
# restitch.tcl : scan chains reordered by clock leaf after the tree
# ------------------------------------------------------------------

# Chains are stitched by location before the tree exists, so neighbours on
# a chain often hang on different leaves, and the skew between leaves made
# 4,404 of the 8,123 hold buffers of run c04 scan-shift buffers. Each chain
# keeps its flops and its ends, and its flops are regrouped so that those
# of one leaf follow each other. Leaf groups keep the order of their mean
# position along the chain.

set block [ord::get_db_block]

# The scan input on a net, directly or behind repair buffers. Buffers
# passed on the way are collected, since they serve the chain alone once it
# is rewired.
proc scan_load {net {depth 0}} {
    global passed
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    # A scan input behind a high-fanout select's buffer tree sat four
    # buffers deep after placement.
    if {$depth >= 5} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set found [scan_load [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
            if {$found ne "NULL"} {
                lappend passed $inst
                return $found
            }
        }
    }
    return NULL
}

# The input of the buffer that drives a port's net, reached from a net
# through buffers alone. Only that last buffer moves to the new end of the
# chain, because the buffers before it can also drive functional loads.
proc port_path {net port_net depth} {
    if {$depth >= 3} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq $port_net} {
            return $iterm
        }
        set deeper [port_path $output $port_net [expr {$depth + 1}]]
        if {$deeper ne "NULL"} {
            return $deeper
        }
    }
    return NULL
}

# Flops of one chain from scan_in to scan_out, with the net that feeds the
# first scan input and the pin or port that takes the last output. An empty
# list means a link that is not a plain net, which is left alone.
proc trace_chain {index} {
    global block problem
    set net  [[$block findBTerm "scan_in\[$index\]"] getNet]
    set head NULL
    for {set depth 0} {$depth < 4 && $head eq "NULL"} {incr depth} {
        set si [scan_load $net 5]
        if {$si ne "NULL"} {
            set head $net
            break
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$next eq "NULL"} {
            set problem "scan_in\[$index\] reaches no scan input"
            return {}
        }
        set net $next
    }
    if {$head eq "NULL"} {
        set problem "scan_in\[$index\] reaches no scan input"
        return {}
    }

    set out   [$block findBTerm "scan_out\[$index\]"]
    set flops [list [$si getInst]]
    while {1} {
        set qn [[lindex $flops end] findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set problem "[[lindex $flops end] getName] has no output net"
            return {}
        }
        set si [scan_load $net]
        if {$si ne "NULL"} {
            lappend flops [$si getInst]
            continue
        }
        # the chain's end: the port itself or the buffer in front of it
        if {[$out getNet] eq $net} {
            return [list $flops $head $out]
        }
        set tail [port_path $net [$out getNet] 0]
        if {$tail ne "NULL"} {
            return [list $flops $head $tail]
        }
        set problem "chain ends at [[lindex $flops end] getName] before scan_out\[$index\]"
        return {}
    }
}

# Removes a net that no longer has a load, and a buffer that drove only it,
# back along the buffers
proc drop_unused {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        set driver $iterm
    }
    odb::dbNet_destroy $net
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set inst  [$driver getInst]
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        incr ::removed
        if {$input ne "NULL"} {
            drop_unused $input
        }
    }
}

proc connect_output {flop name} {
    global block
    set qn  [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $qn connect $net
    }
    return $net
}

set regrouped 0
set links_before 0
set links_after  0
for {set index 0} {$index < 16} {incr index} {
    set passed {}
    set traced [trace_chain $index]
    if {$traced eq {}} {
        puts "Chain $index: left in its order, $problem"
        continue
    }
    lassign $traced flops head tail

    # leaf groups in order of their mean position
    set positions [dict create]
    set position  0
    foreach flop $flops {
        dict lappend positions [[$flop findITerm CLK] getNet] $position
        incr position
    }
    set groups {}
    dict for {leaf list} $positions {
        lappend groups [list [expr {double([tcl::mathop::+ {*}$list]) / [llength $list]}] $list]
    }
    set order {}
    foreach group [lsort -real -index 0 $groups] {
        foreach position [lindex $group 1] {
            lappend order [lindex $flops $position]
        }
    }

    # A chain must not end on a synchronizer's first stage.
    if {[string match *stage1_q* [[lindex $order end] getName]]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    # leaf changes along the chain, before and after
    foreach list [list $flops $order] counter {links_before links_after} {
        for {set k 1} {$k < [llength $list]} {incr k} {
            if {[[[lindex $list $k] findITerm CLK] getNet] ne [[[lindex $list [expr {$k - 1}]] findITerm CLK] getNet]} {
                incr $counter
            }
        }
    }

    # Rewiring: every scan input and the chain's end are taken off their
    # nets, and nets that only linked the chain are removed.
    set old_nets {}
    foreach flop $order {
        set si [$flop findITerm SI]
        lappend old_nets [$si getNet]
        $si disconnect
    }
    lappend old_nets [$tail getNet]
    $tail disconnect

    [[lindex $order 0] findITerm SI] connect $head
    for {set k 1} {$k < [llength $order]} {incr k} {
        set net [connect_output [lindex $order [expr {$k - 1}]] "scan_link_${index}_$k"]
        [[lindex $order $k] findITerm SI] connect $net
    }
    $tail connect [connect_output [lindex $order end] "scan_link_${index}_out"]

    set ::removed 0
    foreach net [lsort -unique $old_nets] {
        if {$net ne $head} {
            drop_unused $net
        }
    }
    incr regrouped
    puts "Chain $index: [llength $order] flops in [dict size $positions] leaf groups, $::removed buffers removed"
}
puts "Chains regrouped by leaf: $regrouped of 16; leaf changes between neighbours $links_before before, $links_after after"
if {$regrouped != 16} {
    error "only $regrouped of 16 chains could be regrouped"
}
