foreach lef $::env(FLOW_LEF) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
