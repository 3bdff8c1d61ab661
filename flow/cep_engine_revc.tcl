# Revision C of the engine on spare cells
# DROP_PEAK keeps the largest per-event drop count since the last core reset, answers reads of offset 0x34, and
# takes 0x34 off the error answer. The logic below is the patch mapped by hand onto the spare cell types. Every
# spare flop has only QN, so each register bit is read through the flop's own Q inverter. A gate that drives a
# register's data, or that eco_anchors names, takes the free spare nearest that register, and every other gate
# the one nearest the group.

# QN outputs of the base's registers that the patch reads
set eco_register_outputs {
  address_n0 u_registers.access_address[0]
  address_n1 u_registers.access_address[1]
  address_n2 u_registers.access_address[2]
  address_n3 u_registers.access_address[3]
  address_n4 u_registers.access_address[4]
  address_n5 u_registers.access_address[5]
  address_n6 u_registers.access_address[6]
  address_n7 u_registers.access_address[7]
  valid_n u_registers.access_valid
  write_n u_registers.access_write
  dropped_n0 u_registers.dropped_increment[0]
  dropped_n1 u_registers.dropped_increment[1]
  dropped_n2 u_registers.dropped_increment[2]
  dropped_n3 u_registers.dropped_increment[3]
}

# data inputs of the base's registers that the patch takes over
# Each register's old data enters a new gate by its complement, which is the input of the inverter that drives
# the data where there is one and a spare inverter's output elsewhere, so that the read path gains no stage where
# the base ends it on an inverter. The new gate's output becomes the register's data.
set eco_register_inputs {
  read_data_n0 u_registers.cfg_rdata[0] read_data_new0
  read_data_n1 u_registers.cfg_rdata[1] read_data_new1
  read_data_n2 u_registers.cfg_rdata[2] read_data_new2
  read_data_n3 u_registers.cfg_rdata[3] read_data_new3
  error_n u_registers.cfg_rerror error_new
}

# gates placed beside a register rather than in the group
# The drop count's flops also feed the event counter's adder, so each one drives a single buffer beside it, which
# takes the long wire to the group, to avoid slowing the counter.
set eco_anchors {
  dropped_far_n0 u_registers.dropped_increment[0]
  dropped_far_n1 u_registers.dropped_increment[1]
  dropped_far_n2 u_registers.dropped_increment[2]
  dropped_far_n3 u_registers.dropped_increment[3]
}

# the four bits of DROP_PEAK on spare flops, each with its data input and its Q
set eco_flops {
  peak0 peak_next0 peak_q0
  peak1 peak_next1 peak_q1
  peak2 peak_next2 peak_q2
  peak3 peak_next3 peak_q3
}

# gates: type, input pins and their signals, output signal
set eco_gates {
  nand2 {A address_n7 B address_n6} address_76
  nand2 {A address_n3 B address_n1} address_31
  nor2  {A address_76 B address_31} low_zero
  inv   {A address_n0} address_0
  nor2  {A address_n2 B address_0} address_2_not_0
  nor2  {A address_n5 B address_n4} address_54
  nand2 {A address_2_not_0 B address_54} high_miss
  inv   {A low_zero} low_miss
  nor2  {A high_miss B low_miss} select_peak

  nor2  {A error_n B select_peak} error_new

  inv   {A write_n} write
  nor2  {A valid_n B write} read_access
  nand2 {A read_access B select_peak} read_peak_n
  inv   {A reset_n} reset
  nor2  {A read_peak_n B reset} read_peak
  nand2 {A read_peak B peak_q0} peak_read_n0
  nand2 {A read_peak B peak_q1} peak_read_n1
  nand2 {A read_peak B peak_q2} peak_read_n2
  nand2 {A read_peak B peak_q3} peak_read_n3
  nand2 {A read_data_n0 B peak_read_n0} read_data_new0
  nand2 {A read_data_n1 B peak_read_n1} read_data_new1
  nand2 {A read_data_n2 B peak_read_n2} read_data_new2
  nand2 {A read_data_n3 B peak_read_n3} read_data_new3

  buf   {A dropped_n0} dropped_far_n0
  buf   {A dropped_n1} dropped_far_n1
  buf   {A dropped_n2} dropped_far_n2
  buf   {A dropped_n3} dropped_far_n3
  nor2  {A dropped_far_n0 B peak_q0} above0
  nor2  {A dropped_far_n1 B peak_q1} above1
  nor2  {A dropped_far_n2 B peak_q2} above2
  nor2  {A dropped_far_n3 B peak_q3} above3
  xor2  {A dropped_far_n1 B peak_q1} equal1
  xor2  {A dropped_far_n2 B peak_q2} equal2
  xor2  {A dropped_far_n3 B peak_q3} equal3
  aoi22 {A1 equal1 A2 above0 B1 above1 B2 above1} greater_n1
  inv   {A greater_n1} greater1
  aoi22 {A1 equal2 A2 greater1 B1 above2 B2 above2} greater_n2
  inv   {A greater_n2} greater2
  aoi22 {A1 equal3 A2 greater2 B1 above3 B2 above3} greater_n3
  inv   {A greater_n3} greater

  nor2  {A greater_n3 B reset} load
  nor2  {A greater B reset} hold
  inv   {A dropped_far_n0} dropped0
  inv   {A dropped_far_n1} dropped1
  inv   {A dropped_far_n2} dropped2
  inv   {A dropped_far_n3} dropped3
  ao22  {A1 load A2 dropped0 B1 hold B2 peak_q0} peak_next0
  ao22  {A1 load A2 dropped1 B1 hold B2 peak_q1} peak_next1
  ao22  {A1 load A2 dropped2 B1 hold B2 peak_q2} peak_next2
  ao22  {A1 load A2 dropped3 B1 hold B2 peak_q3} peak_next3
}
