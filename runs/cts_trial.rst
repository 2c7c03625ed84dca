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

The trial therefore shows that the clock structure is not settled. The gated branches need to be balanced explicitly (unit
gates standing in the trunk, the wrapper gates of the macros driven from the same level as the register gates), and the macro
clock pins need to be part of the balanced tree. That work belongs to the full pass, and the tree is not used further here.
