Own checks
==========

The sign-off command judges function, logic, timing and layout of
Volturno-PRS. Seven targets of the specification lie outside it: the scan
shift, the clock tree's skew and insertion delay, the share of hold buffers,
the share of SLVT cells, the idle power, the four-state run in which no
control output is unknown after reset, and the floorplan targets
(utilization, keep-outs, pin sides, macro orientation, chains, routing
layers). Each has a short script of the project's own under ``scripts/`` or
``tests/``. The clock tree and power targets of release 1.3 have one more
(``release-targets``); it fails on run 14's reports and on a report line it
cannot find. ``make own-checks`` runs all eight, and ``make signoff`` runs
them beside the sign-off command, with their output in
``build/own/own_checks.log``. The four-state run and the floorplan script
also run in CI (``make xcheck``, ``make check-floorplan``).

The constraints set no slew limit on clock paths
(``set_max_transition -clock_path``), so there is no own check of clock-path
slew; the library limits on every pin, clock pins included, are judged by
the sign-off command.

Every check reads a database of the flow, ``build/flow/final.odb`` unless
``OWN_DB`` names another, and prints one line that starts with its name and
``PASS`` or ``FAIL``, the figure, the limit and the database it read. It exits
with 1 when the figure misses the limit, and also when it cannot run: a
missing file or tool, a tool error, or a report line it cannot read. Work
files go to ``build/own/``.

.. list-table::
   :header-rows: 1

   * - make target
     - script
     - figure
     - limit
     - override
   * - ``scan-shift``
     - ``scripts/scan_shift.sh``
     - chains that shift exactly their length
     - all 16
     - ``OWN_CHAIN_LIST``
   * - ``clock-tree``
     - ``scripts/clock_tree_report.tcl``
     - skew and insertion delay of ``clk`` at SS
     - 80 ps, 350 ps
     - ``SKEW_LIMIT_PS``, ``INSERTION_LIMIT_PS``
   * - ``hold-share``
     - ``scripts/hold_share.tcl``
     - hold buffer area over standard-cell area
     - under 10%
     - ``HOLD_LIMIT_PCT``
   * - ``vt-share``
     - ``scripts/vt_share.tcl``
     - SLVT cells over standard cells
     - 28%
     - ``SLVT_LIMIT_PCT``
   * - ``idle-power``
     - ``scripts/idle_power.sh``
     - idle over workload standard-cell power
     - 0.15
     - ``IDLE_LIMIT_RATIO``
   * - ``xcheck``
     - ``tests/xcheck/run.sh``
     - control outputs unknown after reset, four-state RTL run in Icarus
     - none
     - the RTL directory, first argument
   * - ``check-floorplan``
     - ``scripts/check_floorplan.py``
     - floorplan and scan targets of the placed database
     - the specification's floorplan section
     - none
   * - ``release-targets``
     - ``scripts/release_targets.py``
     - the clock tree and power targets of release 1.3: standard-cell and
       clock network power, insertion and skew after the ECO and before it,
       memory leads, hold buffers on memory inputs, clock cells added by
       the ECO, idle ratio, hold buffer share
     - 90% and 75% of release 1.2's power, 330 ps, 59.4 ps, 10 to 30 ps,
       fewer than 4,677, none, 0.032, 8.21%
     - none

The limits are the specification's. An override only serves to see a check
fail on purpose. A routed database is extracted with the kit's RC rules
(``rcx_patterns.rules``) into ``build/own/parasitics/``, and the extraction
is reused while it is newer than the database. ``CHECK_SPEF`` names a SPEF to
read instead. An unrouted database (``cts.odb``, ``place.odb``) gets the
flow's placement estimate, and the result line says so.

Scan shift
----------

``scripts/scan_netlist.tcl`` writes the netlist of the database without
taps, fill and decap, and traces each chain from ``scan_in[i]`` through the
``SI`` pins to ``scan_out[i]``, across buffers and inverters. A chain that
forks, ends elsewhere or does not end fails. The traced lengths must equal
those in the flow's chain list (``build/flow/scan_chains.txt``), which the
reordering after the clock tree keeps. Each chain must invert once for each
flop, because ``SDFHx1`` has only ``QN``, so a chain of odd length inverts.

The testbench ``tests/scan/scan_shift_tb.sv`` runs the netlist in Icarus
with the kit's cell models and the memory models of ``sim/``. The kit has
models of its RVT cells only, so the LVT and SLVT cells of the netlist are
renamed to them, which changes no function. The testbench holds ``scan_en``
and ``test_mode`` high and the resets released, runs ``clk`` and ``hclk``
together at 10 ns, and drives a different pseudo-random stream into every
chain for the longest chain plus 128 cycles. A chain passes when its first
known output comes exactly its length after the start, and every later
output equals the input of that many cycles before, with the traced
inversion. The flops start unknown in Icarus, which makes the first known
bit a direct measure of the length.

The run is zero-delay, so it shows connection, scan enable, open clock gates
and clocks at every flop, but not shift hold timing, which the shift mode of
the sign-off timing covers. Capture is not simulated.

Clock tree
----------

