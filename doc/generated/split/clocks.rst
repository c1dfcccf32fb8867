.. Generated from the routed layout by scripts/clock_table.tcl (make doc/generated/clocks.rst). Do not edit.

These figures come from the routed layout of commit ``98670b3``, run 36, in the functional mode.

=============  ======  =====  =============  ===========  =========  =====  ===============  ======
Clock          Corner  Sinks  Earliest (ns)  Latest (ns)  Skew (ns)  Limit  Insertion limit  Result
=============  ======  =====  =============  ===========  =========  =====  ===============  ======
``core_clk``   slow    7241   1.748          2.350        0.417      0.6    2.7              pass
``core_clk``   fast    7241   0.779          1.059        0.198      0.6    2.7              pass
``lane0_clk``  slow    312    0.831          0.954        0.035      0.5    2.7              pass
``lane0_clk``  fast    312    0.353          0.406        0.016      0.5    2.7              pass
``lane1_clk``  slow    312    1.044          1.190        0.037      0.5    2.7              pass
``lane1_clk``  fast    312    0.433          0.501        0.023      0.5    2.7              pass
``lane2_clk``  slow    312    0.735          0.873        0.061      0.5    2.7              pass
``lane2_clk``  fast    312    0.306          0.373        0.035      0.5    2.7              pass
``lane3_clk``  slow    312    0.712          0.826        0.039      0.5    2.7              pass
``lane3_clk``  fast    312    0.301          0.356        0.024      0.5    2.7              pass
=============  ======  =====  =============  ===========  =========  =====  ===============  ======

The 352 ``core_clk`` registers on the north and east ports see a mean clock arrival of 2.126 ns at the slow corner and 0.952 ns at the fast corner.
The scan shift mode gives the same figures at both corners.
