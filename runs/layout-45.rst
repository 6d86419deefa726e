Run layout-45: the new layout without non-default rules
=======================================================

Layout-45 is the first layout of the flow of commit 1920211, in which no
net keeps a non-default rule (``runs/readback-1.rst``), built from a clean
checkout through synthesis, floorplan, placement, the tree and the global
route stage on 8 threads (55 min to the tree, 46 min for the global route
stage), and routed in detail by ``make`` on 13 threads with a deadline.
RTL of commit c05b18f, as layout-43. The tree stage joined the clock pins
of the six clock-gate copies that the tree builder left open.

=======================================  ======================  ======================
Figure                                   layout-43 (rule)        layout-45 (no rule)
=======================================  ======================  ======================
after the tree's repair (setup, hold)    -0.902, -0.255 ns       -0.902, -0.255 ns
first route before repair                -1.154 ns, TNS -17.7    -1.076 ns, TNS -16.9
hold before repair                       not read                -0.723 ns
after the setup repair                   -0.047 ns, TNS -0.1     -0.125 ns, TNS -0.2
hold delay cells in the stage            349                     2,064
end of the stage, hold                   +0.050 ns               -0.030 ns
global route overflow, wire              0, 15.45 m              0, 15.47 m
cell area (without macros)               2,068,258 um2           2,101,875 um2
detailed route pass 0                    273,393 (1 h 46 min,    124,549 (27.5 min,
                                         5 threads)              13 threads)
=======================================  ======================  ======================

::

  Clock tree: WNS -0.902 ns, hold WNS -0.255 ns after repair
  Global route: setup WNS -0.125 ns, TNS -0.2 ns, hold WNS -0.723 ns after setup repair
  Hold mend: 2064 delay cells, hold WNS -0.141 ns
  Global route: setup WNS -0.125 ns, TNS -0.2 ns, hold WNS -0.030 ns after repair
  Route steps: pass 0, 124549 violations, 1651 s

Without the rule the clock wires are estimated narrower and slower, so the
stage's hold repair needs six times the delay cells and leaves 19
endpoints, most of them tile registers of tiles 5 and 7, with too little
setup slack for a delay cell. The first detailed-route pass leaves less
than half the violations of layout-43's, since the clock wires no longer
need twice the width and spacing at every clock pin.

The floorplan check (``make check-floorplan`` on ``5_1_grt.odb``) passes
every target but utilization: 52.6% over the L against the band of 40% to
50% (39.5% over the bounding box). Every endpoint is constrained, and the
rev B flop has chain 7 (699 flops) within 100 um of the flag flops.
