# OUTPUT PORT BUFFERS
# Each output port's last buffer or inverter goes beside its pin, so that
# the wire across the band lies between the register and that driver. The
# block's timing models replace the load of a port's last driver with the
# chip's load and would leave a wire behind it out of the clock-to-output
# delay. Placement's repair has already turned a few port buffers into
# inverter pairs. The driver and its net are kept from the timing repair,
# whose rebuffering would otherwise put a new last driver back across the
# band.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "OUTPUT" || [$bterm getSigType] != "SIGNAL" } {
    continue
  }
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  set inst [$driver getInst]
  if { ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || [$inst isFixed] } {
    continue
  }
  set pin [$bterm getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr { min(max([$pin xCenter] - $width / 2, [$core xMin]), [$core xMax] - $width) }]
  set y [expr { min(max([$pin yCenter] - $height / 2, [$core yMin]), [$core yMax] - $height) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
  incr moved
}
puts "port buffers: $moved output drivers moved beside their pins"
detailed_placement
check_placement
