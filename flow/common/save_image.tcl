# Picture of a placed DEF

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

save_image -resolution 2.5 $::env(IMAGE)
