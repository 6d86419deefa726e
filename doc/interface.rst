Siquijor-SOS interface
======================

Siquijor-SOS stores the soft values of one data set while a row decoder and a
column decoder sweep it at the same time, and fills the next data set from the
detector stream behind it. This document gives everything that you can see at
the ports, cycle by cycle, so that you can verify the block from it. The
reference model (``model/sos_model.py``) implements exactly these rules.

Cycles are cycles of ``clk`` unless a ``chan_clk`` cycle is named. "Cycle n"
is the clock period that ends at rising edge n. A transfer takes place in
cycle n when valid and ready are both 1 in that cycle. "The state after cycle
n" is the value of the block's registers just after edge n.

Ports
-----

Every output comes from a flop, the readys included. Inputs are sampled at the
rising edge of their own clock.

==================  ====  =====  ========  ====================================
Port                Dir   Width  Clock     Meaning
==================  ====  =====  ========  ====================================
``clk``             in    1                main clock, 137 MHz
``rst_n``           in    1                main reset, active low, asynchronous
``row_rq_valid``    in    1      clk       row decoder requests its next read
``row_rq_ready``    out   1      clk       the block accepts a read request
``row_rd_valid``    out   1      clk       read data is valid
``row_rd_data``     out   256    clk       read data, 64 values
``row_rd_idx``      out   8      clk       sweep position of the read data
``row_wb_valid``    in    1      clk       row decoder offers a write-back
``row_wb_ready``    out   1      clk       the block accepts a write-back
``row_wb_data``     in    256    clk       write-back data, 64 values
``col_*``                                  as ``row_*``, for the column decoder
``hd_valid``        out   1      clk       a hard-decision beat is valid
``hd_ready``        in    1      clk       the receiver takes the beat
``hd_data``         out   64     clk       64 sign bits of one row half
``hd_last``         out   1      clk       last beat of a data set
``chan_clk``        in    1                channel clock, up to 64 MHz
``chan_rst_n``      in    1                channel reset, active low, asynchronous
``det_valid``       in    1      chan_clk  detector offers a beat
``det_ready``       out   1      chan_clk  the block accepts the beat
``det_data``        in    64     chan_clk  16 soft values, or a configuration word
``det_tag``         in    1      chan_clk  1 marks a configuration word
``scan_en``         in    1                scan shift enable
``test_mode``       in    1                test mode (reset bypass, clock-gate override)
``scan_in``         in    20               scan chain inputs
``scan_out``        out   20               scan chain outputs
==================  ====  =====  ========  ====================================

``scan_en`` and ``test_mode`` must be 0 in functional operation. In the RTL,
``scan_out`` is tied to 0. The chains are stitched in the layout.

Data set and memory map
-----------------------

A data set holds 128 x 128 soft values s[r][c], each a 4-bit two's complement
number from -8 to +7. The hard decision of a value is its sign bit. A
saturating sum sat(x) clamps x to the range -8 to +7.

Values are stored in words of eight. Word (r, g) holds s[r][8g+j] for j = 0 to
7 in bits [4j+3:4j], for row r (0 to 127) and segment g (0 to 15). Word (r, g)
is kept in bank (r + g) mod 8 at address 2r + (g >> 3). Each of the eight banks
has 256 words, so one bank set holds exactly one data set. There are two bank
sets. At any time at most one of them is active (decoded) and the other is idle
(read out and filled).

Row access
  Row position k (0 to 255) is row r = k >> 1 and half h = k & 1. It reads the
  eight words (r, 8h) to (r, 8h+7), one in every bank, all at address 2r + h.
  The port word is s[r][64h .. 64h+63] in column order: value j of the port word
  (bits [4j+3:4j]) is s[r][64h+j].

Column access
  Column position k (0 to 255) is segment g = k >> 4 and block R = k & 15. It
  reads the eight words (8R+i, g) for i = 0 to 7. Word (8R+i, g) is in bank
  (i + g) mod 8 at address 16R + 2i + (g >> 3). The port word is the block
  transposed: bits [32j+4i+3 : 32j+4i] hold s[8R+i][8g+j], for column 8g+j
  (j = 0 to 7) and row 8R+i.

