Physical flow
=============

Volturno-PRS is implemented flat, in ASAP7, by Yosys and OpenROAD scripts of
the project's own. Each stage is one script under ``flow/``, reads the database
of the stage before it and writes its own under ``build/flow/``. The root
``Makefile`` runs the stages. A stage runs again only when the checksum of one
of its inputs changes (its script, the settings, the constraints, the RTL or
the previous database), so touching a file without changing it rebuilds
nothing. Every script is run from the root of the repository.

Stages
------

.. list-table::
   :header-rows: 1

   * - make target
     - script
     - writes
     - work
   * - ``synth``
     - ``flow/synth.tcl``
     - ``synth.v``, ``synth_unscanned.txt``
     - Yosys with the slang front end, flattening, leaf clock gates, flop
       mapping, ABC at the slow corner
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - ``floorplan.odb``
     - outline from the synthesized area, memories, keep-outs, pins, taps
   * - ``scan``
     - ``flow/scan.tcl``
     - ``scan.odb``
     - flops swapped for scan flops, clock gate test enables
   * - ``pdn``
     - ``flow/pdn.tcl``
     - ``pdn.odb``
     - power grid from M1 to M9
   * - ``global_place``
     - ``flow/global_place.tcl``, ``flow/scan_chains.tcl``
     - ``global_place.odb``, ``scan_chains.txt``
     - timing-driven global placement, scan stitching by placement
   * - ``place``
     - ``flow/detail_place.tcl``
     - ``place.odb``
     - tie cells, port buffers, design-rule repair, legalization
   * - ``cts``
     - ``flow/cts.tcl``, ``flow/clock_balance.tcl``, ``flow/clock_arrivals.tcl``
     - ``cts.odb``, ``clock_tree_built.txt``, ``clock_tree_balanced.txt``, ``clock_tree.txt``
     - clock tree, balance by size and flavour, setup and hold repair
   * - ``global_route``
     - ``flow/global_route.tcl``, ``flow/hold_area.tcl``
     - ``global_route.odb``, ``clock_tree_global_route.txt``, ``hold_area.txt``
     - global routing, design-rule, setup and hold repair on its parasitics
   * - ``route``
     - ``flow/detail_route.tcl``
     - ``route.odb``
     - detailed routing
   * - ``eco``
     - ``flow/eco_extract.tcl``, ``flow/eco.tcl``, ``flow/eco_route.tcl``,
       ``flow/eco_check.tcl``
     - ``eco.odb``, ``eco_routed.spef``, ``eco.spef``, ``clock_tree_eco.txt``
     - on the routed database: the clock balance by size and flavour,
       threshold swaps for hold, port buffers, slew,
       capacitance and hold repair with incremental routing, and a check on
       extracted parasitics
   * - ``eco_swap``
     - ``flow/eco_swap.tcl``
     - ``eco_swap.odb``
     - threshold swaps on the routed ECO for the last setup and hold misses,
       timed on ``eco.spef``
   * - ``final``
     - ``flow/final.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``
     - filler, grid check, extraction
   * - ``gds``
     - ``flow/gds.py``
     - ``final.gds``
     - DEF to GDS in KLayout, with the kit's cell layouts merged
   * - ``views``
     - ``flow/views.tcl``, ``flow/views_sdc.tcl``, ``flow/views_check.tcl``,
       ``flow/views_check.py``, ``flow/views_check_netlist.tcl``
     - ``volturno_prs.{v,lef,gds}``, ``volturno_prs_pg.v``,
       ``volturno_prs_{slow,fast}.{lib,spef}``, ``volturno_prs_{func,shift}.sdc``
     - hand-off views, one timing model a corner, each view read back as its
       user reads it

``make check-floorplan`` runs the stages up to detailed placement and then
``scripts/check_floorplan.py`` on ``global_place.odb`` and ``place.odb``. The outputs go to ``$(FLOW_BUILD)``
(``build/flow`` by default) and the RTL list is read from ``design.json``
(``DESIGN_JSON`` overrides it).

Settings
--------

