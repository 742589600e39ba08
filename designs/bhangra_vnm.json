{
  "top": "bhangra_vnm",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "bhangra_vnm_tb",
    "files": ["tb/bhangra_vnm_tb.v"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=lookup +apb_phase_ps=137", "+test=same_key +apb_phase_ps=4611",
                 "+test=update +apb_phase_ps=2263", "+test=relocation +apb_phase_ps=8871",
                 "+test=errors +apb_phase_ps=6042", "+test=resets +apb_phase_ps=5505",
                 "+test=resets +sweep=1 +apb_phase_ps=7150", "+test=reset_read +apb_phase_ps=1848",
                 "+test=apb +apb_phase_ps=3333", "+test=workload +apb_phase_ps=777",
                 "+test=latency +apb_phase_ps=9919"]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeram_256x64", "vnm_partition"],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
