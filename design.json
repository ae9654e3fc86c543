{
  "top": "isernia_ecc",
  "files": [
    "rtl/isernia_gf_pkg.sv",
    "rtl/isernia_clock_gate.sv",
    "rtl/isernia_sync.sv",
    "rtl/isernia_reset_sync.sv",
    "rtl/isernia_sram_256x32.sv",
    "rtl/isernia_sram_128x64.sv",
    "rtl/isernia_sram_64x256.sv",
    "rtl/isernia_sram_64x28.sv",
    "rtl/isernia_ribm_element.sv",
    "rtl/isernia_chien.sv",
    "rtl/isernia_forney.sv",
    "rtl/isernia_solver.sv",
    "rtl/isernia_context.sv",
    "rtl/isernia_learning.sv",
    "rtl/isernia_scrub.sv",
    "rtl/isernia_registers.sv",
    "rtl/isernia_reg_port.sv",
    "rtl/isernia_syndrome.sv",
    "rtl/isernia_erasure.sv",
    "rtl/isernia_datapath.sv",
    "rtl/isernia_slow_path.sv",
    "rtl/isernia_output.sv",
    "rtl/isernia_ecc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "isernia_ecc_tb",
    "files": [
      "tb/isernia_rs_pkg.sv",
      "tb/isernia_ecc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/decode_cases.hex"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=clean",
      "+test=failed_device",
      "+test=random16",
      "+test=marked_errors",
      "+test=credits",
      "+test=patrol",
      "+test=learning",
      "+test=registers",
      "+test=resets",
      "+test=contexts",
      "+test=patrol_log_first"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/isernia_model/decoder.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/isernia_ecc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
