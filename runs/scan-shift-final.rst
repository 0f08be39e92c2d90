Scan shift on the final netlists
================================

The scan check traced and shifted the eight chains of both routed netlists
at commit 65298e7: ``make check-scan-stripe`` on ``build/spf_stripe/6_final.v``
and ``make check-scan-fabric`` on ``build/spf_fabric/6_final.v`` with the
routed tile netlist under all eight tile instances (``STRIPE_SCAN_NETLIST``,
``FABRIC_SCAN_NETLIST`` and ``FABRIC_TILE_NETLIST`` set to those files).
Each chain shifted a pattern of its own at 200 MHz with ``scan_en`` high.

=======  =============================  ==================================
Chain    Tile (flops, inversion)        Top through the tiles
=======  =============================  ==================================
0 to 6   460, not inverting             4,127, inverting
7        454, not inverting             4,074, not inverting
=======  =============================  ==================================

::

   scan_chains: module spf_fabric holds 3571 scan flops, 8 traced blocks, 0 flops without scan
   scan_chains: PASS trace of spf_fabric, 0 faults
   scan_shift: PASS, 8 chains shifted
   check-scan spf_fabric: PASS

Every flop of both levels lies on a chain, and each chain of the top runs
through its west segment, the eight tiles and its east segment. The chains
of the top invert because the kit's scan flop has only an inverted output and
the top's segments hold an odd number of flops on chains 0 to 6.
