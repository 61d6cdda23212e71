# ------------------------------------------------------------------
# handoff_check.tcl : hand-off constraints timed on the final netlist
# ------------------------------------------------------------------

set platform /opt/orfs/flow/platforms/asap7
set build    $::env(BUILD)
set mode     $::env(MODE)
set corner   $::env(VIEW_CORNER)
set kit      [dict get {slow SS fast FF} $corner]
set side     [dict get {slow max fast min} $corner]
set check    [dict get {max setup min hold} $side]

# ------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------

# The session reads only what chip assembly gets: kit views, the netlist,
# the SPEF and one hand-off SDC. The SEQ libraries are copies whose ICG
# clock arc has no when condition, because OpenSTA drops that arc while
# scan_en is held at 1 and shift mode would lose the gated clocks.
suppress_message STA 1111
suppress_message STA 1212

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

# The first library sets the session's units, and the macros' are in ns.
set lib $platform/lib/NLDM
foreach flavor {L R SL} {
    read_liberty $lib/asap7sc7p5t_AO_${flavor}VT_${kit}_nldm_211120.lib.gz
    read_liberty $lib/asap7sc7p5t_INVBUF_${flavor}VT_${kit}_nldm_220122.lib.gz
    read_liberty $lib/asap7sc7p5t_OA_${flavor}VT_${kit}_nldm_211120.lib.gz
    read_liberty $lib/asap7sc7p5t_SIMPLE_${flavor}VT_${kit}_nldm_211120.lib.gz
    read_liberty $build/liberty/asap7sc7p5t_SEQ_${flavor}VT_${kit}_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$macro.lef
    read_liberty $lib/$macro.lib
}

# ------------------------------------------------------------------
# Netlist, constraints and parasitics
# ------------------------------------------------------------------

read_verilog $build/final.v
link_design bsu
read_sdc $build/bsu_$mode.sdc
read_spef $build/final.spef

# An unclocked register, an unconstrained port or a combinational loop
# means that the plain constraints lost something on the way.
if {![check_setup -verbose -no_output_delay -no_clock -loops]} {
    error "bsu_$mode.sdc leaves registers unclocked or loops uncut"
}

# In shift mode the macro clock gates are held shut, so the D pins of the
# registers that load straight from the bank and kernel macros have no
# launching clock. Those pins, and only those, may stay unconstrained there.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listing [sta::redirect_string_end]
set unconstrained {}
foreach line [split $listing "\n"] {
    if {[regexp {^\s+(\S+/\S+)$} $line -> pin]} {
        lappend unconstrained $pin
    }
}
if {[regexp {There are ([0-9]+) unconstrained} $listing -> count] && $count != [llength $unconstrained]} {
    error "check_setup reports $count unconstrained endpoints, [llength $unconstrained] read from its list"
}
set allowed {}
if {$mode eq "shift"} {
    set allowed {u_banks.g_bank?*?.u_bank.read_data_q?*/D u_kernel.g_macro?*?.column_q?*/D}
}
set stray {}
foreach pin $unconstrained {
    set known 0
    foreach pattern $allowed {
        if {[string match $pattern $pin]} {
            set known 1
        }
    }
    if {!$known} {
        lappend stray $pin
    }
}
puts "Unconstrained endpoints: [llength $unconstrained], behind the stopped macro clocks [expr {[llength $unconstrained] - [llength $stray]}]"
if {[llength $stray]} {
    error "bsu_$mode.sdc leaves [llength $stray] endpoints unconstrained, first [lindex $stray 0]"
}

# ------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------

proc worst {args} {
    global side
    set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        return none
    }
    format %.2f [sta::time_sta_ui [[lindex $paths 0] slack]]
}

puts [format "%-5s %-4s %-5s  worst %8s ps  from inputs %8s ps  to outputs %8s ps" \
    $mode $corner $check [worst] [worst -from [all_inputs -no_clocks]] [worst -to [all_outputs]]]

report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    > $build/handoff_${mode}_${check}.rpt
