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
