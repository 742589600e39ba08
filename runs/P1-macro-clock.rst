P1: first clock tree, macros on the nearest leaf
===============================================

The first ``cts`` run built the tree from ``clk`` with the macros' clock pins
taken off the net, and then hung each macro on the output net of the tree
buffer nearest its pin. The nearest buffer was often below a clock gate, and
each macro clock pin (25 fF) slowed the leaf it joined, so the macros came
last in the tree and the registers that drive their inputs came early.
Hold repair at FF then stopped on its buffer limit::

    [INFO RSZ-0046] Found 3409 endpoints with hold violations.
        final |       0 |    4841 |            0 |    +4.3% | -18.175 | -4737.942 | u_rx_bank.u_rmw.data_q[18]$_DFF_P_/D
    [ERROR RSZ-0060] Max buffer count reached.

Two changes followed, both in ``flow/vnm_partition/cts.tcl``:

* Only buffers that reach ``clk`` through buffers alone (not through a clock
  gate) are taken as leaves for the macros, and each macro gets a
  ``BUFx12_ASAP7_75t_L`` of its own, fed from the net that feeds the nearest
  leaf. Hanging the macros directly on that parent net was tried first and
  made the branch slower for every register below it (spread 257 to 486 ps
  at SS), so it was dropped.
* Hold repair may add buffers up to 50% of the cells.

.. list-table:: Clock tree before repair, placement parasitics
   :header-rows: 1

   * - item
     - P1
     - after the change
   * - macro clock arrival, SS (ps)
     - up to 373
     - 313 to 350
   * - register clock arrival, SS (ps)
     - 257 to 335
     - 278 to 335
   * - worst hold before repair, SS / FF (ps)
     - -51.9 / -43.0
     - -51.9 / -46.9
   * - hold repair
     - stopped, -18.2 ps left
     - met, 5,902 buffers

The worst hold path before repair is an input port into a register on a
heavily loaded leaf (``clkbuf_leaf_72_clk_regs``, 60 ps at FF), about 45 ps
later than the reference register that ``at_mean_arrival`` picks. Two more
tree variants were measured and not kept: LVT clock gates in place of the
RVT ``ICGx1`` (spread unchanged within 3 ps) and sink clusters of 10 within
20 um (spread 270 to 332 ps, worst hold -65.6 ps).
