# ------------------------------------------------------------------
# floorplan.tcl : outline, macros, fences and pins of the BSU
# ------------------------------------------------------------------

source flow/setup.tcl
read_physical_libraries
read_verilog $build/bsu_synth.v
link_design bsu
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc dbu {microns} {
    global dbu
    return [expr {round($microns * $dbu)}]
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Instance name without the escapes that the netlist reader adds
proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The die is a 3:2 rectangle whose core holds cells and macros at 52%. The
# margin of four rows leaves room for the pins outside the core.
set utilization 0.52
set margin      1.08
set core_area   [expr {($cell_area + $macro_area) / $utilization}]

# Die height h from (1.5 h - 2 margin) (h - 2 margin) = core area
set height [expr {(5 * $margin + sqrt(25 * $margin ** 2 - 6 * (4 * $margin ** 2 - $core_area))) / 3}]

# The macro plan needs a core of at least 240 by 160 um. A height in steps of
# 1.08 um keeps the core on whole rows and the width on whole sites.
set plan_height [expr {160 + 2 * $margin}]
if {$height < $plan_height} {
    puts "WARNING: outline raised from a die height of [format %.1f $height] um to the macro plan's"
    set height $plan_height
}
set height [expr {1.08 * round($height / 1.08)}]
if {$height < $plan_height} {
    set height [expr {$height + 1.08}]
}
set width [expr {1.5 * $height}]

initialize_floorplan \
    -die_area  [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
    -site      asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set core_width  [expr {$width - 2 * $margin}]
set core_height [expr {$height - 2 * $margin}]
puts [format "Outline: die %.2f x %.2f um, core %.2f x %.2f um" $width $height $core_width $core_height]
puts [format "Cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ------------------------------------------------------------------
# Plan coordinates
# ------------------------------------------------------------------

# The plan is drawn for a 240 by 160 um core. Region edges scale with the
# core, and macros keep their sizes inside them.
set scale_x [expr {$core_width / 240.0}]
set scale_y [expr {$core_height / 160.0}]

proc plan_x {x} {
    global scale_x
    return [expr {$x * $scale_x}]
}

proc plan_y {y} {
    global scale_y
    return [expr {$y * $scale_y}]
}

# Index and instance of each macro of one master, by the generate index
proc macros_of {master_name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        if {![regexp {g_\w+\[(\d+)\]} [plain_name $inst] -> index]} {
            error "no index in the macro name [plain_name $inst]"
        }
        lappend found [list $index $inst]
    }
    return [concat {*}[lsort -integer -index 0 $found]]
}

# Places a macro by its lower left corner in core coordinates.
proc put_macro {inst x y orient} {
    global margin
    place_macro \
        -macro_name  [$inst getName] \
        -location    [list [expr {$margin + $x}] [expr {$margin + $y}]] \
        -orientation $orient
}

proc macro_size {master_name} {
    global block
    set master [[ord::get_db] findMaster $master_name]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

lassign [macro_size fakeregfile_128x64] bank_width bank_height
lassign [macro_size fakeram_256x64]     kernel_width kernel_height
lassign [macro_size fakeram_256x128]    raw_width raw_height

# ------------------------------------------------------------------
# Raw ring
# ------------------------------------------------------------------

# Two facing pairs on the south-west corner. The first pair is flush with the
# west edge, and the second ends at the east side of the region.
set raw_channel 10.0
set raw_pair    [expr {2 * $raw_width + $raw_channel}]
set raw_pairs   [list 0.0 [expr {[plan_x 91] - $raw_pair}]]

foreach {index inst} [macros_of fakeram_256x128] {
    set x     [lindex $raw_pairs [expr {$index / 2}]]
    if {$index % 2 == 0} {
        put_macro $inst $x 0.0 MY
    } else {
        put_macro $inst [expr {$x + $raw_width + $raw_channel}] 0.0 R0
    }
}

# ------------------------------------------------------------------
# Kernel store
# ------------------------------------------------------------------

# One row of two facing pairs along the north edge of the west region, the
# first pair in the north-west corner. The row leaves the middle band free for
# the lanes and the full depth of every bank strip.
set kernel_channel 10.0
set kernel_pair    [expr {2 * $kernel_width + $kernel_channel}]
set kernel_pairs   [list 0.0 [expr {[plan_x 91] - $kernel_pair}]]
set kernel_y       [expr {$core_height - $kernel_height}]

foreach {index inst} [macros_of fakeram_256x64] {
    set x [lindex $kernel_pairs [expr {$index / 2}]]
    if {$index % 2 == 0} {
        put_macro $inst $x $kernel_y MY
    } else {
        put_macro $inst [expr {$x + $kernel_width + $kernel_channel}] $kernel_y R0
    }
}

# The fence covers the row, its two channels and the gap between the pairs.
set kernel_box [list 0.0 [expr {$kernel_y - 1.0}] [plan_x 91] $core_height]

# ------------------------------------------------------------------
# Prediction banks
# ------------------------------------------------------------------

# Banks 0 to 7 form the south row and 8 to 15 the north row, each row four
# facing pairs with a 16 um channel. The rows are flush with the core edge.
set bank_channel 16.0
set bank_pair    [expr {2 * $bank_width + $bank_channel}]
set pair_pitch   [expr {([plan_x 224] - [plan_x 93]) / 4}]
set row_y        [list 0.0 [expr {$core_height - $bank_height}]]

# Each pair's strip at its channel mouth is 16 um deep, which keeps the
# bank logic under 65% of its fence after scan and hold repair.
set strip_south [plan_y 50]
set strip_north [plan_y 110]

set bank_regions {}
foreach {index inst} [macros_of fakeregfile_128x64] {
    set row   [expr {$index / 8}]
    set pair  [expr {($index % 8) / 2}]
    set x     [expr {[plan_x 93] + $pair * $pair_pitch + ($pair_pitch - $bank_pair) / 2}]
    set y     [lindex $row_y $row]
    if {$index % 2 == 0} {
        put_macro $inst $x $y MY
    } else {
        put_macro $inst [expr {$x + $bank_width + $bank_channel}] $y R0
        continue
    }

    # One box over the pair and its strip. The macros inside it are fixed,
    # so the cells fill the channel and the strip.
    set right [expr {$x + $bank_pair}]
    if {$row == 0} {
        set box [list $x 0.0 $right $strip_south]
    } else {
        set box [list $x $strip_north $right $core_height]
    }
    set channel_x [expr {$x + $bank_width + $bank_channel / 2}]
    lappend bank_regions [list $index [expr {$index + 1}] $box $channel_x]
}

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

# Rows stop 1 um short of every macro, which keeps cells off the M4 pins.
# Slivers between neighbouring macros are dropped, as no strap reaches them.
set keepout 1.0
cut_rows -halo_width_x $keepout -halo_width_y $keepout -row_min_width 5.0

# ------------------------------------------------------------------
# Fences
# ------------------------------------------------------------------

# Each channel holds its own macros' logic alone. The placers take the
# members of a fence from its group.
proc fence {name box prefixes} {
    global block margin
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region \
        [dbu [expr {$margin + $x0}]] [dbu [expr {$margin + $y0}]] \
        [dbu [expr {$margin + $x1}]] [dbu [expr {$margin + $y1}]]
    set group [odb::dbGroup_create $region $name]

    # Macros inside the box join the group too. The global placer then
    # counts their area as taken, instead of spreading cells over them.
    set members 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lassign [$inst getLocation] x y
            if {$x >= [dbu [expr {$margin + $x0 - 0.1}]] && $x < [dbu [expr {$margin + $x1}]] &&
                $y >= [dbu [expr {$margin + $y0 - 0.1}]] && $y < [dbu [expr {$margin + $y1}]]} {
                $region addInst $inst
                $group addInst $inst
            }
            continue
        }
        set name_plain [plain_name $inst]
        foreach prefix $prefixes {
            if {[string first $prefix $name_plain] == 0} {
                $region addInst $inst
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} {
        error "fence $name holds no cells"
    }
    puts "Fence $name: $members cells"
}

# The raw ring's logic fills both of its channels, and the box covers the
# four macros, which are fixed.
fence raw_ring [list 0.0 0.0 [plan_x 91] [plan_y 86]] [list "u_raw."]

fence kernel_store $kernel_box [list "u_kernel."]

foreach entry $bank_regions {
    lassign $entry left right box
    fence bank_channel_[expr {$left / 2}] $box \
        [list "u_banks.g_bank\[$left\]." "u_banks.g_bank\[$right\]."]
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# The core clock enters over the north bank channel nearest the centre.
set centre  [expr {$margin + $core_width / 2}]
set clock_x {}
foreach entry $bank_regions {
    lassign $entry left right box x
    set x [expr {$margin + $x}]
    if {$left >= 8 && ($clock_x eq "" || abs($x - $centre) < abs($clock_x - $centre))} {
        set clock_x $x
    }
}
set clock_x [expr {0.012 + 0.048 * round(($clock_x - 0.012) / 0.048)}]
place_pin -pin_name clk -layer M5 -location [list $clock_x $height] -pin_size {0.024 0.2} -force_to_die_boundary

source flow/pins.tcl

save_stage floorplan
