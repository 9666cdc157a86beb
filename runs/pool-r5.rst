pool-r5: the top rebuilt on the changed stream register
=======================================================

The stream register now resets its data too, so the top was rebuilt from
synthesis (32,427 cells) with the pool-r4 flow. The tree came out later
this time, with the clk registers at 2.29 ns on average, and the SRAM clock
pins followed within 0.09 ns of their target::

    clock taps: clk registers at 2.293 ns on average, SRAM clock pins aimed at 1.793 ns
    clock taps: u_bank3.u_sram/A_CLK from clknet_4_1_0_clk through 2 buffers at 1.709 ns

On the global routes hold missed by 0.081 ns before repair and took 1,141
buffers, against about 250 in the earlier runs, and the overflow fell to
835 tracks. Detailed routing ended with no marker and no antenna fault.

A partial sign-off (structure, crossings, equiv, electrical, parasitics,
slack, clocks, antenna, routing, lvs, levels) read this layout. The port
buffers and the reset tree bound of pool-r4 hold: ``electrical`` and
``slack`` pass in both modes::

    func/slow   setup  +0.610  u_lane2/done_valid -> g_lane[2].u_done_stage.out_data[64]
    func/fast   hold   +0.094  u_block_manager.u_table_port.ram_b_write_data[5] -> u_context_ram.u_sram/B_DIN[5]
    shift/slow  recovery  +0.009  rst_n -> g_lane[3].u_done_stage.out_data[58]/RESET_B

The shift-mode recovery only just passes. The 4.4 ns bound on the reset
tree was set for a mean clock arrival of 1.9 ns, and the mean is now
2.29 ns. The bound should follow the mean that the stage measures (7.0 ns
less the mean, less about 0.6 ns for the port, the multiplexer and the
recovery time), and the repair on the global routes should see it too.

=====================  ===========  ===========
figure                 pool-r4      pool-r5
=====================  ===========  ===========
setup WNS, slow (ns)   +0.686       +0.469
hold WNS, fast (ns)    +0.047       +0.059
sign-off setup (ns)                 +0.610
sign-off hold (ns)                  +0.094
shift recovery (ns)                 +0.009
GR overflow (tracks)   1,134        835
router markers         0            0
cell area (um2)        2,966,511    2,971,613
=====================  ===========  ===========

The partial run passed structure, crossings, equiv, electrical,
parasitics, slack, clocks, antenna, routing and lvs, the last with the
lane taken from its own drc and lvs run. ``levels`` fails because that run
is partial::

    FAIL  levels       0 of 1 items passed
            fail decoder_lane: build/signoff/decoder_lane_decks/report.json says PARTIAL

It needs a whole lane sign-off that passes on this lane GDS, which the
lane's bench failures (lane-r2) still stand in the way of.

Flat timing on this layout (``make pool-flat
SIGNOFF_POOL=build/signoff/decoder_pool_r5``)::

    slow  setup  +0.361  u_lane3/u_decoder.u_packet_queue.port[6] -> scan_out[15]
    slow  hold   +0.113  u_block_manager.u_table_port.ram_b_write_data[5] -> u_context_ram.u_sram
    fast  hold   -0.019  scan_in[17] -> u_block_manager.u_context_engine.fill_column[340]
    fast  hold   -0.005  scan_in[18] -> u_block_manager.u_context_engine.fill_column[169]
    fast  hold   +0.072  bin3_context[3] -> g_lane[3].u_station.res_context[3]
    fast  hold   +0.076  u_block_manager.u_table_port.ram_b_write_data[5] -> u_context_ram.u_sram

The two misses (-0.024 ns in all) are scan inputs, whose hold budget is
0.036 ns from the mean clock arrival. Flat, that mean takes in the lanes'
registers and moves, while the top's own sign-off reads these ports with
more than its worst hold of +0.094 ns. Register to register, the flat
design holds by +0.076 ns at the fast corner, and across the lane edge by
more than +0.118 ns. The budgets of the scan inputs against a mean that
includes the lanes are not settled.
