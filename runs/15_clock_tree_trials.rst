Run 15: trials of a core clock tree balanced by construction
===========================================================

Release 1.2 (run 14, commit ``a0eb2f4``) balances its ``clk`` tree with
delay buffers sized on placement estimates, and its ECO then swaps and
removes them on the routed database. Run 15 is a series of trials of a new
tree on run 14's placed database (``place.odb``), with everything before
the clock tree stage unchanged. No full run of the new tree was started:
none of the trials reached the release targets at the tree stage or at
global route, and the clock tree plan asks for that before a run.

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
