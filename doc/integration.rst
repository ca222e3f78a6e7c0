Integration
===========

Volturno-PRS is delivered as a hard macro, ``volturno_prs``, for placement
in the ingress pipe of the switch. It has two clocks, ``clk`` at 1.111 ns and
``hclk`` at 2.5 ns, two active-low resets, the six header and result streams,
an AHB-Lite slave and sixteen scan chains. Ports and registers are described
in Volturno-PRS interface (Ports, Registers). The figures in this document
are from the final database and the views of run 14, the release run of
release 1.2 (commit ``a0eb2f4``), unless a figure names another run. The
clock insertion figures and table are from run 17, the release run of
release 1.3 (commit ``d6113ec``), whose other figures have not been carried
into this document yet. Run 13 is the release run of release 1.1 (commit
``d9a7c1b``). Figures that rest
on the memories' typical-only views are estimates, and are marked so.

Outline and pins
----------------

The die is 318.276 x 160.920 um with its origin at the lower left corner, and
the core is 313.956 x 156.600 um inside a margin of 2.16 um. Pins sit on the
outline, on the south, north and west edges. The east edge has none.

.. list-table:: Pin placement (pin centres, um from the origin)
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Span
   * - south
     - M5
     - ``pkt0_*``
     - x 43.548 to 78.972
   * - south
     - M5
     - ``pkt1_*``
     - x 90.876 to 126.300
   * - south
     - M5
     - ``pkt2_*``
     - x 138.204 to 163.644
   * - south
     - M5
     - ``clk``
     - x 181.164
   * - south
     - M5
     - ``pkt3_*``
     - x 174.684 to 210.012
   * - south
     - M5
     - ``pkt4_*``
     - x 222.012 to 257.340
   * - south
     - M5
     - ``pkt5_*``
     - x 269.340 to 304.668
   * - north
     - M5
     - ``res0_*``
     - x 59.676 to 78.972
   * - north
     - M5
     - ``res1_*``
     - x 107.004 to 126.300
   * - north
     - M5
     - ``res2_*``
     - x 154.332 to 173.628
   * - north
     - M5
     - ``res3_*``
     - x 174.684 to 201.756
   * - north
     - M5
     - ``res4_*``
     - x 222.012 to 249.084
   * - north
     - M5
     - ``res5_*``
     - x 269.340 to 296.412
   * - west
     - M4
     - ``hclk``, ``hresetn``, ``rst_n``, AHB-Lite, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - y 72.060 to 157.692

Stream and result pins are 0.024 um wide and reach 0.084 um into the
outline. ``clk`` is 0.024 x 0.192 um. The west pins are 0.084 x 0.024 um.
Each engine's pins lie within its own tile, so port ``p`` of the header
stream enters under engine ``p`` and its results leave above it.

Power
-----

``VDD`` and ``VSS`` are pins on M9 and M8, and every shape the block has on
those two layers belongs to them. The M9 straps are vertical, 1.6 um wide
and run from y 2.151 to 158.769. The M8 straps are horizontal and 1.6 um
wide. The ``VSS`` straps run from x 6.208 to 316.116, the top one to
316.160, and the ``VDD`` straps from x 6.880 to 309.824.

.. list-table:: Supply straps (lower left corner, um)
   :header-rows: 1

   * - Net
     - Layer
     - Position
     - Count
   * - ``VSS``
     - M9
     - x = 12.16 + 21.6 k
     - 15
   * - ``VDD``
     - M9
     - x = 14.16 + 21.6 k
     - 14
   * - ``VSS``
     - M8
     - y = 5.68 + 21.6 k
     - 8
   * - ``VDD``
     - M8
     - y = 7.68 + 21.6 k
     - 7

The top grid must connect to the M9 straps. Above M9 the kit has only its
Pad layer, so the top's grid joins them on M9 itself or from Pad through
V9. Top M9 straps either continue the block's own (place the block so that
its straps fall on the top's 21.6 um pitch) or end at the block's outline
and join the strap ends there. The M8 straps connect to the M9 straps inside the block and need
no connection of their own.

