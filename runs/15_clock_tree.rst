Run 15: a core clock tree balanced by construction, trials and first run
========================================================================

Release 1.2 (run 14, commit ``a0eb2f4``) balances its ``clk`` tree with
delay buffers sized on placement estimates, and its ECO then swaps and
removes them on the routed database. This record holds the trials of a new
tree on run 14's placed database (``place.odb``), with everything before
the clock tree stage unchanged, and the two full runs that followed. Trial
n, the tree of commit ``e7596c2``, reached a skew of 60.8 ps and an
insertion delay of 362.0 ps at global route, against 111.7 and 400.3 ps
for run 14's tree at the same stage, and run 15 was started from that
commit. Trial k with the clock nets above the leaves held to M6 and M7 then
reached 49.9 and 342.1 ps, and run 16 was started from commit ``a11f959``
with that layer range.

Baseline
--------

These tables are from run 14's final database with its extracted SPEF and
the workload activity of its own ``make idle-power`` run, read by
``make clock-power`` (``scripts/clock_tree_power.tcl``) at TT.

.. list-table:: Standard-cell power under the workload, run 14 (mW)
   :header-rows: 1

   * - Group
     - Internal
     - Switching
     - Leakage
     - Total
   * - Sequential
     - 10.702
     - 1.665
     - 0.044
     - 12.411
   * - Combinational
     - 1.919
     - 3.418
     - 0.068
     - 5.405
   * - Clock
     - 11.358
     - 5.403
     - 0.100
     - 16.860
   * - Standard cells
     -
     -
     -
     - 34.675

.. list-table:: Clock tree cells by role, run 14
   :header-rows: 1

   * - Role
     - Cells
     - Area (um2)
     - Power (mW)
   * - root, trunk, spines and taps
     - 15
     - 4.8
     - 0.237
   * - tile gates and west strip gate
     - 7
     - 2.2
     - 0.069
   * - beat capture gates
     - 6
     - 1.9
     - 0.011
   * - feed buffers
     - 28
     - 9.0
     - 0.299
   * - tree builder buffers
     - 1,134
     - 225.8
     - 8.397
   * - tree builder dummy loads
     - 778
     - 108.2
     - 1.604
   * - leaf gates and their copies
     - 898
     - 250.7
     - 0.723
   * - balancing delay buffers
     - 2,620
     - 267.4
     - 5.194
   * - memory buffers
     - 53
     - 5.5
     - 0.232
   * - free branch chains
     - 19
     - 1.9
     - 0.047
   * - clock net repair buffer
     - 1
     - 0.3
     - 0.012
   * - ``hclk`` tree
     - 15
     - 3.7
     - 0.034
   * - all
     - 5,574
     - 881.5
     - 16.860

.. list-table:: Hold buffers by the endpoint they serve, run 14
   :header-rows: 1

   * - Endpoint
     - Buffers
     - Area (um2)
   * - memory inputs
     - 4,677
     - 341.0
   * - scan inputs
     - 319
     - 23.3
   * - functional register inputs
     - 7,514
     - 547.8
   * - clock gate enables
     - 4
     - 0.3
   * - all
     - 12,514
     - 912.3
   * - of these, on paths from the input ports
     - 7,297
     - 532.0

The tree builder's buffers and dummy loads and the balancing delay buffers
take 15.2 of the 16.9 mW of the clock group. The leaf gates take 0.7 mW,
since most of them are closed under the workload.

Trials
------

