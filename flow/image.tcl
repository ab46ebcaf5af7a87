# picture of a level, from its placed DEF or the one that IMAGE_DEF names
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set def $::env(LEVEL_DIR)/4_place.def
if {[info exists ::env(IMAGE_DEF)]} {
    set def $::env(IMAGE_DEF)
}
read_def $def

# cells and pins over the rows, the power grid's M5 to M9 straps and the routing tracks left out
set hidden {Nets/Power Nets/Ground Tracks/Pref Tracks/Non\ Pref Misc/Instances/Names}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
set resolution 0.1
if {[info exists ::env(IMAGE_RESOLUTION)]} {
    set resolution $::env(IMAGE_RESOLUTION)
}
set image $::env(LEVEL_DIR)/$::env(LEVEL).png
if {[info exists ::env(IMAGE_FILE)]} {
    set image $::env(IMAGE_FILE)
}
# a part of the die, in um
if {[info exists ::env(IMAGE_AREA)]} {
    lappend options -area $::env(IMAGE_AREA)
}
save_image -resolution $resolution {*}$options $image
