# the placement result must see a cell of the start that has moved by one site
set moved [$block findInst {u_deskew.released$_DFF_PP0_}]
set location [$moved getLocation]
$moved setLocation [expr {[lindex $location 0] + 480}] [lindex $location 1]
