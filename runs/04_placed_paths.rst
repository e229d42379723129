04 Placed paths without repair
==============================

The CI flow's placement (detailed placement, ``repair_design`` but no ``repair_timing``) of a
netlist taken while the RTL was between commits e228cc9 and 3018c89. Its worst endpoints were
grouped by start and end register, which showed three families of long paths.

.. code-block:: text

   worst (ps)  endpoints  start -> end
     -2379.2      512  u_core.u_notice_intake.notice_queue -> u_core.u_queue_table.g_entry[*].u_entry.bound
     -2164.0     1024  u_core.u_notice_intake.notice_queue -> u_core.u_walker_pool.address
     -1902.5      966  u_core.u_command_intake.lookup_queue -> u_core.u_walker_pool.g_walker[*].u_walker.next_address
     -1835.0        8  u_core.u_command_intake.lookup_queue -> u_core.u_reorder.extension_capture_entry
     -1774.6     6020  u_core.u_notice_intake.notice_queue -> u_core.u_queue_table.dram_count
     -1733.5      124  u_core.u_walker_pool.candidate_queue -> u_core.u_queue_table.dram_count
     -1644.3       64  u_core.u_reorder.commit_queue -> u_core.u_walker_pool.candidate_address

The worst path is the notice's queue number decoded over 256 entries, a 256-way read of the
queue's state, the bind decision and a write back into every entry, in one cycle: 15 to 20 buffer
levels for the select fanout and about 25 logic levels. The dequeue lookup and the walker candidate
and commit selects have the same shape.

Decision: pipeline the notice path, register the one-hot selects, and register the results of the
dequeue lookup and the candidate before other units use them (run 08).