``flow/settings.tcl`` holds every choice of the flow, grouped by stage. Both
Yosys and OpenROAD source it. The main values are these.

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason
   * - threshold voltages
     - LVT, RVT, SLVT
     - The first gives the flops. SLVT is left to the mapper and to repair,
       and is held under 28% of the cells.
   * - ``clock_vt``
     - SLVT
     - buffers and gates on the clock's path, of which the balance takes
       some one step to LVT; in LVT the latest register's clock arrived
       428 ps after the port (run 05), in SLVT 358 ps at global route (run 06)
   * - flop
     - ``DFFHQNx1``, then ``SDFHx1``
     - ``DFFHQx4``, which Yosys prefers, has no scan twin and is not used.
   * - clock gate
     - ``ICGx1_ASAP7_75t_R``
     - Yosys infers one for each enable with at least ``gate_min_flops`` flops.
   * - ``core_utilization``
     - 0.54
     - synthesized cell area plus memory area over the core
   * - ``aspect_ratio``
     - 0.5
     - the outline is twice as wide as it is tall
   * - ``west_strip_width``
     - 30 um
     - host bridge, patch unit and its two memories
   * - ``macro_halo``
     - 1 um
     - keep-out around every memory, as cut rows and a placement blockage
   * - ``place_density``
     - 0.62
     - target density of global placement
   * - ``max_fanout``
     - 24
     - set in the flow only, so that repair builds trees for wide nets
   * - routing layers
     - M2 to M7, clock nets above the leaves M6 and M7
     - M8 and M9 carry only power; the router holds only clock nets that
       drive no register to the clock range

Outline
~~~~~~~

The floorplan script sums the area of the synthesized cells and of the
fourteen memories (18,476 um²) and sizes the core so that together they fill
54% of it, twice as wide as tall. The height is rounded to an even number of
rows (0.27 um) and the width to the site (0.054 um). The synthesized netlist has 8,074 um² of
cells, which gives a core of 313.956 x 156.600 um. The die adds a margin of 2.16 um on each side
for the pins. The result is written to ``floorplan_size.txt``. That size is frozen as
``core_size`` in the settings, so the outline no longer follows synthesis.

Each engine tile is (core width - 30 um) / 6 wide, about 46 um. Both memories
of a tile are mirrored about the x axis (``MX``), so their pins face the
channel on the tile's west side, and are pushed against the tile's east side.
The head buffer sits at the south, 9.72 um above the core's edge, with its
address pins low and its read data at its top. The table copy sits at the
north, 5.40 um below the core's edge, with its address pins at its bottom.
These rows let the stream pins under a memory reach the tile's channel;
with the memories on the edges global routing did not converge
(``runs/04_pin_channels.rst``). Each memory is moved west by whole sites
until its pin edge lies on an M5 track, since half a track off the router
found no access point to some pins. The staging buffer and the reference-count memory
are mirrored about the y axis (``MY``) on the core's west edge, with their pins
facing east, against the core's west edge.

The memory pins are M4 squares, one M4 track wide. Mirrored about x, a
memory's pins count from its top edge, and a row-aligned table copy put all
of them half a track off M4; so did the row-aligned reference-count memory.
The router reached such pins off its grid (``DRT-0418``), and one of those
connections broke its connectivity check (``DRT-0206``, run 05). Each memory
therefore steps by whole rows away from its edge (the table copies down, the
head buffers up, the reference-count memory down) until every signal pin's
centre lies on an M4 track, and the floorplan stage stops when a pin stays
off (``runs/06_routed.rst``).

Pins
~~~~

The header stream pins of port p lie on the south edge within tile p, and the
result pins of port p on the north edge within tile p, both on M5. ``clk`` is
placed on the south edge in the channel of tile 3, west of its head buffer.
The AHB, reset and test pins lie on the west edge on M4, above the patch
memories. Buses are kept together as groups.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
     - role
   * - M1, M2
     - 0.018
     - 0.54
     - rails
   * - M5
     - 0.120
     - 10.8, two sets 5.376 apart
     - straps; over the memories every 4.32 um to reach their M4 pins
   * - M6
     - 0.288
     - 10.8
     - straps
   * - M7
     - 0.544
     - 21.6
     - straps
   * - M8, M9
     - 1.600
     - 21.6
     - mesh; M9 carries the block's supply pins

