{
  "top": "tag_matcher",
  "files": [
    "rtl/tag_matcher_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/entry_ram.sv",
    "rtl/bucket_ram.sv",
    "rtl/key_hash.sv",
    "rtl/free_bitmap.sv",
    "rtl/shadow_list.sv",
    "rtl/comm_state.sv",
    "rtl/result_queue.sv",
    "rtl/result_stage.sv",
    "rtl/reset_init.sv",
    "rtl/write_register.sv",
    "rtl/bank.sv",
    "rtl/bucket_cache.sv",
    "rtl/entry_buffer.sv",
    "rtl/queue_controller.sv",
    "rtl/input_skid.sv",
    "rtl/chain_walker.sv",
    "rtl/op_stages.sv",
    "rtl/arrival_pipe.sv",
    "rtl/post_pipe.sv",
    "rtl/tag_matcher.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tag_matcher_tb",
    "files": ["tb/tag_matcher_tb_pkg.sv", "tb/reference_model.sv", "tb/scoreboard.sv",
              "tb/stimulus_source.sv", "tb/tag_matcher_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=latency", "+test=reset_idle", "+test=reset_traffic",
                 "+test=wildcard", "+test=exceptions +parity_flip_bucket=201 +parity_flip_handle=4095", "+test=config", "+test=order",
                 "+test=sequence_wrap", "+test=random +seed=16 +wildcards=400 +buckets=2 +keys=12", "+test=chains", "+test=backpressure"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/reference_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
