.. Generated from the routed layout by scripts/crossing_table.tcl (make doc/generated/crossings.rst). Do not edit.

These figures come from the routed layout of commit ``397949a``, run 37.

====  ==============  ======  ===========  =====  ==========  =====  ======
Lane  Pointer         Corner  Spread (ns)  Limit  Delay (ns)  Limit  Result
====  ==============  ======  ===========  =====  ==========  =====  ======
0     ``write_gray``  slow    0.166        2.0    0.432       6.0    pass
0     ``write_gray``  fast    0.068        2.0    0.180       6.0    pass
0     ``read_gray``   slow    0.284        2.0    0.476       6.0    pass
0     ``read_gray``   fast    0.126        2.0    0.194       6.0    pass
1     ``write_gray``  slow    0.163        2.0    0.468       6.0    pass
1     ``write_gray``  fast    0.069        2.0    0.191       6.0    pass
1     ``read_gray``   slow    0.326        2.0    0.477       6.0    pass
1     ``read_gray``   fast    0.139        2.0    0.194       6.0    pass
2     ``write_gray``  slow    0.173        2.0    0.447       6.0    pass
2     ``write_gray``  fast    0.069        2.0    0.185       6.0    pass
2     ``read_gray``   slow    0.344        2.0    0.484       6.0    pass
2     ``read_gray``   fast    0.145        2.0    0.196       6.0    pass
3     ``write_gray``  slow    0.180        2.0    0.474       6.0    pass
3     ``write_gray``  fast    0.071        2.0    0.194       6.0    pass
3     ``read_gray``   slow    0.371        2.0    0.524       6.0    pass
3     ``read_gray``   fast    0.153        2.0    0.209       6.0    pass
====  ==============  ======  ===========  =====  ==========  =====  ======

====  ======  =================  ================  =========  ======
Lane  Corner  Setup margin (ns)  Hold margin (ns)  Limit      Result
====  ======  =================  ================  =========  ======
0     slow    +2.693             +2.399            0 or more  pass
0     fast    +2.597             +2.710            0 or more  pass
1     slow    +2.580             +2.367            0 or more  pass
1     fast    +2.565             +2.679            0 or more  pass
2     slow    +2.535             +2.435            0 or more  pass
2     fast    +2.540             +2.715            0 or more  pass
3     slow    +2.685             +2.419            0 or more  pass
3     fast    +2.592             +2.721            0 or more  pass
====  ======  =================  ================  =========  ======

Worst figures: spread 0.371 / 0.153 ns, delay 0.524 / 0.209 ns, capture setup +2.535 / +2.540 ns, hold +2.367 / +2.679 ns (slow / fast).
