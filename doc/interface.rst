Mahseer-ARE interface
=====================

Mahseer-ARE adds block-scaled FP8 gradient updates into 256 lines. A line holds 32 signed
16-bit accumulators and one block scale, and it counts the updates it has taken. The receive
layer sends updates and gets a completion for each. A drain port reads finished lines and can
empty them. A register port gives the seed of the stochastic rounding and a few counters.

This page says what is seen at the ports and registers. It is written to verify from, so every
rule that a testbench needs is stated here once. The pipeline and the scheduler that produce
this behaviour are in the plan.

Ports
-----

All ports except the register port are synchronous to the rising edge of ``clk``. The register
port is synchronous to ``cfg_clk``. Every input must meet the setup and hold of its clock. The
update and drain inputs land in flip-flops, and every output leaves a flip-flop, except that the
two output ready inputs steer logic directly (see `Handshakes`_). Either clock may stop in its
low phase and start again. A register access then waits until both run.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - port
     - dir
     - width
     - meaning
   * - ``rx_upd_valid``
     - in
     - 1
     - an update is offered
   * - ``rx_upd_ready``
     - out
     - 1
     - an update offered in this cycle is accepted
   * - ``rx_upd_grad``
     - in
     - 256
     - 32 FP8 gradients, gradient i in bits [8i+7:8i]
   * - ``rx_upd_scale``
     - in
     - 8
     - shared E8M0 scale of the 32 gradients
   * - ``rx_upd_line``
     - in
     - 8
     - line address
   * - ``rx_upd_format``
     - in
     - 1
     - 0 for E4M3, 1 for E5M2, for all 32 gradients
   * - ``rx_upd_tag``
     - in
     - 23
     - returned with the completion and not otherwise used by the block, so tags may repeat
   * - ``rx_cpl_valid``
     - out
     - 1
     - a completion is offered
   * - ``rx_cpl_ready``
     - in
     - 1
     - the receive layer takes the completion offered in this cycle
   * - ``rx_cpl_tag``
     - out
     - 23
     - the update's tag
   * - ``rx_cpl_line``
     - out
     - 8
     - the update's line
   * - ``rx_cpl_count``
     - out
     - 16
     - the line's count after the update
   * - ``rx_cpl_flag``
     - out
     - 1
     - the line's status is not zero after the update
   * - ``drn_req_valid``
     - in
     - 1
     - a drain is requested
   * - ``drn_req_ready``
     - out
     - 1
     - a drain requested in this cycle is accepted
   * - ``drn_req_line``
     - in
     - 8
     - line to read
   * - ``drn_req_clear``
     - in
     - 1
     - empty the line if the drain is complete
   * - ``drn_req_min_count``
     - in
     - 16
     - count at which the drain is complete
   * - ``drn_req_id``
     - in
     - 7
     - returned with the response
   * - ``drn_rsp_valid``
     - out
     - 1
     - a drain response is offered
   * - ``drn_rsp_ready``
     - in
     - 1
     - the drain user takes the response offered in this cycle
   * - ``drn_rsp_data``
     - out
     - 512
     - the 32 accumulators, accumulator i in bits [16i+15:16i]
   * - ``drn_rsp_scale``
     - out
     - 8
     - the line's block scale
   * - ``drn_rsp_count``
     - out
     - 16
     - the line's count
   * - ``drn_rsp_id``
     - out
     - 7
     - the request's id
   * - ``drn_rsp_complete``
     - out
     - 1
     - the count is at least the request's ``drn_req_min_count``
   * - ``cfg_req``
     - in
     - 1
     - register access request (``cfg_clk``)
   * - ``cfg_ack``
     - out
     - 1
     - register access acknowledge (``cfg_clk``)
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 32
     - byte address
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_rdata``
     - out
     - 32
     - read data
   * - ``clk``
     - in
     - 1
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``cfg_clk``
     - in
     - 1
     - register-port clock, 200 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - register-port reset, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - 1 in scan test, bypasses the reset synchronizers, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs, 0 in the RTL until chains are stitched

Number formats
--------------

Gradients are OCP FP8. The fields of gradient byte g are the sign s = g[7], the exponent e and
the mantissa m:

.. list-table::
   :header-rows: 1

   * - format
     - e, m
     - normal (e > 0)
     - subnormal (e = 0)
     - invalid
   * - E4M3 (0)
     - g[6:3], g[2:0]
     - M = 8 + m, E = e
     - M = m, E = 1
     - e = 15 and m = 7 (NaN)
   * - E5M2 (1)
     - g[6:2], g[1:0]
     - M = 4 + m, E = e
     - M = m, E = 1
     - e = 31 (infinity or NaN)

