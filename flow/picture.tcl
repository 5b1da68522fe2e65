source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $sram_lef] $::env(PICTURE_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cell outlines without wires, so that the columns, macros and channels stand out, unless the
# routing is what the picture is for
if {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)} {
  save_image -width $::env(PICTURE_WIDTH) [file normalize $::env(PICTURE_PNG)]
} else {
  save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/* false} [file normalize $::env(PICTURE_PNG)]
}
