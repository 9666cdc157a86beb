Sizing at the first synthesis
=============================

The first synthesis of each level, with registers kept by name and the
lane as a black box at the top, gave these counts at P = 2:

=================  =======  =========  ==============================
level              cells    registers  note
=================  =======  =========  ==============================
decoder_lane       10,045   1,983      demapper 4,247, decoder 5,516
decoder_pool top   39,253   6,789      block manager about 17,000
four lanes + top   79,433
=================  =======  =========  ==============================

P = 2 gives 79,433 cells against the 82,000 of the requirements. P = 4
doubles the demapper's beat width, the bin stations and the skid stages,
and at about 1,500 cells more a lane plus 1,000 at the top it would give
roughly 86,000, which lies further from 82,000. The sustained run at P = 2
takes 44,597 cycles (10.8% under the 50,000 target), more than the 5%
margin below which P = 4 would be taken. So P stays at 2.

The split differs from the plan's estimates. The lane is 10,000 cells, not
17,000, because the demapper pairs bins and the decoder ranks codewords by
one sum each. The top is about 2.5 times its estimate, mostly the block
manager: the kit has no flip-flop with an enable, so every one of the
1,190 context-engine flip-flops carries a multiplexer, and the engine
decodes its 128 contexts nine times (one grant, four writes and four fetch
completions a cycle).

The specification's planned sizes are 34,000 cells for the lane and
28,000 for the top, twice the estimates in the requirements. Sign-off's
size check allows 1.5 times the planned size, so both levels pass it with
room. The later top RTL (block manager with a shared write offer) came to
32,580 cells at synthesis.