The gradient's value is (-1)^s x M x 2^(E - 10) for E4M3 and (-1)^s x M x 2^(E - 17) for E5M2,
times 2^(S - 127) for the shared scale S. A scale of 255 is invalid and makes all 32 gradients
of the update invalid. Negative zero is zero.

Accumulator i of a line with block scale B stands for A_i x 2^(B - 133), where A_i is its signed
16-bit value. So the largest finite gradient of either format at scale S lands at 28672 when B
is S for E4M3 and S + 7 for E5M2.

Updates
-------

Line state
^^^^^^^^^^

A line is empty or live. Every line is empty after a core reset, and a drain with clear empties
a line. A live line has 32 accumulators A_i, a block scale B (0 to 254), a count (0 to 65535)
and four status bits:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - lane_saturated
     - an addend was clamped (see `Alignment`_)
   * - 1
     - invalid_input
     - the update had an invalid gradient or an invalid scale
   * - 2
     - count_saturated
     - the count was already 65535 when an update arrived
   * - 3
     - scale_saturated
     - the block needed a rescale at B = 254 and its sums were clamped

Status bits are sticky until the line is emptied. The first update to an empty line sees
A_i = 0, count 0, status 0 and B = min(S + 7 x format, 254), where S and format are its own.

Alignment
^^^^^^^^^

Each update is aligned twice, to a base scale B and to B + 1, using the same random byte r_i
for lane i. For a scale T (B or B + 1) the exact addend of lane i is (-1)^s x M x 2^k with
k = E + S - T - 4 (E4M3) or k = E + S - T - 11 (E5M2). Its magnitude is:

- for k >= 0, M x 2^k, clamped to 32767; the clamp sets lane_saturated when M x 2^k > 32767
  in the alignment that the update uses;
- for k < 0, with d = -k, floor((floor(M x 256 / 2^d) + r_i) / 256), which is stochastic
  rounding with eight random bits; it is 0 whenever d >= 12.

The addend is the magnitude with the gradient's sign. An invalid gradient, and every gradient of
an update with scale 255, has addend 0 and sets invalid_input.

Accumulation
^^^^^^^^^^^^

An update to a line with accumulators A_i and block scale B (after the rules above for an empty
line) uses its alignment to B. With a_i the addends, each lane forms the 17-bit sum
A_i + a_i. If no lane's sum lies outside -32768 to 32767 the line takes the sums and keeps B.
Otherwise the whole block is rescaled once:

- with B < 254, every lane takes its sum shifted right by one bit (arithmetic, rounding towards
  minus infinity) and B becomes B + 1;
- with B = 254, every lane takes its sum clamped to -32768 to 32767, B stays 254 and
  scale_saturated is set.

The count becomes min(count + 1, 65535). An update with invalid inputs is counted like any
other. Updates to one line are applied in the order in which they were accepted.

Random bits
^^^^^^^^^^^

A 32-bit xorshift state W steps once for every accepted update, in acceptance order, as
W = W ^ (W << 13), then W = W ^ (W >> 17), then W = W ^ (W << 5) (logical shifts in 32 bits).
The update uses the state after its own step. Lane i takes the byte
r_i = W[8(i mod 4)+7 : 8(i mod 4)] XOR ((37 x floor(i / 4)) mod 256).

W is 32'h2545F491 after a core reset. A write to ``SEED`` sets W to the written value, or to
32'h2545F491 if the value is zero, because a zero state never leaves zero. A write to ``SEED``
while updates are being accepted takes effect between two updates, but which two is free: to
know exactly which bits an update uses, write ``SEED`` while no update is offered.

Completions
^^^^^^^^^^^

Every accepted update gets one completion, with its own tag and line, the line's count after
the update and ``rx_cpl_flag`` set when any status bit of the line is set after the update.
Completions of updates to one bank (the same ``line[1:0]``), and so to one line, leave in
acceptance order. Completions of updates to different banks can leave in another order,
because the scheduler reorders updates between banks.

The latency from the edge at which an update is accepted to the first edge at which its
completion is offered is at most 10 cycles when nothing else is in flight and
``rx_cpl_ready`` is high. With ``rx_cpl_ready`` high, whatever ``drn_rsp_ready`` does, the
completion of every update is offered within 64 cycles of its acceptance, whatever the other
traffic.

