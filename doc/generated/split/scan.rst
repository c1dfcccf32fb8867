.. Generated from the placement log by scripts/scan_table.tcl (make doc/generated/scan.rst). Do not edit.

These figures come from the placed layout of commit ``9753d97``, run 38.

=====  =============  =====  ==============  ===============
Chain  Clock          Flops  Input           Output
=====  =============  =====  ==============  ===============
0      ``lane0_clk``  312    ``scan_in[0]``  ``scan_out[0]``
1      ``lane1_clk``  312    ``scan_in[1]``  ``scan_out[1]``
2      ``lane2_clk``  312    ``scan_in[2]``  ``scan_out[2]``
3      ``lane3_clk``  312    ``scan_in[3]``  ``scan_out[3]``
4      ``core_clk``   1831   ``scan_in[4]``  ``scan_out[4]``
5      ``core_clk``   1831   ``scan_in[5]``  ``scan_out[5]``
6      ``core_clk``   1831   ``scan_in[6]``  ``scan_out[6]``
7      ``core_clk``   1829   ``scan_in[7]``  ``scan_out[7]``
=====  =============  =====  ==============  ===============

The chains hold 8570 flip-flops. The longest chain of 1831 takes 1831 shift cycles, 73.2 us at 25 MHz, to load or unload.
