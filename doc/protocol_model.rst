Block-ownership protocol models
===============================

A block passes through three owners on its way through the pool. The context
engine grants each symbol a half and a column, the lane's word is written
into that half, and the last column's write pushes the block into the
ready-block queue. A decoder slot then pops the block, reads the context's
decoder state, fetches the block's words and frees the half, and later
writes the new state and sends the block's end through the output merge.
The rules that keep these owners apart are spread over the specification's
sections "Bin stations", "Context engine", "Ready-block queue and dispatch",
"Context table" and "Output merge". We check them with two Murphi models in
murphi/, run by rumur.

The message model (``messages.m``) follows every unit's messages and lets
any enabled step happen next, so that it covers every order of events. The
pipeline model (``pipeline.m``) fires one rule per clock edge and computes
the context engine, the queue and the table from their registered values,
so that it shows what happens when several updates meet in one cycle.

Both models have two lanes, two contexts, blocks of two columns and a
ready-block queue of two entries. A block is two symbols, so its second
symbol is always the last column. Each symbol carries its own number, and
the models know which symbols each block must hold, so a block that is
filled, fetched or output with the wrong symbols is an error.

Message model
-------------

Every unit is a small state machine, and every message between units is a
variable that holds at most one message. A message that arrives in a state
that does not expect it stops the run with an error (for example a write
completion for a context with no write pending, or a fetch done for a free
half).

=========================  ==================================================
part                       what the model holds
=========================  ==================================================
sources                    the next symbol of each context, started on either
                           station, never before the context's previous last
                           beat has been accepted
bin stations               reservation on the first beat, last beat held
                           until the grant, grant pushed into the lane's
                           grant queue
lane words                 one word register after the demapper, one write
                           register at the ingress, a bank write that can be
                           put off for any time
context engine             fill half and column, fill header, awaiting
                           header, write pending, the two half-busy flags,
                           in flight, the four grant rules
ready-block queue          two entries, with a reserved entry for every
                           granted last column
dispatch                   oldest entry whose context is not in flight and
                           has no older entry, decoder state read from the
                           table
lane decoder               fetch of each column, fetch done, block done with
                           the new state, block end
output merge               one lane at a time, one output register, a sink
                           that takes a beat whenever it likes
=========================  ==================================================

The decoder state is modelled as the number of blocks the context has
decoded. The lane writes back the state it read plus one, so that a stale
state read at dispatch shows up as a wrong count.

We run two traffic patterns. In the full one, context 0 sends a header
block and two payload blocks, so that its third block has to wait for a half
to be fetched, and context 1 sends a header symbol, a payload symbol that
cuts the header block, a complete header block, a payload symbol and a header
symbol that cuts the payload block, and a second header block. The short
traffic keeps context 0 and leaves context 1 with the first cut only. The
short run also checks liveness and one reset in mid-traffic.

Pipeline model
--------------

One rule firing is one ``clk`` cycle. Its parameters are what the two lanes
do in that cycle (start a symbol of either context, have their write granted
by the bank, take a step in the decoder, or nothing). A register read and a
reset come in as separate rules, since both arrive from outside the engine
at any cycle.

Within a cycle every decision reads the registered state, and every update
lands at the clock edge. The only stalls are those the specification
states:

- A reservation waits for the context's write, for a free fill half at
  column 0, and for a queue entry at the last column.
- The lane takes the station's held last beat only once its two word
  registers have room.
- Dispatch waits for the context's in-flight flag to clear.
- The block-done beat waits while port B is busy.
- A register read at the address that port B writes in the same cycle is
  delayed by one cycle and must then return the new value.
- Register requests and bin beats wait during the table sweep.

A popped entry reads state word 0 on port A in its own cycle and word 1 in
the next. Block done writes word 0 and word 1 on port B in two cycles, and
the in-flight flag clears at the edge after both the second word and the
block end. The grant, the write completion, the fetch done, the pop and the
in-flight clear each set or clear their own flag bits, and the model stops
if one bit is set and cleared in the same cycle.

Where the specification leaves the pipeline open, the model takes one
reading, which can be switched back to the text as written
(see `Findings`_):

