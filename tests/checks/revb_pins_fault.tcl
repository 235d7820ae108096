set db [odb::dbDatabase_create]
odb::read_db $db $::env(FAULT_INPUT_DB)
set block [[$db getChip] getBlock]

# SCAN ENABLE ONE TRACK AWAY
# The delivery pins stay north as in the base, and scan_en moves by one track of its layer.
set bterm [$block findBTerm scan_en]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set step [$layer getPitch]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
lassign $shape x1 y1 x2 y2
odb::dbBox_create $bpin $layer $x1 [expr {$y1 + $step}] $x2 [expr {$y2 + $step}]
$bpin setPlacementStatus PLACED

odb::write_db $db $::env(FAULT_OUTPUT_DB)
