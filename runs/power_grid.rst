Power grid runs
===============

The drop is measured with OpenROAD's ``analyze_power_grid`` on the placed design, with a
source at the centre of every bump pad and none elsewhere, 4 mW for each 64x256 macro, 1 mW for
each 64x28, and the placer's power report for the logic (default activity). These figures are
estimates until sign-off reads the workload's activity on the routed layout.

The first grid had eight-strap M7 bundles under bumps starting at 25 um::

    Worstcase IR drop: 3.40e-02 V
    Percentage drop  : 5.40 %

VSS read 39.9 mV. The west and east edges of the core were 48 um from the nearest bundle of
one rail, so the origin of the bump array moved to 12.5 um, and each bundle grew to twenty
straps. VSS then read 10.3 mV, but VDD read 37.8 mV at the 64x28 macros. A 64x28 is 6 um tall,
so only one M6 strap of each rail crosses it, and its whole current came through that strap.
Four more VDD M6 straps across each 64x28 row, and M5 at 1.35 um over the 64x28, fixed it.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - bumps from 25 um, eight-strap bundles
     - 34.0 mV
     - 39.9 mV
   * - bumps from 12.5 um, twenty-strap bundles
     - 37.8 mV
     - 10.3 mV
   * - and four more VDD M6 straps for each 64x28 row
     - 18.2 mV
     - 10.3 mV
   * - and M5 at 1.35 um over the 64x28 (``INGRESS_DEPTH`` 4, P3)
     - 15.8 mV
     - 8.3 mV
   * - the same grid at ``INGRESS_DEPTH`` 2 (P4)
     - 15.4 mV (2.45%)
     - 10.7 mV (1.69%)

The limit is 19 mV (3%) on each rail.
