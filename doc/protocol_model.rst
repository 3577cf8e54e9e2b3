Descriptor protocol models
==========================

We check the descriptor protocol of "Jihlava-NFC interface, The descriptor
protocol" with two Murphi models before the descriptor engine is written. The
first model describes the messages between firmware, the descriptor engine and
the fabric for two channels. The second follows the descriptor engine of one
channel cycle by cycle, with the tables that hold protocol state between the
cycle in which they are read and the cycle in which they are written. Both are
checked with Rumur (Debian package ``rumur``), whose generated C is compiled
with ``-O2 -mcx16``.

``model/murphi/run.sh`` builds and checks every variant below and exits non-zero
when a property fails, when a variant that must fail does not, or when a run
does not end within 300 s. It runs outside CI.

Protocol model
--------------

``descriptor_protocol.m`` has two channels, each with a pool of two descriptors
that firmware reuses as a ring, an operation queue of two (one queued, one on
the NAND bus) and one fabric of three writes shared by both channels on the one
write ID.

* Firmware writes a descriptor in full (its NEXT unlinked and offset 0x10
  clear), links it into the NEXT of the last descriptor, and rings DOORBELL
  with the number written since the last doorbell (one or two). It reads
  records in list order, and after a halt it clears ENABLE, waits for ACTIVE to
  fall and restarts the channel at HEAD.
* The engine fetches descriptor i while i < AVAIL, notes whether i + 1 was
  available when the fetch was issued, and takes NEXT from that copy or from a
  re-fetch of NEXT issued after the doorbell that made i + 1 available. Host
  memory is sampled when the read data returns.
* A page read ends with one data write, which stands for the page's data
  bursts, then its record. The record follows the data write at once, or with
  HOLD after the data write's response.
* Data writes may answer SLVERR. A posted record then gets a second record with
  CODE 4 and the channel halts.
* The fabric makes writes visible either in issue order (writes of one ID to one
  slave) or in any order (an interleaved memory). Responses return in issue
  order, after the write is visible, or with ``EARLY_RESPONSE`` possibly before.

Read data and write responses are messages. Read data that no fetch waits for,
a re-fetch answer to a fetch and a data response that no operation waits for
are errors.

Pipeline model
--------------

``descriptor_pipeline.m`` is the descriptor engine of one channel. One rule
firing is one clk_h cycle, and its parameters are that cycle's inputs: a
firmware append, the address phase of a DOORBELL write, AR ready, read data (with
the NEXT and OPCODE that the read saw), one event of the cycle generator, the
framer's read done, a data write response and AW ready. Every register takes
its next value from values at the start of the cycle.

=============================== ============================================================
table                           contents
=============================== ============================================================
AVAIL, TAKEN                    counters modulo 8, firmware at most two ahead of the records
doorbell data phase             count of a DOORBELL write, added to AVAIL at the end of the
                                cycle after its address phase
fetch context                   next address known, request, read data, wait for link,
                                re-fetch request, re-fetch data
in-flight read                  cache slot, list index, whether NEXT was linked at the
                                AR handshake, whether i + 1 was counted at the request
cache slots (2)                 free, filling, valid, queued, result, with the list index,
                                read or program, and whether the data writes are answered
operation queue (1)             cache slot of the queued operation
cycle generator, framer         operation on the NAND bus, status poll, page read in the
                                framer
completion writer               index of the next record
=============================== ============================================================

The model has only the stalls that the interface states: a fetch waits for
AVAIL and a free cache slot, a re-fetch waits for the doorbell, the queue push
waits while the queue is full at the start of the cycle, and with HOLD a page
read's record waits for its data responses. A doorbell in its data phase may
be seen by the fetch issue in the same cycle (``AVAIL_BYPASS``). The other
three channels appear only as arbitrary stalls of AR and AW ready.

Properties
----------

=============== ==============================================================================
property        check
=============== ==============================================================================
ownership       Firmware never writes a descriptor that is posted, whose NEXT the engine
                still needs, that is queued, or that still gets a write. The engine never
                fetches a descriptor that firmware has not counted in a doorbell, and
                follows only a NEXT that firmware linked.
data            A descriptor's DONE is visible in host memory only when its page data is.
order           First records of a channel become visible in list order (ordered fabric);
                the completion writer issues records in list order (pipeline).
deadlock        Every reachable state has a transition to another state (Rumur's
                stuttering check, on by default).
=============== ==============================================================================

Results
-------

Figures are from one run of ``model/murphi/run.sh`` with two threads (65 s in
all), logs in ``build/murphi/``. A variant that is expected to fail passes the
script only when it fails on the named property. With two threads the first
counterexample found can differ from run to run. The expected failures that
are not about write errors (``interleaved_posted``, ``interleaved_early_hold``
and ``reuse_on_done``) are therefore run with ``WRITE_ERRORS`` false, so each
of them can reach only its own counterexample.

