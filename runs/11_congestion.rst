11 Global-route congestion on the run 10 database
=================================================

Global routing of the run 10 database (commit 1c17da7, RTL of 3018c89) was run twice from a
script outside the flow on 6 threads, to read the congestion map that run 10 never printed.

Non-default rules
-----------------

With the clock tree as built, every extra-iteration round ended by dropping the double-spacing
rule of one more clock net and starting again:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 1/2
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_core.u_queue_table.g_entry\[49\].u_entry.count_clk

The tree builder had put the rule on the root net of every gated subtree, one for each clock
gate, so the router could loop for hours. That is why the run 10 probe never ended. The rule is
meant for the trunk only.

Overflow
--------

With the rules taken off, two rounds of extra iterations took 32 s and left this overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              960383        399610           41.61%             4 /  0 / 336
   M3             1313657        524843           39.95%             0 /  3 /  8
   M4             1008313        370719           36.77%             7 /  0 / 3247
   M5             1078427        206905           19.19%             1 /  1 /  4
   M6              782710        285428           36.47%             3 /  0 / 135
   M7              837167         29009            3.47%             0 /  0 /  0
   Total          6343872       1919069           30.25%            15 /  4 / 3730

Usage is low on every layer, so the die is not short of tracks overall. The congestion report
puts 3,150 of the 3,727 overflowing tracks in one strip, 100 to 120 um from the west edge and 0 to
50 um from the south edge, which is the tag table (105.3 to 113.7 um, south edge). Almost every
entry there is horizontal, at a capacity of 6 per gcell, and the nets in it are the return FIFO
read data, ``mrt_`` return data and walker signals that run east along the south edge toward the
reorder buffer. The macros block M1 to M4, so over a macro M6 is the only horizontal layer, and
the power straps take part of it. The rest (about 250) lies in the channel between banks 2 and 3.

Fix
---

The tag table moves to the north edge, between bank 3 and the pointer store, with its pins east
into a 20 um channel. It is written at issue and read only by the replay after a memory reset, so
the distance costs no cycle. The south strip behind the return FIFOs is then open to the east.
The memory pins keep their former span (commit 1800698). The tree stage now builds without
non-default rules (commit 4d8cba9). Run 12 routes the new floorplan.
