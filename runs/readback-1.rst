Run readback-1: what the detailed router loses when it reads a saved route
=========================================================================

Layout-43's first-pass save (``5_2_route_steps.odb``, flow a452a98,
a non-default rule on 3,842 clock nets) was read into the router, given
the empty setup pass of ``flow/detail_route_steps.tcl`` (rip-up of marked
nets only, with no markers, so nothing is routed) and written again, as in
``runs/layout-42e.rst``. The saved and the written wires were then compared
net by net: every segment's centre line and every via of one database must
be covered by the other's on the same layer. The comparison is a
diagnosis script run by hand, not part of the flow. It finds the 12 open
nets that sign-off's routing check had named on the same pair.

=========================================  ==========  ===============
Copy of the save before the read           nets        nets that differ
=========================================  ==========  ===============
as saved (rule at double width)            105,094     16, all clock nets
rule narrowed to the layers' widths        105,094     the same 16
rule taken off every net                   105,094     the same 16
=========================================  ==========  ===============

Each of the 16 loses one short Metal2 segment, 240 to 960 nm long, at a
clock pin or a via. The save holds it as a path with an extension at both
ends, written under the rule; the router writes the path back with its
first point only:

::

  saved    PATH Metal2 RULE  POINT_EXT [1545120, 420]  POINT_EXT [1545120, 840]
  written  PATH Metal2       POINT_EXT [1545120, 420]

The second fault was read from the same pair on net
``clknet_leaf_809_clk_regs``: the save writes the segments near the pins
without the rule (at the layer's width) and the rest with it, while the
written copy has the rule on every segment. So the router reads each
segment at the layer's width whatever the save says and writes every
segment of a net with a rule at the rule's width. A route continued after
a read (layout-42) thus routed other nets beside clock wires that it held
as narrow, which explains the shorts and spacing faults between other nets
that sign-off found there.

Every net without a rule (101,252) came back unchanged. Narrowing the rule
or taking it off before the read does not help, since the lost segments
were written while the rule was on. So the flow now gives no net a
non-default rule: the global route stage no longer sets the double-width rule on the clock nets, and the route ECO no
longer puts it back. The cost was measured in layout-44g (the same stage
without the rule): 1,462 hold delay cells instead of 349, hold -0.023 ns
at the stage's end, setup -0.013 ns.

Not checked: whether a route made without any rule reads back unchanged
after later passes; layout-45 (the new layout) is the first such route.
