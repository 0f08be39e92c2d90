# Layout picture from a DEF

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
foreach lef [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution 0.05 $::env(PICTURE_FILE)
puts "picture written to $::env(PICTURE_FILE)"