=================================== ============================================= ============= ========
variant                             settings                                      states        time
=================================== ============================================= ============= ========
protocol ordered_posted             same-ID order, HOLD clear                     1,203,185     10 s
protocol ordered_hold               same-ID order, HOLD set                       109,707       1 s
protocol interleaved_hold           any order, HOLD set                           127,833       1 s
protocol three_posted               one channel, 3 descriptors, queue 3, fabric 4 33,162        0 s
protocol three_interleaved_hold     as three_posted, any order, HOLD set          6,298         0 s
protocol interleaved_posted         any order, HOLD clear                         fails: data   0 s
protocol interleaved_early_hold     any order, HOLD set, early response           fails: data   0 s
protocol ordered_early_posted       same-ID order, early response                 fails: owner  0 s
protocol reuse_on_done              firmware reuses a descriptor at its DONE      fails: owner  0 s
protocol early_record               record not held for earlier data responses    fails: owner  1 s
pipeline posted                     HOLD clear                                    2,366         0 s
pipeline hold                       HOLD set                                      2,710         1 s
pipeline doorbell_bypass            fetch issue sees the doorbell data phase      2,214         1 s
pipeline deeper                     3 in flight, 3 cache slots, queue of 2        35,209        10 s
pipeline flag_at_data               re-fetch decided when the read data returns   fails: owner  0 s
pipeline completion_on_arrival      records written as results arrive             fails: order  0 s
=================================== ============================================= ============= ========

We also ran the protocol model with two channels of three descriptors and a
fabric of four writes. It had explored 30 million states with 2.7 million still
queued when it was stopped at 300 s, so two channels are checked with two
descriptors each, and three descriptors with one channel (``three_*``). Two is
the smallest pool in which a descriptor is reused while the one after it is in
flight, which is where every ownership counterexample below happens. What two
channels add is the sharing of one write ID and one fabric, which does not
depend on the pool size.

Counterexamples
---------------

Each one is written as a bench sequence on one channel. D0, D1 and D2 are
descriptors in list order, and A and B are their two locations in host memory.

Reuse at DONE (``reuse_on_done``)
  Firmware writes D0 at A (HEAD), rings DOORBELL 1, writes D1 at B and links it
  into A.NEXT. The engine issues the fetch of A, and then firmware rings
  DOORBELL 1 for D1, so the engine must re-fetch A's NEXT. Before that re-fetch
  is issued, D0 runs and its data and record become visible. Firmware reads
  DONE of D0, which under the present text hands A back, and writes D2 at A
  with an unlinked NEXT. The re-fetch then reads D2's NEXT instead of the link
  to B. Fix: rule 1 below. Bench test: the same sequence, with the memory model
  holding ARREADY for the channel's descriptor ID until D0's record is visible,
  and firmware obeying rule 1 (A is not reused before DONE of D1). The check is
  that the block reads the first 16 bytes of A again after the second doorbell
  and then fetches B.

Second record into a reused descriptor (``early_record``)
  D0 (a page read at A) posts its record, which becomes visible. Firmware links
  D1 at B and rings. The engine re-fetches A's NEXT, fetches B and writes D1's
  data. D0's data write then answers SLVERR, so a second record for A is due
  and the channel halts. D1's record is written ahead of it, as the present
  exception allows. Firmware reads DONE of D1, reuses A, and the second record
  lands at offset 0x10 of the new descriptor, over its OPCODE. Fix: rule 2.
  Bench test: the memory model holds the response of D0's last data burst until
  after D1's data and then answers SLVERR. Check that D1's record address comes
  after D0's second record, and that no write goes to A after DONE of D1.

Record before data on an interleaved memory (``interleaved_posted``)
  With HOLD clear, D0's data write and then its record are issued on ID 0. The
  memory makes the record visible first, and firmware reads DONE while the page
  data is still missing. This confirms the first fabric assumption of the
  design review (DR-3): posted completion needs writes of one ID to one slave
  to become visible in order. The same fabric passes with HOLD set
  (``interleaved_hold``). Bench test: the HOLD run of DR-3, with a memory model
  that delays data writes behind later writes, checking that no record is
  visible before the page's data.

HOLD with an early write response (``interleaved_early_hold``)
  With HOLD set, the fabric answers D0's data write before the write is
  visible, the record is issued on that response and becomes visible first.
  HOLD therefore orders visibility only when a write response comes from the
  final destination, which is the second fabric assumption of DR-3. Rule 3
  states it. The block cannot detect a fabric that breaks it, so this case is
  an integration requirement and not a bench test.

Restart with a write still on its way (``ordered_early_posted``)
  D0's data write answers SLVERR before its record is issued, so the record
  carries CODE 4 and halts the channel. Firmware clears ENABLE. The record's
  response comes early, ACTIVE falls, and firmware restarts the channel and
  rewrites A before the record is visible. ACTIVE is a safe signal only under
  rule 3 and with rule 4's definition. Bench test: halt by SLVERR on a data
  burst with the memory model holding B of the record, checking that ACTIVE
  stays 1 until that response.