Drains
------

A drain reads a line. Its response carries the 32 accumulators, the block scale and the count,
all zero for an empty line, the request's id, and ``drn_rsp_complete`` set when the count is at
least ``drn_req_min_count`` (so an empty line is complete only for a minimum count of 0). If the
drain is complete and ``drn_req_clear`` is set, the line is empty afterwards. Drain responses
leave in the order in which the requests were accepted.

A drain returns the line after a whole number of updates. Take the updates to the line since it
was last emptied, in acceptance order. A drain whose response has count n (below 65535) returns
the line exactly as it stood after the first n of them. The n includes every update to the
line whose completion left before the drain was accepted. Whether the other updates of the
line are included is free, whether they were accepted before or after the drain, but the
included ones are always the first n. While completions are held back (``rx_cpl_ready`` low),
a drain can be answered before an update of its line that was accepted before it, and with
clear that update then starts the new block. When a clearing drain returns n, update n + 1 and
the updates after it start a new block, with the first of them taking the empty-line rules. A
response with count 65535 returns the line after some m >= 65535 of the updates, and with
clear, update m + 1 starts the new block.

A drain of a line that keeps getting updates is not delayed without bound. With
``drn_rsp_ready`` high, whatever ``rx_cpl_ready`` does, and no older drain outstanding when it
is accepted, the response is offered within 48 cycles of the drain's acceptance.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two updates to one line, at any spacing
     - both applied, in acceptance order, with no stall; completions in acceptance order
   * - updates to different lines of one bank (same ``line[1:0]``)
     - each applied, completions in acceptance order; a bank gives one access a cycle, so
       traffic to one bank alone runs at one update every two cycles
   * - updates to different banks
     - each applied; the order of their completions is free
   * - a drain and updates to its line
     - the drain returns the line after exactly ``drn_rsp_count`` of the updates, as above
   * - a clearing drain and later updates to its line
     - the updates that the drain did not include start a new block
   * - two drains
     - responses in acceptance order
   * - an update and a drain of one line accepted at the same edge
     - the drain is taken as the older; whether its response includes the update is free, as
       for any update accepted after it
   * - a ``SEED`` write and accepted updates
     - the new state starts between two updates; which two is free
   * - a register access and a core reset
     - see `Resets`_
   * - ``rx_cpl_ready`` low
     - completions wait in the block; when its eight completion entries are full, updates stop
       issuing, the ingress buffer fills and ``rx_upd_ready`` falls; drains go on
   * - ``drn_rsp_ready`` low
     - responses wait in the block; when its two response entries are full, drains stop
       issuing and ``drn_req_ready`` falls; updates go on at the rates under `Throughput`_

No completion or response is ever lost or offered twice.

Handshakes
----------

An update, completion, drain request or drain response is transferred at a rising edge of
``clk`` at which its valid and ready are both high. A valid must stay high, with its data
unchanged, until the transfer. ``rx_upd_ready`` and ``drn_req_ready`` are registered, and a
ready that is high means that the beat is taken: the sender does not have to wait for the
edge to see it. They never depend on the valid in the same cycle.

``rx_cpl_ready`` and ``drn_rsp_ready`` can change in every cycle. A completion or response
offered at an edge with ready high is gone at that edge, and the next one, if any, is offered in
the following cycle, so both outputs can transfer in every cycle.

Throughput
----------

The engine takes one update every cycle when updates are spread over the four banks. The
ingress buffer holds ``INGRESS_DEPTH`` + 4 updates. At the default ``INGRESS_DEPTH`` of 2 (six
entries) the block accepts at least 0.99 updates a cycle over a long run of updates offered
every cycle, for random lines and for lines in sequence. It accepts at least 0.92 with one
drain, of any line, for every eight updates, and this also holds at ``INGRESS_DEPTH`` 3 to 6
(7 to 10 entries). Both figures hold with both output readys high.

Register port
-------------

Protocol
^^^^^^^^

