Tern-CFL interface
==================

Tern-CFL takes quote updates from the feed decoder on its west edge, keeps the
latest image of every instrument in a 512-bit slot, and sends each changed
instrument's record to the strategy engine on its east edge as credit allows.
Software reaches its enables, credit limit and counters through a register port
on the north edge, in the ``clk_reg`` domain. Clocks, resets and scan enter on
the south edge. This document gives what is seen at these ports, and the
Tern-CFL specification gives the structure behind them.

The block has one parameter, ``SLOTS``, which is 1,024 (768 to 1,024 are legal
in whole banks of 256). Slot ``i`` lies in bank ``i[9:8]`` at row ``i[7:0]``.

Ports
-----

Every output comes straight from a flop. A budget is the external delay of the
neighbour, counted from the mean clock arrival at the port registers. Every
input is driven by ``BUFx2_ASAP7_75t_L`` and every output loads 4 fF.

==============  =====  ======  ======  ============  ====================================
port            dir    width   edge    clock         budget (mode ``func``)
==============  =====  ======  ======  ============  ====================================
``clk``         in     1       south   (clock)       969.697 ps period
``rst_n``       in     1       south   ``clk``       asynchronous, synchronized
``clk_reg``     in     1       south   (clock)       5 ns period, asynchronous to ``clk``
``rst_reg_n``   in     1       south   ``clk_reg``   asynchronous, synchronized
``scan_en``     in     1       south   both          0 in ``func``, 1 in ``shift``
``test_mode``   in     1       south   both          0 in ``func``, 1 in ``shift``
``scan_in``     in     8       south   both          shift mode only
``scan_out``    out    8       south   both          shift mode only
``upd_valid``   in     1       west    ``clk``       390 ps input
``upd_ready``   out    1       west    ``clk``       390 ps output
``upd_index``   in     10      west    ``clk``       390 ps input
``upd_mask``    in     16      west    ``clk``       390 ps input
``upd_data``    in     512     west    ``clk``       390 ps input
``rec_valid``   out    1       east    ``clk``       440 ps output
``rec_index``   out    10      east    ``clk``       440 ps output
``rec_data``    out    512     east    ``clk``       440 ps output
``crd_return``  in     1       east    ``clk``       485 ps input
``reg_req``     in     1       north   ``clk_reg``   2.0 ns input
``reg_write``   in     1       north   ``clk_reg``   2.0 ns input
``reg_addr``    in     16      north   ``clk_reg``   2.0 ns input
``reg_wdata``   in     32      north   ``clk_reg``   2.0 ns input
``reg_ack``     out    1       north   ``clk_reg``   2.0 ns output
``reg_rdata``   out    32      north   ``clk_reg``   2.0 ns output
==============  =====  ======  ======  ============  ====================================

The module header lists the ports in the order clocks and resets, test,
update, record and credit, register port. In mode ``shift`` both clocks run at
10 ns with ``scan_en`` and ``test_mode`` high, and the shift budgets are set in
the project's constraints. ``scan_out`` is tied low in the RTL and carries the
eight chains after scan insertion.

Slot and record layout
----------------------

A slot, an update payload and a record share one layout of sixteen 32-bit
words, word ``k`` at bits ``32k+31:32k``, given in the Tern-CFL specification,
Slot layout. Word 3 holds the count in bits 15:0 and the flags in bits 31:16.

The block interprets only word 3. An update with mask bit ``k`` set replaces
word ``k`` of the slot with word ``k`` of ``upd_data``, except that mask bit 3
replaces the flags alone. Every merge adds one to the count, modulo 2^16,
whatever the mask, and bits 15:0 of word 3 of ``upd_data`` are ignored. After
the initialization sweep every slot is zero, so the count is the number of
merges into the slot since the last ``clk`` reset.

Update input
------------

