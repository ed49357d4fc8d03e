read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# macros, halos and cell density
# Standard cells are far below a pixel at this scale, so the density map
# stands in for them. Nets, the grid and the upper layers are left out.
set hidden {Nets/* Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9
    Layers/V4 Layers/V5 Layers/V6 Layers/V7 Layers/V8 Instances/Physical/*}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
lappend options -display_option {{Heat Maps/Placement Density} true}
save_image -resolution 0.4 {*}$options $::env(PICTURE_OUT)