Each trial builds the tree from run 14's placed database. The figures are
the late arrivals of every flop and memory clock pin at SS from the port
through the budgets' driver, on placement estimates with clock wires as M6
as the tree stage times them, unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Trial
     - Structure
     - Earliest to latest (ps)
     - Spread (ps)
   * - a
     - root, one spine buffer for each tap at the trunk, gate, middle,
       leaf
     - 191.0 to 520.7
     - 329.7
   * - b
     - a branch buffer after each gate
     - 214.6 to 348.1
     - 133.5
   * - c
     - trunk buffer and two half buffers in place of the spines
     - 263.3 to 355.2
     - 91.9
   * - d
     - c, balanced by flavour and size on the mean of each driver's
       registers
     - 291.1 to 369.8
     - 78.7
   * - e
     - d, with a branch buffer for each part of a branch
     - 289.2 to 383.9
     - 94.7
   * - f
     - d, wider window; tree stage after hold repair
     - 276.7 to 370.2
     - 93.5
   * - f at global route
     - 
     - 266.8 to 388.1
     - 121.3
   * - f routed and extracted
     - 
     - 235.0 to 356.9
     - 121.9
   * - g
     - d, with a round that widens the spread undone
     - 282.7 to 356.6
     - 73.9
   * - h at global route
     - g, slew sizing before the balance, slower steps by flavour only
     - 270.6 to 366.3
     - 95.7
   * - i
     - section buffers over the middle buffers, balanced by size alone
       from Liberty tables
     - 280.5 to 364.8
     - 84.4
   * - j
     - two levels of an H-tree (upper and section) over the middle
       buffers
     - 306.0 to 378.8
     - 72.8
   * - k
     - j, with the branch buffers in the balance, which now takes the cell
       whose Liberty delay at the driver's load comes nearest the median of
       its level, from the sizes in SLVT and LVT
     - 334.0 to 376.7
     - 42.7
   * - k at FF
     - the same tree, fast corner
     - 219.8 to 268.5
     - 48.6
   * - k at global route
     - 
     - 311.9 to 366.2
     - 54.3
   * - k at global route, clock nets above the leaves on M6 and M7
     - 
     - 292.2 to 342.1
     - 49.9
   * - l
     - k, with each memory's buffer one level above the flops' leaf drivers
       in place of a middle buffer of its own
     - 331.1 to 376.7
     - 45.6
   * - m
     - l, without the branch buffer: the gate drives the two upper buffers
     - 330.2 to 405.2
     - 75.0
   * - n
     - l, with a memory lead of 25 ps (commit ``e7596c2``)
     - 325.7 to 376.9
     - 51.2
   * - n at global route
     - 
     - 301.2 to 362.0
     - 60.8

The spread counts memories; the flops alone spread over 44.0 ps in trial n
at the tree stage and 58.3 ps at global route.

Causes and fixes
----------------

Spines. With one spine buffer for each tap at the trunk (trial b), the
taps' arrival grew with their distance from the trunk, about 0.45 ps per um:
tile 3's branch output at 164 ps, the west strip's at 239 ps. A trunk buffer
halfway between two half buffers, each at the middle of its half's taps,
brought the branch outputs within 20 ps of each other at global route
(trial f).

Branch nets. In trial f each branch buffer sat at the tap and drove every
middle buffer of its tile. At global route a ``BUFx24`` middle buffer with
17.7 fF of load showed 121 ps, nearly all of it in the wire from the tap,
and the middle outputs of one tile spread over 120 ps. Trial f's detailed
route and extraction (36.5 minutes of routing) kept that spread (235.0 to
356.9 ps), while the levels above it came 20 to 30 ps earlier than at global
route. Two levels of an H-tree between the branch buffer and the middle
buffers (trial j) and the branch level in the balance (trial k) brought the
flops to 54.3 ps at global route.

Balance. Balancing by flavour steps on each driver's mean (trials d to h)
oscillated (trial f: 97.8, 75.8, 101.3 ps), and its RVT steps made the
skew worse at FF than at SS (review rows F25 and F26). A search by trial
swaps with a timing update after each (trial i, first form) took about 15
minutes a pass and was stopped. The balance now picks, for each driver, the
cell whose table delay at its load brings it nearest its level's median,
from the sizes in SLVT and LVT, and needs one timing update a level.

Free branches and beat capture gates. Trial j's flops by branch kind: the
free branches 306.5 to 350.4 ps, the beat capture branches 323.1 to 379.2
ps and the tile gates' 337.6 to 380.9 ps. The free branches are light at
every level; with the branch level balanced and one LVT step allowed
(trial k) they came within the others' range.

Layers. The global router holds to its clock layer range only the clock
nets that drive no register: here the root, trunk, half, branch, upper,
section and middle nets, about 500. Trial k's tree stage routed globally
with that range at M6 to M7 instead of M4 to M7 needed 49 extra iterations
(11 with M4 to M7) and ended without overflow. Its section and upper nets
went from M4 and M5 to M6 and M7, and its flops arrived at 292.2 to
342.1 ps against 311.9 to 366.2 ps. Release 1.2's 2,600 delay buffer nets
had made the same range overflow (run 09). Run 16 takes M6 to M7.

Removing the branch buffer (trial m) left each gate to drive the two upper
buffers across its tile: the latest flop moved from 376.7 to 405.2 ps, and
the branch buffer stays.

Memories. With a middle buffer of its own under a section buffer, each
memory's lead came out at 3.0 to 16.7 ps on the tree's estimate (trial k),
and 7,066 hold buffers went to memory inputs at the tree stage, against
4,545 in run 14's tree stage. One level above the flops and aimed at a
lead of 25 ps (trial n), the leads came out at 10.8 to 27.2 ps, and 10.3
to 29.9 ps at global route, and the tree stage added 4,957 hold buffers on
memory inputs.

