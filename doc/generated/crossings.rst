.. Generated from the routed layout by scripts/crossing_table.tcl (make doc/generated/crossings.rst). Do not edit.

These figures come from the routed layout of commit ``41be2ec``, run 31.

====  ==============  ======  ===========  =====  ==========  =====  ======
Lane  Pointer         Corner  Spread (ns)  Limit  Delay (ns)  Limit  Result
====  ==============  ======  ===========  =====  ==========  =====  ======
0     ``write_gray``  slow    0.158        2.0    0.467       6.0    pass
0     ``write_gray``  fast    0.061        2.0    0.192       6.0    pass
0     ``read_gray``   slow    0.314        2.0    0.511       6.0    pass
0     ``read_gray``   fast    0.132        2.0    0.204       6.0    pass
1     ``write_gray``  slow    0.140        2.0    0.448       6.0    pass
1     ``write_gray``  fast    0.059        2.0    0.185       6.0    pass
1     ``read_gray``   slow    0.276        2.0    0.470       6.0    pass
1     ``read_gray``   fast    0.122        2.0    0.192       6.0    pass
2     ``write_gray``  slow    0.134        2.0    0.428       6.0    pass
2     ``write_gray``  fast    0.057        2.0    0.179       6.0    pass
2     ``read_gray``   slow    0.275        2.0    0.478       6.0    pass
2     ``read_gray``   fast    0.117        2.0    0.194       6.0    pass
3     ``write_gray``  slow    0.163        2.0    0.465       6.0    pass
3     ``write_gray``  fast    0.066        2.0    0.191       6.0    pass
3     ``read_gray``   slow    0.295        2.0    0.475       6.0    pass
3     ``read_gray``   fast    0.126        2.0    0.194       6.0    pass
====  ==============  ======  ===========  =====  ==========  =====  ======

====  ======  =================  ================  =========  ======
Lane  Corner  Setup margin (ns)  Hold margin (ns)  Limit      Result
====  ======  =================  ================  =========  ======
0     slow    +2.676             +2.422            0 or more  pass
0     fast    +2.584             +2.722            0 or more  pass
1     slow    +2.526             +2.452            0 or more  pass
1     fast    +2.538             +2.721            0 or more  pass
2     slow    +2.524             +2.466            0 or more  pass
2     fast    +2.536             +2.726            0 or more  pass
3     slow    +2.649             +2.484            0 or more  pass
3     fast    +2.575             +2.743            0 or more  pass
====  ======  =================  ================  =========  ======

Worst figures: spread 0.314 / 0.132 ns, delay 0.511 / 0.204 ns, capture setup +2.524 / +2.536 ns, hold +2.422 / +2.721 ns (slow / fast).
