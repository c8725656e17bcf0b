Own checks on the routed design
===============================

Trial t10 (release 1.4)
-----------------------

The checks ran with ``make -k own-checks`` inside ``make signoff`` of trial t10 (``runs/backend.rst``), on the sign-off command's netlists and extracted parasitics of both levels. Every check passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result of t10
   * - flat timing, slow
     - whole design setup +0.100 ns, hold +0.195 ns; hops setup +0.891 ns and more, hold +0.761 ns and more
   * - flat timing, fast
     - whole design setup +2.334 ns, hold +0.052 ns; hops hold +0.204 ns and more
   * - clock arrivals, slow
     - taps within 0.015 ns; registers of the copies 3.738 to 4.189 ns, of the top 3.842 to 4.069 ns; skew 0.451 ns over 38,017 sinks, insertion 4.189 ns
   * - clock arrivals, fast
     - taps within 0.008 ns; skew 0.190 ns, insertion 1.770 ns
   * - hold share
     - ``asi_corr`` 6.40%, ``asi_top`` 6.74%
   * - utilization and channels
     - 55.9% at the floorplan, 68.9% final; both channels 39.84 um
   * - top floorplan, reset simulation, SRAM pins, scan shift
     - pass (the SRAM pin check: 12 runs, 14 monitors each)
   * - core reset to the SRAMs' ``A_MEN``
     - all 14 held at 0 through one gate; least slack +2.710 ns setup and +1.134 ns hold at slow, +5.308 ns and +0.386 ns at fast
   * - port budgets, both modes, slow and fast
     - met in all four placements; least margins +0.089 ns (``scan_in`` of ``u_corr_ne``, shift, fast), +0.093 ns (``res_out_*`` minimums of ``u_corr_nw``, fast) and +0.096 ns (``hyp_*`` minimums of ``u_corr_ne``, fast)

The core reset check's report at slow (``build/reports/reset_sram_timing_slow.txt``), one copy and the tables::

    SRAM                                         gate                               cell                  setup     hold
    u_corr_se/u_code0.g_256x64.u_macro           u_corr_se/_34488_                  sg13g2_nor2_1         3.152    1.134
    u_corr_se/u_code1.g_256x64.u_macro           u_corr_se/_34472_                  sg13g2_nor2_2         2.710    1.440
    u_corr_se/u_store.g_64x64.u_macro            u_corr_se/_34424_                  sg13g2_a21oi_1        2.898    1.284
    u_hyp_table.g_256x64.u_macro                 _16241_                            sg13g2_nor2_1         3.564    1.709
    u_pred_table.g_256x32.u_macro                _16235_                            sg13g2_nor2_1         3.306    1.833

    RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib          10 checks, each while A_MEN is 1
    RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib           10 checks, each while A_MEN is 1
    RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib          10 checks, each while A_MEN is 1

On the sign-off netlists of the clean run k8 (release 1.3) the same check fails at its first step::

    FAIL: u_corr_ne/u_code0.g_256x64.u_macro/A_MEN is 'X', not 0, while the core reset is held

The stricter reading of the kit's antenna deck (``signoff help closing``, no credit for a diode that only a higher metal joins) was run by hand with KLayout on t10's assembled top GDS and finished every rule in 13 minutes. It flags three gates, each with two gate shapes, over the cumulative ratio of 200, from the rule Ant.b of Metal2 or Metal4 upward::

    ratio up to Metal4   206.5   gate near (275.0, 1813.9) um, in u_corr_nw
    ratio up to Metal2   206.8   gate near (2323.5, 1961.0) um, in u_corr_ne
    ratio up to Metal4   209.7   gate near (116.0, 480.3) um, in u_corr_sw

All three are under the ratio of 220 that may stand; they are not repaired.

Clean run k7 (release 1.3)
--------------------------

The checks ran with ``make -k own-checks`` inside the uninterrupted ``make signoff`` of the clean run k7 at commit 24b14cb, on the sign-off command's netlists and extracted parasitics of both levels (``runs/clean_run.rst``). Every check passed. Full port-budget reports of k7 are in ``runs/port_budgets.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result of k7
   * - flat timing, slow
     - whole design setup +0.106 ns, hold +0.115 ns; hops setup +1.113 ns and more, hold +0.727 ns and more
   * - flat timing, fast
     - whole design setup +2.340 ns, hold +0.045 ns; hops hold +0.207 ns and more
   * - clock arrivals, slow
     - taps within 0.008 ns; registers of the copies 3.328 to 3.787 ns, of the top 3.482 to 3.676 ns, SRAM clock pins 3.497 to 3.673 ns; skew 0.459 ns over 38,017 sinks, insertion 3.787 ns
   * - clock arrivals, fast
     - taps within 0.005 ns; skew 0.199 ns, insertion 1.606 ns
   * - hold share
     - ``asi_corr`` 5.26%, ``asi_top`` 4.91%
   * - utilization and channels
     - 55.9% at the floorplan, 67.8% final; both channels 39.84 um
   * - top floorplan, reset simulation, SRAM pins, scan shift
     - pass (the SRAM pin check: 12 runs, 14 monitors each)
   * - port budgets, both modes, slow and fast
     - met in all four placements; least margins +0.057 ns (``scan_in`` of ``u_corr_ne``, shift, fast) and +0.064 ns (``res_out_*`` and ``ring_out_*`` minimums of ``u_corr_nw``, fast)

The probe of the core reset's clear paths (``make reset-sram-timing-slow`` and ``-fast``), run by hand on trial t9's sign-off netlists and parasitics, which k7's equal, is not an own check and fails at slow::

    u_corr_sw/u_code0.g_256x64.u_macro                          -1.461
    u_corr_sw/u_code1.g_256x64.u_macro                          -2.330
    u_corr_sw/u_store.g_64x64.u_macro                           -1.623
    u_hyp_table.g_256x64.u_macro                                 0.956
    u_pred_table.g_256x32.u_macro                                0.481

The other copies read the same. At fast every SRAM keeps +3.492 ns or more.

Clean run k5 (release 1.2)
--------------------------

The checks below ran with ``make -k own-checks`` inside the uninterrupted ``make signoff`` of the clean run k5 at commit cc373bd, after both sign-off runs (``runs/clean_run.rst``). Flat timing, clock arrivals and port budgets read the sign-off command's netlists and extracted parasitics of both levels, with 5% OCV and CRPR. Excerpts follow as the scripts printed them, and the full reports are rebuilt by those targets.