Power at the tree stage
-----------------------

On the trials' ``cts.odb`` with placement estimates and run 14's workload
activity (98.6% of pins annotated; the new clock nets take the clock's
activity), ``make clock-power CHECK_SPEF=placement`` reads:

.. list-table::
   :header-rows: 1

   * - Tree stage database
     - Standard cells (mW)
     - Clock group (mW)
     - Hold buffers
   * - run 14
     - 34.358
     - 16.837
     - 11,537
   * - trial f
     - 25.894
     - 8.799
     - 9,907
   * - trial k
     - 28.939
     - 11.368
     - 13,597
   * - trial n
     - 28.425
     - 11.058
     - 11,427

The balance sizes leaf buffers up: in trial n they take 5.8 mW of the
clock group's 11.1 mW, against 4.0 mW in trial f, whose tree was not
balanced by size.

Run 15
------

Run 15 is one ``make signoff SIGNOFF_ARGS=--record`` of commit ``e7596c2``
from a clean checkout with an empty build folder (00:30 to 03:11). It
reproduced trial n up to global route exactly. Detailed routing took 45.5
minutes and left no violation; the ECO routed on its first attempt in 22.3
minutes and added 109 hold buffers (run 14: 767).

.. list-table:: Clock tree of run 14 and run 15, SS, from the port through the budgets' driver
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
   * - cells from the port to a flop (latest path)
     - nine, and two balancing buffers
     - nine
   * - clock tree stage, estimate: earliest to latest (ps)
     - 343.4 to 397.8
     - 325.7 to 376.9
   * - global route: earliest to latest, skew (ps)
     - 288.6 to 400.3, 111.7
     - 301.2 to 362.0, 60.8
   * - routed, before the ECO: earliest to latest, skew (ps)
     - 264.0 to 377.4, 113.4
     - 278.0 to 341.4, 63.4 (flops alone 54.6)
   * - after the ECO, extracted: earliest to latest, skew (ps)
     - 286.6 to 346.0, 59.4
     - 284.7 to 339.5, 54.9 (flops alone 46.4)
   * - memory leads after the ECO (ps)
     - 0.0 to 22.3
     - 14.1 to 27.9
   * - clock cells added or removed by the ECO
     - 226 removed, delay buffers added
     - none; 833 size or flavour changes
   * - hold buffers at global route
     - 11,747 (7.73%)
     - 11,763 (8.01%)
   * - SLVT, percent of cell area after the swap stage
     - 10.39
     - 6.36

The skew counts the memories, and with leads of up to 27.9 ps a memory is
the earliest sink: the flops alone spread over 46.4 ps after the ECO.
Before the ECO the tree missed both targets, 341.4 ps against 330 ps and
63.4 ps against 59.4 ps; after it the insertion delay still missed (339.5
ps).

.. image:: clock_nets_15.png
   :width: 600

Run 15's clock nets after the ECO: root, trunk and halves white, branch,
upper and section nets red, middle and memory nets blue, leaf nets green,
memories blue blocks. ``clock_nets_14.png`` shows run 14's tree in the same
colours, where the balancing delay buffers' nets draw blue.

Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

``SIGNOFF FAIL``: 27 checks passed, ``clocks`` failed, six not applicable.
The sign-off command's lines::

  FAIL  clocks       14 of 16 items passed, 2531 s
        fail slew/func/TT: 197.98 ps (at most 60), u_bridge.hrdata[23]_reg/CLK; 75 of 15968 pins over
        fail slew/shift/TT: 197.98 ps (at most 60), u_bridge.hrdata[23]_reg/CLK; 75 of 15968 pins over

The 75 pins are host registers. The new tree stage left the gates of
``hclk`` at ``ICGx1`` and built the tree builder's tree above them only; up
to 64 registers hung on one ``ICGx1``. Release 1.2's stage had sized them,
and built a tree below each one with more than 32 registers, as it did for
every gate. The fix restores that for the host
clock's gates, and the slew sizing now also reads gates whose output net is
not marked as a clock net. It was checked at the tree stage only, not in a full run: on
placement estimates with M4 wires, the host registers' worst clock slew at
SS is 302.7 ps with 75 pins over 64 ps in run 15's ``cts.odb``, and 57.5 ps
with none over in trial p, the same stage with the fix. The ``clk`` sinks
read 56.9 ps in both.

The own checks all passed but the release targets (``make
release-targets``), which met 7 of 11:

