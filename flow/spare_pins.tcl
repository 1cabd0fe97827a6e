foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "u_regs.u_revision.*" [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

source [file join [file dirname [info script]] pins.tcl]