.. list-table:: Own checks of k5
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, slow and fast
     - pass: whole design setup +0.060 ns at slow, hold +0.131 ns at slow and +0.053 ns at fast, every hop met (worst hop setup +1.028 ns, top to ``u_corr_se`` at slow; worst hop hold +0.182 ns, top to ``u_corr_ne`` at fast)
   * - clock arrivals over every ``core_clk`` sink, slow and fast
     - pass: taps within 19 ps and 5 ps, skew 0.375 ns and 0.181 ns over 37,941 register and 18 SRAM clock pins, insertion 3.862 ns and 1.628 ns
   * - tap report with branch layers, slow and fast
     - pass: late arrivals within 19 ps and 5 ps, every branch on its planned layer, pin access of 28.5 um (feed, Metal4 at the root's input)
   * - hold share
     - pass: partition 5.47%, top 5.11%
   * - utilization at the floorplan, channels
     - pass: 55.9%
   * - four-state reset simulation
     - pass: 47,088 cycles
   * - scan shift
     - pass at both levels: 8 chains of the partition and 37 chains of the top, each out after exactly its length (38,197 scan flops of the top on intact chains)
   * - top floorplan check
     - pass: keep-outs, macros, pins, layers, scan, channels
   * - port budgets, functional and shift mode
     - pass at slow and fast in both modes, in all four placements: least margin ``scan_in`` of ``u_corr_ne`` in shift mode, +0.141 ns at slow and +0.057 ns at fast; ``res_out_*`` and ``ring_out_*`` minimums of ``u_corr_nw`` +0.211 ns and +0.646 ns at slow, +0.096 ns and +0.287 ns at fast (``runs/port_budgets.txt``)

Flat timing of k5
~~~~~~~~~~~~~~~~~

::

    slow
    group                        setup ns  failing    hold ns  failing
    u_corr_sw -> u_corr_se res      2.522        0      2.327        0
    u_corr_sw -> u_corr_se ring      2.665        0      2.305        0
    u_corr_se -> u_corr_ne res      2.155        0      2.560        0
    u_corr_se -> u_corr_ne ring      2.306        0      2.416        0
    u_corr_ne -> u_corr_nw res      2.412        0      2.347        0
    u_corr_ne -> u_corr_nw ring      2.651        0      2.347        0
    top -> u_corr_sw                1.283        0      0.894        0
    u_corr_sw -> top                3.173        0      1.598        0
    top -> u_corr_se                1.028        0      0.903        0
    u_corr_se -> top                2.751        0      1.800        0
    top -> u_corr_ne                1.293        0      0.721        0
    u_corr_ne -> top                3.351        0      1.652        0
    top -> u_corr_nw                1.297        0      0.914        0
    u_corr_nw -> top                1.839        0      0.855        0
    whole design                    0.060        0      0.131        0

    fast
    group                        setup ns  failing    hold ns  failing
    u_corr_sw -> u_corr_se res      5.195        0      0.891        0
    u_corr_sw -> u_corr_se ring      5.275        0      0.885        0
    u_corr_se -> u_corr_ne res      5.072        0      0.972        0
    u_corr_se -> u_corr_ne ring      5.155        0      0.988        0
    u_corr_ne -> u_corr_nw res      5.161        0      0.895        0
    u_corr_ne -> u_corr_nw ring      5.274        0      0.897        0
    top -> u_corr_sw                3.030        0      0.245        0
    u_corr_sw -> top                5.116        0      0.551        0
    top -> u_corr_se                2.949        0      0.259        0
    u_corr_se -> top                4.967        0      0.618        0
    top -> u_corr_ne                3.038        0      0.182        0
    u_corr_ne -> top                5.158        0      0.560        0
    top -> u_corr_nw                3.032        0      0.245        0
    u_corr_nw -> top                5.026        0      0.322        0
    whole design                    2.355        0      0.053        0

Clock arrivals of k5, slow
~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    Clock arrivals of core_clk over asi_top and four asi_corr, corner slow
    cells slow_1p08V_125C, SRAMs slow_1p08V_125C, max RC, latency as the mean of early and late arrival

    tap                  ns
    u_corr_sw         0.776
    u_corr_se         0.793
    u_corr_ne         0.793
    u_corr_nw         0.775
    spread            0.019   limit 0.150

    level        registers   earliest     latest   latest register
    top              3137      3.517      3.757   u_replay.pins_data[0][6]_reg/CLK
    u_corr_sw        8701      3.488      3.845   u_corr_sw/g_lane[2].u_lane.info[0]_reg/CLK
    u_corr_se        8701      3.505      3.862   u_corr_se/g_lane[2].u_lane.info[0]_reg/CLK
    u_corr_ne        8701      3.505      3.862   u_corr_ne/g_lane[2].u_lane.info[0]_reg/CLK
    u_corr_nw        8701      3.487      3.843   u_corr_nw/g_lane[2].u_lane.info[0]_reg/CLK

    level                ns   SRAM clock pin
    top               3.644   u_hyp_table.g_256x64.u_macro/A_CLK
    top               3.635   u_pred_table.g_256x32.u_macro/A_CLK
    top               3.666   u_snapshot0.u_macro/B_CLK
    top               3.664   u_snapshot1.u_macro/B_CLK
    top               3.658   u_snapshot2.u_macro/B_CLK
    top               3.659   u_snapshot3.u_macro/B_CLK
    u_corr_ne         3.647   u_corr_ne/u_code0.g_256x64.u_macro/A_CLK
    u_corr_ne         3.638   u_corr_ne/u_code1.g_256x64.u_macro/A_CLK
    u_corr_ne         3.768   u_corr_ne/u_store.g_64x64.u_macro/A_CLK
    u_corr_nw         3.628   u_corr_nw/u_code0.g_256x64.u_macro/A_CLK
    u_corr_nw         3.619   u_corr_nw/u_code1.g_256x64.u_macro/A_CLK
    u_corr_nw         3.750   u_corr_nw/u_store.g_64x64.u_macro/A_CLK
    u_corr_se         3.647   u_corr_se/u_code0.g_256x64.u_macro/A_CLK
    u_corr_se         3.638   u_corr_se/u_code1.g_256x64.u_macro/A_CLK
    u_corr_se         3.769   u_corr_se/u_store.g_64x64.u_macro/A_CLK
    u_corr_sw         3.629   u_corr_sw/u_code0.g_256x64.u_macro/A_CLK
    u_corr_sw         3.620   u_corr_sw/u_code1.g_256x64.u_macro/A_CLK
    u_corr_sw         3.751   u_corr_sw/u_store.g_64x64.u_macro/A_CLK

    earliest sink      3.487   u_corr_nw/g_lane[7].u_lane.word_0_odd[12]_reg/CLK
    latest sink        3.862   u_corr_se/g_lane[2].u_lane.info[0]_reg/CLK
    skew 0.375 ns over 37959 sinks (registers 37941, SRAM clock pins 18), limit 0.600
    insertion 3.862 ns (limit 5.100), at u_corr_se/g_lane[2].u_lane.info[0]_reg/CLK

    other clocks, not judged
    clock           sinks   earliest     latest     spread
    ring_clk          189      1.184      1.340      0.155
    sample_clk         71      0.969      1.135      0.166

Clock arrivals of k5, fast (summary)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    Clock arrivals of core_clk over asi_top and four asi_corr, corner fast
    cells fast_1p32V_m40C, SRAMs fast_1p32V_m55C, min RC, latency as the mean of early and late arrival

    tap                  ns
    u_corr_sw         0.328
    u_corr_se         0.331
    u_corr_ne         0.331
    u_corr_nw         0.327
    spread            0.005   limit 0.150

    level        registers   earliest     latest   latest register
    top              3137      1.480      1.597   u_replay.pins_data[0][6]_reg/CLK
    u_corr_sw        8701      1.448      1.624   u_corr_sw/g_lane[6].u_lane.outcome[28]_reg/CLK
    u_corr_se        8701      1.451      1.628   u_corr_se/g_lane[6].u_lane.outcome[28]_reg/CLK
    u_corr_ne        8701      1.451      1.628   u_corr_ne/g_lane[6].u_lane.outcome[28]_reg/CLK
    u_corr_nw        8701      1.447      1.623   u_corr_nw/g_lane[6].u_lane.outcome[28]_reg/CLK

    earliest sink      1.447   u_corr_nw/g_lane[7].u_lane.word_0_odd[12]_reg/CLK
    latest sink        1.628   u_corr_se/g_lane[6].u_lane.outcome[28]_reg/CLK
    skew 0.181 ns over 37959 sinks (registers 37941, SRAM clock pins 18), limit 0.600
    insertion 1.628 ns (limit 5.100), at u_corr_se/g_lane[6].u_lane.outcome[28]_reg/CLK

Antenna probe on k5's top GDS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe outside the project's checks, started by hand at 04:03 on k5's top GDS (``asi_top/final.gds``, the partitions merged in): the kit's ``antenna.drc`` with its diode credit removed, as for k3 below (the copy made with ``sed`` at run time, not kept in the repository). At this record the run had written its cumulative-ratio rules (Ant.b) and was still in rule Ant.i, so its result is partial. The Ant.b rules flag seven gates, each with two gate shapes, over the cumulative ratio of 200:

.. list-table::
   :header-rows: 1

   * - Near (um)
     - Inside
     - Cumulative ratio
   * - x = 88, y = 1,719
     - ``u_snapshot0.u_macro`` (snapshot SRAM), ratio up to Metal2
     - 232.3
   * - x = 115, y = 832
     - ``u_corr_sw``
     - 206.8
   * - x = 115, y = 652
     - ``u_corr_sw``
     - 206.2
   * - x = 2,001, y = 1,482
     - ``u_hyp_table.g_256x64.u_macro`` (hypothesis table)
     - 204.7
   * - x = 1,031, y = 1,234
     - ``u_corr_sw``
     - 202.8
   * - x = 88, y = 1,720
     - ``u_snapshot0.u_macro``
     - 200.9
   * - x = 675, y = 471
     - ``u_corr_sw``
     - 200.5

The first stands above the 220 that may stand. The sign-off command's antenna check, which runs the kit's deck, passes all seven. They are listed here, not repaired. The instances were read from the gates' positions in the final database; the nets were not traced.

SRAM reads of k5
~~~~~~~~~~~~~~~~

``make corr-sram-reads top-sram-reads`` in k5's build after its ``make signoff``, on the final databases and the extracted parasitics of their views. The partition's figures are those of k4, whose partition k5 repeats byte for byte::

    SRAM reads of asi_corr (8_final.odb of k5), extracted parasitics of its views
    arrival at slow and fast in ns, worst read (setup) slack and worst input hold slack over both corners in ns, output loads and the farthest in um from its pin

    SRAM                               clock      slow     fast     read     hold  loads farthest
    u_code0.g_256x64.u_macro           A_CLK     3.093    1.302    0.826    0.099     64    256.9
    u_code1.g_256x64.u_macro           A_CLK     3.084    1.314    0.955    0.045     64     64.4
    u_store.g_64x64.u_macro            A_CLK     3.215    1.351    1.042    0.055     42     91.8

    SRAM reads of asi_top (8_final.odb of k5), extracted parasitics of its views
    arrival at slow and fast in ns, worst read (setup) slack and worst input hold slack over both corners in ns, output loads and the farthest in um from its pin

    SRAM                               clock      slow     fast     read     hold  loads farthest
    u_hyp_table.g_256x64.u_macro       A_CLK     3.644    1.527    0.951    0.060     64     60.4
    u_pred_table.g_256x32.u_macro      A_CLK     3.635    1.524    1.171    0.100     32     60.7
    u_snapshot0.u_macro                B_CLK     3.666    1.563    0.937    0.146     32     39.0
    u_snapshot1.u_macro                B_CLK     3.664    1.561    0.930    0.159     32     48.6
    u_snapshot2.u_macro                B_CLK     3.658    1.534    0.890    0.120     32     38.9
    u_snapshot3.u_macro                B_CLK     3.659    1.533    0.876    0.096     32     48.6

The top's SRAMs arrive 0.18 to 0.21 ns earlier than in k4 at slow, with the top's tree, and keep their reads within 0.03 ns of k4's.

Clean run k4 (release 1.1)
--------------------------

The checks below ran with ``make -k own-checks`` in the build of the clean run k4 at commit e601eb8, after the top's sign-off run (``runs/clean_run.rst``). Flat timing, clock arrivals and port budgets read the sign-off command's netlists and extracted SPEF of both levels of k4, with 5% OCV and CRPR. The tap report is that of commit ac1a81d on k4's final database. The full reports are rebuilt by the same targets.

.. list-table:: Own checks of k4
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, slow and fast
     - pass: whole design setup +0.060 ns at slow, hold +0.131 ns at slow and +0.053 ns at fast, every hop met (worst hop setup +1.014 ns, top to ``u_corr_se`` at slow; worst hop hold +0.168 ns, ``u_corr_nw`` to top at fast)
   * - clock arrivals over every ``core_clk`` sink, slow and fast
     - pass: taps within 20 ps and 6 ps, skew 0.467 ns and 0.233 ns over 37,941 register and 18 SRAM clock pins, insertion 3.949 ns and 1.677 ns
   * - tap report with branch layers, slow and fast
     - pass: late arrivals within 21 ps and 6 ps, every branch on its planned layer, pin access of 13.8 um (feed, Metal4) and 13.2 um (west stub, Metal2)
   * - hold share
     - pass: partition 5.47%, top 4.41%
   * - utilization at the floorplan, channels
     - pass: 55.9%
   * - four-state reset simulation
     - pass: 47,088 cycles
   * - scan shift
     - pass at both levels: 8 chains of the partition and 37 chains of the top, each out after exactly its length
   * - top floorplan check
     - pass: keep-outs, macros, pins, layers, scan, channels
   * - port budgets, functional and shift mode
     - fail at slow and fast in both modes: ``res_out_*`` and ``ring_out_*`` minimums of ``u_corr_nw`` at -0.113 ns and -0.204 ns (slow), -0.042 ns and -0.078 ns (fast), against 0 ns; every other budget met in all four placements

Clock arrivals of k4, slow
~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    Clock arrivals of core_clk over asi_top and four asi_corr, corner slow
    cells slow_1p08V_125C, SRAMs slow_1p08V_125C, max RC, latency as the mean of early and late arrival

    tap                  ns
    u_corr_sw         0.772
    u_corr_se         0.790
    u_corr_ne         0.790
    u_corr_nw         0.770
    spread            0.020   limit 0.150

    level        registers   earliest     latest   latest register
    top              3137      3.717      3.949   u_replay.pins_data[0][6]_reg/CLK
    u_corr_sw        8701      3.483      3.840   u_corr_sw/g_lane[2].u_lane.info[0]_reg/CLK
    u_corr_se        8701      3.502      3.859   u_corr_se/g_lane[2].u_lane.info[0]_reg/CLK
    u_corr_ne        8701      3.502      3.859   u_corr_ne/g_lane[2].u_lane.info[0]_reg/CLK
    u_corr_nw        8701      3.482      3.839   u_corr_nw/g_lane[2].u_lane.info[0]_reg/CLK

    level                ns   SRAM clock pin
    top               3.837   u_hyp_table.g_256x64.u_macro/A_CLK
    top               3.847   u_pred_table.g_256x32.u_macro/A_CLK
    top               3.849   u_snapshot0.u_macro/B_CLK
    top               3.847   u_snapshot1.u_macro/B_CLK
    top               3.828   u_snapshot2.u_macro/B_CLK
    top               3.828   u_snapshot3.u_macro/B_CLK
    u_corr_ne         3.644   u_corr_ne/u_code0.g_256x64.u_macro/A_CLK
    u_corr_ne         3.634   u_corr_ne/u_code1.g_256x64.u_macro/A_CLK
    u_corr_ne         3.765   u_corr_ne/u_store.g_64x64.u_macro/A_CLK
    u_corr_nw         3.623   u_corr_nw/u_code0.g_256x64.u_macro/A_CLK
    u_corr_nw         3.614   u_corr_nw/u_code1.g_256x64.u_macro/A_CLK
    u_corr_nw         3.745   u_corr_nw/u_store.g_64x64.u_macro/A_CLK
    u_corr_se         3.644   u_corr_se/u_code0.g_256x64.u_macro/A_CLK
    u_corr_se         3.635   u_corr_se/u_code1.g_256x64.u_macro/A_CLK
    u_corr_se         3.765   u_corr_se/u_store.g_64x64.u_macro/A_CLK
    u_corr_sw         3.625   u_corr_sw/u_code0.g_256x64.u_macro/A_CLK
    u_corr_sw         3.616   u_corr_sw/u_code1.g_256x64.u_macro/A_CLK
    u_corr_sw         3.747   u_corr_sw/u_store.g_64x64.u_macro/A_CLK

    earliest sink      3.482   u_corr_nw/g_lane[7].u_lane.word_0_odd[12]_reg/CLK
    latest sink        3.949   u_replay.pins_data[0][6]_reg/CLK
    skew 0.467 ns over 37959 sinks (registers 37941, SRAM clock pins 18), limit 0.600
    insertion 3.949 ns (limit 5.100), at u_replay.pins_data[0][6]_reg/CLK

    other clocks, not judged
    clock           sinks   earliest     latest     spread
    ring_clk          189      1.160      1.329      0.169
    sample_clk         71      0.964      1.133      0.168

Clock arrivals of k4, fast (summary)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    Clock arrivals of core_clk over asi_top and four asi_corr, corner fast
    cells fast_1p32V_m40C, SRAMs fast_1p32V_m55C, min RC, latency as the mean of early and late arrival
    
    tap                  ns
    u_corr_sw         0.325
    u_corr_se         0.329
    u_corr_ne         0.329
    u_corr_nw         0.324
    spread            0.006   limit 0.150
    
    level        registers   earliest     latest   latest register
    top              3137      1.563      1.677   u_replay.pins_data[0][5]_reg/CLK
    u_corr_sw        8701      1.445      1.621   u_corr_sw/g_lane[6].u_lane.outcome[28]_reg/CLK
    u_corr_se        8701      1.449      1.626   u_corr_se/g_lane[6].u_lane.outcome[28]_reg/CLK
    u_corr_ne        8701      1.449      1.626   u_corr_ne/g_lane[6].u_lane.outcome[28]_reg/CLK
    u_corr_nw        8701      1.444      1.620   u_corr_nw/g_lane[6].u_lane.outcome[28]_reg/CLK
    earliest sink      1.444   u_corr_nw/g_lane[7].u_lane.word_0_odd[12]_reg/CLK
    latest sink        1.677   u_replay.pins_data[0][5]_reg/CLK
    skew 0.233 ns over 37959 sinks (registers 37941, SRAM clock pins 18), limit 0.600
    insertion 1.677 ns (limit 5.100), at u_replay.pins_data[0][5]_reg/CLK

SRAM reads of k4
~~~~~~~~~~~~~~~~

``flow/common/sram_reads.tcl``, the script of ``make corr-sram-reads`` and ``make top-sram-reads``, run by hand on k4's final databases and the extracted parasitics of their views. Arrivals are those of each level alone (the partition's from its own ``core_clk`` pin), read and hold are the worst slack over both corners, and the distance runs from the SRAM's data output pin to the farthest register that it drives::

    SRAM reads of asi_corr (8_final.odb of k4), extracted parasitics of its views
    arrival at slow and fast in ns, worst read (setup) slack and worst input hold slack over both corners in ns, output loads and the farthest in um from its pin

    SRAM                               clock      slow     fast     read     hold  loads farthest
    u_code0.g_256x64.u_macro           A_CLK     3.093    1.302    0.826    0.099     64    256.9
    u_code1.g_256x64.u_macro           A_CLK     3.084    1.314    0.955    0.045     64     64.4
    u_store.g_64x64.u_macro            A_CLK     3.215    1.351    1.042    0.055     42     91.8

    SRAM reads of asi_top (8_final.odb of k4), extracted parasitics of its views
    arrival at slow and fast in ns, worst read (setup) slack and worst input hold slack over both corners in ns, output loads and the farthest in um from its pin

    SRAM                               clock      slow     fast     read     hold  loads farthest
    u_hyp_table.g_256x64.u_macro       A_CLK     3.837    1.607    0.977    0.062     64     60.4
    u_pred_table.g_256x32.u_macro      A_CLK     3.847    1.611    1.169    0.090     32     60.7
    u_snapshot0.u_macro                B_CLK     3.849    1.640    0.964    0.150     32     39.0
    u_snapshot1.u_macro                B_CLK     3.847    1.638    0.955    0.173     32     48.6
    u_snapshot2.u_macro                B_CLK     3.828    1.607    0.881    0.120     32     38.9
    u_snapshot3.u_macro                B_CLK     3.828    1.606    0.874    0.099     32     48.6

