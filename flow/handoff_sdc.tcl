# Constraints of a routed level in one mode
source flow/common.tcl
load_stage 9_final
set ::clock_tree_built 1

# read the extracted wires at each corner
foreach name $corners {
  read_spef {*}[corner_option $name] $build/9_final.spef
}

# read the constraints of the mode
# The level's SDC picks its mode from SIGNOFF_MODE and refers its port delays to the register nearest the mean
# clock arrival, which only a timed layout can find. The file written here holds the result as plain commands.
set mode $::env(SIGNOFF_MODE)
read_sdc sdc/$settings.sdc

# write them with a header
set out $::env(HANDOFF_SDC)
write_sdc $out.body
set body [open $out.body]
set text [read $body]
close $body
file delete $out.body
set file [open $out w]
puts $file "# Constraints of $design in mode $mode, written from sdc/$settings.sdc on the routed database by flow/handoff_sdc.tcl"
puts $file "# Port delays refer to the register nearest the mean clock arrival at the corners [join $corners {, }]."
puts -nonewline $file $text
close $file
puts "wrote the $mode constraints of $design to $out"
