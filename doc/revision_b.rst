Siquijor-SOS revision B
=======================

Revision B adds the early-stall bit of the configuration word (bit 6). While
it is set, the window rule allows ``WIN_DEPTH`` - 1 entries per bank, so the
longer column pipeline of the next drive format keeps fewer words in flight.
The behaviour at the ports is in ``doc/interface.rst`` (Window rule and
Detector stream), and the design of the change is in the specification
(Revision B). Both revisions ship, so rev A's RTL, testbench and scripts stay
as they are and ``make gds`` still builds rev A.

The change
----------

The patch ``eco/revb.patch`` holds every source change of rev B. It is
applied to a copy of the checkout in ``build/eco/src``, never to the
checkout itself.

================================  =============================================
File                              Change
================================  =============================================
``rtl/sos_fill.sv``               the held early-stall bit and its next value
                                  as outputs
``rtl/sos_sched.sv``              the stored occupancy counts step with the bit
``rtl/sos_top.sv``                wiring
``tb/sos_tb.sv``                  the window rule at the bit in force and the
                                  cycles in which the bit may change, the
                                  ``early_stall`` and ``early_raise`` runs, the
                                  bit in ``config``, the detector events in the
                                  trace
``scripts/model_xcheck.py``       the reference model as rev B, with the bit
                                  taken from the detector events
``design.json``, ``xcheck.mk``    the ``early_stall`` and ``early_raise`` runs
================================  =============================================

When the bit changes
--------------------

Both checks work out the cycle of a change from the detector stream. A
configuration word accepted at a ``chan_clk`` edge is written into the FIFO
at the next ``chan_clk`` edge, and the held word that the channel side puts
in after a flush is written at the edge at which ``det_ready`` rises. Call
the ``clk`` cycle that contains the write edge w. The fill takes the word at
the third or the fourth rising edge of ``clk`` after the write (edge w + 2
or w + 3), and the readys follow the new depth from the second cycle after
that, so from cycle w + 4, or w + 5 when the synchronizer resolves late.

The simulator resolves every synchronizer at once, so the testbench and the
model comparison hold the readys to the old bit up to cycle w + 3 and to the
new bit from cycle w + 4, and a change in any other cycle fails the run. A
word that enters the FIFO within three ``chan_clk`` edges of an ``rst_n``
fall is flushed and changes nothing. While the fill may hold words back ahead
of the configuration word (a complete set waits for its swap, or the readout
of the bank set being filled has not finished), the testbench accepts the
change from cycle w + 4 up to the swap of the set that follows the word in
the stream.

With ``+trace`` the bench prints the detector events that the comparison
needs, with the time of their edge in ps: ``trace-config`` for each accepted
configuration word, ``trace-ready`` for each rise of ``det_ready``,
``trace-rst-fall`` and ``trace-chan-reset``. ``scripts/model_xcheck.py``
derives from them each change of the bit and its write cycle, loads the
model's flop so that the readys follow from cycle w + 4, and prints that
cycle for each change.

Runs
----

The ``early_stall`` run sends four sets of 4 iterations with the bit set and
the next format's column latency of 24 cycles, and prints ``FIGURE
set_cycles``. The limit is 2,191 cycles.

The ``early_raise`` run sets the bit while every bank holds ``WIN_DEPTH``
entries. In set 0 (2 iterations, bit clear) the column reads blocks 0 to D
of segment 0 (D = ``WIN_DEPTH``) and stops requesting. The row writes back
each codeword two cycles after its data and takes D entries in every bank
with rows 0 to 8D - 1, then waits at row 8D, whose word the column holds. A
configuration word then sets the bit, and the column requests again about
40 cycles after it. The column's next read takes no entry, so both sweeps
must go on to the end of the set. Set 1 runs with the bit set, and the column
stops after blocks 0 to D - 1. The row then waits at row 8D - 8 with D - 1
entries in every bank, and a configuration word that clears the bit must
raise ``row_rq_ready`` within the window above. The run fails when no read is
accepted for 1,500 cycles, and both sets must be read out.

Building it
-----------

==============================  =================================================
Command                         What it does
==============================  =================================================
``make eco-src``                copies the checkout to ``build/eco/src`` and
                                applies the patch
``make eco-bench``              the patched testbench on the patched RTL, all 12
                                runs
``make eco-depth2``             ``collide``, ``workload`` and ``early_raise`` of
                                the patched bench at ``WIN_DEPTH`` = 2
``make eco-model-xcheck``       every run of the patched bench against the rev B
                                reference model, cycle by cycle
``make eco-late-demo``          the patched sources with the bit handed to the
                                scheduler one cycle late
                                (``tests/cases/revb_early_late.patch``), on which
                                ``early_raise`` and its model comparison must
                                fail
``make eco-xcheck``             the four-state check on the patched RTL
``make eco-synth``              synthesis of the patched RTL (FLOW_VARIANT
                                ``revb``), the netlist that equivalence compares
                                with
