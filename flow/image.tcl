# picture of a placed level, from its DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(LEVEL_DIR)/4_place.def

# cells and pins over the rows, the power grid's M5 to M9 straps and the routing tracks left out
set hidden {Nets/Power Nets/Ground Tracks/Pref Tracks/Non\ Pref Misc/Instances/Names}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -resolution 0.1 {*}$options $::env(LEVEL_DIR)/$::env(LEVEL).png