An update is transferred at each rising ``clk`` edge at which ``upd_valid``
and ``upd_ready`` are both high. ``upd_ready`` is low while the ``clk`` domain
is in reset or sweeping and while ``UPD_EN`` is 0. Otherwise it is high in a
cycle when the two-entry skid buffer holds at most one update after the edge
that starts the cycle, where that edge counts as a transfer whenever
``upd_ready`` was high before it, whether ``upd_valid`` was high or not. ``upd_ready``
can therefore fall for one cycle after a cycle with ``upd_ready`` high and
``upd_valid`` low.

Every transferred update is counted in ``UPD_ACCEPTED``. An update whose index
is at or above ``SLOTS`` is accepted, dropped and counted in ``INDEX_ERRORS``,
and changes nothing else. With ``SLOTS`` = 1,024 every index is in range, so
``INDEX_ERRORS`` stays 0.

Updates are merged in the order they are accepted. An update merged into a
clean slot makes it dirty, and an update merged into a slot that is already
dirty is conflated and counted in ``UPD_CONFLATED``.

Record output
-------------

Each record is sent in one cycle with ``rec_valid`` high, and records may
follow each other in consecutive cycles. There is no ready. ``rec_index`` is
the slot index and ``rec_data`` the whole slot image, count and flags
included. While ``rec_valid`` is low, ``rec_index`` and ``rec_data`` keep the
last record's values, and they are 0 after a ``clk`` reset.

A record carries the slot as it stood after every merge whose slot write
came before the record was taken. A testbench can check this at the ports:

* The records of one slot carry strictly increasing counts (modulo 2^16), and
  the record with count ``c`` equals the slot image after the slot's ``c``-th
  merge.
* The dirtying update of a record is the first update to its slot that the
  slot's previous record does not contain. Records leave in the order in which
  their dirtying updates were accepted.
* Once updates stop, with ``EMIT_EN`` = 1 and credit returned, every dirty
  slot is sent, ``LIST_EMPTY`` rises, and the last record of each slot carries
  its final image. No merge is lost.

Credit
------

The strategy engine grants ``LIMIT`` credits (register ``CREDIT_LIMIT``), one
for each record it can hold. It returns one credit in each cycle in which
``crd_return`` is high. ``OUTSTANDING`` counts credits in use. A credit is
reserved when the emit takes a slot for sending, which is a few cycles before
the record leaves, so ``OUTSTANDING`` also counts records not yet sent. A
slot sent by the empty-list fast path is taken on the edge of its slot write.

* A slot is taken only when ``EMIT_EN`` = 1 and ``LIMIT`` is greater than
  ``OUTSTANDING``, judged on the values before the edge, so a return on the
  same edge does not allow it. At most one slot is taken per edge, and the
  reservation adds one to ``OUTSTANDING``.
* A return with ``OUTSTANDING`` > 0 subtracts one. A return that finds
  ``OUTSTANDING`` = 0 before the edge leaves it at 0, is counted in
  ``CREDIT_ERRORS`` and sets ``CREDIT_ERR``.
* A reservation and a return on one edge both apply.
* ``crd_return`` is ignored, and not counted, while the ``clk`` domain is in
  reset or sweeping.

Every record sent is counted in ``REC_SENT``. At most ``LIMIT`` records are
unreturned at any time when ``LIMIT`` is not lowered below ``OUTSTANDING``.

Register port
-------------

The register port is a four-phase handshake sampled on the rising edge of
``clk_reg``.

1. The host sets ``reg_write`` (1 for a write), ``reg_addr`` and, for a write,
   ``reg_wdata``, and raises ``reg_req``. These are held stable until the host has seen
   ``reg_ack`` high.
2. The block performs the access in the ``clk`` domain and raises
   ``reg_ack``. For a read, ``reg_rdata`` is valid from the edge that raises
   ``reg_ack`` for as long as it stays high.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host raises the next request only after
   it has seen ``reg_ack`` low.

``clk_reg`` may stop between accesses, while ``reg_req`` and ``reg_ack`` are
low.

``reg_ack`` rises at most 8 ``clk_reg`` cycles after ``reg_req`` is sampled
high, and falls at most 8 cycles after ``reg_req`` is sampled low, unless the
``clk`` domain is in reset or sweeping. ``reg_rdata`` changes only at the edge
that raises ``reg_ack`` for a read, and holds that value until the next read
is acknowledged. ``rst_reg_n`` clears it to 0.