``make eco-patch``              the changed registers and the gates to copy
``make eco``                    the ECO on rev A's routed database, then the
                                final report and the GDS of the variant
``make eco-scan-shift``         scan shift simulation through every chain of the
                                ECO netlist
``make eco-clock-report``       clock insertion delay and skew of the ECO's final
                                database
``make eco-check-floorplan``    the floorplan check on the ECO's final database
``make eco-signoff``            ``signoff run signoff/sos_eco.toml``
``make eco-ci``                 ``signoff run signoff/sos_eco.toml --only
                                lock,design,bench``, as CI runs it
==============================  =================================================

The targets that read the patched copy make it first when the patch or a
tracked file is newer than the copy (``build/eco/applied``). ``make eco-src``
always makes a new one. A patch that does not apply exactly, without fuzz,
fails the target.

``make eco`` needs rev A's routed database in
``build/flow/results/ihp-sg13g2/sos/base`` (``make gds``). Its results are
in ``build/flow/results/ihp-sg13g2/sos/revb``, with ``6_0_eco.log`` and the
reports ``eco_changes.rpt`` and ``eco_route_drc.rpt`` beside the flow's own.

``make signoff`` builds rev A and then runs, in this order, ``eco-src``,
``eco-patch`` (with the synthesis), ``eco``, ``eco-signoff``,
``eco-scan-shift``, ``eco-clock-report``, ``eco-check-floorplan`` and
``eco-xcheck``, each even when an earlier step failed. On rev B the floorplan
check asks that the new flop sits in a ``clk`` chain, in place of the room
for it. ``make ci`` applies the patch and runs ``make eco-ci``. These groups
need only the sources, so they run without a routed database and end with
SIGNOFF PARTIAL when they pass.

The ECO
-------

No tool computes the functional patch. ``eco/cones.py`` reads the synthesis
of rev A and of the patched RTL and compares, by structure, the next state of
the registers that the change can reach (``u_fill.early_stall`` and
``u_sched.flags_pair_q``). Synthesis restructures logic all over the design,
so the search is limited to them. For each changed or new register it
collects the fan-in cone of the new netlist up to registers, ports and the
kit cells that the RTL instantiates, which keep their names. Both netlists
are then simulated on the same 4,096 random patterns at those boundaries, and
a gate of the cone whose output has the values of a net of rev A takes that
net instead, through an inverter where the values are inverted. Only nets
that take each value in at least one pattern in 64 are matched, because a
net that is nearly always 0 or 1 matches others by chance. The equivalence
check proves every match.

``flow/eco_revb.tcl`` makes the change on the database:

1. It opens an incremental global route.
2. It creates the copied gates and the new flop, as the scan twin of its
   cell, and connects the 48 occupancy flops' inputs to the copied logic.
3. It places every new cell on a run of abutting fillers of exactly its
   width, nearest the centre of its placed neighbours, so that no cell of
   rev A moves.
4. It hangs the flop on the nearest ``clk`` leaf with at most 7 sinks whose
   path to the ``clk`` port passes no clock gate, and stops if there is
   none. Reset and scan enable come from the nearest flop whose reset comes
   from the same buffer tree as the synthesized flop's, since some flops
   have no reset and a tied reset pin.
5. It puts the flop into a ``clk`` scan chain of at most 699 flops, after the
   reset flop on the same reset tree that lies nearest the centre of the
   scheduler's flag flops (``u_sched.flags_pair_q``), and stops if none lies
   within 100 um (Specification, Revision B). The choice is made from that
   centre rather than from the new flop, so that
   ``scripts/check_floorplan.tcl`` makes it on rev A with the same code
   (``flow/scan_room.tcl``). The script also stops if the new flop's reset
   tree is not the flag flops'.
6. It buffers every new net of more than 8 loads, in groups of six by
   position.
7. It removes the wires of every touched net, ends the incremental global
   route and writes ``6_0_eco_grt.odb``.

``flow/eco_route.tcl`` then runs a bounded detailed route
(``ECO_ROUTE_ITERATIONS``, default 3, that is four passes) in a session of
its own and writes ``6_1_fill.odb``, from which the flow's final report and
GDS stages of the variant write ``6_final.*``.

Sign-off
--------

``signoff/sos_eco.toml`` includes the locked ``signoff/sos_eco.limits.toml``,
names ``designs/sos_revb.json`` (the patched sources in ``build/eco/src``),
the synthesis of the patched RTL, and the ECO's database and GDS. Its
``[frozen]`` table starts from rev A's final database and keeps placement,
clock tree, pins, pin order and outline, with the new flop under ``except``
as the one sink that the clock tree gains. New cells on former filler sites
change no placement of rev A. With ``-D stage=6_0_eco_grt`` the checks read
the globally routed database, which holds the whole netlist of the ECO. Its goals bound the
added and moved cells to 150 and the worst ``set_cycles`` of the runs to
2,191.

The results of the first ECO run and the sign-off groups that were run are
in ``runs/eco-1.rst``.
