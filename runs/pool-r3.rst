pool-r3: first whole sign-off of the top, and flat timing
=========================================================

With setup repair added to the round on the global routes, the top went to
GDS with setup met by 0.51 ns at the slow corner and hold by 0.11 ns at the
fast one, on extracted wires. The router left no marker, check_antennas
found nothing, and the GDS holds the kit's SRAM layouts and the lane's own
GDS, each standard cell drawn once.

The sign-off read the DEF with the kit's technology LEF, named under
``[platform]``. The flow platform's copy calls the TopVia1 and TopVia2
generate rules of the top's grid by other names, so the first start
stopped while reading the DEF::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

Sign-off
--------

The whole run was started with ``-j 4`` and had not ended when this record
was written: drc with the extra rules was still running after 70 minutes,
and ir, gatesim, mutants, levels and goals had not reported. Of the checks
that had reported, these passed: lock, design, size, equiv, bench,
placement, grid, antenna, coverage, rtl, parasitics, corners, macros,
clocks, constrained, exceptions, sdc, power and routing. Five failed::

    FAIL  structure    5 of 6 items passed
    FAIL  crossings    3 of 4 items passed
    FAIL  electrical   18 of 19 items passed
    FAIL  slack        44 of 45 items passed
    ERROR lvs          12 of 13 items passed

Each failure and its cause:

- ``structure``: the register port reads only the low byte of
  ``reg_write_data``, so 24 inputs are unread. They are now listed under
  ``[[allow]]`` with that reason.
- ``crossings``: 67 crossings had no entry. Two are the request and
  acknowledge levels into their two-flop synchronizers, 49 the held command
  and read result of the register port, and 16 the four top bits of each
  lane's write data, which the lane ties low and whose view gives them no
  clock. They are now listed as synchroniser, qualified and static entries,
  and a run of ``crossings`` and ``structure`` alone passes with them.
- ``electrical``: 19 bin inputs met logic without a buffer, because setup
  repair after the tree had removed their port buffers. Mended in pool-r4.
- ``slack``: recovery in shift mode missed by 0.82 ns at 150 endpoints, on
  the reset tree that ``rst_n`` drives through the synchronizer's bypass.
  Mended in pool-r4.
- ``lvs``: the lane's GDS was streamed again after the lane's own sign-off,
  so no run showed the new file clean. drc and lvs of the lane alone pass
  on it (``--only drc,lvs``), and the top's configuration names that report.

Flat timing
-----------

``make pool-flat`` reads both levels' final netlists from their sign-off,
links the top, and reads the top's parasitics and each lane's under its
instance, one corner a session. Only drivers without loads are left
unannotated (the 24 unread inputs and the table's unused port B outputs).
The port budgets then count from a mean that includes the lanes' own
registers.

=====================  ===========  ===========
figure                 slow         fast
=====================  ===========  ===========
setup WNS (ns)         +0.422       +2.386
setup TNS (ns)         0            0
hold WNS (ns)          +0.270       +0.106
=====================  ===========  ===========

The worst paths::

    slow, setup  +0.422  g_lane[3].u_ingress.write_bank[1] -> g_bank[7].u_arbiter.bank_address[3]
    slow, setup  +0.674  u_lane2/u_demapper.wr_valid -> g_lane[2].u_ingress.write_data[30]
    fast, hold   +0.106  g_lane[0].u_return.rd_data[51] -> g_lane[0].u_return.rd_data[31]
    fast, hold   +0.109  u_lane0/u_decoder.u_deinterleaver.llr_last -> u_lane0/u_decoder.u_buffer.g_row[0].row_word[56]
    fast, hold   +0.200  u_lane1/u_decoder.done_state[22] -> g_lane[1].u_done_stage.out_data[22]

The worst setup path is the top's own arbiter, whose launch register sits
at 2.07 ns of clock latency against 1.81 ns at the capture. Across the lane
boundary setup keeps 0.67 ns and hold 0.20 ns, so the lane's views and the
top's tree agree. Inside the lanes hold keeps 0.109 ns, against 0.076 ns
in the lane's own sign-off.
