Implementation runs
===================

Each run that decided something has a record in this folder. Timing is at
the slow corner with the 5% derates and the specification's uncertainty.
Hold is the worst of both corners with the test inputs free, as the flow
times it. Cell area counts standard cells only (design area less 18,476 um2
of memories). Runs 01 and 02 used the patch unit RTL as it stood before
commits 50b3294 and c334997, which finished the patch unit and rewrote three
of its selections for Icarus; from run 03 on
the runs are of the committed RTL.

.. list-table::
   :header-rows: 1

   * - run
     - commit or state
     - stage reached
     - WNS ps
     - TNS ps
     - worst hold ps
     - overflow
     - DRC count
     - cell area um2
     - notes
   * - ``01_place.rst``
     - c80213b with the full RTL and the frozen outline
     - place
     - +58.8
     - 0.0
     - -14.4 (ideal clocks)
     - not run
     - not run
     - 9,670
     - worst endpoints are ``res0`` outputs; floorplan check fails only on
       four unconstrained synchronizer inputs
   * - ``02_clock_tree.rst`` run 1
     - earlier clock tree script
     - cts, stopped in balancing
     - not reported
     - not reported
     - not reached
     - not run
     - not run
     - not reported
     - insertion 131 to 562 ps, skew 430 ps
   * - ``02_clock_tree.rst`` run 4
     - gates on taps, own spine per tap, leaf gates without trees
     - cts, failed in hold repair
     - not reported
     - not reported
     - not repaired
     - not run
     - not run
     - not reported
     - insertion 330 to 461 ps, memories up to 105 ps late, RSZ-0060
   * - ``02_clock_tree.rst`` run 5
     - as run 4, with a buffer and chain per memory
     - cts, failed in hold repair
     - not reported
     - not reported
     - -28.6 when stopped
     - not run
     - not run
     - not reported
     - insertion 337 to 404 ps, skew 67 ps, 9,692 hold buffers, RSZ-0060
   * - ``02_clock_tree.rst`` run 6
     - as run 5, hold cap 25% of instances
     - cts
     - -1.4
     - -8.1
     - +1.7
     - not run
     - not run
     - 11,080
     - insertion 337 to 404 ps, skew 66.9 ps, memory lead 9 to 33 ps,
       12,009 hold buffers (about 700 um², 6.3% of cell area)
   * - global route
     - as run 6
     - global route, stopped by hand
     - not reached
     - not reached
     - not reached
     - not known
     - not run
     - not reached
     - stopped at extra iteration 25 of 50 against overflow, after about
       10 minutes, so no overflow figure was written

   * - ``03`` (``04_pin_channels.rst``)
     - 44ff106
     - global route, stopped
     - +1.1 at the tree
     - 0.0
     - +3.5 at the tree
     - not converged
     - not run
     - 10,832
     - scan chains in clock order; 8,508 hold buffers; stopped at extra
       iteration 30 of 50
   * - ``04`` (``04_pin_channels.rst``)
     - 6ffbf8d
     - detailed route, stopped
     - +0.1
     - 0.0
     - +5.0
     - 0
     - not run
     - 11,039
     - pin channels under the memories; insertion 337 to 430 ps, skew
       92.2 ps with global route parasitics; hold buffers 5.65%;
       DRT-0255 on table pins of tiles 1, 3 and 5

   * - ``05`` (``05_detailed_route.rst``)
     - 00c34c5
     - detailed route, stopped
     - +0.3 at global route
     - 0.0
     - +5.0 at global route
     - 0
     - not run
     - 10,794
     - memories on M5 tracks; insertion 338 to 428 ps, skew 90.4 ps;
       hold buffers 5.80%; DRT-0206 on one table read data net

   * - ``06`` (``06_routed.rst``)
     - 4268369
     - detailed route, nine iterations
     - +10.4 extracted (+7.0 at global route)
     - 0.0
     - -34.2 extracted (+5.0 at global route)
     - 0
     - 57 (router, Rect Only on trunk and spines)
     - 10,718
     - memory pins on M4 tracks, clock path SLVT; insertion 276 to 358 ps,
       skew 81.7 ps at global route; hold buffers 3.77%; first routed
       database

   * - ``07`` (``07_clean_signoff.rst``)
     - a1c602c, clean checkout
     - GDS, views, whole sign-off run
     - +14.9 sign-off SS
     - 0.0
     - -5.1 sign-off FF
     - 0
     - 33,608 routing rule markers; 21,879 DRC markers
     - 10,748
     - SIGNOFF FAIL; insertion 364.2 ps, skew 75.1 ps; IR 3.65%; router
       patches lost in the ECO stage

   * - ``08`` (``08_eco_patches.rst``)
     - 27a5b64, on run 07's routed database
     - GDS, views, sign-off run
     - +14.9 sign-off SS
     - 0.0
     - -5.1 sign-off FF
     - 0
     - 0 routing, 0 DRC
     - 10,748
     - ECO swaps made on a fresh routed database; routing, DRC, LVS pass;
       hold, slew, IR drop still fail

   * - ``09a`` (``09_repairs_before_routing.rst``)
     - 48e3bca
     - global route
     - +0.7 at global route
     - 0.0
     - +5.0 at global route
     - 0
     - not run
     - 11,107
     - scan heads behind port buffers, second M5 strap set, repair after
       the tree and at global route; 623 clock pins over 73 ps (SS, global
       route); hold buffers 7.11%

   * - ``09b`` (``09_repairs_before_routing.rst``)
     - 09a with a buffer for each part of a spread leaf gate
     - global route
     - -1.4 at global route
     - -1.4
     - +5.0 at global route
     - 0
     - not run
     - 11,216
     - no clock pin over 73 ps; insertion at the tree 435.7 ps; not kept

   * - ``09c`` (``09_repairs_before_routing.rst``)
     - e27d802
     - global route
     - +0.1 at global route
     - 0.0
     - -3.0 at global route
     - 0
     - not run
     - 10,987
     - a copy of each spread leaf gate for each part; 50 clock pins over
       73 ps; insertion at the tree 400.0 ps; hold buffers 6.00%

   * - ``10`` (``10_clean_signoff.rst``)
     - db9f23a, clean checkout, one uninterrupted run
     - GDS, views, whole sign-off run
     - +1.2 sign-off SS (-22.3 at global route)
     - 0.0
     - +4.0 sign-off FF
     - 0
     - 0 routing, 0 DRC
     - 11,027
     - SIGNOFF FAIL on clocks alone (slew 61.98 ps at 7 pins, port skew
       61.8 ps); IR 1.63%; insertion 380.7 ps, skew 107.9 ps; idle 15.5%

   * - ``10b`` (``10b_rc_correlation.rst``)
     - run 10's routed database, no build
     - comparison of estimate and extraction
     - -40.5 extracted, -22.0 estimated, +5.4 estimated with fitted values
     - not run
     - not run
     - not run
     - not run
     - not run
     - wire RC per layer fitted to extraction, signal capacitance on guides
       within 2%, clock capacitance 16% high; not applied, since the fit
       moves the estimate further from sign-off on the worst paths

   * - ``11_pin_channels_and_capture.rst`` 11a
     - clock cells moved out of pin channels, run 10's placement
     - global_route
     - +0.7
     - 0.0
     - +4.8
     - 0
     - not run
     - 11,209
     - tile 0 latest 404.7 ps against 414.7; the detour moved to leaf nets
   * - 11b
     - capture change, strap set out of channels, cells moved
     - global_route, stopped in hold repair
     - not reached
     - not reached
     - -107.0 before repair
     - 9
     - not run
     - not reached
     - moved cells crowded the channel mouths
   * - 11c
     - as 11b, tree buffers moved only
     - global_route, stopped in hold repair
     - not reached
     - not reached
     - -249.8 before repair
     - 0 after 50 extra iterations
     - not run
     - not reached
     - stopped
   * - 11d
     - as 11b, nothing moved
     - global_route, stopped in hold repair
     - not reached
     - not reached
     - -84.7 before repair
     - 0
     - not run
     - not reached
     - copied capture gates crowd the channels
   * - 11e
     - capture gates drive their own trees, nothing moved
     - global_route
     - -3.3
     - -31.9
     - -2.1
     - 0
     - not run
     - 11,312
     - tile 0 latest 360.7 ps; hold buffers 7.73% of cell area
   * - 11f
     - ECO clock step on run 10's routed database
     - eco, check failed
     - +3.3
     - 0.0
     - -5.8
     - not run
     - 0, one net unrouted
     - not reported
     - skew 72.2 ps, latest 378.3 ps (extracted)
   * - 11g
     - as 11f, incremental routing started before the swaps
     - eco, failed
     - +4.4 before routing
     - 0.0
     - +4.0 before routing
     - not run
     - 211
     - not reported
     - rerouted nets of swapped cells around their old wires
   * - ``12_release.rst``
     - release: f6fd896 to f1a94be (ECO stage), sign-off at 89d1395
     - sign-off
     - -0.3
     - -0.3
     - -3.1
     - 0
     - 0
     - 11,088
     - SIGNOFF OPEN (slack); skew 68.0 ps, insertion 367.4 ps, idle 3.2%,
       IR 1.95%
   * - ``13_release.rst`` trial
     - ea795cf flow after routing, on run 12's routed database
     - ECO, swap stage, final; ``signoff run --only slack``
     - +8.6
     - 0.0
     - +1.0
     - 0
     - 0
     - not reported
     - clock bypass (226 buffers), insertion 345.3 ps, skew 58.9 ps; slack
       passed (36 of 36); route passed on its third attempt
   * - ``13_release.rst``
     - release 1.1: d9a7c1b, clean checkout, empty build folder
     - sign-off
     - +8.6
     - 0.0
     - +2.5
     - 0
     - 0
     - 11,074
     - SIGNOFF PASS (29 checks); skew 59.0 ps, insertion 345.3 ps, idle
       3.3%, IR 1.94%; own scripts all pass

   * - ``14_release.rst`` trials 1 to 3
     - 15ee3fc, b5930ea, a0eb2f4: flow after routing, on run 13's routed
       database
     - ECO, swap stage, final, views; trial 3 ``signoff run --only
       slack,clocks,electrical``
     - +16.7 (trial 3)
     - 0.0
     - +1.0 (trial 3)
     - 0
     - 0
     - not reported
     - every ECO route clean on its first attempt (26.6 to 27.8 min); views
       read-back hold from the inputs at FF: trials 1 and 2 func +3.3,
       shift -1.2; trial 3 func +10.4, shift +6.0; trial 3 slack, clocks and electrical passed
   * - ``14_release.rst``
     - release 1.2: a0eb2f4, clean checkout, empty build folder
     - sign-off
     - +16.7
     - 0.0
     - +1.0
     - 0
     - 0
     - 11,116
     - SIGNOFF PASS (28 checks), ``--release`` PASS (29); ECO route first
       attempt; views input hold +10.4 (func) and +6.0 (shift) ps at FF;
       skew 59.4 ps, insertion 346.0 ps, hold buffers 8.21%; own scripts
       all pass

   * - ``15_clock_tree.rst`` trials a to p
     - e7596c2 and its predecessors: new clock tree on run 14's placed
       database
     - clock tree stage; global route for f, h, k, n; detailed route and
       extraction for f
     - +3.6 (n, global route)
     - 0.0
     - +3.4 (n, global route)
     - 0 (k on M6 and M7 after 49 extra iterations)
     - 0 (f)
     - 10,700 (n, global route)
     - spread at global route 121.3 (f), 54.3 (k), 49.9 (k, M6 and M7),
       60.8 ps (n); insertion 362.0 ps (n) against run 14's 400.3 ps;
       clock group 11.1 mW at the tree stage (run 14: 16.8)
   * - ``15_clock_tree.rst`` run 15
     - e7596c2, clean checkout, empty build folder
     - sign-off
     - +12.6
     - 0.0
     - +1.7
     - 0
     - 0
     - 10,704
     - SIGNOFF FAIL (clocks: 75 host-clock register pins over the 60 ps
       slew limit at TT); release targets 7 of 11; skew 54.9 ps, insertion
       339.5 ps, 28.412 mW standard cells, clock network 10.772 mW, idle
       2.2%; other own scripts pass
   * - ``15_clock_tree.rst`` run 16
     - a11f959, clock nets above the leaves on M6 and M7
     - global route in one make; detailed route run again after it was
       killed for memory, then ``make final``
     - +2.0 (global route)
     - 0.0
     - +2.4 (global route)
     - 0 (49 extra iterations)
     - 0
     - not reported
     - at global route: insertion 340.7 ps, skew 56.4 ps, hold buffers
       7.92%; routed before the ECO (detailed route run again alone,
       44.5 min): insertion 320.5 ps, skew 59.2 ps, memory leads 11.3 to
       29.9 ps; then ``make final`` and four own checks, no sign-off:
       insertion 318.1 ps, skew 48.4 ps, release targets 10 of 11 (hold
       buffers on memory inputs 5,172 missed)

   * - ``17_release.rst``
     - 3f5d280, checkout moved to d6113ec (testbench and documents only)
       during detailed routing
     - sign-off, in one make
     - +20.1
     - 0.0
     - +2.8
     - 0 (50 extra iterations)
     - 0
     - 10,670
     - SIGNOFF PASS (28 checks, six not applicable); clock tree
       insertion 327.6 ps, skew 56.4 ps; 28.097 mW standard cells,
       10.432 mW clock network; release targets 9 of 11
       (hold buffers on memory inputs 5,267 and skew before the ECO
       62.6 ps missed), so ``make signoff`` exits with an error; other own
       scripts pass

``routed.png`` shows the final database of run 17 (clock buffers orange,
clock gates red, memories blue); ``placed.png`` shows run 05 after global
routing. ``clock_nets_14.png``, ``clock_nets_15.png`` and
``clock_nets_17.png`` show the clock nets of runs 14, 15 and 17 by level
(``scripts/layout_png.py --clock``).

