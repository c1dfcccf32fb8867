.. Generated from the routed layout by scripts/clock_table.tcl (make doc/generated/clocks.rst). Do not edit.

These figures come from the routed layout of commit ``a08cbe9``, run 35, in the functional mode.

=============  ======  =====  =============  ===========  =========  =====  ===============  ======
Clock          Corner  Sinks  Earliest (ns)  Latest (ns)  Skew (ns)  Limit  Insertion limit  Result
=============  ======  =====  =============  ===========  =========  =====  ===============  ======
``core_clk``   slow    7197   1.690          2.285        0.418      0.6    2.7              pass
``core_clk``   fast    7197   0.713          1.029        0.240      0.6    2.7              pass
``lane0_clk``  slow    312    0.844          0.990        0.058      0.5    2.7              pass
``lane0_clk``  fast    312    0.371          0.440        0.030      0.5    2.7              pass
``lane1_clk``  slow    312    0.819          0.953        0.048      0.5    2.7              pass
``lane1_clk``  fast    312    0.350          0.407        0.020      0.5    2.7              pass
``lane2_clk``  slow    312    0.760          0.874        0.035      0.5    2.7              pass
``lane2_clk``  fast    312    0.324          0.377        0.019      0.5    2.7              pass
``lane3_clk``  slow    312    0.745          0.868        0.045      0.5    2.7              pass
``lane3_clk``  fast    312    0.318          0.374        0.023      0.5    2.7              pass
=============  ======  =====  =============  ===========  =========  =====  ===============  ======

The 352 ``core_clk`` registers on the north and east ports see a mean clock arrival of 2.050 ns at the slow corner and 0.909 ns at the fast corner.
The scan shift mode gives the same figures at both corners.
