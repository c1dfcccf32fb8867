# the cell that drives traj_ready has its input tied high, so the port is ready in reset
/^ *sg13g2_[a-z0-9_]* [^ ]* *(\.A([^)]*),$/ {
    N
    s/(\.A([^)]*),\(\n *\.X(traj_ready));\)$/(.A(1'b1),\1/
}
