.. Generated from the routed layout by scripts/clock_table.tcl (make doc/generated/clocks.rst). Do not edit.

These figures come from the routed layout of commit ``397949a``, run 37, in the functional mode.

=============  ======  =====  =============  ===========  =========  =====  ===============  ======
Clock          Corner  Sinks  Earliest (ns)  Latest (ns)  Skew (ns)  Limit  Insertion limit  Result
=============  ======  =====  =============  ===========  =========  =====  ===============  ======
``core_clk``   slow    7314   1.800          2.424        0.434      0.6    2.7              pass
``core_clk``   fast    7314   0.811          1.085        0.189      0.6    2.7              pass
``lane0_clk``  slow    312    0.794          0.915        0.037      0.5    2.7              pass
``lane0_clk``  fast    312    0.332          0.389        0.023      0.5    2.7              pass
``lane1_clk``  slow    312    0.788          0.921        0.050      0.5    2.7              pass
``lane1_clk``  fast    312    0.342          0.409        0.032      0.5    2.7              pass
``lane2_clk``  slow    312    0.758          0.886        0.049      0.5    2.7              pass
``lane2_clk``  fast    312    0.326          0.378        0.017      0.5    2.7              pass
``lane3_clk``  slow    312    0.769          0.876        0.027      0.5    2.7              pass
``lane3_clk``  fast    312    0.325          0.375        0.016      0.5    2.7              pass
=============  ======  =====  =============  ===========  =========  =====  ===============  ======

The 352 ``core_clk`` registers on the north and east ports see a mean clock arrival of 2.175 ns at the slow corner and 0.972 ns at the fast corner.
The scan shift mode gives the same figures at both corners.
