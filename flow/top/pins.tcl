# ============================================================================
# pins.tcl
# Pin edges and regions of the top
# ============================================================================

# Regions follow the placed lanes: the strip lies between the lane rows, and
# the north pins sit over the north row.
set pin_lanes  [lane_instances]
set pin_block  [ord::get_db_block]

proc lane_span {lanes index} {
  set box [[dict get $lanes $index] getBBox]
  return [list [microns [$box xMin]] [microns [$box xMax]]]
}

set strip_low  [microns [[[dict get $pin_lanes 4] getBBox] yMax]]
set strip_high [microns [[[dict get $pin_lanes 0] getBBox] yMin]]
set die_east   [microns [[$pin_block getDieArea] xMax]]
lassign [lane_span $pin_lanes 1] desc_low  centre_low
lassign [lane_span $pin_lanes 2] centre_high axi_high
set axi_low    $centre_high

# ---------------------------------------------------------------- ingress and symbols

set_io_pin_constraint -pin_names {ing_*} -region left:$strip_low-$strip_high
set_io_pin_constraint -pin_names {sym_*} -region right:$strip_low-$strip_high

# ---------------------------------------------------------------- descriptors and registers

set_io_pin_constraint -pin_names {desc_*}  -region top:$desc_low-$centre_low
set_io_pin_constraint -pin_names {s_axi_*} -region top:$axi_low-$axi_high

# ---------------------------------------------------------------- clock, reset and test

set_io_pin_constraint -pin_names {div_sync rst_* scan_clk test_mode scan_en} \
  -region top:$centre_low-$centre_high

# The scan ports of chains i and i+4 go down the channel east of lane column
# i, where both lanes have their own scan pins.
set columns [expr {[dict size $pin_lanes] / 2}]
for {set column 0} {$column < $columns} {incr column} {
  set south [expr {$column + $columns}]
  set low [lindex [lane_span $pin_lanes $column] 1]
  if {$column + 1 < $columns} {
    set high [lindex [lane_span $pin_lanes [expr {$column + 1}]] 0]
  } else {
    set high $die_east
  }
  set_io_pin_constraint -region top:$low-$high -pin_names [list \
    "scan_in\[$column\]" "scan_out\[$column\]" "scan_in\[$south\]" "scan_out\[$south\]"]
}
