# Enables of the skip controller, made in metal

include = "signoff/eco/spf_fabric_trial.toml"
name = "spf_fabric"

[vars]
case = "skip_enables"
stage = "7_trial"

# the released routed layout of the level
[frozen]
start = "build/spf_fabric/6_final.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
