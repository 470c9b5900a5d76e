# A damaged copy of the changed layout, on which the floorplan check must fail: a signal net routed on M8.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M8]
set net [odb::dbNet_create $block high_wire_case]
$net setSigType SIGNAL
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint 20000 40000
$encoder addPoint 60000 40000
$encoder end
puts "damage: net [$net getName] routed on [$layer getName]"
