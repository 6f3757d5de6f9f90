rtl/lm_pkg.sv
rtl/lamegor_me.sv
rtl/lm_ahb_bridge.sv
rtl/lm_bank_arbiter.sv
rtl/lm_clock_gate.sv
rtl/lm_dispatch.sv
rtl/lm_fill_merge.sv
rtl/lm_lane.sv
rtl/lm_lane_fifo.sv
rtl/lm_level_memory.sv
rtl/lm_level_table.sv
rtl/lm_pool_memory.sv
rtl/lm_registers.sv
rtl/lm_reset_sync.sv
rtl/lm_sequencer.sv
rtl/lm_shadow_unit.sv
rtl/lm_slot_marks.sv
rtl/lm_sync.sv
rtl/lm_walk_search.sv