The static IR drop inside the block at full activity is 1.94% on VDD and
1.53% on VSS in run 14 (sign-off ``ir``), with the supplies ideal at the M9
pins. The top's own drop to the
M9 pins adds to it. The memories' power in that figure is an estimate.

Keep-outs and routing layers
----------------------------

The block routes its signals on M2 to M7, its clock nets on M4 to M7, and
has its supply mesh on M8 and M9. The abstract obstructs M1 to M7 and the
threshold implant layers over the whole outline. M8 and M9 carry no
obstruction, only the supply pins, so the top may route over the block on
those layers between the strap pairs (18.0 um gaps). The project sets no
halo outside the outline.

Clocks
------

``clk`` enters on the south edge, in the channel of tile 3, where a root
buffer drives a trunk north to mid-height and one spine wire to each tile
and to the west strip. ``hclk`` enters on the west edge and has a small tree
of its own in the west strip. Both are ordinary inputs. The block contains
the whole tree, and the top delivers each clock to its pin with the top's
own latency.

In run 17, at the slow corner, ``clk`` reaches its 15,887 register and
memory clock pins between 254.9 and 311.3 ps after the pin, and ``hclk`` its
95 between 59.1 and 77.7 ps (``make insertion-table``). The project's clock
tree script also counts the ``BUFx2_ASAP7_75t_R`` that the budgets put in
front of every input, clock pins included, and gives 327.6 ps of insertion
on the same database and parasitics, 16.3 ps more on ``clk``. The
specification asks for 350 ps of insertion and 80 ps of skew. Run 17 meets
both with or without the driver, with a skew of 56.4 ps on ``clk``.

The memories' clock pins are built to arrive 25 ps before the mean of their
tile's registers, and the ECO balances them again on the extracted
parasitics. In run 17 the memories lead their tiles by 15.2 to 28.1 ps at
SS (the clock tree script on the final database).

The table below gives the insertion at each memory clock pin and, for each
port bus, the least and greatest arrival at the registers that the port
reaches (inputs) or that drive it (outputs).

.. include:: insertion_table.rst

Port budgets
------------

The port budgets count from the mean clock arrival at the block's
registers, not from the clock pin. The block's SDC gives each port delay a
reference pin, the register clock pin that lies nearest that mean at every
corner, so the delay moves with the tree.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - header and result streams, ``scan_in[14:0]``, ``scan_out[14:0]``,
       ``scan_en``, ``test_mode``
     - ``clk``
     - 420, 0
     - 560, 0
   * - AHB-Lite, ``scan_in[15]``, ``scan_out[15]``
     - ``hclk``
     - 1100, 0
     - 1200, 0
   * - ``rst_n``, ``hresetn``
     - ``clk``, ``hclk``
     - 0, bounded to the synchronizers by 1111
     -

.. list-table:: Mean clock arrival at the registers, run 14 (ps after the pin)
   :header-rows: 1

   * - Clock
     - SS
     - FF
   * - ``clk``
     - 287.6
     - 199.8
   * - ``hclk``
     - 57.4
     - 37.9

A stream input may therefore change no earlier than the mean arrival after
a ``clk`` edge and must be valid no later than 420 ps after it, that is
between 287.6 and 707.6 ps after the edge at the pin at SS.

The budgets were met with each input driven by a ``BUFx2_ASAP7_75t_R`` and
each output loaded with 4 fF, and the top replaces both with its own cells
and wires. Hold at the inputs does not count on that driver. The ECO stage
times the data and scan inputs without it and repairs their hold 8 ps
beyond the minimum input delay of 0. Timed without a driver, as the top
will time them, the worst hold slack of a path from an input is +29.7 ps
at SS and +10.4 ps at FF in ``func``, and +30.3 ps at SS and +6.0 ps at FF
in ``shift`` (views read-back).