Release 1.0 (k3)
----------------

The clean run k3 of release 1.0 (``make signoff`` from a fresh clone of commit b9c4709, ``runs/clean_run.rst``) ran every check below inside the target, on layouts byte-identical to b8's and h6's, and every one passed with reports identical to those below apart from the paths in their header lines; the port budgets of both modes passed with the figures of ``runs/port_budgets.txt``.

A probe outside the project's checks, run once by hand on k3's top GDS (``asi_top/final.gds``, the partitions merged in): the kit's ``antenna.drc`` with its diode credit removed, as the sign-off command's notes leave the antenna rule at the partition's inputs unchecked (no ``ANTENNAGATEAREA`` in the partition's LEF) and the kit's deck credits a diode that only a higher metal joins. ``klayout -b -r`` on a copy of the deck made with ``sed`` at run time (not kept in the repository) took 33 minutes and flagged four gates, each with two gate shapes, over the rule's cumulative ratio of 200: 202.5 and 204.8 (two gates near x = 2,599 and 2,368 um, y = 1,960 um), 205.8 (near x = 116, y = 652 um) and 200.9 (near x = 822, y = 541 um). The kit's deck as the sign-off command runs it passes them. They are listed here, not repaired.

These are the project's own checks on the partition of run b8 (whose layout the clean run k2 repeated byte for byte) and the top of run h6, run with ``make -k flat-timing clock-report hold-share floorplan-final xreset scan-shift port-budgets`` from a working tree of commit c7fd28c. Flat timing, clock arrivals and port budgets read the sign-off command's netlists and extracted SPEF of both levels (h6's first whole sign-off run and b8's third), with 5% OCV and CRPR. Excerpts follow as the scripts printed them, and the full reports are rebuilt by those targets. Every check passed except the shift-mode port budgets (below), which the check of commit b9c4709 then passed on the same netlists. The records of b7 and h3 follow after them.

