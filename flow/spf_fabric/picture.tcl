# Routed layout picture of the top level

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Hide the supply nets, whose mesh would cover the signal routes, and the fill
save_image -resolution 0.2 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} $::env(PICTURE_FILE)
puts "picture written to $::env(PICTURE_FILE)"
