Tern-CFL specification
======================

Tern-CFL keeps the latest 512-bit image of up to 1,024 instruments of one
exchange feed and forwards an instrument's record only when the strategy
engine has credit for it, so a burst of updates to one instrument collapses
into one record. Updates arrive on the west edge at up to one per cycle and
are merged into their slot by a six-stage read-modify-write pipeline, because
the slot macros have no write mask. An update that finds its slot clean marks
it dirty and appends it to a linked list kept in first-dirtied order. The emit
stage pops the list into a four-entry read-ahead window, reads each slot when
its bank is free, and sends the records in list order on the east edge. The
block is one flat level, ``tern_cfl``, in ASAP7 at 1.03125 GHz (``clk``,
969.697 ps), with a register port on a separate 200 MHz clock (``clk_reg``).
It is built in two outlines, the base outline and Revision B. The ports and
registers are specified in the Tern-CFL interface.

Units and memories
------------------

==========================  ==========================================================
unit                        contents
==========================  ==========================================================
``cfl_update_in``           two-entry skid buffer, so that ``upd_ready`` is a flop
``cfl_issue``               bank arbitration, initialization sweep, bank addresses
``cfl_slot_bank``           one bank, two 256x256 macros sharing address and enables
``cfl_merge``               forwarding select, masked merge, count increment, write data
``cfl_dirty_list``          dirty flags, ``head``, ``head_next``, ``tail``, next pointers
``cfl_emit``                pop, read-ahead window, record registers, credit counter
``cfl_regs``                control, credit limit, status and counters (``clk``)
``cfl_reg_port``            ``clk_reg`` side of the register handshake
``cfl_sram_256x256``        wrapper of ``fakeram7_256x256``
``cfl_rf_128x64``           wrapper of ``fakeregfile_128x64``
``cfl_clock_gate``          wrapper of an ``ICGx*_ASAP7_75t_L`` cell
``cfl_sync``                two-flop reset synchronizer of plain flops
``cfl_sync_clear``          two-flop synchronizer with a clear on its first stage
``cfl_reset_select``        test-mode select of a domain reset, one ``AOI22x1`` cell
==========================  ==========================================================

================================  ======================  =====  =================================
instance                          macro                   count  use
================================  ======================  =====  =================================
``u_bank[b].u_low``               ``fakeram7_256x256``    4      slot bits 255:0 of bank ``b``
``u_bank[b].u_high``              ``fakeram7_256x256``    4      slot bits 511:256 of bank ``b``
``u_list.u_next[m]``              ``fakeregfile_128x64``  2      next pointers, ``m`` = index[9]
================================  ======================  =====  =================================

``SLOTS`` is 1,024. Slot ``i`` lies in bank ``i[9:8]`` at row ``i[7:0]``, so a
smaller ``SLOTS`` removes whole banks. At 1,024 every index is in range, so
synthesis removes the index-error path, and the testbench keeps the parameter
at 1,024. The own check ``index_range`` runs the RTL at ``SLOTS`` = 768 in the
simulator. It drives random values on the update port while ``upd_valid`` is low, and a
random stream with gaps, withheld credit and both enables off for a time, in
which a quarter of the indices are at or above 768 (767, 768 and 1023
included). Every record is checked against the merged slot image and the list
order, and at each idle point the counters and ``LIST_DEPTH`` are checked
against the transfers and records, while ``UPD_ACCEPTED`` and ``INDEX_ERRORS``
are also read during traffic, bank conflicts included, and checked exactly at
each read's access edge. The check also fills all 768 slots with
``EMIT_EN`` = 0 and bounds the latency of a clean slot behind dropped updates.

The slot macros read registered data the cycle after ``ce_in``, with 218 ps
clock-to-output and 50 ps setup and hold. Both macros have a typical view only,
so sign-off derates them by 10%, and every timing figure that involves them is
an estimate. The project keeps simulation models of both macros, since the
kit's model of ``fakeregfile_128x64`` has other ports and its
``fakeram7_256x256`` model ORs writes.

Slot layout
-----------

A slot is sixteen 32-bit words, word ``k`` at bits ``32k+31:32k``.

=========  ==========================================  ===============
word       contents                                    macro
=========  ==========================================  ===============
0, 1       exchange timestamp                          ``u_low``
2          sequence number                             ``u_low``
3          count (bits 15:0), flags (bits 31:16)       ``u_low``
4 to 7     bid levels 1 and 2, price then size         ``u_low``
8, 9       bid level 3, price then size                ``u_high``
10 to 15   ask levels 1 to 3, price then size          ``u_high``
=========  ==========================================  ===============

Word 0 holds the low half of the timestamp. The merge rules for the mask and
the count are given in the Tern-CFL interface, Slot and record layout. The
receiver gets the number of updates coalesced into a record as the difference
between the counts of two records of one instrument.

Update pipeline
---------------

===========  =====  ==============================================================
stage        cycle  work
===========  =====  ==============================================================
IN           0      skid buffer holds the accepted update
IS           1      bank request and arbitration, read address set up at the macro
RD           2      macro read data, bank select, index compares, RD register
MG           3      forwarding select, masked merge, count + 1, WR register
WR           4      write data and address set up at every bank, dirty flag judged
WB           5      holds the value written in WR for one more cycle
===========  =====  ==============================================================

An update accepted at edge 0 reads its bank at edge 2 and writes it at edge 5.
The slot's dirty flag is set, and the slot pushed, on the edge of the write.

The skid buffer holds two updates. The port flops capture ``upd_*`` on every
edge at which ``upd_ready`` is high, and ``upd_valid`` is judged one cycle
later, so that no port signal passes through logic before its flop. On every
edge the ``upd_ready`` flop is loaded with 1 when the buffer will hold at most
one update after that edge, counting the update moved to IS and counting the
capture on the edge as an update whenever ``upd_ready`` is high, whether
``upd_valid`` is high or not. ``upd_ready`` can therefore fall for one cycle
after a cycle with ``upd_ready`` high and ``upd_valid`` low, although the
buffer has room. A continuous stream loses nothing by this. An update
accepted at edge ``N`` moves to IS at edge ``N`` + 1 at the earliest.

Forwarding
~~~~~~~~~~

A read made in IS misses the writes of the two updates ahead of it, which
are then in MG and WR. An update three ahead writes on the edge of the read,
and bank arbitration stalls the read, so it sees that write. MG therefore
takes the old slot value from the WR register if the update one ahead has
the same index, else from WB if the update two ahead has it, else from the
RD register. The index compares are made in RD and registered into MG. RD
against MG gives the WR select, and RD against WR gives the WB select when
the first compare misses, so MG sees a one-hot select. Each compare is
qualified by the valid bit of the other stage, so a bubble matches nothing.
The loop from the WR register through the select, the merge and the
increment back to the WR register is the one-cycle path of the design.

Bank arbitration
~~~~~~~~~~~~~~~~

Each bank does one access per edge. IS presents its read on the edge that
ends its cycle, and the window makes at most one emit read per edge. The
rules are applied in this order.

1. The WR write always takes its bank.
2. Of the window entries that have been refused on four edges, the oldest
   whose bank the write leaves free takes it, ahead of the update read.
3. The IS read takes its bank unless rule 1 or 2 took it. A refused read
   holds IS and the skid buffer and puts a bubble into RD. RD, MG, WR and WB
   do not stall.
4. If rule 2 made no read, the oldest entry still waiting whose bank is free
   is read.

The wait of an entry counts the edges, from the edge of its pop on, at which
it was not read, whatever the reason. After four such edges, rule 2 applies to it on
every later edge until it is read. An emit read never goes ahead of the WR
write, so no read meets a write of its bank on one edge.

Dirty list
----------

``dirty[i]`` is one flop per slot. It is set by the WR write of an update to
slot ``i`` that finds it clear, and cleared on the edge at which the emit
reads slot ``i``. A WR write that finds the flag set is conflated, which
means that it pushes nothing and is counted in ``UPD_CONFLATED``. Because the
flag clears at the read, a write before the read is in the record, and a write
after it finds the flag clear and gives a further record.

The list is held in ``head``, ``head_next`` and ``tail`` registers and a
count of entries, with the next pointers in the two ``fakeregfile_128x64``
macros. Slot ``s`` has its pointer in macro ``s[9]``, word ``s[8:2]``, lane
``s[1:0]`` (16-bit lanes, bits 9:0 used). Both macros' clocks are tied to
``clk``. A push into a list that is not empty after the same edge's pop
writes ``next[tail]`` through the bit write mask, so it needs no read.
``head_next`` holds the second entry, and it always equals ``next[head]``.

The read port is addressed on every edge with the value that ``head_next``
takes at that edge, so in the following cycle it holds ``next[head_next]``.
This is the architecture's fetch of ``next[head]`` taken for the entry after
``head``, since ``head_next`` already holds ``next[head]``. A pop loads
``head`` from ``head_next`` and ``head_next`` from the read port. When a push
writes the entry that the port reads on the same edge, which happens whenever
two entries are left after the pop on that edge, the written index is forwarded in
logic in place of the port output. The loop from the read data through the
lane select and the forwarding back to the read address closes in one cycle,
so the emit can pop one slot per cycle.

The table gives the list update for every case, with ``n`` the number of
entries before the edge and ``i`` the pushed slot.

=============  ======  =====================================================================
edge           ``n``   result
=============  ======  =====================================================================
push           0       ``head`` = ``tail`` = ``i``
push           1       ``next[tail]`` = ``i``, ``head_next`` = ``i``, ``tail`` = ``i``
push           2+      ``next[tail]`` = ``i``, ``tail`` = ``i``
pop            1       list empty
pop            2       ``head`` = ``head_next``, ``head_next`` unused
pop            3+      ``head`` = ``head_next``, ``head_next`` = read port
push and pop   1       ``head`` = ``tail`` = ``i``, one entry
push and pop   2       ``head`` = ``head_next``, ``next[tail]`` = ``i``, ``head_next`` = ``i``,
                       ``tail`` = ``i``
push and pop   3+      as a pop and a push apart
=============  ======  =====================================================================

A push is judged on the number of entries left after the same edge's pop.
If one entry is left, the push writes the pushed slot into ``head_next``,
because the read port was addressed before that entry had a successor. If
none is left, the push loads ``head``, so a pop and a push on one edge with
one entry leave the pushed slot as the only entry. This is the fix of review
finding R1. Judged on the count before the pop, that pop would load ``head``
from a ``head_next`` that was never written.

