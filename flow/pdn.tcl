# Power grid stage
source flow/common.tcl
load_stage 2_floorplan

# taps
# The halo cuts the rows around each macro, which keeps cells out of the pin side and the corners.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# grid of the level
source flow/grid_$grid_kind.tcl
pdngen

# joins that the level's grid makes after it is built
if {[llength [info procs finish_grid]] > 0} {
  finish_grid
}

save_stage 3_pdn