M5 has two sets of straps, 5.376 um (112 tracks) apart. With one set every
10.8 um, rows that end at a memory's halo were fed along their rails from up
to 10.8 um away, and the clock buffers placed there read 3.65% of static drop
(run 08). The second set is removed again from the pin channels under the
head buffers and over the table copies, with its via stacks. There M5 and M4
carry the stream pins' wires, and each strap's stack to every rail blocks M3
and M4 tracks; the rows of a channel are fed by the first set.

The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8
and M9 one of 0.114 um, because the default via arrays break the cut spacing
rules. The kit gives M8 and M9 no resistance, so the final stage sets 8.4 and
8.9 mOhm per square before any drop analysis.

Scan
~~~~

The scan stage replaces every ``DFFHQNx1`` by ``SDFHx1`` of the same
threshold voltage and the same name, with ``SE`` on ``scan_en``. Flops of
``prs_sync`` and ``prs_reset_sync`` stay plain: synthesis lists them in
``synth_unscanned.txt``. Every clock gate whose test enable synthesis tied low
is connected to the test enable of the RTL's own gates, the OR of ``scan_en``
and ``test_mode``. After global placement the scan flops are split by clock
into 15 chains on ``clk`` and one on ``hclk`` (``scan_in[15]``), each chain a
stripe of the die walked as a snake through bands of 10 um. ``SDFHx1`` has only
``QN``, so the data inverts at every stage. ``scan_chains.txt`` lists each
chain's clock, length and ends. Once the clock tree stands, each chain is
walked again, one leaf clock net after another from the latest arrival to the
earliest (``flow/scan_reorder.tcl``), which halved the hold buffers
(``runs/03_scan_reorder.rst``). The new first flop of a chain takes the net
that fed the old one, behind the port's buffer; in runs 07 and 08 it took
the port's own net, and seven ``scan_in`` ports were left without a buffer.
The leaf net nearest the chain's ``scan_out`` port ends the chain, since in
the functional mode the last flop is timed to that port; ending on the
earliest net instead put 300 um of wire and nine buffers on the path from
tile 5 to the west edge, 27 ps short at the clock tree stage (run 11).

Clock tree
~~~~~~~~~~

The script builds the whole ``clk`` tree itself, with the levels of the
plan's clock section; the tree builder builds only the ``hclk`` tree, and a
tree below each host clock gate with more than 32 registers, which is sized
``ICGx5``. The smaller host clock gates are sized ``ICGx2`` to ``ICGx4`` by
their load. Run 15 left them at ``ICGx1`` and failed the clock slew limit
at 75 host register pins. The
memories are taken off the clock first. A root buffer sits beside the
``clk`` pin in the channel of tile 3, a trunk buffer at mid-height halfway
between the two half buffers, and each half buffer between the outer taps
of its half (``insert_buffer``, ``BUFx16f``). There is one tap for each tile
and one for the west strip, at mid-height in the channel west of the tile's
table copy. A spine buffer for each tap at the trunk, as in release 1.2,
left tile 3's tap 75 ps ahead of the west strip's (trial b of run 15). The
root, trunk and half nets carry a rule of double spacing at default width.
At double width the router left 57 Rect Only markers where a wide wire met a
via or a default-width stub (the kit's RECTONLY rule on M2 to M7, run 06).

At each tap the tile's gate, each beat capture gate (a gate on the free
clock with more than ``leaf_tree_loads``, 64, registers) and a free buffer
for the tap's other loads are the branch drivers. Below each of them, from
the bottom up:

* every leaf gate is copied until each copy drives one part of its
  registers: parts of at most ``leaf_split_loads`` (16) registers within
  ``leaf_split_span`` (25 um, width plus height), halved along the longer
  side until they fit. The copies keep the gate's clock, enable and test
  enable, so the netlist stays equal to the synthesized one. The flops on a
  branch net get leaf buffers by the same rule;
