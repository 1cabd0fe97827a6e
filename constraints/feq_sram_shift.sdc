# CLOCKS
# The tester drives both clock pins from one source in shift, so the two clocks are timed
# as synchronous.
set shift_period 10000

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Every flop takes its scan input and every clock gate is open while the chains shift. The
# tester holds both resets inactive throughout, as the interface specification requires (Scan).
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files and the SRAMs have a typical view only and take the same corner ratios as in
# the functional constraints (LVT flop clock-to-output, worse edge).
set corner_role ""
if {[info exists ::SIGNOFF_ROLE]} {
    set corner_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
}
switch -- $corner_role {
    slow    { set sram_late 1.43; set sram_early 0.90 }
    fast    { set sram_late 1.10; set sram_early 0.74 }
    typical { set sram_late 1.10; set sram_early 0.90 }
    default { set sram_late 1.43; set sram_early 0.74 }
}
set sram_cells [get_lib_cells {*/fakeregfile_* */fakeram7_*}]
set_timing_derate -late $sram_late -cell_delay $sram_cells
set_timing_derate -early $sram_early -cell_delay $sram_cells

# CORE_CLK PORTS
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set port_delay [expr {0.40 * $shift_period}]

# Chain 15 starts on the cfg_clk flops, so its scan input is timed on cfg_clk below.
set core_inputs [get_ports {fft_* err_* slope_* scan_en core_rst_n}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}$core_ref -max $port_delay $core_inputs
set_input_delay {*}$core_ref -min 0 $core_inputs

set core_outputs [get_ports {ifft_* scan_out*}]
set_output_delay {*}$core_ref -max $port_delay $core_outputs
set_output_delay {*}$core_ref -min 0 $core_outputs

# CFG_CLK PORTS
set cfg_ref [at_mean_arrival cfg_clk]

set cfg_inputs [get_ports {cfg_rst_n scan_in[15]}]
lappend cfg_inputs {*}[get_ports reg_* -filter "direction == input"]
set_input_delay {*}$cfg_ref -max $port_delay $cfg_inputs
set_input_delay {*}$cfg_ref -min 0 $cfg_inputs

set cfg_outputs [get_ports reg_* -filter "direction == output"]
set_output_delay {*}$cfg_ref -max $port_delay $cfg_outputs
set_output_delay {*}$cfg_ref -min 0 $cfg_outputs
