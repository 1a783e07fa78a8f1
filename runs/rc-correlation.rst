=====================================
Estimate-to-routed timing correlation
=====================================

1 What was run
==============

The databases of run chip-final-4 (commit a23c054) were timed again at
func, slow, with that commit's SDC (set_load 10.0), in sessions of 4
threads that wrote nothing back:

- 5_3_route.odb extracted as flow/extract.tcl does, with the slow SPEF
  read back. It repeats eco_1_func_slow_before.rpt exactly.
- 5_2_grt.odb routed again in the session as grt.tcl does (pin access,
  the same layers and adjustments, 50 congestion rounds, congestion
  allowed), then estimate_parasitics -global_routing, with no repair.
- 5_2_grt.odb and 5_3_route.odb with their stored guides loaded through
  write_guides and read_guides, then estimate_parasitics -global_routing.
- 5_2_grt.odb and 4_place.odb with estimate_parasitics -placement.
  4_place.odb has no clock tree and is timed with ideal clocks.

The estimates were written out with estimate_parasitics -spef_file and
compared net by net with the extracted slow SPEF on the 155 data nets of
the 20 worst routed paths. Routed lengths come from a DEF of
5_3_route.odb, global route lengths from its guides (gcell centre to
centre), and Steiner lengths from the placement estimate. These session
scripts are not part of the repository.

2 Cause
=======

The figure that the runs quote after global routing is a placement
estimate. The reports of the grt stage come from stage_mode.tcl, which
reads 5_2_grt.odb into a new session. That session holds no global routes,
so it falls back, and its log says so:

.. code-block:: text

   no global routes after the reroute: reports on placement estimates
   slow  max  worst slack   -0.281  total negative    -4.121

Routed again in a session, the same database reads -1.318 ns with global
route parasitics. This step accounts for most of the drop. The placement
estimate cannot see it because Steiner trees take no account of the slot
strips, which block Metal1 to Metal4. On the 155 path nets the global routes
are 37.9 mm long against 31.4 mm of Steiner tree, and up to 2.2 times
longer on single nets (u_core.u_sched.pick_slot[0], 543 um of tree,
1,202 um of route).

The remaining drop comes from the platform's wire RC. On the 155 path nets
the global route estimate gives 5.56 pF of wire capacitance, and the
extraction gives 7.62 pF, of which 3.62 pF is coupling. The fit of
section 3 puts Metal5 at 0.198 fF/um, where the platform's table has
0.086. Metal5 carries 36% of these nets' wire. The cut resistance is
20 ohms in the technology LEF and in the extraction, but 2 ohms in the
estimates. Wire resistance runs the other way, since the table has 0.6
to 2.5 ohm/um and the extraction has 0.44 on every layer. The extra load falls
on weak drivers that reach across the slot strips. On the worst path, the
load of _18995_ (sg13g2_nor2_1) reads 0.170 pF and 1.73 ns in the
estimate and 0.299 pF and 2.90 ns extracted, with 3.79 ns of slew.

The detailed router does not detour. Over the 155 path nets the routed
length is 1.009 times the global route's, the median net 1.014 times and
the worst 1.14 times. The route stage changes no timing. With the guide
estimate, 5_2_grt.odb and 5_3_route.odb read the same -0.305 ns and
-3.313 ns. The clock latencies differ by less than 0.25 ns between
estimate and extraction, and on launch and capture alike. The 12% corner
scale is part of the fitted values, which are taken at the slow corner.

The stored guides are of no use for the estimates. After read_guides,
estimate_parasitics -global_routing builds each net from pieces that are
not joined at the layer changes. The via resistors there start and end on
one node, so the driver sees a fraction of its wire. An example is
_00675_, with 0.24 fF reachable of 68.9 fF written. That session reads
-0.305 ns, with the worst routed endpoint at +3.836 ns.

3 Fix
=====

scripts/layer_rc.py fits the wire RC of the estimates to a routed
extraction. It takes the length by layer and the cuts by via layer of
every net from a routed DEF, and the total capacitance and the sum of the
resistors from the extracted SPEF. It then solves for capacitance by
layer and for resistance by layer and cut, with non-negative least
squares. It writes flow/sweetgale/layer_rc.tcl, and the level's
set_parasitic_estimates sources that file in place of the platform's
setRC.tcl. The placement value (set_wire_rc) is the mean of the layer
values, weighted by routed length. The copy unit has no file of its own
and keeps the platform's values. The file was made with these commands:

.. code-block:: text

   openroad: read_db 5_3_route.odb; write_def route.def
   openroad: write_corner_spefs route         (flow/extract.tcl)
   python3 scripts/layer_rc.py route.def route_slow.spef \
     --source "run chip-final-4, 5_3_route.odb, slow corner" \
     --out flow/sweetgale/layer_rc.tcl

The fit used 16,709 nets of 20 um and longer. Its median error is 12.0% in
capacitance and 0.1% in resistance. The table compares the platform's
values with the fitted ones.

.. list-table::
   :header-rows: 1

   * - Layer
     - R platform (ohm/um)
     - R fitted (ohm/um)
     - C platform (fF/um)
     - C fitted (fF/um)
   * - Metal2
     - 2.535
     - 0.438
     - 0.169
     - 0.172
   * - Metal3
     - 1.543
     - 0.441
     - 0.183
     - 0.184
   * - Metal4
     - 0.631
     - 0.437
     - 0.166
     - 0.216
   * - Metal5
     - 0.684
     - 0.439
     - 0.086
     - 0.198
   * - Via1 to Via4 (ohm per cut)
     - 2.0
     - 20.1
     -
     -
   * - Placement, signal nets
     - 2.073
     - 0.439
     - 0.173
     - 0.192

