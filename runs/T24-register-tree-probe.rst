T24: register tree probe
========================

T24 tried a different top clock structure on T23's placed database (commit
519154b), in a scratch build folder with a modified copy of the clock stage.
It was stopped after the first hold repair, and nothing of it was committed.

Idea
----

On T23's tree the top registers reach their clock about 760 ps after the
root at SS, and only the root buffer is common to two registers on
different taps. The 5% derate on the rest costs about 70 ps on every path
between two taps. The worst path after the tree shows it::

    launch  rx_upd_rsp_valid[1]  tap south_west_4, 13 delay stages   788.3 ps
    capture way0_data[31]        tap north_west_1, 27 delay stages   717.5 ps (909 ps later)
    clock reconvergence pessimism                                       5.9 ps

The probe kept the partitions on a trunk of their own along the north band
and fed every top register from one register root, so that a delay ahead of
that root would be shared. Below it a binary tree spread the clock over each
band: branches at the middle of each half, each quarter and each eighth,
down to 16 taps per band 75 um apart, with repeaters every 120 um at most.
Every band tap was the same 8 stages from the register root.

Result
------

The tree alone was already too slow for a shared delay. Its latest group came
60.9 ps after the latest partition, so no stage went ahead of the register
root, and the balancing put in as many stages as on T23's trunk::

    flow: 35 taps, 78 buffers in the register tree
    flow: 0 delay stages ahead of the register root, its latest group -60.9 ps short before, -60.9 after
    flow: 701 delay stages balance 262 gate and tap groups to 772.4 ps at SS
    flow: 172 delay stages balance the register groups to 735.3 ps at SS, 87 the partitions

.. list-table:: T23 and the T24 probe after the clock build, before repair
   :header-rows: 1

   * - figure
     - T23
     - T24 probe
   * - worst setup at SS (ps)
     - -73.5
     - -93.4
   * - worst hold at SS, FF (ps)
     - -104.4, -68.2
     - -113.3, -72.9
   * - endpoints that the first hold repair found
     - 6,039
     - 9,980
   * - delay stages: register groups, gate groups, partitions
     - 417, 701, 65
     - 172, 701, 87

Diagnosis
---------

Most of the unshared clock path is not in the trunk. The stages that bring
each clock gate's registers level with the latest gate (701 in both runs)
sit below the gates, so they are the registers' own on both ends of a path.
The latest partition, on the far end of the band with the view's 248 ps on
top of its pin, sets the target that everything else is delayed to. A tree
that reaches every register in the strip takes as long as the trunk did, so
a shared delay ahead of it has nothing to take.

The structure stays as it is. The worst paths were taken up from the other
end instead: the hold buffers on them had far more hold slack than delay
(see T23).
