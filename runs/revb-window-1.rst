Run revb-window-1: the early-stall bit's cycle in rev B's checks
================================================================

Rev B's testbench and ``scripts/model_xcheck.py`` accepted a new early-stall
bit in the readys of cycle w + 3 or w + 4, w being the ``clk`` cycle of the
configuration word's write into the FIFO. That window followed the revision
B text, which had the fill take the word at the second or the third ``clk``
edge after the write. The write pointer's two-flop synchronizer samples the
new pointer at the first edge and passes it on at the second, so the fill
takes the word at the third edge at the earliest (the fourth when the first
flop resolves late), and the readys follow from cycle w + 4 (or w + 5), as
``doc/interface.rst`` (Detector stream) gives. The window was one edge early
at both ends, so a design with a one-flop synchronizer passed both checks.

Both checks now hold the readys to the old bit up to cycle w + 3 and to the
new bit from cycle w + 4, since the simulated synchronizers resolve at once.
The model comparison no longer forks the model over two edges.

Runs on the RTL of commit c05b18f with the rev B patch of commit dcc3987
(Verilator, 2 or 3 threads):

===========================  =======================  =====================
Run                          Before (w + 3 or w + 4)  After (w + 4 exactly)
===========================  =======================  =====================
``make eco-bench``           12 of 12 pass            12 of 12 pass
``make eco-depth2``          3 of 3 pass              3 of 3 pass
``make eco-model-xcheck``    pass, 196,723 cycles     pass, 196,642 cycles
``make eco-late-demo``       both checks fail         both checks fail
one-flop write synchronizer  not run                  both checks fail
===========================  =======================  =====================

The late demonstration fails as it must::

  BENCH FAIL cycle 4803 row_rq_ready expected 1 seen 0 (Readys and Window rule)
  model-xcheck: early_raise: early stall 0 from the configuration word 22 written in cycle 4799, expected in the readys from cycle 4803
  model-xcheck: first mismatch in cycle 4803, port row_rq_ready, model 1, trace 0

A copy of the patched sources whose ``sos_det_fifo`` passes the write
pointer through one flop in place of ``u_write_pointer_sync`` shows the new
bit a cycle early, in cycle w + 3. It is not kept as a make target. Both
checks fail on it (``+test=early_raise``)::

  BENCH FAIL cycle 4798 row_rq_ready expected 0 seen 1 (Readys and Window rule)
  model-xcheck: early_raise: early stall 0 from the configuration word 22 written in cycle 4795, expected in the readys from cycle 4799
  model-xcheck: first mismatch in cycle 4798, port row_rq_ready, model 0, trace 1

The "before" column is taken from ``doc/verification.rst`` as of commit
f6b73b9 and was not run again. Sign-off's bench check of
rev B (``signoff run signoff/sos_eco.toml --only lock,design,bench``) runs in
CI and was not run by hand for this record.
