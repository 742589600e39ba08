T35: third routed repair, a probe
=================================

T35 takes T34's final route through one more round of the routed repair
and the eco route, in a scratch build folder, to learn whether further
rounds converge. The round was the ``eco2_repair`` of commit ce653fa with
one change that is not in the repository: ``repair_timing`` was allowed to
buffer, and each buffer it added was given a ``BUFx12f``'s drive, as the
slew buffers are. The repair ran from 17:59 to 18:13 on four threads, the
eco route for 1 hour 8 minutes on eight, and the final stage after it.

Result
------

::

    flow: eco2_routed slow: worst setup -125.4 ps, worst hold 21.9 ps
    flow: 6 of 797 hold buffers on setup paths within 150 ps taken off
    flow: 15 new slew buffers given a BUFx12f's drive
    flow: 1 setup buffers given a BUFx12f's drive
    flow: 46 pads at 34 hold endpoints, 0 declined for setup
    flow: eco2_repaired slow: worst setup 9.6 ps, worst hold 21.9 ps
    flow: 84 cells changed, 201 nets to route again

The final stage read -133.02 ps of setup at SS (TNS -801.62 ps), +23.19 ps
of hold at SS, 287 slew and no capacitance misses. A scratch session on
the final database and SPEF counted 32 failing endpoints at SS. The worst
path is T34's, from ``local_reset_n_control`` into ``rx_way0_error[10]``,
now 7.6 ps worse, and the others are T34's too: the way-1 error logs from
``rx_result_valid[6]`` (-65.7 ps) and the engine's victim data from
``way1_done`` (-30.5 ps).

.. list-table:: T34 and T35, final stage at SS
   :header-rows: 1

   * - figure
     - T34
     - T35
   * - repair estimate (ps)
     - -9.7
     - +9.6
   * - worst setup (ps)
     - -125.4
     - -133.0
   * - TNS (ns)
     - -0.82
     - -0.80
   * - failing endpoints (scratch session)
     - 38
     - 32
   * - slew misses
     - 308
     - 287

Conclusion
----------

Another round does not converge. The repair mends its worst paths on the
estimate, and the route, which runs every net again, gives them back.
The misses that remain are set by placement, so the next change belongs
there (see T34). The scratch change was not kept, and T35 had no sign-off
run.
