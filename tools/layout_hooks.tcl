# Router hooks of the layout stages
# The stage scripts in flow/ keep to OpenROAD's commands. What needs laypnr's own commands or options stands
# here, behind procedures with plain names, so that another router can take over by a change of this file.

# align the routing tracks with the rows (laypnr: align_tracks)
proc align_tracks_to_rows {} {
  align_tracks
}

# build the clock trees with a bound on skew
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it, and the port registers must stay
# near their mean arrival.
proc build_clock_tree {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}

# repair hold at the ends that miss the margin
# Without -hold_missed_only laypnr also pads ends that meet the margin narrowly: 805 buffers for seven ends with
# positive slack at the engine's global route.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# repair setup and hold on extracted routes, route again and extract again, round by round
proc repair_routed {setup_margin hold_margin rules drc_report} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] -setup_margin $setup_margin \
    -hold_margin $hold_margin -hold_args {-hold_missed_only} -route_args [list -output_drc $drc_report]
}

# keep the buffer of every port through later repairs
# Without -keep_port_buffers laypnr's setup repair may take out a port's buffer where that gains time, which
# sign-off's check of port buffers then fails (match_tready at the top).
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# leave nets over and into hardened partitions to the limits alone
# laypnr's repair otherwise buffers them against noise from their neighbours (RSZ-9972), which no limit asks for.
proc skip_noise_repair {} {
  set_signoff_parts -noise_cures 0
}
