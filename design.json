{
  "top": "snipefly_enc",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_pix", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "clk_reg", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_pix_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "snipefly_enc_tb",
    "files": ["tb/snipefly_enc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload",
                 "+test=noise",
                 "+test=backpressure",
                 "+test=overflow",
                 "+test=gaps",
                 "+test=framing",
                 "+test=boundary",
                 "+test=late_drop",
                 "+test=escape",
                 "+test=control",
                 "+test=resets",
                 "+test=test_mode"]
  },
  "spec": "doc/spec.rst",
  "model": "model/snipefly_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": 4.0},
  "lineage": {"kind": "own", "documents": ["Design and Implementation of SoC-based Image Codec IP Cores", "ITU-T T.87 (JPEG-LS)"]}
}
