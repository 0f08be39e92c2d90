Top built from the tile's views alone
=====================================

The top was built from synthesis to its final database in a build folder
that held nothing of the tile but its hand-off LEF, its Liberty views at SS,
TT and FF, and its GDS. Make was told to take those five files as they were,
so that it could not rebuild the tile::

   V=/var/cache/spf-viewsonly/spf_stripe
   make BUILD_DIR=/var/cache/spf-viewsonly -o $V/views/spf_stripe.lef \
     -o $V/views/spf_stripe_ss.lib -o $V/views/spf_stripe_tt.lib \
     -o $V/views/spf_stripe_ff.lib -o $V/6_final.gds fabric-final

The run (commit 16cbf9a, 8 threads) went through synthesis, floorplan, macro
placement, grid, pins, placement, clock tree, routing, the final database,
the GDS merge and the top's clock report, and ended with exit 0. Its log names
no file of the tile but the LEF and the SS and FF Liberty, each read nine
times, and it reads nothing from any other build folder. The GDS merge read
the tile's GDS.

The final DEF is byte for byte the one that the normal build wrote from the
same commit (SHA-256 ``177f6dfc...de93e2`` for both). The tile can therefore
be placed, clocked, routed and timed from its LEF and Liberty alone.

Not covered: CI places the top on provisional views that ``tile_views.tcl``
writes from the placed tile's database, and those are never handed over.
