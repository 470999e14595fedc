mtb_core: the memories' early clock branch
==========================================

Design review DR-10 asks the memories' clock pins to lead the registers by about 50 ps, because the memories'
view asks 50 ps of hold at every corner. The clock stage builds the tree for the registers alone and then gives
each memory a branch of its own from a net of the tree.

The first branch was one buffer beside the memory, fed from the tree net whose arrival came nearest a lead of
50 ps at FF. It met that lead (48.7 to 53.2 ps at FF) on long wires from the nets of the first levels, whose delay
does not scale with the corner, so the same branches led by 171 to 200 ps at SS, and the paths into the memories
failed setup at SS by 50 ps before repair::

    memory clock u_row_tile.u_tile0.u_macro: lead 50.3 ps at FF, 196.7 ps at SS
    corner SS: setup -49.72 hold -72.98

The choice now weighs both corners: the aim at SS is the FF lead scaled by the ratio of the tree's insertion at
SS to that at FF, and the branch with the smaller worse relative miss is kept. With the LVT tree of that run
the leads came out 42 to 53 ps at FF and 84 to 95 ps at SS.

The tree is now built of SLVT buffers, which cut its insertion from 285 to 160 ps at SS (162 to 104 ps at FF)
and with it the derates that every port path pays. The clock pin moved from the east end of the north edge to
the middle, and a branch may be a chain of up to three buffers. The net of the clock port itself is left out:
branches hung there loaded the port's driver and made the whole tree 30 ps later. A second round chooses each
branch again with the others in place. The tile memories at the west edge now lie 150 um from the nearest early
net, and no branch reaches them 50 ps ahead of a tree this short at FF:

=================================  ===========  ===========  ===========  ===========
Run                                tile0 FF/SS  tile1 FF/SS  pending      rc
=================================  ===========  ===========  ===========  ===========
LVT tree, aim at FF only           50 / 197     53 / 200     49 / 171     49 / 172
LVT tree, aim at both corners      44 / 86      47 / 90      52 / 95      53 / 95
SLVT tree, chains of up to three   34 / 51      37 / 55      29 / 47      30 / 48
the same, last run                 37 / 56      40 / 59      36 / 54      36 / 55
=================================  ===========  ===========  ===========  ===========

In every run no memory input missed hold at FF before hold repair, so the shorter lead costs no buffer. The
figures below are the hold before repair at FF and the hold buffers of the clock stage; the ports' inputs take
nearly all of them, since their minimum delay of 0 meets the derates of the whole insertion.

==================================  ====================  ===============  ============
Run                                 FF endpoints under 0  at memory pins   hold buffers
==================================  ====================  ===============  ============
LVT tree (insertion 290 ps at SS)   236 to 254            0                890 to 1,211
SLVT tree (insertion 160 ps at SS)  199 to 205            0                544 to 601
==================================  ====================  ===============  ============

Not checked: the lead on extracted wires after routing, which the final report gives only as slack.