A row sweep is positions 0 to 255 in order, and so is a column sweep. Every
access touches every bank exactly once. A row access and a column access share
at most one word.

The write-back data of a position have the format of its read data.

Read requests
-------------

A read request carries no address. Each side has a sweep counter that gives
the position of its next read. The first read of a side after a swap is
position 0 of iteration 0. After position 255 the side goes on with position 0
of the next iteration, until it has made 256 x N reads, where N is the
iteration count of the data set.

A read accepted in cycle c returns its data in cycle c + 6: ``rd_valid`` is 1
in that cycle alone, ``rd_data`` holds the data and ``rd_idx`` the position k.
The response has no ready. While ``rd_valid`` is 0, ``rd_data`` and
``rd_idx`` hold their last values, and so do ``hd_data`` and ``hd_last``
while ``hd_valid`` is 0. All of them are 0 after reset. The data are the contents of the words as they stand
in cycle c, after the writes issued in cycle c (see Memory semantics).

Write-backs
-----------

Each side pairs write-backs with its reads by order: the m-th write-back that a
side accepts in a data set goes to the words of its m-th read. An accepted
write-back waits in the side's buffer (two entries) and is issued later. In
cycle n a side issues the write-back at the head of its buffer when the buffer
held it at the start of cycle n and the side accepts no read in cycle n. A
write-back accepted in cycle n can be issued in cycle n + 1 at the earliest.

A read is outstanding from the cycle in which it is accepted until the cycle
in which its write-back is issued. The tracker of a side holds its outstanding
reads: 16 for the row side and 48 for the column side.

Readys
------

Both readys of a side are flops. The values for cycle n + 1 follow from the
state after cycle n. ``wb_ready`` for cycle n + 1 is 1 when all of these hold
after cycle n:

* the block is out of reset (see Resets) and a data set is active;
* the side's buffer holds at most one write-back;
* the side has more reads whose data have been returned (``rd_valid`` in
  cycle n or earlier) than write-backs accepted.

``rq_ready`` for cycle n + 1 is 1 when all of these hold after cycle n:

* the block is out of reset and a data set is active;
* the side has made fewer than 256 x N reads in this data set;
* the side's tracker has a free place (fewer than 16 or 48 outstanding reads);
* the side's buffer holds at most one write-back;
* the window rule below allows the side's next read.

Collision windows
-----------------

The two decoders read and write the same words. When one of them writes back a
word that the other has read and not yet written back, both updates are kept by
a merge. Each bank has a window of ``WIN_DEPTH`` entries for this. The entries
are counted per bank (the occupancy).

Entry taken
  A read accepted in cycle c takes an entry in bank b when the word that it
  reads in bank b is outstanding at the other side after cycle c - 1, and the
  other side does not issue the write-back of that word in cycle c. If the
  other side does issue that write-back in cycle c, the read gets the written
  value and takes no entry. When both sides read the same word in the same
  cycle, they take one entry together. The entry's base value v0 is the word as
  read.

First write-back
  The first write-back issued to a word that has an entry is written as it is.
  The entry keeps its change, new - v0, value by value (a range of -15 to +15).

Second write-back
  The second write-back issued to the word is written as sat(new + change),
  value by value, and frees the entry.

Both in one cycle
  When both sides issue the write-back of a word with an entry in the same
  cycle, the row counts as first: the word is written once, as
  sat(column + (row - v0)), value by value, and the entry is freed.

A word without an entry is written as the write-back's data.

An entry is freed only by the second write-back, so it belongs to one word and
the occupancy of a bank never exceeds ``WIN_DEPTH``. A word has at most one
entry, because each side has at most one outstanding read of a word: the
outstanding reads of a side span at most 48 consecutive positions, which touch
different words.

Window rule
~~~~~~~~~~~

