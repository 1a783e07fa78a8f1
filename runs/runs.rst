===============
Table of runs
===============

Every run that decided something is listed below, newest last. Slack
figures are at the slow corner (setup) and the fast corner (hold) in mode
func, with scan flops, clock gates, 5% derates and the specification's
uncertainty in. Overflow is the global router's total. Each run has a
record of its own in this folder.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 12 9 9 9 9 7 14

   * - Run
     - Level
     - Tree
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - copy-place-1
     - lzs_copy
     - 5d0caaa
     - placement
     - -0.585
     - -1.660
     - +0.092
     - not run
     - not run
     - 90,608 um2, 59%
   * - copy-place-2
     - lzs_copy
     - 3543f24
     - placement
     - +0.232
     - 0
     - +0.094
     - not run
     - not run
     - 90,531 um2, 59%
   * - copy-route-1
     - lzs_copy
     - 3543f24
     - GDS, sign-off
     - +0.045
     - 0
     - +0.065
     - 0
     - 0
     - 99,424 um2, 65%
   * - chip-synth-1
     - sweetgale
     - 5d0caaa
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 24,013 cells
   * - chip-place-1
     - sweetgale
     - before 5d0caaa, 4 copy units
     - placement
     - -1.491
     - -66.4
     - +0.038
     - 13,862
     - not run
     - 53.1%
   * - chip-place-2
     - sweetgale
     - c172390
     - placement, global route
     - +0.064
     - 0
     - +0.050
     - 0
     - not run
     - 51.0%
   * - chip-cts-1
     - sweetgale
     - bd469bd (trials), 69d33ba (stage)
     - clock tree, trials on copies of the placement
     - +0.072
     - 0
     - +0.044
     - 1,421 to 2,206 after 5 rounds
     - not run
     - 50.7%
   * - chip-grt-1
     - sweetgale
     - 9739a63
     - global route; detailed route stopped with 5 shorts
     - +0.087
     - 0
     - -0.283 (shift, slow -0.633)
     - 0
     - 5 router shorts on Metal5
     - 52.9%
   * - chip-grt-2
     - sweetgale
     - bb12446
     - global route after the SRAM grid and shift clock fixes
     - -0.068
     - -0.107
     - +0.050
     - 0
     - not run
     - 56% (flow)
   * - chip-route-2
     - sweetgale
     - bb12446
     - detailed route stopped, 5 Metal5 shorts at slot SRAM 5
     - not read
     - not read
     - not read
     - 0
     - 5 router shorts
     - 56% (flow)
   * - chip-final-1
     - sweetgale
     - 7594ff0 (layout), a507d46 (sign-off)
     - eco, fill, GDS, sign-off of both levels, own checks
     - -0.269
     - -1.988
     - +0.005
     - 0
     - 38 (deck), 0 router
     - 52.6%
   * - chip-final-2
     - sweetgale
     - d5fd918 (layout), 529c4f7 (sign-off)
     - second eco pass, fill, GDS, full sign-off, own checks
     - +0.008
     - 0
     - +0.005
     - 0
     - 38 (deck), 0 router
     - 53.2%
   * - chip-final-3
     - both
     - 383a13b (clean checkout, make signoff), sign-off at 18bf7d6
     - every stage from synthesis, sign-off of both levels, own checks
     - -0.021
     - -0.040
     - -0.032
     - 0
     - M1.b, M1.e, fill; LVS fails
     - 53.3%
   * - chip-final-4
     - both
     - a23c054 (fresh clone, chip from synthesis)
     - every chip stage, copy unit from floorplan, sign-off of both levels, own checks
     - -0.062
     - -0.097
     - +0.019
     - 0
     - density only (M2.j, M2Fil.h, M3Fil.h); LVS passes
     - 52.7%
   * - chip-final-5
     - both
     - 501d4bf (chip layout), e04b31a (copy unit sign-off)
     - copy unit signed off (PASS); chip through detailed routing, eco not finished
     - -1.878 (routed, extracted)
     - -35.913 (routed, extracted)
     - -0.337 (placement estimate)
     - 0
     - 0 router
     - 56% (flow)
   * - chip-final-6
     - both
     - 6fdbbd7 (copy unit, chip to route), cd04ad6 (chip eco, sign-off)
     - copy unit signed off (PASS); chip to GDS and sign-off (FAIL: slack, electrical, clocks)
     - -0.168
     - -0.168
     - +0.021
     - 0
     - 0
     - 53.2% (own check)

   * - release-1.0
     - both
     - 98ca700 (fix stage, finish, GDS on chip-final-6's eco database), 0c07331 (``make signoff`` in a clean clone)
     - both levels SIGNOFF PASS, every own script passes
     - +0.201
     - 0.000
     - +0.036
     - 0
     - 0
     - 53.2% (own check)

   * - release-1.1
     - both
     - e8808e9 (``make signoff`` from an empty build folder), 4fa0277 (``signoff run --release``)
     - layout equal to release-1.0's byte for byte; both levels SIGNOFF PASS at the release bars
     - +0.201
     - 0.000
     - +0.036
     - 0
     - 0
     - 53.2% (own check)

   * - release-1.2
     - both
     - 544bdd1 (base layout, ``make gds`` from an empty build folder), 904750e (ECO stage), 41a30f4 (``signoff run --release``), 5b2bac5 (``make signoff`` from a clean checkout)
     - base layout equal to release-1.1's byte for byte; metal-only ECO of the sensor supplies (sweetgale_eco1); lzs_copy, sweetgale and sweetgale_eco1 SIGNOFF PASS at the release bars; the clean-checkout ``make signoff`` rebuilt every file equal, its chip runs failing only rtl (passed alone)
     - +0.201
     - 0.000
     - +0.036
     - 0
     - 0
     - 53.2% (own check)
   * - copy-route-2
     - lzs_copy
     - 1f9eb19
     - GDS, views and SIGNOFF PASS (28 passed); grid on Metal1 rails and TopMetal1 stripes only
     - +0.175
     - 0.000
     - +0.050
     - 0
     - 0
     - 
   * - chip-grt-3
     - sweetgale
     - 51caa05 (RTL), 1f9eb19 (copy unit)
     - global route stopped after 50 rounds with overflow in the reorder channel
     - +0.075 (tree)
     - 0.000
     - -0.167 (tree)
     - 13
     - 
     - 
   * - chip-route-3
     - sweetgale
     - 7a26bf2
     - global and detailed route clean (29 rounds, 0 router violations); eco stage stopped in its fourth session with RSZ-0074, after -0.972 ns of setup from the hold sessions
     - +0.366 (global route)
     - 0.000
     - -0.449 (global route)
     - 0
     - 0
     - 
   * - release-1.3
     - both
     - bfc284c (stage scripts and chip ``signoff run --release``), 6c09a16 (lzs_copy ``signoff run --release``)
     - eco, fix, finish and GDS stages on chip-route-3's routed database with the hold guard over whole paths, scan hold cells and two SRAM pin diodes; clock delay cell swap; sensor supply ECO (sweetgale_eco1); lzs_copy, sweetgale and sweetgale_eco1 SIGNOFF PASS at the release bars
     - +0.218
     - 0.000
     - +0.039
     - 0
     - 0
     - 53.0% (own check)
   * - release-1.4
     - both
     - 6f52608 (stage scripts and ``signoff run --release`` of all three configurations)
     - every stage of both levels from an empty build folder on the RTL of 122e908; clock cell swaps in the eco stage for the port skew; pad net buffer and three SRAM pin diodes in the fix stage; sensor supply ECO (sweetgale_eco1); lzs_copy, sweetgale and sweetgale_eco1 SIGNOFF PASS at the release bars
     - +0.329
     - 0.000
     - +0.029
     - 0
     - 0
     - 52.9% (own check)
   * - release-1.5
     - both
     - 876c574 (stage scripts and chip ``signoff run --release``), 0950097 (lzs_copy ``signoff run --release``)
     - every stage of both levels from an empty build folder on the RTL of 122e908, with the core ring 5 um apart (TM2.bR) and the chip's fill kept off the copy units' fill (M4Fil.a1, M4Fil.a2); sensor supply ECO (sweetgale_eco1); lzs_copy, sweetgale and sweetgale_eco1 SIGNOFF PASS at the release bars; extra deck check
     - +0.239
     - 0.000
     - +0.037
     - 0
     - 0
     - 52.5% (own check)

The tree is the commit whose RTL and scripts the run used; runs made before
their scripts were committed name the commit that first holds them.
