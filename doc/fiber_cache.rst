Fiber cache
===========

The fiber cache in ``fiber_walker`` holds the fiber entries that the four lanes read. It is fully associative, with 32 lines of 64 entries (512 bytes), and it refills a line with one AXI4 burst on the ``mem_`` port. Each lane is served by one stream in the read crossbar, which turns the lane's run requests into entry reads. The miss handling described here was model-checked before its RTL was written, and the rules below include the one change that the models required (see `Model checking`_).

Storage
-------

Tags are held in flops. Each line has a ``valid`` bit, a ``pending`` bit and a 31-bit ``tag``, which is byte address bits 39:9, so the tags take 1,056 flops. Data is held in the eight ``cache_bank_ram`` macros (256 x 64 each). Entry ``e`` (0 to 63) of line ``L`` is stored in bank ``e[2:0]`` at word ``8 L + e[5:3]``, so consecutive entries lie in consecutive banks.

==========  =====================================================
Bits        Use
==========  =====================================================
39:9        tag
8:6         word within the line's eight words of a bank (``e[5:3]``)
5:3         bank (``e[2:0]``)
2:0         byte within the entry, always 0
==========  =====================================================

A line is in one of three states. It is free (``valid`` = 0, ``pending`` = 0), pending while its refill is outstanding (``valid`` = 0, ``pending`` = 1), or valid (``valid`` = 1, ``pending`` = 0). Valid and pending are never set together. The tag of a free line carries no meaning, and every lookup ignores it.

Streams
-------

Stream ``n`` serves lane ``n``. It has a one-entry request register, and ``seg_req_ready`` is high while that register is empty. The stream takes the requests of its lane in order, one at a time. For each entry of a run it computes the byte address ``LEVEL_BASE[operand][level] + 8 * position`` (40 bits) and reads the entry from the line that holds it. Every stream has these registers:

=============  ==========================================================
Register       Content
=============  ==========================================================
phase          idle, tag (needs a tag operation) or read
position       next position of the run
remain         entries left in the run, 1 to 128
pin            index of the line that the stream holds, if any
fresh          the stream pinned its line and has not yet read from it
refill         line index (5 bits) and beat counter (4 bits) of its refill, and an active bit
=============  ==========================================================

A stream holds (pins) at most one line. It keeps the pin until its next tag operation is granted or its run ends, so a stream that has moved on to an entry in the next line still pins the line it left until it gets the tag port. Since at most four lines are pinned, and every pending line is pinned by the stream that allocated it, at least 28 lines are always candidates for a victim.

Tag port
--------

One tag operation is made per cycle. The port is shared round-robin by the four streams and the invalidate engine, and a requester that was granted goes to the end of the order. A stream requests the port when its next entry lies in a line that it does not pin. The operation reads and writes the tag flops in one cycle. The lookup and the victim choice are made from the flops, and the updates of the tags, ``pending``, ``valid``, the pin, the victim pointer, the stream's refill register and the AR queue take effect at one clock edge, so the next operation sees them. Each operation counts in ``CACHE_LOOKUPS``.

The lookup compares the address with the tag of every line that is valid or pending. At most one line can match.

============================  ===================================================================
Outcome                       Action
============================  ===================================================================
hit (match, valid)            The stream pins the line and goes on reading.
pending (match, pending)      The stream pins the line and waits until it is valid.
miss (no match)               The stream allocates a victim, pins it, and queues a refill.
============================  ===================================================================

Every outcome sets the stream's ``fresh`` bit. A stream that found its line pending makes no further tag operation for it. Its retry is the valid check of its next read, which succeeds in the first cycle after the refill's last beat. Two streams that miss on the same line therefore share one refill.

On a miss the victim is the first line at or after the victim pointer, in round-robin order, that is neither pending nor pinned by any stream, the requesting stream's own pin included. It may be a valid line even when a free line exists. The pointer then moves to the line after the victim. The victim gets the new tag, ``pending`` = 1 and ``valid`` = 0, and the stream's refill register gets the line index, a beat counter of 0 and its active bit. The refill is queued with ``arid`` equal to the stream's index. A stream has at most one refill outstanding, because it waits on the line that it allocated.

Reads and the crossbar
----------------------

A stream in the read phase requests the bank of its next entry in every cycle in which its pinned line is valid. It checks the valid bit on every read, so a read is requested in the same cycle as the check, from the flop value of that cycle. Each bank has its own arbiter. A refill write takes the bank first, and the remaining requests are served round-robin, one per bank and cycle. A stream that is not granted keeps its position and requests again in the next cycle.

A granted read advances the stream by one entry and clears its ``fresh`` bit. The read data goes through a registered path to the lane (``seg_rsp_valid``, ``seg_rsp_operand``, ``seg_rsp_data``), in position order, with ``seg_rsp_last`` on the run's last entry. The stream returns to the tag phase when its next entry lies in another line, and to idle after the last entry, which also releases its pin.

