# the cell that drives pwr_valid loses its input, which then floats
/^ *sg13g2_[a-z0-9_]* [^ ]* *(\.A([^)]*),$/ {
    N
    s/(\.A([^)]*),\(\n *\.X(pwr_valid));\)$/(.A(),\1/
}
