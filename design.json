{
  "top": "montbard_ft",
  "files": [
    "rtl/ft_pkg.sv",
    "rtl/ft_sync2.sv",
    "rtl/ft_reset_sync.sv",
    "rtl/ft_icg.sv",
    "rtl/ft_counter.sv",
    "rtl/ft_stage_reg.sv",
    "rtl/ft_input_stage.sv",
    "rtl/ft_hash.sv",
    "rtl/ft_issue.sv",
    "rtl/ft_way_compare.sv",
    "rtl/ft_slot_queue.sv",
    "rtl/ft_window.sv",
    "rtl/ft_resolve.sv",
    "rtl/ft_free_bitmap.sv",
    "rtl/ft_chain_walker.sv",
    "rtl/ft_response.sv",
    "rtl/ft_pipeline.sv",
    "rtl/ft_ram_wrap.sv",
    "rtl/ft_bist_ctrl.sv",
    "rtl/ft_maint.sv",
    "rtl/ft_apb_if.sv",
    "rtl/ft_apb_core.sv",
    "rtl/ft_regfile.sv",
    "rtl/ft_id_bit.sv",
    "rtl/ft_tap.sv",
    "rtl/ft_tap_event.sv",
    "rtl/montbard_ft.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "apb_pclk", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "tap_tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "montbard_ft_tb",
    "files": ["tb/montbard_ft_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lookup_rate",
      "+test=latency",
      "+test=chain",
      "+test=window",
      "+test=walker",
      "+test=apb",
      "+test=bist",
      "+test=bist_fault +ram_fault=u_table0_way1:sa0:17:5,u_table1_way0:sa1:200:127,u_table1_way1:af:10:137,u_table2_way1:tf_rise:3:64,u_table3_way0:tf_fall:254:0,u_chain:cfid_rise0:200:9:41:100",
      "+test=tap",
      "+test=resets",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/flow_table.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput_permille", "claimed": null},
  "lineage": {"kind": "own", "documents": ["IEEE 1149.1 boundary scan and core test wrappers, reference lecture on boundary scan and SoC/NoC testing"]}
}
