Run 14: ECO route on its first attempt, input hold as the views are timed, release 1.2
=====================================================================================

Release 1.1 (run 13) was signed off, but its flow after routing carried
known defects and its views left hold at four stream inputs to the top.
Run 14 changes only the stages after detailed routing and the views'
read-back, and is one ``make signoff SIGNOFF_ARGS=--record`` of commit
``a0eb2f4`` from a clean checkout with an empty build folder, followed by
``signoff run --release`` on the same build.

Cause and fix
-------------

ECO route stops. Runs 12 and 13 stopped twice each on ``DRT-1231`` at the
scan-enable pins of ``g_engine[2]`` ``header_id[426]_reg`` and
``g_engine[3]`` ``s3_round[87]_reg``. The router's pin access on run 13's
placed ECO shows the cause: an M2 wire end of each scan-enable net lies
exactly on a gcell line over the pin (x 155.610 um, gcell column 273, and
x 196.650 um, column 345), while the pin's access point lies 9 nm west of
it. Route boxes are closed and start on gcell lines, so the incremental
passes take the pin into the worker east of the line as well, which holds
no access point of the pin, and stop. Column 273 is a worker boundary of
the first pass and column 345 of the third, where the two stops came. The
route stage now runs pin access before it routes and routes again the
nets of every pin so placed (``flow/eco_access.tcl``, review row F17). On
run 13's placed ECO that is ten pins, both stopped pins among them, and
the retries are gone: a stop fails the stage and names the pin and net.

Input hold. The views are timed without the budgets' input driver, and run
13's read-back missed hold at FF by 2.8 ps at ``pkt3_data[8]`` (``func``)
and 1.2 ps at ``pkt4_valid`` (``shift``). The ECO now times the data and
scan inputs without the driver and repairs them 8 ps beyond their hold
budget, since the two modes' port delays count from different reference
registers. The clocks, test controls and resets keep the driver (rows F19
and F20).

Review rows. The ECO's hold swap floor is compared in ps (F16), the clock
bypass times each merged net with a pi model and the extracted wire delay
to each load late and early at both corners (F9, F18), and the swap stage
judges each swap at SS, FF and TT by failing endpoints and total negative
slack and writes ``eco_swap.rpt`` (F12 to F15, F24). ``eco.odb`` and
``eco.spef`` are one make target (F14).

Trials on run 13's routed database
----------------------------------

Each change was run first on run 13's ``route.odb`` in scratch build
folders, stage by stage from the ECO to the views. The ECO route of each
trial passed on its first attempt:

.. list-table::
   :header-rows: 1

   * - Trial
     - Flow
     - Hold swaps
     - New hold buffers
     - Nets routed again
     - ECO route
     - Extracted setup SS / hold FF (ps)
     - Views read-back, hold from the inputs at FF (ps)
   * - 1
     - ``15ee3fc``
     - 37
     - 254
     - 814 and 10
     - first attempt, 27.3 min
     - +0.5 / +2.8
     - ``func`` +3.3, ``shift`` -1.2 (fails)
   * - 2
     - ``b5930ea``
     - 37
     - 253
     - 812 and 10
     - first attempt, 26.6 min
     - +0.5 / +1.0
     - ``func`` +3.3, ``shift`` -1.2 (fails)
   * - 3
     - ``a0eb2f4``
     - 453
     - 767
     - 2,665 and 10
     - first attempt, 27.8 min
     - +0.4 / +1.0
     - ``func`` +10.4, ``shift`` +6.0