* each memory gets a buffer beside its clock pin;
* middle buffers (``BUFx8``) each take one part of the leaf drivers, of at
  most 24 load units within 40 um, where a gate's clock pin counts four;
* two levels of an H-tree, section and upper buffers (``BUFx16f``), take the
  middle and memory buffers in halves by count along the longer side of
  their spread, and each half again. Each sits at the centre of the parts it
  drives, so that the wires of one level come out of like length. Driven
  from the tap across a whole tile, the far middle buffers of a branch came
  90 ps after the near ones at global route, and 120 ps routed (trial f);
* a branch buffer at the centre of the two upper buffers is the branch
  driver's only load.

The cells below the half buffers are made in the database directly, since
``insert_buffer`` takes about 0.1 s a call at this size. Clock drivers are
then sized up by the slew at their sinks: every leaf gate and buffer whose
worst sink reads more than ``clock_slew_target`` (64 ps at the slow corner,
about 52 ps at the typical one) goes one size up, for up to three rounds,
with leaf wires estimated as M4. The step runs on placement estimates,
since resizing at global route stopped the parasitics estimator
(``EST-0104``, run 08).

``flow/clock_balance.tcl`` then balances the tree by size and flavour. Level
by level, from the branch buffers to the leaf drivers, each driver whose
loads' mean late arrival at SS lies more than ``clock_balance_tolerance``
(3 ps) from the median of its level takes the cell whose delay at its load
brings its loads nearest that median. The delays come from the Liberty
tables of the slow corner at an input slew of 40 ps
(``flow/clock_cell_tables.py``), and a cell whose own output slew in the
tables comes within 8 ps of the slew target is not taken. The candidates
are the buffer and gate sizes of ``clock_buffer_sizes`` and
``clock_gate_sizes`` in SLVT and LVT. A second flavour step is not offered,
since RVT scales so differently from SLVT across corners that a tree
balanced with it at SS fell apart at FF (review row F25). Each memory's
buffer aims at its tile's mean register arrival less ``memory_clock_lead``
(25 ps). The step runs ``clock_balance_passes`` (2) passes. Choosing one
cell a driver from the tables replaced a search by trial swaps, which
needed a timing update of 80 ms a swap and about 15 minutes a pass.

The SDC is then read again with ``clock_tree_built`` set, the reordered
chains get design-rule repair, and setup and hold are repaired, hold with
``HB1xp67`` released.

Hold repair before routing aims ``memory_hold_margin`` (20 ps) above the
memories' own 50 ps, as a hold uncertainty on their clock pins that only the
flow sets. Routed, their clock pins arrived up to 20 ps later against their
tile's registers than the estimate, and their write inputs missed hold
(run 08).

Global routing
~~~~~~~~~~~~~~

Design rules are repaired on the global route's parasitics with a margin of
20% on slew and 10% on capacitance, since the earlier repairs run on
placement estimates, and routed slew at the slow corner exceeded the limit
at 135 pins (run 08). Setup and hold repair follow. The cells that
legalization then moves have their nets routed again between
``global_route -start_incremental`` and ``-end_incremental``.

``flow/clock_arrivals.tcl`` measures the tree. It takes the late arrival of
the rising edge at the slow corner at every flop and memory clock pin of
``clk``, with the SDC's derates, and writes the insertion, the spread and
each memory's lead over its tile to ``clock_tree_balanced.txt`` (before
repair), ``clock_tree.txt`` (after it) and ``clock_tree_global_route.txt``.
``flow/hold_area.tcl`` writes the hold buffers' share of the standard-cell
area to ``hold_area.txt``.

Routed-database ECO
~~~~~~~~~~~~~~~~~~~

The ECO stage runs in three sessions. ``extract_parasitics`` drops the
router's patches from the database in its session, so no session that
extracts is saved.

``flow/eco_extract.tcl`` reads ``route.odb``, renames the nets that share a
clock buffer's name, writes ``eco_renamed.odb`` and then extracts
``eco_routed.spef`` with the kit's rules. The SPEF reader took a node of
such a net for a pin of the buffer and dropped it (``STA-1652``).