A stream whose pinned line is neither valid nor pending (an invalidation cleared it) goes back to the tag phase, clears ``fresh`` and makes a new tag operation for the same entry, which fetches the line again.

Refill
------

The AR queue holds up to four requests in the order of the misses and presents the oldest on the port.

===============  ========================================
Signal           Value
===============  ========================================
``mem_araddr``   tag followed by nine zero bits
``mem_arlen``    15
``mem_arsize``   5 (32 bytes)
``mem_arburst``  INCR
``mem_arid``     index of the stream that missed
===============  ========================================

``mem_rready`` is high whenever the core is out of reset. The R channel is registered at the port, and a beat in the port register is written in the next cycle. Beats of different IDs may interleave and IDs may complete in any order. For each ID the refill register's beat counter ``k`` places the beat. Beat ``k`` holds entries ``4k`` to ``4k+3`` (entry ``4k+j`` in ``mem_rdata`` bits ``64j+63:64j``), which go to banks ``4(k & 1)`` to ``4(k & 1) + 3`` at word ``8 L + (k >> 1)``, four banks written at once. The beat with ``mem_rlast`` sets the line valid and clears pending at the same clock edge at which it is written, and deactivates the refill register, so a stream may read the line from the next cycle on. A response other than OKAY still fills the line and sets ``IRQ_STATUS.READ_ERROR``. Every refill counts in ``CACHE_MISSES``.

Invalidate
----------

A write of ``COMMAND.INVALIDATE`` starts the invalidate engine, or is merged with an invalidation already running. The engine requests the tag port like a stream, and once granted it holds the port until it is done, so no tag operation and therefore no miss is made in the meantime. It clears every valid bit in one cycle, the first in which both of these hold:

* no line is pending, and
* no stream has its ``fresh`` bit set.

It then releases the port and sets ``IRQ_STATUS.INVALIDATE_DONE``. ``STATUS.INVALIDATING`` is high from the command to the clear. Lines that were pending when the command arrived are filled and then cleared as well, because their data may be older than the writes that software made before the command.

The second condition is the change that the models required. Without it, a stream whose line is filled while an invalidation waits can lose the line before its first read, and INVALIDATE written again and again while a task runs can keep that stream from ever completing its run. With it, every stream reads at least one entry from each line that it pinned before the clear, so every run advances. The wait it adds is bounded by the refills outstanding and one bank arbitration round.

Reset
-----

A core reset clears the tags, pins, streams, refill registers, AR queue and the invalidate engine. Reads outstanding at the reset are forgotten, and the interconnect resets its side of the ``mem_`` port with the same reset, so no beat of an earlier read arrives afterwards.

Properties
----------

================  ===================================================================================
Property          Statement
================  ===================================================================================
ownership         No two lines that are valid or pending hold the same tag. A pinned or pending line is never chosen as a victim. A refill writes only the line it allocated, and that line stays pending until its last beat. Every pending line has an active refill.
data              A stream returns the memory's data for the entry's address as of the line's fetch. After an invalidation has completed, every valid line holds the data as of after it.
order             Each lane receives its entries in request and position order, none lost or duplicated, with ``seg_rsp_last`` on the last entry of every run and on no other.
progress          Every run request and every invalidation completes. A stream waits a bounded number of turns at the tag port and at a bank, and never loses two lines to invalidations without reading from either.
================  ===================================================================================

Model checking
--------------

Two Murphi models in ``model/murphi`` check the miss handling with Rumur, at the smallest size at which two streams collide on a line, on a bank and on the victim choice. ``make model`` builds each verifier in ``build/murphi`` (Rumur, then the C compiler with ``-O2 -mcx16``, two threads) and runs it with a limit of five minutes. A run passes only when it completes and reports no error. ``make model`` also runs four mutants, copies of the models with one known fault put back, and fails unless each is reported with its own message. The mutants are the fault found below and a victim choice that ignores pins, in the message model, and a lookup that ignores pending lines, in both models.

The message model (``fc_protocol.m``) has two streams, three lines, two memory lines of two entries, refills of two beats and runs of one to three entries. Every step is atomic and may happen in any order: run requests, tag operations, reads with their valid check, AR acceptance, R beats of either ID in any interleaving, with OKAY or error responses and data sampled at the AR or at the beat, INVALIDATE at any time, one core reset at any point of a trace, and software writes to memory while no stream has a run, after which software writes INVALIDATE and waits for it before the next run. A message that the receiver's state does not expect is an error (a beat for an ID with no refill, for a line that is not pending with that tag, out of step with the beat counter, or an AR on an ID with a read outstanding). Any stream may take the tag port in any order, so it covers every timing of the pipeline, but it leaves out the arbiters' fairness, the banks and the return path.