"Nets routed again" counts the ECO's changed nets and the nets of the pins
that the access check found. Run 13's own ECO had added 189 hold buffers
and routed on its third attempt. Trial 1 showed that timing the inputs
without the driver mends ``func`` but not ``shift`` (-1.2 ps at
``pkt4_valid`` into ``g_engine[4]`` ``capture_valid_reg``, unchanged from
run 13), whose port delays count from ``g_engine[5]`` ``holds_v0_reg``
instead of ``g_engine[1]`` ``header_offset[25]_reg``. A review of trial
1's scripts found rows F18 to F24 (``doc/design_review.rst``); trial 2
carries their fixes, and trial 3 adds the 8 ps input allowance. Trial 1's
clock bypass put the latest moved sink at 344.3 ps with 1.2 ps of wire
from its driver (0.7 ps median, 3.9 ps largest); with early and late wires
and the derates taken out (trial 2 on), 344.3 ps, 1.1 ps, 0.7 ps and 3.7
ps.

The swap stage of trial 3, from ``eco_swap.rpt``::

   stage            check  corner     worst ps  failing     tns ps
   before           setup  slow            0.4        0        0.0
   before           hold   fast            1.0        0        0.0
   before           hold   typical        11.3        0        0.0
   before           hold   slow           18.2        0        0.0
   after 1 swaps    setup  slow           16.7        0        0.0
   after 1 swaps    hold   fast            1.0        0        0.0

``signoff run signoff/volturno_prs.toml --only slack,clocks,electrical`` on
trial 3's final database passed all three checks (slack 36 of 36, clocks 16
of 16, electrical 13 of 13), with setup +16.7 ps at SS and hold +1.0 ps at
FF. The trial was the go-ahead for run 14.

Run 14 was started on ``a0eb2f4`` while trial 3 was in its ECO route, with
its detailed route held until the trial's route had ended, so that the two
routes of about 30 GB each never ran at once. A first start on
``b5930ea`` (18:04) was stopped at the clock tree stage when trial 1's
shift read-back showed the miss.

Run 14
------

One ``make signoff SIGNOFF_ARGS=--record`` of ``a0eb2f4`` from a clean
checkout with an empty build folder, 18:26 to 21:22 (2 h 55 min), on 8
threads:

.. list-table::
   :header-rows: 1

   * - Stages
     - Ended
     - Note
   * - synthesis to global route
     - 18:50
     - 49,326 cells after synthesis
   * - detailed route
     - 19:47
     - 0 violations; held 10 minutes while trial 3 routed
   * - ECO extraction and ECO
     - 19:51
     - 1,281 chain buffers to SLVT, 226 taken out, 453 hold swaps, 767 hold
       buffers, 2,665 nets to route again
   * - ECO route
     - 20:20
     - the access check found the same ten pins as on run 13's placement;
       first attempt, 0 violations, 28.3 minutes in the router
   * - ECO check, swap stage, final, GDS
     - 20:29
     - extracted setup +0.4 ps at SS, hold +1.0 ps at FF; one swap
   * - views and their read-back
     - 20:38
     - every read-back passes
   * - sign-off and own scripts
     - 21:22
     - ``SIGNOFF PASS``

The ECO's log lines::

   eco clock bypass: 226 chain buffers taken out
   eco clock bypass: latest moved sink g_engine\[2\].u_engine.u_result_buffer.header_id\[283\]_reg/CLK at 344.3 ps, its wire 1.1 ps; wires from the driver 0.7 ps median, 3.7 ps largest
   eco route: 10 pins without access in their workers, 10 nets routed again
   eco check: slow setup 0.4 ps, hold 18.2 ps
   eco check: fast setup 246.5 ps, hold 1.0 ps
   eco check: 0 slew and capacitance violations at slow, 0 routing violations, 0 nets without a wire

The swap stage's report (``eco_swap.rpt``); no endpoint was left below
zero at any corner::

   stage            check  corner     worst ps  failing     tns ps
   before           setup  slow            0.4        0        0.0
   before           setup  fast          246.5        0        0.0
   before           setup  typical       179.2        0        0.0
   before           hold   slow           18.2        0        0.0
   before           hold   fast            1.0        0        0.0
   before           hold   typical        11.3        0        0.0
   after 1 swaps    setup  slow           16.7        0        0.0
   after 1 swaps    setup  fast          246.5        0        0.0
   after 1 swaps    setup  typical       179.2        0        0.0
   after 1 swaps    hold   slow           18.2        0        0.0
   after 1 swaps    hold   fast            1.0        0        0.0
   after 1 swaps    hold   typical        11.3        0        0.0