==========================  ===================================================
constant                    reading
==========================  ===================================================
COUNT_SAME_CYCLE_GRANTS     last-column grants of one cycle each take their
                            own entry
ONE_DISPATCH_READ           no slot pops while another slot reads its state
                            word 1, and only one slot pops in a cycle
REGISTER_READ_YIELDS        a register read waits while dispatch uses port A
==========================  ===================================================

The traffic is the short traffic of the message model, with one register
read of context 0's state and one reset.

Properties
----------

=====================  ========================================================
property               check
=====================  ========================================================
ownership              no bank write into a half that holds a pushed and
                       unfetched block, no block pushed from a free half, no
                       fetch done for a half that holds no block
data                   every pushed and every fetched block holds its own
                       symbols in column order, and the output carries them
order                  blocks of a context are pushed, dispatched and output
                       in order, and no two slots hold blocks of one context
decoder state          the state read at dispatch equals the last state
                       written, and the table holds it
queue                  entries plus reservations never exceed the depth, and a
                       completing last-column write always finds its entry
table ports            a dispatch read never meets a port-B write at one
                       address, port A serves one address a cycle, and a
                       delayed register read is never delayed twice
deadlock               a state with work left always has a step that changes
                       it (``stuck`` in the message model, ``stuttering`` in
                       the pipeline model)
liveness               from every state all packets can still complete (short
                       traffic of the message model)
=====================  ========================================================

Each model also lists the cases (a) to (d) that it must reach as cover
statements, and an unreached cover fails the run. The message model covers a
context's next symbol waiting with both halves busy, the queue full (one
entry and one reservation) while a last-column write is delayed and another
context's last column waits, two blocks of one context completing with the
next symbol on the other lane, both lanes writing a last column, and the two
cuts. The pipeline model covers the same waits, two pushes and two
last-column grants in one cycle, and a register read delayed by a state
write.

What the models leave out
-------------------------

- SF, rate and the block format. Every block has two columns, so the
  difference between header and payload is in the grant rules only.
- Beats, illegal tags, the discarded-symbol counter and the station's
  dropping of beats before a ``first`` beat.
- Banks, arbiters and the read pipeline. A bank write is a single step that
  can be put off for any time, and a fetch reads the half directly.
- The decoding itself, packet outcomes and the held last word of a packet.
  A block is one beat at the output.
- Symbols cut by a reset. After the reset the sources start their packets
  again, so the models check that the reset leaves no stale owner, not what
  the pool does with the rest of a cut packet.
- Liveness in the pipeline model and with the full traffic, whose proofs do
  not finish in five minutes. The deadlock check covers both.
- The message model's reset, which with the full traffic runs past five
  minutes. It runs with the short traffic.

Running the models
------------------

``make -C murphi`` generates each verifier with rumur, compiles it with
``cc -O2 -mcx16 -std=c11`` and runs it under a five-minute time-out on four
threads, one run at a time. The outputs go to build/murphi/. A run passes
only when the verifier exits cleanly and reports no error.

The target ``findings`` runs the pipeline model with each reading switched
back to the text, and ``mutants`` runs the message model with one rule
broken at a time (no write-pending check, no free-half check, no queue
reservation, no in-flight check at dispatch, in flight cleared without the
block end, and no fill-header update at column 0). Each of these runs must
stop with its own error message, which shows that the checks can fail.

=======================  ============  ===========  ========  ===========
run                      states        rules fired  time (s)  result
=======================  ============  ===========  ========  ===========
message model, full      23,825,180    130,174,168  173       no error
message model, short     2,854,260     14,316,984   67        no error
pipeline model           300,304       7,787,485    37        no error
=======================  ============  ===========  ========  ===========

The times are those of the verifier alone, on four threads, with other
jobs running on the machine. Generation and compilation add about 16 s to
each run. The short message run includes its liveness proof.

Findings
--------

1. Two last-column grants in one cycle share one free entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification grants a last column when "a ready-queue entry can be
reserved", but does not say how grants on several stations in one cycle
count against each other. The pipeline model with
``COUNT_SAME_CYCLE_GRANTS`` false stops with "more queue entries reserved
than free":