An access is a four-phase handshake on ``cfg_clk``. The master raises ``cfg_req`` with
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` valid, and holds them until ``cfg_ack`` rises. The
block raises ``cfg_ack`` when the access has been done in the ``clk`` domain. For a read,
``cfg_rdata`` is valid from the ``cfg_clk`` edge at which ``cfg_ack`` rises until the next access
starts; for a write it reads 0. The master then lowers ``cfg_req``, and the block lowers
``cfg_ack``. A new access may start once ``cfg_ack`` is low. With both clocks running and no
reset, ``cfg_ack`` rises within 8 ``cfg_clk`` cycles of ``cfg_req`` and falls within 8 of its
fall.

Registers
^^^^^^^^^

The register is picked by ``cfg_addr[7:2]``. An address with any of bits [31:8] or [1:0] set,
and any address not listed, reads 0 and ignores writes. Every access is acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 16 46

   * - address
     - name
     - access
     - after core reset
     - content
   * - 0x00
     - ``ID``
     - read
     - 32'h4D41_0100
     - block identifier
   * - 0x04
     - ``SEED``
     - read, write
     - 32'h2545_F491
     - the random state W; a read returns its current value
   * - 0x08
     - ``UPDATES``
     - read
     - 0
     - updates accepted, modulo 2^32
   * - 0x0C
     - ``DRAINS``
     - read
     - 0
     - drains accepted, modulo 2^32
   * - 0x10
     - ``COMPLETIONS``
     - read
     - 0
     - completions transferred, modulo 2^32
   * - 0x14
     - ``STATUS``
     - read, write 1 to clear
     - 0
     - the OR of the line's status bits after every update since it was last cleared, bits
       [3:0] as in `Line state`_, upper bits 0

A counter or ``SEED`` read returns a value taken in the ``clk`` domain at some edge of the
access. A counter holds every event up to that edge, and ``SEED`` returns W as it stood there,
so a read during traffic is only bounded, not exact. A ``STATUS`` read raised after an update's
completion has been offered includes that update's bits.

Resets
------

Both resets assert asynchronously and are synchronized on assertion and release in each
domain. Each must be held low for its minimum length.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
   * - ``rst_n``
     - 16 cycles of ``clk``
     - every update, drain, completion and response in the block, every line (all empty), W,
       the counters and ``STATUS``
   * - ``cfg_rst_n``
     - 8 cycles of ``cfg_clk`` and 16 cycles of ``clk``
     - the register-port handshake on both sides of the crossing

Core reset
^^^^^^^^^^

``rx_upd_ready`` and ``drn_req_ready`` are low within 4 edges of ``clk`` after ``rst_n`` falls and
stay low until the logic behind them has left reset. ``rx_cpl_valid`` and ``drn_rsp_valid`` are
low by the same time. A core reset discards every update and drain that was accepted before it.
Completions and responses transferred before the valids fall are true ones, and none follows
for the rest, so a testbench must expect none for them. A beat that is accepted while the ready
is still high, before the reset reaches the port, is discarded in the same way. After ``rst_n``
rises, ``rx_upd_ready`` and ``drn_req_ready`` rise within 10 edges of ``clk``, and a beat offered
in the first cycle in which a ready is high is accepted and served normally.

A core reset does not touch the register-port handshake. An access that the core had finished
before the reset is not repeated. An access that the core is doing as ``rst_n`` falls is done
once, either before the reset or after it on the reset registers. An access that arrives while
the core is in reset waits, without ``cfg_ack``, until the core leaves reset, and is then done
on the reset registers. Its ``cfg_ack`` rises within 8 ``cfg_clk`` cycles of ``rst_n`` rising.

Register-port reset
^^^^^^^^^^^^^^^^^^^

``cfg_ack`` is low once three rising edges of ``cfg_clk`` have passed since ``cfg_rst_n`` fell,
and stays low until the reset has been released. An access that the ``clk`` side had already
finished can still raise it before then, with its read data. ``cfg_rdata`` is 0 from the fourth
rising edge of ``cfg_clk`` after the fall until the next access is acknowledged. A
register-port reset ends any access in progress, and a write in progress may or may not have
taken effect. It does not touch the core, its traffic or its registers.

A request may be raised at any time after ``cfg_rst_n`` rises, in the first cycle too, and a
request raised or held during the reset is served once after it. ``cfg_ack`` rises within 8
``cfg_clk`` cycles of the later of the request and the first ``cfg_clk`` edge after ``cfg_rst_n``
rises.

Both resets
^^^^^^^^^^^

Both resets may be asserted and released in any order and at any time relative to each other and
to traffic. After both have been released, the block behaves as after a power-up reset.

Test
----

``scan_en`` and ``test_mode`` must be 0 in functional operation. In scan test ``test_mode`` is 1,
which takes the reset synchronizers out of the reset paths, so that ``rst_n`` and ``cfg_rst_n``
act directly. Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``.
