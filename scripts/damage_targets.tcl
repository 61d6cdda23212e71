# ------------------------------------------------------------------
# damage_targets.tcl : routed copy with faults against the targets
# ------------------------------------------------------------------

set build   [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
set source  [expr {[info exists ::env(TARGET_ODB)] ? $::env(TARGET_ODB) : "$build/final.odb"}]
set damaged [expr {[info exists ::env(DAMAGED_ODB)] ? $::env(DAMAGED_ODB) : "$build/damaged_final.odb"}]

read_db $source
set db    [ord::get_db]
set block [ord::get_db_block]
set die   [$block getDieArea]

proc find_inst {name} {
    global block
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driver"
}

# ------------------------------------------------------------------
# Every standard cell on SLVT
# ------------------------------------------------------------------

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match FILLER* $name] || [string match TAPCELL* $name] || ![regexp {^(.*)_(R|L)$} $name -> stem]} {
        continue
    }
    set twin [$db findMaster ${stem}_SL]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
        incr swapped
    }
}
puts "Cells swapped to SLVT: $swapped"

# ------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------

# A kernel macro loses its clock.
[[find_inst u_kernel.g_macro[0].u_ram.u_macro] findITerm clk] disconnect

# The last two buffers before a bank's write clock gate become hold
# buffers, which are far too slow for a tree. The nets keep their names,
# so the parasitics still apply.
set slow  [$db findMaster HB1xp67_ASAP7_75t_R]
set gate  [driver_of [[[find_inst u_banks.g_bank[15].u_bank.u_ram.u_macro] findITerm wclk] getNet]]
set net   [[$gate findITerm CLK] getNet]
for {set stage 0} {$stage < 2} {incr stage} {
    set buffer [driver_of $net]
    puts "Clock buffer [$buffer getName] slowed"
    $buffer swapMaster $slow
    set net [[$buffer findITerm A] getNet]
}

# A raw ring macro's clock gate loses its enable.
[[find_inst u_raw.g_macro[1].u_ram.u_clock_gate.u_icg] findITerm ENA] disconnect

# ------------------------------------------------------------------
# Pins and outline
# ------------------------------------------------------------------

# A pixel input pin on the north edge
set bterm [$block findBTerm "pix_in_ret0\[0\]"]
foreach bpin [$bterm getBPins] {
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    odb::dbBPin_destroy $bpin
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $middle [expr {[$die yMax] - 100}] [expr {$middle + 24}] [$die yMax]
$bpin setPlacementStatus PLACED

# The die loses 1 um at the top. Pins on that edge stay beyond it, so
# they still count as north.
set dbu [$block getDbUnitsPerMicron]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] - $dbu}]]

write_db $damaged
