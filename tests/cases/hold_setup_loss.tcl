# a delay cell in front of the worst setup endpoint at the slow corner
set block [ord::get_db_block]
set path [lindex [find_timing_paths -path_delay max -scenes func_slow -sort_by_slack] 0]
set endpoint [$block findITerm [get_full_name [get_property $path endpoint]]]
set net [$endpoint getNet]
set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] setup_loss_delay]
set delayed [odb::dbNet_create $block setup_loss_net]
$endpoint disconnect
[$delay findITerm A] connect $net
[$delay findITerm X] connect $delayed
$endpoint connect $delayed
lassign [[$endpoint getInst] getLocation] x y
$delay setLocation $x $y
$delay setPlacementStatus PLACED
