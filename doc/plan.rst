Mahseer-ARE plan
================

Mahseer-ARE is the block-scaled FP8 gradient reduction engine of one scale-up port. It is one
flat hardened block, ``mahseer_are``, on ASAP7 with the seven-layer stack (M1 to M7), clocked at
850 MHz (1.176 ns). The chip places eight copies. What the ports and registers do is specified
in the interface notes. This plan fixes the units, pipeline, scheduler, memories, clocks,
floorplan and power grid, and derives the main sizes and margins.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - contents
   * - ``ingress_scheduler``
     - ingress entries with their random state, in-flight table, bank port rules, drain
       request queue and arbitration, completion and response credits
   * - ``decode_align_lane`` (32)
     - FP8 decode, exponent and scale arithmetic, alignment to B and B + 1, stochastic
       rounding
   * - ``accumulate_rescale``
     - operand select with forwarding, 32 adders, block-wide overflow, one-bit rescale, scale,
       count and status update, R4 and R5, write-back, completion buffer and output register
   * - ``bank`` (4)
     - two ``sram_64x256`` and one ``sram_64x28``, read and write port control, live flops
   * - ``drain_port``
     - drain request entries, response buffer (2 entries) and output register
   * - ``register_port``
     - ``cfg_clk`` capture and read-data registers, handshake synchronizers, registers and
       counters in the ``clk`` domain
   * - wrappers
     - ``sram_64x256``, ``sram_64x28``, ``clock_gate``, ``sync_bit``, ``reset_sync``

Line address bits [1:0] select the bank and bits [7:2] the row. A line is 512 accumulator bits
over the bank's two 64x256 macros (lanes 0 to 15 in the low macro, 16 to 31 in the high one)
and 28 bits of metadata in its 64x28 (block scale [7:0], count [23:8], status [27:24]). A flop
per line (256 in all) says whether the line is live, so a reset or a clear empties lines
without touching the memories.

Update pipeline
---------------

One update issues per cycle. Update k issued in cycle c is in stage S1 in cycle c.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - Q
     - the beat lands in a free ingress entry at the accepting edge; the random state steps
       and its new value is stored with the entry
   * - S1
     - the scheduler issues the entry (at the earliest in the cycle after it landed) and,
       unless the update is forwarded, presents the read of data and metadata to its bank;
       only the issued entry's index is registered, and the entry stays held until the end of
       S2
   * - S2
     - memory access; the entry's payload (gradients, scale, format, tag, random state) is
       selected by the registered index and the lanes decode it; read data, metadata and the
       line's live flop are captured at the end of the cycle (or the forwarded line, see below)
   * - S3
     - the lanes align to the base scale B and to B + 1 and round stochastically
   * - S4
     - two adders per lane (operand plus the B addend and plus the B + 1 addend), the choice
       between them, overflow OR over the lanes, rescale select, scale, count and status
       update, into R4
   * - S5
     - R4 is the write data presented to the bank (cycle c + 4); the completion enters the
       completion buffer; R5 takes R4 at the end of the cycle and holds the written line in
       cycle c + 5
   * - C
     - the completion buffer loads the output register, and ``rx_cpl_valid`` rises

Same-line forwarding
^^^^^^^^^^^^^^^^^^^^

Take update j to the same line as k, issued in cycle c + g, with k the latest update to that line
issued before j. Same-line hazards are resolved without stalls:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - gap g
     - operand of j
   * - 1
     - j's S4 operand register loads k's S4 result at the end of cycle c + 3, the same value
       that R4 takes; this is the one-cycle loop
   * - 2
     - j's S4 operand register loads R4 at the end of cycle c + 4
   * - 3
     - j's S2 capture loads R4 at the end of cycle c + 4
   * - 4
     - j's S2 capture loads R5 at the end of cycle c + 5
   * - 5 or more
     - j reads the memory, which k wrote at the end of cycle c + 4

A forwarded update (g from 1 to 4) presents no read, so it needs no bank port at issue, and its
operand is always live. The gap is found at issue by comparing the line with the in-flight
table (updates issued in the four cycles before).

Base scale
^^^^^^^^^^

S3 aligns to a base scale B and to B + 1. For g of 2 or more, B is the exact scale of j's
operand: R4's scale for g = 2, the captured scale for g = 3 to 5 or more, and the empty-line
scale if the captured live flop is 0. For g = 1, k's result is not known in S3, so B is the
scale of k's own operand (R4's scale if k was itself forwarded at gap 1, else k's captured
operand scale). In S4, j's addends are the B alignment if its operand's scale equals B, and the
B + 1 alignment if it is B + 1, which happens only when k rescaled. No other case can occur,
and an assertion checks it.

The S4 loop runs from the operand register through the 16-bit adds, the choice between the
B and B + 1 sums, the 32-lane overflow OR and the rescale select (fanout 512) back to the
operand register and R4. Adding both alignments in parallel takes the addend choice out of
the loop's head, for about 2,700 cells.

Scheduler
---------

Ingress entries
^^^^^^^^^^^^^^^

The ingress buffer has ``INGRESS_DEPTH`` + 4 entries. ``INGRESS_DEPTH`` (2 to 6) sets the size,
and the four further entries keep enough updates in view that one of them can issue while
another bank is written. With only ``INGRESS_DEPTH`` entries, depth 2 runs at 0.8 updates a
cycle on lines in sequence and depth 4 at about 0.98 on random lines, below the targets.

