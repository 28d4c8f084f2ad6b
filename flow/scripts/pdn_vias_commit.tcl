# The register files' supply pins are 0.096 um tall, and the generated M4 to
# M5 vias fill that height with their M4 pad. The rule deck forbids M4 shapes
# narrower than 0.48 um whose height is an even multiple of 0.024 um
# (M4.W.3), which the pads break wherever the file's own pin metal is not
# drawn over them, as in the top's GDS. Each such via is swapped for a copy
# whose M4 pad has the cut's height.
set block [ord::get_db_block]
set thin_vias [dict create]
foreach via [$block getVias] {
  set name [$via getName]
  set boxes [$via getBoxes]
  set tall 0
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {$layer eq "M4" && [$box getDY] > 24} {
      set tall 1
    }
    if {$layer eq "V4"} {
      set cut [list [$box yMin] [$box yMax]]
    }
  }
  if {!$tall} {
    continue
  }
  set thin [odb::dbVia_create $block ${name}_thin]
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {[$layer getName] eq "M4"} {
      odb::dbBox_create $thin $layer [$box xMin] {*}[lindex $cut 0] [$box xMax] {*}[lindex $cut 1]
    } else {
      odb::dbBox_create $thin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  dict set thin_vias $name $thin
}

set swapped 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} {
        continue
      }
      set name [[$sbox getBlockVia] getName]
      if {![dict exists $thin_vias $name]} {
        continue
      }
      set center [$sbox getViaXY]
      set shape [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire [dict get $thin_vias $name] {*}$center $shape
      incr swapped
    }
  }
}
puts "pdn: $swapped M4 to M5 vias on the register files' pins have thin M4 pads"