Every access is performed at one rising ``clk`` edge, the access edge. The
``clk_reg`` edge that first samples ``reg_req`` high (edge ``R``) captures the
access, the next ``clk_reg`` edge (``R`` + 1) passes the request into the
``clk`` domain, and a two-flop synchronizer takes it on the next two ``clk``
edges. The access edge is the third rising ``clk`` edge after ``R`` + 1. When
``R`` + 1 falls within the setup and hold window of a ``clk`` edge, the
synchronizer may take the request one edge later, and the access edge is then
the fourth. At the periods under Ports, with ``R`` half a ``clk`` period from
a ``clk`` edge, the access edge is the seventh ``clk`` edge after the first one
that follows ``R``, which the testbench measures. While the ``clk`` domain is
in reset or sweeping the request waits, and the access edge is the one after
the edge that sets ``INIT_DONE``. After a ``rst_reg_n`` reset alone, ``R`` + 1
is the first ``clk_reg`` edge at which the ``clk`` side has dropped the
acknowledge of the abandoned access.

A write takes effect at the access edge. A read returns every register as it
stands after the edge before the access edge, so ``LIST_DEPTH``,
``CREDIT_ERR`` and the counters include the events counted on every earlier
edge and none counted on the access edge or later. An update transferred on
the edge before the access edge is therefore not yet in ``UPD_ACCEPTED`` or
``INDEX_ERRORS``. That value reaches ``reg_rdata`` at the ``clk_reg`` edge
that raises ``reg_ack``.

Addresses are byte addresses with ``reg_addr[1:0]`` ignored. An address not in
the table reads 0 and ignores writes, and both are acknowledged. Unused bits
read 0 and ignore writes.

Registers
---------

Reset values are set by ``rst_n``. No register is changed by ``rst_reg_n``.

========  ==================  ======  ================  =======  ===============
address   register            bits    field             access   reset
========  ==================  ======  ================  =======  ===============
0x0000    ``CONTROL``         0       ``UPD_EN``        RW       1
\                             1       ``EMIT_EN``       RW       0
0x0004    ``CREDIT_LIMIT``    7:0     ``LIMIT``         RW       0
0x0008    ``STATUS``          0       ``INIT_DONE``     RO       0
\                             1       ``LIST_EMPTY``    RO       1 (list empty)
\                             2       ``RESET_SEEN``    W1C      1
\                             3       ``CREDIT_ERR``    W1C      0
\                             15:8    ``OUTSTANDING``   RO       0
\                             26:16   ``LIST_DEPTH``    RO       0
0x0010    ``UPD_ACCEPTED``    31:0    count             RW       0
0x0014    ``UPD_CONFLATED``   31:0    count             RW       0
0x0018    ``REC_SENT``        31:0    count             RW       0
0x001C    ``CREDIT_ERRORS``   31:0    count             RW       0
0x0020    ``INDEX_ERRORS``    31:0    count             RW       0
========  ==================  ======  ================  =======  ===============

``UPD_EN``
   While 0, ``upd_ready`` is low. No update is accepted at an edge after the
   one at which the write of 0 is performed.

``EMIT_EN``
   While 0, no slot is taken for sending. Slots already taken are still sent.
   Every ``clk`` reset leaves it at 0, because the strategy engine may still
   hold records and credits from before the reset. Software sets it again
   once the engine has returned or discarded those.

``LIMIT``
   The number of credits granted, 0 to 255.

``INIT_DONE``
   Set when the initialization sweep ends. An access waits for the sweep, so
   a read returns 1.

``LIST_EMPTY``
   1 when the dirty list and the read-ahead window hold no slot.

``RESET_SEEN``
   Set by every ``clk`` reset. Writing 1 clears it, and writing 0 has no
   effect.