Read-ahead window
~~~~~~~~~~~~~~~~~

The window has four entries, each holding a slot index, its state (waiting
for its read, read, data loaded), a wait count and 512 bits of record data.
A pop moves ``head`` into a free entry. The slot can be read on the pop's
edge or on any later edge, as Bank arbitration allows. The one write port of
the window loads the read data into the entry on the edge after the read. Records
leave in list order, one per edge. When the oldest entry has its data, it
loads the ``rec_*`` flops and is freed.

A pop is made on an edge when the list is not empty, ``EMIT_EN`` = 1, and
before the edge a window entry is free and ``LIMIT`` > ``OUTSTANDING``. An
entry freed on the same edge does not count as free, and a credit returned
on the same edge does not count as available. A pop reserves one credit.

Empty-list fast path
~~~~~~~~~~~~~~~~~~~~

When WR writes a slot whose flag is clear, the slot takes the fast path
instead of the list if, before the edge, the list is empty, no window entry
waits for its bank read, a window entry is free, ``EMIT_EN`` = 1 and
``LIMIT`` > ``OUTSTANDING``. The window then holds no entry without its data
apart from at most one, read on the previous edge, whose data the write port
loads on this edge. The flag stays clear and nothing is pushed.

A window entry is allocated on the write edge. Its data is taken from the WR
register on that edge, or from WB on the next edge if the write port is
loading on the write edge (the data of the entry read on the previous edge,
or of an earlier deferred fast-path entry). Either way the entry reserves its
credit on the write edge. No bank read is made, so the record cannot wait
behind later updates to its bank (review finding R2).

A later write to the slot, including one on the edge at which a deferred
entry loads from WB, finds the flag clear and is pushed or takes the fast
path itself. The deferred entry still receives the value written on its own
write edge, and the later write gives a further record. The fast path neither
sets nor clears a flag, and the load from WB reads no bank, so the rule that
a read and a write of one slot never meet on one edge holds here too.

Credit
~~~~~~

``OUTSTANDING`` rises by one for every pop or fast-path entry and falls by one
for every ``crd_return`` cycle. A return that finds ``OUTSTANDING`` = 0 before
the edge is dropped and counted, and a reservation and a return on one edge
both apply. Lowering ``LIMIT`` below ``OUTSTANDING`` stops pops until returns
catch up. ``EMIT_EN`` = 0 stops pops and the fast path, and entries already in
the window are still read and sent.

Register port
-------------

``cfl_reg_port`` captures ``reg_req`` and the access in ``clk_reg`` flops and
the request is synchronized into ``clk``. ``cfl_regs`` performs the access on
one ``clk`` edge and raises an acknowledge that is synchronized back, and
``reg_ack`` and ``reg_rdata`` are loaded together. The address, write data
and read data are held stable by the four-phase protocol and cross as
qualified data. The ``clk``-side handshake flops (request synchronizer,
acknowledge, read-data hold) are reset by ``rst_reg_n`` synchronized into
``clk`` (the port reset), not by ``rst_n``. The port reset clears the first
stage of the request synchronizer, and the second stage follows one edge
later, so that the first stage still drives the second alone. An access is
performed only on an edge without the port reset::

   access = request_sync & !ack & init_done & !port_rst

The acknowledge is held at 0 through the port reset, so without the last
term every edge between the start of the port reset and the arrival of the
low request would perform the last access again.

=======  ===================  ==========================================
address  register             contents
=======  ===================  ==========================================
0x0000   ``CONTROL``          ``UPD_EN``, ``EMIT_EN``
0x0004   ``CREDIT_LIMIT``     ``LIMIT``
0x0008   ``STATUS``           ``INIT_DONE``, ``LIST_EMPTY``,
                              ``RESET_SEEN``, ``CREDIT_ERR``,
                              ``OUTSTANDING``, ``LIST_DEPTH``
0x0010   ``UPD_ACCEPTED``     32-bit counter
0x0014   ``UPD_CONFLATED``    32-bit counter
0x0018   ``REC_SENT``         32-bit counter
0x001C   ``CREDIT_ERRORS``    32-bit counter
0x0020   ``INDEX_ERRORS``     32-bit counter
=======  ===================  ==========================================

Bits, access and reset values are given in the Tern-CFL interface, Registers.

``LIST_DEPTH`` is held in ``u_regs.depth``, an 11-bit up/down counter of
ungated flops in the ``clk`` domain, reset like the other counters and read
through the ``STATUS`` read select into the read-data hold. It counts up on a
WR write that finds its slot clean (``write_valid & !conflated``) and down on
the ``rec_valid`` register, and both on one edge leave it unchanged. A bit
toggles when every bit below it is 1 on the way up, or 0 on the way down, so
no adder chain sets the counter's timing.

``CREDIT_ERR`` is held in ``u_regs.credit_err``, one flop on the ungated
``clk``, reset with the other registers. It is set by ``credit_error``, the
emit's return that finds no credit outstanding (``crd_return & init_done &
(outstanding == 0)``), which is also the count enable of ``CREDIT_ERRORS``,
and cleared by a ``STATUS`` write with bit 3 at 1::

   credit_err' = !rst & (credit_error | (credit_err & !(write_status & access_wdata[3])))

An error and a clearing write on one edge therefore leave it set, and a
``STATUS`` write with bit 3 at 0 leaves it alone. It is bit 3 of the
``STATUS`` read value, which the read-data hold loads at the access edge, so
a read returns the flag as it stood before that edge.

Resets
------

Each reset pin is sampled by a ``cfl_sync`` two-flop synchronizer of plain
flops in its own domain, and ``rst_reg_n`` has a second synchronizer into
``clk`` for the handshake flops. Every other flop resets synchronously, so
every flop can become a scan flop. The clocks run during reset. With
``test_mode`` = 1 each synchronizer is bypassed and the domain reset follows
its pin, so that ATPG controls reset. Each select is one instantiated
``AOI22x1`` cell in ``cfl_reset_select``, which synthesis keeps. With
``test_mode`` = 0 that cell cuts the pin off the reset net for the timer and
for the crossing search. A mapped select can carry a consensus term, which
keeps a path from the pin into every load of the reset.

Every clock gate ORs into its enable the synchronous reset of the flops
behind it. Without this a gated counter or dirty flag would keep its value
through reset, because its enable stays low while ``upd_ready`` is low
(review finding R6). The read-data hold of ``cfl_regs`` is clocked by ``clk``
but reset by ``rst_reg_n`` synchronized into ``clk``, so its gate takes that
reset and not the one from ``rst_n``. With the ``rst_n`` reset, the gate
would open during a ``clk`` reset and load the read multiplexer, which then
shows cleared counters, while the acknowledge of a read is still crossing
(review finding R10).

``rst_n`` alone
   Slots, flags, list, window, credits and counters are cleared, the registers
   take their reset values (``EMIT_EN`` = 0, ``RESET_SEEN`` = 1,
   ``CREDIT_ERR`` = 0), and the sweep runs again. The strategy engine may
   still hold records and credits from before the reset, so software enables
   the emit again only after it has returned or discarded them, and returns
   that arrive in between count as credit errors and set ``CREDIT_ERR`` (R7).
   The handshake flops are untouched, so a read whose acknowledge is crossing
   keeps its data (R5), and a pending access completes after the sweep.

``rst_reg_n`` alone
   The ``clk_reg`` side drops ``reg_ack`` and forgets the access. The ``clk``
   side performs no access while the port reset lasts and leaves it idle,
   with the request synchronizer clear. No register or counter of
   ``cfl_regs`` changes, and events during the reset are counted.

While the ``clk`` domain is in reset or sweeping, ``upd_ready`` and
``rec_valid`` are low, ``crd_return`` is ignored and a register access waits
unacknowledged.

Initialization sweep
~~~~~~~~~~~~~~~~~~~~

When the ``clk`` reset ends, ``cfl_issue`` writes zero to row ``r`` of all
eight slot macros at once, for ``r`` from 0 to 255, in 256 cycles. With
``rst_n`` first sampled high at edge ``F``, the rows are written on edges
``F`` + 2 to ``F`` + 257 and ``INIT_DONE`` is set on ``F`` + 257, so that
``upd_ready`` is first loaded high and ``crd_return`` first counted at
``F`` + 258. The next-pointer macros need no sweep, because an entry is
written before it is read.

Throughput
----------

With indices spread evenly over four banks, an IS read stalls when WR holds an
update to the same bank. WR holds an update with probability ``r``, the
accepted rate, and that update is in the same bank with probability 1/4, so

   r = 1 − r/4, r = 4/5 = 0.80 update per cycle

before emit reads. Emit reads take only free banks until one has been refused
on four edges, so they cost little. The reference model holds a cycle model
of these rules, edge by edge (``BankModel``). With saturated uniform input and
full credit from an empty block it gives 0.797 update and 0.797 record per
cycle, because the list then stays empty and every record takes the
empty-list fast path, which reads no bank. The workload run of the testbench
measures the RTL over the same kind of traffic.

The emit's own rate shows only while slots stand in the list, since every
record then needs a bank read. The backlog run measures it. It makes all
1,024 slots dirty with ``EMIT_EN`` = 0, then sets ``EMIT_EN`` = 1 with
``LIMIT`` = 255 and every credit returned on the edge of its record, under a
saturated uniform stream. Records are counted over 2,048 edges in which more
than 16 slots are owed at every edge, which is more than the update pipeline,
the window and the record register hold, so the list is never empty. The
cycle model starts the same way (``tern_cfl_model.py --backlog``, with
``--head-only`` for the emit without the window). Given the stream of a
backlog run, it accepts every update and sends every record, of the same
slot, on the same edge as the RTL, in each of eight seeds, up to the edge at
which the run holds its input for its ``LIST_DEPTH`` reads (run I18). The
backlog rows below are over seeds 1 to 8, whose streams differ between the
model and the testbench.

=====================================  ==============  ==========================
case (per cycle)                       updates         records
=====================================  ==============  ==========================
workload, cycle model                  0.797           0.797
workload run (measured)                0.796           0.796
backlog, cycle model                   0.761 to 0.780  0.728 to 0.757, mean 0.737
backlog run (measured)                 0.751 to 0.783  0.729 to 0.750, mean 0.734
backlog, head only, cycle model        0.775 to 0.791  0.549 to 0.586, mean 0.567
backlog run, head only (measured)      0.767 to 0.795  0.539 to 0.587, mean 0.565
=====================================  ==============  ==========================

