Clean run k1
============

Run k1 is ``make signoff`` from a fresh clone of commit 073fe52 with an empty build folder, at eight threads (``THREADS`` 8, the default from that commit), started at 21:41 on the machine's clock while other runs shared its 15 cores. The partition's sign-off run went on beside the top's build. Commit 073fe52 has the flow of b7 and h3 with the top floorplanned on the routed partition's views, and none of the later changes (far-load step, H-tree guides, output reset levels, hand-off target).

Stage times
-----------

Each time runs from the stage's input stamp to its database, so stages that ran side by side overlap.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Minutes
   * - ``asi_corr``
     - synthesis, floorplan, power grid, placement
     - 4
   * - ``asi_corr``
     - clock tree
     - 4.9
   * - ``asi_corr``
     - global and detailed routing
     - 89.9
   * - ``asi_corr``
     - extraction for the ECO, both corners
     - 3.4
   * - ``asi_corr``
     - ECO
     - 56.8
   * - ``asi_corr``
     - final, GDS, views (side by side)
     - 7.9
   * - ``asi_corr``
     - ``signoff run`` (00:28 to 01:24)
     - 56, of which DRC 3,332 s beside the other checks
   * - ``asi_top``
     - floorplan, power grid, placement
     - 6
   * - ``asi_top``
     - H-tree and clock tree
     - 3.4
   * - ``asi_top``
     - global and detailed routing
     - 42.2
   * - ``asi_top``
     - extraction for the ECO, ECO
     - 22.0
   * - ``asi_top``
     - final, GDS, views
     - 7.7

Partition
---------

The partition's databases came out as b7's: the same 41,312 cells, and the ECO met the same rebuffering failure on the ``o21ai_1`` (``RSZ-0075`` on ``_19398_/Y``). Its sign-off run says OPEN on slack alone, with the same figure as b7:

::

    OPEN  slack        41 of 42 items passed, 236 s
    PASS  drc          3 of 3 items passed, 3332 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF OPEN asi_corr (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, levels, faults

Setup at slow is -0.004146 ns, hold +0.047 ns at fast, skew 0.444 ns, IR drop 0.072%, die 1,799,649 um\ :sup:`2` against the outline goal of 1,800,000 um\ :sup:`2`, utilization 67.9%, power 49.3 mW.

Top
---

The top was floorplanned on the routed partition's views (the change of commit 73815ea, first run here). Its sign-off run says FAIL:

::

    FAIL  macros       19 of 20 items passed, 243 s
            fail pending/*: nothing fails under the pending row asi_top:macros: remove the row
    PASS  drc          3 of 3 items passed, 2968 s
    OPEN  levels       0 of 1 items passed, 0 s
    FAIL  record       15 of 16 items passed, 0 s
            fail excepted_endpoints: 1600, recorded as 1598 (within 0.02)
    SIGNOFF FAIL asi_top (not signed off): 28 passed; failed: macros, record; open: levels; not applicable: frozen, rebuilt, faults

Both failures are of the records, not of the design. Every macros item passes on the routed partition's views, so the pending row for the placement-stage abstract had nothing left under it and has been removed. The recorded excepted endpoints in ``runs/signoff.csv`` were those of h3 (1,598), and ``signoff run --only exceptions --record`` on k1's top renewed them (1,600). Levels stays open while the partition is open. Setup at slow is +0.154 ns and hold at fast +0.047 ns with the partition views, power 224.0 mW (an estimate), IR drop 0.18%, die 9,400,150 um\ :sup:`2` against the outline goal of 9,401,000 um\ :sup:`2`, and DRC and LVS are clean. The H-tree of k1 is that of h3, feed and stubs on Metal4.

Own checks
----------

``make -k own-checks`` at commit 073fe52, on the sign-off netlists and parasitics of both levels:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, slow
     - fails, whole design setup -0.004 ns (the partition path of b7 in each copy)
   * - flat timing, fast
     - passes
   * - clock report, slow
     - passes: skew 0.449 ns over 37,941 registers, insertion 4.026 ns, taps within 3 ps
   * - clock report, fast
     - passes: skew 0.205 ns, insertion 1.737 ns
   * - hold share
     - passes: partition 4.86%, top 3.96%
   * - floorplan final
     - fails in commit 073fe52's form, which held the routed 67.9% to the floorplan target (the later form passes at 55.9%)
   * - four-state reset
     - passes, 47,088 cycles
   * - scan shift
     - still running when this record was written
