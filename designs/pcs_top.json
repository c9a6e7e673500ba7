{
  "top": "pcs_top",
  "files": [
    "rtl/lane/pcs_gf_pkg.sv",
    "rtl/common/pcs_clock_gate.sv",
    "rtl/common/pcs_reset_sync.sv",
    "rtl/common/pcs_sram_64x64.sv",
    "rtl/common/pcs_sync_bit.sv",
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
    "rtl/lane/pcs_syndrome.sv",
    "rtl/top/pcs_apb_regs.sv",
    "rtl/top/pcs_bond_control.sv",
    "rtl/top/pcs_count_bank.sv",
    "rtl/top/pcs_count_handshake.sv",
    "rtl/top/pcs_deskew_buffer.sv",
    "rtl/top/pcs_east_output.sv",
    "rtl/top/pcs_lane_capture.sv",
    "rtl/top/pcs_lock_lost.sv",
    "rtl/top/pcs_reset_control.sv",
    "rtl/top/pcs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcs_top_tb",
    "files": [
      "tb/pcs_stream_checker.sv",
      "tb/pcs_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=latency +case=top_latency +figures",
      "+test=bond +case=top_bond_skew0,top_bond_skew1_19_random,top_bond_skew24_10_full",
      "+test=bond,bond,lock_lost +case=top_bond_skew20_21_full,top_bond_skew10_21_random,top_lock_lost",
      "+test=bond +case=top_bond_skew21_20_nominal,top_bond_skew24_0_random",
      "+test=toggle,bond_phases +case=top_bond_skew0,top_relock_skew19_0_random,top_relock_skew1_19_nominal",
      "+test=resets,apb_reset +case=top_resets,top_sustained +start=core_first +verilator+rand+reset+2 +verilator+seed+11",
      "+test=phases +case=top_resets +start=apb_first +verilator+rand+reset+2 +verilator+seed+7",
      "+test=apb +case=top_sustained +start=together +verilator+rand+reset+2 +verilator+seed+3",
      "+test=workload,errors +case=top_sustained,top_byte_sweep_a,top_byte_sweep_b",
      "+test=sweep,bond_phases +case=top_lock_sweep_a,top_relock_skew1_24_random",
      "+test=sweep,bond_phases +case=top_lock_sweep_b,top_relock_skew10_21_random,top_relock_skew10_24_nominal",
      "+test=relock,hunts +case=top_relock,top_lock_offsets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/generate_cases.py",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": "sim/fakeregfile_64x64.v"
    },
    {
      "name": "pcs_lane",
      "model": "rtl/lane/pcs_lane.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcs_top/config.mk",
    "sdc": [
      "constraints/pcs_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_east_latency_tbt3_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
