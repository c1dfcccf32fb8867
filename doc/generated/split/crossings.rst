.. Generated from the routed layout by scripts/crossing_table.tcl (make doc/generated/crossings.rst). Do not edit.

These figures come from the routed layout of commit ``9753d97``, run 38.

====  ==============  ======  ===========  =====  ==========  =====  ======
Lane  Pointer         Corner  Spread (ns)  Limit  Delay (ns)  Limit  Result
====  ==============  ======  ===========  =====  ==========  =====  ======
0     ``write_gray``  slow    0.164        2.0    0.433       6.0    pass
0     ``write_gray``  fast    0.066        2.0    0.180       6.0    pass
0     ``read_gray``   slow    0.316        2.0    0.483       6.0    pass
0     ``read_gray``   fast    0.135        2.0    0.196       6.0    pass
1     ``write_gray``  slow    0.165        2.0    0.457       6.0    pass
1     ``write_gray``  fast    0.068        2.0    0.189       6.0    pass
1     ``read_gray``   slow    0.312        2.0    0.469       6.0    pass
1     ``read_gray``   fast    0.133        2.0    0.191       6.0    pass
2     ``write_gray``  slow    0.164        2.0    0.453       6.0    pass
2     ``write_gray``  fast    0.066        2.0    0.187       6.0    pass
2     ``read_gray``   slow    0.350        2.0    0.478       6.0    pass
2     ``read_gray``   fast    0.139        2.0    0.194       6.0    pass
3     ``write_gray``  slow    0.141        2.0    0.429       6.0    pass
3     ``write_gray``  fast    0.057        2.0    0.179       6.0    pass
3     ``read_gray``   slow    0.315        2.0    0.480       6.0    pass
3     ``read_gray``   fast    0.149        2.0    0.194       6.0    pass
====  ==============  ======  ===========  =====  ==========  =====  ======

====  ======  =================  ================  =========  ======
Lane  Corner  Setup margin (ns)  Hold margin (ns)  Limit      Result
====  ======  =================  ================  =========  ======
0     slow    +2.604             +2.364            0 or more  pass
0     fast    +2.558             +2.700            0 or more  pass
1     slow    +2.588             +2.307            0 or more  pass
1     fast    +2.563             +2.656            0 or more  pass
2     slow    +2.557             +2.382            0 or more  pass
2     fast    +2.549             +2.697            0 or more  pass
3     slow    +2.577             +2.408            0 or more  pass
3     fast    +2.556             +2.703            0 or more  pass
====  ======  =================  ================  =========  ======

Worst figures: spread 0.350 / 0.149 ns, delay 0.483 / 0.196 ns, capture setup +2.557 / +2.549 ns, hold +2.307 / +2.656 ns (slow / fast).
