.. Generated from the routed layout by scripts/crossing_table.tcl (make doc/generated/crossings.rst). Do not edit.

These figures come from the routed layout of commit ``98670b3``, run 36.

====  ==============  ======  ===========  =====  ==========  =====  ======
Lane  Pointer         Corner  Spread (ns)  Limit  Delay (ns)  Limit  Result
====  ==============  ======  ===========  =====  ==========  =====  ======
0     ``write_gray``  slow    0.170        2.0    0.424       6.0    pass
0     ``write_gray``  fast    0.074        2.0    0.177       6.0    pass
0     ``read_gray``   slow    0.311        2.0    0.474       6.0    pass
0     ``read_gray``   fast    0.133        2.0    0.193       6.0    pass
1     ``write_gray``  slow    0.286        2.0    0.552       6.0    pass
1     ``write_gray``  fast    0.108        2.0    0.218       6.0    pass
1     ``read_gray``   slow    0.295        2.0    0.487       6.0    pass
1     ``read_gray``   fast    0.126        2.0    0.197       6.0    pass
2     ``write_gray``  slow    0.151        2.0    0.464       6.0    pass
2     ``write_gray``  fast    0.063        2.0    0.191       6.0    pass
2     ``read_gray``   slow    0.284        2.0    0.475       6.0    pass
2     ``read_gray``   fast    0.122        2.0    0.193       6.0    pass
3     ``write_gray``  slow    0.159        2.0    0.461       6.0    pass
3     ``write_gray``  fast    0.061        2.0    0.190       6.0    pass
3     ``read_gray``   slow    0.279        2.0    0.490       6.0    pass
3     ``read_gray``   fast    0.123        2.0    0.198       6.0    pass
====  ==============  ======  ===========  =====  ==========  =====  ======

====  ======  =================  ================  =========  ======
Lane  Corner  Setup margin (ns)  Hold margin (ns)  Limit      Result
====  ======  =================  ================  =========  ======
0     slow    +2.633             +2.347            0 or more  pass
0     fast    +2.568             +2.690            0 or more  pass
1     slow    +2.846             +2.117            0 or more  pass
1     fast    +2.652             +2.595            0 or more  pass
2     slow    +2.689             +2.469            0 or more  pass
2     fast    +2.589             +2.738            0 or more  pass
3     slow    +2.628             +2.504            0 or more  pass
3     fast    +2.560             +2.756            0 or more  pass
====  ======  =================  ================  =========  ======

Worst figures: spread 0.311 / 0.133 ns, delay 0.552 / 0.218 ns, capture setup +2.628 / +2.560 ns, hold +2.117 / +2.595 ns (slow / fast).
