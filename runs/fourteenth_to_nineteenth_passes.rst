Fourteenth to nineteenth full passes: make signoff from a clean clone, scan hops
=================================================================================

The fourteenth and the nineteenth pass are ``make signoff`` run as one command in a fresh clone of the repository (commits 897e641 and e550129), which builds everything from synthesis to GDS, runs the whole sign-off and then the own checks. The passes between them ran ``make final`` and ``make bus-plan-check-routed`` on worktrees of the commits named below. Stage figures are in ``runs.csv``.

Fourteenth pass: the thirteenth pass again, as one command
----------------------------------------------------------

The fourteenth pass rebuilt the thirteenth's layout from a clean clone. Every stage figure came out the same, and the sign-off's ``record`` check, which compares the main figures with ``runs/signoff.csv`` of the thirteenth pass, passed::

    SIGNOFF PASS cepheus_rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 11 passed, 1 failed            (bus-plan-check-routed, scan chains)

Fifteenth to eighteenth passes: the scan chains' row
-----------------------------------------------------

The worst scan hop of the thirteenth pass ran from a chain's first flip-flop near the west pins to the next one in the macro-free east end, 351 um away, through two slew buffers, with 87.8 um on M6 and a 33.1 um drop on M7. Nothing in the flow gave that hop any layers.

===========  =======  =======================================================  =================================
pass         commit   change                                                   scan chains in the bus-plan check
===========  =======  =======================================================  =================================
fifteenth    563d805  the ECO stage gives the bus nets their layers again      no change (same layout)
sixteenth    b9417d5  the route stage gives them again after its repair        no change in the failing items
seventeenth  54ea980  nets that carry only the way to one SI pin get M2 to M4  17 hops off M2 to M4, span passes
eighteenth   43d88fe  no chain ends on a feedthrough station                   worse: 26 off, 13 over their span
===========  =======  =======================================================  =================================

In the fifteenth and sixteenth passes the layout did not change at all: the hop's nets belonged to no bus, so giving the buses their layers at more stages did not reach them. The seventeenth gave every net that carries nothing but the way to one SI pin the scan chains' M2 to M4, which brought that hop down and every scan hop within its span; it also needed the chain-head test of the constraint check to look 16 repeaters deep, since the route stage stopped on a chain's first SI pin behind more than eight buffers. The eighteenth moved the last flip-flop that is not a feedthrough station to the end of each chain, to take the last hop to ``scan_out`` off a feedthrough net, but that flip-flop can stand tens of microns west of the stations, so five feedthrough nets then spanned more than their hop and the scan items got worse. It was taken back.

Nineteenth pass
---------------

The nineteenth pass is ``make signoff`` in a fresh clone of e550129, which has the seventeenth pass's flow; its layout came out the same as the seventeenth's at every stage. The sign-off passed, its record check included, and of the own checks only the routed bus plan failed, on the scan chains alone (``nineteenth_pass_signoff.txt``)::

    SIGNOFF PASS cepheus_rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL scan_chains_layers: 2596.8 um of east-west runs over 8.64 um, 80.5% on M2 and M4 (M2 525.2, M4 1564.2, M6 507.4); 17 of 13776 nets under 90%
    FAIL scan_chains_drops: no drops above M4, longest north-south run there 23.6 um (limit 8.64) on M7 in _1150_ to output6281/A
    PASS scan_chains_span: widest net spans 149.1 um (net9391, allowed 361.3)

==================================  ==============  ==============
figure                              fourteenth      nineteenth
==================================  ==============  ==============
sign-off setup slack (ps)           +31.5           +30.1
sign-off hold slack (ps)            +6.8            +7.8
placed cells, sign-off              59,035          59,080
IR drop                             0.56%           0.56%
scan hops off M2 to M4              21              17
scan hops over their span           2               0
scan drops over 8.64 um             1 (33.1 um)     1 (23.6 um)
==================================  ==============  ==============

Still open: the scan chains' layers and drops. Ten of the 17 hops hang on feedthrough nets and would need a chain order that never leaves a feedthrough station across a gap, or a scan path of their own that the bus plan does not count as the bus; neither was tried beyond the eighteenth pass.