.. code-block:: text

  standard-cell power under the workload, mW               28.412  met   at most 31.2
  clock network power under the workload, mW               10.772  met   at most 12.645
  hold buffers on memory inputs                              5257  MISS  fewer than 4677
  insertion delay at SS, final, ps                          339.5  MISS  at most 330
  skew at SS, final, ps                                      54.9  met   at most 59.4
  insertion delay at SS, routed before the ECO, ps          341.4  MISS  at most 330
  skew at SS, routed before the ECO, ps                      63.4  MISS  at most 59.4
  memory leads at SS, ps                               14.1..28.2  met   10 to 30
  clock cells added or removed by the ECO                       0  met   none
  idle over workload power                                  0.022  met   at most 0.032
  hold buffers, percent of cell area                         8.09  met   at most 8.21

Idle power fell from 1.126 to 0.618 mW. Setup closed at +12.6 ps (SS),
hold at +1.7 ps (FF) after five swaps, SLVT 7.18% of cells, and the views'
read-back held at every input (+5.2 ps ``func``, +7.2 ps ``shift`` at
FF). Cell area 10,704 um2 (run 14: 11,116 um2).

Run 15 is not a release: release 1.2 stays the signed-off release.

What limits the missed targets:

* insertion delay: nine cells from the port, with the trunk, halves and the
  H-tree nets on M4 and M5. Holding the nets above the leaves to M6 and M7
  took 24 ps off at global route (trial k), and run 16 carries it;
* skew before the ECO: the memories lead by up to 29.6 ps, so a memory is
  the earliest sink; the flops alone spread over 54.6 ps. A lead nearer
  15 ps would keep the memories inside the flops' spread;
* hold buffers on memory inputs: the lead is set against the tile mean,
  and the flops that launch into a memory can be earlier than that mean
  (row F30).

Run 16
------

Run 16 is ``make signoff SIGNOFF_ARGS=--record`` of commit ``a11f959``,
which holds the clock nets above the leaves to M6 and M7, from a clean
checkout (00:57). Global routing needed 49 extra iterations and ended
without overflow; at global route the flops arrived at 292.5 to 340.7 ps
(memories from 284.3 ps, skew 56.4 ps), with hold buffers at 7.92% of cell
area. Its detailed route was paused while run 15's ECO route ran and then
killed by the kernel for memory at 02:32, with 29.9 GB in use, while run
15's sign-off ran beside it; the pause watched only the other run's
routes. ``make route`` was then run again in the same build (03:06 to
03:52): 44.5 minutes, no violation. Its extraction was read with the flow's
``report_clock_arrivals`` and the budgets' driver on ``clk``; the ECO and
the later stages were not run, so run 16 is not a release run.

.. list-table:: Routed, before the ECO, SS
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
     - Run 16
   * - insertion delay (ps)
     - 377.4
     - 341.4
     - 320.5
   * - skew, flops and memories (ps)
     - 113.4
     - 63.4
     - 59.2
   * - flops alone (ps)
     - 91.0
     - 54.6
     - 51.2
   * - memory leads (ps)
     - 
     - 10.9 to 29.6
     - 11.3 to 29.9
   * - root, trunk and half outputs (ps)
     - 
     - 
     - 32.9, 72.3, 110.8

Run 16's routed tree meets the release's insertion and skew targets before
the ECO, the skew by 0.2 ps, with the memories again the earliest sinks.

``make final`` was then run in the same build (04:03 to 04:41), and the own
checks ``clock-tree``, ``hold-share``, ``idle-power`` and
``release-targets``; the sign-off command was not run. The ECO changed 833
clock cells in size or flavour and none in number, added 161 hold buffers
and routed on its first attempt (25.5 min). Setup +16.7 ps at SS, hold
+1.6 ps at FF after two swaps. The same host clock gates as in run 15 are
in this build, so its clock slew would fail as run 15's did.

.. code-block:: text

  standard-cell power under the workload, mW               28.490  met   at most 31.2
  clock network power under the workload, mW               10.775  met   at most 12.645
  hold buffers on memory inputs                              5172  MISS  fewer than 4677
  insertion delay at SS, final, ps                          318.1  met   at most 330
  skew at SS, final, ps                                      48.4  met   at most 59.4
  insertion delay at SS, routed before the ECO, ps          320.5  met   at most 330
  skew at SS, routed before the ECO, ps                      59.2  met   at most 59.4
  memory leads at SS, ps                               14.5..28.1  met   10 to 30
  clock cells added or removed by the ECO                       0  met   none
  idle over workload power                                  0.022  met   at most 0.032
  hold buffers, percent of cell area                         8.02  met   at most 8.21
  release_targets: FAIL 10 of 11 targets met

The hold buffers on memory inputs are the one target that both runs
missed (5,257 and 5,172 against 4,677).
