pool-scan-hold-trace: the top's hold margin at u_lane0's scan_in[0]
===================================================================

Flat timing of pool-r13 (release 1.4.1) gives the top's side +0.045 ns of
hold against the lane's port budget at ``u_lane0/scan_in[0]`` in shift mode
at the fast corner. That is the smallest margin of either side in the
budget tables. We ran the flat timing of that mode and corner again in a
scratch folder with the project's script, on the sign-off netlists and
fast SPEFs of both levels (four threads). It gave the same flat slack,
+0.297 ns, and we reported the path with its clock paths and the arrival
at the lane pin. pool-r12 (release 1.4) was read from its flat reports and
budget tables.

The path
--------

Chain 0 enters at the top's ``scan_in[0]`` on the west edge (x 0.36, y
949.4 um). The port's net runs about 260 um to ``rebuffer2562``
(``sg13g2_buf_8``, the top's port buffer, at x 175.7, y 1031.9 um). The
buffer drives about 0.07 pF of wire to ``u_lane0``'s pin on the lane's
south edge, with a lane antenna diode beside it. Inside the lane the pin
feeds ``input1664`` and the first flip-flop of the chain. There is no
hold cell on the path at either level::

                        0.0263    0.0017    0.6750 ^ u_block_manager.u_block_dispatch.blk_state[66]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                  0.2000    0.8750 v input external delay
         1    0.0289    0.0238    0.0115    0.8865 v scan_in[0] (in)
                        0.0245    0.0031    0.8896 v rebuffer2562/A (sg13g2_buf_8)
         2    0.0691    0.0253    0.0520    0.9416 v rebuffer2562/X (sg13g2_buf_8)
                        0.0477    0.0188    0.9604 v u_lane0/input1664/A (sg13g2_buf_1)
         1    0.0115    0.0309    0.0601    1.0205 v u_lane0/input1664/X (sg13g2_buf_1)
                        0.0310    0.0008    1.0213 v u_lane0/u_decoder.block_context[4]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
                        0.0532    0.0020    0.7636 ^ u_lane0/u_decoder.block_context[4]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                            0.2973   slack (MET)

The top's port delays count from the register nearest the mean clock
arrival, here ``blk_state[66]`` at 0.675 ns. The timer puts the lane pin at
the lane's first load, so the data reaches the pin at 0.960 ns (falling
edge). The budget table counts from ``u_lane0``'s mean register arrival,
0.716 ns, so the data arrives 0.244 ns after the lane's clock. The lane's
shift constraints ask for 0.2 ns (``set_input_delay -min 0.2`` on
``scan_in*``), which leaves the top 0.044 ns.

Why the margin is small
-----------------------

=============================================  ============  ============
shift mode, fast corner (ns)                   pool-r12      pool-r13
=============================================  ============  ============
top's reference register, clock arrival        0.679         0.675
top's minimum input delay at ``scan_in[0]``    0.200         0.200
port wire, port buffer, wire to the lane pin   0.083         0.085
arrival at ``u_lane0/scan_in[0]``              0.962         0.960
``u_lane0/clk`` pin, mean of the lane's        0.314, 0.663  0.356, 0.716
registers
arrival after the lane's registers             0.299         0.244
lane's minimum, shift (function)               0.2 (0.036)   0.2 (0.036)
top's margin, shift                            +0.099        +0.045
top's margin, function                         +0.263        +0.209
lane's margin, shift / function                +0.254 /      +0.252 /
                                               +0.090        +0.088
flat hold slack                                +0.353        +0.297
=============================================  ============  ============

Three things make the margin small:

* The minimums cancel. The top times its scan ports with 0.2 ns of
  minimum input delay, and the lane's shift budget asks for the same
  0.2 ns at its pin. The top's margin is therefore only its own cells and
  wire (0.085 ns, of it 0.019 ns of wire to the lane pin) less the clock
  offset between the top's reference register and the lane's registers.
* The lane's registers now clock later. The delay buffer that release
  1.4.1 puts at each lane's ``clk`` pin (``sg13g2_buf_8`` at ``u_lane0``,
  0.050 ns at the fast corner) moved the pin from 0.314 to 0.356 ns and the
  lane's register mean from 0.663 to 0.716 ns. The reference register
  stayed at 0.675 ns, so the lane now clocks 0.041 ns after it, where in
  pool-r12 it clocked 0.016 ns before it. That accounts for the 0.054 ns
  that the margin lost against pool-r12. The path itself is unchanged (the
  same two buffers, 2 ps slower).
* No stage of the top pads the path for shift. The top's layout stages
  time the functional mode alone, against the lane's budget views, and the
  views are made from the lane's functional constraints, with a minimum of
  0.036 ns at ``scan_in``. The fast budget figure of ``scan_in[0]`` is
  0.326 ns early (insertion 0.340 + 0.036 - 0.05 hold uncertainty). Against
  it the path keeps +0.209 ns, over the hold repair's 0.1 ns margin, so no
  hold cell went in. The shift minimum of 0.2 ns is seen first by flat
  timing.

The other lanes' worst ``scan_in`` pins keep +0.098 (``u_lane1``), +0.142 and +0.177 ns in shift.
The flat slack itself is +0.297 ns in both modes: the chain's first
flip-flop is safe, and only the split between the two sides is tight.

What would raise it
-------------------

In the new layouts the margin can be raised on either side of the split:

=============================================  ==============  ==============
change                                         top's margin,   lane's margin,
                                               shift, fast     shift, fast
=============================================  ==============  ==============
none (pool-r13)                                +0.045          +0.252
one hold cell (``sg13g2_buf_1``) between       about +0.09     +0.252
``rebuffer2562`` and the lane pin
budget views with the larger minimum of the    at least about  +0.252
two modes at ``scan_in`` (0.2 ns)              +0.1
lane's shift minimum at ``scan_in`` 0.1 ns,    +0.145          +0.152
as for the other inputs in shift
=============================================  ==============  ==============

A ``sg13g2_buf_1`` hold cell takes 0.044 ns at the fast corner on this
layout. The second row is the one that follows the partition budgets as
written: the budget view of ``scan_in`` would carry the shift minimum
(early figure 0.490 ns instead of 0.326), and the top's hold repair would
pad the path with its 0.1 ns margin at the tree and route stages. That also
covers ``u_lane1``'s +0.098. It costs the top's functional setup almost
nothing, since the scan ends keep +0.869 ns there at the slow corner. The
third row moves no cell, but it changes the lane's constraints and the
figures that the lane's sign-off states, so the lane would be signed off
again.

Not checked
-----------

We did not build any of the three changes, so the figures in the last
table are sums of the delays read here, not timing runs. The slow corner
and functional mode were not run again (the budget tables give them). The
constraints at 6.25 ns keep the same minimums at ``scan_in`` (0.2 ns in
shift, 0.036 ns in the lane's functional mode), so the same split applies.

On the layouts of release 2.0 (pool-r14) the budget table gives the top's
side +0.121 ns of hold at ``u_lane0``'s scan inputs in shift mode at the
fast corner (+0.172, +0.261 and +0.214 ns at the other lanes), and the
lane's side +0.203 ns. That path was not traced again, and none of the
changes above was made, so the margin still rests on the placement of the
top's port buffers.