Without the window the emit stalls behind the head's bank, and a standing
list is sent at about 0.57 record per cycle (review finding R4). The workload
run cannot show this, because its list stays empty. The window was taken out
by popping only when no entry waits for its read, so the head alone is read.
With the window at least 236 slots are owed throughout the counted edges.

The run fails below 0.70 record per cycle. Over 100 seeds the cycle model
gives 0.720 to 0.761 with the window (mean 0.738, standard deviation 0.009)
and at most 0.594 without it, so the bound is 4.2 standard deviations under
the mean and 0.106 over the best rate of the head alone. Review finding R4
gave 0.772 record per cycle with the window, from a cycle model outside the
project. That model agrees with these rules for the head alone, and its
window figures are reached only when the window makes more emit reads than its
one write port and rule 2 of Bank arbitration allow (run I18), so the figure
does not apply here.

At ``SLOTS`` = 768 three banks give r = 1 − r/3, so r = 0.75 before any
emit read, which misses the goal of 0.75 once emits take banks. ``SLOTS``
therefore stays at 1,024 unless a bank write buffer is added and reviewed
(R3).

Latency
-------

The latency goal applies to an update to a clean slot that is accepted while
the list and the window are empty, ``EMIT_EN`` = 1 and ``LIMIT`` −
``OUTSTANDING`` is greater than the number of updates ahead of it in the
block. Every update ahead of it then takes the fast path as well, nothing is
pushed and no bank is read for the emit, so only the slot writes of updates
ahead in its own bank can delay it. If updates ahead take the last credits,
its record waits for a return like any other, and the receiver sets its
latency. With nothing ahead:

==========  ================================================================
edge        event
==========  ================================================================
0           accepted into the skid buffer (IN)
1           IS register loaded, read address set up at the macro
2           bank read (IS to RD)
3           RD register loaded
4           WR register loaded
5           bank written, window entry loaded from WR (fast path)
6           ``rec_*`` loaded, ``rec_valid`` high
==========  ================================================================

A read granted at edge ``t`` writes at ``t`` + 3, so at most three updates
ahead in the same bank (those in RD, MG and WR) can hold the bank when the
read is due. In a stream to one bank, reads come in groups of three on
consecutive edges, each group followed by its three writes. An update accepted
at edge 0 behind such a group finds the writes on edges 2, 3 and 4, reads at
5, writes at 8 and raises ``rec_valid`` at 9. The ready rule keeps at most two
updates in the skid buffer, so an update waits for one group of writes at
most, and the worst case is 9 cycles. Updates that follow it cannot delay it,
because the record needs no bank read (review finding R2).

Outside this case, an update can be written while the window's write port
loads the data of an entry read from the list on the edge before. Its entry
then loads from WB, its record leaves after that entry's, and it takes 7
cycles with nothing ahead of it.

The 10-cycle goal leaves one cycle. A register stage between the IS read and
the slot write lengthens the read-to-write distance to 4 edges, so four
updates ahead can hold the bank and the stage costs 2 cycles (11). A stage
anywhere else on the path, before IS or between the slot write and the
``rec_*`` flops, costs 1 cycle (10). At most one such stage may be added, and
none between read and write (review finding R11).

The bank model of the reference model gives the same worst case of 9 cycles
over every sequence of up to six updates in three banks, with gaps, and in
random traffic that meets the conditions above. The testbench's run
``test=latency`` measures every update of bursts of 1 to 10 updates to one
bank, and of short bursts with gaps, as well as single updates with traffic
behind them. Through the list the latency would be
8 cycles when idle (push at 5, pop and read at 6, data at 7, record at 8),
and up to 15 with updates to the same bank following.

Floorplan
---------

The core is sized so that macros, cells and taps fill 44% of it at sign-off,
with the long side vertical at about 1.3:1. Taps, hold buffers, repeaters and
the clock tree add area after placement, so the size comes from the routed
cell area of the first full pass, not from synthesis (review finding R8).

==================================================  ==========
item                                                area (um²)
==================================================  ==========
eight ``fakeram7_256x256``, 8 × 33.25 × 84 um       22,344
two ``fakeregfile_128x64``, 2 × 8.36 × 33.6 um      562
routed cells and taps (first full pass, estimate)   about 6,500
total                                               about 29,400
core at 44%, 29,400 / 0.44                          about 66,800
==================================================  ==========

With a height of 1.3 times the width, the core is about
sqrt(66,800 / 1.3) = 227 um wide and 295 um tall. The first full pass
(run C2) measured 5,839 um² of routed cells and taps, so 44% takes a core of
28,745 / 0.44 = 65,330 um². The core is therefore 4,164 sites by 1,076 rows,
224.856 um wide and 290.52 um tall (ratio 1.29), inside a die of 227.016 by
292.68 um. The row count moved by a multiple of eight from the first pass,
so that the macros' M4 pins stay on their tracks. The outline joins the
limits at RTL freeze.

Macro rows
~~~~~~~~~~

Four macros stand in a row flush with the north core edge (banks 0 and 1,
``y`` = 206.5 to 290.5 um) and four flush with the south edge (banks 2 and 3,
``y`` = 0 to 84 um). Bank 0 and bank 2 are on the west side. Each row is
4 × 33.25 + 2 × 28 + 35 = 224 um wide at the plan's channel of 28 um. The
channels take what the core width leaves beside the 35 um gap, 28.4 um each
in the 224.856 um core.

==================  ====================  ================================
x (um)              north row             south row
==================  ====================  ================================
1.5 to 34.75        bank 0 low, MY        bank 2 low, R180
34.75 to 62.75      bank 0 channel        bank 2 channel
62.75 to 96.0       bank 0 high, R0       bank 2 high, MX
96.0 to 131.0       gap, register pins    gap, clock, reset and scan pins
131.0 to 164.25     bank 1 low, MY        bank 3 low, R180
164.25 to 192.25    bank 1 channel        bank 3 channel
192.25 to 225.5     bank 1 high, R0       bank 3 high, MX
==================  ====================  ================================

An unrotated macro has every pin on its left edge, with ``rd_out`` in the
lowest 37 um and the clock pin at the top. A bank's two macros therefore face
each other across a 28 um pin channel, and the orientations above turn
the read-data pins toward the middle band in both rows. Macros are never
rotated.

Middle band
~~~~~~~~~~~

The band between the rows (``y`` = 85.1 to 207.6 um, 122.5 um tall) holds the logic
in data-flow order. The skid buffer is at the west edge, the issue and merge
stages at the centre between the four bank channels, the dirty list and the
two next-pointer macros east of centre, and the window and record registers
at the east edge. The ``clk_reg`` logic sits below the north gap.

The next-pointer macros are MY (``u_next[0]``) and R0 (``u_next[1]``), so
their pin columns face each other over a 10 um channel that holds the lane
select. The pair is aimed 25 um east of the core centre and centred on the
90 to 176 um pin band, which puts it at the same place in both outlines.
Each macro then goes to the nearest place where its pins lie on the M4
tracks and midway between two M5 tracks. The pins are 24 nm wide on M4 and
only 24 nm from the macro's own M4 supply bars, and the router reaches them
from M5. Where an M5 track crosses a pin column, the router drops its vias on
that track and widens the M4 inward onto the bars, which leaves spacing and
short markers at every pin. The macros' edges against the sites and rows and
their halo play no part.

Pins
~~~~

======  =====  ====================================================  ========
edge    pins   place                                                 layers
======  =====  ====================================================  ========
west    540    ``upd_*``, ``y`` = 90 to 176 um                       M4, M6
east    524    ``rec_*`` and ``crd_return``, ``y`` = 90 to 176 um    M4, M6
north   83     ``reg_*``, in the north gap                           M5, M7
south   22     clocks, resets, test and scan, in the south gap       M5, M7
======  =====  ====================================================  ========

On the west edge 270 pins per layer in 86 um give a pitch of about 0.32 um,
which is 6.7 M4 tracks and 5 M6 tracks. The band of 90 to 176 um lies inside
the middle band of both outlines, so these pins keep their coordinates in
Revision B.

Revision B
~~~~~~~~~~

The north edge moves south by at least H × (1 − U/48%), with H the base core
height and U the base utilization measured at sign-off. With H = 290.52 um and
U = 44% that is 290.52 × (1 − 44/48) = 24.21 um, so the strip is 90 rows
(24.30 um), the least whole number of rows that covers it. The core becomes
224.856 by 266.22 um inside a die of 227.016 by 268.38 um (60,926.6 um², at
most 60,947 um² in the limits), and the same cells fill about 48% of it.

The register pins move down with the edge and keep their order. The north
macro row moves down with it and then on by 0.036 um, to the first place
at which the macros' M4 pins lie on their tracks again. Each macro row is
placed this way: it starts flush with its core edge and steps inward, by
less than one M4 track pitch (0.048 um), until the pins are on track, so the
strip's depth is set by the rows alone. In the base outline both rows are on
track where they start. The middle band becomes ``y`` = 85.1 to 183.3 um,
still above the 176 um pin band. West, east and south pins keep their
coordinates and order.

Revision B starts from the base revision's scan-stitched netlist, which is
not resynthesized. The base revision's placement writes it after the chains
are stitched and before any repair, and Revision B's floorplan reads it in
place of the synthesized netlist, with no scan swap or stitching. Placement,
clock tree and routing are then redone with the same scripts, whose repairs
here only size and buffer cells, and swap no pins and rebuild no logic.
Revision B is signed off with the same limits and its own configuration,
which holds its netlist to that scan netlist.

Clocking
--------

``clk`` enters at the centre of the south gap (``x`` = 113.5 um). Its trunk
runs north up the gap on M6 and M7 to the centre of the band (``y`` =
147.5 um), and the tree branches from there. The trunk's rule is 160 nm wide
with 72 nm spacing, because M6 and M7 allow only widths of 32, 160, 288, 416
and 544 nm, so the architecture's double width (64 nm) is not a legal wire. The
macros of both rows are tapped where the trunk reaches the band, at
``y`` = 84 um, so that they lead the flops by 50 to 150 ps at SS. Below the
trunk the tree builder balances the registers to a skew bound of 10 ps, with
the slot macros left off until it is done.

