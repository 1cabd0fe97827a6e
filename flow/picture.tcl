read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set width 1400
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}

# OVERVIEW
# Cells, macros and the M8 and M9 straps of the grid, without signal wiring or the layers below
if {[info exists ::env(PICTURE_STYLE)] && $::env(PICTURE_STYLE) == "overview"} {
  set hidden {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend hidden -display_option [list Layers/$layer false]
  }
  save_image -width $width \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Instances/Physical/* false} \
    {*}$hidden $::env(PICTURE)
  exit 0
}

# Cells, macros and pins, without the grid
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Blockages true} \
  $::env(PICTURE)
