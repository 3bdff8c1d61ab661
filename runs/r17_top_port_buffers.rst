r17: buffers at the top's event pins
====================================

A first sign-off of the top's timing and electrical checks, on the layout of
r15, passed slack in both modes at both corners (48 items), clocks, constraints,
exceptions and the SDC, and failed on the ports that r14 had left without a
buffer:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 268 ports meet logic with no buffer or pad between: evt_tdata[0], evt_tdata[100], ...
   PASS  slack        48 of 48 items passed
           note: timed by the project's Liberty views as given, not flat: cep_engine, cep_predicate

Sign-off wants a buffer of the top's own at every port, also where the port
meets a partition that buffers its pin itself. The buffer of an event pin must
then stand between the die's west edge and the predicate column, where the top
had no rows. The predicate column now stands 62 sites (3.3 um) east of the
core's west edge, a distance that keeps it on the 48 nm grid, and the top's
core is 62 sites wider (a die of 439.6 x 239.8 um). The placement stage buffers
every port again. Each event pin's buffer now stands within 1 um of its pin,
and the 20 ps of ingress hold that r15 keeps in the column remain as margin.

.. list-table::
   :header-rows: 1

   * - Top
     - Placed WNS (ns)
     - Routed WNS (ns)
     - Routed hold (ns)
     - Global route overflow (tracks)
     - DRC
   * - r15, no buffers at partition pins
     - +0.128
     - +0.065
     - +0.005
     - 2,722
     - 0
   * - west column, every port buffered
     - +0.116
     - +0.052
     - +0.005
     - 8,381
     - 0

The overflow of the global routes moves from run to run with the place of the
dispatch, between 560 and 8,400 tracks, always under the first two engines,
half of it on M2 whose tracks the router keeps half in reserve, and each edge
over its reserved capacity still has free tracks. Detailed routing closed with
no marker each time. It stays open as a judgement on the strip's height (see
the pending list).
