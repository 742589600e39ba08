{
  "top": "vnm_partition",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "vnm_partition_tb",
    "files": ["tb/vnm_partition_tb.v"],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": ["+test=lookup", "+test=rmw", "+test=ecc", "+test=workload", "+test=reset"]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