The depth D is ``WIN_DEPTH`` (in rev B, ``WIN_DEPTH`` - 1 while the early-stall
bit is set). For each side, take the state after cycle n and the side's next
position p. For every bank b:

* need[b] is 1 when the word of p in bank b is outstanding at the other side;
* joint[b] is 1 when the row's next position and the column's next position
  share the word in bank b.

The next read of a side is blocked when a word of p already has an entry.
This can happen only when the side has written that word back and reads it
again in its next iteration while the other side still holds it. The read
waits until the other side's write-back frees the entry, because a second entry
for the same word would lose an update.

Otherwise one side is checked first and the other gives way. The row is
first, except for cycle n + 1 when ``row_rq_ready`` was 1 in cycle n and
``row_rq_valid`` was 0: then the column is first. So a reservation that the row
does not use passes to the column in the next cycle, and an idle row can never
hold the column back for longer than one cycle.

A bank is checked only for a read that can take an entry in it. The first
side's next read is allowed when occupancy[b] + need[b] <= D in every bank
with need[b] = 1. The other side's next read is allowed when
occupancy[b] + need[b] + reserve[b] <= D in every bank where it can take an
entry, that is, where its need[b] is 1, or where joint[b] is 1 and the first
side's ``rq_ready`` is 1 for cycle n + 1. Here reserve[b] is the first side's
need[b] + joint[b] if the first side's ``rq_ready`` is 1 for cycle n + 1, and
0 otherwise. So a raised ready of the first side reserves the entries that
its read could take. The occupancy after cycle n counts the entries taken and
freed in cycle n.

In rev A the occupancy never exceeds D. In rev B the early-stall bit can be
set while a bank holds ``WIN_DEPTH`` entries, one more than D. That bank then
holds back only the reads that take an entry in it, until write-backs have
brought its occupancy below D, and every other read goes on.

Write-backs are never held back by the windows, so entries always drain once
the decoders write back.

Memory semantics
~~~~~~~~~~~~~~~~

Within one cycle, the writes issued in that cycle take effect before the reads
accepted in it. A read therefore sees every write-back issued in its own cycle
or earlier, merged as above. The fill writes only the idle set and the readout
reads it, so they never meet the decoders.

Data-set sequence
-----------------

A data set goes through four phases in one bank set: fill, decode, readout,
and then the next fill.

Decode
  The decode of the active set ends in the cycle in which the last of its
  2 x 256 x N write-backs is issued.

Readout
  The readout of a set starts in the cycle after its decode ends, or in the
  cycle after the readout of the previous set has issued its last read,
  whichever is later. It reads the row positions 0 to 255 of the set in order.

Swap
  In cycle n the sets are swapped when the idle set's fill is complete and
  either no set is active or the active set's decode ended in an earlier
  cycle. The filled set
  becomes active with its own iteration count, the sweep counters restart at
  position 0, and the trackers, buffers and windows are empty. The readys can
  be 1 from cycle n + 1. The fill takes each beat when the beat reaches it,
  unless the readout holds the fill back, and a set's fill is complete from
  the fourth cycle after the fill takes its last beat.

Fill
  The fill writes word (r, g) of a set only in a cycle after the readout of
  that set has issued its read of row position 2r + (g >> 3), so that a slow
  receiver on ``hd_*`` holds back the fill and, through the FIFO, the
  detector. A set that holds no data (after reset) needs no readout.

The figure ``set_cycles`` of a data set is the number of cycles from its swap
to the issue of its last write-back. With N = 4 and no stall it is 2,048. The
limit is 2,191 cycles, the fill time of one data set at 64 MHz.

The limit holds when both decoders request in every cycle and write back each
codeword 8 cycles (row) and 8 cycles (column) after its last read data, and
in rev B with the early-stall bit set and a 24-cycle column. Other decoder
timing can take longer. In rev B a row latency of 0 or 12 cycles instead of 8
gives 2,449 and 2,296 cycles.

Hard-decision output
--------------------

