.. Generated from the routed layout by scripts/clock_table.tcl (make doc/generated/clocks.rst). Do not edit.

These figures come from the routed layout of commit ``41be2ec``, run 31, in the functional mode.

=============  ======  =====  =============  ===========  =========  =====  ===============  ======
Clock          Corner  Sinks  Earliest (ns)  Latest (ns)  Skew (ns)  Limit  Insertion limit  Result
=============  ======  =====  =============  ===========  =========  =====  ===============  ======
``core_clk``   slow    7132   1.705          2.309        0.425      0.6    2.7              pass
``core_clk``   fast    7132   0.744          0.993        0.171      0.6    2.7              pass
``lane0_clk``  slow    312    0.752          0.895        0.064      0.5    2.7              pass
``lane0_clk``  fast    312    0.313          0.379        0.033      0.5    2.7              pass
``lane1_clk``  slow    312    0.746          0.875        0.051      0.5    2.7              pass
``lane1_clk``  fast    312    0.322          0.376        0.020      0.5    2.7              pass
``lane2_clk``  slow    312    0.728          0.845        0.040      0.5    2.7              pass
``lane2_clk``  fast    312    0.316          0.366        0.017      0.5    2.7              pass
``lane3_clk``  slow    312    0.722          0.839        0.040      0.5    2.7              pass
``lane3_clk``  fast    312    0.303          0.362        0.026      0.5    2.7              pass
=============  ======  =====  =============  ===========  =========  =====  ===============  ======

The 352 ``core_clk`` registers on the north and east ports see a mean clock arrival of 2.042 ns at the slow corner and 0.909 ns at the fast corner.
The scan shift mode gives the same figures at both corners.
