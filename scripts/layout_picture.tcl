# Layout picture of a DEF: openroad -no_init -exit scripts/layout_picture.tcl
# with LAYOUT_DEF, LAYOUT_PNG, LAYOUT_WIDTH (pixels) and LAYOUT_LEFS (technology LEF first) set

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cells and macros only: the supply mesh would hide them
save_image -width $::env(LAYOUT_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Names false} \
  $::env(LAYOUT_PNG)
