pool-signoff2: whole sign-off of both levels with spare cells and the lane's own bench
======================================================================================

Both levels ran whole on the layouts of lane-r3 and pool-r7, with
``--record``, the lane first, since the top's levels check reads its run.
The lane's run used the lane's own bench for its function checks and its
power, and the top's used the pool bench with its chained runs
(``+then``, ``+hold``)::

    signoff run signoff/decoder_lane.toml -j 4 --record     (9 minutes)
    SIGNOFF PASS decoder_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    signoff run signoff/decoder_pool.toml -j 12 --record    (25 minutes)
    SIGNOFF PASS decoder_pool: 30 passed; not applicable: frozen, rebuilt, faults, record

==============================  ===============  ===============  ===============
figure                          lane             top              top, pool-e1
==============================  ===============  ===============  ===============
setup slack, func slow (ns)     +1.387           +0.422           +0.330
hold slack, func fast (ns)      +0.086           +0.065           +0.106
setup slack, shift slow (ns)                     +5.532           +5.474
clock skew (ns)                                  0.222            0.452
port skew (ns)                                   0.136            0.272
static IR drop                  0.116%           0.101%           0.086%
power, sustained workload (mW)  16.92            116.97           97.7
cells placed                    11,720           46,359           45,582
utilization                     62.2%            60.6%            60.4%
mutants, all / control          100% / 95%       90% / 75%        86.7% / 70%
lines / branches covered        100% / 100%      98.1% / 96.0%    98.1% / 96.0%
DRC markers (release deck)      0                0                0
==============================  ===============  ===============  ===============

The top's power counts each lane at the 16.92 mW of the lane's own run,
whose sustained workload keeps the lane busy throughout, where the pool's
bench had given 12.15 mW; the top's own share is about the same as before.
Hold at the fast corner fell from +0.106 to +0.065 ns, on the address of
the context table's SRAM, which the flow repairs with a margin of 0.1 ns at
slow.

Flat timing across both levels (``make pool-flat``, on the netlists and
parasitics of these two runs) passes in both modes at both corners, and its
budget report is kept beside this record (``pool-flat-budgets.rst``):

=====  ======  ==========  =========  ================  ===============
mode   corner  setup (ns)  hold (ns)  reg_clk setup     reg_clk hold
=====  ======  ==========  =========  ================  ===============
func   slow    +0.313      +0.300     +18.879           +0.472
func   fast    +2.389      +0.049     +19.448           +0.161
shift  slow    +5.501      +0.300     +18.879           +0.472
shift  fast    +6.410      +0.049     +19.448           +0.161
=====  ======  ==========  =========  ================  ===============

The worst flat hold, +0.049 ns, is the context table's address at the fast
corner, 16 ps below the top's own run, which times the same path with the
lane as its timing view. The IR-drop sum is 0.116% + 0.101% = 0.217%
(``make check-ir-sum``).

The sign-off's DRC ran as at a release, without the extra rules; they ran
separately on the same layout (record pool-drc-extra). Neither run checks
the drop in the chip grid above the macro.
