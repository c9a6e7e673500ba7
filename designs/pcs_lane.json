{
  "top": "pcs_lane",
  "files": [
    "rtl/lane/pcs_gf_pkg.sv",
    "rtl/common/pcs_clock_gate.sv",
    "rtl/common/pcs_sram_64x64.sv",
    "rtl/lane/pcs_aligner.sv",
    "rtl/lane/pcs_block_lock.sv",
    "rtl/lane/pcs_corrector.sv",
    "rtl/lane/pcs_cw_buffer.sv",
    "rtl/lane/pcs_cw_lock.sv",
    "rtl/lane/pcs_descrambler_tbt3.sv",
    "rtl/lane/pcs_descrambler_usb4.sv",
    "rtl/lane/pcs_fec_decoder.sv",
    "rtl/lane/pcs_gf_inverse.sv",
    "rtl/lane/pcs_gf_position.sv",
    "rtl/lane/pcs_input_stage.sv",
    "rtl/lane/pcs_lane.sv",
    "rtl/lane/pcs_locator.sv",
    "rtl/lane/pcs_lock_candidate.sv",
    "rtl/lane/pcs_magnitude.sv",
    "rtl/lane/pcs_output_stage.sv",
    "rtl/lane/pcs_syndrome.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pcs_lane_tb",
    "files": [
      "tb/pcs_stream_checker.sv",
      "tb/pcs_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=lane_latency_tbt3,lane_latency_usb4 +figures",
      "+case=lane_lock_tbt3_a,lane_lock_tbt3_b",
      "+case=lane_lock_tbt3_c,lane_lock_usb4",
      "+test=lock +case=lane_hunt_failure_tbt3,lane_sustained_tbt3",
      "+test=lock +case=lane_hunt_failure_usb4,lane_sustained_usb4,lane_errors_usb4,lane_mode_change +lock_segment=1 +lock_trials=99",
      "+case=lane_errors_tbt3,lane_errors_usb4",
      "+case=lane_relock_tbt3,lane_relock_usb4",
      "+case=lane_hunt_failure_tbt3,lane_hunt_failure_usb4",
      "+case=lane_mode_change",
      "+test=hold +case=lane_sustained_tbt3",
      "+test=reset +case=lane_sustained_usb4 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=workload +case=lane_sustained_tbt3,lane_sustained_usb4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/generate_cases.py",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": "sim/fakeregfile_64x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcs_lane/config.mk",
    "sdc": [
      "constraints/pcs_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_latency_tbt3_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
