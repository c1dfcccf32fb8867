# a placement that breaks five rules of the floorplan check: a memory turned to MY,
# a cell inside a halo, a trajectory pin on the east edge, a core chain fed from
# a lane chain and a die away from the frozen outline
set block [ord::get_db_block]

set tile_bank [$block findInst u_tile_accumulator.u_image0.u_bank0.u_macro]
lassign [$tile_bank getLocation] x y
$tile_bank setPlacementStatus PLACED
$tile_bank setOrient MY
$tile_bank setLocation $x $y

set table [[$block findInst u_vector_stats.u_table.u_macro] getBBox]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setLocation [expr {[$table xMax] + 2000}] [$table yMin]
        break
    }
}

set pin [$block findBTerm traj_valid]
set layer [[ord::get_db] getTech]
set layer [$layer findLayer Metal3]
set die [$block getDieArea]
foreach bpin [$pin getBPins] {
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $pin]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - 400}] 700000 [$die xMax] 700200
$bpin setPlacementStatus FIRM

set lane_flop {}
set core_flop {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {$lane_flop eq "" && [string match {g_lane\\\[0\\\].*} [$inst getName]]} {
        set lane_flop $inst
    }
    if {$core_flop eq "" && [string match u_vector_stats.* [$inst getName]]} {
        set core_flop $inst
    }
}
set input [$core_flop findITerm SCD]
$input disconnect
$input connect [[$lane_flop findITerm Q] getNet]

# a die grown by one row height, away from the frozen outline
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 3780}]]
