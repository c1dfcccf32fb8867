.. Generated from the routed layout by scripts/crossing_table.tcl (make doc/generated/crossings.rst). Do not edit.

These figures come from the routed layout of commit ``41be2ec``, run 31.

====  ==============  ======  ===========  =====  ==========  =====  ======
Lane  Pointer         Corner  Spread (ns)  Limit  Delay (ns)  Limit  Result
====  ==============  ======  ===========  =====  ==========  =====  ======
0     ``write_gray``  slow    0.196        2.0    0.444       6.0    pass
0     ``write_gray``  fast    0.081        2.0    0.184       6.0    pass
0     ``read_gray``   slow    0.271        2.0    0.459       6.0    pass
0     ``read_gray``   fast    0.116        2.0    0.188       6.0    pass
1     ``write_gray``  slow    0.273        2.0    0.545       6.0    pass
1     ``write_gray``  fast    0.103        2.0    0.216       6.0    pass
1     ``read_gray``   slow    0.317        2.0    0.450       6.0    pass
1     ``read_gray``   fast    0.137        2.0    0.184       6.0    pass
2     ``write_gray``  slow    0.163        2.0    0.454       6.0    pass
2     ``write_gray``  fast    0.067        2.0    0.187       6.0    pass
2     ``read_gray``   slow    0.317        2.0    0.484       6.0    pass
2     ``read_gray``   fast    0.135        2.0    0.197       6.0    pass
3     ``write_gray``  slow    0.155        2.0    0.450       6.0    pass
3     ``write_gray``  fast    0.063        2.0    0.186       6.0    pass
3     ``read_gray``   slow    0.336        2.0    0.458       6.0    pass
3     ``read_gray``   fast    0.141        2.0    0.186       6.0    pass
====  ==============  ======  ===========  =====  ==========  =====  ======

====  ======  =================  ================  =========  ======
Lane  Corner  Setup margin (ns)  Hold margin (ns)  Limit      Result
====  ======  =================  ================  =========  ======
0     slow    +2.625             +2.367            0 or more  pass
0     fast    +2.568             +2.697            0 or more  pass
1     slow    +2.656             +2.326            0 or more  pass
1     fast    +2.597             +2.670            0 or more  pass
2     slow    +2.721             +2.386            0 or more  pass
2     fast    +2.602             +2.707            0 or more  pass
3     slow    +2.656             +2.452            0 or more  pass
3     fast    +2.575             +2.737            0 or more  pass
====  ======  =================  ================  =========  ======

Worst figures: spread 0.336 / 0.141 ns, delay 0.545 / 0.216 ns, capture setup +2.625 / +2.568 ns, hold +2.326 / +2.670 ns (slow / fast).
