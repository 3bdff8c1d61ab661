# Top power grid
# Rails on M1 and M2 follow the rows of the strip, and M5 and M6 straps join them as in the partitions. M7 straps
# run north to south over the whole die, join the partitions' M6 pins, and are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays stand 34 nm apart, under the deck's 45 nm spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# partitions
# Only M7 crosses a partition, joined to its M6 supply pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {cep_engine cep_predicate} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
