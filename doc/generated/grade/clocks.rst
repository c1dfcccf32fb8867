.. Generated from the routed layout by scripts/clock_table.tcl (make doc/generated/clocks.rst). Do not edit.

These figures come from the routed layout of commit ``94255ba``, run 17, in the functional mode.

=============  ======  =====  =============  ===========  =========  =====  ===============  ======
Clock          Corner  Sinks  Earliest (ns)  Latest (ns)  Skew (ns)  Limit  Insertion limit  Result
=============  ======  =====  =============  ===========  =========  =====  ===============  ======
``core_clk``   slow    6970   1.714          2.592        0.698      0.6    2.7              FAIL
``core_clk``   fast    6970   0.749          1.125        0.297      0.6    2.7              pass
``lane0_clk``  slow    312    0.790          0.915        0.041      0.5    2.7              pass
``lane0_clk``  fast    312    0.340          0.394        0.018      0.5    2.7              pass
``lane1_clk``  slow    312    0.718          0.836        0.042      0.5    2.7              pass
``lane1_clk``  fast    312    0.304          0.363        0.026      0.5    2.7              pass
``lane2_clk``  slow    312    0.717          0.825        0.033      0.5    2.7              pass
``lane2_clk``  fast    312    0.298          0.362        0.033      0.5    2.7              pass
``lane3_clk``  slow    312    0.744          0.858        0.035      0.5    2.7              pass
``lane3_clk``  fast    312    0.315          0.372        0.024      0.5    2.7              pass
=============  ======  =====  =============  ===========  =========  =====  ===============  ======

The 352 ``core_clk`` registers on the north and east ports see a mean clock arrival of 2.045 ns at the slow corner and 0.891 ns at the fast corner.
The scan shift mode gives the same figures at both corners.
