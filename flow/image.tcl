foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells, macros and signal wires, without the supply grid
set options {}
foreach control {Nets/Power Nets/Ground Layers/M7 Layers/V6} {
  lappend options -display_option [list $control false]
}
# more layers hidden where a picture asks for them
foreach control [expr {[info exists ::env(IMAGE_HIDE)] ? $::env(IMAGE_HIDE) : ""}] {
  lappend options -display_option [list $control false]
}

# a window of the layout where one is given
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
  lappend options -area $::env(IMAGE_AREA)
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_FILE)