The readout issues row position k of the set in some cycle i(k). Beat k on
``hd_*`` is s[r][64h + j] sign bits, ``hd_data[j]`` = bit 3 of s[r][64h+j],
with r = k >> 1 and h = k & 1, and ``hd_last`` is 1 on beat 255. Beat k is
presented from cycle max(i(k) + 6, a(k-1) + 1), where a(k-1) is the cycle in
which beat k-1 was taken, and stays until it is taken. The readout issues read
k in cycle n when it is active and fewer than eight beats (of any set) are
issued and not yet taken at the start of cycle n. The beats of one set follow
the last beat of the set before it. With ``hd_ready`` held at 1 the readout
gives one beat a cycle.

Detector stream
---------------

A beat with ``det_tag`` = 0 carries 16 soft values, value q in bits
[4q+3:4q]. A data set is 1,024 data beats. With T tracks, value q of a beat
belongs to track t = q mod T, as its (q div T)-th value in that beat. Track t
carries rows t, t + T, t + 2T and so on, each in column order. So value q of
data beat n (0 to 1,023) of a set is s[row][col] with u = n x (16 / T) +
(q div T), row = t + T x (u div 128) and col = u mod 128.

A beat with ``det_tag`` = 1 is a configuration word. It applies to the next
data set that the stream starts, that is, to the set whose first beat is the
next data beat with beat count 0.

===========  =========================================================
Bits         Field
===========  =========================================================
[3:0]        iteration count N, 1 to 15 (0 is reserved)
[5:4]        track count: 0 for 4 tracks, 1 for 8, 2 for 16 (3 is reserved)
[6]          early stall (reserved and ignored in rev A)
[63:7]       reserved, ignored
===========  =========================================================

A configuration word with a reserved iteration count or track count is
ignored as a whole, so the held configuration is always legal. After
``chan_rst_n`` the held configuration is 4 iterations and 16 tracks, with
early stall off. You must send the configuration again after ``chan_rst_n``
if you use other values.

In rev B, bit 6 does not wait for the next data set. The main side holds the
early-stall bit of the last configuration word that the fill took, and that
bit gives the depth of the window rule in whichever set is active. The fill
takes a configuration word in the cycle in which the word reaches it, behind
the words ahead of it in the FIFO. A word taken in cycle c sets the depth for
the readys from cycle c + 2 on. The bit is 0 after ``rst_n``, until the fill
takes the held configuration word that the channel side puts into the FIFO
after the handshake. After ``chan_rst_n`` the bit returns to 0 when the fill
takes the held configuration (reset value).

The channel side counts data beats modulo 1,024 in the ``chan_clk`` domain.
The beat count and the held configuration are reset by ``chan_rst_n`` alone.

``det_ready`` is a ``chan_clk`` flop. It is 0 while the FIFO (16 words) is
full, while the channel side is in reset or in a flush and the handshake that
ends it (see Resets), and in the ``chan_clk`` cycle in which the held
configuration word is put into the FIFO after a flush. A beat accepted at a
``chan_clk`` edge is written into the FIFO at the next ``chan_clk`` edge. If
that write falls in ``clk`` cycle w, the word reaches the fill in cycle w + 2
or w + 3, through the two-flop synchronizers of the Gray pointers. Behind the
FIFO the fill stages up to 16 data beats (8 with 4 tracks), so while the fill
cannot write, up to 32 data beats (24 with 4 tracks) are accepted before
``det_ready`` falls.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a
two-flop synchronizer. Neither reset acts on the other domain's flops
directly. The two sides of the FIFO agree through a four-phase handshake: the
main side drives a request level and the channel side an acknowledge level,
each through a two-flop synchronizer. The main side also sees bit 3 of a
count of ``chan_clk`` edges through a third one, to measure time in
``chan_clk`` cycles.

