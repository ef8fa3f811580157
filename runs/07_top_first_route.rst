Top level routed and its route repaired
=======================================

With the top logic held west (record 6), the top routed without global
overflow for the first time. A sign-off run of its timing, electrical and
routing checks on that layout failed on four points.

::

   FAIL  slack       setup/func/SS: -0.052103 ns, u_xbar.g_launch[3].data[17]$_DFF_P_/QN
                     to u_packer3/xb_data[17]; 37 of 17228 endpoints miss
   FAIL  electrical  slew/func/SS: 22 pins over; worst load_slew46854/A 0.6381 ns (at most 0.32)
                     port_buffers: 1 ports meet logic with no buffer or pad between: cfg_rst_n
   FAIL  routing     6 shorts: _06033_ to net38059 on M2 at 71.514 9.531 um ...

The slow pins lie on crossbar and table nets to the eastern partitions. Their
routes left the crowded west end of the south channel, climbed to the middle
channel on M7 and came back down over ``u_packer0``, about 310 um of wire for
84 um of distance, with many M6 and M7 jogs. The router counted 849 markers,
842 of them between the notch ports and the notch, which it treats as an
obstruction; the sign-off checker does not count these, and found the other 7.

Two repairs on the routed database were tried from the same detailed route.

====================================  ===========  ============  ============
Top level, stage 8                    Setup WNS    Markers       Added cells
====================================  ===========  ============  ============
Detailed route alone                  -3.5 ps      893 (51)      0
Slew and timing repair, reroute       -286.7 ps    2,501         334
Reroute of nets in violation          -31.8 ps     842 (0)       0
====================================  ===========  ============  ============

The figures in brackets count markers other than the notch ports'. Repairing
slew on the routed database reopened so many nets that the router could not
close them, so the stage now only routes again, from fresh guides, the nets
that the router left touching each other. That cleared every real marker and
cost 28 ps on the flow's timing. cfg_rst_n now gets its port buffer in
placement. The slews remain for the sign-off run to judge; repairing them
before detailed routing, with a slew margin at global route, is the next
step.