``CREDIT_ERR``
   Set at each edge at which ``CREDIT_ERRORS`` counts a credit error, that
   is, a ``crd_return`` pulse that finds ``OUTSTANDING`` = 0. It stays set
   until a write of 1 to bit 3 of ``STATUS`` clears it, and a write of 0 has
   no effect. Every ``clk`` reset clears it, on the same edge as the other
   registers, and a ``clk_reg`` reset alone leaves it. A write of
   ``CREDIT_ERRORS`` leaves it alone, and so do returns during a ``clk``
   reset or the sweep, which are not counted.

   After a ``clk`` reset the strategy engine may still return credits for
   records sent before it. Those returns find ``OUTSTANDING`` = 0, so each is
   counted as a credit error and sets the bit. Software clears it when it
   sets ``EMIT_EN`` again, after the engine has returned or discarded its old
   credits.

``OUTSTANDING``
   Credits reserved and not yet returned, 0 to 255.

``LIST_DEPTH``
   The number of records owed. It rises by one at each edge at which the WR
   stage writes a slot that it finds clean, which is the write that pushes
   the slot onto the list or takes the empty-list fast path. It falls by one
   at each edge at which ``rec_valid`` is high. Both on one edge leave it
   unchanged. Every ``clk`` reset clears it, on the same edge as the other
   registers, and a ``clk_reg`` reset alone leaves it. A write to ``STATUS``
   changes only ``RESET_SEEN`` and ``CREDIT_ERR``, and a write to a counter
   leaves ``LIST_DEPTH`` alone.

   Records are owed for the slots on the list (at most 1,024), for the
   entries of the read-ahead window (at most four) and for the record in the
   ``rec_*`` flops, which counts until the edge at which ``rec_valid`` is
   high. A slot read into the window has its flag cleared, so it can be
   written and pushed again before its record leaves, and it then counts
   twice. The field therefore never exceeds 1,024 + 4 + 1 = 1,029, which its
   11 bits hold, and it never wraps.

Counters
   Each counter adds one on each edge at which its event occurs, wraps
   modulo 2^32, and can be written with any value. ``UPD_ACCEPTED`` counts
   updates transferred at the port, index errors included.
   ``UPD_ACCEPTED`` and ``INDEX_ERRORS`` count an update on the edge after
   its transfer. ``UPD_CONFLATED`` counts updates whose slot write finds the
   slot already dirty, so nothing is pushed. ``REC_SENT`` counts cycles
   with ``rec_valid`` high. ``CREDIT_ERRORS`` counts ``crd_return`` pulses
   that find ``OUTSTANDING`` = 0. ``INDEX_ERRORS`` counts accepted updates with an index at or above
   ``SLOTS``.

When no counter has been written since the last ``clk`` reset and every
accepted update has been written or dropped,

   ``LIST_DEPTH`` = ``UPD_ACCEPTED`` − ``UPD_CONFLATED`` − ``INDEX_ERRORS`` −
   ``REC_SENT``.

Once updates stop with ``EMIT_EN`` = 1 and credit returned, the block drains
and both sides are 0. ``LIST_EMPTY`` is then 1 and ``REC_SENT`` =
``UPD_ACCEPTED`` − ``UPD_CONFLATED`` − ``INDEX_ERRORS``. With ``EMIT_EN`` = 0
after updates, ``LIST_DEPTH`` is the backlog. While traffic runs, the counters
can only be read at different edges, and their difference is not the backlog
at any one edge, whereas a single ``STATUS`` read gives it.

Resets and the initialization sweep
-----------------------------------

Each reset pin is sampled by a two-flop synchronizer in its own domain. If
the pin is first sampled low at edge ``E`` of its clock, the domain's flops take
their reset values at edge ``E`` + 2, and if it is first sampled high at edge
``F``, the domain leaves reset at edge ``F`` + 2. A reset pin must stay low for
at least four cycles of its clock, and both clocks must run during reset. With
``test_mode`` = 1 the synchronizers are bypassed and each domain's reset
follows its pin.