With the fitted values the global route estimate gives 7.71 pF on the 155
path nets, against 7.62 pF extracted.

4 Result
========

The table gives the func, slow setup figures of each estimate with the
platform's and the fitted wire RC. Global route figures come from
5_2_grt.odb routed again in the session. Every row is compared with the
extracted 5_3_route.odb, which reads -1.598 ns and -30.242 ns.

.. list-table::
   :header-rows: 1

   * - Estimate
     - Database
     - WNS platform (ns)
     - TNS platform (ns)
     - WNS fitted (ns)
     - TNS fitted (ns)
   * - Placement, ideal clocks
     - 4_place.odb
     - +0.050
     - 0
     - -0.432
     - -4.463
   * - Placement
     - 5_2_grt.odb
     - -0.281
     - -4.121
     - -0.377
     - -5.550
   * - Global route
     - 5_2_grt.odb
     - -1.318
     - -20.926
     - -2.555
     - -106.029
   * - Extracted
     - 5_3_route.odb
     - -1.598
     - -30.242
     - -1.598
     - -30.242

The next table gives the slack of the 20 worst routed endpoints under
each estimate on 5_2_grt.odb. Figures are in ns.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Extracted
     - Placement, platform
     - Placement, fitted
     - Global route, platform
     - Global route, fitted
   * - u_core.u_gate_west.enable_reg/D
     - -1.598
     - +1.167
     - +0.724
     - +0.728
     - -1.167
   * - u_core.disp_depth[3]_reg/D
     - -1.368
     - +0.164
     - -0.253
     - +0.069
     - -1.130
   * - u_core.disp_depth[6]_reg/D
     - -1.189
     - +0.426
     - +0.063
     - +0.693
     - -0.671
   * - u_core.disp_depth[4]_reg/D
     - -1.113
     - +0.274
     - -0.143
     - +0.528
     - -0.820
   * - u_core.disp_position[3]_reg/D
     - -1.112
     - +0.804
     - +0.441
     - +1.126
     - +0.088
   * - u_core.disp_depth[5]_reg/D
     - -1.017
     - +0.353
     - -0.015
     - +0.671
     - -0.852
   * - u_core.disp_position[6]_reg/D
     - -0.934
     - +0.876
     - +0.516
     - +0.062
     - -1.271
   * - u_core.disp_depth[7]_reg/D
     - -0.835
     - +0.500
     - +0.140
     - -0.276
     - -2.183
   * - u_core.disp_position[7]_reg/D
     - -0.784
     - +0.932
     - +0.580
     - +0.366
     - -1.010
   * - u_core.disp_position[8]_reg/D
     - -0.782
     - +0.801
     - +0.433
     - +0.763
     - -0.377
   * - _32861_/GATE
     - -0.678
     - +0.263
     - -0.092
     - +0.219
     - -1.957
   * - u_core.u_sched.sl_age[20]_reg/D
     - -0.645
     - +0.211
     - -0.043
     - +0.293
     - -1.112
   * - u_core.disp_depth[0]_reg/D
     - -0.628
     - +0.191
     - -0.237
     - +0.688
     - -0.649
   * - u_core.u_sched.sl_age[19]_reg/D
     - -0.610
     - +0.232
     - -0.020
     - +0.308
     - -1.098
   * - u_core.east_enable_reg/D
     - -0.545
     - +0.584
     - +0.090
     - -0.587
     - -1.574
   * - u_core.u_sched.sl_age[16]_reg/D
     - -0.520
     - +0.317
     - +0.059
     - +0.483
     - -0.923
   * - u_core.u_sched.sl_age[22]_reg/D
     - -0.512
     - +0.301
     - +0.057
     - +0.452
     - -0.956
   * - u_core.u_sched.sl_age[17]_reg/D
     - -0.511
     - +0.337
     - +0.080
     - +0.542
     - -0.864
   * - _32865_/GATE
     - -0.506
     - +0.318
     - -0.023
     - +0.272
     - -0.798
   * - u_core.u_sched.sl_age[10]_reg/D
     - -0.494
     - +0.334
     - +0.080
     - +0.357
     - -1.049

Against the extraction, the global route estimate had a mean error of
+1.207 ns with the platform's values, which is optimistic on every
endpoint but one. With the fitted values the mean error is -0.200 ns and
the largest error is 1.347 ns. The placement estimate stays optimistic,
at +1.288 ns with the platform's values and +0.941 ns with the fitted
ones, because its trees are short of the routes.

5 Open items
============

The target of 0.15 ns is not met. With the fitted values the global route
WNS is -2.555 ns against -1.598 ns. It is set by
u_core.disp_depth[10]_reg/D, which reads +0.370 ns extracted. A global
route made again in a session differs from the stored one on a few nets.
The net of _30342_/Y (sg13g2_a221oi_1) is 1,123 um long there, but 562 um
in the stored guides and 555 um as routed, and this stage alone costs
3.55 ns. The figure of the route that the detailed router followed would need
working estimates from the stored guides, and read_guides does not give
them (section 2).

These changes are proposed and were not made:

- The grt reports should be written in grt.tcl's own session after the
  last reroute, where the global routes exist, rather than on placement
  estimates in stage_mode.tcl.
- The hold sessions at global route repair on placement estimates, since
  the chip sets GRT_ALLOW_CONGESTION. The worst routed path carries three
  delay cells (1.9 ns at slow), and which session inserted them was not
  traced.

No stage was run again with the new file, so its effect on the repair
and on the next routed WNS is not known. The values are fitted at slow
and also serve the estimates at fast, where the wire capacitance is 21%
lower. Hold estimates are therefore optimistic by that share of the wire
delay. Shift mode and hold were not correlated. The file must be
generated again after a routed run whose placement differs.
