{
  "top": "rlc_slice",
  "files": [
    "rtl/rlc_hash.sv",
    "rtl/rlc_sync.sv",
    "rtl/rlc_clock_gate.sv",
    "rtl/rlc_hist_ram.sv",
    "rtl/rlc_dict_ram.sv",
    "rtl/rlc_enc_match.sv",
    "rtl/rlc_enc_packer.sv",
    "rtl/rlc_enc_store.sv",
    "rtl/rlc_enc.sv",
    "rtl/rlc_dec_parser.sv",
    "rtl/rlc_dec_core.sv",
    "rtl/rlc_dec.sv",
    "rtl/rlc_lane.sv",
    "rtl/rlc_control.sv",
    "rtl/rlc_ring.sv",
    "rtl/rlc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rlc_slice_tb",
    "files": ["models/fakeregfile_64x64.sv", "models/fakeram_256x128.sv", "tb/rlc_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=encode", "+test=decode", "+test=idle", "+test=random +seed=1", "+test=random +seed=2",
                 "+test=offsets", "+test=errors", "+test=resets", "+test=ring", "+test=hazards", "+test=short_rows"]
  },
  "spec": "doc/interface.rst",
  "model": "model/rlc_model.py",
  "macros": ["fakeregfile_64x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/rlc_slice.func.sdc"]},
  "goal": {"figure": "synth_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
