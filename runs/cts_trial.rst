=================
Trial clock tree
=================

One trial tree was built on the detailed-placement database (``make cts_trial``, ``flow/cts_trial.tcl``) to settle the gating
structure before the full pass. The macros' clock pins were taken off for the build and connected again afterwards, and the
clock wires were estimated on M5. Arrivals were read at the slow corner over every register and macro clock pin::

   clock clk: 11546 sinks, insertion 270.4 to 978.7 ps, skew 708.2 ps (limits 350 and 80 ps)
   clock pclk: 90 sinks, insertion 124.0 to 128.8 ps, skew 4.8 ps (limits 350 and 80 ps)
   trial tree misses its limits

==========  ==========  ==============  ===========  ======  ========================
clock       sinks       insertion (ps)  skew (ps)    limit   result
==========  ==========  ==============  ===========  ======  ========================
``clk``     11,546      270 to 979      708          350/80  missed
``pclk``    90          124 to 129      5            350/80  met
==========  ==========  ==============  ===========  ======  ========================

The tree builder built one tree per gated clock net (for example "reduce_clk" and the register gates of the reducer and
dividers, with up to 158 sinks each) and did not balance the gated branches against the free ones. The macro clock pins, which
hang behind the unit gate and the wrapper's own gate, came out late: the worst hold path at the fast corner ends on a partial-sum
bank's ``wclk`` at 603 ps of clock arrival, against 242 ps at the register that drives it, and misses hold by 329 ps. Setup at the
slow corner stayed at +46.5 ps after the tree.

The tree builder treats the clock gates like macros and padded the register branches with chains of delay buffers to match
them. A second trial with ``-no_insertion_delay`` (now in the script) left the padding out::

   clock clk: insertion 153 to 465 ps (median 447 ps), skew 312 ps
   clock pclk: insertion 51 to 126 ps

It kept +56.9 ps of setup slack at SS, and hold at FF read -193 ps before any hold repair. Ungated registers arrive at about
180 ps and gated ones at about 450 ps. The delay of a gated branch is 74 ps at the port, about 120 ps of trunk, the RVT unit gate
and its subtree, an ``ICGx1`` register gate and a second subtree.

==========  ====================  ===========  ==================
trial       ``clk`` insertion     skew (ps)    result
==========  ====================  ===========  ==================
first       270 to 979 ps         708          missed
second      153 to 465 ps         312          missed
==========  ====================  ===========  ==================

The trials therefore show that the clock structure is not settled. The next steps are a large LVT root buffer at the west edge, a
trunk built on purpose with the unit gates standing in it, unit and leaf gates sized for their fanout (synthesis leaves them at x1),
the macros' wrapper gates driven from the level of the register gates, and SLVT clock cells after the tree. That work belongs
to the full pass, and the trial tree is not used further here.
