diff -ruN a/constraints/hoya_bfn_func.sdc b/constraints/hoya_bfn_func.sdc
--- a/constraints/hoya_bfn_func.sdc
+++ b/constraints/hoya_bfn_func.sdc
@@ -97,7 +97,7 @@
 # The ring's settings are quasi-static levels that reach core_clk through a two-flop synchronizer
 # on each bit. The wire from the ring's register to the first stage is bounded to one core period,
 # and hold is cut because the synchronizer resolves a change that lands on the edge.
-set core_sync_inputs [get_pins {u_config_ring?u_net_en_sync?meta_q*/D u_config_ring?u_stg_en_sync?meta_q*/D u_config_ring?u_err_clear_sync?meta_q*/D}]
+set core_sync_inputs [get_pins {u_config_ring?u_net_en_sync?meta_q*/D u_config_ring?u_stg_en_sync?meta_q*/D u_config_ring?u_err_clear_sync?meta_q*/D u_config_ring?u_err_first_sync?meta_q*/D}]
 set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $core_sync_inputs
 set_false_path -hold -from [get_clocks ring_clk] -to $core_sync_inputs
 
diff -ruN a/constraints/hoya_bfn_shift.sdc b/constraints/hoya_bfn_shift.sdc
--- a/constraints/hoya_bfn_shift.sdc
+++ b/constraints/hoya_bfn_shift.sdc
@@ -70,7 +70,7 @@
 # The ring's settings are quasi-static levels that reach core_clk through a two-flop synchronizer
 # on each bit. The wire from the ring's register to the first stage is bounded to one core period,
 # and hold is cut because the synchronizer resolves a change that lands on the edge.
-set core_sync_inputs [get_pins {u_config_ring?u_net_en_sync?meta_q*/D u_config_ring?u_stg_en_sync?meta_q*/D u_config_ring?u_err_clear_sync?meta_q*/D}]
+set core_sync_inputs [get_pins {u_config_ring?u_net_en_sync?meta_q*/D u_config_ring?u_stg_en_sync?meta_q*/D u_config_ring?u_err_clear_sync?meta_q*/D u_config_ring?u_err_first_sync?meta_q*/D}]
 set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $core_sync_inputs
 set_false_path -hold -from [get_clocks ring_clk] -to $core_sync_inputs
 
