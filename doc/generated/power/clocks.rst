.. Generated from the routed layout by scripts/clock_table.tcl (make doc/generated/clocks.rst). Do not edit.

These figures come from the routed layout of commit ``657953c``, run 37, in the functional mode.

=============  ======  =====  =============  ===========  =========  =====  ===============  ======
Clock          Corner  Sinks  Earliest (ns)  Latest (ns)  Skew (ns)  Limit  Insertion limit  Result
=============  ======  =====  =============  ===========  =========  =====  ===============  ======
``core_clk``   slow    7773   1.845          2.483        0.444      0.6    2.7              pass
``core_clk``   fast    7773   0.787          1.157        0.287      0.6    2.7              pass
``lane0_clk``  slow    312    0.790          0.913        0.040      0.5    2.7              pass
``lane0_clk``  fast    312    0.327          0.393        0.031      0.5    2.7              pass
``lane1_clk``  slow    312    0.778          0.882        0.021      0.5    2.7              pass
``lane1_clk``  fast    312    0.334          0.377        0.008      0.5    2.7              pass
``lane2_clk``  slow    312    0.756          0.881        0.045      0.5    2.7              pass
``lane2_clk``  fast    312    0.335          0.393        0.023      0.5    2.7              pass
``lane3_clk``  slow    312    0.807          0.920        0.028      0.5    2.7              pass
``lane3_clk``  fast    312    0.342          0.390        0.012      0.5    2.7              pass
=============  ======  =====  =============  ===========  =========  =====  ===============  ======

The 353 ``core_clk`` registers on the north and east ports see a mean clock arrival of 2.227 ns at the slow corner and 0.977 ns at the fast corner.
The scan shift mode differs in these rows:

=============  ======  =====  =============  ===========  =========
Clock          Corner  Sinks  Earliest (ns)  Latest (ns)  Skew (ns)
=============  ======  =====  =============  ===========  =========
``lane1_clk``  fast    312    0.334          0.378        0.009
=============  ======  =====  =============  ===========  =========