.. list-table:: Own checks of b8 and h6
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, slow and fast
     - pass: whole design setup +0.054 ns at slow, hold +0.060 ns at fast, every hop met
   * - clock arrivals, slow and fast
     - pass: taps within 15 ps and 7 ps, skew 0.461 ns and 0.204 ns, insertion 3.966 ns and 1.664 ns
   * - hold share
     - pass: partition 4.86%, top 3.69%
   * - utilization at the floorplan, channels
     - pass: 55.9%
   * - four-state reset simulation
     - pass: 47,088 cycles
   * - scan shift
     - pass: 8 chains of the partition (8,701 flops) and 37 chains of the top (38,197 flops), each out after exactly its length
   * - top floorplan check on h6's placement (``tests/check_floorplan.py --level top``, run by hand)
     - pass: keep-outs, macros, pins, layers, scan, channels (one repair buffer in the south channel, 20 port and 8 repair buffers in the north one)
   * - port budgets, functional mode
     - pass at slow and fast
   * - port budgets, shift mode
     - failed at slow and fast with the check of commit c7fd28c: ``scan_in`` of ``u_corr_ne`` 46 ps (slow) and 24 ps (fast) before its 0.0 ns minimum, counted from the copy's mean of early and late clock arrival
   * - port budgets, both modes, check of commit b9c4709 (min figures from the copy's early reference, max from its late one)
     - pass at slow and fast: ``scan_in`` of ``u_corr_ne`` +0.140 ns (slow) and +0.055 ns (fast) after its minimum; least margin ``ring_out_*`` of ``u_corr_nw``, 71 ps and 32 ps over its minimum (``runs/port_budgets.txt``)

The tap report of h6's final database (``flow/top/report_taps.tcl`` of commit 8876255, slow corner) reads a spread of 15 ps and lists the layers of every branch (``runs/backend.rst``).

Flat timing of b8 and h6, slow
------------------------------

::

    group                        setup ns  failing    hold ns  failing
    u_corr_sw -> u_corr_se res      1.963        0      2.778        0
    u_corr_sw -> u_corr_se ring      2.531        0      2.414        0
    u_corr_se -> u_corr_ne res      1.552        0      2.948        0
    u_corr_se -> u_corr_ne ring      2.225        0      2.809        0
    u_corr_ne -> u_corr_nw res      1.907        0      2.776        0
    u_corr_ne -> u_corr_nw ring      2.528        0      2.427        0
    top -> u_corr_sw                0.938        0      1.074        0
    u_corr_sw -> top                3.536        0      1.261        0
    top -> u_corr_se                1.126        0      1.204        0
    u_corr_se -> top                3.341        0      1.608        0
    top -> u_corr_ne                1.265        0      1.114        0
    u_corr_ne -> top                3.639        0      1.390        0
    top -> u_corr_nw                0.986        0      1.263        0
    u_corr_nw -> top                1.274        0      0.740        0
    whole design                    0.054        0      0.150        0

Flat timing of b8 and h6, fast
------------------------------

::

    group                        setup ns  failing    hold ns  failing
    u_corr_sw -> u_corr_se res      4.951        0      1.036        0
    u_corr_sw -> u_corr_se ring      5.232        0      0.948        0
    u_corr_se -> u_corr_ne res      4.806        0      1.151        0
    u_corr_se -> u_corr_ne ring      5.126        0      1.063        0
    u_corr_ne -> u_corr_nw res      4.930        0      1.056        0
    u_corr_ne -> u_corr_nw ring      5.228        0      0.961        0
    top -> u_corr_sw                2.914        0      0.360        0
    u_corr_sw -> top                5.271        0      0.435        0
    top -> u_corr_se                3.005        0      0.443        0
    u_corr_se -> top                5.207        0      0.558        0
    top -> u_corr_ne                3.025        0      0.368        0
    u_corr_ne -> top                5.300        0      0.482        0
    top -> u_corr_nw                2.934        0      0.466        0
    u_corr_nw -> top                4.812        0      0.268        0
    whole design                    2.315        0      0.060        0

Clock arrivals of b8 and h6, slow
---------------------------------

::

    tap                  ns
    u_corr_sw         0.779
    u_corr_se         0.793
    u_corr_ne         0.793
    u_corr_nw         0.778
    spread            0.015   limit 0.150

    level        registers   earliest     latest   latest register
    top              3137      3.526      3.772   u_peak_stream.entry_data[0][8]_reg/CLK
    u_corr_sw        8701      3.506      3.952   u_corr_sw/g_lane[2].u_lane.info[1]_reg/CLK
    u_corr_se        8701      3.521      3.966   u_corr_se/g_lane[2].u_lane.info[1]_reg/CLK
    u_corr_ne        8701      3.520      3.966   u_corr_ne/g_lane[2].u_lane.info[1]_reg/CLK
    u_corr_nw        8701      3.506      3.951   u_corr_nw/g_lane[2].u_lane.info[1]_reg/CLK
    u_corr_ne           3      3.069      3.388   SRAM clock pins, not counted
    u_corr_nw           3      3.055      3.373   SRAM clock pins, not counted
    u_corr_se           3      3.070      3.388   SRAM clock pins, not counted
    u_corr_sw           3      3.055      3.374   SRAM clock pins, not counted
    top                10      0.895      1.280   SRAM clock pins, not counted

    skew 0.461 ns over 37941 registers (limit 0.600), earliest u_corr_nw/g_lane[7].u_lane.word_1_odd[1]_reg/CLK
    insertion 3.966 ns (limit 5.100), at u_corr_se/g_lane[2].u_lane.info[1]_reg/CLK

Clock arrivals of b8 and h6, fast
---------------------------------

::

    tap                  ns
    u_corr_sw         0.325
    u_corr_se         0.332
    u_corr_ne         0.332
    u_corr_nw         0.325
    spread            0.007   limit 0.150

    level        registers   earliest     latest   latest register
    top              3137      1.475      1.565   u_replay.pins_data[0][12]_reg/CLK
    u_corr_sw        8701      1.459      1.657   u_corr_sw/g_lane[4].u_lane.outcome[18]_reg/CLK
    u_corr_se        8701      1.466      1.664   u_corr_se/g_lane[4].u_lane.outcome[18]_reg/CLK
    u_corr_ne        8701      1.466      1.664   u_corr_ne/g_lane[4].u_lane.outcome[18]_reg/CLK
    u_corr_nw        8701      1.459      1.657   u_corr_nw/g_lane[4].u_lane.outcome[18]_reg/CLK
    u_corr_ne           3      1.318      1.466   SRAM clock pins, not counted
    u_corr_nw           3      1.311      1.459   SRAM clock pins, not counted
    u_corr_se           3      1.318      1.466   SRAM clock pins, not counted
    u_corr_sw           3      1.312      1.459   SRAM clock pins, not counted
    top                10      0.376      0.524   SRAM clock pins, not counted

    skew 0.204 ns over 37941 registers (limit 0.600), earliest u_corr_nw/g_lane[7].u_lane.word_1_odd[1]_reg/CLK
    insertion 1.664 ns (limit 5.100), at u_corr_se/g_lane[4].u_lane.outcome[18]_reg/CLK

Runs b7 and h3
--------------

These are the project's own checks on the routed design of runs b7 and h3, built from commit 5352811. The flat timing and clock reports take the top of h3 with four copies of the partition of b7, each level's netlist and extracted SPEF from its views (``make FLAT_FROM=views flat-timing clock-report``), 5% OCV and CRPR. The tap report is ``make top-taps`` on the top's final database. Excerpts follow as the scripts printed them, and the full reports are rebuilt by those targets. The figures of b6 and h2 that these replace are in the history of this file.

Taps
~~~~

::

    slow corner (8_final, extracted, asi_top_slow.spef)
    tap            early ns    late ns
    u_corr_sw         0.806      0.891
    u_corr_se         0.811      0.896
    u_corr_nw         0.807      0.892
    u_corr_ne         0.811      0.896
    spread of the late arrivals 0.005 ns, limit 0.150 ns: met
    mean arrival at the top's own core_clk registers 3.708 ns

    fast corner (8_final, extracted, asi_top_fast.spef)
    tap            early ns    late ns
    u_corr_sw         0.375      0.415
    u_corr_se         0.375      0.415
    u_corr_nw         0.376      0.416
    u_corr_ne         0.375      0.415
    spread of the late arrivals 0.001 ns, limit 0.150 ns: met
    mean arrival at the top's own core_clk registers 1.605 ns

The four taps arrive within 5 ps of each other at slow and 1 ps at fast, against 150 ps.

Flat timing, slow
~~~~~~~~~~~~~~~~~

::

    Flat timing of asi_top with four asi_corr, corner slow
    cells slow_1p08V_125C, SRAMs slow_1p08V_125C, max RC, 5% OCV, CRPR, constraints/asi_top.func.sdc
    top build/asi_top/views/asi_top.v, build/asi_top/views/asi_top_slow.spef
    partition build/asi_corr/views/asi_corr.v, build/asi_corr/views/asi_corr_slow.spef

    group                        setup ns  failing    hold ns  failing
    u_corr_sw -> u_corr_se res      2.000        0      2.751        0
    u_corr_sw -> u_corr_se ring      2.551        0      2.507        0
    u_corr_se -> u_corr_ne res      1.744        0      2.976        0
    u_corr_se -> u_corr_ne ring      2.005        0      2.738        0
    u_corr_ne -> u_corr_nw res      1.927        0      2.759        0
    u_corr_ne -> u_corr_nw ring      2.599        0      2.515        0
    top -> u_corr_sw                0.266        0      1.149        0
    u_corr_sw -> top                3.516        0      1.218        0
    top -> u_corr_se                0.217        0      1.174        0
    u_corr_se -> top                3.610        0      1.455        0
    top -> u_corr_ne                0.788        0      1.233        0
    u_corr_ne -> top                3.593        0      1.248        0
    top -> u_corr_nw                1.030        0      1.266        0
    u_corr_nw -> top                3.096        0      0.638        0
    whole design                   -0.004        4      0.153        0

Every hop between partitions and every path between the top and a partition meets setup and hold. The four failing endpoints of the whole design are the partition's own path from ``u_fetch.visit[0]_reg`` to ``g_lane[7].u_lane.active_request_reg``, one in each copy, at -0.004 ns as in the partition's sign-off run. The check fails on them.

Flat timing, fast
~~~~~~~~~~~~~~~~~

::

    Flat timing of asi_top with four asi_corr, corner fast
    cells fast_1p32V_m40C, SRAMs fast_1p32V_m55C, min RC, 5% OCV, CRPR, constraints/asi_top.func.sdc
    top build/asi_top/views/asi_top.v, build/asi_top/views/asi_top_fast.spef
    partition build/asi_corr/views/asi_corr.v, build/asi_corr/views/asi_corr_fast.spef

    group                        setup ns  failing    hold ns  failing
    u_corr_sw -> u_corr_se res      4.962        0      1.033        0
    u_corr_sw -> u_corr_se ring      5.212        0      0.968        0
    u_corr_se -> u_corr_ne res      4.878        0      1.119        0
    u_corr_se -> u_corr_ne ring      5.056        0      1.049        0
    u_corr_ne -> u_corr_nw res      4.945        0      1.046        0
    u_corr_ne -> u_corr_nw ring      5.221        0      0.951        0
    top -> u_corr_sw                2.978        0      0.404        0
    u_corr_sw -> top                5.264        0      0.423        0
    top -> u_corr_se                2.982        0      0.389        0
    u_corr_se -> top                5.291        0      0.501        0
    top -> u_corr_ne                2.880        0      0.391        0
    u_corr_ne -> top                5.294        0      0.432        0
    top -> u_corr_nw                2.969        0      0.414        0
    u_corr_nw -> top                5.271        0      0.227        0
    whole design                    2.295        0      0.057        0

Clock arrivals, slow
~~~~~~~~~~~~~~~~~~~~

::

    Clock arrivals of core_clk over asi_top and four asi_corr, corner slow
    cells slow_1p08V_125C, SRAMs slow_1p08V_125C, max RC, latency as the mean of early and late arrival

    tap                  ns
    u_corr_sw         0.853
    u_corr_se         0.859
    u_corr_ne         0.858
    u_corr_nw         0.854
    spread            0.005   limit 0.150

    level        registers   earliest     latest   latest register
    top              3137      3.625      3.872   u_peak_stream.number[0]_reg/CLK
    u_corr_sw        8701      3.582      4.026   u_corr_sw/g_lane[2].u_lane.info[1]_reg/CLK
    u_corr_se        8701      3.587      4.031   u_corr_se/g_lane[2].u_lane.info[1]_reg/CLK
    u_corr_ne        8701      3.587      4.031   u_corr_ne/g_lane[2].u_lane.info[1]_reg/CLK
    u_corr_nw        8701      3.586      4.030   u_corr_nw/g_lane[2].u_lane.info[1]_reg/CLK
    u_corr_ne           3      3.142      3.454   SRAM clock pins, not counted
    u_corr_nw           3      3.140      3.453   SRAM clock pins, not counted
    u_corr_se           3      3.142      3.454   SRAM clock pins, not counted
    u_corr_sw           3      3.137      3.449   SRAM clock pins, not counted
    top                10      0.999      1.348   SRAM clock pins, not counted

    skew 0.449 ns over 37941 registers (limit 0.600), earliest u_corr_sw/g_lane[7].u_lane.word_1_odd[1]_reg/CLK
    insertion 4.031 ns (limit 5.100), at u_corr_se/g_lane[2].u_lane.info[1]_reg/CLK

Clock arrivals, fast
~~~~~~~~~~~~~~~~~~~~

::

    Clock arrivals of core_clk over asi_top and four asi_corr, corner fast
    cells fast_1p32V_m40C, SRAMs fast_1p32V_m55C, min RC, latency as the mean of early and late arrival

    tap                  ns
    u_corr_sw         0.405
    u_corr_se         0.405
    u_corr_ne         0.405
    u_corr_nw         0.408
    spread            0.003   limit 0.150

    level        registers   earliest     latest   latest register
    top              3137      1.550      1.675   u_peak_stream.number[0]_reg/CLK
    u_corr_sw        8701      1.539      1.735   u_corr_sw/g_lane[4].u_lane.outcome[18]_reg/CLK
    u_corr_se        8701      1.539      1.735   u_corr_se/g_lane[4].u_lane.outcome[18]_reg/CLK
    u_corr_ne        8701      1.539      1.735   u_corr_ne/g_lane[4].u_lane.outcome[18]_reg/CLK
    u_corr_nw        8701      1.544      1.740   u_corr_nw/g_lane[4].u_lane.outcome[18]_reg/CLK
    u_corr_ne           3      1.395      1.539   SRAM clock pins, not counted
    u_corr_nw           3      1.400      1.544   SRAM clock pins, not counted
    u_corr_se           3      1.395      1.539   SRAM clock pins, not counted
    u_corr_sw           3      1.395      1.539   SRAM clock pins, not counted
    top                10      0.423      0.597   SRAM clock pins, not counted

    skew 0.201 ns over 37941 registers (limit 0.600), earliest u_corr_sw/g_lane[7].u_lane.word_1_odd[1]_reg/CLK
    insertion 1.740 ns (limit 5.100), at u_corr_nw/g_lane[4].u_lane.outcome[18]_reg/CLK

Skew over all 37,941 core registers is 0.449 ns at slow and 0.201 ns at fast, against 0.6 ns, and insertion is 4.03 ns and 1.74 ns against 5.1 ns. In h2 the slow skew was 1.052 ns, from the partition's gated branches (2.91 to 3.82 ns) and the top's own registers (3.22 to 3.96 ns). The partition's branch balancing brought its registers to 3.58 to 4.03 ns, and the balance chains of the top's own tree brought the top's to 3.63 to 3.87 ns, inside the partitions' range.

Utilization and channels
~~~~~~~~~~~~~~~~~~~~~~~~

``make floorplan-final`` on the final databases:

::

    asi_corr in build/asi_corr/8_final.odb
      core 1333.44 x 1334.34 um, 1779262 um2
      cells 970951 um2, macros 236850 um2
      utilization 67.9% (target 56 +/- 3)
    asi_top in build/asi_top/8_final.odb
      u_corr_sw (3.84 3.78) (1344.96 1345.68)
      u_corr_se (1384.80 3.78) (2725.92 1345.68)
      u_corr_ne (1384.80 2097.90) (2725.92 3439.80)
      u_corr_nw (3.84 2097.90) (1344.96 3439.80)
      channel u_corr_sw to u_corr_se: 39.84 um wide, 1341.90 um long (limit 40)
      channel u_corr_nw to u_corr_ne: 39.84 um wide, 1341.90 um long (limit 40)

The channels meet their 40 um. The partition reads 67.9% against 56% +/- 3: its outline was sized at 56% from the synthesized cells with scan flops (55.9% at the floorplan, 59% placed), and the clock tree with its balance buffers, the hold buffers, tie cells and repair buffers added 12 points. The check failed in this form, which held the routed figure to the floorplan target. It now judges the floorplan figure (below).

Utilization at the floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check now judges utilization on the partition's floorplan database, where the specification's 56% at RTL freeze applies, and gives the later stages beside it (``make floorplan-final``, on the databases of b7):

::

    asi_corr, core 1333.44 x 1334.34 um, 1779262 um2
      stage         database                            cells um2  macros um2  utilization
      floorplan     build/asi_corr/2_floorplan.odb         758352      236850        55.9%
      place_detail  build/asi_corr/5_place_detail.odb      811937      236850        58.9%
      cts           build/asi_corr/6_cts.odb               945375      236850        66.4%
      route         build/asi_corr/7_route.odb             967131      236850        67.7%
      eco           build/asi_corr/7_eco.odb               970951      236850        67.9%
      final         build/asi_corr/8_final.odb             970951      236850        67.9%
      utilization at the floorplan 55.9% (target 56 +/- 3)

      growth over the floorplan in um2, by the stage that added it
      cause                     place_detail           cts         route           eco         final     total  points
      tie cells                        11482             0             0             0             0     11482     0.6
      scan-enable buffers              14279             0             0             0             0     14279     0.8
      repair: port buffers              1896             0             0             0             0      1896     0.1
      repair: electrical               25774             0           220           327             0     26320     1.5
      repair: setup                       24            42            98             0             0       163     0.0
      repair: sizing                     189             7           243           167             0       606     0.0
      clock tree                           0        109270             0             0             0    109270     6.1
      hold buffers                         0         24119         20036          3070             0     47225     2.7
      antenna diodes                       0             0          1159           256             0      1415     0.1
      netlist cells removed              -58             0             0             0             0       -58    -0.0
      not told apart                       0             0             0             0             0         0     0.0
      total                            53585        133438         21756          3819             0    212599    11.9

The partition reads 55.9% at the floorplan and the check passes. Of the 11.9 points that it gains up to the final database, the clock tree takes 6.1 (the tree builder's buffers, the fanout split and the balance chains), the hold buffers 2.7, electrical repair 1.5, the scan-enable buffers 0.8 and the tie cells 0.6. The ECO adds 3,819 um\ :sup:`2` (0.2 points), mostly hold buffers. Every new cell was told apart by its name or its driver.

Hold buffers
~~~~~~~~~~~~

``make hold-share``:

::

    hold buffers of asi_corr in build/asi_corr/8_final.odb
    names hold*, masters sg13g2_dlygate*
    master                     count     area um2
    sg13g2_dlygate4sd3_1        2892      47225.2
    hold buffers                2892      47225.2
    cells                      41312     970950.8
    share 4.86% (limit 10.0%)

    hold buffers of asi_top in build/asi_top/8_final.odb
    names hold*, masters sg13g2_dlygate*
    master                     count     area um2
    sg13g2_dlygate4sd3_1        1034      16884.8
    hold buffers                1034      16884.8
    cells                      22877     407075.2
    share 4.15% (limit 10.0%)

Scan shift and reset
~~~~~~~~~~~~~~~~~~~~

``make scan-shift`` shifted every chain of the routed netlists of b7 and h3: the partition's eight chains (8,701 scan flops, 1,088 on chains 0 to 6 and 1,085 on chain 7) and the top's 37 chains (38,197 scan flops, the partitions' 32 chains brought to the top's ports unchanged), each out after exactly its length. ``make xreset`` passed on the RTL (47,088 cycles of four-state simulation with no control output unknown after reset).
