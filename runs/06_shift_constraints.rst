06 SHIFT constraints
====================

The CI flow's SHIFT check failed on the netlist of the area work with 6,232 unconstrained
endpoints, while the older netlist had none. On a synthesis of the same RTL (98,423 cells):

.. code-block:: text

   Warning: There are 3903 unconstrained endpoints.
      2048   u_core.u_response.buffer_data
       512   u_core.u_line_cache.G.u_bank.u_macro/wd_in[*]
       256   u_core.u_response.d5_data

Every register behind a clock gate had lost its clock. ``report_disabled_edges`` showed the cause:
with ``set_case_analysis 1`` on the ``scan_enable`` port, the timer disables each ICG's CLK to GCLK
arc (``CLK GCLK constant SE=1``), although the gate passes the clock with its test pin high. The
area work had added clock gates in front of the wide registers, so the hole grew.

The SHIFT constraints now put the constant on the scan flops' SE pins, found by query, and time the
``scan_enable`` port like the other inputs. A first attempt that gave ``scan_enable`` a quarter
period failed the sign-off's port-budget rule, which wants half. After the fix:

.. code-block:: text

   Warning: There are 7 unconstrained endpoints.     (reset synchronizer first stages, bounded by set_max_delay)
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          33 of 33 items passed
   SIGNOFF PARTIAL dqp (not signed off): 4 passed

This is design review finding R19.
