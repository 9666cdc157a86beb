test-mode-reset-probe: a reset pulse between two clk edges in test mode
=======================================================================

The bench notes gave one control survivor of the top's draw, mutant 99
(lane 0's read-queue head flag without its reset), as unreachable, because
the first clock edge of any reset clears the flag. In test mode the reset
synchronizers pass ``rst_n`` straight through, so a pulse can fall between
two edges with no edge inside it. The interface description did not say
whether that is allowed. We tried it on the RTL of release 1.1.

Probe
-----

``tests/test_mode_reset_probe.sv`` runs beside the pool bench as a second
top, as the other probes do. At the cycle given by ``+pulse_cycle`` it
forces ``test_mode`` high, a cycle later pulls ``rst_n`` low for a quarter
of a period between two edges, and releases ``test_mode`` three edges after
the pulse. It prints what the lanes presented at their ``done_`` and
``pkt_`` ports at the pulse, lane 0's read-queue head flag, and the cycles
with ``out_valid`` in the 256 cycles after it. The bench does not see the
pulse, so its own verdict after it means nothing here. Each pulse time was a
run of its own in the simulator, with the file list of ``make
check-latency`` and the probe::

    $(SIM_RUN) LOG "decoder_pool_tb test_mode_reset_probe" FILES \
        +test=reset_clk +pulse_cycle=N

N ran over cycles 4330 to 4700 and 7540 to 7700 of reset_clk, 532 pulse
times in all, which cover the first blocks that every lane decodes and the
traffic after the run's own reset.

Results
-------

=============================================  =======  =====================================
at the pulse                                   times    what followed
=============================================  =======  =====================================
a lane's block-end word at its ``pkt_`` port    8       the merge's input stage took the word
(every lane)                                            after the pulse, and the dispatch's
                                                        assertion that a merged block end
                                                        belongs to a busy slot failed
a lane's done beat at its ``done_`` port        15      the done stage took the beat; traced
                                                        at pulse 4344, it waited there for a
                                                        slot until the run's own reset came,
                                                        3,200 cycles later
lane 0's read-queue head flag set               16      nothing seen on the unmutated RTL
a register read waiting (7630 to 7640)          11      the read came back as 0, not the
                                                        IDENTITY value
=============================================  =======  =====================================

The first three rows come from the reset order below. The register read
does not: a functional reset of four cycles with ``test_mode`` low, at
cycles 7631 to 7641 of the same run, gave the same 0 (and passed at 7628 to
7630 and 7642 to 7645). The bench's read of IDENTITY, which had waited for
the sweep of the run's own reset, had just been performed, and the clk side
had raised its acknowledge. The reset cleared the register file's read
result, while ``register_port`` had the acknowledge in its synchronizer and
sampled the cleared word as it rose. The interface description promised that
such a request is acknowledged only after the sweep. The read result now has
no reset, so the word read stays in place, and the interface description's
"Resets" table gives the outcome of an access that meets ``rst_n``: it is
either acknowledged during the reset or the sweep with the value read
before it, or performed again after the sweep. With that change the same
functional resets at 7628 to 7644 returned IDENTITY; the bench run that
tests the new row is described in the bench notes.

The cause of the other rows is the reset order. The top's flip-flops are reset
asynchronously and are free again before the next edge, while each lane
takes its reset from a station flop and clears its outputs only at that
edge. At the first edge after the pulse the top's port stages, which load
whatever the lane presents while they are empty, take the lanes' old
beats. With a reset held over at least one edge the lanes' outputs are
cleared before the top's stages run, which is what every functional reset
gives, since the synchronizer holds the top in reset for two edges.

On the sign-off's mutant build of the default draw, with a scratch copy of
the bench (not kept) that applied its marker reset as such a pulse, mutant
99 gave wrong words at two of five pulse times in lane 0's fetch (``context
25 word 3`` lost its last flag, ``context 34 word 0`` came as 43151ae3).
The flag stays set with the count at zero, the bank takes the read at the
next edge, and the pop wraps the count. The unmutated design failed the
same copy at 3 of 51 pulse times, with ``out_valid`` before the table sweep
could end.

Decision
--------

A pulse without an edge in test mode is not a reset that the pool can
honour without giving its lanes an asynchronous reset, which their
partition timing does not have. The interface description ("Scan") and the
specification ("Resets") now say that functional operation starts from a
reset with ``test_mode`` low and that ``test_mode`` stays low while the
pool takes traffic. No RTL changed for this. Under that rule every reset
spans a clock edge, the head flag clears there, and mutant 99 stays a
survivor that no run within the interface can show. No bench run applies a
reset in test mode. The register read was a fault of functional resets as
well, and its fix is the one RTL change that followed (register file, read
result without reset).
