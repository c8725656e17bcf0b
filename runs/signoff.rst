Sign-off runs
=============

Both levels were run whole through ``signoff run signoff/NAME.toml --record`` on the final databases and GDS of runs b6 and h2, built from commit 0672398. ``runs/signoff.csv`` is the command's own record of each run's figures.

Partition (b6)
--------------

The second whole run of the partition gave:

::

    SIGNOFF FAIL asi_corr (not signed off): 25 passed; failed: record; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, goals, faults

Check record failed only because ``signoff/pending`` still held a row for it, which has since been removed, so the verdict stands at open. Lock, design, size, structure, crossings, antenna, grid, placement, LVS, power, parasitics, corners, routing, bench, equivalence, exceptions, constrained, SDC, IR drop, coverage, gate simulation, macros, RTL, DRC and mutants passed. The open items:

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Figure
   * - slack
     - setup, functional mode, slow
     - -0.029 ns on one of 17,708 endpoints, ``u_fetch.visit[0]_reg`` to ``g_lane[7].u_lane.active_request_reg``
   * - clocks
     - clock slew at typical, both modes
     - 277 ps against 150 ps on 9 of 8,701 register clock pins, worst ``code_0_data[52]_reg``
   * - electrical
     - fanout, every corner and mode
     - 16 against 8 on 41 pins, the root buffers of the lanes' gated clock trees
   * - electrical
     - slew
     - ``u_code0`` ``A_WEN`` 0.659 ns against 0.595 ns at slow; ``u_store`` ``A_DIN[63]`` 0.531 ns against 0.476 ns at typical and 0.479 ns against 0.380 ns at fast
   * - electrical
     - capacitance
     - ``u_code1`` ``A_DOUT[1]`` 77 fF against 64 fF at slow

Figures of the run: 39,948 cells placed, utilization 67.1%, power 48.4 mW in the workload, static IR drop 0.068% (0.82 mV), hold +0.030 ns at fast, clock skew 0.915 ns and clock latency 2.82 ns as the command measures them over the partition's own registers, coverage 100% of lines and 98.3% of branches, mutants 96.7% and 95.0% caught, no DRC violation.

The first whole run, before the bench change and the list of unread inputs, failed gate simulation from random starts (``peak_tvalid high during core reset (at 9000)`` in all 16 runs from seed 1) and the unread-input item of structure. The bench now judges outputs during a reset from its second clock edge, since the command fills every register at random and the reset acts only at an edge, and a run of gate simulation alone then passed 16 of 16. The unread inputs (bits 47:40 and 62:58 of ``hyp_data`` and ``test_mode``) are listed under ``[[allow]]`` with their reasons.