The script reads the database at the slow, typical and fast corners with
``constraints/func.sdc`` and propagated clocks, and takes the sinks and the
late rising arrival at the slow corner from ``flow/clock_arrivals.tcl``. The
sinks are the clock pins of every flop and memory that ``clk`` reaches
through buffers, inverters and clock gates. Insertion delay is the latest
arrival and skew is the latest less the earliest, over all sinks together.
Only ``clk`` at the slow corner is judged. The other corners and ``hclk``
are written to ``build/own/clock/clock_tree.txt`` for reference. A sink that
the clock does not reach fails the check.

Arrivals count from the ``clk`` port and include the port's driving cell of
the SDC. The memories' internal clock delay is not included, because their
timing views have none.

The hand-off table of insertion delays goes to
``build/own/clock/clock_insertion.csv``. It has a row for each memory clock
pin and, for each port, a row for each clock whose registers capture the
port's input or launch its output, with the earliest and latest arrival at
those registers at each corner. The test controls (``scan_en`` and
``test_mode``), which functional mode holds, have no row.

Hold buffers
------------

``flow/hold_area.tcl`` sums the area of the instances named ``hold*``, which
is how timing repair names its hold buffers, against all standard cells
without taps, fill and decap. The share must be under the limit. Buffers of
setup or design repair are not counted, nor a hold buffer renamed by a later
step.

SLVT share
----------

Cells whose master ends in ``_SL`` are counted against all standard cells.
Memories and the physical cells (taps, fill, decap) are left out of both
counts, because the kit gives fill and decap a threshold suffix too.

Idle power
----------

The script writes the netlist of the database and builds the testbench on it
in Verilator, with the kit's combinational cell models, the kit's
``dff.v`` and ``tests/power/seq_cells.v`` for the scan flop and the clock
gates. The kit's own sequential models pass data through a whole shift
register in one edge under Verilator, so they are not used. The wrapper
``tests/power/power_top.sv`` instantiates ``tb_volturno_prs`` and dumps a VCD
over a window given on the command line, since the testbench writes no files.

Each of ``+test=idle`` and ``+test=workload`` runs twice. The first run
gives the window (``idle_start_ns`` to ``idle_end_ns``, ``traffic_start_ns``
to ``traffic_end_ns``) and the second dumps it. Both runs must end in
``BENCH PASS`` and print the same window. ``scripts/vcd_design.py`` keeps
only the signals below the design, because the timer's VCD reader stops at
the testbench's real variables, and ends the copy at the window's end,
because Verilator goes on writing value changes after ``$dumpoff``. Before
that cut, run 14's idle figure counted the single heads that the idle test
sends after its window (0.056 against 0.032 with the cut, on the same
database).

OpenROAD then reads the database at the typical corner with its parasitics,
reads each VCD in turn and reports power. Standard-cell power is the total
less the memories and pads. At least 95% of the pins must take their
activity from the dump, or the check fails. The figure is the idle power
over the workload power. The memory models are typical only, so memory
power is an estimate, and it is left out of the figure.

The simulation has no delays, so glitches are not counted, as in the
sign-off power check.

Clock tree power
----------------

``make clock-power`` runs ``scripts/clock_tree_power.tcl``. It judges no
limit and is not one of the own checks, but it prints a result line in the
same form. The database (``CHECK_DB``, ``build/flow/final.odb`` by default)
is read at the typical corner with ``constraints/func.sdc``, its SPEF and
the workload activity that the idle power check leaves (``POWER_VCD``,
``build/own/power/workload.vcd``). The SPEF is the one named in
``CHECK_SPEF``, else the extraction kept in ``build/own/parasitics/``. The
script never extracts, so a missing SPEF, or one older than the database,
fails. Three tables go to ``build/own/clock_tree_power.txt``:

- standard-cell power by group of the power report, and the standard-cell
  total (the total less memories and pads), in mW
- the cells of the report's Clock group by their role in the tree, with
  count, area, power and the count of each threshold flavour
- the hold buffers (instances named ``hold*``, those of the ECO included)
  by the endpoint they serve, with count and area

The Clock group holds every cell whose outputs are all in the clock
network, the tree builder's dummy loads and the ``hclk`` tree included.
Roles are found from the names that the clock tree stage, the tree builder
and the ECO give, and from the connections. A ``clock_delay_*`` chain that
ends on a memory clock pin alone is a memory buffer, the others are
balancing buffers, and any cell that ``hclk`` drives belongs to the ``hclk``
tree. The power of each cell comes from the timer's instance power, and the
sum over the Clock group must equal the report's row within 1 uW.

A hold buffer's output is followed through combinational cells to the
nearest memory, register, clock gate or output pin, and the buffer counts
in that class. When two classes lie at the same depth, the first in the
table's order is taken. A column counts the buffers whose endpoint lies
behind a cell other than a buffer or an inverter. The buffers whose input leads back to an input
port through buffers and inverters only are also counted on their own.

Less than 95% of the pins annotated from the dump, a power row that cannot
be read, or a Clock group cell that fits no role fails the script, and no
tables are written.
