# Picture of a placed DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
save_image -resolution 0.25 $::env(IMAGE_FILE)
