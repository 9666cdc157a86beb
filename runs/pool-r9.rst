pool-r9: the top of release 1.1, closed against the lane's budgets
==================================================================

The top was rebuilt from synthesis with the stations of release 1.1 (design
review C12 to C14), on the budget views of lane-r4, with the ECO stage's
timing repair and the scan-port delays of record pool-r8. No placement
guidance is used.

The top took three passes. In the first, the router's own check found 346
nets over the antenna ratio after detailed routing, where the global routes
had foreseen one, and the ECO stage had to place 343 diodes among the
routed cells. It moved one by 165 um, left one Metal2 spacing marker at
``u_bank6``'s address pins and 7 antenna faults, and the stage failed::

    eco: antenna faults left:
    rebuffer21382/A
    u_lane3/blk_state[9]

The antenna repair at global route now aims 30% under the limit, and the
route stage repairs and routes once more when the detailed routes still
break the rule. In the second pass the detailed routes broke none, but
that pass ran on the lane whose outline had grown (lane-r4), so it was made
again on the frozen outline. In the third the route stage took 5 minutes
and the whole top 10::

    Total          2411459        661006           27.41%             5 /  6 / 649
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    eco: 156 cells added or resized, 108 wires cleared for timing

On the extracted routed wires the ECO stage found two endpoints short of
its 0.05 ns setup margin, which took 5 buffers and one larger cell, and
hold short of its margin, which took 97 hold buffers and 44 resized cells.
OpenROAD's antenna check found no gate over the ratio before or after it,
so no diode was placed.

===========================  ===========  ===========
figure                       pool-r7      pool-r9
===========================  ===========  ===========
cells at synthesis           32,414       33,076
placed WNS, no repair        -0.992       -1.502
tree stage WNS, slow         n/a          +0.533
final setup WNS, slow        +0.638       +0.041
final hold WNS, fast         +0.097       +0.087
GR overflow (tracks)         1,062        649
router markers               0            0
antenna faults (OpenROAD)    0            0
ECO stage                    no change    102 buffers, 45 cells
                                          resized
===========================  ===========  ===========

The flow's slacks are taken against the budget views, so at the lane ports
they count only the top's side, against its share less 0.1 ns; the tree
stage's +0.533 ns and the final +0.041 ns are the worst over all paths. Flat timing on the flow's own extraction, before sign-off:

.. code-block:: text

   func slow   setup +0.207 ns     func fast   hold +0.101 ns
   budget_table: PASS, both sides keep their share in 4 runs, 4 lanes and 8 port groups, setup and hold

The whole sign-off of lane-r4 then gave SIGNOFF PASS (setup +1.547 ns, hold
+0.088 ns, 28 checks). The top's, with ``--record`` and on 4 jobs beside
other work, took 47 minutes and passed 28 checks, with two left:

.. code-block:: text

   FAIL  sdc          22 of 23 items passed
           fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: [0.2, 1.428] ns as written at slow_1p08V_125C (min at most 0.03571, max at least 3.571)
   OPEN  mutants      1 of 2 items passed
           fail control: 60 % (at least 70), 12 of 20 caught (1 others proved equivalent)

The sdc item is our own configuration, which still asked for half the
period at the scan ports in functional mode; it now states the
constraints' figures (1.428 ns, 0.2 ns minimum), and the sign-off's early
run on the top's netlist passes its sdc check with them. The control
mutants stand in the pending list (bench notes). Flat timing on the
sign-off's extraction passed, +0.315 ns setup at func slow and +0.101 ns
hold at func fast, and so did the budget check. The figures of these runs
were recorded in ``runs/signoff.csv``, and the release run (record
release-1.1) rebuilt both levels from a clean checkout to the same layouts.

================================  ===========  ===========
figure (sign-off)                 release 1.0  pool-r9
================================  ===========  ===========
top setup, func slow              +0.422       +0.452
top hold, func fast               +0.065       +0.121
top clock skew / port skew        0.222 /      0.333 /
                                  0.136        0.142
top cells placed                  46,359       48,895
top power                         116.97 mW    118.98 mW
top static IR drop                0.101%       0.107%
flat setup, func slow             +0.313       +0.315
flat hold, func fast              +0.049       +0.101
worst top-side budget margin      -2.565       +0.453
worst lane-side budget margin     +1.667       +1.476
================================  ===========  ===========