The Liberty models carry the insertion in their arcs. Setup and hold of
every input and the clock-to-output of every output are given against the
``clk`` or ``hclk`` pin. A top that times the block by its models needs no
port delays for it.

The two clocks are asynchronous. Every crossing inside the block goes through
a two-flop synchronizer and is bounded by one core period (1111 ps) with
``set_max_delay -ignore_clock_latency`` and no hold check. The top must treat
``clk`` and ``hclk`` as asynchronous at the block.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum low time
     - Released
   * - ``rst_n``
     - ``clk``
     - 20 ns (18 cycles) with both clocks running at their rated periods
     - on the second rising edge of ``clk`` after it is sampled high
   * - ``hresetn``
     - ``hclk``
     - 20 ns (8 cycles) with both clocks running at their rated periods
     - on the second rising edge of ``hclk`` after it is sampled high

Both resets are asynchronous at the pins. Each enters its own domain through
a two-flop reset synchronizer (``prs_reset_sync``), which samples it like
data, so assertion and release both follow the clock. Each also reaches the
other domain through a two-flop synchronizer. The clocks must run while a
reset is low. Inside the block the wire from each reset pin to its
synchronizers is bounded by 1111 ps, and the top needs no timing on them
beyond a clean edge.

Both resets must be asserted at power-up, because only the host reset sets
the crossing toggles. Later either can be asserted alone, with the effects
given in the Volturno-PRS design specification (Resets). After ``hresetn``
is released the slave takes transfers from the third rising edge of
``hclk``. After ``rst_n`` is released ``pkt<p>_ready`` rises at the earliest
in the cycle after the core reset ends, and the patch unit builds its free
list in 256 ``clk`` cycles. Software must wait until ``STATUS[0]`` (core out
of reset) and ``STATUS[1]`` (free list built) are both set before any
transfer that needs the core.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
     - ``hclk``
   * - ``func``
     - 0
     - 0
     - 1.111 ns
     - 2.5 ns
   * - ``shift``
     - 1
     - 1
     - 10 ns
     - 10 ns

In ``shift`` every scan flop takes its scan input and every clock gate is
open. Capture with ``scan_en`` low and ``test_mode`` high is not a
constrained mode of the block.

The block has 16 chains. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 are clocked by ``clk`` and chain 15 by
``hclk``, so no chain mixes clocks. Only the flops of the synchronizers are
off the chains. The scan flop (``SDFHx1``) has only an inverted output, so the
data inverts at every stage of a chain. The pattern tool must take the
inversion from the netlist.

.. list-table:: Scan chains, run 14
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flops)
   * - 0, 5, 10
     - ``clk``
     - 1057
   * - 1 to 4, 6 to 9, 11 to 14
     - ``clk``
     - 1058
   * - 15
     - ``hclk``
     - 79

Views
-----

``make views`` writes the views into ``build/flow/`` from the final database,
after ``make final`` and ``make gds``. Every Liberty model is written in a
session with only its own corner loaded. The constraints are read without
the driving cell for the models and the SDC files.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``volturno_prs.gds``
     - layout, with the kit's standard cell layouts merged. The memory cells
       are empty, since the kit has no layout for them, and the top's
       stream-out must merge their layouts.
   * - ``volturno_prs.lef``
     - abstract: outline, signal pins, ``VDD`` and ``VSS`` pins on M8 and M9,
       obstructions on M1 to M7
   * - ``volturno_prs_slow.lib``, ``volturno_prs_fast.lib``
     - timing models of ``func`` at SS and FF. The memory timing inside rests
       on their typical-only views and is an estimate, as the library's
       ``comment`` attribute says.
   * - ``volturno_prs.v``
     - gate-level netlist
   * - ``volturno_prs_pg.v``
     - gate-level netlist with ``VDD`` and ``VSS`` connected to every cell
   * - ``volturno_prs_slow.spef``, ``volturno_prs_fast.spef``
     - parasitics for each corner name. The kit has one extraction rule set,
       so both files hold the same extraction.
   * - ``volturno_prs_func.sdc``, ``volturno_prs_shift.sdc``
     - the block's constraints in each mode: clocks, uncertainty, case
       analysis, derates, port delays against their reference pins, and the
       crossing and reset exceptions. ``set_driving_cell`` and ``set_load``
       are left out, since the top's cells and wires drive and load the
       ports.

