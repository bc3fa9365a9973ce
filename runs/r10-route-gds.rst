r10: detailed route and the sealed, filled GDS
==============================================

Stages route and layout on the global route of r09, rebuilt after the
scan-data exception entered the functional constraints (commit 590f55a).

Detailed routing on Metal1 to Metal5 with filler cells (no decap) placed
first took 0.4 minutes on 8 threads: 35,424 markers after the first
iteration, none after the second, and none at the end. Antenna check after
routing: 0 net and 0 pin violations, no repair round needed. The router
also listed 65 loops on single nets, which it does not count as violations.

Timing with the router's parasitic estimate, WNS in ns, TNS 0:

===========  ============  ============
scene        setup         hold
===========  ============  ============
func slow    +0.748        +0.042
func fast    +4.501        +0.050
shift slow   +2.493        +0.126
shift fast   +3.129        +0.040
===========  ============  ============

The GDS merges the cells' layouts with the routed DEF, adds 85 bond pads,
the kit's seal ring and a tiled fill in the top cell (417 s):

::

   fill: inside the seal ring 8.486 mm2 of 8.988 mm2
   fill: Metal1 43.4 %   Metal2 41.0 %   Metal3 46.1 %   Metal4 49.7 %   Metal5 46.9 %
   fill: Activ 37.2 %    GatPoly 15.6 %

Sign-off figures of this layout are in r11.
