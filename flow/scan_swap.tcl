# Scan flop swap
# Each plain rising-edge flop becomes the scan flop of the same drive and threshold, with SE on scan_en.
# SI stays open until the chains are stitched after global placement. Flops with an asynchronous reset have no
# scan twin in the kit, so each gets a multiplexer (an AO22 with scan_en and its inverse) before D, whose free
# input becomes its SI.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
set swapped 0
set muxed 0
set scan_disable NULL
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]

  # multiplexer before a flop with an asynchronous reset
  if {[regexp {^DFFASRHQNx1_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    if {$scan_disable eq "NULL"} {
      set scan_disable [odb::dbNet_create $block scan_en_n]
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] scan_en_inverter]
      [$inverter findITerm A] connect $scan_enable
      [$inverter findITerm Y] connect $scan_disable
    }
    set data [[$inst findITerm D] getNet]
    set selected [odb::dbNet_create $block "[$inst getName]_scan_d"]
    set mux [odb::dbInst_create $block [[ord::get_db] findMaster AO22x1_ASAP7_75t_$vt] "[$inst getName]_scan_mux"]
    [$mux findITerm A1] connect $scan_enable
    [$mux findITerm B1] connect $scan_disable
    [$mux findITerm B2] connect $data
    [$mux findITerm Y] connect $selected
    [$inst findITerm D] disconnect
    [$inst findITerm D] connect $selected
    incr muxed
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} continue

  # note the connections and the place
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]

  # replace the cell
  odb::dbInst_destroy $inst
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  $inst setOrient $orientation
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  incr swapped
}
puts "scan: swapped $swapped flops, and put a multiplexer before $muxed flops with an asynchronous reset"
