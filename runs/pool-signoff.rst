pool-signoff: the ECO and the whole sign-off of the top
=======================================================

The first whole run on pool-r6 failed three checks::

    FAIL  antenna      fail nets: 1 nets break an antenna rule: net4776 on Metal2 at
                       u_bank6.u_sram/A_ADDR[3] (ratio 269.29, at most 200.00)
    FAIL  crossings    fail other/rst_n: rst_n, reg_rst_n: matches no crossing ...
    ERROR record       runs/signoff.csv has no row for decoder_pool

The antenna fault had passed the router's own check, which found no
violation on the same layout, so the router's repair could not see it. A
scripted ECO stage on the routed database (``make pool-eco``) takes the
list of faulty gate pins from OpenROAD's check of the final DEF, places one
diode beside each, reroutes that net and refills. Detailed routing ended
with 0 markers, and OpenROAD's check finds nothing left. The crossing entry
for shift mode matched nothing once the shift constraints held both resets
high, so it went. The second whole run was made with ``--record``::

    PASS  antenna      1 of 1 items passed
    PASS  crossings    7 of 7 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS decoder_pool: 30 passed; not applicable: frozen, rebuilt, faults, record

==============================  ===============  ===============
figure                          first run        ECO and rerun
==============================  ===============  ===============
verdict                         FAIL (3 checks)  PASS
setup slack, func slow (ns)     +0.33            +0.330
hold slack, func fast (ns)      +0.11            +0.106
setup slack, shift slow (ns)                     +5.474
clock skew (ns)                                  0.452
port skew (ns)                                   0.272
static IR drop                                   0.086% (limit 2%)
power, sustained workload (mW)                   97.7
top cells (synthesis / placed)                   32,414 / 45,582
mutants, all / control                           86.7% / 70%
lines / branches covered                         98.1% / 96.0%
==============================  ===============  ===============

The top's DRC ran as at a release, without the kit's extra rules, which
had not finished after 70 minutes on this die; the lane's run used them.
The drop is taken with the grid fed over all its top-layer pin shapes, so it
leaves out the chip grid above. Power counts each lane at the 12.15 mW of
its own run.
