# ===========================================================================
# boxes.tcl : outline and cell boxes of a stage for its picture
# ===========================================================================

source flow/config.tcl
read_db $::env(STAGE_ODB)

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set handle [open $::env(STAGE_BOXES) w]

set die [$block getDieArea]
puts $handle "die [expr {[$die xMin] / $scale}] [expr {[$die yMin] / $scale}] [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]"

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set group sram
    } elseif {[$master getType] ne "CORE"} {
        continue
    } else {
        set group [lindex [split [$inst getName] /] 0]
    }
    set box [$inst getBBox]
    puts $handle "$group [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]"
}
close $handle
