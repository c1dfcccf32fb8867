.. Generated from the routed layout by scripts/clock_table.tcl (make doc/generated/clocks.rst). Do not edit.

These figures come from the routed layout of commit ``41be2ec``, run 31, in the functional mode.

=============  ======  =====  =============  ===========  =========  =====  ===============  ======
Clock          Corner  Sinks  Earliest (ns)  Latest (ns)  Skew (ns)  Limit  Insertion limit  Result
=============  ======  =====  =============  ===========  =========  =====  ===============  ======
``core_clk``   slow    6967   1.657          2.551        0.719      0.6    2.7              FAIL
``core_clk``   fast    6967   0.729          1.115        0.309      0.6    2.7              pass
``lane0_clk``  slow    312    0.977          1.139        0.059      0.5    2.7              pass
``lane0_clk``  fast    312    0.427          0.502        0.030      0.5    2.7              pass
``lane1_clk``  slow    312    0.743          0.858        0.037      0.5    2.7              pass
``lane1_clk``  fast    312    0.312          0.372        0.027      0.5    2.7              pass
``lane2_clk``  slow    312    0.738          0.850        0.035      0.5    2.7              pass
``lane2_clk``  fast    312    0.310          0.363        0.020      0.5    2.7              pass
``lane3_clk``  slow    312    1.071          1.229        0.045      0.5    2.7              pass
``lane3_clk``  fast    312    0.467          0.541        0.025      0.5    2.7              pass
=============  ======  =====  =============  ===========  =========  =====  ===============  ======

The 352 ``core_clk`` registers on the north and east ports see a mean clock arrival of 2.018 ns at the slow corner and 0.889 ns at the fast corner.
The scan shift mode gives the same figures at both corners.
