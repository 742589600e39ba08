T21: probe of chains that start at the partition
================================================

Run T19 failed ``equiv`` and ``rtl`` on the 16 partition scan inputs. Each
top chain runs from its ``scan_in`` port through a leg of top flops into a
partition's ``scan_in`` pin, so that pin is driven by a top flop, where the
RTL drives it from the port.

T21 tried the other order on a scratch copy of T16's placed database
(``place.odb``, scripts of commit 35f0a8d). A scratch script walked each of
chains 0 to 15 as ``restitch_chains`` does, connected the partition's
``scan_in`` pin to the net that the port drives, then hung the chain's
return leg and its first leg, in that order, behind the partition's
``scan_out`` and led the last flop to the chain's end buffer. It removed
the 24 chain buffers left without a load and wrote the netlist. The
project's scan shift simulation then passed on it with the routed
partition's netlist::

    chain 14 length 2767 inverting 1 compared 512 mismatches 0 unknown 0 pass
    probe u_part7.scan_out[0] chain 14 edges 1952 compared 512 mismatches 0 unknown 0 pass
    scan_shift: PASS bhangra_vnm, 17 chains hold all 42826 scan flops, shift took 1 s

Every chain kept its length, and each partition segment now comes first
(1,952 and 1,951 edges to the partition's ``scan_out``). The change was not
carried into the flow in this run. In ``restitch_chains`` it means stitching
the partition first and both legs after it. Each port's net then runs to its
partition, and each chain ends with a long hop from the partition's side to
the end buffer beside its port. Both are scan paths, which the clock-tree
stage repairs with ``scan_en`` free like the others. Nothing of the clock
tree, timing or layout was judged here.
