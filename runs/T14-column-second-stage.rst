T14: the second stage in the column (scratch run)
=================================================

T14 tried two fixes for T13's update-response misses, in a scratch build
beside the checkout, on T13's RTL and partition views:

- after global placement, the 1,056 second-stage flops of the update
  responses were moved into the center column (x 542.9 to 662.9 um),
  beside the update engine;
- hold repair kept 50 ps of setup slack beyond each buffer that it
  inserted (``-setup_margin 50``), at the clock tree and at global route.

Neither is kept. Figures after each stage::

    stage place: wns max -2.62, standard cells 63808, 11721.1 um2, utilization 68.79%
    flow: cts_built slow: worst setup -145.9 ps, worst hold -115.8 ps
    [INFO RSZ-0046] Found 9132 endpoints with hold violations.
    flow: slow: worst setup -63.1 ps, setup TNS -307.9 ps, worst hold -29.3 ps, hold TNS -52.6 ps
    flow: fast: worst setup 128.6 ps, setup TNS 0.0 ps, worst hold -12.3 ps, hold TNS -45.9 ps
    flow: standard cells 80148, 13190.7 um2
    flow: utilization 69.47%

.. list-table:: T13 against T14 after the clock tree
   :header-rows: 1

   * - figure
     - T13
     - T14
   * - placed cell area (um2)
     - 10,675.9
     - 11,721.1
   * - worst setup, TNS at SS (ps)
     - -75.2, -461.5
     - -63.1, -307.9
   * - worst hold at SS, FF (ps)
     - +11.9, -1.4
     - -29.3, -12.3
   * - hold instances in the database
     - 10,581
     - 12,254

The worst path is still an update response into the engine's merge, and
it still carries hold buffers, one an HB2xp67 driving 25.4 fF in 222 ps::

    rx_upd_rsp_data[5]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
    hold21491/Y (HB2xp67_ASAP7_75t_L)     9.5 fF  178.6  120.5
    hold21492/Y (HB2xp67_ASAP7_75t_L)    25.4 fF  475.5  222.2
    _56131_/Y (AND5x1_ASAP7_75t_L)       21.7 fF  286.6  201.9
    -63.1 slack (VIOLATED)

The setup margin did not keep hold buffers off the paths that need their
setup slack, and left more hold misses. With the move the placed cell
area grew by 1,045 um2, and global routing, which took 7 minutes on T13,
had not removed its overflow after 13 extra iterations and 32 minutes.
The run was stopped there.
