Own checks on the routed design
===============================

These are the project's own checks on the routed design. The flat timing and clock reports of the routed design: the top of run h2 with four copies of the partition of run b6, each level's netlist and extracted SPEF from its views (``make FLAT_FROM=views flat-timing clock-report``), 5% OCV and CRPR. The tap report is ``make top-taps`` on the top's final database. Excerpts follow as the scripts printed them; the full reports are rebuilt by those targets.

Taps
----

::

    slow corner (8_final, extracted, asi_top_slow.spef)
    tap            early ns    late ns
    u_corr_sw         0.820      0.907
    u_corr_se         0.825      0.912
    u_corr_nw         0.821      0.907
    u_corr_ne         0.825      0.912
    spread of the late arrivals 0.005 ns, limit 0.150 ns: met
    mean arrival at the top's own core_clk registers 3.519 ns

    fast corner (8_final, extracted, asi_top_fast.spef)
    tap            early ns    late ns
    u_corr_sw         0.385      0.425
    u_corr_se         0.385      0.426
    u_corr_nw         0.385      0.425
    u_corr_ne         0.385      0.426
    spread of the late arrivals 0.001 ns, limit 0.150 ns: met
    mean arrival at the top's own core_clk registers 1.526 ns

The four taps arrive within 5 ps of each other at slow and 1 ps at fast, against 150 ps.

Flat timing, slow
-----------------

::

    Flat timing of asi_top with four asi_corr, corner slow
    cells slow_1p08V_125C, SRAMs slow_1p08V_125C, max RC, 5% OCV, CRPR, constraints/asi_top.func.sdc
    top build/asi_top/views/asi_top.v, build/asi_top/views/asi_top_slow.spef
    partition build/asi_corr/views/asi_corr.v, build/asi_corr/views/asi_corr_slow.spef

    group                        setup ns  failing    hold ns  failing
    u_corr_sw -> u_corr_se res      2.482        0      2.423        0
    u_corr_sw -> u_corr_se ring      2.663        0      2.297        0
    u_corr_se -> u_corr_ne res      2.172        0      2.713        0
    u_corr_se -> u_corr_ne ring      2.093        0      2.633        0
    u_corr_ne -> u_corr_nw res      2.451        0      2.449        0
    u_corr_ne -> u_corr_nw ring      2.695        0      2.329        0
    top -> u_corr_sw                0.739        0      0.967        0
    u_corr_sw -> top                3.048        0      1.235        0
    top -> u_corr_se                0.646        0      1.004        0
    u_corr_se -> top                3.337        0      1.422        0
    top -> u_corr_ne                0.975        0      0.923        0
    u_corr_ne -> top                3.074        0      1.302        0
    top -> u_corr_nw                0.903        0      1.205        0
    u_corr_nw -> top                3.167        0      0.651        0
    whole design                   -0.029        4      0.166        0

Every hop between partitions and every path between the top and a partition meets setup and hold. The four failing endpoints of the whole design are the partition's own path from ``u_fetch.visit[0]_reg`` to ``g_lane[7].u_lane.active_request_reg``, one in each copy, at -0.029 ns as in the partition's sign-off run.

Flat timing, fast
-----------------

::

    Flat timing of asi_top with four asi_corr, corner fast
    cells fast_1p32V_m40C, SRAMs fast_1p32V_m55C, min RC, 5% OCV, CRPR, constraints/asi_top.func.sdc
    top build/asi_top/views/asi_top.v, build/asi_top/views/asi_top_fast.spef
    partition build/asi_corr/views/asi_corr.v, build/asi_corr/views/asi_corr_fast.spef

    group                        setup ns  failing    hold ns  failing
    u_corr_sw -> u_corr_se res      5.191        0      0.864        0
    u_corr_sw -> u_corr_se ring      5.278        0      0.887        0
    u_corr_se -> u_corr_ne res      5.092        0      0.960        0
    u_corr_se -> u_corr_ne ring      5.094        0      0.998        0
    u_corr_ne -> u_corr_nw res      5.183        0      0.870        0
    u_corr_ne -> u_corr_nw ring      5.290        0      0.889        0
    top -> u_corr_sw                2.826        0      0.287        0
    u_corr_sw -> top                5.111        0      0.416        0
    top -> u_corr_se                2.965        0      0.305        0
    u_corr_se -> top                5.211        0      0.478        0
    top -> u_corr_ne                2.927        0      0.270        0
    u_corr_ne -> top                5.112        0      0.442        0
    top -> u_corr_nw                2.883        0      0.361        0
    u_corr_nw -> top                5.208        0      0.239        0
    whole design                    2.350        0      0.042        0

Clock arrivals, slow
--------------------

