Flat timing reference and the east scan ports
=============================================

The project's flat timing of the routed hierarchy failed where the top's own
sign-off run did not. On the layout of the top's first whole sign-off run it
gave the lines below.

::

   FAIL setup WNS func SS   -26.6 ps, u_regs.g_cost_channel[3].g_cost_profile[4].entry[3]$_DFF_P_/QN to scan_out[0]
   FAIL hold WNS func FF     -6.8 ps at the scheduler inputs

The path to ``scan_out[0]`` showed the cause. Its output delay was referenced
to ``u_packer2/u_cw.g_queue[2].g_entry[4].entry[21]$_DFF_P_/CLK``, whose clock
arrives 457 ps after the source, where the top's sign-off run references every
clk port at ``g_ingress[1].u_ingress.g_entry[1].entry_bytes[1]$_DFF_P_/CLK``
(586 ps) at SS and ``u_regs.g_cost_channel[5].g_cost_profile[8].entry[2]$_DFF_P_/CLK``
at FF. The constraints pick the register whose clock arrives nearest the mean
of all registers. Linked flat, the partitions' 38,000 registers join that
mean, and the reference moves about 130 ps earlier than in the top's own
timing, where the partitions are blocks. Every output then has 130 ps less and
every input arrives 130 ps earlier, which shows as the setup miss at an output
and the hold miss at inputs.

The flat timing now reads the port delays again from the sign-off run's
resolved constraints of the same mode and corner, converted from ns to ps, so
that each replaces the one of the same clock and bound. A line that it cannot
read fails the report. The figures on the same layout are listed below.

=====================  ===============  =================  ==================================
Figure                 Own reference    Sign-off reference Worst path with sign-off reference
=====================  ===============  =================  ==================================
func setup, SS         -26.6 ps         -4.0 ps            ``scan_in[102]`` to ``u_packer2``
func hold, FF          -6.8 ps          +8.1 ps            inside ``u_xbar``
shift setup, SS        +196.4 ps        +196.4 ps          ``rst_n`` recovery
shift hold, FF         not recorded     +8.1 ps            inside ``u_xbar``
=====================  ===============  =================  ==================================

The remaining miss is real and is the same as the sign-off run's only setup
miss (-1.6 ps, ``scan_in[103]`` to ``u_packer2/scan_in[23]``). The scan ports
of every partition stood on the south edge west of the inner corner, so those
of ``u_packer2`` to ``u_packer5`` crossed up to 300 um of the long arm through
14 buffers, about 500 ps of a path that has 90% of the period. The floorplan
now places each scan port that reaches only partitions east of the inner
corner on the south edge east of the clock (224 of the 386 test ports), below
its partition. At global route on the same netlist, the setup WNS at SS moved
from -17.4 ps to -5.4 ps and the cells from 47,727 to 46,777. The routed and
signed-off figures are those of the release run.

Not checked: the flat timing still reads the partitions' SPEF as written for
the hand-off, and the sign-off run's own parasitics of the top.
