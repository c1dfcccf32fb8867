.. Generated from the routed layout by scripts/crossing_table.tcl (make doc/generated/crossings.rst). Do not edit.

These figures come from the routed layout of commit ``531e509``, run 34.

====  ==============  ======  ===========  =====  ==========  =====  ======
Lane  Pointer         Corner  Spread (ns)  Limit  Delay (ns)  Limit  Result
====  ==============  ======  ===========  =====  ==========  =====  ======
0     ``write_gray``  slow    0.169        2.0    0.443       6.0    pass
0     ``write_gray``  fast    0.072        2.0    0.184       6.0    pass
0     ``read_gray``   slow    0.383        2.0    0.468       6.0    pass
0     ``read_gray``   fast    0.145        2.0    0.191       6.0    pass
1     ``write_gray``  slow    0.190        2.0    0.445       6.0    pass
1     ``write_gray``  fast    0.080        2.0    0.184       6.0    pass
1     ``read_gray``   slow    0.288        2.0    0.459       6.0    pass
1     ``read_gray``   fast    0.125        2.0    0.188       6.0    pass
2     ``write_gray``  slow    0.216        2.0    0.494       6.0    pass
2     ``write_gray``  fast    0.085        2.0    0.200       6.0    pass
2     ``read_gray``   slow    0.299        2.0    0.475       6.0    pass
2     ``read_gray``   fast    0.127        2.0    0.193       6.0    pass
3     ``write_gray``  slow    0.154        2.0    0.465       6.0    pass
3     ``write_gray``  fast    0.062        2.0    0.191       6.0    pass
3     ``read_gray``   slow    0.317        2.0    0.483       6.0    pass
3     ``read_gray``   fast    0.133        2.0    0.196       6.0    pass
====  ==============  ======  ===========  =====  ==========  =====  ======

====  ======  =================  ================  =========  ======
Lane  Corner  Setup margin (ns)  Hold margin (ns)  Limit      Result
====  ======  =================  ================  =========  ======
0     slow    +2.685             +2.293            0 or more  pass
0     fast    +2.610             +2.646            0 or more  pass
1     slow    +2.759             +2.183            0 or more  pass
1     fast    +2.627             +2.617            0 or more  pass
2     slow    +2.732             +2.209            0 or more  pass
2     fast    +2.616             +2.626            0 or more  pass
3     slow    +2.637             +2.464            0 or more  pass
3     fast    +2.577             +2.736            0 or more  pass
====  ======  =================  ================  =========  ======

Worst figures: spread 0.383 / 0.145 ns, delay 0.494 / 0.200 ns, capture setup +2.637 / +2.577 ns, hold +2.183 / +2.617 ns (slow / fast).
