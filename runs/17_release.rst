Run 17: reference counts cleared at allocation, release 1.3
===========================================================

The pop that takes a row from the free list set only the row's live bit and
kept its count. A count that the host wrote or added to a free row, or to a
row between its decrement to zero and its return to the free list, then
survived the row's next allocation: the row counted its parents plus that
value, and it was never freed again. Commit ``3f5d280`` clears the count in
the pop and keeps the link; the reference model's allocation does the same,
and its case files came out unchanged. The testbench's ``refcount`` run now
ends with a count written to a free row before its allocation and with 24
trials each of a count write and an atomic add swept over a release
(commit ``d6113ec``). With the reference-count unit of ``bbbe3c0`` the run
fails (row 0 counts 6 where 1 is expected, a row taken after a late write
counts 4, and replacing it leaves 254 free rows for 255); with the repaired
unit all twelve runs pass. The updates landed after the decrement from 14
``hclk`` cycles after the ``COMMIT`` write on, in 10 of the 24 trials of
each kind.

The repair changes the RTL, so it was laid out in a new run of main, which
also carries the ``clk`` tree of ``runs/15_clock_tree.rst`` with the host
clock's gates sized and the clock nets above the leaves on M6 and M7.

Flow
----

Synthesis gave 48,826 cells at ``CONTEXTS`` 4. Global routing needed 50
extra iterations and ended without overflow (34.9 min); at global route
setup was +3.4 ps and hold -0.5 ps, the flops arrived at
291.7 to 351.9 ps (skew 66.9 ps with the memories from 285.0 ps), and hold
buffers were 7.99% of cell area. Detailed routing took 94 min with no
violation left, against 44.5 min for run 16's on the machine of that
session. The ECO changed 44 cells to a slower flavour for hold and added
12 hold buffers; it changed clock cells in size and flavour only (2,179
before and after), and its route took 46 min on the first attempt, with 14
pins predicted without access and 13 nets routed again. The swap stage made
two swaps. The flow's final timing is +20.1 ps of setup at SS and +2.8 ps
of hold at FF.

.. list-table:: Clock tree at SS
   :header-rows: 1

   * - Figure
     - Global route
     - Routed, before the ECO
     - Final
   * - insertion delay (ps)
     - 351.9
     - 327.9
     - 327.6
   * - skew, flops and memories (ps)
     - 66.9
     - 62.6
     - 56.4
   * - flops alone (ps)
     - 60.2
     - 54.6
     - 51.0
   * - memory leads (ps)
     -
     - 13.8 to 29.6
     - 15.2 to 28.1

The views' read-back, which times the inputs without the budgets' driver as
a top does, gives hold from the inputs of +1.7 ps (``func``) and +8.1 ps
(``shift``) at FF, and +20.7 and +31.2 ps at SS.

Sign-off
--------

The sign-off command ran from 15:33 to 16:55 on the release build
(``--record``, ``-j 8``), its clock check taking 81 minutes:

.. code-block:: text

  PASS  slack        36 of 36 items passed, 391 s
  PASS  clocks       16 of 16 items passed, 4860 s
  PASS  mutants      2 of 2 items passed, 2123 s
        note: all: 93.3% by the design's own bench alone, which is what binds at a release
        note: control: 85.0% by the design's own bench alone, which is what binds at a release
  PASS  drc          3 of 3 items passed, 2136 s
  SIGNOFF PASS volturno_prs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Run 14 (release 1.2)
     - Run 17
   * - setup WNS at SS (ps)
     - +16.7
     - +20.1
   * - hold at FF, TT, SS (ps)
     - +1.0, +11.3, +18.2
     - +2.8, +11.3, +19.8
   * - clock-pin slew at TT (ps)
     - 50.4
     - 50.4
   * - port register skew at SS (ps)
     - 37.3
     - 24.1
   * - static IR drop, VDD and VSS
     - 1.94%, 1.53%
     - 1.72%, 1.54%
   * - power under the workload, TT (mW)
     - 95.489
     - 88.811
   * - cells after synthesis
     - 49,326
     - 48,812
   * - cell area (um2)
     - 11,116.4
     - 10,670
   * - wire length (um)
     - 715,840
     - 693,841

The worst hold path at FF is a scan path inside ``g_engine[1]``'s capture
register (``capture_data[196]_reg`` to ``capture_data[211]_reg/SI``). The
same five mutants (10, 14, 98, 99 and 106) as in run 14 are caught only by
the clock gate bench. ``signoff run --release`` was started on the same
build at 16:17, beside the last hour of the sign-off run, with its own
output folder; it had not finished when this record was written, and its
verdict is not claimed.

Own checks
----------

Every own script of the sign-off target passes except ``release-targets``,
so ``make signoff`` exits with an error:

.. code-block:: text

  scan_shift: PASS 16 chains, 15946 flops, 1186 cycles, shift through every chain exact
  clock_tree: PASS clk at slow corner: skew 56.4 ps (limit 80.0), insertion 327.6 ps (limit 350.0) over 15887 sinks
  hold_share: PASS hold buffers 8.05% of cell area (11785 buffers, 859.2 of 10670.0 um2), limit under 10.0%
  vt_share: PASS SLVT 6.58% (4340 of 65909 cells), limit 28.0%
  idle_power: PASS idle/workload 0.021 (0.601 of 28.097 mW standard-cell power, typical corner), limit 0.15
  XCHECK PASS: 1035 samples, 90 results
  floorplan check: PASS

  standard-cell power under the workload, mW               28.097  met   at most 31.2
  clock network power under the workload, mW               10.432  met   at most 12.645
  hold buffers on memory inputs                              5267  MISS  fewer than 4677
  insertion delay at SS, final, ps                          327.6  met   at most 330
  skew at SS, final, ps                                      56.4  met   at most 59.4
  insertion delay at SS, routed before the ECO, ps          327.9  met   at most 330
  skew at SS, routed before the ECO, ps                      62.6  MISS  at most 59.4
  memory leads at SS, ps                               15.2..28.1  met   10 to 30
  clock cells added or removed by the ECO                       0  met   none
  idle over workload power                                  0.021  met   at most 0.032
  hold buffers, percent of cell area                         8.05  met   at most 8.21
  release_targets: FAIL 9 of 11 targets met

The clock tree's own targets, set when the tree was rebuilt, are missed in
two places: the hold buffers on memory inputs (5,267 against fewer than
run 14's 4,677, as in runs 15 and 16) and the skew before the ECO (62.6 ps
against 59.4 ps; run 16 met it by 0.2 ps). The specification's 80 ps of
skew and 350 ps of insertion are met at every stage. Standard-cell power
under the workload is 28.097 mW (run 14: 34.675 mW) and the clock network's
10.432 mW (run 14: 16.860 mW).