The one swap took ``_49992_`` from RVT to LVT (``_76073__part1/ENA``, 0.4
to 1.0 ps of setup). The hold swap search found no endpoint below its 1 ps
margin at FF, TT or SS.

Views read-back, without the budgets' input driver (``views_check_func``
and ``views_check_shift``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Hold from the inputs (ps)
     - at
     - Setup (ps)
     - Hold (ps)
   * - ``func``
     - SS
     - +29.7
     - ``g_engine[0]`` ``capture_valid_reg/D``
     - +16.7
     - +18.2
   * - ``func``
     - FF
     - +10.4
     - ``g_engine[2]`` ``capture_data[121]_reg/D``
     - +265.3
     - +1.0
   * - ``shift``
     - SS
     - +30.3
     - ``g_engine[0]`` ``capture_valid_reg/D``
     - +946.8
     - +30.3
   * - ``shift``
     - FF
     - +6.0
     - ``g_engine[2]`` ``capture_valid_reg/D``
     - +1029.5
     - +6.0

Run 13's views read -2.8 ps (``func``) and -1.2 ps (``shift``) at FF on the
same check, which now fails them.

Sign-off::

   PASS  slack        36 of 36 items passed, 202 s
   PASS  clocks       16 of 16 items passed, 2596 s
   PASS  mutants      2 of 2 items passed, 1200 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS volturno_prs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own scripts::

   scan_shift: PASS 16 chains, 15946 flops, 1186 cycles, shift through every chain exact, netlist of build/flow/final.odb
   clock_tree: PASS clk at slow corner: skew 59.4 ps (limit 80.0), insertion 346.0 ps (limit 350.0) over 15887 sinks
   hold_share: PASS hold buffers 8.21% of cell area (12514 buffers, 912.3 of 11116.4 um2), limit under 10.0%
   vt_share: PASS SLVT 10.39% (7317 of 70396 cells), limit 28.0%
   idle_power: PASS idle/workload 0.056 (1.940 of 34.675 mW standard-cell power, typical corner), limit 0.15
   XCHECK PASS: 1035 samples, 90 results
   floorplan check: PASS

The idle figure is wrong high. The idle test now sends single heads after
its window, to reach every result entry, and Verilator went on writing
value changes after ``$dumpoff``: the activity copy held 271,935 value
changes after the window's end. ``scripts/vcd_design.py`` now ends the copy
at the window's end (commit ``24808b1``, after the release commit), and
``make idle-power OWN_DB=`` run 14's final database then gives 0.032 (1.126
of 34.672 mW), against 0.033 in run 13. The check passed either way.

Against run 13: setup +8.6 to +16.7 ps, hold at FF +2.5 to +1.0 ps (the
swap stage's margin is 1 ps), hold buffers 7.86% to 8.21% of cell area
(189 to 767 new in the ECO, for the 8 ps input allowance), SLVT 10.48% to
10.39%, insertion 345.3 to 346.0 ps, skew 59.0 to 59.4 ps. The free-branch
delay chains are unchanged: 19 buffers, 46.9 uW in idle at TT.

``signoff run signoff/volturno_prs.toml --release -j 4`` on the same
build, started beside the sign-off of ``make signoff`` at 20:38, ended at
21:29::

   SIGNOFF PASS volturno_prs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``record`` check passed (20 of 20). It ran at 21:27, after the
``--record`` run of ``make signoff`` had written run 14's figures to
``runs/signoff.csv`` of the same checkout (21:21), so it compared run 14
with itself; that file is committed as ``runs/signoff.csv``. At a release
the five clock gate mutants (10, 14, 98, 99 and 106) are listed as
survivors, since the clock gate bench does not count there, and both bars
are met (93.3% and 85.0%).
