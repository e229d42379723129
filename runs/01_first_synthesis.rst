01 First synthesis
==================

Synthesis of the full RTL at ``WALKERS`` = 16 (``make synth``, Yosys with ``read_slang``, SS
Liberty, flops mapped to DFFHQN for the later scan swap). RTL of commit eee18b2.

.. code-block:: text

   instance                      module                  cells   area_um2   flops   slvt
   u_core.u_queue_table          dqp_queue_table         57793     7075.5    6912   6212
   u_core.u_walker_pool          dqp_walker_pool         14509     1690.7    1457   1483
   u_core.u_response             dqp_response             8868     1360.2    2868    465
   u_core.u_extension_tracker    dqp_extension_tracker    8670     1118.3    1449   1269
   u_core.u_reorder              dqp_reorder              4881     2018.0    1079    156
   u_core.u_read_issue           dqp_read_issue           4531      917.4     649    397
   total                                                111340
   SLVT share 9.9%

The plan estimated 55,800 cells. The queue table alone is four times its estimate: per entry it has
27 state flops, two clock gates and about 200 cells of select, update and read logic, repeated 256
times. ``WALKERS`` could not bring the total near 50,000 (each walker is about 900 cells).

Decision: area work on the queue table and the wide registers before the next synthesis (run 03),
and the count stays open as design review finding R20.
