05 Mutants
==========

``signoff run signoff/dqp.toml --only mutants`` once all 12 testbench runs passed.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 457 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

The survivors were a stuck bit of tags 131 and 99, the reset term of the clock switch's slow leg, a
stuck extension-bit write in queue 193 and an inverted release select in queue 231. The testbench
gained T10 (a retire behind one to three cached words as a dequeue hits) and four packets in every
queue in the directed run, with a check that no word is read twice. Each new test was seen to fail
on the planted mutant.

After these tests the draw (which moved with the RTL) gave all 27 of 30 and control 18 of 20, both
passing. The tag mutants cannot be reached from the ports, because at most 32 reads hold tags and
the allocator takes the lowest free tag. The slow leg's reset term changes the restart by about
30 ns, well inside the 100 ns minimum reset, while the ports are closed.
