.. Generated from the routed layout by scripts/clock_table.tcl (make doc/generated/clocks.rst). Do not edit.

These figures come from the routed layout of commit ``41be2ec``, run 31, in the functional mode.

=============  ======  =====  =============  ===========  =========  =====  ===============  ======
Clock          Corner  Sinks  Earliest (ns)  Latest (ns)  Skew (ns)  Limit  Insertion limit  Result
=============  ======  =====  =============  ===========  =========  =====  ===============  ======
``core_clk``   slow    7178   1.825          2.416        0.400      0.6    2.7              pass
``core_clk``   fast    7178   0.812          1.061        0.163      0.6    2.7              pass
``lane0_clk``  slow    312    0.827          0.943        0.029      0.5    2.7              pass
``lane0_clk``  fast    312    0.347          0.403        0.020      0.5    2.7              pass
``lane1_clk``  slow    312    0.859          1.019        0.070      0.5    2.7              pass
``lane1_clk``  fast    312    0.376          0.445        0.029      0.5    2.7              pass
``lane2_clk``  slow    312    0.816          0.931        0.029      0.5    2.7              pass
``lane2_clk``  fast    312    0.342          0.402        0.025      0.5    2.7              pass
``lane3_clk``  slow    312    0.737          0.839        0.024      0.5    2.7              pass
``lane3_clk``  fast    312    0.308          0.365        0.025      0.5    2.7              pass
=============  ======  =====  =============  ===========  =========  =====  ===============  ======

The 352 ``core_clk`` registers on the north and east ports see a mean clock arrival of 2.184 ns at the slow corner and 0.954 ns at the fast corner.
The scan shift mode gives the same figures at both corners.
