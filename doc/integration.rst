Integration notes
=================

The decoder pool is delivered as one hard macro, ``decoder_pool``, built on
IHP SG13G2 from its own RTL, constraints and flow. This page is for the chip
team that places it. The function and the ports are given in the
specification and the interface description.

Views
-----

``make`` builds every view from a clean checkout:

=====================  ======================================================
view                   where it is built
=====================  ======================================================
GDS                    ``build/flow/decoder_pool/6_final.gds`` (lane GDS and
                       the kit's SRAM GDS merged in)
netlist                ``build/flow/decoder_pool/6_final.v`` and the lane's
                       ``build/flow/decoder_lane/6_final.v``
LEF, Liberty           the lane's abstract and timing views in
                       ``build/flow/decoder_lane/views/``, one Liberty file
                       a corner, each written in a session of its own
SDC                    ``constraints/decoder_pool_func.sdc`` and
                       ``constraints/decoder_pool_shift.sdc``
SPEF                   written by the sign-off run for each corner
=====================  ======================================================

The SRAMs are the kit's ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (eight banks)
and ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (context table). Their BIST ports
are tied off inside the wrappers, and ``A_DLY`` and ``B_DLY`` are tied high.

Placement at the chip
---------------------

The bin streams enter on the west edge, where the FFT engines abut. The
output stream and the register port leave on the east edge, toward the
packet forwarder. ``clk`` enters at the middle of the west edge and
``reg_clk`` on the east edge. Signals use Metal1 to Metal5 inside the
macro. The supply grid is TopMetal1 (vertical) and TopMetal2 (horizontal),
which the chip grid joins from above.

The static IR-drop limit of 3% per rail is shared: 1% inside each lane
partition and 2% at the top level, since the two drops add. A chip grid
that feeds the macro must keep its own drop out of that budget.

Clocks and resets
-----------------

``clk`` runs at 140 MHz (7.142 ns) in functional mode and 25 MHz in scan
shift. ``reg_clk`` runs at 25 MHz and is asynchronous to ``clk``. Both
resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. A reset of one domain alone is
allowed at any time, with the outcomes that the interface description
lists.

Port timing
-----------

The port budgets count from the mean clock arrival at the port registers,
so the macro's clock insertion delay cancels. Every port goes straight to
or from a register.

=========================  ===========================  ======================
ports                      input delay (min, max)       output delay (min, max)
=========================  ===========================  ======================
``bin<l>_*``               0.2, 2.9 ns                  0.0, 2.9 ns
``out_*``                  0.2, 3.6 ns                  0.0, 3.6 ns
``reg_*``                  0.2, 20 ns                   0.0, 20 ns
``scan_in``, ``scan_out``  0.2, 20 ns (shift)           0.0, 20 ns (shift)
=========================  ===========================  ======================

Inputs are timed with an ``sg13g2_buf_4`` driver and outputs with a
10 fF load.

Test
----

Every flip-flop is on a scan chain. ``scan_in[19:0]`` and ``scan_out[19:0]``
carry 20 chains: chains 0 to 15 run through the lanes (four each), 16 to
18 through the top's ``clk`` registers and 19 through its ``reg_clk``
registers. No chain mixes clocks. In scan shift, ``test_mode`` and
``scan_en`` are high, both clocks run at 25 MHz, the clock gates are held
open and the reset synchronizers pass the reset pins straight through.
