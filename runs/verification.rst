Verification runs
=================

Bench and mutants
-----------------

``signoff run signoff/mahseer_are.toml --only design,bench,coverage,mutants`` on the RTL of
commit a811d1a passed every run but left three mutants alive::

    survivor 23 (all): rtl/ingress_scheduler.sv:202: u_ingress.g_entry[0].payload[257] stuck at 0
      in 'entry_bank[f] == line[1:0]', in the logic of u_ingress.g_issue[5].older_in_bank
    survivor 91 (control): rtl/accumulate_rescale.sv:285: u_accumulate.overflow_next[5] stuck at 1
      as the condition of 'overflow_next[i] ? saturation : sum_next[15:0]'
    survivor 95 (control): the same in lane 21

The first breaks the oldest-of-bank rule for banks 2 and 3. Its only effect at the ports is
the order of completions within a bank, which the interface notes left free although the
scheduler keeps it. The notes now state that completions of one bank leave in acceptance
order, and the model checks it for every completion. The other two need a gap-1 update that
follows a rescale into scale 254 and clamps only some lanes. A test now builds exactly that,
with a bounded-wait test behind a same-line stream in every bank.

.. list-table::
   :header-rows: 1

   * - commit
     - lines
     - branches
     - mutants (all)
     - mutants (control)
   * - a811d1a
     - 100%
     - 98.2%
     - 28 of 30
     - 18 of 20
   * - be03372
     - 100%
     - 98.2%
     - 30 of 30
     - 20 of 20

The bench's workload gives 99.88 updates per 100 cycles at ``INGRESS_DEPTH`` 2 (the lower of random lines
and lines in sequence), 98.38 with one drain per eight updates, and a completion latency of 7
cycles. The depth sweep (``make depths``, the bench built by Verilator at each depth):

.. list-table::
   :header-rows: 1

   * - ``INGRESS_DEPTH``
     - update rate (%)
     - with drains (%)
   * - 2
     - 99.88
     - 98.38
   * - 3
     - 100.00
     - 99.08
   * - 4
     - 100.00
     - 99.65
   * - 5
     - 100.00
     - 99.78
   * - 6
     - 100.00
     - 99.85

The nine directed tests that the protocol models produced (D1 to D9 in the models note) now
run inside the backpressure, datapath and drain runs, some from lines that already hold
updates, since a test from empty lines could not see a drain that ignored an update in flight.
Each new check was seen to fail on a copy of the RTL or bench with the fault it aims at. With
them the bench still gives 100% of lines, 98.2% of branches (the four arms left are reachable
only with ``scan_en`` high) and 30 of 30 and 20 of 20 mutants, and its twelve runs simulate in
2.6 s.

Protocol models
---------------

``make model`` ran both Murphi models in six configurations (about 9 minutes on 4 threads),
each under three minutes, with 1.5 to 8.1 million states. No error was found in the data,
order, forwarding, clear or bank-port rules. Fourteen planted faults, among them the review's
gap-3 case and the starvation case, each fail their property. The models showed that the plan
overstated two rules (a drain can pass an update that holds no completion entry, and the waits
are longer than the plan said), and the plan was corrected. Details are in the models note.

Until commit 09b8ea2 the pipeline model and the cycle count landed an update accepted at the
same edge as a drain ahead of it, and so took it as the older, where the plan and the RTL take
the drain as older. They now land the drain first. ``make model`` on the mended models (the commit that made the
change), on four threads beside twelve router threads: all six
runs pass (1.5 to 7.6 million states, the longest 238 s); the drain's longest wait with both
readys high fell from 10 to 9 cycles, and with one ready free from 18 to 17; the update's
stayed at 10 and 12. The wait limits are now shown tight in both settings by four planted
limits (update 10, drain 9, readys high; update 12, drain 17, readys free), and all fourteen
planted faults fail their property. In the cycle count, drains to the line just updated cost
more than before (0.970 against 0.976 updates a cycle at ``INGRESS_DEPTH`` 2, and 0.723
against 0.747 with two entries alone); the longest drain latency is 24 cycles, against 22
before and 48 in the interface notes.