When the ``clk`` reset ends, the initialization sweep writes zero to every
row of every bank in 256 cycles. The sweep writes on edges ``F`` + 2 to
``F`` + 257 and sets ``INIT_DONE`` on ``F`` + 257. ``upd_ready`` is first
loaded high at ``F`` + 258, and ``crd_return`` counts from that edge.
``upd_ready`` rises at most 270 ``clk`` cycles after ``rst_n`` is sampled
high, if ``UPD_EN`` = 1.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - event
     - what is seen
   * - ``rst_n`` alone
     - ``upd_ready`` and ``rec_valid`` low, ``crd_return`` ignored. Slots,
       dirty flags, list, window, credits and counters are cleared, registers
       take their reset values (``EMIT_EN`` = 0, ``RESET_SEEN`` = 1,
       ``CREDIT_ERR`` = 0), and the sweep runs again. An update accepted
       before the reset takes effect is lost with the rest of the state.
   * - ``rst_n``, register port
     - The ``clk`` side of the handshake is reset only by ``rst_reg_n``. A
       new access waits unacknowledged until the sweep ends and is then
       performed on the reset state. An access performed at or before the
       edge at which the reset takes effect (``E`` + 2) completes normally,
       its read data is the value before the reset, and its write is undone
       by the reset.
   * - ``rst_reg_n`` alone
     - ``reg_ack`` falls and the access is forgotten. ``reg_rdata`` is
       cleared. No register or counter changes. A write cut off by the reset
       may or may not have been performed, so the host repeats it. A repeated
       write of 1 to ``CREDIT_ERR`` can also clear a flag set by an error
       after the cut-off write, and ``CREDIT_ERRORS`` counts that error.
   * - initialization sweep
     - As during ``rst_n``: no update, no record, credit returns ignored,
       register access waits.
   * - first cycle after a reset
     - A request that edge ``F`` or ``F`` + 1 samples after ``rst_reg_n``
       rises passes into the ``clk`` domain at ``F`` + 2, which stands for
       ``R`` + 1, and is acknowledged normally. After ``rst_n``, updates
       and accesses start when the sweep ends.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - An update and an emit read of one slot
     - They share a bank, so they cannot meet on one edge. A merge written
       before the read is in the record and pushes nothing. A merge written
       after it finds the slot clean and gives a further record.
   * - Two updates to one slot back to back
     - The second merges into the first's result, taken from the pipeline,
       and the count rises by two. The second's write finds the slot dirty
       and is conflated, unless the first was sent by the empty-list fast
       path, which leaves the slot clean. The second then finds the slot
       clean and gives a further record.
   * - An update read and the write of an earlier update to one bank on one
       edge
     - The write wins and the read waits, so ``upd_ready`` may fall. Order
       and contents are unchanged.
   * - An update read and an emit read of one bank on one edge
     - The update read wins, unless the emit read has been refused on four
       edges. The other waits. Neither goes ahead of a write to the bank.
   * - A push and a pop on one edge, list of one entry
     - The pushed slot is left as the only entry, and both slots are sent in
       order.
   * - A push and a pop on one edge, list of two or more
     - The pushed slot becomes the next entry after the new head. Order is
       kept and no slot is lost or repeated.
   * - A credit return in the cycle a record is sent
     - They are independent. The record's credit was reserved earlier, and
       the return lowers ``OUTSTANDING`` by one.
   * - A credit return on the edge a slot is taken (reserved)
     - Both apply, so ``OUTSTANDING`` is unchanged.
   * - The same with ``OUTSTANDING`` = 0
     - The return is counted in ``CREDIT_ERRORS`` and sets ``CREDIT_ERR``,
       and the reservation applies, so ``OUTSTANDING`` becomes 1.
   * - A credit error and a write of 1 to ``CREDIT_ERR`` on one edge
     - ``CREDIT_ERR`` is 1 after the edge, so no error is lost.
   * - A credit error and a ``STATUS`` write with bit 3 at 0 on one edge
     - ``CREDIT_ERR`` is 1 after the edge.
   * - A credit error and a write to ``CREDIT_ERRORS`` on one edge
     - The counter keeps the written value and loses that count, and
       ``CREDIT_ERR`` is set.
   * - A ``STATUS`` read on an edge at which ``CREDIT_ERR`` is set or
       cleared
     - The read returns the bit as it was before that edge. A read on the
       edge of the first credit error returns 0, and the next read returns 1.
   * - A register write in the cycle its counter counts
     - The written value is kept and that count is lost.
   * - A register read in the cycle its counter counts
     - The read returns the value before the access edge, without that
       count.
   * - A ``STATUS`` read on an edge at which ``LIST_DEPTH`` changes
     - The read data is loaded on that edge from the value before it, so
       the read returns ``LIST_DEPTH`` before the change.
   * - A clean slot write and a record sent on one edge
     - ``LIST_DEPTH`` is unchanged.
   * - A write to a counter or to ``STATUS`` while records are owed
     - ``LIST_DEPTH`` is not changed and goes on counting. A written counter
       breaks the idle relation under Registers until the next ``clk``
       reset.
   * - A register write and a decision that reads it (for example ``LIMIT``
       and a pop) on one edge
     - The decision uses the value before the edge. From the host, the write
       has taken effect once ``reg_ack`` is seen high and not before
       ``reg_req`` rises, and the order is free in between.
   * - A register access during ``rst_n``
     - It waits and is performed after the sweep, on the reset state.
   * - A register access during ``rst_reg_n``
     - It is abandoned. A write may or may not have been performed (the order
       is free).
   * - A register access during the sweep
     - It waits and is performed when the sweep ends.
   * - Writing ``RESET_SEEN`` = 1 or ``CREDIT_ERR`` = 1 and a ``clk`` reset
     - Cannot meet, because accesses wait for the reset and the sweep.
       ``RESET_SEEN`` reads 1 and ``CREDIT_ERR`` 0 after the reset.
   * - A credit error and ``rst_reg_n`` alone
     - ``CREDIT_ERR`` is set and keeps its value through the reset.
   * - ``CREDIT_LIMIT`` lowered below ``OUTSTANDING``
     - No slot is taken until returns bring ``OUTSTANDING`` below ``LIMIT``.
       Taken slots are still sent, and ``OUTSTANDING`` is not changed.
   * - ``EMIT_EN`` = 0 written with records in the window
     - The records in the window are read and sent. The list keeps its slots
       in order until ``EMIT_EN`` returns to 1.
   * - ``UPD_EN`` = 0 written with updates in flight
     - Updates already accepted are merged and sent as usual. Only new
       transfers stop.