``rst_n`` alone
  Both bank sets become empty, no set is active, the readout and the fill stop,
  and the main side's request falls. The readys and ``hd_valid`` are 0 while
  ``rst_n`` is 0 and for the first two cycles after it rises (they can be 1
  from the third rising edge of ``clk`` after ``rst_n`` rises). The channel
  side sees the request fall, sets ``det_ready`` to 0, empties the FIFO (its
  write pointer returns to 0 while the main side is not reading) and lowers
  its acknowledge. Data beats that arrive before the channel side sees the
  request fall (at most three ``chan_clk`` cycles) are accepted, counted and
  discarded, because the channel side itself is not in reset. A legal
  configuration word accepted then becomes the held configuration. Reads
  accepted before ``rst_n`` falls return no data.

  After ``rst_n`` rises, the main side keeps its request low until it has
  seen the acknowledge low while bit 3 of the channel side's count of
  ``chan_clk`` edges changed three times. The bit changes every eight edges,
  so this takes 8 to 24 ``chan_clk`` cycles and up to eight ``clk`` cycles
  more, and the wait starts again whenever the main side sees the
  acknowledge high. The main side then returns its read pointer to 0, raises
  its request one cycle later and waits for the acknowledge to rise. The
  channel side raises its acknowledge when it sees the request. If its
  synchronizer still shows the request high at the third ``chan_clk`` edge
  after that, it puts its held configuration word into the FIFO at that edge
  and accepts beats again from the next one. It discards data beats until the
  next beat with beat count 0, so the data set that was being filled is
  dropped and the next one is filled whole, with the configuration that
  applies to it. The beat count runs on, so the alignment of data sets is
  kept. If ``chan_clk`` is stopped, the main side waits in the handshake, and
  the fill starts once it runs again.

  ``rst_n`` can fall again at any point of the handshake. A request that it
  withdraws before the channel side raises its acknowledge never sets
  ``det_ready``, so the next data set is still filled whole after the next
  handshake. Once ``rst_n`` has fallen, ``det_ready`` can still rise at the
  first or second ``chan_clk`` edge after the fall, for a request that was
  answered just before it. It then falls within three ``chan_clk`` cycles of
  the fall, and the beats accepted meanwhile are discarded with their data set
  as above.

``chan_rst_n`` alone
  The channel side's beat count, held configuration and write pointer return
  to their reset values, ``det_ready`` is 0, and the acknowledge falls. After its
  reset the channel side holds its acknowledge low for eight ``chan_clk``
  cycles after its reset synchronizer releases, so that the main side sees it
  fall even if it already waits with its request high, and then follows the
  request. So ``det_ready`` accepts no beat before the fifteenth ``chan_clk``
  edge after ``chan_rst_n`` rises. This needs ``clk`` to run during
  a channel reset. The main side sees the acknowledge fall, drops the data set being
  filled and lowers its request. A set whose
  last beat the fill has taken by the third rising edge of ``clk`` after
  ``chan_rst_n`` falls is kept whole. A later one is dropped whole. The handshake
  then completes as above, with the main side's wait counted from the end of
  the channel reset, and the held configuration (reset value) is put
  into the FIFO ahead of the first beat. The decode and the readout go on
  undisturbed. The detector must start a new data set at beat 0.

In either case no port accepts a transfer while the logic behind it is in
reset, and no pointer changes while the other side reads it.

Where requests meet
-------------------

===================================================  =========================================================
Case                                                 Outcome
===================================================  =========================================================
row and column read one word in one cycle            one entry, both get the same value (joint)
read of a word whose write-back is issued            the read gets the written value, no entry
in the same cycle by the other side
write-backs of both sides to one word in one cycle   row first, one merged word written, entry freed
row and column reads need entries in one bank        counted together, the row reserves first
in one cycle
read and write-back accepted by one side in one      the read issues in that cycle, the write-back waits in
cycle                                                the buffer
read of a word that has an entry                     blocked until the entry is freed
fill against readout on one word                     the fill writes only after the readout has read it
configuration word in the middle of a data set       applies to the next data set, apart from the rev B
                                                     early-stall bit, which acts on the active set
early-stall bit set while a bank holds               reads that take an entry in that bank wait until its
``WIN_DEPTH`` entries (rev B)                        occupancy is below D, other reads go on
===================================================  =========================================================