The SDC files name registers inside the block as reference pins, so they
are read with the gate-level netlist (to time the block in its context or
alone), not with the Liberty models. Each reference pin is chosen with both
corners loaded, so that one file serves both. The sign-off command reads
the project's constraints once for each corner and can pick another
register at each.

Before it ends, ``make views`` reads every view back as its user would, and
fails when one cannot be read:

* ``flow/views_check.tcl`` reads the kit's technology and cell LEF with the
  block's abstract, the cell libraries with the block's models at both
  corners, and a wrapper that passes every port of the netlist to an
  instance of ``volturno_prs``. It fails when the abstract lacks a pin of
  the netlist or has an extra one, when a supply lacks M8 or M9 pins, when
  the instance does not link, or when no path enters or leaves the block at
  either corner;
* ``flow/views_check.py`` compares the layout's top cell and its die outline
  and bounding box with the abstract's macro name and ``SIZE``;
* ``flow/views_check_netlist.tcl`` links the netlist (``func``) and the
  netlist with supplies (``shift``) over the kit, reads the mode's SDC and
  both SPEF files, and fails on any warning from those reads, on a loaded
  net without parasitics, on fewer than two clocks, or on negative setup or
  hold at either corner. It times the ports without a driver, as the top
  will, and prints the worst hold slack of a path from an input at each
  corner.

Every read-back of run 14 passes. The abstract has 2,932 signal pins and
its supplies on M8 and M9, and the layout's top cell spans the abstract's
``SIZE`` of 318.276 x 160.92 um. In the netlist with supplies the memories'
``VDD`` and ``VSS`` connections draw a warning at link, because their
Liberty views have no supply pins.

.. list-table:: Worst slack over the netlist, mode SDC and SPEF, run 14 (ps)
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
     - Hold from the inputs at SS
     - Hold from the inputs at FF
   * - ``func``
     - +16.7
     - +1.0
     - +29.7
     - +10.4
   * - ``shift``
     - +946.8
     - +6.0
     - +30.3
     - +6.0

In ``func`` the worst setup path ends at the enable of the clock gate
``_75818_``, and the worst hold path at FF runs between registers, into the
scan input of ``g_engine[3].u_engine.u_walker.window[55]_reg``. The worst
input paths at FF end in the capture registers of ``g_engine[2]``
(``capture_data[121]_reg`` in ``func``, ``capture_valid_reg`` in
``shift``), and at SS in ``capture_valid_reg`` of ``g_engine[0]`` in both
modes. With the driver in place the threshold swap stage reports setup
+16.7 ps at SS and hold +1.0 ps at FF.

The insertion table is written by ``make insertion-table RUN='run N'``,
which runs ``scripts/clock_tree_report.tcl`` on a final database with the
SPEF beside it and turns its table into ``doc/insertion_table.rst`` with
``scripts/insertion_table.py``. The database is ``build/flow/final.odb``
unless ``INSERTION_DB`` names another, and the target runs no flow stage.
Run 14's table was made from copies of its ``final.odb`` and
``final.spef`` in a separate folder.

Open items
----------

Run 14 is signed off (``SIGNOFF PASS`` from ``make signoff``, 28 checks
passed) and its pending list is empty. The remaining weaknesses are listed
in the project overview, Volturno-PRS (Status). A change to the clock tree
will move the insertion table, the mean clock arrivals and the Liberty
models, and the views of a later run replace these.
