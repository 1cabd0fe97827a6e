# LIBRARIES
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out $::env(SYNTH_DIR)

# The first library sets the time unit (ps), so the macros, which are in ns, come last.
set libraries {}
foreach vt {LVT RVT SLVT} {
    lappend libraries \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# The macros of the design (SYNTH_MACROS), by default the register files.
set macro_names {fakeregfile_64x64 fakeregfile_128x64}
if {[info exists ::env(SYNTH_MACROS)] && $::env(SYNTH_MACROS) ne ""} {
    set macro_names $::env(SYNTH_MACROS)
}
foreach macro $macro_names {
    lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
    read_liberty $library
}

# The equivalence check reads the same libraries.
file mkdir $out
set list_file [open $out/libraries.txt w]
puts $list_file [join $libraries \n]
close $list_file

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_names {
    read_lef $platform/lef/$macro.lef
}
source $platform/setRC.tcl

# CELLS
# The platform bars the fractional drives, scan flops and clock gates. DFFHQx4 and DFFLQx4
# have Q where their scan twins have only QN, so the scan swap could not replace them.
# Flops stay LVT, with DFFASRHQNx1 left for the reset synchronizers, which are not scanned.
set barred [list \
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
    DFFHQx4_* DFFLQx4_* \
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL]

# A metal change's reference is mapped to the spare cells' gate types alone (SYNTH_GATES, LVT
# names without suffix); flops, clock gates and tie cells stay as above.
if {[info exists ::env(SYNTH_GATES)] && $::env(SYNTH_GATES) ne ""} {
    set barred {}
    foreach cell [get_lib_cells *] {
        set name [get_property $cell name]
        if {[regexp {^(DFF|ASYNC|ICG|TIE|fakeregfile)} $name]} {
            if {[regexp {^ICG|_R$|_SL$|^DFFHQx4|^DFFLQx4} $name]} {
                lappend barred $name
            }
            continue
        }
        if {[lsearch -exact $::env(SYNTH_GATES) [regsub {_ASAP7_75t_L$} $name {}]] < 0 || ![string match *_L $name]} {
            lappend barred $name
        }
    }
}
set_dont_use $barred
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# DESIGN
set_thread_count $::env(SYNTH_THREADS)
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)

# Registers keep their names and polarity, so that the sign-off check against the RTL and the
# equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival, but a clock without latency
# would have synthesis credit every input with the depth of its tree estimate and charge
# every output with it. A zero network latency times the ports as sign-off does.
set_clock_latency 0 [all_clocks]

# Synthesis aims at a late cell derate 5% over the layout's, to leave room for what placement
# and the clock tree lose. The register files keep their own derate from the constraints.
set_timing_derate -late 1.10 -cell_delay

# The clock gate cells, one inside each feq_clock_gate, stay as written.
set_dont_touch [get_cells -hierarchical *u_icg]

# SYNTHESIS
file mkdir $out/reports
# A metal change's reference is never placed, so it is built for area at low effort.
if {[info exists ::env(SYNTH_GATES)] && $::env(SYNTH_GATES) ne ""} {
    synthesize -effort low -goal area -stages $::env(SYNTH_STAGES)
} else {
    synthesize -effort high -stages $::env(SYNTH_STAGES)
}
write_hints $::env(SYNTH_HINTS)

# REPORTS
report_results > $out/reports/results.rpt
report_cell_usage -flat > $out/reports/cells.rpt
report_design_area > $out/reports/area.rpt
report_checks -path_count 20 -digits 1 > $out/reports/paths.rpt
report_checks -path_count 5000 -slack_max 0 -format end -digits 1 > $out/reports/endpoints.rpt
report_wns -digits 1 > $out/reports/wns.rpt
report_tns -digits 1 > $out/reports/tns.rpt
report_estimate -path_count 10 > $out/reports/estimate.rpt

write_netlist $out/feq.v
write_register_record $out/registers.txt
