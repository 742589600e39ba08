T15: repair on the global routes' parasitics (scratch probe)
============================================================

T15 tried repairing the top on the parasitics of its global routes without
the incremental router. It started from T13's global-route database (the
rerun of the stage with commit f1dc67e), wrote the estimate's SPEF from a
fresh global route, read it back in a session with the slow corner alone,
repaired slew and setup on it, legalized, and routed globally again. It
ran in 15 minutes, beside the checkout::

    t15: global-route SPEF read back          worst setup -496.4 ps, TNS -197.5 ns, slew misses 787
    t15: after repair_design                  worst setup -496.4 ps, TNS -140.1 ns, slew misses 254
    t15: after setup repair                   worst setup -47.0 ps, TNS -0.1 ns, slew misses 132
    t15: fresh global route of the result     worst setup -412.4 ps, TNS -118.1 ns, slew misses 506

Repair on the annotated parasitics is fast (repair_design 40 seconds,
setup repair 8 minutes from 2,599 failing endpoints), and on the routes it
read it closes setup to -47 ps. A new global route of the repaired netlist
then loses most of it again: the nets' routes, and with them their loads,
change from one global route to the next. The repairs therefore have to
follow the routes that detailed routing will use, either in the
incremental router (which rebuilds its grid for each buffer, T13) or in
rounds of route, repair and incremental route on the changed nets only.

Not run: hold repair (the session held the slow corner only), and
detailed routing.