The lead buys setup on the macro read path and hold at the macro inputs,
which need about 50 ps. It must not exceed 150 ps, because a typical-only
macro derated for early paths has a clock-to-output of about 196 ps, and the
read data into the RD register then fails hold. Tapped straight from the
trunk near the south pin, the south macros would lead by about 250 ps and
miss hold by about 40 ps (review finding R9).

The next-pointer macros are clocked like the flops, because their read loop
runs from macro to macro and their few inputs can take hold buffers.
``clk_reg`` has its own small tree from the south gap to the ``clk_reg`` flops
below the north gap. ``scan_en`` has a buffer tree. The skid buffer's
``upd_*`` capture registers take no branch of their own. They sit behind the
copies of the skid entries' gates on the pipeline's slice branches, and
their arrival at FF must stay within the window on the tree's mean that
Hold repair derives.

The decoders and the strategy engine are balanced to an insertion delay of
350 ps, which every sink, flops and macros alike, must meet at SS. The tree
of both revisions is held to the targets below, with insertion 30 ps inside
that limit (review finding I21).

=========================================  =========  ======================
figure                                     target     held by
=========================================  =========  ======================
insertion delay, every ``clk`` sink, SS    ≤ 320 ps   own check ``clock``
port skew, worst of every corner and mode  ≤ 15 ps    goal ``port_skew_ns``
hold cells on the merge stages             ≤ 200      ``make hold-buffers``,
                                                      class ``m``
hold cells in each revision                ≤ 1,500    ``make hold-buffers``
=========================================  =========  ======================

Port skew is taken as the worst item of every corner and mode that
sign-off's ``clocks`` check reports, since the worst is not always at SS
(review finding P21). The release notes name that item and give the
measured figures of both revisions.

Slice branches
~~~~~~~~~~~~~~

From the skid buffer to the write-back register the pipeline copies each
512-bit word from stage to stage behind a clock gate per stage, with no
logic or one small gate between, and the emit copies its window entries into the record
register in the same way. Such a bit keeps its hold only while its launch and
capture clocks share most of their path, so that the timer gives back the
derate of the shared part (CRPR). At placement in the base revision, each
32-bit slice of a bus of 8 or more registers behind one of the gates below
takes a copy of the gate, placed at the centre of the slice's registers and
connected to the gate's clock, enable and test enable.

==========  ==================================================  ======
group       gates copied                                        slices
==========  ==================================================  ======
pipeline    skid buffer entries, IS and merge stages up to WB   16
emit        window entries and the record register              16
==========  ==================================================  ======

The registers of narrower buses stay on their gate, and a gate left with no
register is removed. Revision B finds the copies in its start netlist, and
equivalence pairs registers across copies of one gate.

Before the tree is built, the clock script moves every copy of a slice onto
a clock net of its own, ``clk_slice_<group>_<n>``, driven from the register
net by a buffer at the centre of the copies. The buffer is a ``BUFx12f``,
or a ``BUFx16f`` where the estimated load passes 25 fF, counting 2.1 fF for
each copy's clock pin and 0.14 fF of wire per um of the copies' span (the
half perimeter of the box around them). The net and its buffer are
dont_touch while the tree is built, and the tree builder balances the branch
behind the buffer, gates and their trees included, against the rest of the
tree. The clock paths of consecutive stages of a bit therefore part only
below the slice buffer. Release 1.3 moved the copies onto a shared leaf
after the tree was built instead, and the tree behind a moved copy no longer
matched its new arrival, so single copies ended up to 40 ps late (run C4).

Gates of narrow buses, such as the index buses of 10 registers, stay on the
leaves that the tree builder gives them, and drive their registers through
one buffer. After the tree is built, the clock script estimates the
arrival of every ``clk`` register on placement parasitics. A narrow gate
whose registers end on average 5 ps or more after the mean of all ``clk``
registers drives them itself, as an ``ICGx2``, and the buffer is removed.
That takes about half a buffer's delay off, where a tap one buffer up took
a whole buffer's and left them early (run C5).

Three further steps keep the registers at the ports near the mean, from
which the port budgets count:

* A port register that hangs on a plain leaf of the tree, such as the last
  flop of a scan chain, and ends 4 ps or more from the mean moves to the
  leaf within 30 um whose arrival is nearest the mean.
* Every copy of the skid entries' gates becomes an ``ICGx2``, which brings
  the ``upd_*`` capture registers about 2 ps earlier at FF, into the window
  that Hold repair derives.
* A copy of the record register's gate whose registers end 8 ps or more
  after the mean becomes an ``ICGx2`` as well.

The clock script prints each gate that it changes, with its estimated
offset.

Every copy of one slice must stay on one clock net, or on sub-nets that each
carry every stage of its bits, so that every bit's launch and capture clocks
share that net. A split between two stages is allowed only where the pair's
least hold slack at FF, less the CRPR credit of the path that the two
share, exceeds 18.4 ps. The split removes that credit, and the tree builder
may then leave the two branches as far apart as its 10 ps skew bound, with
the capture late. The pair must still keep the 8.4 ps margin of the repair on
global routes (Hold repair) without a hold cell, so it needs more than
8.4 + 10 = 18.4 ps. The merge stages are far below that: the worst
``rd_payload`` to ``mg_payload`` bit of release 1.3 kept 13.0 ps of hold,
22.2 ps of it CRPR credit (run C3). Release 1.5 uses no split.

The own check ``slices`` (``scripts/check_slices.py``, ``make
check-slices``) reads each layout's DEF and the placement's list of gate
copies, and fails unless every copy of each slice is on one clock net. It
accepts no sub-nets, since no layout uses them. The planted fault
``c5_merge_copy_moved``, which moves one merge copy onto another slice's net
after the tree is built, must fail it.

Timing plan
-----------

The period is 969.7 ps at SS, 0.63 V, 100 °C, with 30 ps setup and 8 ps hold
uncertainty and 5% OCV, which leaves about 940 ps for a flop-to-flop path.
The estimates that involve a macro rest on its typical-only view.

========================================  ===========================================  ========
path                                      estimate                                     budget
========================================  ===========================================  ========
macro read to RD register                 240 macro, about 200 um of wire, bank mux    940 ps
                                          and setup, about 560 ps (estimate)
WR register to every bank's write pins    fan-out to 8 macros over about 200 um and    790 ps
                                          macro setup, about 400 ps (estimate, with
                                          the 150 ps macro lead taken off the budget)
WR register through MG back to WR         registered compare, 512-bit select with      940 ps
                                          fan-out and increment, about 450 ps
next-pointer read to read address         240 macro, lane mux and setup, about         940 ps
                                          350 ps (estimate)
``upd_*`` pin to IN flop                  input buffer and wire to an edge flop        550 ps
flop to ``rec_*`` pin                     edge flop, wire and buffer                   500 ps
``crd_return`` pin to credit flop         input buffer and wire to an edge flop        455 ps
``reg_*`` pins                            ``clk_reg`` flops at the north gap           2,850 ps
========================================  ===========================================  ========

The port budgets are the period less the neighbour's delay (390, 440, 485 ps
and 2.0 ns of 5 ns) and less the setup uncertainty. Address, write data and
read data of the register port cross between the clocks as qualified data.
Those paths are bounded by a maximum delay of one period of the receiving
clock, because the handshake holds them stable for at least two synchronizer
cycles before they are used.

Vt plan
~~~~~~~

Flops, clock buffers and most logic are LVT. SLVT is used on the critical
paths (merge loop, macro read, write fan-out) and is held to at most 28% of
cells. Hold buffers are RVT. Clocking the macros early avoids the thousands of
hold buffers that the macro inputs would otherwise need.

Power
-----

Signals route on M1 to M7, and M8 and M9 carry the block's current in wide
straps. M5 to M7 hold only the straps that join the rails and the macros' M4
pins to M8, at a pitch that leaves most tracks to signals. The grid is fed at
the chip's bump sites over the block, about 50 um apart for each rail, each
bump as source points under its pad, rather than at every strap.

The macros draw 8 × 9 + 2 × 3 = 78 mW, about 124 mA at 0.63 V, and the
logic's share comes from the workload run's activity. The static drop must be
at most 3% per rail, which is 19 mV at 0.63 V. The block is one flat level, so
the whole 3% belongs to this grid.

Scan and clock gating
---------------------

Synthesis keeps plain flops. After the floorplan a script swaps them for
``SDFH`` scan flops, whose output is inverted, and after the first global
placement it stitches eight chains whose lengths differ by one flop at most.
The design has 8,331 scan flops, the 8,253 of release 1.1 with the 11 of
the depth counter and the 67 spare flops, so a chain holds 1,041 or 1,042. The
``clk_reg`` flops lead one chain behind a lockup latch (``DLL``). No chain
ends on a synchronizer's first stage, and a synchronizer's second stage
follows its first. In mode ``shift`` both clocks run at 10 ns with
``scan_en`` = 1 and ``test_mode`` = 1.

Each chain runs through whole clock-gate groups, in serpentine order by
location within a group, and the next group is the one with an end nearest
the last flop. A group is split only where a chain must end. The gate of
each flop is found by tracing its clock pin back to the first ``ICGx*`` cell.
A link between two gates loses the reconvergence credit below the split of
their branches, about 5.5 ps at FF, and has no logic, so it needs a hold cell
where a link within one gate does not. On the base placement the links are:

=========================  ===================  ================
link                       stitch by location   stitch by gate
=========================  ===================  ================
within one gate            2,874                7,900
across gates               5,015                49
with an ungated end        356                  296
=========================  ===================  ================

The first and last flop of every chain are ungated flops, and so are the
``clk_reg`` flop in front of the lockup latch and the ``clk`` flop behind it.
With ``scan_en`` at 1 the open timer passes no clock through an ``ICGx*``
cell, so in mode ``shift`` it times only the links between ungated flops,
the ``scan_in`` and ``scan_out`` paths at the chain ends and the latch's two
links. Every gated flop is unclocked there, so the flow repairs the 7,900 links
within a gate and the 49 across gates by their timing in mode ``func``,
which has the same clock edges and checks each scan input's hold too. The
sign-off command clocks the gated flops in mode ``shift`` and times every
link, and the scan shift simulation runs every chain through.

Clock gates are ``ICGx*`` cells behind ``cfl_clock_gate``, with the test
enable on ``scan_en``. Every register group of 32 bits or more that has an
enable is gated: the skid buffer entries, the pipeline registers, the window
entries, the record registers and the counters. In the pipeline and the emit
each 32-bit slice of a wide bus takes a copy of its gate, and the copies of
one slice share a clock branch of their own (Clocking, Slice branches).

