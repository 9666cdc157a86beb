lane-signoff: whole sign-off of the lane partition
==================================================

The lane of run lane-r2 (GDS streamed again with the current stream-out
script, byte for byte the same layout) was signed off whole in both modes,
with the bench of twelve runs that the mutant work produced::

    PASS  gatesim      24 of 24 items passed, 211 s
    PASS  lvs          9 of 9 items passed, 230 s
    PASS  ir           2 of 2 items passed, 254 s
    PASS  mutants      2 of 2 items passed, 364 s
    PASS  drc          3 of 3 items passed, 471 s
    SIGNOFF PASS decoder_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

==============================  ==============  ===============
figure                          lane-r2 run     this run
==============================  ==============  ===============
verdict                         FAIL            PASS
bench runs                      9 (3 failing)   12
mutants, all / control          stopped         90% / 75%
lines / branches covered        stopped         98.7% / 94.3%
setup slack, slow (ns)          +1.321          +1.321
hold slack, fast (ns)           +0.076          +0.076
clock skew (ns)                 0.086           0.086
static IR drop                  0.12%           0.12% (limit 1%)
power, sustained workload (mW)  12.15           12.15
==============================  ==============  ===============

The three bench failures of lane-r2 came from the top's bin station (an SF12
beat count that overflowed 12 bits) and the gate simulation stop from RTL
assertions that fired before the reset had acted. Both are fixed, in the RTL
and in the bench's reset start. Eight mutants survive at this level. Each
sits in logic that no port sequence reaches (the demapper's input never
stalls, and the packet queue's ring is never used), and they are listed with
their reasons in the bench's notes.
