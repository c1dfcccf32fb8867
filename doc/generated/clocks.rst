.. Generated from the routed layout by scripts/clock_table.tcl (make doc/generated/clocks.rst). Do not edit.

These figures come from the routed layout of commit ``41be2ec``, run 31, in the functional mode.

=============  ======  =====  =============  ===========  =========  =====  ===============  ======
Clock          Corner  Sinks  Earliest (ns)  Latest (ns)  Skew (ns)  Limit  Insertion limit  Result
=============  ======  =====  =============  ===========  =========  =====  ===============  ======
``core_clk``   slow    6962   1.702          2.209        0.328      0.6    2.7              pass
``core_clk``   fast    6962   0.743          0.977        0.155      0.6    2.7              pass
``lane0_clk``  slow    312    0.752          0.895        0.064      0.5    2.7              pass
``lane0_clk``  fast    312    0.313          0.379        0.033      0.5    2.7              pass
``lane1_clk``  slow    312    0.745          0.875        0.051      0.5    2.7              pass
``lane1_clk``  fast    312    0.322          0.376        0.020      0.5    2.7              pass
``lane2_clk``  slow    312    0.725          0.845        0.044      0.5    2.7              pass
``lane2_clk``  fast    312    0.315          0.366        0.019      0.5    2.7              pass
``lane3_clk``  slow    312    0.722          0.839        0.041      0.5    2.7              pass
``lane3_clk``  fast    312    0.303          0.361        0.026      0.5    2.7              pass
=============  ======  =====  =============  ===========  =========  =====  ===============  ======

The 352 ``core_clk`` registers on the north and east ports see a mean clock arrival of 2.034 ns at the slow corner and 0.906 ns at the fast corner.
The scan shift mode gives the same figures at both corners.
