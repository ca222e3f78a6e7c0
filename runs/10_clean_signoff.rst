Run 10: one commit from a clean checkout to a whole sign-off run
================================================================

Run 10 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
db9f23a with an empty build folder, run once without interruption. It
carries the fixes of run 09 (commit e27d802 and the split of leaf gates of
more than 16 registers), the ECO stage with incremental routing, and a
pending file from which the rows for hold, slew, clock slew and IR drop had
been taken out. The stages took 1 h 51 min to the views: detailed routing
44 min (30.6 GB peak), the ECO 26 min, of which its detailed route 22 min
(32.9 GB).

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, ps
     - worst hold, ps
     - notes
   * - clock tree (placement estimate)
     - +0.7
     - +2.3
     - 206 leaf gates split over 238 copies; 2,921 delay buffers; 8,934
       hold buffers; insertion 400.8 ps, skew 71.3 ps
   * - global route (estimate)
     - -22.3
     - -15.4
     - overflow 0; repair reached +0.6 and +5.0 ps, then the routing of
       the nets that legalization moved lost both
   * - detailed route, extracted (ECO start)
     - -40.5
     - -19.9
     - 0 violations after 8 iterations
   * - ECO, extracted again (``eco_check.tcl``)
     - +1.2
     - +4.0
     - 1,355 delay buffers and 45 data cells swapped in flavour, 122 hold
       buffers, 247 nets routed again, 0 slew or capacitance misses

The worst setup path before the ECO ran from ``core_rst_n_reg`` through a
tree of placement buffers that fans the synchronous reset out to the
``capture_data`` registers of tile 0 (fanouts of 15 to 24 at 80 to 130 ps of
slew). The ECO's threshold swaps mended it.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - run 08
     - run 10
   * - slack
     - FAIL, hold -5.1 ps at FF
     - PASS
   * - electrical
     - FAIL, 135 slew pins, 1 capacitance pin, 7 unbuffered ports
     - PASS
   * - ir
     - FAIL, 3.65% VDD, 3.34% VSS
     - PASS, 1.63% VDD, 1.50% VSS
   * - clocks
     - FAIL, slew 71.2 ps at TT at 115 pins
     - FAIL, slew 61.98 ps at TT at 7 pins; port skew 61.8 ps at FF
       against 55.6 ps at 150 of 7,695 port registers
   * - routing, drc, lvs
     - PASS
     - PASS

The run ended ``SIGNOFF FAIL volturno_prs (not signed off): 27 passed;
failed: clocks``, since the pending file of db9f23a had no row for the two
clock items. With rows for them (commit 4b635cf, which changes nothing
that the flow reads), the command run whole again on the same build gave
``SIGNOFF OPEN volturno_prs (not signed off): 28 passed; open: clocks``. Setup is +1.2 ps at SS and hold +4.0 ps at
FF. The command's last lines are in ``runs/10_signoff.txt``.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - run 08
     - run 10
   * - scan shift
     - PASS
     - PASS, 16 chains, 15,946 flops
   * - clock tree (slow corner, extracted)
     - FAIL, skew 75.1 ps, insertion 364.2 ps
     - FAIL, skew 107.9 ps, insertion 380.7 ps
   * - hold share
     - 5.15%
     - 6.41%
   * - SLVT share
     - 11.07%
     - 10.52%
   * - idle power
     - FAIL, 0.152
     - FAIL, 0.155 (5.888 of 37.978 mW)
   * - four-state run, floorplan check
     - PASS
     - PASS

The clock tree regressed. The latest sinks (380.7 ps) are the
``capture_data[179]`` to ``[190]`` registers of tile 0, behind
``clkbuf_leaf_15_clock_free_0``, whose input net
(``clknet_1_0__leaf_clock_free_0``) feeds 15 leaf buffers in the 9.72 um
channel under the tile's head buffer. That net is routed over 172 um, 108 of
them on M5, where its pins span about 50 um; the leaf buffer reads 121 ps
with 0.6 fF of load. Clock nets above the leaves are held to M4 to M7, and
the channel's M5 carries the header stream pins and, since run 09, twice
as many power straps; whether the added straps caused the detour was not
checked. The global route's guides for the net already run 64 um on M4 and
112 um on M5, so the detour comes from global routing, not from the
detailed router. The earliest sinks are the west strip's memories
(272.8 and 281.5 ps). The next step is to leave the second M5 strap set out
of the pin channels or to let such nets use M2 and M3.

Global routing of run 10's clock tree database again with the clock nets
allowed on M2 to M7 gave that net guides of about 126 um (53 on M5), and
the latest arrival over all sinks rose from 414.7 to 449.9 ps (estimated),
since the upper clock nets dropped to M2 and M3. Widening the clock layers
is therefore not the fix.
