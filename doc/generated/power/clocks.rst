.. Generated from the routed layout by scripts/clock_table.tcl (make doc/generated/clocks.rst). Do not edit.

These figures come from the routed layout of commit ``531e509``, run 34, in the functional mode.

=============  ======  =====  =============  ===========  =========  =====  ===============  ======
Clock          Corner  Sinks  Earliest (ns)  Latest (ns)  Skew (ns)  Limit  Insertion limit  Result
=============  ======  =====  =============  ===========  =========  =====  ===============  ======
``core_clk``   slow    7645   1.948          2.498        0.345      0.6    2.7              pass
``core_clk``   fast    7645   0.867          1.116        0.158      0.6    2.7              pass
``lane0_clk``  slow    312    0.798          0.911        0.030      0.5    2.7              pass
``lane0_clk``  fast    312    0.338          0.390        0.016      0.5    2.7              pass
``lane1_clk``  slow    312    0.848          0.975        0.038      0.5    2.7              pass
``lane1_clk``  fast    312    0.360          0.420        0.023      0.5    2.7              pass
``lane2_clk``  slow    312    0.727          0.839        0.035      0.5    2.7              pass
``lane2_clk``  fast    312    0.315          0.363        0.016      0.5    2.7              pass
``lane3_clk``  slow    312    0.716          0.841        0.050      0.5    2.7              pass
``lane3_clk``  fast    312    0.299          0.365        0.034      0.5    2.7              pass
=============  ======  =====  =============  ===========  =========  =====  ===============  ======

The 353 ``core_clk`` registers on the north and east ports see a mean clock arrival of 2.315 ns at the slow corner and 1.023 ns at the fast corner.
The scan shift mode gives the same figures at both corners.
