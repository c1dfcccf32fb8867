.. Generated from the routed layout by scripts/clock_table.tcl (make doc/generated/clocks.rst). Do not edit.

These figures come from the routed layout of commit ``e2ccdc2``, run 38, in the functional mode.

=============  ======  =====  =============  ===========  =========  =====  ===============  ======
Clock          Corner  Sinks  Earliest (ns)  Latest (ns)  Skew (ns)  Limit  Insertion limit  Result
=============  ======  =====  =============  ===========  =========  =====  ===============  ======
``core_clk``   slow    7803   2.021          2.567        0.333      0.6    2.7              pass
``core_clk``   fast    7803   0.909          1.187        0.182      0.6    2.7              pass
``lane0_clk``  slow    312    0.785          0.895        0.028      0.5    2.7              pass
``lane0_clk``  fast    312    0.333          0.384        0.016      0.5    2.7              pass
``lane1_clk``  slow    312    1.013          1.168        0.048      0.5    2.7              pass
``lane1_clk``  fast    312    0.434          0.502        0.022      0.5    2.7              pass
``lane2_clk``  slow    312    0.741          0.859        0.040      0.5    2.7              pass
``lane2_clk``  fast    312    0.314          0.369        0.022      0.5    2.7              pass
``lane3_clk``  slow    312    0.745          0.855        0.032      0.5    2.7              pass
``lane3_clk``  fast    312    0.314          0.371        0.023      0.5    2.7              pass
=============  ======  =====  =============  ===========  =========  =====  ===============  ======

The 353 ``core_clk`` registers on the north and east ports see a mean clock arrival of 2.371 ns at the slow corner and 1.050 ns at the fast corner.
The scan shift mode gives the same figures at both corners.
