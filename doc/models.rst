Protocol models
===============

The order of same-line updates, the forwarding network, the bank ports, drains with clear and
the two output credits together form the protocol of Mahseer-ARE. We check it in two Murphi
models before the scheduler and datapath RTL are final, and we count the scheduler's
throughput in a cycle model at each ``INGRESS_DEPTH``. The models follow the rules of the plan
(sections Update pipeline and Scheduler) and nothing else, so a rule that the RTL adds or
drops is a change to the plan first.

``make model`` runs everything outside CI. It compiles the Rumur verifiers with ``-O2
-mcx16`` on four threads, runs each configuration with a limit of five minutes, runs every
planted fault and expects it to fail, and prints the throughput tables. The whole target
takes about nine minutes.

Message model
-------------

``model/messages.m`` is a transaction model without a clock. Each rule moves one message, in
any order, and an agent that gets a message that its state does not expect stops the model
with an error. The agents are:

- the receive layer, which sends updates to three lines (lines 0 and 4 of bank 0, line 1 of
  bank 1) and checks that completions of a line come back in acceptance order;
- the drain user, which sends drains without clear, with clear, and with clear and a
  ``drn_req_min_count`` of 1, and checks that responses come back in request order;
- the scheduler, with three update entries and one drain entry in one age order, which
  applies issue rules 1 and 2, the drain's line wait of rule 3, and the credits;
- the datapath, which holds the updates in flight in issue order, takes a forwarded operand
  from the previous update of the line, adds and writes back;
- one agent for each line, with its memory, live flop and the writes it is owed;
- the completion buffer (two entries) and the response buffer (one entry).

Bank ports and timing are left out, so any bank's oldest candidate can issue at any moment.
That covers every port timing that the pipeline can produce. A line agent takes a read, a
drain read or a clear only when it is owed no write, and takes a write only from the next
update of the line in acceptance order. These are the ownership rules. The data of a line is
a token that counts updates since the line was last emptied, modulo 4, plus an empty value.
The model checks that every update adds to the line left by the previous update and that a
drain returns the line after every update that has been added. Only one line carries data
in each run (line 0 or line 1 of the block), since line 4 mirrors line 0 and no rule depends
on the data.

Only differences of tokens, sequence numbers and ids matter, so after every step the model
shifts them to a fixed origin and keeps one state for each pattern. The empty value is never
shifted. A first version shifted it too, and then a clear one cycle late went unseen,
because a stale line and an empty one had the same token.

Deadlock freedom is checked with liveness properties (from every state a state is
reachable in which all work has finished). The environment can hold ``rx_cpl_ready`` or
``drn_rsp_ready`` low for good, and the model then checks that the drains, or the updates,
still finish. A ready that is low for a while and then high is an ordinary path of the
model.

Pipeline model
--------------

``model/pipeline.m`` is the pipeline cycle by cycle. A cycle is two rules: the first does the
issue and moves the stages, from the state at the start of the cycle, and the second applies
the cycle's inputs (an update offered to one of the three lines, a drain, and the two output
readys). Splitting the cycle this way runs the scheduler once per state instead of once per
input combination.

The model holds:

- update and drain entries in age order, with registered ``rx_upd_ready`` and
  ``drn_req_ready`` computed after the cycle's landing and issue;
- candidates gated by completion and response entries, the oldest candidate of each bank,
  the write slot at c + 4, forwarding at gaps 1 to 4 with the read suppressed, and the
  drain's wait for updates of its line in the four cycles before;
- stages S2, S3 and S4 of the update, R4 (written in S5) and R5, and S2 of the drain;
- the memory and live flop of each line, the clear at the end of the drain's S2, and the
  live flop sampled at the end of the update's S2;
- the completion buffer and the response buffer, each with its output register.

Data is a token as in the message model, modulo 8. A gap-1 operand is taken from R4 in S4, a
gap-2 operand loads from R4 at the end of S3, and gap 3 and gap 4 load R4 and R5 at the end
of S2. Each of these must hold the update's own line, and S4 checks that the operand is the
line left by the previous update. A drain checks that it reads the line after every update
that has passed S4, and a clear checks that no update of the line is between its read and
its write. Every cycle checks that no bank port is used twice and that updates of a line
issue in acceptance order.

