Run 09: timing models against the routed block
==============================================

``make views`` on the layout of commit c3ed239 (the deskew change of DR-17 and the hold stage of run 07) failed its model check at the slow corner in the functional mode:

    lane0_data   input  12.438, 12.458             -0.446, -0.467             0.0211 ns at lane0_data[5] FAIL
    scan_in      input  8.965, 8.967               -1.452, -1.454             0.0211 ns at scan_in[0] FAIL

The setup and hold slack moved by the same 21 ps in opposite directions, so the model saw the data 21 ps earlier against the capture clock than the block did. Both ports end at ``g_lane[0].u_lane_rx.high_byte[5]``, which is clocked on the falling edge of ``lane0_clk``. The hold path was traced in the router's timer, on the block with the constraints that the model was written from, and in OpenSTA on the block in the check's wrapper. Times are in ps from the falling clock edge at the pins, with no port delay, at the slow corner with the late derate on the clock.

===========================================  ==============  ========  ============
Stage                                        Router's timer  OpenSTA,  OpenSTA,
                                             (model)         block in  block as the
                                                             wrapper   top design
===========================================  ==============  ========  ============
slew at ``lane0_data[5]`` and ``lane0_clk``  0               0         0
``lane0_data[5]`` net, capacitance           3.27 fF         2.08 fF   3.27 fF
data at ``high_byte[5]/D``                   111.59          111.45    111.58
``lane0_clk`` net, capacitance               64.5 fF         15.6 fF   64.5 fF
``lane0_clk`` wire to the root buffer        10.24           0         10.24
slew at the root buffer's input              19.5            0         19.5
root buffer (``clkbuf_0_lane0_clk``)         123.70          112.80    123.75
rest of the tree and the inverter            648.53          648.41    648.55
clock at ``high_byte[5]/CLK``                782.47          761.21    782.53
hold time                                    245.31          245.31    245.32
hold constraint                              425.57          404.45    425.64
===========================================  ==============  ========  ============

Neither side has a port driver, and the derates, the hold time and the model's table agree. The model's constraint is the first entry of its table (0.42557 ns at zero slew on both pins), so no interpolation enters. The whole difference is the wire of the ``lane0_clk`` port net, 10.2 ps in the wire and 10.9 ps in the root buffer from the slew that the wire gives it. The SPEF read into the wrapper with ``-path`` leaves every port net of the block without parasitics, because those nets are driven from the wrapper's own ports:

    Found 128 unannotated drivers.
    Found 210 partially unannotated drivers.

Timed as the top design, the same netlist and SPEF leave no port net unannotated. The 128 ``A_DOUT`` pins of the tile memories stay unannotated, in the router's timer as well, so they do not enter the comparison. The check now times the block as the top design and keeps the wrapper for the model alone. The outputs had lost the wire to their pins in the same way, which had made the models' clock-to-output up to 50 ps later than the block's.

=============================================  =================  =================
Largest difference, model against block        Before             After
=============================================  =================  =================
inputs, func, slow corner                      21.1 ps (FAIL)     1.7 ps
outputs, func, slow corner                     50.2 ps            2.5 ps
every mode and corner                          not reached        2.5 ps
=============================================  =================  =================

``make views THREADS=8`` then passed at every corner in both modes, and ``make views-bad THREADS=8`` still rejected the model with the setup of ``traj_valid`` moved by 0.2 ns (a difference of 199.8 ps) and the broken constraints. The tolerance was left as it was. The final stage and the GDS were written again from the same hold database, because the checkout was newer than the build, and nothing before them ran.
