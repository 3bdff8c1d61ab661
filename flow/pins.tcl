# Pins from another layout of the same level

# place every signal pin as a routed DEF of the level has it
# A speed grade drops into the released grade's place on the chip, so its pins take the released layout's shapes,
# layers and places exactly. Supply pins come from the grid and are left out.
proc copy_pins {def} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set file [open $def]
  set text [read $file]
  close $file

  # scale of the DEF against the database
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units]} {
    error "no distance units in $def"
  }
  set scale [expr {double([$block getDbUnitsPerMicron]) / $def_units}]
  if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> declared pins]} {
    error "no PINS section in $def"
  }

  # each pin statement, from its dash to its semicolon
  set placed 0
  foreach statement [regexp -all -inline {\n\s*- [^;]*;} $pins] {
    if {[string match "* + SPECIAL *" $statement]} continue
    if {![regexp {^\s*- (\S+) } $statement -> name]} {
      error "unreadable pin statement in $def: $statement"
    }
    set name [string map {\\ {}} $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin $name of $def is not a port of [$block getName]"
    }
    if {![regexp {\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $statement -> status x y orient]} {
      error "pin $name of $def has no place"
    }
    if {$orient ne "N"} {
      error "pin $name of $def is turned ($orient), which copy_pins does not handle"
    }
    set shapes [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement]
    if {[llength $shapes] == 0} {
      error "pin $name of $def has no shape"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach {all layer_name x1 y1 x2 y2} $shapes {
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} {
        error "pin $name of $def is on an unknown layer $layer_name"
      }
      odb::dbBox_create $bpin $layer \
        [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}] \
        [expr {round(($x + $x2) * $scale)}] [expr {round(($y + $y2) * $scale)}]
    }
    # The database calls DEF's FIXED firm.
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    incr placed
  }

  # every signal port must have its pin
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial] || [llength [$bterm getBPins]] > 0} continue
    lappend missing [$bterm getName]
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] ports have no pin in $def: [lrange $missing 0 9]"
  }
  puts "pins: placed $placed pins as $def has them"
}