Bounded wait is checked on one entry that the model picks when it lands. Its wait counts
the cycles in which it is present and not issued, and the counter is held to a limit. An
update's wait counts only cycles with ``rx_cpl_ready`` high and a drain's only cycles with
``drn_rsp_ready`` high, so a stall of the other output can never hold it up. This is the
deadlock check of the pipeline model, in a stronger form.

Sizes and runs
--------------

The pipeline model runs in four configurations, because data and the wait counter together
would take more than five minutes. Each run has three update entries and one drain entry.
The stall runs reduce the completion buffer to three entries, with both readys free in every
cycle, and the other runs keep eight entries with both readys high. A state count includes
the state between the two rules of a cycle. The figures are from ``make model``, on four threads
beside twelve router threads; on an idle machine the runs took about half as long.

.. list-table::
   :header-rows: 1
   :widths: 22 42 14 10

   * - run
     - configuration
     - states
     - time
   * - ``messages_data``
     - data, order and ownership, three drain kinds
     - 3,036,672
     - 39 s
   * - ``messages_liveness``
     - liveness, drains without clear, no data
     - 1,498,656
     - 93 s
   * - ``pipeline_data_high``
     - data, eight completion entries, readys high
     - 3,029,835
     - 71 s
   * - ``pipeline_data_stall``
     - data, three completion entries, readys free
     - 7,560,489
     - 238 s
   * - ``pipeline_wait_high``
     - wait limits 11 and 10, readys high
     - 1,641,885
     - 23 s
   * - ``pipeline_wait_stall``
     - wait limits 13 and 18, readys free
     - 7,385,920
     - 148 s

The wait limits are tight. With both readys high an update waits at most 10 cycles and a drain
at most 9, and with limits of 10 and 9 the model fails (the trace after D6). With one ready
free, an update waits at most 12 cycles with ``rx_cpl_ready`` high and a drain at most 17
cycles with ``drn_rsp_ready`` high, whatever the other ready does, and with limits of 12 and 17
the model fails.

The models leave out the lanes, alignment and base scale (the plan's assertion on the B and
B + 1 select is not modelled), random bits, status bits, count saturation, the register
port and both resets. A count is only zero or not zero, so ``drn_req_min_count`` is 0 or 1.
The block has four banks of 64 lines, two drain entries and ``INGRESS_DEPTH`` + 4 update
entries. The cycle count below covers those sizes, but it checks throughput and waits only.

Planted faults
--------------

Each check must be seen to fail. ``make model`` plants one fault at a time and expects the
named property to fail.