::

    Clock arrivals of core_clk over asi_top and four asi_corr, corner slow
    cells slow_1p08V_125C, SRAMs slow_1p08V_125C, max RC, latency as the mean of early and late arrival

    tap                  ns
    u_corr_sw         0.869
    u_corr_se         0.874
    u_corr_ne         0.874
    u_corr_nw         0.869
    spread            0.005   limit 0.150

    level        registers   earliest     latest   latest register
    top              3137      3.223      3.961   u_peak_stream.entry_data[0][5]_reg/CLK
    u_corr_sw        8701      2.909      3.823   u_corr_sw/g_lane[0].u_lane.word_0_odd[22]_reg/CLK
    u_corr_se        8701      2.914      3.828   u_corr_se/g_lane[0].u_lane.word_0_odd[22]_reg/CLK
    u_corr_ne        8701      2.916      3.831   u_corr_ne/g_lane[0].u_lane.word_0_odd[22]_reg/CLK
    u_corr_nw        8701      2.912      3.827   u_corr_nw/g_lane[0].u_lane.word_0_odd[22]_reg/CLK
    u_corr_ne           3      3.305      3.550   SRAM clock pins, not counted
    u_corr_nw           3      3.300      3.546   SRAM clock pins, not counted
    u_corr_se           3      3.302      3.548   SRAM clock pins, not counted
    u_corr_sw           3      3.297      3.543   SRAM clock pins, not counted
    top                10      0.857      2.400   SRAM clock pins, not counted

    skew 1.052 ns over 37941 registers (limit 0.600), earliest u_corr_sw/g_lane[3].u_lane.word_0_even[17]_reg/CLK
    insertion 3.961 ns (limit 5.100), at u_peak_stream.entry_data[0][5]_reg/CLK


Clock arrivals, fast
--------------------

::

    Clock arrivals of core_clk over asi_top and four asi_corr, corner fast
    cells fast_1p32V_m40C, SRAMs fast_1p32V_m55C, min RC, latency as the mean of early and late arrival

    tap                  ns
    u_corr_sw         0.415
    u_corr_se         0.416
    u_corr_ne         0.418
    u_corr_nw         0.418
    spread            0.003   limit 0.150

    level        registers   earliest     latest   latest register
    top              3137      1.411      1.715   u_peak_stream.entry_data[0][5]_reg/CLK
    u_corr_sw        8701      1.269      1.673   u_corr_sw/g_lane[0].u_lane.word_0_odd[22]_reg/CLK
    u_corr_se        8701      1.270      1.673   u_corr_se/g_lane[0].u_lane.word_0_odd[22]_reg/CLK
    u_corr_ne        8701      1.274      1.677   u_corr_ne/g_lane[0].u_lane.word_0_odd[22]_reg/CLK
    u_corr_nw        8701      1.274      1.677   u_corr_nw/g_lane[0].u_lane.word_0_odd[22]_reg/CLK
    u_corr_ne           3      1.469      1.581   SRAM clock pins, not counted
    u_corr_nw           3      1.469      1.581   SRAM clock pins, not counted
    u_corr_se           3      1.465      1.577   SRAM clock pins, not counted
    u_corr_sw           3      1.465      1.576   SRAM clock pins, not counted
    top                10      0.362      1.059   SRAM clock pins, not counted

    skew 0.446 ns over 37941 registers (limit 0.600), earliest u_corr_sw/g_lane[4].u_lane.word_1_even[26]_reg/CLK
    insertion 1.715 ns (limit 5.100), at u_peak_stream.entry_data[0][5]_reg/CLK


Insertion is 3.96 ns at slow and 1.72 ns at fast against 5.1 ns. Skew over all 37,941 core registers is 0.446 ns at fast but 1.052 ns at slow, against 0.6 ns. The spread lies inside the partition: its registers arrive between 2.91 and 3.82 ns, and the latest are those behind the lanes' word clock gates. The partition's tree also carries seven ``sg13g2_buf_16`` delay buffers at its root (0.8 ns), which the tree builder added to balance the gated branches. Balancing the gated branches inside the partition is open.

Utilization and channels
------------------------

``make floorplan-final`` on the final databases:

::

    asi_corr in build/asi_corr/8_final.odb
      core 1333.44 x 1334.34 um, 1779262 um2
      cells 957838 um2, macros 236850 um2
      utilization 67.1% (target 56 +/- 3)
    asi_top in build/asi_top/8_final.odb
      u_corr_sw (3.84 3.78) (1344.96 1345.68)
      u_corr_se (1384.80 3.78) (2725.92 1345.68)
      u_corr_ne (1384.80 2097.90) (2725.92 3439.80)
      u_corr_nw (3.84 2097.90) (1344.96 3439.80)
      channel u_corr_sw to u_corr_se: 39.84 um wide, 1341.90 um long (limit 40)
      channel u_corr_nw to u_corr_ne: 39.84 um wide, 1341.90 um long (limit 40)

The channels meet their 40 um. The partition reads 67.1% against 56% +/- 3: its outline was sized at 56% from the synthesized cells with scan flops (55.9% at the floorplan, 58.9% placed), and the clock tree, hold buffers, tie cells and repair buffers added 11 points. This check is failed.

Hold buffers
------------

``make hold-share``:

::

    hold buffers of asi_corr in build/asi_corr/8_final.odb
    names hold*, masters sg13g2_dlygate*
    master                     count     area um2
    sg13g2_dlygate4sd3_1        2657      43387.7
    hold buffers                2657      43387.7
    cells                      39948     957838.1
    share 4.53% (limit 10.0%)

    hold buffers of asi_top in build/asi_top/8_final.odb
    names hold*, masters sg13g2_dlygate*
    master                     count     area um2
    sg13g2_dlygate4sd3_1        1141      18632.1
    hold buffers                1141      18632.1
    cells                      22630     406917.3
    share 4.58% (limit 10.0%)

Scan shift and reset
--------------------

``make scan-shift`` shifted every chain of the routed netlists: the partition's eight chains (8,701 scan flops, 1,088 on chains 0 to 6 and 1,085 on chain 7) and the top's 37 chains (38,197 scan flops, the partitions' 32 chains brought to the top's ports unchanged), each out after exactly its length. ``make xreset`` passed on the RTL (47,088 cycles of four-state simulation with no control output unknown after reset). The scan shift ran on the final databases of b6 and h2.
