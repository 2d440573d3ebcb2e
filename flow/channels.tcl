# Soft placement blockages over the SRAM channels
# Logic stays out of the channels under, between and beside the macro rows; port buffers and repair cells may
# still land there.

set block [ord::get_db_block]
set core [$block getCoreArea]
set mouth [expr {20 * [$block getDbUnitsPerMicron]}]

# Macro rows, by the bottom edge of their macros
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    dict lappend rows [[$inst getBBox] yMin] [$inst getBBox]
}

proc soft_blockage {block x0 y0 x1 y1} {
    if {$x1 <= $x0 || $y1 <= $y0} return
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
}

set below [$core yMin]
foreach bottom [lsort -integer [dict keys $rows]] {
    set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [dict get $rows $bottom]]
    set top [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]

    # Channel under the row, across the core
    soft_blockage $block [$core xMin] $below [$core xMax] $bottom

    # Channels between the macros and to the core edges
    # They reach 20 um past the row's top, so that no logic crowds the mouths where the buses leave the channels.
    set left [$core xMin]
    foreach box $boxes {
        soft_blockage $block $left $bottom [$box xMin] [expr {$top + $mouth}]
        set left [$box xMax]
    }
    soft_blockage $block $left $bottom [$core xMax] [expr {$top + $mouth}]
    set below $top
}
