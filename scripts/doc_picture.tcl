# Small layout picture for the documents

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Hide the supply mesh and the fill, which would cover the cells and routes
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} $::env(PICTURE_FILE)
puts "picture written to $::env(PICTURE_FILE)"