Hold repair
-----------

Every endpoint keeps at least 6 ps of hold slack at FF and SS in both modes
at sign-off. That is the allowance left to the chip for the hold lost
between this block timed alone and the chip's top: a loss that no run of
this project has measured, and that the chip team sets against its own flat
timing.

Hold is repaired at two stages of the flow, after the clock tree on
placement parasitics and on global routes, each time ahead of the setup
repair and again after it, and the ECO stage then lifts what sign-off still
finds under 6 ps. The own check ``hold_margin`` holds every endpoint of both
revisions to the 6 ps at sign-off, which itself asks for 0 ps. Each repair aims at 6 ps plus the gap between its
own timing and sign-off's, measured endpoint by endpoint in both modes at
FF and SS over the endpoints that the stage saw under 20 ps, and the margin
covers 99% of them. The rest are left to the ECO stage. The gap was first
measured on the 1.0 layouts of both revisions, then on the first layouts of
this flow, which repair with delay cells and stitch the chains by gate (run
M1). The margins follow the second measurement.

=====================  ==========  =========  ======  ======  ======  ======  ========
repair                 layouts     endpoints  p50     p95     p99     max     margin
=====================  ==========  =========  ======  ======  ======  ======  ========
after the clock tree   1.0         32,348     −0.4    1.5     2.6     8.5
after the clock tree   first 1.1   29,778     0.2     1.1     2.0     9.0     8.0 ps
on global routes       1.0         21,150     0.2     2.3     4.7     9.0
on global routes       first 1.1   22,850     0.3     1.4     2.4     5.7     8.4 ps
=====================  ==========  =========  ======  ======  ======  ======  ========

Gaps are in ps, stage less sign-off. On the 1.0 layouts the largest gaps on
global routes were at the ``upd_*`` capture registers of Revision B, whose
input delays count from the mean clock arrival that each stage takes
afresh.

Hold is repaired with the ``HB4xp67`` delay cell alone, which the rest of the
flow never uses. It gives about 34 ps at FF, where a short path between two
gated branches lacks 5 to 30 ps, so one cell usually serves where the
``BUFx2`` of 1.0 (13 ps) came two or three in a row. Its 70 ps at SS comes
off setup, which such paths have to spare: the least setup of an ``upd_*``
input path at SS is about 195 ps in 1.1, against 285 ps in 1.0 (run H3).
The ECO stage keeps to buffers.

The skid buffer's ``upd_*`` capture registers lack hold at their inputs,
because an input's minimum delay of 0 counts from the mean arrival while
their capture clock is derated late over its whole path. A lead on their
branch would give them that hold back, and take as much from every path
that they launch. On the 1.0 layouts at FF (run M1):

=====================================================  ==========  ==========
figure                                                 base        Revision B
=====================================================  ==========  ==========
capture registers after the mean arrival               1.9 ps      1.6 ps
worst input hold slack without hold cells              −29.2 ps    −27.7 ps
median input hold slack without hold cells             −23.4 ps    −19.5 ps
least hold slack of the launched paths (into IS)       12.4 ps     9.8 ps
=====================================================  ==========  ==========

The launched paths lose the shift of the registers' clock times 1.05, so the
clock may move earlier by at most (9.8 − 6) / 1.05 = 3.6 ps from where 1.0
had it. With at most one cell at each input, the input side needs
6 + 29.2 − 13 = 22 ps of shift with a ``BUFx2`` and 6 + 29.2 − 34.6 =
0.6 ps with a delay cell (its 36.4 ps at FF, derated early). The two sides
meet only with the delay cell, between 0.6 and 3.6 ps of shift, which is a
lead on the mean of −1.3 to +1.7 ps in the base and −2.5 to +2.0 ps in
Revision B. The lead is therefore set to 0, the middle of the common window.

The capture registers take no branch of their own. They hang on the
pipeline's slice branches (Clocking, Slice branches), so their arrival
follows the tree builder's balance of those branches, and port skew's 15 ps
does not bound it. ``scripts/capture_paths.tcl`` therefore measures, on the
layouts of both revisions, their arrival at FF against the mean and the hold
of the paths on both of their sides, and the window above is the target in
each. The release notes give the input port class (``d``) of ``make
hold-buffers`` beside release 1.3's. In the 1.1 base, branch
buffers tapped from the nets above them gave leads of −5.0 ps
(``clk_core``) and +19.6 ps (``clk_trunk_north``) against −1.1 ps for the
tree's branch. A branch at the 19.6 ps lead (run L1) left 2,553 hold cells
at global route in the base against 2,307 without it, and 10 ps less setup
slack, because the cells moved from the inputs to the paths that the
registers launch. The ``crd_*`` and output port registers stay at the mean.

Release 1.2: functional ECO ``list_depth``
------------------------------------------

Release 1.2 adds ``LIST_DEPTH``, the number of records owed, to ``STATUS``
bits 26:16 of both revisions as a functional ECO on their signed-off 1.1
layouts. The field is specified in the Tern-CFL interface, Registers. The 1.1
RTL, constraints, flow scripts and block settings stay as they are, so
``make`` rebuilds the 1.1 layouts with the sums of the 1.1 release notes.

This section describes release 1.2 as built at commit ``4f2204f`` (run R6),
where the patch, the block settings, the sign-off configurations and the
make targets that it names stand. From release 1.3 the counter is in the
RTL, and of the ECO only the stage ``flow/lib/eco_logic.tcl`` and its
scripts remain (Release 1.3).

Depth counter
~~~~~~~~~~~~~

The ECO builds the depth counter of Register port into the 1.1 layouts. Its
increment, ``write_valid & !conflated``, synthesis reduces to the WR stage's
valid register and the list's flag register (``u_merge.wr_valid`` and
``u_list.flag``). Written as ``depth + up − down``, the counter synthesized to
a ripple of nine full adders that missed setup by 200 ps in the layout, so its
bits toggle instead. Nothing on the update pipeline, the one-cycle merge loop,
the list or the emit changes.

Patched copy and cones
~~~~~~~~~~~~~~~~~~~~~~

The change is ``eco/list_depth.patch``, which holds the RTL, the reference
model and the testbench. ``make`` applies it to a copy of the sources under
``build/tern_cfl_list_depth/src`` and writes the copy's ``design.json``
(``scripts/patched_design.py``). The copy is synthesized with the project's
synthesis script into ``build/tern_cfl_list_depth/synth/1_synth.v``, which
serves both revisions.

``scripts/eco_cones.py`` follows the D pin of every changed register back
through the resynthesized netlist to registers and ports that the layout
already has. The changed registers are the eleven ``u_regs.depth`` flops,
which are new, and ``u_regs.read_hold[26:16]``, whose next state changes.
The script fails if a register of the new netlist is neither in the layout
nor listed, or if a register of the layout is missing from the new netlist.
Every cell met on the way is new, and every net read from a register or a
port is taken from the layout's register or port of the same name, since
registers keep their synthesis names. The cones therefore end at 1.1
registers. The increment's leaves are ``u_merge.wr_valid`` and
``u_list.flag``, whose AND is exactly a push or a fast-path write, so no
second 1,024-to-1 select of the dirty flags and no second credit compare is
built (review finding P5).

The cone of a read-data hold bit is that bit's whole read select, counter
bits included. The new select therefore replaces the old one for bits 26:16,
and the 31 gates of the old one, which then drive nothing, are removed.

============================  ==========  ==========
new cells                     estimate    built
============================  ==========  ==========
scan flops of the counter     11          11
counter gates                 40 to 60    62
select gates, bits 26:16      11          64
scan enable buffer                        1
total                         60 to 100   138
============================  ==========  ==========

The select is larger than the estimate because synthesis builds the whole
read select of each bit again, and the old one, which then drives nothing,
is removed.

ECO stage
~~~~~~~~~

The stage (``flow/lib/eco_logic.tcl``, with the settings in
``flow/tern_cfl/list_depth.tcl``) reads a revision's signed-off 1.1 layout
(``7_eco``) and writes ``8_eco``. Both revisions take the same cones and
settings.

1. The new cells are created and connected as the cones give them.
2. The new flops are stitched in name order into chain 7, in front of
   ``u_merge.select_write``, whose link comes from ``u_merge.select_held``.
   Both are ungated ``clk`` flops within 5 um of where the counter is placed
   in the base layout. The same flop is named for both revisions, so the two
   keep one chain order (review finding P8).
3. Gates that drive nothing are removed, and in turn the cells that then
   drive nothing, hold cells included.
4. Each new flop is aimed at the mean of the registers and ports that feed
   its next state, and every other new cell at the mean of the pins that it
   connects to.
5. Each new flop takes the clock net of the ungated ``clk`` flop nearest to
   its aim whose leaf has taken fewer than three new flops, so that it joins
   a leaf of the tree already balanced with its neighbours without slowing
   that leaf much. The new flops' scan enable comes through a buffer of its
   own from the scan enable of the flop nearest to their mean, because the
   eleven flops on one scan enable leaf took its slew past the limit.
6. Fill and decap within 3 um and one row of an aim give way, and every other
   cell is ``LOCKED`` while the new cells are legalized. Each fill or decap
   cell that no new cell took goes back under its own name.
7. The changed nets lose their wires and are routed again incrementally, and
   the layout is extracted as sign-off extracts it.
8. Every endpoint of every mode and corner is held to the 6 ps of hold left
   for the chip and to 0 ps of setup, on the stage's own extraction, which
   read within 0.35 ps of sign-off's at the final stage. A hold endpoint
   under its margin gets a ``BUFx2`` buffer in front of it, as in the 1.1 ECO
   stage, and a setup endpoint the best size of each cell on its worst path,
   for up to three rounds. The stage fails if any endpoint is still short
   (review finding P6). Neither revision needed a repair.
9. Fill goes back, and the stage fails on any routing or antenna fault.

Every start cell that the stage removes is written with its reason to
``reports/eco_logic.removed.tsv``.

Trial
~~~~~

The trial ECO on the base layout (run T1) needed no repair. Timing is the
stage's own, on its extraction, and the insertion delay is the own clock
check's.

=============================  =========  =========  ========
figure                         start      ECO        target
=============================  =========  =========  ========
setup WNS at SS                +55.1 ps   +54.3 ps   ≥ 0 ps
hold WNS at FF                 +7.9 ps    +7.8 ps    ≥ 6 ps
hold WNS at SS                 +24.5 ps   +17.6 ps   ≥ 6 ps
``clk`` insertion, largest     298.5 ps   313.2 ps   ≤ 350 ps
=============================  =========  =========  ========

