r09: early sign-off of the constraints
======================================

The sign-off command's early run reads each level's placed DEF and its SDC in
both modes at every corner, with ideal clocks, and judges the lock, the tap
rule, the exceptions, the constraints' coverage and the SDC against the limits.

The first run on the engine failed the SDC check, because ``clk`` had no
driving cell:

.. code-block:: text

   FAIL  sdc          18 of 20 items passed
           fail driver/func: clk: no set_driving_cell for both edges, min and max

Each SDC now drives its clock ports too. The first run on the top failed on
the ports that the specification gives no budget (``rst_n``, ``ring_rst_n``,
the scan ports, the clocks) and on every port in the shift mode. The top's
configuration now states those budgets with their reasons. All three levels
then reached the best verdict of an early run:

.. code-block:: text

   SIGNOFF PARTIAL cep_engine (not signed off): 5 passed
   SIGNOFF PARTIAL cep_predicate (not signed off): 5 passed
   SIGNOFF PARTIAL cep_top (not signed off): 5 passed

The early run does not judge slack, clocks, parasitics or anything after
placement.