.. list-table::
   :header-rows: 1
   :widths: 10 52 38

   * - model
     - fault
     - property that fails
   * - messages
     - an update reads the memory although a write of its line is owed
     - a line that owes a write is not read
   * - messages
     - a drain issues although a write of its line is owed
     - a line that owes a write is not read
   * - messages
     - a drain without a response entry is a candidate
     - deadlock with ``drn_rsp_ready`` low
   * - messages
     - an update without a completion entry is a candidate
     - deadlock with ``rx_cpl_ready`` low
   * - messages
     - the completion credit ignores updates in flight
     - completion entries cover the updates in flight
   * - pipeline
     - gap 3 captures R5 (the design review's gap-3 case)
     - gap 3 takes its line from R4
   * - pipeline
     - a drain ignores updates of its line in flight
     - no update of the line is between its read and its write
   * - pipeline
     - no oldest-of-bank rule, so the oldest update that may issue goes
     - bounded wait of a drain
   * - pipeline
     - the clear lands at the end of the drain's S3
     - update reads the line left by the previous update
   * - pipeline
     - the completion credit ignores updates in flight
     - completion buffer overflow
   * - pipeline
     - a drain without a response entry is a candidate
     - bounded wait of an update
   * - pipeline
     - an update without a completion entry is a candidate
     - bounded wait of a drain

Cycle count
-----------

``model/schedule.py`` runs the issue rules at the block's sizes: ``INGRESS_DEPTH`` + 4 update
entries (or ``INGRESS_DEPTH`` alone for comparison), two drain entries, eight completion and
two response entries, four banks, registered readys, write slots, forwarding and the drain's
line wait. An update is offered in every cycle and both output readys are high. A drain is
offered after every eighth accepted update, either to a random line or to the line of the
update accepted last. Each run is 100,000 cycles after 1,000 cycles of warm-up, with seed 1.

Updates accepted per cycle with ``INGRESS_DEPTH`` + 4 entries, by ``INGRESS_DEPTH``:

.. list-table::
   :header-rows: 1

   * - lines
     - drains
     - 2
     - 3
     - 4
     - 5
     - 6
   * - random
     - none
     - 0.998
     - 0.999
     - 1.000
     - 1.000
     - 1.000
   * - in sequence
     - none
     - 1.000
     - 1.000
     - 1.000
     - 1.000
     - 1.000
   * - random
     - random line
     - 0.995
     - 0.998
     - 0.999
     - 0.999
     - 1.000
   * - in sequence
     - random line
     - 1.000
     - 1.000
     - 1.000
     - 1.000
     - 1.000
   * - random
     - last line
     - 0.970
     - 0.982
     - 0.990
     - 0.994
     - 0.997
   * - in sequence
     - last line
     - 1.000
     - 1.000
     - 1.000
     - 1.000
     - 1.000
   * - bank 0 only
     - none
     - 0.504
     - 0.504
     - 0.504
     - 0.504
     - 0.504

With ``INGRESS_DEPTH`` entries alone, by entry count:

.. list-table::
   :header-rows: 1

   * - lines
     - drains
     - 2
     - 3
     - 4
     - 5
     - 6
   * - random
     - none
     - 0.825
     - 0.940
     - 0.981
     - 0.993
     - 0.998
   * - in sequence
     - none
     - 0.800
     - 1.000
     - 1.000
     - 1.000
     - 1.000
   * - random
     - random line
     - 0.808
     - 0.927
     - 0.972
     - 0.988
     - 0.995
   * - in sequence
     - random line
     - 0.780
     - 0.998
     - 1.000
     - 1.000
     - 1.000
   * - random
     - last line
     - 0.723
     - 0.834
     - 0.900
     - 0.945
     - 0.970
   * - in sequence
     - last line
     - 0.727
     - 0.842
     - 1.000
     - 1.000
     - 1.000

With the four further entries every target is met: at least 0.998 at ``INGRESS_DEPTH`` 2 (six
entries) for random lines and for lines in sequence, and at least 0.970 with drains at every
``INGRESS_DEPTH`` from 2 to 6 (6 to 10 entries). Without them, a buffer of two entries runs at
0.800 on lines in sequence and one of four at 0.981 on random lines, as the plan says, and
drains to the line just updated pull a buffer of two entries down to 0.723.

The longest wait from landing to issue grows with the buffer. At ``INGRESS_DEPTH`` 6 it is 26
cycles for an update and 25 for a drain, both with random lines and drains to the line just
updated; with every update in one bank it is 22 and 25 cycles. The longest drain latency,
from the accepting edge to the first edge at which ``drn_rsp_valid`` is high for a drain
accepted with no other drain waiting, is 24 cycles, against 48 in the interface notes (section
Drains). This is the longest seen in these workloads, not a proven bound.

Findings
--------

- A drain can pass an older update of its own bank, and of its own line, when that update is
  not a candidate because the completion entries are full. Rule 2 of the plan says that a
  drain passes no older update of its bank, which holds only among candidates. Both models
  find it (test D1). The outcome is allowed by the interface notes, because the update's
  completion had not left when the drain was accepted, but a testbench that expects the
  drain to include every update accepted before it will fail.
- The plan's bounded-wait text counts four cycles for the writes ahead and one or two cycles
  for each older entry. A drain that follows an update of its own line issues five cycles
  after that update at the earliest, so the entries behind the drain lose five cycles
  (test D6 and the trace after it). Older updates of other banks also delay an update, one
  issue slot each.
  The longest waits are 10 cycles for an update and 9 for a drain in the model, and 26 and 25 at
  ``INGRESS_DEPTH`` 6 in the cycle count.
- No counterexample was found to same-line order, forwarding from R4 and R5, the clear at the
  end of the drain's S2, the live flop sampled at the end of the update's S2, one access per
  bank and cycle, or the credits. A stall of either output never blocks the other kind of
  entry.

Decisions
---------

The plan leaves these points open, and the models take the reading below. The RTL must take
the same reading, or the models change with it.

- The eight completion entries and the two response entries do not include the output
  registers. An output register loads from its buffer when it is empty or being taken,
  never directly from S5 or S2.
- An update owes a completion entry from issue until its completion enters the buffer at
  the end of S5, so the free count is 8, less the entries held, less the updates issued in
  the four cycles before. A drain's response enters the response buffer at the end of its
  S2, with the clear, and owes an entry only during S2.
- An update accepted at an edge is offered as a completion at the seventh edge after it
  when nothing else is in flight.
- The live flop of a line is set by the write at the end of S5. Read data and the live flop
  captured at the end of S2 both show the state after the edge that ends S1.
- The in-flight table for the gap and for the drain's line wait is the same window of four
  cycles, so a drain issues five cycles after an update of its line at the earliest.
- A completion entry is free for an entry when at least one is free, since at most one update
  issues in a cycle. The head of the drain queue is the oldest drain.
- An update and a drain accepted at the same edge are ordered with the drain older, as the plan
  states and the RTL does. The pipeline model and the cycle count land them so too.

Directed tests
--------------

Each counterexample is a directed test. Lines are block lines (0x00 and 0x04 share bank 0,
0x01 is in bank 1), cycle 0 is the first cycle with both input readys high after reset, and
every beat listed is accepted in its cycle. ``clear`` is ``drn_req_clear`` with
``drn_req_min_count`` 0. Both output readys are high unless a line says otherwise. The
reference model of the testbench checks every completion and response, so each test lists
only the inputs and the point of the test.

D1, a drain passes an older update of its line (rule 2 with full completion entries). Hold
``rx_cpl_ready`` low from cycle 0 to cycle 30::

    cycle 0       update 0x00
    cycles 1-8    update 0x01 in every cycle
    cycle 9       update 0x00
    cycle 10      drain 0x00, clear, drn_req_min_count 1

The nine completions fill the buffer and the output register, so the update of cycle 9
waits. The drain is answered first with count 1 and clears the line, and once
``rx_cpl_ready`` rises, the update of cycle 9 completes with count 1 in a new block.

D2, gap-3 forwarding with another line in R5 (the design review's gap-3 case)::

    cycle 0   update 0x00, drain 0x00
    cycle 1   update 0x01
    cycle 2   update 0x00
    cycle 3   update 0x00
    cycle 4   update 0x01

The updates of 0x01 issue in cycles 2 and 5, and the second takes R4 at gap 3 while R5
holds the update of 0x00.

D3, a clearing drain behind an update of its line in flight::

    cycle 0   drain 0x04
    cycle 1   update 0x00
    cycle 2   update 0x01, drain 0x00 with clear
    cycle 3   update 0x00

The drain of 0x00 must wait five cycles after the update of cycle 1 issues and return count
1. The update of cycle 3 starts a new block.

D4, an update right after a clearing drain::

    cycle 0       update 0x00, drain 0x00 with clear
    cycles 1-3    update 0x00 in every cycle
    cycle 7       drain 0x00
    cycles 8-9    update 0x00 in every cycle

The drain of cycle 0 issues in cycle 6 and the update behind it in cycle 7, which must see
an empty line.

D5, an update behind an update and a drain of another line of its bank::

    cycle 0       update 0x00, drain 0x00
    cycles 1-3    update 0x00 in every cycle
    cycle 7       drain 0x01
    cycle 8       update 0x00
    cycle 9       update 0x04, drain 0x04
    cycles 10-11  update 0x00 in every cycle
    cycle 16      update 0x00

The drain of 0x04 of cycle 9 is older than the update of that cycle. The update of cycle 10
waits behind both, and the bench sees its completion offered at cycle 18 (bench run of
commit 9d54d2b).

D6, a drain behind older updates of both lines of its bank::

    cycle 0       update 0x00, drain 0x00
    cycle 1       update 0x00
    cycles 2-3    update 0x04 in every cycle
    cycle 7       drain 0x01
    cycle 8       update 0x00
    cycle 9       update 0x00, drain 0x01
    cycle 10      update 0x00
    cycle 11      update 0x00, drain 0x01
    cycle 12      update 0x04
    cycle 13      update 0x00, drain 0x00
    cycle 14      update 0x04
    cycles 19-20  update 0x00 in every cycle

The drain of cycle 13 is older than the update of that cycle. It waits for the older updates
of 0x04 and 0x00 and for the writes of 0x00. The cycle count's scheduler issues it in cycle
19, and the bench sees its response offered at cycle 22 (bench run of commit 9d54d2b).

The pipeline model's longest waits, 10 cycles for an update and 9 for a drain, are both
reached on this trace, which ``pipeline_update_wait_10`` found::

    cycle 0       update 0x04, drain 0x00
    cycle 1       update 0x04
    cycle 2       update 0x04, drain 0x01
    cycle 3       update 0x04
    cycle 4       update 0x00
    cycle 5       update 0x00, drain 0x00
    cycle 6       update 0x00
    cycle 11      update 0x00

The drain of cycle 5 waits for the older update of 0x00 of cycle 4, which waits for the
writes of 0x04, and then for five cycles after that update issues. It has waited 9 cycles at
cycle 14. The update of cycle 5 waits behind it and has waited 10 cycles at cycle 15. The
bench has no directed test of this trace.

D7, a drain among a stream of updates to its bank (the design review's starvation case)::

    cycle 0    update 0x00, drain 0x00
    cycle 1    update 0x04
    cycles 2-3 update 0x01 in every cycle
    cycle 5    update 0x04
    cycle 7    update 0x01
    cycle 8    update 0x04, drain 0x04
    then       update 0x00, 0x00, 0x01, 0x00, 0x04, 0x04, 0x00, -, 0x04, 0x00, 0x00
               in cycles 9 to 19

Without the oldest-of-bank rule the drain of cycle 8 is passed by the younger updates of
bank 0 for as long as they come. With the rule it issues within 10 cycles.

D8, ``drn_rsp_ready`` low with updates to the drain's bank. Hold ``drn_rsp_ready`` low
throughout and ``rx_cpl_ready`` low in cycles 0 to 7::

    cycle 0    drain 0x00
    cycle 2    update 0x00, drain 0x01
    cycle 4    update 0x01, drain 0x04
    cycle 5    update 0x04
    cycle 6    update 0x04, drain 0x00
    cycle 7    update 0x00
    cycle 10   update 0x00

Three responses fill the response entries and the output register, so the drain of cycle 6
is no candidate. Every update must complete, also those accepted after that drain.

D9, ``rx_cpl_ready`` low with drains behind waiting updates. Hold ``rx_cpl_ready`` low and
offer updates of 0x00 and 0x04 until the nine completions are held and ``rx_upd_ready``
falls, then drains of 0x00 and 0x04 with ``drn_rsp_ready`` high. Every drain must be answered
while the updates wait. In the model, with three completion entries, the same case is::

    cycle 0    update 0x00, drain 0x00
    cycle 1    update 0x04
    cycle 2    update 0x01
    cycle 4    update 0x01
    cycle 6    update 0x04
    cycle 8    update 0x00, drain 0x00
    cycle 10   update 0x01
    cycle 12   update 0x01
    cycle 14   update 0x00

with ``rx_cpl_ready`` high only in cycles 8, 10 and 12 and ``drn_rsp_ready`` high from cycle
9.
