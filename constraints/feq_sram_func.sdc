# CLOCKS
set core_period 678
set cfg_period 5000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift is a mode of its own, so the functional mode holds the scan enable low. The flow's
# constraints set feq_scan_enable_free to leave it open, so that shift paths get hold repair.
if {![info exists ::feq_scan_enable_free] || !$::feq_scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files and the SRAMs have a typical view only. Their read delay is scaled by the ratio
# of a flop's clock-to-output at the corner to its typical value in the kit's LVT sequential library
# (DFFHQNx1_ASAP7_75t_L at 20 ps input slew and 2.88 fF): SS/TT is 71.4/50.9 = 1.40 rising and
# 70.4/49.3 = 1.43 falling, FF/TT is 38.1/50.9 = 0.749 rising and 36.6/49.3 = 0.743 falling. The
# worse edge is taken, so 218 ps of typical read becomes 312 ps at SS. The side that a corner does
# not bound keeps 10%, and a session with both corners loaded takes the envelope of the two.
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

set west_inputs [get_ports fft_*]
set_input_delay {*}$core_ref -max [expr {0.45 * $core_period}] $west_inputs
set_input_delay {*}$core_ref -min 0 $west_inputs

set north_inputs [get_ports {err_* slope_*}]
set_input_delay {*}$core_ref -max [expr {0.55 * $core_period}] $north_inputs
set_input_delay {*}$core_ref -min 0 $north_inputs

set east_outputs [get_ports ifft_*]
set_output_delay {*}$core_ref -max [expr {0.40 * $core_period}] $east_outputs
set_output_delay {*}$core_ref -min 0 $east_outputs

# Chain 15 starts on cfg_clk flops, so its scan input is timed on cfg_clk below.
set scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core_ref -max [expr {0.50 * $core_period}] $scan_inputs
set_input_delay {*}$core_ref -min 0 $scan_inputs
set_output_delay {*}$core_ref -max [expr {0.50 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core_ref -min 0 [get_ports scan_out*]

# CFG_CLK PORTS
set cfg_ref [at_mean_arrival cfg_clk]

set reg_inputs [get_ports reg_* -filter "direction == input"]
set_input_delay {*}$cfg_ref -max 2500 $reg_inputs
set_input_delay {*}$cfg_ref -min 0 $reg_inputs

set_input_delay {*}$cfg_ref -max [expr {0.50 * $cfg_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_ref -min 0 [get_ports {scan_in[15]}]

set reg_outputs [get_ports reg_* -filter "direction == output"]
set_output_delay {*}$cfg_ref -max 2500 $reg_outputs
set_output_delay {*}$cfg_ref -min 0 $reg_outputs

# CROSSINGS
set reset_inputs [get_ports {core_rst_n cfg_rst_n}]

# The register port hands request and acknowledge through two-flop synchronizers, with address
# and data held while the request is up. One core_clk period bounds the skew between the held
# bits and the synchronized request.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# The two clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Both resets are asserted asynchronously at the pin and released through a synchronizer of
# their domain. The bound keeps the pin-to-synchronizer wire within one core_clk period.
set_max_delay -ignore_clock_latency $core_period -from $reset_inputs

# The reset pins have no clock, so they have no hold check.
set_false_path -hold -from $reset_inputs
