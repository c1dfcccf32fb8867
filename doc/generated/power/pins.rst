.. Generated from the final layout by scripts/pin_table.tcl (make doc/generated/pins.rst). Do not edit.

These figures come from the final layout of commit ``e2ccdc2``, run 38.
The outline is 2303.52 x 1451.52 um with its origin at the lower left corner, and the core area runs from (10.08, 11.34) to (2293.44, 1440.18) um.
Each of the 210 signal pins is a shape of 0.72 x 0.20 um (depth into the block x width) on the edge. Positions are the pin centres, y on the west and east edges and x on the north and south edges.

=====  ====  ======  ============  =========  =======  =========================================================================================================
Side   Pins  Layer   Pitch (um)    From (um)  To (um)  Order, first to last
=====  ====  ======  ============  =========  =======  =========================================================================================================
West   12    Metal3  4.20          1284.78    1238.58  ``lane0_rst_n``, ``lane0_data[7:4]``, ``lane0_clk``, ``lane0_data[3:0]``, ``scan_in[0]``, ``scan_out[0]``
West   12    Metal3  4.20          927.36     881.16   ``lane1_rst_n``, ``lane1_data[7:4]``, ``lane1_clk``, ``lane1_data[3:0]``, ``scan_in[1]``, ``scan_out[1]``
West   12    Metal3  4.20          570.36     524.16   ``lane2_rst_n``, ``lane2_data[7:4]``, ``lane2_clk``, ``lane2_data[3:0]``, ``scan_in[2]``, ``scan_out[2]``
West   12    Metal3  4.20          212.94     166.74   ``lane3_rst_n``, ``lane3_data[7:4]``, ``lane3_clk``, ``lane3_data[3:0]``, ``scan_in[3]``, ``scan_out[3]``
North  66    Metal2  3.84 to 4.32  444.48     717.60   ``traj_valid``, ``traj_ready``, ``traj_data[63:0]``
East   84    Metal3  2.94 to 3.36  858.48     589.68   ``flush_valid``, ``flush_ready``, ``flush_last``, ``flush_data[63:0]``, ``pwr_valid``, ``pwr_data[15:0]``
South  12    Metal2  3.84 to 4.32  1451.04    1497.12  ``scan_in[4:7]``, ``scan_en``, ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_out[4:7]``
=====  ====  ======  ============  =========  =======  =========================================================================================================

===  =========  ======  ==========  ==========  ===================  ==================  ==============  ==================
Net  Layer      Straps  Width (um)  Pitch (um)  First centre x (um)  Last centre x (um)  From y (um)     To y (um)
===  =========  ======  ==========  ==========  ===================  ==================  ==============  ==================
VDD  TopMetal1  45      4.00        50.40       47.88                2265.48             11.12           1440.40
VSS  TopMetal1  46      4.00        50.40       22.68                2290.68             10.71 to 11.12  1440.40 to 1440.81
===  =========  ======  ==========  ==========  ===================  ==================  ==============  ==================

The supply pins also hold 3 shorter shapes:

- VSS on TopMetal1, centre at x 943.28 um, from y 948.56 to 964.53 um
- VSS on TopMetal1, centre at x 943.28 um, from y 759.15 to 775.12 um
- VSS on TopMetal1, centre at x 943.28 um, from y 486.99 to 692.37 um
