# ==============================================================================
# damage_channels.tcl : a wrong copy of the top's floorplan, for its check
# ==============================================================================

read_db $::env(QM_INPUT)
set block [ord::get_db_block]
set unit  [$block getDefUnits]

# Widen the last channel to 14.3 um and drop one strip buffer into the first
set east [$block findInst u_pipe3]
lassign [$east getLocation] x y
$east setPlacementStatus PLACED
$east setLocation [expr {$x + round(4.32 * $unit)}] $y
$east setPlacementStatus FIRM
puts "moved u_pipe3 4.32 um east"

set west [[$block findInst u_pipe0] getBBox]
foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$west xMax] + round(2.0 * $unit)}] [expr {[$west yMin] + round(20.0 * $unit)}]
        puts "moved [$inst getName] into the channel east of u_pipe0"
        break
    }
}

write_db $::env(QM_OUTPUT)