``rx_upd_ready`` for the next cycle is high when, after this cycle's landing and issue, at
least one entry is free. An issued entry is freed at the end of its S2. The random state
steps in the cycle after a landing, from a pending bit, so that ``rx_upd_valid`` drives a
single flop, and the landed entry takes the stepped state with it. It is registered and uses no input of the same cycle but
``rx_upd_valid``. The drain request queue has two entries and the same rule for
``drn_req_ready``.

Every update entry and drain request carries its age, kept as an age matrix over all entries.
An update and a drain accepted at the same edge are ordered with the drain older.

The eight completion entries and the two response entries do not include the output
registers, which load only from their buffers, so up to nine completions and three responses
can wait while a ready is low. An update owes a completion entry from its issue until its
completion enters the buffer at the end of S5, and the entry's credit returns one cycle after
it leaves the buffer. A drain owes a response entry during its S2, at the end of which its
response enters the response buffer. The live flop of a line is set by the write at the end
of S5.

Bank ports
^^^^^^^^^^

Each bank has one port, so a bank gives one read or one write in a cycle. The write of an
update issued in cycle c takes its bank's port in cycle c + 4 and has priority over every read.
At most one update issues in a cycle, so at most one write lands in a cycle.

Issue rules
^^^^^^^^^^^

In each cycle, from the state at the start of the cycle:

1. An update entry is a candidate when it landed in an earlier cycle and a completion entry is
   free for it (eight entries, less those held and those owed to updates in flight). The head of
   the drain queue is a candidate when a response entry is free (two, less those held and owed).
   An entry that is not a candidate blocks nothing.
2. In each bank, only the oldest candidate to that bank may issue. This keeps updates to a line
   in acceptance order, lets a drain pass no older candidate of its bank, and bounds every
   wait. A drain does pass an older update of its bank, even one of its own line, when that
   update is not a candidate because the completion entries are full.
3. That oldest candidate issues when its bank port is free in this cycle. A forwarded update
   needs no port. A drain also needs no update to its line in flight (issued in the four cycles
   before), so that it reads the line after a whole number of updates.
4. Of the updates that may issue, the oldest issues. A drain that may issue issues in the same
   cycle, since it is then in another bank.

A drain clears its line (when complete and asked to) at the end of its S2. The live flop is
written one cycle later, and a live read in between sees the pending clear, which gives the
same result. An update samples the
live flop with its read data at the end of its own S2, so an update issued after a clearing
drain starts a new block. Since a drain waits for the updates of its line in flight and blocks
younger updates to its bank, no update can be forwarded across a clear.

Bounded wait
^^^^^^^^^^^^

With both output readys high, a candidate that is the oldest of its bank waits at most four
cycles for the writes ahead of it. A drain issues five cycles after the last update of its line
at the earliest. Each older candidate of its bank goes first, and each older update of another
bank can take the issue slot, so the wait of an entry grows with the entries ahead of it. The
pipeline model (three update entries, one drain entry) reaches 10 cycles for an update and for
a drain, and the cycle count reaches 26 cycles at depth 6. An update waits at most 12 cycles
in which ``rx_cpl_ready`` is high and a drain at most 18 in which ``drn_rsp_ready`` is high,
whatever the other ready does.

Throughput
^^^^^^^^^^

An update costs its bank a read and a write, and a drain a read. At one update a cycle spread
over four banks, each port is busy about half the time, which leaves room for drain reads.
Traffic to one bank alone runs at one update every two cycles.

Clocks and resets
-----------------

``clk`` clocks everything but the ``cfg_clk`` side of the register port. ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` are captured with ``cfg_req`` in ``cfg_clk`` flops at the south
edge, and ``cfg_rdata`` leaves a ``cfg_clk`` register loaded when the synchronized acknowledge
arrives. The request and the acknowledge cross in two-flop synchronizers, and the captured
address and data, and the read data, are held stable while they are used, so every crossing is
flop to flop.

Each reset goes through a ``reset_sync`` in each domain that it resets. Two flops with
asynchronous clear take the reset and release it after two edges. Two plain flops follow, so
that the reset also asserts on a clock edge, and their output resets the port-facing flops
(``rx_upd_ready``, ``drn_req_ready``, ``rx_cpl_valid``, ``drn_rsp_valid``, ``cfg_ack``). One more
flop resets the logic behind them, one cycle later at both ends, so that no port takes a beat
while the logic behind it is in reset. ``test_mode`` selects the raw reset in place of both
outputs. Every other flop has a synchronous reset or none, because the ASAP7 scan flop has no
asynchronous reset.

The ``clk`` side of the register-port handshake (request synchronizer, acknowledge flop, read
data register) is reset from ``cfg_rst_n`` through its own ``reset_sync`` in the ``clk`` domain,
not from ``rst_n``. A core reset alone neither repeats nor loses an access, and a request that
arrives while the core is in reset waits until the core has left reset.

Clock gates (``ICGx*``, test enable tied to ``scan_en``) sit behind ``clock_gate`` on each
ingress entry, each pipeline stage register bank, the completion buffer, the drain response
buffer and the counters.

Test
----

Scan is full. Every flop but those of the reset synchronizers and the first stage of each
synchronizer is swapped for the scan flop and stitched by location into eight chains. No
chain mixes clocks without a lockup latch, and no chain ends on a synchronizer's first stage.
The scan ports exist in the RTL, with the outputs tied low until stitching.
