.. Generated from the routed layout by scripts/clock_table.tcl (make doc/generated/clocks.rst). Do not edit.

These figures come from the routed layout of commit ``531e509``, run 34, in the functional mode.

=============  ======  =====  =============  ===========  =========  =====  ===============  ======
Clock          Corner  Sinks  Earliest (ns)  Latest (ns)  Skew (ns)  Limit  Insertion limit  Result
=============  ======  =====  =============  ===========  =========  =====  ===============  ======
``core_clk``   slow    7189   1.865          2.474        0.412      0.6    2.7              pass
``core_clk``   fast    7189   0.824          1.089        0.177      0.6    2.7              pass
``lane0_clk``  slow    312    0.854          1.025        0.081      0.5    2.7              pass
``lane0_clk``  fast    312    0.368          0.449        0.042      0.5    2.7              pass
``lane1_clk``  slow    312    0.984          1.134        0.046      0.5    2.7              pass
``lane1_clk``  fast    312    0.413          0.478        0.021      0.5    2.7              pass
``lane2_clk``  slow    312    0.921          1.089        0.071      0.5    2.7              pass
``lane2_clk``  fast    312    0.393          0.462        0.028      0.5    2.7              pass
``lane3_clk``  slow    312    0.728          0.825        0.021      0.5    2.7              pass
``lane3_clk``  fast    312    0.309          0.358        0.017      0.5    2.7              pass
=============  ======  =====  =============  ===========  =========  =====  ===============  ======

The 352 ``core_clk`` registers on the north and east ports see a mean clock arrival of 2.229 ns at the slow corner and 0.980 ns at the fast corner.
The scan shift mode gives the same figures at both corners.
