# Abstract view (LEF) of a hardened block, for the level above
#
# Signal pins are the ports' shapes, supply pins the grid's straps on
# supply_layer. Every routing layer up to the block's top layer is obstructed
# over the die, except open_layers inside open_box, where the level above
# routes; there only the block's own supply shapes are declared.

proc abstract_box {box} {
  format "%.4f %.4f %.4f %.4f" [flow_microns [$box xMin]] [flow_microns [$box yMin]] \
    [flow_microns [$box xMax]] [flow_microns [$box yMax]]
}

proc abstract_write {file supply_layer top_layer open_box open_layers pin_depth} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set name [$block getName]
  set die [$block getDieArea]
  set width [flow_microns [$die xMax]]
  set height [flow_microns [$die yMax]]
  lassign $open_box open_x0 open_y0 open_x1 open_y1

  set lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n\n"
  append lef "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $name 0 0 ;\n"
  append lef [format "  SIZE %.4f BY %.4f ;\n  SYMMETRY X Y ;\n" $width $height]

  # signal pins
  set pin_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set direction [string map {INOUT INOUT INPUT INPUT OUTPUT OUTPUT} [$bterm getIoType]]
    append lef "  PIN [$bterm getName]\n    DIRECTION $direction ;\n    USE [$bterm getSigType] ;\n    PORT\n"
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        dict set pin_layers $layer 1
        append lef "      LAYER $layer ;\n        RECT [abstract_box $box] ;\n"
      }
    }
    append lef "    END\n  END [$bterm getName]\n"
  }

  # supply pins, and the supply shapes that lie in the open area
  set open_shapes {}
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set use [expr {$type eq "POWER" ? "POWER" : "GROUND"}]
    append lef "  PIN [$net getName]\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n"
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq $supply_layer} {
          append lef "      LAYER $layer ;\n        RECT [abstract_box $box] ;\n"
        } elseif {$layer in $open_layers} {
          set x0 [flow_microns [$box xMin]]
          set x1 [flow_microns [$box xMax]]
          if {$x1 > $open_x0 && $x0 < $open_x1} {
            dict lappend open_shapes $layer [abstract_box $box]
          }
        }
      }
    }
    append lef "    END\n  END [$net getName]\n"
  }

  # obstructions
  append lef "  OBS\n"
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set layer_name [$layer getName]
    append lef "    LAYER $layer_name ;\n"
    if {$layer_name in $open_layers} {
      append lef [format "      RECT 0 0 %.4f %.4f ;\n" $open_x0 $height]
      if {[dict exists $open_shapes $layer_name]} {
        foreach rect [dict get $open_shapes $layer_name] {
          append lef "      RECT $rect ;\n"
        }
      }
    } elseif {[dict exists $pin_layers $layer_name]} {
      # leave the pins' strip free, so the level above can reach them on their
      # own layer, but for the block's own obstructions in it
      append lef [format "      RECT 0 0 %.4f %.4f ;\n" [expr {$width - $pin_depth}] $height]
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer_name && [flow_microns [$box xMax]] > $width - $pin_depth} {
          append lef "      RECT [abstract_box $box] ;\n"
        }
      }
    } else {
      append lef [format "      RECT 0 0 %.4f %.4f ;\n" $width $height]
    }
    if {$layer_name eq $top_layer} {
      break
    }
  }
  append lef "  END\nEND $name\n\nEND LIBRARY\n"

  set channel [open $file w]
  puts -nonewline $channel $lef
  close $channel
  puts "abstract: wrote $file"
}
