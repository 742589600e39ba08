T8: scan_out[16] on a net of its own
====================================

The four-state run after reset, extended to read the cleared tables with one
lookup a port, failed on the placed netlist of T7::

    lookup tx0 data vni 000000 header f7ff9aa7000000ff ... FAIL

The synthesized netlist passed the same run. In ``synth.v`` one tie cell
drives both the buffer in front of ``scan_out[16]`` (tied low in the RTL) and
the 64 header bits that are always 0. The floorplan's ``remove_buffers`` took
that buffer out, which left the 65 ports on one net, and the stitching of
chain 16 then freed the net from its tie and drove all of it from the end of
the chain. Neither the scan shift nor the placed timing showed it.

The top's place stage now moves every scan output that shares its net with
other ports to a net of its own before stitching::

    flow: scan_out[16] taken off net scan_out[16], which keeps 64 ports

T8 is otherwise T7 again and gives the same timing (WNS 0, worst +0.67 ps,
294 slew violations, 55,761 cells). On its netlist the four-state run passes
its 10 outputs and 12 lookup checks (header 0 on both TX ports), and the scan
shift passes all 17 chains (41,770 flops, chains 0 to 15 of 2,565 to 2,638).
