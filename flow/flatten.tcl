# ------------------------------------------------------------------
# flatten.tcl : flat netlist from the hierarchical synthesis result
# ------------------------------------------------------------------

yosys -import

set platform /opt/orfs/flow/platforms/asap7

# Cells and macros as black boxes
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*] {
    if {[string match *SRAM* $lib] || [string match *FAKE* $lib]} {
        continue
    }
    read_liberty -lib -ignore_miss_func $lib
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram_256x128} {
    read_liberty -lib $platform/lib/NLDM/$macro.lib
}

read_verilog $::env(NETLIST_IN)
hierarchy -check -top bsu

# Flattening joins instance paths with a dot, as Yosys does for flat synthesis.
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
check -assert -mapped
stat

write_verilog -noattr -noexpr -nohex -nodec $::env(NETLIST_OUT)