Throughput and latency
----------------------

The testbench measures these guarantees and prints them as figures.

======================================  ======  ==========================================
figure                                  goal    measured as
======================================  ======  ==========================================
``FIGURE updates_per_cycle``            ≥ 0.75  Run ``test=workload``. Updates accepted per
                                                ``clk`` cycle with ``upd_valid`` always
                                                high, indices uniform over all slots,
                                                ``LIMIT`` = 255 and every credit returned
                                                promptly, counted after the list has
                                                reached its steady length.
``FIGURE backlog_records_per_cycle``    ≥ 0.70  Run ``test=backlog``. Records sent per
                                                ``clk`` cycle under the same kind of
                                                stream, ``LIMIT`` = 255 and every credit
                                                returned on the edge of its record, over
                                                2,048 edges that start with all 1,024
                                                slots dirty and in which the list never
                                                runs empty.
``FIGURE emit_latency_cycles``          ≤ 10    Run ``test=latency``. The largest number
                                                of cycles from the edge that accepts an
                                                update to a clean slot to the edge that
                                                raises ``rec_valid`` for its record. The
                                                update is accepted while the list and
                                                window are empty, ``EMIT_EN`` = 1 and
                                                ``LIMIT`` − ``OUTSTANDING`` is greater
                                                than the number of updates in flight
                                                ahead of it. Updates in flight may be
                                                ahead of it, in its bank or others, and
                                                updates to its bank may follow it.
======================================  ======  ==========================================

The design gives 6 cycles with nothing in flight and at most 9 with updates to
the same bank ahead, whatever traffic follows. The worst case and the
expected throughput are derived in the Tern-CFL specification, Latency and
Throughput.
