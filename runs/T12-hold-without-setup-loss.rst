T12: hold repair that may not slow setup paths
==============================================

T12 is T11's clock stage run again on the same placement, with one change:
hold repair without ``-allow_setup_violations``. It ran as a scratch run
beside the checkout, from the scripts of commit f342560 with that flag taken
out, and took 2 hours on 4 threads, most of it in hold repair. Its result
became the committed setting of the clock and global-route stages.

Everything up to hold repair matched T11: the same delay stages, the same
stitching, 7,693 hold endpoints below the 10 ps margin. Hold repair then
stopped with this report::

    [INFO RSZ-0046] Found 7693 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 42 hold buffers.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    flow: slow: worst setup -116.9 ps, setup TNS -1331.3 ps, worst hold -12.0 ps, hold TNS -12.0 ps
    flow: fast: worst setup 174.1 ps, setup TNS 0.0 ps, worst hold -11.7 ps, hold TNS -26.7 ps
    flow: clock slow: 10400 registers, mean 764.6, min 737.4, max 788.6; 607 port registers, min 755.9, max 777.0, worst off the mean 12.4
    flow: standard cells 71971, 11562.6 um2

.. list-table:: T11 against T12, after the clock stage
   :header-rows: 1

   * - figure
     - T11
     - T12
   * - hold buffers (T11 from its log, T12 counted in its database)
     - 9,878
     - 9,895 (9,569 HB2xp67, 326 BUFx2)
   * - worst setup, TNS at SS (ps)
     - -520.0, -507,214
     - -116.9, -1,331
   * - worst hold at SS, FF (ps)
     - +14.0, +8.1
     - -12.0, -11.7
   * - standard cells
     - 71,954
     - 71,971

The log's count of 42 is not the number of buffers that hold repair
left in the database. A count of the instances that it names ``hold*`` in
T12's database, made in the next run (T13), gives 9,895, about as many as
T11's. Held back from slowing setup paths, hold repair placed them
differently rather than fewer of them, and left a few real misses at about
-12 ps. The setup misses that
remain are DR-20's paths, the update responses from the far partitions to
the update engine::

    -116.9 Startpoint: rx_upd_rsp_data[63]$_DFF_P_ | Endpoint: u_control.u_update_engine.way0_data[6]$_DFFE_PP_
    -100.4 Startpoint: rx_upd_rsp_data[90]$_DFF_P_ | Endpoint: u_control.u_update_engine.way0_data[33]$_DFFE_PP_
    -98.5 Startpoint: rx_upd_rsp_valid[0]$_SDFF_PN0_ | Endpoint: u_control.u_update_engine.way0_data[22]$_DFFE_PP_

Not run on T12: global routing and everything after it. Next, those paths
need their repeaters at the column's edge or a second register stage
(review finding DR-20), and global routing then judges the tree.
