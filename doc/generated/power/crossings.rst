.. Generated from the routed layout by scripts/crossing_table.tcl (make doc/generated/crossings.rst). Do not edit.

These figures come from the routed layout of commit ``3d9550d``, run 33.

====  ==============  ======  ===========  =====  ==========  =====  ======
Lane  Pointer         Corner  Spread (ns)  Limit  Delay (ns)  Limit  Result
====  ==============  ======  ===========  =====  ==========  =====  ======
0     ``write_gray``  slow    0.225        2.0    0.422       6.0    pass
0     ``write_gray``  fast    0.095        2.0    0.177       6.0    pass
0     ``read_gray``   slow    0.304        2.0    0.451       6.0    pass
0     ``read_gray``   fast    0.132        2.0    0.185       6.0    pass
1     ``write_gray``  slow    0.194        2.0    0.438       6.0    pass
1     ``write_gray``  fast    0.081        2.0    0.182       6.0    pass
1     ``read_gray``   slow    0.434        2.0    0.608       6.0    pass
1     ``read_gray``   fast    0.177        2.0    0.246       6.0    pass
2     ``write_gray``  slow    0.143        2.0    0.430       6.0    pass
2     ``write_gray``  fast    0.063        2.0    0.179       6.0    pass
2     ``read_gray``   slow    0.306        2.0    0.472       6.0    pass
2     ``read_gray``   fast    0.129        2.0    0.192       6.0    pass
3     ``write_gray``  slow    0.146        2.0    0.439       6.0    pass
3     ``write_gray``  fast    0.063        2.0    0.182       6.0    pass
3     ``read_gray``   slow    0.302        2.0    0.467       6.0    pass
3     ``read_gray``   fast    0.126        2.0    0.191       6.0    pass
====  ==============  ======  ===========  =====  ==========  =====  ======

====  ======  =================  ================  =========  ======
Lane  Corner  Setup margin (ns)  Hold margin (ns)  Limit      Result
====  ======  =================  ================  =========  ======
0     slow    +2.970             +1.880            0 or more  pass
0     fast    +2.709             +2.488            0 or more  pass
1     slow    +2.678             +2.456            0 or more  pass
1     fast    +2.593             +2.731            0 or more  pass
2     slow    +2.642             +2.454            0 or more  pass
2     fast    +2.573             +2.729            0 or more  pass
3     slow    +2.624             +2.492            0 or more  pass
3     fast    +2.564             +2.748            0 or more  pass
====  ======  =================  ================  =========  ======

Worst figures: spread 0.434 / 0.177 ns, delay 0.608 / 0.246 ns, capture setup +2.624 / +2.564 ns, hold +1.880 / +2.488 ns (slow / fast).