``flow/eco.tcl`` reads the renamed database and that SPEF at both corners.
It times the data inputs without the budgets' input driver, as a top level
times the block's views, so that its hold repair leaves no input path that
misses hold there. The clock inputs keep the driver, since the insertion
target counts from the driven port. Setup at the inputs is then timed a
few picoseconds early, against several hundred picoseconds of slack, and
every later stage and sign-off time the inputs with the driver again.
ASAP7's LVT, RVT and SLVT views of a cell share one footprint and pin
geometry, so a flavour swap changes no wire.

* clock: the balance of the clock tree stage runs again on the extracted
  parasitics, two passes, by size and flavour only. The stage counts the
  clock cells (names ``clock_*`` and every gate) before it and after the
  incremental routing, and stops when they differ, so the ECO adds and
  removes none. A resized cell is legalized and its nets are routed again
  with the others. The arrivals before the ECO and after this step are
  written to ``clock_tree_eco_before.txt`` and
  ``clock_tree_eco_estimate.txt``;
* hold: on each path with less than 2 ps of hold slack, the data cell with
  the most setup slack, if that is at least 30 ps, takes the next slower
  flavour, SLVT to LVT or LVT to RVT, and is swapped back if setup then
  fails anywhere.

Release 1.2's ECO also took out balancing buffers and added delay buffers on
the clock; the tree of release 1.3 has neither.

Then one incremental routing round repairs what swaps cannot:

* port buffers: every load of an input port's net other than the port's
  buffer moves behind that buffer. In runs 07 and 08 the scan reorder had
  left each chain's first flop ahead of it;
* slew and capacitance: ``repair_design`` with a 10% margin. It cannot
  resize the scan flops and leaves some nets that a flop drives over a long
  wire, so each unchanged net still over the slow corner's slew limit gets
  a ``BUFx4`` at its driver, and a moved port load more than 40 um from its
  port buffer gets one halfway;
* hold: ``repair_timing -hold`` with a 4 ps margin, up to 2% of the
  instances as buffers, with ``HB1xp67`` allowed. The memories' clock pins
  carry 16 ps of hold uncertainty here instead of the clock's 10 ps, for
  the estimate of their new clock nets;
* setup: a failure gets ``repair_timing -sequence vt_swap``.

The global router is in incremental mode from after the clock swaps on, so
that it sees the clock step's new buffers and nets; made before it, two of
three delay nets got no guides and stayed open (run 12). The threshold
swaps made after it change nets that the router then routes again, so their
wires are removed as well. Only new and
resized cells move in ``detailed_placement``; every other cell is locked
for it. The wires of every new net, of every net whose pins changed and of
every net of a moved or resized cell are removed, and
``global_route -end_incremental`` and ``detailed_route`` route them again.
The router's first passes visit the whole die while they route only
those nets, so the route takes about 25 minutes and 33 GB however small
the change. The session saves the placed and globally routed database as
``eco_placed.odb``, and ``flow/eco_route.tcl`` routes it in a session of
its own.

The router's incremental passes take a pin into every worker whose route
box holds a via or a truncated wire end of the pin's net on the pin, and
stop (``DRT-1231``) when none of the pin's access points lies in that box.
Route boxes are closed and start on gcell lines, so a via or wire end that
lies exactly on a gcell line puts the pin into the workers on both sides.
In runs 12 and 13 the route stopped so, 11 to 26 minutes in, on the
scan-enable pins of ``header_id[426]_reg`` in tile 2 (on the line, its
access point 9 nm west of it) and then of ``s3_round[87]_reg`` in tile 3,
and passed once their nets were routed again in a new session. Before it
routes, ``flow/eco_route.tcl`` therefore runs the router's pin access on
the placed ECO and, with ``flow/eco_access.tcl``, lists every pin of a
routed net with such a via or wire end on a gcell line while its preferred
access point lies off that line. Those nets lose their wires and are routed
from their guides with the ECO's nets. On run 13's ECO placement ten pins
match, both pins where the route had stopped among them, and the ECO of
run 14 routed clean on its first attempt in 29.5 minutes. The route runs
once; a stop fails the stage and names the pin and its net. A second route
in the same session kept the stopped route's markers and ended with exactly
their count (211 violations in run 11, 263 in run 12). The route saves
``eco.odb`` and fails if routing violations are left.