The pipeline model (``fc_pipeline.m``) takes one step per clock edge and computes every register from the values before the edge. It holds all the tables: tags, valid, pending, data of every entry, the victim pointer, the tag port and bank round-robin pointers, the stream registers with their pins, the request registers, the refill registers, the AR queue, the R port register, the read return registers and the invalidate engine. Its stalls and bypasses are only those stated above. The inputs of each cycle are chosen freely: ``mem_arready``, one R beat of any outstanding ID, an INVALIDATE pulse and a run request of one lane. It has two streams, three lines, three memory lines of two entries in two banks and refills of two one-entry beats. Every run is two entries long and may start at any position, and a run that starts at an odd position crosses a line. A lane holds one run at a time. The entry data names its address, and memory is not written. The model has no reset, because a core reset returns every register of the pipeline to its start state, which the model already explores from.

Both models check the properties above as invariants and assertions, and progress in two ways. Rumur's liveness properties require that from every reachable state a state is reachable in which every lane's run and any invalidation have completed. A reset that could be taken in every state would meet them trivially, which is why the message model allows only one reset per trace. Bounded counters in the streams report a stream that is passed over more often than the round-robin order allows and a stream that loses two lines to invalidation without a read, which catches livelocks that the liveness check, having no fairness, would accept. The message model also checks for deadlock (a state with no transition that changes it). The pipeline model has a clock step in every state, so there its liveness properties stand for the deadlock check.

================  =========================  ==============  ============  ========
Model             Size                       States          Rules fired   Time
================  =========================  ==============  ============  ========
``fc_protocol``   2 streams, 3 lines         1,420,180       6,842,292     58 s
``fc_pipeline``   2 streams, 3 lines         719,769         5,402,052     182 s
================  =========================  ==============  ============  ========

The times are wall-clock with two threads, including the liveness proof.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

Neither model has four streams, 32 lines, 16-beat refills or runs of 128 entries. The rules are the same for every stream, line and beat, but a fault that needs three streams at once would go unseen. The bound of two passes at the tag port and at a bank holds at this size only, and in the full design it grows with the number of streams and of refills outstanding. The message model has no arbiters, banks or registered paths. The pipeline model has no memory writes, so stale data after an invalidation is checked only in the message model. Since three memory lines fit in three cache lines, no miss in the pipeline model finds every line in use, and a victim choice that ignores pins goes unseen there. The message model reports it. Neither model has the lane's own logic, the register interface beyond the INVALIDATE pulse, the counters, or the level base addresses (an entry's address is given directly). Software is assumed to keep its rule that arrays read by a running task are not changed.

What had to be decided
~~~~~~~~~~~~~~~~~~~~~~

The design left these points open, and the models were written with the choices below, which this section states as the design.

* A stream that finds its line pending retries by the valid check of its reads, not by another tag operation. A retry through the tag port cannot run while the invalidate engine holds the port, so the clear would always come first (see below), and with the fix below the clear would wait for a read that cannot happen.
* The tag operation reads and writes the tag flops in one cycle, so two misses on one address in consecutive cycles allocate one line.
* The valid check and the bank request are made in the same cycle, and the last beat's write and its setting of valid share one clock edge.
* The lookup matches only lines that are valid or pending. A lookup that matched the stale tag of a free line would allocate a second line for an address that is pending (the mutant shows this).
* A stream keeps its old pin until its next tag operation is granted, and its own pin is excluded from its victim choice.
* The invalidate engine holds the tag port from its grant to its clear. An INVALIDATE that arrives while the engine runs, including the cycle of the clear, is merged, which is safe because the clear follows the write.
* The victim pointer moves to the line after the victim, and the choice does not prefer free lines.

Counterexamples and tests
~~~~~~~~~~~~~~~~~~~~~~~~~

The message model found one fault in the design as first written, in which the clear waited only until no line was pending. The pipeline model, with the retry by valid check, does not show it at its size, because there the clear falls in the cycle after the last beat, in which the waiting stream also reads unless it loses its bank. A copy of the pipeline model in which the stream retries through the tag port, without the fix, reports the same fault after 14,207 states. That copy is not part of ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Counterexample
     - Fix
     - Test
   * - Stream 0 misses on line A and pins victim 0. The refill returns both beats (error response). INVALIDATE is written, and the engine clears line 0 in the next step, before stream 0 reads. Stream 0 misses again on A, gets line 1, and a second INVALIDATE clears it the same way. This repeats for as long as software writes INVALIDATE, so the run never completes.
     - The clear also waits until no stream has ``fresh`` set, so every stream reads once from each line that it pinned before the clear.
     - Lane 0 runs 127 entries over three lines that miss, with memory latency of 20 to 40 cycles and interleaved beats from a second lane's misses. Software writes INVALIDATE again each time INVALIDATE_DONE is set, and the first refill returns an error response. Pass when the run completes with the correct entries in order, READ_ERROR is set, each INVALIDATE_DONE follows the last beat of every refill then outstanding, and a cover point records a clear held back by a stream's ``fresh`` bit.
