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
# Only M7 crosses a partition. The core's M7 straps run on over the partitions, and after the grid is built vias
# join them to the partitions' M6 supply pins wherever they cross, so that every partition joins the grid in one
# piece. A grid of straps of each partition's own would stand apart from the core's.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {cep_engine cep_predicate} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# join the partitions' M6 supply pins to the M7 straps that cross them
proc finish_grid {} {
  set block [ord::get_db_block]
  set via [$block findVia via6_7_544_288_4_7_78_78]
  if {$via eq "NULL"} {
    error "no M6 to M7 via of the core grid to copy"
  }
  set added 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set straps {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getName] ni {cep_engine cep_predicate}} continue
      set transform [$inst getTransform]
      foreach pin [[$master findMTerm $net_name] getMPins] {
        foreach shape [$pin getGeometry] {
          if {[[$shape getTechLayer] getName] ne "M6"} continue
          set rect [odb::Rect]
          $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          $transform apply $rect
          foreach strap $straps {
            lassign $strap left bottom right top
            if {$left >= [$rect xMin] && $right <= [$rect xMax] && $bottom <= [$rect yMin] && $top >= [$rect yMax]} {
              odb::dbSBox_create $swire $via [expr {($left + $right) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}] STRIPE
              incr added
            }
          }
        }
      }
    }
  }
  puts "grid: joined the partitions' supply pins to the M7 straps by $added vias"
}
