================
Run copy-route-2
================

1 What was run
==============

``make gds views LEVEL=lzs_copy THREADS=8`` on commit 1f9eb19 from an empty
build folder (10 minutes), then ``signoff run signoff/lzs_copy.toml -j 4``.
The commit takes the upright Metal4 stripes out of the copy unit's grid,
so that its grid keeps to Metal1 rails and TopMetal1 stripes, within the
specification's grid layers. Each TopMetal1 stripe now joins the rails
below it through via stacks alone. The RTL of the unit is unchanged.

.. image:: copy-route-2.png
   :alt: Routed copy unit (run copy-route-2)

The picture (``make picture LEVEL=lzs_copy``) shows the 20 TopMetal1
stripes over the routed unit.

2 Result
========

Sign-off gives SIGNOFF PASS lzs_copy, 28 passed (frozen, macros, rebuilt,
levels, goals and faults not applicable). The table compares the figures
with release 1.2's copy unit, whose grid held the Metal4 stripes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - copy-route-2
   * - Setup slack, slow, func (ns)
     - +0.152
     - +0.175
   * - Hold slack, fast, func (ns)
     - +0.051
     - +0.050
   * - Static drop, VSS and VDD (% of 1.2 V)
     - 0.047, 0.041
     - 0.062, 0.051
   * - Cell area (um2)
     - 100,220
     - 100,235
   * - Wire length (um)
     - 255,227
     - 254,875

The drop rises by a quarter without the Metal4 stripes and stays far below
the copy unit's budget of 0.5%. The mutant check keeps its one control
survivor (``lzs_copy.sv:539``, the same-word guard of issue_clash).

The abstract (views/lzs_copy.lef in the build) has the same pins as
before and fewer obstructions: 2,925 Metal4 and 38,482 Metal2 rectangles,
against 3,403 and 41,146 in the unit built again from 95c5e31 for the
comparison. Its Metal5 obstructions, the landing pads of the via stacks,
are the same 1,050.
