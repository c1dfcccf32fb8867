Run 10: timing models and gates whose inputs switch together
============================================================

``make views`` on the layout of commit cca73d3 (the DR-18 deskew change) failed its model check at the slow corner in the functional mode:

    flush_ready  input  7.803, 7.802               -1.356, -1.406             0.0508 ns at flush_ready FAIL

Setup agreed and hold differed by 50 ps. The model's hold constraint on ``flush_ready`` for falling data was 1.40649 ns at zero slew, against 1.356 ns for the block. The model has only a setup and a hold arc on this port, and the port reaches 159 register inputs and 3 clock gate enables, no latch and no asynchronous pin. Both sides have the early derate of 0.95 on cells and wires, and CRPR is zero because the path starts at a port. The worst hold path (``flush_ready`` falling to ``u_tile_accumulator.occupancy[2]$_DFF_PP0_/D``) was traced in the router's timer with the constraints that the model was written from, and in OpenSTA on the routed netlist with the slow SPEF. Times are in ps at the slow corner, with derates.

=============================================  ==============  =======
Stage                                          Router's timer  OpenSTA
=============================================  ==============  =======
``input5870`` (``sg13g2_buf_8``), A to X       96.9            96.9
``_24594_`` (``sg13g2_nand2_2``), A to Y       127.1           127.1
``_42203_`` (``sg13g2_a221oi_1``), A1 to Y     122.4           172.7
``_42204_`` (``sg13g2_xor2_1``), B to X        99.1            99.1
data at ``occupancy[2]/D``                     459.1           509.4
clock at ``occupancy[2]/CLK``                  2090.2          2089.8
hold time                                      224.6           224.7
=============================================  ==============  =======

The slews into ``_42203_`` (151.7 ps) and its load (6.6 fF) agree, and so does the table value of its A1 arc (181.7 ps before derate). The router's timer then takes 52.9 ps off it, because ``flush_ready`` also reaches ``B1`` and ``C1`` of the same gate and the timer lets inputs that carry one signal switch together:

    Table value = 0.1817
    Delay = 0.1817
    Inputs that switch together: delay -0.0529, slew -0.0238

OpenSTA has no such reduction, and neither have sign-off or the chip's timer. The models and the hand-off constraints are now written with that reduction off, so that every input of a gate is timed on its own, as sign-off times the block. A model that kept it would ask the chip for 50 ps of hold at ``flush_ready`` that no sign-off run of the block shows. The setting is kept with the tools.

===============================================  ================  ================
Largest difference, model against block          Before            After
===============================================  ================  ================
``flush_ready`` hold, slow corner (both modes)   50.4 ps (FAIL)    0.5 ps
``flush_ready`` hold, typical corner             26.5 ps (FAIL)    0.3 ps
``flush_ready`` hold, fast corner                10.1 ps           0.0 ps
any port, every mode and corner                  50.8 ps           2.2 ps
===============================================  ================  ================

Only the hold table of ``flush_ready`` changed in the six models, and the LEF and hand-off constraints stayed the same. ``make views THREADS=8`` passed at every corner in both modes, and ``make views-bad THREADS=8`` still rejected the model with the setup of ``traj_valid`` moved by 0.2 ns and the broken constraints. The tolerance was left as it was. The final stage and the GDS were written again from the same hold database, because the checkout was newer than the build. Internal paths were not compared, so how much of the older hold difference between the two timers on internal paths comes from this reduction is not known.
