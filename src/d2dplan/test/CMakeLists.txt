set(D2DPLAN_TEST_WORK ${CMAKE_CURRENT_BINARY_DIR}/work)
set(test_definitions
  D2DPLAN_TEST_DATA="${CMAKE_CURRENT_SOURCE_DIR}/data"
  D2DPLAN_TEST_WORK="${D2DPLAN_TEST_WORK}"
  D2DPLAN_BINARY="$<TARGET_FILE:d2dplan>")

foreach(suite unit_tests engine_tests e2e_tests)
  add_executable(${suite} ${suite}.cpp cases.cpp stack.cpp testing.cpp)
  target_link_libraries(${suite} PRIVATE d2dcore)
  target_compile_definitions(${suite} PRIVATE ${test_definitions})
endforeach()
add_dependencies(e2e_tests d2dplan)

# One ctest entry per test function. The names are listed here because the
# binaries do not exist yet when cmake configures.
set(unit_names
  instance_orientations_follow_the_format_table
  die_orientations_follow_the_format_table
  transforms_invert_and_compose
  side_mapping_under_mirrors
  matching_equals_brute_force_on_small_cases)
set(engine_names
  lattice_accepts_aligned_mirrored_copies
  lattice_refuses_origin_off_the_cell_corners
  lattice_refuses_top_die_that_flips_off_phase
  supply_pattern_holds_under_mx
  supply_pattern_refused_when_mx_moves_it
  channels_shift_by_one_per_lane
  edge_pins_face_each_other_in_every_copy
  column_of_mirrored_copies_chains_a_channel_north_to_south
  self_facing_edge_has_no_capacity_and_route_goes_round
  self_facing_rows_on_both_dies_are_refused
  offset_along_the_row_shares_one_map_per_link
  offset_across_the_row_is_refused_with_the_residue
  budgets_add_up_to_one_period
  route_check_counts_every_pass_through_of_the_estimate
  package_figures_are_read_as_given
  bond_pins_sit_on_track_inside_their_pads
  edge_pins_of_one_side_never_share_a_height
  open_channel_inputs_get_a_tie_two_tracks_inside
  edge_pins_keep_clear_of_the_die_top_supply_stripes
  edge_capacity_at_stack_a_size
  stack_a_size_plans_in_time
  stack_b_size_plans_with_straddling_banks)
set(e2e_names
  tiny_stack_plans_and_every_bump_mates
  help_prints_usage
  refuses_mz_top_die
  refuses_r0_top_die
  refuses_turned_instance
  refuses_unknown_key
  refuses_bump_plan_without_package_figures
  refuses_package_window_turned_round
  offset_memory_die_mates
  same_inputs_give_identical_outputs
  replay_on_same_inputs_writes_same_decisions
  replay_keeps_decisions_and_adds_new_bits
  replay_frees_the_sites_of_removed_bits
  replay_refuses_to_move_a_kept_site_unless_full_replan
  netlists_elaborate_against_the_masters
  refuses_two_ports_of_one_master_on_one_site
  optional_bump_plan_keys_take_their_defaults
  refuses_an_edge_that_cannot_hold_its_pins
  replay_moves_a_kept_edge_pin_that_breaks_the_rules
  replay_reads_unregistered_signals_back)

foreach(name ${unit_names})
  add_test(NAME unit.${name} COMMAND unit_tests ${name})
endforeach()
foreach(name ${engine_names})
  add_test(NAME engine.${name} COMMAND engine_tests ${name})
endforeach()
foreach(name ${e2e_names})
  add_test(NAME e2e.${name} COMMAND e2e_tests ${name})
endforeach()