In this session new nets have no parasitics and are timed by wire load
(``EST-0027``), and a net whose pins changed loses the parasitics of its
old wire and is timed the same way, so the slack and slew reported after
the repairs are only a guide.

``flow/eco_check.tcl`` reads ``eco.odb``, extracts it again and reports
setup and hold slack at both corners, the slew and capacitance violations
at the slow corner (``eco_electrical.rpt``) and the clock arrivals
(``clock_tree_eco.txt``). The arrivals end with a table of the earliest and
latest sink of each tile and memory before the ECO, as estimated after its
clock step and as extracted. It fails if a net with a driver and a load has no
wire or if the router's report lists violations, and it writes the
extraction to ``eco.spef``.

Threshold swaps on the routed ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed ECO moves slack by a few picoseconds against its own estimate:
in run 12 the ECO estimated setup +0.7 ps and hold +4.0 ps, and the routed
database read setup -0.3 ps at one clock gate's enable and hold -3.1 ps at
two registers, as sign-off did to the tenth of a picosecond.
``flow/eco_swap.tcl`` reads ``eco.odb`` with ``eco.spef`` at SS, FF and TT
and mends such misses by threshold swaps alone, which change no wire, so
nothing is routed again and the extraction stays valid. ``eco.odb`` and
``eco.spef`` are one make target and are removed together when any step of
the ECO fails, and the stage fails if a net with a driver and a load has no
parasitics in the SPEF. For each endpoint below 1 ps of setup slack at SS,
the cells of its worst path (data cells and the launching register; no
clock buffer, clock gate or memory) take the next faster flavour, RVT
cells before LVT cells and then least setup slack first. For each endpoint
below 1 ps of hold slack at FF, the cells with the most setup slack take
the next slower flavour. A swap stays only if its own endpoint gains, no
endpoint below the margin of either check loses slack at any of the three
corners, and no total negative slack grows; otherwise it is undone. Up to
four rounds run for each check. The stage writes the worst slack, the
failing endpoints and the total negative slack of both checks at each
corner before and after, every endpoint left below zero, and the SLVT
count to ``eco_swap.rpt``, and saves ``eco_swap.odb``, from which
``final`` starts.

Constraints
-----------

``constraints/func.sdc`` and ``constraints/shift.sdc`` set the clocks and the
case analysis of each mode and share ``constraints/common.sdc`` for drivers,
loads, derates, port delays and exceptions. Units are ps and fF. Port delays
count from the mean clock arrival at the registers (``at_mean_arrival``).

The flow times ``func.sdc`` with ``scan_en`` and ``test_mode`` free
(``flow_test_free``), so that shift paths get hold repair, and gives the scan
enable nine core cycles. After the clock tree it sets ``clock_tree_built`` and
reads the SDC again before timing repair.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads a placed database in OpenROAD once with
``func.sdc``, once with ``func.sdc`` and the test inputs free, and once with
``shift.sdc``. It fails on a constraint that matches nothing, on any finding of
``check_setup`` (unconstrained endpoints, missing clocks, loops) in the first
two, on a memory that overlaps another, lies off the grid or outside the die, on
an unconnected supply pin or a grid that ``check_power_grid`` rejects, and on
any departure from the floorplan above: memory orientation and position, cells
inside a keep-out, pins off their side or tile, scan chains that do not run
from ``scan_in[i]`` to ``scan_out[i]``, a scan flop on no chain, a
synchronizer flop on a chain, a chain on the wrong clock, a start utilization
away from 0.54, an outline that is not 2:1, or signal layers other than M2 to
M7. In shift mode OpenSTA passes no clock through a gate whose test enable is
held at 1, so every gated register reads as unclocked there, and that mode is
held only to constraints that match.
