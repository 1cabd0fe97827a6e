# The flow times the functional constraints with scan_en left open. Every shift path from one
# scan flop to the next is then checked for hold at core_clk in the same run, while sign-off
# keeps its functional and shift modes apart.
set ::feq_scan_enable_free 1

if {[info exists ::env(FLOW_CONSTRAINTS_DIR)]} {
    set constraints_dir $::env(FLOW_CONSTRAINTS_DIR)
} else {
    set constraints_dir [file dirname [file normalize [info script]]]
}
source [file join $constraints_dir feq_sram_func.sdc]

unset ::feq_scan_enable_free

# SCAN ENABLE
# scan_en is held at 0 in the functional mode and at 1 in shift, and the tester moves it only
# with the clocks at the 10 ns shift period. Its setup against the 678 ps core_clk binds in
# neither mode, and would only size up the scan enable tree. Its hold check stays.
set_false_path -setup -from [get_ports scan_en]
