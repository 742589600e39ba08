T37: ECO on T34's route, later clocks and band feeds
====================================================

T37 takes T34's second eco route (``eco2.odb``, the RTL of d4b23d0) through
a third stage pair, ``eco3_repair`` and ``eco3``, with the scripts of commit
8f73545, and then the final stage. The stages were run by hand in the main
build folder (``eco3_repair`` on four threads, ``eco3`` on eight), since
the committed placement script no longer matches the placed database that
T34 was routed from. The extraction that ``eco3_repair`` reads was T34's
``final.spef``, which is the same file that ``eco2_extract`` writes apart
from its date line (compared in a scratch folder).

Cause
-----

T34's sign-off run missed setup on 38 endpoints at SS (-125.4 ps) and slew
on 308 pins. Three earlier attempts moved cells or repaired timing and then
routed the whole top again, and each lost 130 to 150 ps against its
estimate on the route (T33, T34, T35). T36 moved the failing registers at
placement and routed worse (-425.8 ps routed).

The registers that miss setup do not launch anything near its limit. Read
on T34's final database, the worst setup slack of the paths that they
launch is 169.3 ps for the RX way-0 error logs, 305.9 ps for the RX way-1
error logs, 491.5 ps for the TX way-1 error logs and 345.0 ps for the
engine's victim data. The slew misses sit on nets that a band drives across
the partition row over a partition, where no repeater can stand.

Fix
---

``eco3_repair`` edits the routed database by query (``doc/flow.rst``,
section on the top's clock tree and routing):

* 221 nets that cross the partition row outside the column with more than
  290 ps of slew at a far load get a ``BUFx12f`` in the far band and one
  every 100 um toward their loads (571 buffers). 169 of them are fed from
  the first driver in the column that their buffers lead back to, and 52
  from their own driver.
* 35 registers get ``BUFx2`` cells on their clock pin (94 in all), added one
  at a time while the data input keeps 10 ps of hold at FF, and 30 scan
  input pads. The error logs ``rx_way0_error[10]`` and ``[12]`` were left
  to the band feed, since their path runs through the reset net that it
  changes, and ``u_part0/tx_lk0_key[30]`` ends in a partition.

::

    flow: eco2_routed slow: worst setup -125.4 ps, worst hold 21.9 ps
    flow: 221 nets cross the partition row outside the column with more than 290.0 ps of slew, 52 of them fed at their driver
    flow: 35 registers given a later clock by 94 buffers, 30 scan input pads, 3 declined
    flow: 221 crossing nets served in the far band by 571 buffers
    flow: eco3_edited slow: worst setup -4.8 ps, worst hold 7.0 ps
    flow: eco3_edited fast: worst setup 210.2 ps, worst hold -30.1 ps
    flow: 695 cells changed, 1464 nets to route again

The hold figure at FF is an estimate: the new band nets have no wire yet,
and the ten worst hold endpoints are RX update repeaters behind them.

Routing only the changed nets with every other wire kept was tried first,
in a scratch folder, with three cells moved: the router stopped at 90% of
its first pass with ``[ERROR DRT-1231] Pin
u_tx_request_xbar.gen_side\[1\].update_data_pair\[108\]$_DFF_P_/SE does not
have access point``, with and without ``pin_access`` ahead of it, and with
``-no_pin_access``. Every pin of that database has a preferred access point.
``eco3`` therefore routes the whole top again, as ``eco`` and ``eco2`` do.

Result
------

None. ``eco3`` counted 75,414 violations after its first pass and 14,656
after its second, and was in its third pass, 54 minutes in, when the
session ended and stopped it. The build folder did not survive into the
next session, so T37 has no final database, extraction, GDS or sign-off
run, and the estimates above are all that it measured.

The stage pair was then taken out of the make flow, which again ends with
``eco2`` and ``final`` as T34's did. Its scripts are kept in
``flow/retired/`` and run on T34's ``eco2.odb`` from a checkout of commit
8f73545, whose ``flow/backend.mk`` has their rules.
