.. Generated from the routed layout by scripts/crossing_table.tcl (make doc/generated/crossings.rst). Do not edit.

These figures come from the routed layout of commit ``531e509``, run 34.

====  ==============  ======  ===========  =====  ==========  =====  ======
Lane  Pointer         Corner  Spread (ns)  Limit  Delay (ns)  Limit  Result
====  ==============  ======  ===========  =====  ==========  =====  ======
0     ``write_gray``  slow    0.248        2.0    0.501       6.0    pass
0     ``write_gray``  fast    0.097        2.0    0.203       6.0    pass
0     ``read_gray``   slow    0.317        2.0    0.463       6.0    pass
0     ``read_gray``   fast    0.137        2.0    0.189       6.0    pass
1     ``write_gray``  slow    0.203        2.0    0.441       6.0    pass
1     ``write_gray``  fast    0.085        2.0    0.184       6.0    pass
1     ``read_gray``   slow    0.287        2.0    0.459       6.0    pass
1     ``read_gray``   fast    0.128        2.0    0.188       6.0    pass
2     ``write_gray``  slow    0.174        2.0    0.459       6.0    pass
2     ``write_gray``  fast    0.072        2.0    0.189       6.0    pass
2     ``read_gray``   slow    0.316        2.0    0.490       6.0    pass
2     ``read_gray``   fast    0.135        2.0    0.198       6.0    pass
3     ``write_gray``  slow    0.277        2.0    0.564       6.0    pass
3     ``write_gray``  fast    0.104        2.0    0.221       6.0    pass
3     ``read_gray``   slow    0.324        2.0    0.498       6.0    pass
3     ``read_gray``   fast    0.138        2.0    0.200       6.0    pass
====  ==============  ======  ===========  =====  ==========  =====  ======

====  ======  =================  ================  =========  ======
Lane  Corner  Setup margin (ns)  Hold margin (ns)  Limit      Result
====  ======  =================  ================  =========  ======
0     slow    +2.631             +2.394            0 or more  pass
0     fast    +2.569             +2.707            0 or more  pass
1     slow    +2.629             +2.327            0 or more  pass
1     fast    +2.580             +2.668            0 or more  pass
2     slow    +2.527             +2.460            0 or more  pass
2     fast    +2.540             +2.735            0 or more  pass
3     slow    +2.638             +2.481            0 or more  pass
3     fast    +2.570             +2.747            0 or more  pass
====  ======  =================  ================  =========  ======

Worst figures: spread 0.324 / 0.138 ns, delay 0.564 / 0.221 ns, capture setup +2.527 / +2.540 ns, hold +2.327 / +2.668 ns (slow / fast).
