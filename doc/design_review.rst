=============
Design review
=============

The plan was reviewed before design work by reading it against the
requirements, and again later. Each row gives a failing case that the
review showed, its severity, the fix that the specification now carries and
the test or run that covers it. Runs named ``test=...`` are runs of the
top-level testbench (``doc/verification.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Gated flops reset synchronously but their gate opens only for
       traffic, so after reset a stale ``res<p>_valid`` shows a result for
       no packet, and the free-list build never runs.
     - serious
     - The synchronized reset opens every gate; the west gate is also open
       during the build and a patch. Reset lengths count from the gate
       opening.
     - gate-level runs from random starts (sign-off gatesim), the
       four-state run after reset, and the bench's check that no result
       appears without a packet (every run)
   * - R2
     - A graph committed while a port is idle never reaches that tile's
       closed-gate table copy; with port 0 idle a stolen read returns stale
       rows.
     - serious
     - The patch unit opens every tile gate from one cycle before its first
       table access until the patch is finished.
     - ``test=first_graph``; the idle-port patch in ``test=patch``
   * - R3
     - A self-looped row counts itself, so it is never freed and each patch
       leaks rows.
     - serious
     - Self-pointers are never counted; a staged row may point only to a
       live row, itself or a higher staged row.
     - repeated self-loop patches in ``test=patch``; the update model
   * - R4
     - Fixed phases give 24 cycles a packet, exactly 0.900 Gpps with no
       margin.
     - serious
     - A finishing context drives the next root in its last T3; results
       move to an in-order buffer.
     - ``test=saturate`` (``FIGURE mpps``, goal of 900)
   * - R5
     - ``pkt<p>_ready`` stays high into the first reset cycle; a host write
       waiting for the core is released with OKAY after a core reset.
     - serious
     - Ready is a register dropped one cycle before the engines reset; a
       transfer waiting for the core when its reset arrives ends with
       ERROR.
     - ``test=reset_core``
   * - R6
     - A staged pointer to a free row raises its count but leaves it on the
       free list, so a later commit reuses it.
     - moderate
     - The commit check refuses pointers to rows that are not live and
       changes nothing.
     - refused commits in ``test=patch``
   * - R7
     - 8-bit offsets wrap, keys read the next slot, and malformed beats write
       outside a slot.
     - moderate
     - 9-bit offsets and length; the parse ends at the head length; malformed
       heads get their own status.
     - ``test=limits``
   * - R8
     - An early host access lands during the 256-cycle free-list build and is
       overwritten.
     - moderate
     - Every transfer that needs the patch unit gets ERROR until the build is
       done; ``STATUS`` shows it.
     - ``test=reset_core``
   * - R9
     - After a host reset a stale acknowledge makes every later transfer
       return the previous one's result.
     - moderate
     - A core access in flight at a host reset finishes without an
       acknowledge, and the core half waits for it.
     - ``test=reset_host``
   * - R10
     - A second patch staged during the first is promoted with unresolved
       pointers.
     - moderate
     - The staging buffer is locked until the patch is finished.
     - staging writes during a patch in ``test=patch``
   * - R11
     - A packet admitted with the old version just after the flip is not
       seen by the drain.
     - moderate
     - Reports per version value, read after a fixed delay that covers the
       flip's way out and the reports' way back.
     - the reference-count model; commits at several admission phases in
       ``test=patch``
   * - R12
     - With five contexts and four phases two contexts drive one table port.
     - moderate
     - A context holds a phase only while it walks; at most four walk.
     - the bench built at ``CONTEXTS`` 3, 4 and 5 (``make bench-contexts``)
   * - R13
     - A 40 ps SRAM clock offset leaves too little skew for the flops, and
       hold buffers reach 13% of cell area.
     - moderate
     - 20 ps offset, gated branches balanced after the tree, HB1xp67
       released for hold.
     - the clock tree run's record and the skew and hold-buffer scripts
   * - R14
     - The mid-south clock pin lies under a head buffer and the trunk inside
       a table.
     - minor
     - ``clk`` enters in tile 3's channel; the trunk and spines route on M4
       to M7 with the other clock nets above the leaves, because the global
       router sets layers by net class only (plan, clock section).
     - the floorplan check, the layout picture and the clock path of run 10
   * - S1
     - A reset copy that asserts between clock edges clears some flops of the
       running domain and not others, so a waiting read can end with OKAY;
       ``pkt<p>_ready`` falls between edges at the source.
     - serious
     - Reset synchronizers assert and release on the clock; ready falls one
       cycle before the engines reset; the core half keeps its acknowledge
       toggle consistent through a host reset.
     - ``test=reset_core``, ``test=reset_host``, ``test=reset_both``
   * - S2
     - One long walk lets younger results fill the result buffer, and the
       port hangs.
     - serious
     - A result entry is reserved at admission in arrival order; admission
       waits for a free entry.
     - ``test=order``
   * - S3
     - The version flip does not reach an idle tile with a closed gate, so a
       packet admitted there just after the drain takes the old root.
     - serious
     - The patch unit opens every tile gate for the flip as for a write.
     - the idle-port commit followed by traffic in ``test=patch``
   * - S4
     - An unreferenced staged row, a pointer past ``N``, or more rows than
       the free list holds pass the commit check and leak or corrupt rows.
     - moderate
     - The check refuses each of them before anything changes.
     - refused commits in ``test=patch`` and ``test=limits``
   * - S5
     - A short middle beat leaves a hole that a key reads; a repeated start
       is read two ways, which shifts every later result.
     - moderate
     - A beat under 32 bytes without ``eop`` is malformed; a repeated start
       gives the open head one malformed result and opens the new head.
     - ``test=limits``
   * - C1
     - The ingress capture registers are port registers, and in run 10
       those of tile 0 are already the latest (``capture_data[190]`` at
       272.1 ps against a mean of 210.2 ps at FF, limit 55.6 ps), with
       7.7 to 8.4 ps of hold slack on every ``pkt<p>_data`` path at FF.
       The leaf gate in front of their 1,584 registers, split into copies of
       at most 16 loads, adds its own delay to their clock, and the tree
       balancing only delays early branches, so port skew and input hold
       both get worse.
     - moderate
     - None in the RTL until a full run measures it. If the skew grows, the
       capture fields go back to the free clock with a load enable.
     - port skew at FF in the sign-off clocks check, the clock tree script
       and hold at FF on ``pkt<p>_data``, next full run
   * - C2
     - ``pkt0_valid`` to ``pkt_ready`` is the worst input path at SS in run
       10 (83.4 ps of setup slack). The accept term now also drives the
       enable of every capture gate copy, spread along the head buffer's
       data pins, and that enable must settle a gate delay before the
       registers' edge plus the gate's setup.
     - moderate
     - Proposed: the capture gates take ``pkt<p>_valid`` alone, through a
       buffer of their own. A refused beat loaded into the fields is never
       read, because the valid flag still takes the accept term.
     - setup at SS in the sign-off slack check, next full run
   * - C3
     - The reset section says that the synchronized reset opens every
       clock gate. The capture gates stay closed through a core reset,
       because ``pkt<p>_ready`` is low, so the fields keep what they held
       (unknown at power-up).
     - minor
     - The reset section names the capture gates as the exception.
       Nothing reads the fields until a beat is accepted after the reset.
     - the four-state run; gate-level runs from all ones (sign-off
       gatesim)
   * - C4
     - The load enable of the capture fields has no visible effect, so a
       mutant that holds it at 1 (the fields load every cycle, as before)
       cannot fail any run. Run 10 left 4 of its 30 general mutants alive
       (86.7% against 85%), so drawing this one fails the mutants check.
     - minor
     - Proposed: a bench check that the fields of every port hold through
       each cycle without an accepted beat. Otherwise the mutant is listed
       as equivalent when it is drawn.
     - sign-off mutants
   * - F1
     - The ECO clock step balances on late arrivals at SS alone. On run 10's
       routed database (run 11f) it brought skew at SS from 107.9 to 72.2
       ps, but skew read 77.2 ps at TT and 84.6 ps at FF. Port registers
       must sit within 55.6 ps of their mean at every corner, and run 10
       already failed that check at FF (61.8 ps). The step neither looks at FF nor
       treats the port registers as a group, so it can meet its floor at SS
       and still leave the port skew and hold at FF worse.
     - moderate
     - Proposed: the floor is taken from the wider of the SS and FF
       spreads, port registers are raised to within 50 ps of their own mean
       at both corners, and the step writes skew and port skew at SS, TT and
       FF before and after.
     - port skew at FF in the sign-off clocks check, the clock tree script
       at three corners, release run
   * - F2
     - A memory's ECO target is its tile's mean less 20 ps, but never below
       the floor (latest sink less 70 ps). Every register ends at or above
       the floor, so where a tile's mean lies within 20 ps of the floor the
       memory is left at the floor and its lead shrinks toward zero. Routed,
       the new memory clock nets of run 11f came 12 to 18 ps later than
       estimated, so a memory can lag its tile's mean by up to 18 ps where
       the plan assumes a 20 ps lead. Hold into the memory inputs (50 ps) on
       the 256-bit head buffer and 128-bit table write data then needs up
       to 38 ps more path delay, and the ECO's hold repair may add at most
       2% of the instances as buffers.
     - moderate
     - Proposed: the step reports each memory's lead after balancing and
       leaves a memory's branch alone where the floor would take its lead
       below 10 ps. The plan's clock section states the lead as a target
       that the ECO may reduce.
     - hold at FF into the memories in the sign-off slack check, the hold
       buffer share script, release run
   * - F3
     - New clock nets of the ECO step are timed with their pins' spread
       plus 8 um of wire instead of 2 um. The extra 6 um is 1.1 fF, about
       1.6 ps on a ``BUFx4`` at SS, against the 12 to 18 ps by which run
       11f's memory clock nets came out late. The new buffers are placed on
       the cell they feed and moved by the legalizer only after the step,
       which is the likely source of the error, and that move is not
       estimated. Hold into the memories is repaired at 16 ps of
       uncertainty and a 4 ps margin, so a memory input repaired to the
       margin still misses by up to 8 ps if the routed error repeats at 18
       ps. Register branches slowed by the step carry the same error with
       the 4 ps margin alone.
     - moderate
     - Proposed: the step legalizes its new cells (every other cell
       locked) before it estimates their nets, and the hold uncertainty on
       the memories is set from the difference between the estimated and
       routed arrivals of the release run.
     - comparison of ``clock_tree_eco_estimate.txt`` with the routed
       arrivals, hold at FF in the sign-off slack check, release run
   * - F4
     - The ECO connects the nets of its delay buffers again after the
       global router's incremental mode starts, so that the router sees
       them. The net that feeds the first delay buffer of a branch also
       changed its pins before that point (the slowed cell's input left it
       and the buffer's input joined it), and its wire is removed with the
       other changed nets. Where the legalizer leaves that buffer in place,
       as it did for one buffer in run 11f, this net gets no new guides.
     - moderate
     - Proposed: every pin of each delay buffer is connected again, input
       and output, not only the pins of the new nets.
     - the ECO stage's stop on nets left open, LVS in sign-off, release run
   * - F5
     - The ECO step can make a late sink earlier only by swapping the
       balancing and chain buffers on its path to SLVT. The capture
       registers now hang on their gate's own tree, whose buffers are SLVT
       already, and in run 11e the latest sink read 400.3 ps at global
       route (tile 3, estimated) against the 350 ps limit. If capture
       registers are the latest after routing, insertion stays over the
       limit and the floor lifts every other sink toward it, with delay
       buffers on always-on branches that also count against idle power.
     - moderate
     - Proposed: the capture gates take their clock from the tap net ahead
       of the free gates' buffer, which removes one ``BUFx16f`` level from
       their path.
     - the clock tree script at SS and the idle power script, release run
   * - F6
     - Each chain now ends on the leaf net nearest its ``scan_out`` port,
       so one shift per chain runs from the chain's earliest leaf net into a
       later one. Its hold is short by the skew between the two nets (run 10
       had 107.9 ps of skew at SS) less the pair's own path. Hold repair at
       the clock tree stage runs after the reorder and mends these 16 pairs
       on estimated arrivals, and the global route and ECO repairs follow.
       The ECO step then moves branches without walking the chains again.
     - minor
     - Proposed: the tail is chosen among the leaf nets within 30 ps of the
       chain's earliest, nearest the port, so that the last shift keeps
       most of its margin.
     - hold in the shift mode at FF in the sign-off slack check, the scan
       shift simulation, release run
   * - F7
     - With the second M5 set gone from the pin channels, each channel rail
       meets an M2 to M5 via stack every 10.8 um, as every rail did in run
       08, when rows that ended at a memory's halo read 3.65% of static
       drop. The channel rows run on under the memory and are fed from both
       sides, so their drop should be lower, but the stacks of the first set
       now carry the channel rows' current alone. Run 11 stopped every
       trial at global route, so neither static drop nor via current was
       measured with this grid. Applied to run 10's power grid, the removal
       takes 1,716 shapes, as in run 11.
     - moderate
     - None until measured. If a channel row is over 3%, the second set's
       via stacks return on every other rail in that channel.
     - static IR drop in the sign-off IR check, release run. Current in
       the via stacks is checked by nothing.
   * - F8
     - The removal keeps only shapes lying wholly inside the channel. On
       run 10's power grid the VDD strap of the second set at x 139.428 um
       in tile 2's south channel crosses the channel's west edge (139.508
       um) by 80 nm, so it stays with its 16 M3 pads and 49 vias while its
       VSS partner goes. Its stack still blocks M3 and M4 tracks there.
     - minor
     - Proposed: shapes of the second set are selected by overlap with the
       channel and cut at its edge.
     - a count of the second set's shapes in each channel on the release
       run's power grid
   * - F9
     - The clock bypass times each merged net as one lumped load at its
       driver, so the wire delay from the driver to the moved registers is
       left out. On run 12's routed ECO, extracted, the 229 balancing
       buffers that drive only registers and have a sink above 345 ps have
       a wire delay from their output to the latest register of 0.8 ps
       (median) and 3.9 ps (largest) at SS, and their input wires add at
       most 0.3 ps. A bypassed sink can therefore land up to about 4 ps
       later than estimated. That fits inside the 5 ps below 350 ps and the
       4 ps hold repair margin, but leaves about 1 ps of either for the
       extraction of everything else. Hold on a path into a bypassed
       register is the case at risk, because its capture clock is estimated
       early.
     - minor
     - Applied for release 1.2: each merged net is timed with a pi model
       that holds both nets' extracted wire capacitance at its driver, and
       each load gets the extracted wire delay from the driver, through the
       removed buffer's input wire for a moved load, late and early at SS
       and at FF, divided by the net derates (row F18). The ECO log lists
       the latest bypassed sink with its wire. In the second trial on run
       13's route the latest moved sink came at 344.3 ps with 1.1 ps of
       wire; the wires were 0.7 ps median and 3.7 ps largest.
     - the estimated and extracted columns of ``clock_tree_eco.txt``, the
       clock tree script at SS and hold at FF in the sign-off slack check,
       run 14
   * - F10
     - The scan chains are walked from the latest leaf net to the earliest,
       so that a shift launches no earlier than it captures. The bypass
       moves the latest groups one chain step earlier (in the trial of run
       13 on run 12's route, 1,874 sinks, tile 3's mean from 351.5 to
       338.3 ps), so a shift out of a moved group into the next net of its
       chain loses that step. In that trial hold repair found 186 failing
       endpoints, the worst at ``g_engine[4]`` result buffer
       ``count[12]_reg/SI`` (-6.8 ps), and added 189 hold buffers where run
       12 added 63. The plan's test section still says that only the shift
       from the earliest net into the last needs repair.
     - minor
     - The shift paths are mended by the ECO's hold repair and the added
       area is about 0.1% of cell area. The plan's test section names the
       shifts out of bypassed groups as repaired too.
     - hold in the shift mode at FF in the sign-off slack check, the scan
       shift simulation and the hold buffer share script, next full run
   * - F11
     - The ECO only ever slows a memory's branch. When the bypass takes a
       tile's latest registers earlier, the tile's mean falls and the
       memory stays, so its lead over the tile shrinks by the fall of the
       mean and can become negative. In the trial of run 13 on run 12's
       route the table copy of tile 4 went from a lead of 6.1 ps to -0.3
       ps, tile 3's head buffer from 16.9 to 3.7 ps and tile 2's table copy
       from 21.8 to 5.4 ps. The plan's clock section says that the lead can
       shrink to nothing, not below. Setup from the memory's read data into
       the moved registers loses the chain step as well.
     - minor
     - The plan's clock section states that the lead can become negative
       after the ECO. Hold into the memories is repaired with the 16 ps
       uncertainty on their clock pins, and the extracted arrivals of these
       memories are unchanged by the bypass.
     - hold at FF into the memories and setup at SS from them in the
       sign-off slack check, the memory leads in ``clock_tree_eco.txt``,
       next full run
   * - F12
     - The swap stage keeps a swap when its own endpoint gains and the
       design's worst slack stays above the lower of the margin and the
       worst slack before the swap. Every other endpoint is held only to
       that worst figure. With run 12's misses (setup -0.3 ps at one
       endpoint, hold -3.1 ps at two), a swap that gains 0.1 ps at one hold
       endpoint may take another endpoint from -0.5 to -3.0 ps, so the
       number of failing endpoints and the total negative slack can grow
       while the stage reports an unchanged worst slack. Any gain is
       accepted, however small.
     - moderate
     - Applied for release 1.2: a swap stays only if its endpoint gains, no
       endpoint below the margin of either check loses slack at SS, FF or
       TT, and no total negative slack grows. The stage writes the worst
       slack, the failing endpoints and the total negative slack of both
       checks at the three corners before and after to ``eco_swap.rpt``.
     - setup and hold totals in the sign-off slack check, the swap stage's
       report, run 14
   * - F13
     - The swap stage times the slow and fast corners only. Sign-off also
       times setup and hold at the typical corner. A faster flavour on a
       setup path shortens its early delay at every corner, and the clock
       spread differs by corner (77.2 ps at TT against 84.6 ps at FF in run
       11f), so a hold path whose worst corner is TT is not guarded.
     - minor
     - Applied for release 1.2: the stage reads the typical libraries as a
       third corner with ``eco.spef``, judges every swap at TT as at SS and
       FF, and looks for hold misses at FF, TT and SS in turn (row F24).
     - hold at TT in the sign-off slack check, the swap stage's report,
       run 14
   * - F14
     - The swap stage ends with its log line and saves ``eco_swap.odb``
       whether or not misses are left, and ``final`` and the GDS then go
       on. It does not check that ``eco.spef`` belongs to ``eco.odb``. The
       SPEF has no make rule of its own, so an ``eco.odb`` written by the
       router in a session whose check was killed before its extraction is
       read with the previous ``eco.spef``. The stage reads no estimate
       either, so a net that the SPEF does not name is timed with no wire
       and its slack is optimistic.
     - minor
     - Applied for release 1.2: ``eco.odb`` and ``eco.spef`` are one make
       target, both removed before the ECO starts and on any failure of its
       route or check. The stage fails on a loaded net that the SPEF does
       not annotate, and writes the endpoints left below zero to
       ``eco_swap.rpt``. It still saves its database when misses are left,
       since sign-off judges them (row F24).
     - the swap stage's log and report, the sign-off slack check, run 14
   * - F15
     - The setup swaps are ordered by the setup slack at each cell's
       output, which is almost the same for every cell of one path, and
       not by flavour as the flow document says. An LVT cell can therefore
       go to SLVT before an RVT cell of the same path goes to LVT, which
       costs more leakage for the same gain. The stage has no bound on the
       number of swaps (up to four rounds of 200 endpoints and 12 cells)
       and does not count SLVT cells. Run 12 had 10.79% SLVT against the
       specification's 28%, so the limit itself is far.
     - minor
     - Applied for release 1.2: setup candidates are sorted by flavour, RVT
       first, then by slack, and the stage writes its SLVT count and area
       share before and after.
     - the SLVT share and idle power scripts, the swap stage's log, run 14
   * - F16
     - The ECO's hold swap skips a cell with less than ``30e-12`` of setup
       slack, but ``get_property ... slack_max`` returns the slack in the
       SDC's unit (ps). In a two-register test in OpenSTA the property read
       1051.04 where ``sta::worst_slack_cmd`` read 1.051e-9. The threshold
       is therefore 0 ps instead of 30 ps, and a cell with a fraction of a
       picosecond of setup slack can be made slower. The bypass adds hold
       misses, so this step has more to do (six cells in the trial of run
       13 on run 12's route).
     - minor
     - Applied for release 1.2: the floor is 30 ps. The same step searched
       its paths with ``-slack_max 2e-12``, which ``find_timing_paths``
       also reads in ps, so it looked only at paths below 0 ps instead of
       below 2 ps; that margin is now passed in ps as well. In the first two
       trials on run 13's route the step swapped 37 cells where run 13
       swapped 6, and 453 in the third trial and in run 14, whose input
       paths carry an 8 ps hold allowance.
     - setup at SS after the hold swaps in the ECO log, the sign-off slack
       check, run 14
   * - F17
     - The route of run 12's ECO and the first route in the trial of run 13
       on run 12's route stopped on the same pin without an access point,
       ``g_engine[2]`` result buffer ``header_id[426]_reg/SE``, among the
       latest registers, where the ECO's hold buffers are placed. The
       trial's second route stopped on ``g_engine[3]`` walker
       ``s3_round[87]_reg/SE``. The stops are not random, and each costs 11
       to 15 minutes of a session of up to 33 GB, so six attempts can take
       an hour and a half and still fail.
     - minor
     - Applied for release 1.2. The router's incremental passes take a pin
       into every worker whose closed route box holds a via or truncated
       wire end of the pin's net on the pin, and stop when none of the
       pin's access points is inside. Both stops were of that kind: an M2
       wire end of the scan-enable net lies exactly on a gcell line over
       the pin (x 155.610 um and 196.650 um), with the access point 9 nm
       west of it, at a worker boundary of the first and of the third pass.
       After ``detailed_placement`` the route stage now runs the router's
       pin access and routes again, from their guides, the nets of every
       pin with a via or wire end on a gcell line while its access point
       is off that line (``flow/eco_access.tcl``). On run 13's ECO
       placement that is ten pins, both stopped pins among them. The route
       runs once and a stop fails the stage, naming the pin and net. The
       three trials on run 13's route and run 14 each routed clean on the
       first attempt, in 26.6 to 29.5 minutes; the check found the same ten
       pins in each.
     - the ECO route log, run 14
   * - F18
     - The first form of the F9 fix set each load's wire delay only late at
       SS and early at FF. A pi model replaces the net's extracted network,
       so early arrivals at SS and late arrivals at FF got no wire at all:
       on run 13's final database a 40 ps wire set so on one leaf load read
       42.0 ps late at SS and 38.0 ps early at FF, but 0 ps early at SS and
       late at FF. Hold at FF times the capture clock late, so a path into a
       bypassed register kept its capture clock early by the whole wire.
       The measured delays were also derated a second time (about 0.2 ps on
       the largest wire).
     - moderate
     - Applied before run 14: both sides are measured and set at both
       corners, each divided by its net derate.
     - hold at FF into the bypassed registers in the sign-off slack check,
       ``clock_tree_eco.txt``, run 14
   * - F19
     - The ECO repairs hold at the data inputs without the budgets' driver,
       but reads its SDC before the SPEF, while the views choose the port
       delays' reference pins after it. On run 13's final database, read in
       the ECO's order, ``pkt3_data[8]`` into ``capture_data[8]_reg/D`` had
       -6.0 ps of hold at FF without the driver against -2.8 ps in the views
       read-back, so the ECO was the more pessimistic there, with nothing to
       hold the sign of that difference. The swap stage and sign-off time
       with the driver, so a swap could take an input path below zero
       without it.
     - moderate
     - None in the flow's order. The views read-back is a step of ``make
       views``, which ``make signoff`` runs before the sign-off command, and
       it now fails on negative hold from any input at either corner, so
       such a miss stops the run before sign-off.
     - the views read-back in ``func`` and ``shift``, run 14
   * - F20
     - In the first form of the input change the ECO also timed
       ``scan_en``, ``test_mode`` and the resets without the driver. The
       views hold the test controls constant and do not time the resets
       for hold, so hold buffers on those paths (hold from ``scan_en`` read
       +2.3 ps at SS without the driver, at least +15.9 ps with it) served
       neither the views nor sign-off. Input nets also read less slew
       without the driver (101 ps against 238 ps at ``pkt0_data[172]``).
     - minor
     - Applied before run 14: the clocks, test controls and resets keep the
       driver. Slew and capacitance of the input nets are checked with the
       driver by the ECO's check after routing.
     - the ECO check's electrical count, sign-off's electrical check, run 14
   * - F21
     - The route has one attempt, so a stop on a pin that the prediction of
       F17 misses fails the stage, and a rerun repeats it. The rule was
       derived from two stops of one placement. It cannot see wires that
       the router rips up and lays again before a later pass, it skips
       pins without a preferred access point (none in run 13) and memory
       pins, and a node on both an x and a y gcell line counts as reached
       when the access point is on either line.
     - moderate
     - None beyond the stage's failure, which names the pin and net: a
       retry that hides a miss of the rule is what this release removes.
       The first trial routed clean on its first attempt.
     - the ECO route logs of the trials and of run 14
   * - F22
     - The flow document and the README still described six route
       attempts with ``eco_blocked.txt``, the lumped bypass and the hold
       swap floor in the wrong unit, and named neither the ECO's timing of
       the inputs without the driver nor the swap stage's three corners and
       report.
     - minor
     - Applied: both documents follow the scripts of run 14.
     - reading of the documents against the scripts
   * - F23
     - When only ``INSERTION_DB`` was given, ``make insertion-table`` read
       it with the build folder's ``final.spef``. A database left by an
       earlier run is read as readily and published under the ``RUN``
       named.
     - minor
     - Applied: the SPEF defaults to the one beside the database. The run
       name stays the user's.
     - the table's header in the integration notes
   * - F24
     - The swap stage judged hold at SS, FF and TT but took hold candidates
       from FF paths only, so a miss at TT or SS alone was reported and
       never mended. It saves its database and passes with misses left.
     - minor
     - Applied: hold candidates come from FF, TT and SS in turn. The stage
       still passes with misses left, which it lists in ``eco_swap.rpt``,
       because sign-off judges them.
     - the swap stage's report, setup and hold at every corner in the
       sign-off slack check, run 14
   * - F25
     - A tree balanced by flavour at SS falls out of balance at FF. An
       ``ICGx2`` at 30 fF is 46.4 ps slower in RVT than in SLVT at SS and
       15.2 ps slower at FF. In trial f (SLVT, LVT and RVT steps) the skew
       was 94.8 ps at SS and 99.1 ps at FF, and 4,213 sinks within 3 ps of
       each other at SS spread over 37.8 ps at FF.
     - serious
     - Applied: the balance takes at most one flavour step (SLVT to LVT)
       and chooses sizes first by their Liberty delay at the driver's load.
       Trial k: 44.1 ps at SS and 48.6 ps at FF on placement estimates.
     - trial k at both corners; skew at SS, TT and FF in the own clock
       tree check of the next full run
   * - F26
     - The balance by steps did not converge. The size ladders are not
       ordered by delay (``BUFx6f`` to ``BUFx8`` is 4 to 8 ps slower at 5
       to 30 fF), one LVT to RVT step is wider than the window, and the
       loop kept its last state, not its best. Trial f went 97.8, 75.8 and
       then 101.3 ps.
     - serious
     - Applied: each driver takes in one move the cell whose table delay
       at its load brings its loads nearest the median of its level, over
       two passes. Trial k: 327.7 to 377.1 ps after the first pass and
       334.0 to 376.7 ps after the second.
     - the balance lines of the tree stage's log
   * - F27
     - The balance moved only middle and leaf drivers, and the spread came
       from the levels above them. In trial f the branch drivers ended at
       179.0 to 206.6 ps and the middle buffers of one branch, driven from
       the tap across a whole tile, 90 ps apart at global route.
     - serious
     - Applied: two levels of an H-tree (upper and section buffers)
       between the branch buffer and the middle buffers, and the branch
       level in the balance. Trial k at global route: flops 311.9 to
       366.2 ps.
     - trial k at global route; the next full run
   * - F28
     - The budget table did not match the trial: branch buffer and middle
       took 150 ps against 80 ps, and insertion was 372.5 ps against the
       310 ps of the table.
     - serious
     - Applied: the table now follows the levels measured in trial k.
       Insertion is open: 366.2 ps at global route in trial k, where
       trial f's routed extraction came 31 ps below its global route.
     - the next full run, before and after the ECO
   * - F29
     - The slew sizing ran after the balance and undid part of it (trial
       g: 63.2 to 73.9 ps), its ladder lacked the smallest cells, and its
       skip pattern still named the spine and tap buffers of release 1.2.
     - minor
     - Applied: the slew sizing runs before the balance, the balance takes
       only a cell whose own output slew stays 8 ps inside the target, and
       the skip pattern names the trunk and half buffers.
     - clock-pin slew in the sign-off clocks check of the next full run
   * - F30
     - The memory lead is set against the tile mean, not against the flops
       that launch into the memory. In trial f the ``g_engine[0]`` head
       buffer led its tile mean by 19.8 ps at SS, yet at FF its clock came
       51.3 ps after the earliest of its 262 launching flops. Run 14 spent
       4,677 hold buffers on memory inputs.
     - serious
     - In part: the memory's buffer now sits one level above the flops'
       leaf drivers, and the lead is 25 ps. The lead is still set against
       the tile mean, because that is how the release target is stated;
       the hold buffers on memory inputs are the measure.
     - the memory-input row of ``make clock-power`` on the next full run,
       against run 14's 4,677
   * - F31
     - The tree is balanced on placement estimates with every clock wire
       as M6, and the release asks for skew and insertion on the extracted
       detailed route before the ECO. In run 14 the tile means moved by
       -28.8 to -61.5 ps between the two, and trial f's flop spread grew
       from 93.5 ps at the tree stage to 121.9 ps routed.
     - serious
     - Open. The H-tree removed the long branch wires that made trial f's
       gap. No balance runs on global-route parasitics: resizing clock
       cells at global route stopped the estimator in run 08 (EST-0104).
     - ``clock_tree_eco_before.txt`` of the next full run
   * - F32
     - The ECO's size changes move cells and reroute their nets, so the
       balance that it measured on the routed extraction does not hold
       exactly.
     - minor
     - Not changed: the ECO may size clock cells, and the final
       extraction is what the own clock tree check and sign-off read.
     - ``clock_tree_eco.txt`` and the own clock tree check of the next
       full run