#. Context 0's header block is dispatched to lane 0 and its block 1 is
   pushed, so the queue holds one entry of a context in flight.
#. Column 0 of context 0's block 2 and of context 1's header block are
   written.
#. In the same cycle station 0 presents context 0's symbol 5 and station 1
   context 1's symbol 3, both for the last column.
#. Each decision sees one entry used and none reserved, so both are granted.
   The queue now owes two entries and has one.

When both words are written, the second push finds the queue full and its
write has to wait, which the rule was meant to prevent. The specification
should say that the last-column grants of one cycle are counted in station
order, and a grant is given only while the used entries, the reserved
entries and the earlier grants of the same cycle leave one free.

2. Two pops in one cycle need port A together
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue has four pop ports, and the dispatch rule lets several slots take
entries in one cycle. Each dispatch reads two state words through port A,
which serves one address a cycle. With ``ONE_DISPATCH_READ`` false the model
stops with "port A has two dispatch reads in one cycle":

#. Context 0's and context 1's header blocks complete on lanes 0 and 1, and
   both are pushed in the same cycle.
#. In the next cycle both slots are idle and neither context is in flight,
   so slot 0 takes context 0's entry and slot 1 context 1's.
#. Both slots address port A for state word 0 in that cycle.

The specification should say that dispatch reads port A for one slot at a
time: a slot pops only when port A is free for the two cycles of its state
read, lower lanes first, and the other slots are offered entries in later
cycles. The cost is two cycles a dispatch, against blocks that take hundreds
of cycles to decode.

3. A register read and a dispatch read meet on port A
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port A serves both dispatch and TABLE_DATA reads, and the specification
gives only the delay for a register read that meets a port-B write. With
``REGISTER_READ_YIELDS`` false the model stops with "port A has a register
read and a dispatch read in one cycle":

#. A read of TABLE_DATA at context 0's word 0 reaches the clock domain.
#. In the same cycle a slot pops a block and reads its state word 0 on
   port A.

The specification should give port A's order. We suggest that dispatch goes
first and a register read waits for a free cycle, since a register access
takes tens of ``reg_clk`` cycles anyway. The waiting read then still obeys
the port-B delay rule. With that order the model finds no read that is
delayed twice, so the one-cycle delay is enough.

4. Nothing clears ``fill_header`` after a header block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule 2 speaks of a header block "at column 0", so ``fill_header`` stays set
when a header block completes and the fill moves to the other half. Rule 4
places the next payload symbol at column 0 but does not say that the block
being filled is now a payload block. Taken as written, the message model
(the ``mutants`` run without the update) reaches a deadlock:

#. Context 0's header block (symbols 0 and 1) fills half 0. The fill moves
   to half 1, column 0, with ``fill_header`` still set.
#. Payload symbol 2 takes column 0 of half 1 under rule 4.
#. Payload symbol 3 meets rule 3 (a payload symbol while a header block is
   past column 0). Both columns are discarded and the context waits for a
   header.
#. Symbols 4 and 5 are discarded under rule 1. Context 0's payload never
   reaches the output, and no step is left.

Rule 4 should say that a symbol taking column 0 starts a block of its own
kind, so that ``fill_header`` is set from the symbol's header flag. The
models do this.

Readings the specification should state
---------------------------------------

These did not give counterexamples, but the models had to choose, and the
text should say which is meant:

- ``half_busy`` of the fill half is set by the grant of column 0, not by the
  push. Rule 3 frees the half of a partly filled block, which only makes
  sense if the half was already taken.
- A discarded symbol's grant does not set ``write_pending``, because its
  word is dropped at the ingress and never completes a write. If it did,
  the context would wait for a completion that never comes.
- "The block's last column" means the column taken under rule 4. A symbol
  discarded by rule 1 or 3, or moved to column 0 by rule 2, needs no queue
  entry.
- A context stays in flight until both state words are written on port B,
  not only until the block-done beat is accepted.
- A header symbol that arrives while a header block is partly filled is
  taken as the block's next column (rule 4). A packet cut inside its header
  block, followed by the next packet's header, therefore gives one header
  block with symbols of two packets, which will normally fail its checksum.
  The interface description lists no outcome for this case and should.
