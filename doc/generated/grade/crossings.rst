.. Generated from the routed layout by scripts/crossing_table.tcl (make doc/generated/crossings.rst). Do not edit.

These figures come from the routed layout of commit ``94255ba``, run 17.

====  ==============  ======  ===========  =====  ==========  =====  ======
Lane  Pointer         Corner  Spread (ns)  Limit  Delay (ns)  Limit  Result
====  ==============  ======  ===========  =====  ==========  =====  ======
0     ``write_gray``  slow    0.144        2.0    0.437       6.0    pass
0     ``write_gray``  fast    0.061        2.0    0.181       6.0    pass
0     ``read_gray``   slow    0.269        2.0    0.440       6.0    pass
0     ``read_gray``   fast    0.116        2.0    0.182       6.0    pass
1     ``write_gray``  slow    0.159        2.0    0.442       6.0    pass
1     ``write_gray``  fast    0.064        2.0    0.184       6.0    pass
1     ``read_gray``   slow    0.271        2.0    0.472       6.0    pass
1     ``read_gray``   fast    0.116        2.0    0.193       6.0    pass
2     ``write_gray``  slow    0.137        2.0    0.440       6.0    pass
2     ``write_gray``  fast    0.054        2.0    0.182       6.0    pass
2     ``read_gray``   slow    0.286        2.0    0.467       6.0    pass
2     ``read_gray``   fast    0.120        2.0    0.191       6.0    pass
3     ``write_gray``  slow    0.139        2.0    0.433       6.0    pass
3     ``write_gray``  fast    0.058        2.0    0.180       6.0    pass
3     ``read_gray``   slow    0.263        2.0    0.454       6.0    pass
3     ``read_gray``   fast    0.113        2.0    0.187       6.0    pass
====  ==============  ======  ===========  =====  ==========  =====  ======

====  ======  =================  ================  =========  ======
Lane  Corner  Setup margin (ns)  Hold margin (ns)  Limit      Result
====  ======  =================  ================  =========  ======
0     slow    +2.588             +2.405            0 or more  pass
0     fast    +2.562             +2.700            0 or more  pass
1     slow    +2.655             +2.484            0 or more  pass
1     fast    +2.579             +2.742            0 or more  pass
2     slow    +2.650             +2.489            0 or more  pass
2     fast    +2.572             +2.753            0 or more  pass
3     slow    +2.657             +2.458            0 or more  pass
3     fast    +2.577             +2.732            0 or more  pass
====  ======  =================  ================  =========  ======

Worst figures: spread 0.286 / 0.120 ns, delay 0.472 / 0.193 ns, capture setup +2.588 / +2.562 ns, hold +2.405 / +2.700 ns (slow / fast).