The stage removed 174 start cells: the 31 gates of the old select and 143
fill and decap cells. Sign-off's ``frozen`` check counted 138 cells added,
31 removed, none resized or moved, and 287 nets rerouted. The stage marks 242
nets as changed, so the router moved about 45 neighbours (review finding
P7). Holding the untouched nets as special wires, which would keep the rest
of the routing, was not needed at this size and was not tried.

Sign-off
~~~~~~~~

``signoff/tern_cfl_list_depth.toml`` and
``signoff/tern_cfl_revb_list_depth.toml`` include their revision's locked
limits, so every 1.1 target applies to the ECO layouts. The design is the
patched copy. The ``[frozen]`` table starts at that revision's 1.1 ``7_eco``
DEF and keeps ``ports``, ``pins``, ``pin_order``, ``outline`` and
``placement``. It does not keep ``netlist``, ``logic`` or ``clock_tree``,
which change by design (new gates and new clock sinks). The project's own
clock check (insertion delay and macro lead), the scan shift simulation and
the chain order check stand for them. The chain order check traces every
chain through the ECO layout's netlist and holds it to the stage's chain
file, and in Revision B to the base ECO layout's chains as well.

In the base, ``files.synth`` is the resynthesized patched netlist. In
Revision B it is the base ECO layout's netlist, so sign-off's ``equiv``
proves Revision B equal to the base ECO layout.

``make ECO=list_depth eco-frozen`` lists the removed start cells other than
fill and decap under ``[frozen] except``, in
``signoff/tern_cfl_list_depth_frozen.toml``, and with ``REVISION=revb`` in
``signoff/tern_cfl_revb_list_depth_frozen.toml``. The ``frozen`` check counts
no fill or decap and fails on an except name that matches no change, so fill
and decap are left out (review finding P4).

The ECO's own targets are goals in both configurations.

===================  =======  ==============================================  ==========
figure               goal     derivation                                      base trial
===================  =======  ==============================================  ==========
``cells_added``      ≤ 200    twice the estimate of 100 cells, with the       138
                              repair's hold cells on top (none in the trial)
``cells_moved``      0        every start cell stays where it is              0
``nets_rerouted``    ≤ 332    242 changed nets plus twice the 45 neighbours   287
                              moved in the trial
===================  =======  ==============================================  ==========

Release 1.3: re-layout with ``LIST_DEPTH`` and spare cells
----------------------------------------------------------

Release 1.3 builds both revisions again from the RTL frozen at commit
``b8e74ea``, which holds the depth counter of Register port, and places
islands of spare cells in them, so that a fix of the logic after tapeout
changes metal and vias only. The outlines, pins, macro places, power grid,
clocks, constraints, limits and every target of release 1.2 stay as they
are, and the testbench is held to that of release 1.2's patched copy.
Synthesis builds the counter and the bits 26:16 select with the rest of the
design, so the counter's flops sit on leaves that the tree balances, and the
later arrival that the ECO brought to four leaves in release 1.2 (port skew
7.3 to 22.4 ps) does not arise (review finding I16). The clock tree and the
hold repair change for review findings I12 to I14.

Spare islands
~~~~~~~~~~~~~

An island holds 13 cells on two adjacent rows.

=====  ===============  =====  ============================================
row    cell             count  inputs
=====  ===============  =====  ============================================
lower  ``NOR2x1``       2      low
lower  ``INVx1``        2      low
lower  ``AOI22x1``      1      low
lower  ``TIELOx1``      1      none, drives the island's low tie net
lower  ``SDFHx1``       1      ``D`` low, ``SE`` on ``scan_en``, ``CLK`` on
                               ``clk``, ``SI`` in a chain
upper  ``NAND2x1``      2      high
upper  ``OAI22x1``      1      high
upper  ``TIEHIx1``      1      none, drives the island's high tie net
upper  ``XOR2x1``       1      low
upper  ``BUFx2``        1      low
=====  ===============  =====  ============================================

The gates and ties are RVT, and the flop is LVT, the scan flop of the
chains. An island is about 3 um wide, so a cell of each kind lies within
1.5 um of its centre. An input left on its tie holds the value that lets a
fix use part of a gate: a ``NAND2`` with one input high is an inverter, an
``OAI22`` with one pair high a ``NOR2``, and an ``AOI22`` with one pair low a
``NAND2``.

Every logic cell must lie within 25 um (Manhattan) of a spare of each kind.
Clock-tree cells, clock gates, port buffers, taps, fill and decap are not
logic cells here. The islands stand on staggered lattices, whose rows
alternate between a set of columns and the midpoints between them. With
rows at most R apart and columns at most 2R apart, every point of the
rectangle between the outer rows and columns lies within R (Manhattan) of a
lattice point, because the Manhattan circles of radius R (squares turned by
45 degrees) about (0, 0), (2R, 0) and (R, R) tile the plane. A rectangle of
width w narrower than R takes one column, with rows at most 2R − w apart.
R is 23 um, which keeps every logic cell within 25 um with the 1.5 um inside
an island and a margin of 0.5 um.

The band between the macro rows takes one lattice, from 1.6 um inside the
core's west and east edges and between the macro halos. Across the band's
221.7 um, 6 columns 44.3 um apart alternate with 5 midpoints. The base band
is 122.5 um tall, and 7 rows are the least that stay within 23 um of each
other over it. Revision B keeps 7 rows over its
98.2 um band, closer together, because its start netlist already holds the
base's islands and each of them must find a place on its lattice. Each gap
between two macros of a row (the pin channels, the register-port gap in the
north and the south gap) takes a lattice of its own from the core edge to
the band, because the pin channels hold the repeaters of the macro pins and
the north gap holds the register port. A gap's first row would stand at the
band's edge, which the band's lattice already covers, so it is left out.

===========================================  =====================  =======
area                                         lattice                islands
===========================================  =====================  =======
band between the macro rows                  7 rows of 6 and 5      39
pin channels, two in each macro row          1 column of 4          16
register-port gap and south gap              4 rows of 2 and 1      12
total                                                               67
===========================================  =====================  =======

Each revision thus holds 67 islands and 871 spare cells. The plan first
estimated about 40 islands and 500 cells over the band and the register-port
area, and the channels make the difference.

The islands are inserted after global placement and before the scan stitch.
Each goes to the pair of rows and the site nearest its lattice point at
which both rows are free of fixed cells, and is fixed there. A cell is named
``spare_iNN_`` with its role (``nand2_0``, ``flop``, ``tielo``), and the
tie nets ``spare_iNN_lo`` and ``spare_iNN_hi``. The gates, ties and tie nets
are dont_touch, so that repair neither sizes nor removes them. The flop is
left free, and repair may size it within ``SDFHx1`` to ``SDFHx3``. It is
connected to the ``clk`` port before the clock tree, so that the tree
builder takes it as an ungated sink, and the stitch takes it into the chain
of its place as an ungated flop. Test therefore covers it, and a fix that
uses it keeps its scan link. Revision B finds the islands in the base's
scan netlist and places them on its own lattice, and placement stops if an
island has no place on it.

Equivalence compares the functional mode, in which no spare reaches an
output. Equivalence, ``rtl`` and ``structure`` passed at placement with the
spares and the clock gate copies below (run P3).

The own check ``spares`` reads the layout's DEF in both revisions. It holds
each island to its 13 cells and their masters, every spare input to its
tie net, the flop to the ungated ``clk`` and a chain, and every cell to a
fixed legal site clear of the macros and their halo. It measures the
distance from the centre of every logic cell to the nearest spare of each
of the eight kinds. The spare map that the hand-off carries is described in
the Tern-CFL integration notes. ``make hold-buffers`` counts the hold cells
on the spare flops' scan links in class ``s``.

Clock gate copies
~~~~~~~~~~~~~~~~~

From the skid buffer to the write-back register the pipeline moves each
512-bit word from stage to stage behind a clock gate per stage, and many
bits pass with no logic between. On the first 1.3 trees, the branch below a
gate of 1,018 registers arrived up to 12 ps after its neighbour's, on top of
about 7 ps of derate over the 70 ps of clock path that the two did not share
(run C3). Every bit copied between those stages with no logic between then
missed the 8 ps repair margin and took a delay cell. The 1.2 base carried
1,144 of them on the merge stages' registers (review finding I13).

The fix is made at the clock tree, by the gate copies of Clocking, Slice
branches, which release 1.3 introduced. In release 1.3, once the tree was
built, the clock script moved the copies of each group's slice to the leaf
net that most of them shared, gave that leaf a ``BUFx16f`` and removed the
tree buffers that then drove nothing, so that the clock paths of a bit's
launch and capture registers parted only at their gates. Release 1.5 gives
each slice a branch of its own before the tree is built (review findings
I21 and P20).

Hold repair order
~~~~~~~~~~~~~~~~~

After the clock tree and on global routes, hold is repaired with the delay
cell at the stage's margin ahead of the setup repair as well as after it.
The setup repair mends every hold miss that it meets, with buffers and a
margin of its own, outside the delay-cell rule and the measured margins
(review finding I14). With hold repaired first it meets almost none. In a
trial on the base its own cells fell from 44 (9 after the tree and 35 on
global routes) to 2, both ``BUFx2`` cells on scan links, and the signed-off
layouts of both revisions hold none (run C3). The repair after setup stays
for what the setup repair disturbs.

Update capture branch
~~~~~~~~~~~~~~~~~~~~~

The trial of a branch of its own for the update capture registers left the
clock script at commit ``5d6be2a`` (review finding I12). The lead of 0
stays derived under Hold repair and is measured by
``scripts/capture_paths.tcl``.

Functional ECO stage
~~~~~~~~~~~~~~~~~~~~

The functional ECO stage (``flow/lib/eco_logic.tcl``, with
``scripts/eco_cones.py`` and ``scripts/patched_design.py``) stays in the
flow library for the next functional ECO, which brings its own patch,
settings and sign-off configurations (``eco/NAME.mk``, ``make ECO=NAME``).
It last ran in the release run R6 at commit ``4f2204f``. The ``list_depth``
ECO build, its block settings, sign-off configurations, faults and hand-off
views left the project, because ``eco/list_depth.patch`` no longer applies
to the RTL that holds the counter, so ``make ci``, ``signoff-all`` and
``release`` take the two revisions alone (review finding P11).

