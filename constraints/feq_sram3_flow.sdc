# Release 1.8's flow constraints: the SRAM derivative's, with the memories' setup checks scaled as
# sign-off scales them.
if {[info exists ::env(FLOW_CONSTRAINTS_DIR)]} {
    set constraints_dir $::env(FLOW_CONSTRAINTS_DIR)
} else {
    set constraints_dir [file dirname [file normalize [info script]]]
}
source [file join $constraints_dir feq_sram_flow.sdc]
source [file join $constraints_dir feq_memory_checks.sdc]
