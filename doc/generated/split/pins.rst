.. Generated from the final layout by scripts/pin_table.tcl (make doc/generated/pins.rst). Do not edit.

These figures come from the final layout of commit ``9753d97``, run 38.
The outline is 2452.32 x 1546.02 um with its origin at the lower left corner, and the core area runs from (10.08, 11.34) to (2442.24, 1534.68) um.
Each of the 210 signal pins is a shape of 0.72 x 0.20 um (depth into the block x width) on the edge. Positions are the pin centres, y on the west and east edges and x on the north and south edges.

=====  ====  ======  ============  =========  =======  =========================================================================================================
Side   Pins  Layer   Pitch (um)    From (um)  To (um)  Order, first to last
=====  ====  ======  ============  =========  =======  =========================================================================================================
West   12    Metal3  4.20          1367.52    1321.32  ``lane0_rst_n``, ``lane0_data[7:4]``, ``lane0_clk``, ``lane0_data[3:0]``, ``scan_in[0]``, ``scan_out[0]``
West   12    Metal3  4.20          986.58     940.38   ``lane1_rst_n``, ``lane1_data[7:4]``, ``lane1_clk``, ``lane1_data[3:0]``, ``scan_in[1]``, ``scan_out[1]``
West   12    Metal3  4.20          605.64     559.44   ``lane2_rst_n``, ``lane2_data[7:4]``, ``lane2_clk``, ``lane2_data[3:0]``, ``scan_in[2]``, ``scan_out[2]``
West   12    Metal3  4.20          224.70     178.50   ``lane3_rst_n``, ``lane3_data[7:4]``, ``lane3_clk``, ``lane3_data[3:0]``, ``scan_in[3]``, ``scan_out[3]``
North  66    Metal2  3.84 to 4.32  481.44     754.56   ``traj_valid``, ``traj_ready``, ``traj_data[63:0]``
East   67    Metal3  4.20          1163.40    886.20   ``flush_valid``, ``flush_ready``, ``flush_last``, ``flush_data[63:0]``
East   17    Metal3  4.20          238.56     171.36   ``pwr_valid``, ``pwr_data[15:0]``
South  12    Metal2  3.84 to 4.32  1211.52    1257.60  ``scan_in[4:7]``, ``scan_en``, ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_out[4:7]``
=====  ====  ======  ============  =========  =======  =========================================================================================================

===  =========  ======  ==========  ==========  ===================  ==================  ==============  ==================
Net  Layer      Straps  Width (um)  Pitch (um)  First centre x (um)  Last centre x (um)  From y (um)     To y (um)
===  =========  ======  ==========  ==========  ===================  ==================  ==============  ==================
VDD  TopMetal1  48      4.00        50.40       47.88                2416.68             11.12           1534.90 to 1535.31
VSS  TopMetal1  49      4.00        50.40       22.68                2441.88             10.71 to 11.12  1534.90
===  =========  ======  ==========  ==========  ===================  ==================  ==============  ==================

The supply pins also hold 6 shorter shapes:

- VDD on TopMetal1, centre at x 1777.76 um, from y 241.29 to 446.67 um
- VDD on TopMetal1, centre at x 1777.76 um, from y 11.12 to 174.51 um
- VSS on TopMetal1, centre at x 1549.76 um, from y 1348.83 to 1534.90 um
- VSS on TopMetal1, centre at x 1549.76 um, from y 1038.87 to 1266.93 um
- VSS on TopMetal1, centre at x 1549.76 um, from y 781.83 to 1009.89 um
- VSS on TopMetal1, centre at x 1549.76 um, from y 471.87 to 699.93 um