The layouts of releases 1.1 and 1.2 are rebuilt at their release commits,
``ce283b3`` and ``4f2204f``, by ``scripts/rebuild_release.sh``, and compared
with the sums of their release runs R4 and R6 (run R7). Their sign-off
verdicts stand in R4 and R6, because the lock now holds the 1.3 testbench
(review finding P10).

Release 1.4: metal-only ECO ``credit_err`` on the spares
--------------------------------------------------------

Release 1.4 adds the sticky flag ``CREDIT_ERR`` (``STATUS`` bit 3, W1C,
reset 0, see the Tern-CFL interface) to both revisions as a metal-only ECO
on their released 1.3 layouts. Only spare cells of 1.3 take the change:
every cell of 1.3 keeps its master and place, and only metal and via layers
change. The RTL on ``main``, the flow scripts of 1.3 and the constraints stay
as they are, so that ``make`` still builds the 1.3 layouts with the sums of
the 1.3 release notes; the change comes as ``eco/credit_err.patch``, which
make applies to a copy of the RTL, the model, the model tests and the bench
under ``build/tern_cfl_credit_err/src``.

This section and the next describe releases 1.4 and 1.4.1 as built at their
release commits, ``3fdf1c3`` and ``4885f15`` (runs R9 and R11). From release
1.5 the flag is in the RTL (Register port), and the spare-cell stage
``flow/lib/spare_eco.tcl`` stays in the flow library, with its checks, for
the next metal-only fix.

Function. The patch adds the flag of Register port, one flop of
``cfl_regs`` on the ungated ``clk``, and bit 3 of the ``STATUS`` read value.

Nets of the layout. Synthesis merged ``credit_error`` (``crd_return`` AND
``init_done`` AND no credit outstanding) into the enable of the
``CREDIT_ERRORS`` clock gate, and the ``STATUS`` write select into
``RESET_SEEN``'s next state, so neither is one net. The block file
``flow/tern_cfl/credit_err.tcl`` finds each input by query, through buffers
and inverters, never by a netlist index, and takes its polarity from the
cells around it (review finding P15):

=============  ==================================================================
signal         query
=============  ==================================================================
``crd``,       the three inputs of the AND group of the ``CREDIT_ERRORS`` gate's
``init``,      enable whose cone holds ``crd_return``, told apart by their
``none_out``   sources (the port, ``init_done``, ``outstanding``); all true
``status``,    the other two inputs of the AND group of ``RESET_SEEN``'s next
``write``      state that holds write data bit 2; ``status`` is the one that the
               read select comes from, ``write`` the write access
``rst``        the other input of that group's NOR2 with write data bit 2,
               traced to the ``clk`` reset synchronizer; true
``status_n``   the read select beside ``RESET_SEEN``'s QN in an OR group of
               ``read_hold[2]``'s next state; the complement, an odd number of
               inverters from ``status``
``data3_n``    QN of ``access_wdata[3]``; the complement
``value_a2``   input A2 of the AOI21 that drives ``read_hold[3]``'s D, whose
               input B is the port reset term (traced to the port reset
               synchronizer); A1 AND A2 is the read value's complement
=============  ==================================================================

Mapping. One spare scan flop and nine spare gates; ``flag_n`` is the flop's
QN, which also stays its scan link. ``hi`` and ``lo`` are the island's tie
nets.

===========  =======  ======================================  ====================================
output       kind     inputs                                  function
===========  =======  ======================================  ====================================
``write_n``  NAND2    ``status``, ``write``                   NOT the ``STATUS`` write select
``clear``    NOR2     ``write_n``, ``data3_n``                the clearing write
``hold``     NOR2     ``flag_n``, ``clear``                   flag AND NOT clear
``quiet_n``  NAND2    ``none_out``, ``init``                  NOT (none outstanding AND init_done)
``quiet``    INV      ``quiet_n``                             none outstanding AND init_done
``keep_n``   AOI22    ``crd``, ``quiet``; ``hold``, ``hi``    NOT (credit_error OR hold)
``next``     OAI22    ``keep_n``, ``rst``; ``hi``, ``hi``     the flag's D
``read_n``   OAI22    ``flag_n``, ``status_n``;               NOT (A2 AND NOT (flag AND select))
                      ``value_a2``, ``lo``
``read``     INV      ``read_n``                              the AOI21's new A2
===========  =======  ======================================  ====================================

The read term is merged ahead of the port reset term (review finding P13):
the AOI21 computes NOT (A1 AND A2' OR port reset) with A2' = A2 AND NOT
(flag AND select), which is (read value OR flag AND select) AND NOT port
reset, so a port reset with the flag set and a ``STATUS`` read pending
still loads 0, as the RTL does.

ECO stage. ``flow/lib/spare_eco.tcl`` runs on each revision's 1.3 ``7_eco``
database and stops unless its sum is release 1.3's. It takes each spare as
the nearest free one of its kind to the mean place of ``RESET_SEEN``,
``read_hold[3]`` and the ``CREDIT_ERRORS`` gate, where ``credit_error``
already ends (review finding P14): islands i60 and i61 in the base, i60 and
i62 in Revision B. Each spare input leaves its tie net, the tie cells stay,
and the moved pin of the AOI21 takes its new net. A new net longer than
100 um (half-perimeter), about 20 fF, stops the stage unless a spare
``BUFx2`` drives it; the longest is 35.7 um. The touched nets (23 in each
revision: the nine new nets, the design's nets that gain a load, the flop's
QN, the AOI21's old A2 and the islands' tie nets) lose their wires and are
routed again by incremental global and detailed routing on M2 to M7; no
other wire changes (``scripts/def_wires.py`` against the 1.3 DEF). The
layout is then extracted as sign-off extracts it. The stage writes the
spares used with their functions, the connections, and the rerouted nets
with the reason of each.

Sign-off. ``signoff/tern_cfl_credit_err.toml`` and
``signoff/tern_cfl_revb_credit_err.toml`` include the locked limits, sign
the patched copy and prove each ECO layout against the one resynthesized
patched netlist. ``[frozen]`` starts from the 1.3 layout's DEF (the sign-off
command's OpenROAD reads no database of the flow's newer schema) and keeps
the ports, pins, pin order, outline, clock tree and base layers, and the
layers M1, V7, M8, V8 and M9; M2 to M7 and V1 to V6 change in both
revisions, so no other layer is held. Goals: no cell added, removed,
resized or moved, and at most 30 nets routed again. Sign-off's ``frozen``
counts each new ``VIA12`` on a cell pin as a change of M1, although the M1
mask stays the same, since the vias' M1 enclosures lie on the pins. That
item stays open in ``signoff/pending`` as a fault of the command, and the
own check ``masks`` stands in: a comparison of the 1.3 and 1.4 GDS files,
layer by layer, which fails on a change of any layer but M2 to M7 and V1 to
V6 (``scripts/mask_diff.py``). The masks that change from 1.3 to 1.4 are
V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7.

Verification. The bench's ``CREDIT_ERR`` checks run in existing runs
(twelve, the most that the sign-off command allows), each against the model
at its access edge: set by a return with nothing outstanding, sticky
through traffic, cleared by a write of 1 and not by 0, set winning over a
clear on one edge, cleared by ``rst_n`` in mid-traffic, kept through
``rst_reg_n`` alone, and read in the first access after each reset.
Coverage and mutants run on the patched copy. The scan chains are 1.3's,
since the flop keeps its scan link, and the shift simulation runs through
every chain of both ECO layouts.

Release 1.4.1: the ``credit_err`` ECO on six masks
---------------------------------------------------

Release 1.4.1 makes the ``credit_err`` change of release 1.4 again on the
same 1.3 layouts of both revisions, so that only M2, M3 and M4 and the vias
V1, V2 and V3 change, six masks where 1.4 changed twelve. The function, the
patch, the nets found by query, the mapping and the proof are 1.4's. Release
1.4 changed V4 to M7 because the stage took up every touched net's wire and
routed the net again, so the long nets that already reached ``u_regs``
(``crd_return`` from the east edge, the ``clk`` reset, ``init_done``) came
back on other tracks of the upper layers (review finding I24).

Routing. The stage keeps every touched net's wire. A net whose wire lies on
M2 to M4 alone is held to those layers (a layer range for the net, one of
the tool helpers that ``tools/README.rst`` lists), and
incremental global and detailed routing then join each new pin to the
nearest part of the net and trim the segment and pin access that served a
pin that left, back to the branch point (review finding P19). The router
cannot hold a net with wire above M4 to the layers without taking that wire
up and routing it again, and left free it joins a new pin to the upper wire
(the ``crd_return`` net went to M6 from each of six AOI22 candidates, and
with timing off it still dropped a ``VIA45`` onto its M5 wire). Such a net,
five in each revision (``crd_return``, ``init_done``, the ``clk`` reset, the
``STATUS`` read select and ``access_wdata[3]``'s QN), is therefore joined by
a scripted means: in a trial of its own the net is held and routed, the new
path from each new pin's via to the first point of the net's old wire is
taken from the result, the trial is taken back with everything that the
router moved, and the stage writes those paths onto the net's unchanged wire
(``flow/lib/wires.tcl``). A pin that leaves a net with wire above M4 is
trimmed the same way: before any other change, in a trial of its own, the
net is left free with the pins' new nets held, the router trims the stub,
and the net keeps its old wire without what the router took away; the
stage refuses the trim if the router added wire to the net or took any off
M2 to M4 (run E4). No pin of the change leaves such a net in either
revision. Every other net is then routed held around those nets. The
router routes without timing, which would lead it to the upper layers, and
the new paths are timed after. Runs E3 hold the trials that led here.

Checks of the stage. A build of the change fails on a router marker, on any
wire of a touched net added or trimmed outside M2 to M4 (vias V1 to V3
included, ``VIA12`` only on cell pins), on a neighbour that the router moved
off M2, M3, M4, V2 and V3, on an open or dead end and on a short or other
violation, by the router's checks of the routed nets (the tool helpers of
``tools/eco_routing.tcl``). The stage writes
the wire added and removed on each layer for every touched net, and the GDS
comparison against 1.3 gives the masks that change.