Re-fetch decided at the read data (``flag_at_data``)
  Cycle 1: firmware writes D0. Cycles 2 and 3: DOORBELL 1 (address and data
  phase), AVAIL becomes 1. Cycle 4: the fetch of D0 is requested. Cycle 5: the
  AR of D0 is accepted, and in the same cycle firmware links D1 into D0's NEXT.
  Cycles 6 and 7: DOORBELL 1, AVAIL becomes 2. Cycle 8: D0's read data returns
  with the NEXT it read before the link. An engine that compares TAKEN with
  AVAIL at this point follows the unlinked NEXT. Fix: rule 5. Bench test: this
  sequence, with the memory model returning D0 as it was at the AR handshake,
  checking for a re-fetch of D0.

Record on arrival of the result (``completion_on_arrival``)
  D0 (page read) and D1 (program) are rung together. D0 leaves the NAND bus and
  waits in the framer; D1 runs and its status arrives first. A writer that
  takes results as they arrive writes D1's record before D0's. The present
  text already requires list order, so nothing changes in the interface. The
  completion writer must hold a result in its cache slot until the records
  before it are written. Bench test: page read then program on one channel,
  NAND array time zero, the codec holding D0's last codeword until D1's status
  word has been taken, checking record order and SEQ.

What the models leave out
-------------------------

* Program and erase descriptors in the protocol model. Every descriptor there
  is a page read, because a program or erase writes only its record, which is
  a subset of a read's writes. The pipeline model has both kinds.
* Read errors, CRC and uncorrectable codes, invalid opcodes and NAND FAIL. A
  halt is caused only by a data write error, which is the only one that gives
  two records.
* Resets, the AVAIL limit of 2^16, and doorbells while ENABLE is 0 (firmware
  rings only an enabled channel).
* Several data bursts per page. One data write stands for the page's last one,
  which is the one that the record must follow.
* In the pipeline model, halts, the fetch of two AXI beats (one read-data event
  stands for both), and contention with other channels other than as stalls.
* Liveness beyond deadlock. A channel that is starved forever by the AR
  arbiter is not detected.

Decisions made for the models
-----------------------------

* Host memory is sampled when the read data returns, anywhere after the AR
  handshake. Firmware writes a descriptor and its link as one step, and makes
  them visible before its doorbell, as the interface requires.
* A descriptor whose fetch is in flight when its channel halts is dropped and
  gets no record. Firmware gets it back by the restart.
* Under HOLD, or when a data error arrives before a posted record is issued,
  the one record carries CODE 4. A second record exists only in case 6.
* The re-fetch beat updates only the fetch context's next address and is not
  written into the cache slot, which may already have been freed by the
  descriptor's record.
* The queue push and the cache slot allocation use the state at the start of
  the cycle. A pop or a record does not make room in the same cycle, because
  the interface states no such bypass.
* A doorbell in its data phase may be counted by the fetch issue in that cycle
  (``AVAIL_BYPASS``, which passes). The RTL may choose either.

Rules for the specification
---------------------------

These replace or extend the text of "Jihlava-NFC interface, The descriptor
protocol" and "Jihlava-NFC interface, Registers".

1. Item 5, second sentence, becomes: "Firmware owns a descriptor again once it
   has read DONE in its record and in the record of the descriptor after it.
   Until then the block may still read the descriptor's NEXT, so firmware writes
   nothing in the last descriptor of the list except the link to a new one."
2. Item 5, exception, and the bound: "Records of one channel are written in list
   order. The error record of case 6 follows the first record of its descriptor
   and comes before the record of every later descriptor of the channel. A
   record is issued only after every data write of the earlier descriptors of
   its channel has had its response." The 5 clk_h bound of a page read's record
   then holds when the write address channel is free, no other record waits to
   send its write beat, and no data write of an earlier descriptor of the
   channel waits for its response. A page read's own
   data ends at least one page time after the data of the descriptor before it,
   so the bound changes only for a data write response slower than that.
3. Under "Ordering on the AXI port": "With CONTROL.HOLD clear, a record is
   visible after its page data only if the fabric makes writes of one ID to one
   slave visible in issue order. With HOLD set, and for ACTIVE after a halt, the
   block relies on a write response being given only once the write is visible
   to every reader of host memory, as for a non-bufferable write. The block has
   no AWCACHE output, and its writes must be treated as non-bufferable."
4. ACTIVE in "Registers" becomes: "ACTIVE is 1 while ENABLE is 1, while any
   descriptor of the channel is in flight, and while any write of the channel
   waits for its response."
5. Item 3 gets: "The block decides whether descriptor i + 1 was available from
   AVAIL as it was no later than the cycle in which the fetch of descriptor i is
   accepted on AR, so a doorbell counted after that cycle always leads to the
   re-fetch."
6. Under "A halted channel": "A descriptor whose fetch is in flight when the
   channel halts is not started and gets no record."
