Run 09: repairs before routing for the misses of run 08
=======================================================

Run 08 failed sign-off on four checks whose causes lie before detailed
routing. Run 09 is three builds to global route that share synthesis and
placement (``build/flow_s3``): 09a at commit 48e3bca, and two clock tree
variants from 09a's placed database, 09b (a buffer for each part of a spread
leaf gate, not committed) and 09c at commit e27d802 (a copy of the gate for
each part). No build was routed in detail.

Causes and fixes
----------------

* Unbuffered ``scan_in`` ports (electrical). ``flow/scan_reorder.tcl``
  wired each chain's new first flop to the port's own net. It now takes the
  net that fed the old first flop, behind the port buffer.
* Slew at 135 pins at the slow corner (electrical). Design rules were only
  repaired on placement estimates. ``repair_design`` now runs after the
  reorder and again on the global route's parasitics with a 20% slew and
  10% capacitance margin; at global route it found 248 slew violations in
  09a and 129 in 09c.
* Hold at the memories' write inputs (slack). Routed, a memory's clock pin
  arrived up to 20 ps later against its tile than estimated. Hold repair
  before routing now aims 20 ps above the memories' hold time.
* Static drop of 3.65% (ir). The worst cells stood at row ends beside a
  memory's halo, fed along their rails from an M5 strap up to 10.8 um away.
  M5 now has a second set of straps 5.376 um from the first.
* Clock slew 71.2 ps at the typical corner (clocks). Every failing sink sat
  behind a leaf gate of 16 registers spread over 30 um or more. Sizing the
  drivers by slew alone (09a) left 623 register clock pins over 73 ps at the
  slow corner with the global route's parasitics (850 in run 08's global
  route database, which routed to 115 pins over 60 ps at the typical
  corner). Splitting the spread gates' registers in parts removed them:
  with a buffer for each part (09b) none was over 73 ps, but the balancing
  padded the tree to 26 ps more insertion; with a copy of the gate for each
  part (09c) 50 were over 73 ps, the worst 81.4 ps, insertion fell and fewer
  delay and hold buffers were needed. 09c was kept.

The global route's legalization after repair had run before
``global_route -start_incremental``, so the nets of the cells it moved were
not routed again; reading that database back, ``repair_design`` stopped
with ``RSZ-0074`` (a route that reaches 2 of 3 pins). Legalization now runs
between ``-start_incremental`` and ``-end_incremental``. Sizing clock
drivers at global route stopped the estimator (``EST-0104 inconsistent
parasitics state``), so the sizing runs in the clock tree stage, with leaf
wires estimated as M4.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 08 (global route)
     - 09a
     - 09b
     - 09c
   * - insertion at the tree (placement estimate), ps
     - 409.4
     - 409.9
     - 435.7
     - 400.0
   * - balancing delay buffers
     - 3,104
     - 3,104
     - 4,573
     - 2,893
   * - register clock pins over 73 ps, slow corner, global route
     - 850
     - 623
     - 0
     - 50
   * - WNS at global route, ps
     - +0.8
     - +0.7
     - -1.4
     - +0.1
   * - worst hold at global route, ps
     - +5.0
     - +5.0
     - +5.0
     - -3.0
   * - hold buffers, share of cell area
     - 5.15%
     - 7.11%
     - 6.51%
     - 6.00%
   * - cell area, um²
     - 10,748
     - 11,107
     - 11,216
     - 10,987
   * - global route overflow
     - 0
     - 0
     - 0
     - 0

In 09c, hold repair at global route stopped with ``RSZ-0064`` at -3.0 ps on
scan inputs (``capture_data[164]_reg/SI``) without adding a buffer; the ECO
stage repairs hold on extracted parasitics.

Not kept
--------

Holding the trunk and spines alone to M6 and M7 (every other clock net
routed as a signal net for the global route) needed more than 35 extra
iterations against overflow, and the run was stopped. In the routed
database of run 08 the spines run on M6 and the trunk on M5, and the clock
nets as a whole run 25 mm on M2 and M3 against 22 mm on M4 to M7, so the
clock layer range (M4 to M7) binds only the nets above the leaves. Set to M6
and M7 for all of them, global routing had overflowed. The trunk's
layer stays open.