Spares. Islands within 5 um of a port pin are left out (review finding
P16): 10 in the base, among them i61 and i62 under the ``reg_*`` pins, and
12 in Revision B. Each spare is the nearest free one of its kind, by the
same place as in 1.4, whose connections and those of the spares before it
close in a trial build with every check above; each spare tried, kept or
left, is in the stage's report with its reason. The read term's OAI22 was
left at two islands in the base and one in Revision B, where the written
branch of the read select shorted to a neighbour.

==============  ===============================  ===============================
item            base                             Revision B
==============  ===============================  ===============================
spares          flop and 8 gates of i60,         flop and 8 gates of i60,
                ``read_n`` OAI22 of i57          ``read_n`` OAI22 of i58
longest new     ``credit_err_read_n``, 42.9 um   ``credit_err_read_n``, 34.7 um
net
nets            23 touched, 1 neighbour moved    23 touched
                (an M2 patch)
wire added      M2 10.9, M3 209.3, M4 21.6 um    M2 56.1, M3 148.4, M4 56.3 um
wire removed    M2 6.0, M3 4.9, M4 3.1 um        M2 4.6, M3 1.3, M4 0.1 um
vias added      V1 34, V2 43, V3 19              V1 36, V2 45, V3 15
and removed     V1 25, V2 10, V3 3               V1 27, V2 9, V3 1
masks that      M2, V1, V2, M3, V3, M4           M2, V1, V2, M3, V3, M4
change
==============  ===============================  ===============================

Sign-off. ``[frozen]`` holds M1 and every layer from V4 to M9. Each net
that gains or loses a ``VIA12`` on a cell pin, the tie nets among them, is
listed under ``except`` (22 in each revision), in
``signoff/tern_cfl_credit_err_except.toml`` and
``signoff/tern_cfl_revb_credit_err_except.toml``, which
``scripts/eco_except.py`` writes from the stage's list of connections and
sign-off's ``rebuilt`` holds equal to the build (review findings I23 and
P18). The reason: a ``VIA12`` onto or off an M1 pin, whose enclosure lies
inside the pin, with M1 on those nets held by the own mask check. The
exception names nets, and ``frozen`` then judges no held layer on them,
M1 or any other; it has no form that names a layer. So each revision has a
second configuration, ``signoff/tern_cfl_credit_err_held.toml`` and
``signoff/tern_cfl_revb_credit_err_held.toml``, run with ``--only
frozen,faults`` (``make ECO=credit_err signoff-held``), whose ``frozen``
holds V4 to M9 on every net with no exception. The own check ``masks``
fails on any change outside M2 to M4 and V1 to V3 in the merged GDS,
whatever the net (review finding P17). Planted faults show what holds: an
M1 wire on an excepted net fails ``masks``; an M1 wire on an untouched net
fails ``frozen:layer/M1``; an M5 strap and an M8 strap on an excepted net
fail ``frozen:layer/M5`` and ``frozen:layer/M8`` of the second
configuration and ``masks``, and pass the main configuration's ``frozen``,
which is why they stay open there as ``tool:`` rows of
``signoff/pending``. The goals are 1.4's.

Bench. The patch's bench gains credit errors and clearing writes in the
random runs, with every ``STATUS`` read there judged at its access edge, so
that clear-over-set and read-after-edge are each caught in three runs, and
no ``tick(0)`` is left (review finding I25, run W2). A flag set on an
outstanding count one cycle old and one cleared by a write of 0 each fail
the bench, as planted faults of both ECO configurations.

Protocol models
---------------

Two Murphi models check the rules of this specification at the smallest size
at which updates, pushes and pops collide. The merge pipeline model covers the
skid buffer, the update pipeline, forwarding and bank arbitration. The dirty
list model covers the flags, the list, the read-ahead window, the fast path and
credit. Each model takes one step per ``clk`` edge with the inputs of that
edge as parameters, so a counterexample reads as a cycle-by-cycle stimulus.
Idle fields are left undefined and the checker stops on any read of one,
which the list model uses to catch a stale pointer.

The models are kept in ``model/murphi`` and checked with rumur 2025.02.02 on
four threads. ``make model`` runs them and is not part of CI. It fails on any
error, deadlock, failed liveness property, missing tool or a run longer than
300 s. It also runs the list model with the R1 fix turned off and fails unless
that run stops on the R1 assertion, so every run shows that the check can
fail. The whole run takes about 19 s.

======================  ======================================  =======  =====  =========================
model                   size                                    states   time   result
======================  ======================================  =======  =====  =========================
merge pipeline          3 slots in 2 banks, one pending emit    694,598  12 s   no error
                        read
dirty list              3 slots in 2 banks, window of 4,        1,896    < 1 s  no error, liveness proved
                        ``LIMIT`` = 4
dirty list, R1 fix off  as above                                23       < 1 s  stops on R1, as required
======================  ======================================  =======  =====  =========================

The rules that the models fixed are stated in their sections: the ready rule
of the skid buffer in Update pipeline (the model counts only real transfers,
so it raises ``upd_ready`` in every cycle in which the block does and in a few
more, and its results cover the block's rule), the compares in Forwarding, the refused
update read, the single emit read per edge and its priority in Bank
arbitration, the read port and the push that meets a pop in Dirty list, the
pop conditions in Read-ahead window, and the conditions, data source and
credit of the fast path in Empty-list fast path.

Merge pipeline model
~~~~~~~~~~~~~~~~~~~~

Slots 0 and 1 share bank 0 and slot 2 is in bank 1. A version per slot,
modulo 8, stands for the data. The model checks that every WR write carries
the number of updates accepted to its slot up to and including its own, that
no bank takes two accesses on one edge, that the MG select is one-hot and
names the newest copy, and that nothing deadlocks. It also holds the bounds
below, each found by lowering its limit until the check failed.

=======================================  ========  ========
bound (edges)                            holds at  fails at
=======================================  ========  ========
IS read refused on consecutive edges     4         3
emit read waiting for its bank           7         6
acceptance to the WR write               11        10
=======================================  ========  ========

With no bank conflict the write comes 5 edges after acceptance. The bounds
hold for one pending emit read. With four window entries several emit reads
can wait on one bank, and each that reaches rule 2 of Bank arbitration
pre-empts an update read, so the testbench measures these figures rather than
asserting them.

The model leaves out more than one pending emit read, the initialization
sweep, index errors, ``UPD_EN``, resets and the masked merge.

Dirty list model
~~~~~~~~~~~~~~~~

The update pipeline is reduced to one WR write of any slot, or none, per
edge, and bank arbitration to a free choice of the window entry read on an
edge, but not in the bank that WR writes. ``EMIT_EN`` is 1 throughout. The
model checks these properties:

* Every dirty slot is held exactly once among the list and the window entries
  not yet read, and a clean slot in neither.
* The list walk from ``head`` ends at ``tail``, and the read port holds
  ``next[head_next]`` whenever the list has three or more entries.
* Records leave in first-dirtied order, and every write is covered by a later
  record.
* ``OUTSTANDING`` equals the window entries, plus a deferred fast-path entry,
  plus the records held by the receiver.
* No pop follows a pointer that was never written.
* From every state, with credit returned, a state can be reached with every
  flag clear, the list and window empty and nothing outstanding (liveness).

The model leaves out changes of ``EMIT_EN`` and ``CREDIT_LIMIT`` (including a
limit below ``OUTSTANDING``), credit errors, resets and the record data. Its
free choice of emit reads covers the real arbitration for these properties
but gives no bound. It also takes read data out of the window in list order,
whereas the write port loads entries in the order of their reads.

Counterexamples
~~~~~~~~~~~~~~~

Copies of the models with one rule broken, run by hand and not kept, gave
the counterexamples below. The testbench must reproduce each as a directed
case in the run named.

.. list-table::
   :header-rows: 1
   :widths: 22 20 44 14

   * - rule broken
     - property that failed
     - testbench case
     - run
   * - push judged on the count before the pop (R1 fix off)
     - a pop follows a pointer that was never written
     - Fast-path records hold all ``LIMIT`` credits. Slot A is written on the
       edge of one credit return and is pushed, since credit is judged before
       the return. Slot B of another bank is pushed −1 to +3 edges from the
       pop of A. The record of B follows that of A, and ``LIST_EMPTY``
       returns.
     - ``single_entry``
   * - WB forwarding removed
     - the written value counts the accepted updates
     - Slots A, B, A, A, A of one bank at one update per cycle, with every
       word checked after each write.
     - ``bursts``
   * - compares made one stage late
     - the select names the newest copy
     - 2 to 8 back-to-back updates to one slot, with the count checked in
       every record.
     - ``bursts``
   * - read port without same-edge forwarding
     - the read port holds ``next[head_next]``
     - With no credit left, three clean slots are written on consecutive WR
       edges. Their records leave in write order once credit returns.
     - ``bursts``
   * - emit priority removed
     - an emit read is starved
     - A slot of bank 0 is popped while updates to bank 0 arrive every
       cycle. It is read within the emit-read bound above.
     - ``bank_conflicts``
   * - flag cleared at the pop
     - a dirty slot is held exactly once
     - The bank of a popped slot is kept busy by writes, and the slot is
       written again before its read. Exactly one record carries the newer value.
     - ``bank_conflicts``
   * - fast path with an entry waiting for its read
     - records leave in first-dirtied order
     - A record waits in the window for a busy bank, then a clean slot of
       another bank is written. Its record follows the waiting one.
     - ``latency``
   * - fast path from WR while the write port loads
     - one record per edge
     - The data of a window entry loads on the edge at which WR writes a clean
       slot with the list empty. The new record leaves on the cycle after the
       window record and carries the value written.
     - ``latency``

RTL freeze
----------

The RTL was frozen at commit ``95b25e0``, after the whole sign-off run had
passed the testbench, coverage (100% of lines and branches), mutants,
equivalence and crossings on it. From then on an RTL change needs a reason
from a report, a review or a failing test, given in its commit message.
Release 1.2 kept that RTL and carried ``LIST_DEPTH`` as a patch (Release 1.2:
functional ECO ``list_depth``). The counter entered the RTL at commit
``b8e74ea``, with no other change to the RTL, and the RTL is frozen there.
Releases 1.4 and 1.4.1 keep that RTL and carry ``CREDIT_ERR`` as a patch
(Release 1.4: metal-only ECO ``credit_err`` on the spares). The flag entered
the RTL for release 1.5 at commit ``98efcd3``, where ``eco/credit_err.patch``
was applied to the RTL, the model and its tests with no other change, and
the RTL is frozen there. The testbench is held to that of the 1.4.1 patched
copy.
