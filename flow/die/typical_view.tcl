# Typical timing view of a hardened block, beside the slow and fast views of its own flow
set results $::env(VIEW_RESULTS)
set view_name $::env(VIEW_DESIGN)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Libraries
define_corners typical
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty -corner typical [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib.gz]
  }
  read_liberty -corner typical [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_*.lib]
}
foreach sram $::env(VIEW_SRAMS) { read_liberty -corner typical $lib_dir/$sram.lib }

read_db $results/6_final.odb
read_spef $results/6_final.spef

# Constraints as the flow's views read them, without a driving cell
set ::env(BLOCK_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene typical $::env(VIEW_OUT)/${view_name}_typical.lib
