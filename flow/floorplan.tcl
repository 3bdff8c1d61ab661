# Floorplan stage
source flow/common.tcl

# netlist
read_verilog $build/1_synth.v
link_design $design
read_constraints

# die, core and rows
initialize_floorplan -site asap7sc7p5t -rows $core_rows -sites $core_sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl
align_tracks_to_rows

# macros and partitions
place_blocks

# ports
place_ports

# scan flops
source flow/scan_swap.tcl

save_stage 2_floorplan
