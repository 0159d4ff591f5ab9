# Layout picture of a stage from its DEF
#   PICTURE_DEF, PICTURE_PNG

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros over the lower layers, without the grid's upper straps
set options {}
foreach control {Nets/Power Nets/Ground Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Layers/V5 Layers/V6 Layers/V7 Layers/V8} {
  lappend options -display_option [list $control false]
}
save_image -width 1600 {*}$options $::env(PICTURE_PNG)
